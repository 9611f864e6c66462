{
  "top": "jishui_flm",
  "files": [
    "rtl/flm_pkg.sv",
    "rtl/flm_sync.sv",
    "rtl/flm_clock_gate.sv",
    "rtl/flm_sram_128x64.sv",
    "rtl/flm_chip_buffer.sv",
    "rtl/flm_phase_gen.sv",
    "rtl/flm_window.sv",
    "rtl/flm_farrow.sv",
    "rtl/flm_gain.sv",
    "rtl/flm_slice.sv",
    "rtl/flm_ingress.sv",
    "rtl/flm_segment_store.sv",
    "rtl/flm_segment_loader.sv",
    "rtl/flm_epoch.sv",
    "rtl/flm_sum_tree.sv",
    "rtl/flm_ring_node.sv",
    "rtl/jishui_flm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_axis",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axis_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jishui_flm_tb",
    "files": [
      "tb/jishui_flm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/users8/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axis",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=underrun",
      "+test=queue_full",
      "+test=epoch_spacing",
      "+test=enable",
      "+test=epoch_latency",
      "+test=lane_gate",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "flm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "eco/jishui_flm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
