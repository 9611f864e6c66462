# Jishui-FLM

Jishui-FLM is the spread-spectrum forward-link modulator of a data-relay ground terminal in ASAP7, at 1.152 GHz and, after timing ECO, at 1.2 GHz. It takes pulse-shaped chips and trajectory segments on one 64-bit AXI4-Stream, resamples each user's chips with a cubic Lagrange Farrow interpolator steered by the user's own code-phase generator, applies a 12-bit gain, and sums all users into one 16-bit I and Q sample per core clock for the DAC transport. Four hardened slices (`flm_slice`) sit around a central spine of the top (`jishui_flm`), which holds the ingress, the segment store, the epoch distribution, the adder tree and the register-ring node. The same RTL builds two sizes, chosen when a build starts: the released eight-user design (two users per slice, ten SRAMs) and the twelve-user derivative (three users per slice, 14 SRAMs, `make USERS_PER_SLICE=3`).

<img src="runs/pictures/top_routed.png" width="240" alt="Routed top level: four slices around the spine, segment SRAMs at its south end">

The picture is the routed eight-user top of run top_route_5; the routed slices of both sizes and the routed twelve-user top (run flm12_top_route_4, `flm12_top_routed.png`) are in `runs/pictures/`, drawn by the flow's picture scripts. The specification is `doc/plan.rst` (the derivative in its section 17), the ports and registers are in `doc/interface.rst`, the review table is `doc/design_review.rst`, and the hand-off is described in `doc/integration.rst`.

## Status

Release 1.1 is commit a35ae37: the eight-user design and the twelve-user derivative, each in both revisions (1.152 GHz and 1.2 GHz) at both levels. A `make signoff` from a fresh clone of it (run release_2, 203 minutes) gave SIGNOFF PASS for all eight configurations, and every own check of both sizes passed (`runs/release.rst`). `signoff/pending` lists nothing. The commits after a35ae37 add run records, excerpts, the release's record rows and document updates, and change one comment in `signoff/jishui_flm12_1200.toml`; no build input changed. Release 1.0 is commit 26bc003, the eight-user design alone (run release_1).

The twelve-user derivative (`runs/twelve_users.rst`, `runs/eco12_slice_1.rst`, `runs/eco12_top_1.rst`), as release_2 built and signed it off:

- Slice at 1.152 GHz: SIGNOFF PASS.
- Slice at 1.2 GHz: SIGNOFF PASS after one ECO round of 8 Vt swaps.
- Top at 1.152 GHz: SIGNOFF PASS. The register behind scan_out[8], at the south end of the register tree, has a clock tap of its own; the clk_core port skew fell from 42.5 ps (flm12_top_signoff_2) to 29.1 ps, under the 41.65 ps bar at 833 ps.
- Top at 1.2 GHz: SIGNOFF PASS after one ECO round of two hold buffers (0.02%). The round's detailed route had held 60 spacing faults on the clock nets' non-default rule, which the router reads afresh on a routed database; the derivative's round takes that rule off the clock nets before pin access, and its route ends clean (`runs/eco12_top_1.rst`, sections 4 and 5).
- Own checks of both revisions: measure, scan shift, four-state and flat timing all pass.

Every level of release_2 was compared with the database that this checkout had signed off before it, built by the same scripts at the same thread counts. The slices of both sizes and the derivative top rebuilt byte-identical, in both revisions. The eight-user top rebuilt with the same netlist, DEF and parasitics, while its database differs in internal order and its timing models list the arcs of one pin in another order (`runs/release.rst`, section 3). The eight-user design is unchanged in function and size since release 1.0: its synthesized netlists and slice views are byte-identical to release 1.0's. Its top changed twice, recorded in `runs/repeatability.rst`: the tree stage sorts tap sinks by name, so that the top rebuilds exactly, and clock-slew repeaters' nets have names of their own.

Open:
- The bench cannot see whether a disabled user's lane clock has stopped (review rows M1 and M6); the clock-gate mutants survive at both sizes.
- Figures that rest on the typical-only SRAM model (SRAM paths at SS and FF, power, IR drop) are estimates.
- The derivative top's clock-pin slew is 58.9 ps at TT against 60 ps, its narrowest margin.
- `signoff run --release` was not run for release 1.1.

## Targets and results

The table compares each target of the specification with the measured figures of both revisions of the eight-user design, from release_2 unless another run is named. Timing figures are sign-off's, on extracted parasitics, at SS for setup and FF for hold.

| Target | Specification | Base, 1.152 GHz | Final, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 868 ps base, 833 ps final, 25 ps uncertainty, 5% OCV | slice setup +39.7 ps, hold +5.1 ps; top +126.8 ps, +9.5 ps | slice setup +26.0 ps, hold +4.9 ps; top +93.4 ps, +9.5 ps | release_2 |
| Flat timing, block with its four slices | both modes, SS and FF | setup +39.7 ps, hold +5.1 ps | setup +26.0 ps, hold +4.9 ps | release_2 (`make flat-timing`, `flat-timing-1200`) |
| DAC throughput | 1000 samples per kcycle | 1000 | 1000 | bench workload, release_2 |
| User throughput | 1000 samples per kcycle per user | 1000 each (8,000 for 8 users) | 1000 each | bench workload, release_2 |
| Epoch latency | at most 30 cycles | 25 on every epoch | 25 on every epoch | bench epoch_latency |
| Cells, whole design | about 128,000 planned | 148,184 synthesized (4 x 35,385 + 6,644), 157,965 routed (4 x 37,560 + 7,725) | the same, 23 of them swapped in Vt | slice_route_5, top_route_5, eco_slice_1 |
| ECO changes | at most 3% of a level's cells added or moved | | slice 0%, top 0% | release_2 |
| Slice outline | 3:2, 56% routed within one point | 79.488 x 118.800 um, 55.5% | the same | `make measure`, `measure-1200` |
| Top die | channels at most 10 um | 177.066 x 245.160 um, channels 7.128 um, spine 18.090 um | the same | `make measure`, `measure-1200` |
| Pin sides | slice pins to the spine; `s_axis_` west, `dac_` east, `ring_` and `epoch_` north | all pass | all pass | `make measure`, `measure-1200` |
| SLVT share | at most 28% (base built to 20%) | slice 0.6%, top 1.5% | slice 0.7%, top 1.5% | `make measure`, `measure-1200` |
| Static IR drop | 1% slice, 2% top | slice 0.41%, top 0.61% | slice 0.42%, top 0.64% | release_2 (estimates) |
| Clock-pin slew | 60 ps at TT | slice 27.3 ps, top 43.7 ps | slice 27.3 ps, top 43.7 ps | release_2 |
| Power (workload, TT) | | slice 34.4 mW, whole block 158.5 mW | slice 35.4 mW, whole block 163.0 mW | release_2 (estimates) |
| Layers | slice M1-M6, top M1-M7 | checked | checked | `make measure`, `measure-1200` |

The twelve-user derivative's figures are listed below, against the same targets. Timing figures are sign-off's, as above. release_2 rebuilt every derivative database byte-identical to the runs named below, and its sign-off and own checks read the same figures; the runs are listed in `runs/index.rst`.

| Target | Specification | Base, 1.152 GHz | Final, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 868 ps base, 833 ps final, 25 ps uncertainty, 5% OCV | slice setup +41.5 ps, hold +9.1 ps; top +128.7 ps, +4.2 ps | slice setup +25.6 ps, hold +8.9 ps; top +93.7 ps, +7.2 ps | release_2; flm12_slice_signoff_2, flm12_top_signoff_3, flm12_slice_1200_signoff_1 |
| Flat timing, block with its four slices | both modes, SS and FF | setup +41.5 ps, hold +4.2 ps | setup +25.6 ps, hold +7.2 ps | flat12_timing_2, flat12_timing_1200_1 |
| DAC throughput | 1000 samples per kcycle | 1000 | 1000 | bench workload |
| User throughput | 1000 samples per kcycle per user | 1000 each (12,000 for 12 users) | 1000 each | bench workload |
| Epoch latency | at most 30 cycles | 26 on every measured epoch | 26 | bench |
| Cells, whole design | | 219,691 synthesized (4 x 52,698 + 8,899), 231,443 routed (4 x 55,248 + 10,451) | the same with 2 hold buffers at the top, and 8 cells swapped in Vt in each slice | flm12_slice_route_2, flm12_top_route_4, eco12_slice_1, eco12_top_1 |
| ECO changes | at most 3% of a level's cells added or moved | | slice 0% (8 Vt swaps), top 0.02% (2 hold buffers) | release_2 |
| Slice outline | 3:2, 56% routed within one point; goal at most 14,200 um2 | 96.336 x 144.720 um (13,941.7 um2), 55.6% | the same | flm12_slice_route_2, `make USERS_PER_SLICE=3 measure` |
| Top die | channels at most 10 um; goal at most 63,700 um2 | 210.762 x 297.000 um (62,596 um2), channels 7.128 um, spine 18.090 um | the same | flm12_top_route_4 |
| SLVT share | at most 28% (base built to 20%) | slice 0.6%, top 1.5% | slice 0.6%, top 1.5% | release_2 (`make USERS_PER_SLICE=3 measure`, `measure-1200`) |
| Static IR drop | 1% slice, 2% top | slice 0.41%, top 0.61% | slice 0.43%, top 0.62% | sign-off runs above (estimates) |
| Clock-pin slew | 60 ps at TT | slice 26.2 ps, top 58.9 ps | slice 26.2 ps, top 58.9 ps | sign-off runs above |
| Port skew, top clk_core | 5% of the period | 29.1 ps (limit 43.4 ps) | 29.1 ps (limit 41.65 ps) | sign-off runs above |
| Power (workload, TT) | | slice 51.8 mW, whole block 230.5 mW | slice 53.3 mW, whole block 237.1 mW | sign-off runs above (estimates) |

The plan's size rests on the users per slice: two users per slice come to 148,184 synthesized cells, three to 219,691 and four to 292,862, so two is nearest the planned 128,000 (`runs/two_users.rst`). No unit was reduced.

## Releases

Release 1.1 (commit a35ae37) ships the same kinds of files for both sizes: `make` builds the hand-off views of all eight configurations under `build/handoff/` (each level and revision of the eight-user design as `flm_slice`, `jishui_flm`, `flm_slice_1200` and `jishui_flm_1200`, and of the derivative as `flm12_slice`, `jishui_flm12`, `flm12_slice_1200` and `jishui_flm12_1200`); `doc/integration.rst` section 12 covers the derivative. The same things were not run or not judged as in release 1.0 (below), and `signoff run --release` was not run for it.

Release 1.0 ships the RTL, the testbench and reference model, the constraints of each mode and revision, the flow and ECO scripts, the sign-off configurations, the documents and the run records of commit 26bc003. `make` builds the hand-off views of both revisions under `build/handoff/` (databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each mode); nothing built is committed.

Not run or not judged: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins without extracting devices; the DRC deck ran on a sample of each die's windows; the kit has no antenna rules; the SRAM has no layout and a typical-only timing model; power leaves out glitches; equivalence compares the functional mode and leaves a few compare points to random simulation. `signoff run --release` is not part of `make signoff`; run separately in the project's checkout, it gave SIGNOFF PASS for all four configurations (`runs/release.rst`).

## Test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels of the eight-user design, the slice flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the stitched slice and on the synthesized top, the floorplan and scan check on the stitched slice, the model's checks, and the tests that show the project's own checks failing on broken inputs. For the twelve-user derivative it runs `signoff run --only lock,design,bench` at both levels, the slice through global placement, `signoff run --early` on the stitched slice and on the synthesized top, and the floorplan and scan check on the stitched slice (51 to 55%). The derivative's coverage and mutants (about nine minutes) run in `make signoff`, not in CI. Dry runs of `.ci/run` on fresh clones took 23.5 and 18.3 minutes on a machine busy with layout runs.

Each target builds one size, the eight-user design by default and the derivative with `USERS_PER_SLICE=3`, except `make` and `make signoff`, which build both side by side. Other targets:

| Target | What it does |
|---|---|
| `make` | builds both revisions of both levels of both sizes and gathers the hand-off views under `build/handoff/` |
| `make signoff` | builds everything from RTL, runs `signoff run` on all eight configurations, then the own checks of both revisions of both sizes; it fails if any of them fails |
| `make slice-views`, `make top-views` | one level's routed base database, GDS and views |
| `make eco-views`, `make eco-top` | the 1.2 GHz ECO rounds of the slice, then of the top, with their views |
| `make measure`, `make measure-1200` | utilization, SRAM places and orientations, pin sides, layers, channels, spine and SLVT share (`tests/check_floorplan.py`) |
| `make scan-sim`, `make scan-sim-1200`, `make four-state` | scan shift through every chain, and the four-state simulation after reset |
| `make flat-timing`, `make flat-timing-1200` | flat timing of the top with its four slice copies in sta, both modes, SS and FF, at 868 and 833 ps (`tests/flat_timing.py`) |

`tests/run_bench.sh` builds and runs the bench alone; `PERIOD_NS=0.833` runs it at the 1.2 GHz period, and `USERS_PER_SLICE=3` builds it at twelve users. The reference-model cases of each size are written by `model/gen_cases.py --users N` into `tests/cases/usersN/`, where the bench reads those of the user count that `USER_ENABLE` shows.

## Tools

The flow and the checks need these tools on the path:

| Tool | Use |
|---|---|
| `signoff` | sign-off of each level and revision (lock, design, bench, mutants, coverage, early constraint checks, and the whole run) |
| Yosys with `read_slang` | synthesis |
| OpenROAD (with `-python`) | floorplan, placement, scan, clock trees, routing, ECO rounds, views, floorplan checks |
| OpenSTA (`sta`) | flat timing |
| KLayout | GDS stream-out |
| Verilator 5 | testbench |
| Icarus Verilog | four-state simulation |
| Python 3 with pytest | reference model and check tests |
| GNU make, GNU time, gzip | flow driver |

The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME` (default `/opt/orfs/flow`). No file of the platform is copied into the repository.
