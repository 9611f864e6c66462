# Jishui-FLM

Jishui-FLM is the twelve-user spread-spectrum forward-link modulator of a data-relay ground terminal, in ASAP7 at 1.152 GHz (1.2 GHz after the timing ECO). It takes pulse-shaped chips and trajectory segments on one 64-bit AXI4-Stream, resamples each user's chips with a cubic Lagrange Farrow interpolator steered by the user's own code-phase generator, applies a 12-bit gain, and sums all users into one 16-bit I and Q sample per core clock for the DAC transport. Four hardened slices (`flm_slice`) of three users each sit around a central spine of the top (`jishui_flm`), which holds the ingress, the segment store, the epoch distribution, the adder tree and the register-ring node.

<img src="runs/pictures/top_routed.png" width="240" alt="Routed top level: four slices around the spine, segment SRAMs at its south end">

The picture is the routed top of run top_route_4; the routed slice is in `runs/pictures/slice_routed.png`. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review table is `doc/design_review.rst`, and the hand-off views are described in `doc/integration.rst`.

## Status

The base revision (1.152 GHz) is signed off at both levels. The slice passes a whole `signoff run` (SIGNOFF PASS, run slice_signoff_3). The top passes a whole `signoff run` as well (SIGNOFF PASS, run top_signoff_3), with nothing pending. The project's own checks pass on the routed databases: flat timing across the levels in both modes at SS and FF (flat_timing_2), the floorplan measurements, the scan-shift simulation through every chain and the four-state simulation. The figures below come from the runs named with them, listed in `runs/index.rst`, made on commits up to cde2634, and the layouts were built by `make` with the flow of commit 02438e1 (slice_route_3, top_route_4).

RTL freeze: the RTL was frozen at commit 671a583, the last change to `rtl/` and `macros/`. Coverage is 100% of lines and branches at both levels and runs in CI. A later RTL change needs a reason from a report, a review or a failing test.

Closed:
- Specification, reference model, full RTL of both levels at `USERS_PER_SLICE` = 3, and the self-checking bench (twelve runs, 3.8 s together).
- The slice: 95.472 x 143.100 um (13,662 um2) at 56.9% routed utilization, SIGNOFF PASS.
- The top: die 209.034 x 293.490 um (61,349 um2), channels 7.128 um, spine 18.090 um.
- `make signoff` rebuilds both levels from RTL to GDS and views, runs `signoff` at both levels, and then the project's own checks. From a fresh clone it passed end to end in about two hours (run clean_signoff_1), with both SIGNOFF PASS verdicts and every recorded figure reproduced.

Open:
- The 1.2 GHz revision and its ECO rounds.

## Targets and results

The table compares each target of the specification with the latest measured figure. Timing figures are sign-off's, on extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, base | 868 ps at SS with 25 ps uncertainty and 5% OCV; hold at FF | slice setup +19.7 ps, hold +6.9 ps; top setup +77.0 ps, hold +9.2 ps; flat setup +43.0 ps, hold +7.0 ps | slice_signoff_3, top_signoff_3, flat_timing_2 |
| Core clock, final | 833 ps after timing ECO | not run | |
| DAC throughput | 1000 samples per kcycle | 1000 | bench workload, `signoff --only bench` |
| User throughput | 1000 samples per kcycle per user | 1000 (12,000 for 12 users) | bench workload |
| Epoch latency | at most 30 cycles | 26 on every epoch | bench epoch_latency |
| Slice cells | 56,000 planned (28,000 estimated in the plan) | 52,695 synthesized, 55,451 routed | slice_signoff_3 |
| Top cells | 32,000 planned (16,000 estimated in the plan) | 8,978 synthesized, 10,401 routed | top_signoff_3 |
| Slice outline | 3:2, 56% routed within one point | 95.472 x 143.100 um, 56.9% of the rectangle | slice_route_3, `make measure` |
| Top die | channels at most 10 um | 209.034 x 293.490 um, channels 7.128 um, spine 18.090 um (40% used) | top_route_4, `make measure` |
| Pin sides | slice pins to the spine; `s_axis_` west, `dac_` east, `ring_` and `epoch_` north | all pass | `make measure` |
| SLVT share | at most 28%, 20% in the base | 0.6% slice, 1.7% top | `make measure` |
| Static IR drop | 1% slice, 2% top (built to 0.9% and 1.8%) | slice 0.44%, top 1.35% | slice_signoff_3, top_signoff_3 |
| Clock-pin slew | 60 ps at TT | slice 44.2 ps, top 52.1 ps | slice_signoff_3, top_signoff_3 |
| Clock insertion and skew | | slice clk_core 197.7 to 246.4 ps at SS (48.7 ps spread); flat clk_core 259.1 to 347.3 ps, top registers 17 ps ahead of the slices' on the mean | slice_route_3, flat_timing_2 |
| Layers | slice M1-M6, top M1-M7 | set in the flow and checked | `make measure` |

The slice holds 52,695 synthesized cells, 1.9 times the plan's estimate of 28,000 and within the locked size of 56,000. The twelve Farrow lanes and their carry-save multipliers dominate it. Two users per slice would come to about 35,000 cells by proportion (not synthesized) but serve only eight users, so the slice keeps three. With four slices and the top the design holds about 232,000 routed cells.

## Test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the stitched slice and on the synthesized top, the floorplan and scan check on the stitched slice, the model's checks, and the tests that show the project's own checks failing on broken inputs.

Other targets:

| Target | What it does |
|---|---|
| `make` | builds both levels and gathers the hand-off views under `build/handoff/` (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode) |
| `make signoff` | builds everything from RTL, runs `signoff run` on each level, then `make measure`, `make scan-sim`, `make four-state` and `make flat-timing`; it fails if any of them fails |
| `make slice-views`, `make top-views` | one level's routed database, GDS and views |
| `make measure` | utilization, SRAM placement, pin sides, layers, channels, spine and SLVT share on the routed databases (`tests/check_floorplan.py`) |
| `make scan-sim`, `make four-state` | scan shift through every chain, and the four-state simulation after reset |
| `make flat-timing` | flat timing of the top with its four slice copies in sta, both modes, SS and FF (`tests/flat_timing.py`) |

`tests/run_bench.sh` builds and runs the bench alone.

## Tools

The flow and the checks need these tools on the path:

| Tool | Use |
|---|---|
| `signoff` | sign-off of each level (lock, design, bench, mutants, coverage, early constraint checks, and the whole run) |
| Yosys with `read_slang` | synthesis |
| OpenROAD (with `-python`) | floorplan, placement, scan, clock trees, routing, views, floorplan checks |
| OpenSTA (`sta`) | flat timing |
| KLayout | GDS stream-out |
| Verilator 5 | testbench |
| Icarus Verilog | four-state simulation |
| Python 3 with pytest | reference model and check tests |
| GNU make, GNU time, gzip | flow driver |

The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME` (default `/opt/orfs/flow`). No file of the platform is copied into the repository.
