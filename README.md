# Jishui-FLM

Jishui-FLM is the spread-spectrum forward-link modulator of a data-relay ground terminal in ASAP7, at 1.152 GHz and, after timing ECO, at 1.2 GHz. It takes pulse-shaped chips and trajectory segments on one 64-bit AXI4-Stream, resamples each user's chips with a cubic Lagrange Farrow interpolator steered by the user's own code-phase generator, applies a 12-bit gain, and sums all users into one 16-bit I and Q sample per core clock for the DAC transport. Four hardened slices (`flm_slice`) sit around a central spine of the top (`jishui_flm`), which holds the ingress, the segment store, the epoch distribution, the adder tree and the register-ring node. The same RTL builds two sizes, chosen when a build starts: the released eight-user design (two users per slice, ten SRAMs) and the twelve-user derivative (three users per slice, 14 SRAMs, `make USERS_PER_SLICE=3`).

<img src="runs/pictures/top_routed.png" width="240" alt="Routed top level: four slices around the spine, segment SRAMs at its south end">

The picture is the routed eight-user top with its spares, run spare_top_route_2; the routed slices of both sizes and the routed twelve-user top (run spare12_top_route_1, `flm12_top_routed.png`) are in `runs/pictures/`, drawn by the flow's picture scripts. The specification is `doc/plan.rst` (the derivative in its section 17, the spare cells and the metal revision in section 18), the ports and registers are in `doc/interface.rst`, the review table is `doc/design_review.rst`, and the hand-off is described in `doc/integration.rst`.

## Status

Release 1.2 is commit d6a2d08. It is a new frozen base: every level of both sizes carries spare gates (42 clusters in the eight-user slice, 60 in the twelve-user slice, 12 and 16 in the tops' spines), so a functional fix after base-layer tape-out can be made in metal alone, and the first such fix is made as metal revision 1 of each top (`CAPABILITY` at ring address 0x03, `ID` 32'h464C_4D02). The RTL and the synthesized netlists of both sizes are byte-identical to release 1.1's, but every level was placed, given its tree and routed again, so the databases of release 1.1 are not rebuilt by these scripts. Release 1.1 rebuilds from its own commit, a35ae37.

A `make signoff` from a fresh clone of d6a2d08 (run release_3, `runs/release.rst`) gave SIGNOFF PASS for all twelve configurations and passed every own check of both sizes, and `signoff run --release` gave SIGNOFF PASS on each of the twelve (runs rel_*). The run took two passes in one clone: the first built every stage and stopped on a full disk after eight sign-off runs, and the second rebuilt nothing and ran all the sign-off runs and own checks. Its layouts equal those of the development runs in DEF, netlists and parasitics, and its sign-off figures equal theirs. The figures below come from those development runs, made in the project's checkout on the scripts of commits 17ba526 (spare stage), eb3c3f6 (top tree) and a32ec79 (metal revision), and are recorded in `runs/spares.rst`, `runs/meco1_8.rst` and `runs/meco1_12.rst`:

- All eight base and 1.2 GHz configurations of both sizes on the spared bases: SIGNOFF PASS (spare_*_signoff_1 and spare12_*_signoff_1, `runs/excerpts/spare_signoff_1.txt`). Each 1.2 GHz round changed no cell but Vt swaps (24 in the eight-user slice, 7 in the derivative slice, none at the tops).
- The derivative top's clock-pin slew is 44.7 ps at TT (58.9 ps in release 1.1). The tree stage now gives a register that the tree builder leaves on a branch net, or far from its leaf buffer, a leaf buffer of its own, and each port tap one place group (`runs/spares.rst`, section 4).
- Metal revision 1 of each top, made in spare gates and metal only on the routed top of each revision and size: SIGNOFF PASS for all four configurations, with no cell added, removed, moved or resized, the base layers, pins and clock tree kept, and equivalence with the patched RTL. The figures are listed below (runs meco1_*, `runs/meco1_8.rst`, `runs/meco1_12.rst`).

| Configuration | Setup, SS | Hold, FF | Spare gates used (farthest from the register) | Nets rerouted | Clock-pin slew, TT |
|---|---|---|---|---|---|
| `jishui_flm_meco1` | +105.6 ps | +6.7 ps | 26 (4.5 um) | 94 | 43.6 ps |
| `jishui_flm_1200_meco1` | +70.5 ps | +6.8 ps | 26 (4.5 um) | 94 | 43.6 ps |
| `jishui_flm12_meco1` | +187.1 ps | +7.6 ps | 28 (20.6 um) | 80 | 44.7 ps |
| `jishui_flm12_1200_meco1` | +152.1 ps | +7.6 ps | 28 (20.6 um) | 59 | 44.7 ps |

- Own checks (measure, scan shift, four-state and flat timing) of every base, 1.2 GHz and metal revision: pass at both sizes (spare_own_checks_1, meco1_own_checks_1). `signoff/pending` lists nothing.

Open:
- The bench cannot see whether a disabled user's lane clock has stopped (review rows M1 and M6); the clock-gate mutants survive at both sizes. A reading of the lane registers found no sequence at the ports that a gate left open would change, so no new test was written (`runs/release.rst`, section 5 of release 1.2).
- Figures that rest on the typical-only SRAM model (SRAM paths at SS and FF, power, IR drop) are estimates.
- The metal ECO's detailed route also moves wires of nets that the change did not touch, the clock nets among them (`runs/meco1_8.rst`).

Release 1.1 is commit a35ae37: the eight-user design and the twelve-user derivative, each in both revisions at both levels, without spares. A `make signoff` from a fresh clone of it (run release_2, 203 minutes) gave SIGNOFF PASS for all eight configurations, and every own check of both sizes passed (`runs/release.rst`). Release 1.0 is commit 26bc003, the eight-user design alone (run release_1).

## Targets and results

The table compares each target of the specification with the measured figures of both revisions of the eight-user design on the spared base, from the sign-off runs spare_slice_signoff_1, spare_top_signoff_1, spare_slice_1200_signoff_1 and spare_top_1200_signoff_1 and the own checks of the same databases (`runs/spares.rst`), unless another run is named. Timing figures are sign-off's, on extracted parasitics, at SS for setup and FF for hold.

| Target | Specification | Base, 1.152 GHz | Final, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 868 ps base, 833 ps final, 25 ps uncertainty, 5% OCV | slice setup +42.4 ps, hold +6.1 ps; top +105.3 ps, +6.7 ps | slice setup +26.5 ps, hold +6.0 ps; top +70.5 ps, +6.8 ps | spare_*_signoff_1 |
| Flat timing, block with its four slices | both modes, SS and FF | setup +42.4 ps, hold +6.1 ps | setup +26.5 ps, hold +6.0 ps | `make flat-timing`, `flat-timing-1200` (spare_own_checks_1) |
| DAC throughput | 1000 samples per kcycle | 1000 | 1000 | bench workload |
| User throughput | 1000 samples per kcycle per user | 1000 each (8,000 for 8 users) | 1000 each | bench workload |
| Epoch latency | at most 30 cycles | 25 on every epoch | 25 on every epoch | bench epoch_latency |
| Cells, whole design | about 128,000 planned | 148,184 synthesized (4 x 35,385 + 6,644), 159,968 routed (4 x 38,022 + 7,880) with 1,980 spare cells | the same, 24 of them swapped in Vt | spare_slice_route_1, spare_top_route_2 |
| Spare cells | about 1% of each level's cell area | 42 clusters per slice, 12 in the spine, six of them within 3.4 um of the response register (cluster centres) | the same | `make measure` |
| ECO changes | at most 3% of a level's cells added or moved | | slice 0% (24 Vt swaps), top 0% | spare_eco_slice_1, spare_eco_top_1 |
| Slice outline | 3:2, 56% routed within one point | 79.488 x 118.800 um, 56.0% | the same | `make measure`, `measure-1200` |
| Top die | channels at most 10 um | 177.066 x 245.160 um, channels 7.128 um, spine 18.090 um | the same | `make measure`, `measure-1200` |
| Pin sides | slice pins to the spine; `s_axis_` west, `dac_` east, `ring_` and `epoch_` north | all pass | all pass | `make measure`, `measure-1200` |
| SLVT share | at most 28% (base built to 20%) | slice 0.6%, top 1.5% | slice 0.7%, top 1.5% | `make measure`, `measure-1200` |
| Static IR drop | 1% slice, 2% top | slice 0.41%, top 0.61% | slice 0.42%, top 0.64% | spare_*_signoff_1 (estimates) |
| Clock-pin slew | 60 ps at TT | slice 26.6 ps, top 43.6 ps | slice 26.6 ps, top 43.6 ps | spare_*_signoff_1 |
| Power (workload, TT) | | slice 34.4 mW, whole block 158.5 mW | slice 35.4 mW, whole block 163.0 mW | spare_*_signoff_1 (estimates) |
| Layers | slice M1-M6, top M1-M7 | checked | checked | `make measure`, `measure-1200` |

The twelve-user derivative's figures on its spared base are listed below, against the same targets, from the runs spare12_slice_signoff_1, spare12_top_signoff_1, spare12_slice_1200_signoff_1 and spare12_top_1200_signoff_1 and their own checks.

| Target | Specification | Base, 1.152 GHz | Final, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 868 ps base, 833 ps final, 25 ps uncertainty, 5% OCV | slice setup +42.1 ps, hold +8.7 ps; top +187.1 ps, +7.5 ps | slice setup +25.4 ps, hold +8.9 ps; top +152.1 ps, +7.6 ps | spare12_*_signoff_1 |
| Flat timing, block with its four slices | both modes, SS and FF | setup +42.1 ps, hold +7.5 ps | setup +25.4 ps, hold +7.6 ps | `make USERS_PER_SLICE=3 flat-timing`, `flat-timing-1200` |
| DAC throughput | 1000 samples per kcycle | 1000 | 1000 | bench workload |
| User throughput | 1000 samples per kcycle per user | 1000 each (12,000 for 12 users) | 1000 each | bench workload |
| Epoch latency | at most 30 cycles | 26 on every measured epoch | 26 | bench |
| Cells, whole design | | 219,691 synthesized (4 x 52,698 + 8,899), 234,254 routed (4 x 55,904 + 10,638) with 2,816 spare cells | the same, 7 cells swapped in Vt in each slice | spare12_slice_route_1, spare12_top_route_1 |
| Spare cells | about 1% of each level's cell area | 60 clusters per slice, 16 in the spine, six of them within 3.6 um of the response register (cluster centres) | the same | `make USERS_PER_SLICE=3 measure` |
| ECO changes | at most 3% of a level's cells added or moved | | slice 0% (7 Vt swaps), top 0% | spare12_eco_slice_1, spare12_eco_top_1 |
| Slice outline | 3:2, 56% routed within one point; goal at most 13,942 um2 | 96.336 x 144.720 um (13,941.7 um2), 56.0% | the same | `make USERS_PER_SLICE=3 measure` |
| Top die | channels at most 10 um; goal at most 62,597 um2 | 210.762 x 297.000 um (62,596 um2), channels 7.128 um, spine 18.090 um | the same | spare12_top_signoff_1 |
| SLVT share | at most 28% (base built to 20%) | slice 0.6%, top 1.5% | slice 0.6%, top 1.5% | `make USERS_PER_SLICE=3 measure`, `measure-1200` |
| Static IR drop | 1% slice, 2% top | slice 0.41%, top 0.61% | slice 0.43%, top 0.62% | spare12_*_signoff_1 (estimates) |
| Clock-pin slew | 60 ps at TT | slice 25.9 ps, top 44.7 ps | slice 25.9 ps, top 44.7 ps | spare12_*_signoff_1 |
| Port skew, top clk_core | 5% of the period | 22.4 ps (limit 43.4 ps) | 22.5 ps (limit 41.65 ps) | spare12_*_signoff_1 |
| Power (workload, TT) | | slice 51.8 mW, whole block 230.4 mW | slice 53.3 mW, whole block 237.0 mW | spare12_*_signoff_1 (estimates) |

The plan's size rests on the users per slice: two users per slice come to 148,184 synthesized cells, three to 219,691 and four to 292,862, so two is nearest the planned 128,000 (`runs/two_users.rst`). No unit was reduced.

## Releases

Release 1.2 (commit d6a2d08) ships both sizes on spared bases in twelve configurations: each level and revision as in release 1.1, and the metal revision of each top (`jishui_flm_meco1`, `jishui_flm_1200_meco1`, `jishui_flm12_meco1` and `jishui_flm12_1200_meco1`), whose hand-off folders hold the top's views while the slices are those of the base. `doc/integration.rst` section 13 covers the spares and the metal revision.

Release 1.1 (commit a35ae37) ships the same kinds of files for both sizes: `make` builds the hand-off views of all eight configurations under `build/handoff/` (each level and revision of the eight-user design as `flm_slice`, `jishui_flm`, `flm_slice_1200` and `jishui_flm_1200`, and of the derivative as `flm12_slice`, `jishui_flm12`, `flm12_slice_1200` and `jishui_flm12_1200`); `doc/integration.rst` section 12 covers the derivative. The same things were not run or not judged as in release 1.0 (below), and `signoff run --release` was not run for it.

Release 1.0 ships the RTL, the testbench and reference model, the constraints of each mode and revision, the flow and ECO scripts, the sign-off configurations, the documents and the run records of commit 26bc003. `make` builds the hand-off views of both revisions under `build/handoff/` (databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each mode); nothing built is committed.

Not run or not judged: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins without extracting devices; the DRC deck ran on a sample of each die's windows; the kit has no antenna rules; the SRAM has no layout and a typical-only timing model; power leaves out glitches; equivalence compares the functional mode and leaves a few compare points to random simulation. `signoff run --release` is not part of `make signoff`; run separately in the project's checkout, it gave SIGNOFF PASS for all four configurations (`runs/release.rst`).

## Test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels of the eight-user design, the slice flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the stitched slice and on the synthesized top, the floorplan and scan check on the stitched slice, the model's checks, and the tests that show the project's own checks failing on broken inputs. For the twelve-user derivative it runs `signoff run --only lock,design,bench` at both levels, the slice through global placement, `signoff run --early` on the stitched slice and on the synthesized top, and the floorplan and scan check on the stitched slice (51 to 55%). For metal revision 1 it applies the patches to a copy of the sources and runs `signoff run --only lock,design,bench` on `jishui_flm_meco1`. The derivative's coverage and mutants (about nine minutes) run in `make signoff`, not in CI. Dry runs of `.ci/run` on fresh clones took 23.5 and 18.3 minutes on a machine busy with layout runs, 28.4 minutes on commit cb87a26, with the spare stage and the metal revision's bench, beside four sign-off runs, and 20.2 minutes on commit d489408 beside the release run.

Each target builds one size, the eight-user design by default and the derivative with `USERS_PER_SLICE=3`, except `make` and `make signoff`, which build both side by side. Other targets:

| Target | What it does |
|---|---|
| `make` | builds both revisions of both levels of both sizes and the metal revision of each top, and gathers the hand-off views under `build/handoff/` |
| `make signoff` | builds everything from RTL, runs `signoff run` on all twelve configurations, then the own checks of every base, 1.2 GHz and metal revision of both sizes; it fails if any of them fails |
| `make slice-views`, `make top-views` | one level's routed base database, GDS and views |
| `make eco-views`, `make eco-top` | the 1.2 GHz ECO rounds of the slice, then of the top, with their views |
| `make measure`, `make measure-1200` | utilization, SRAM places and orientations, pin sides, layers, channels, spine and SLVT share (`tests/check_floorplan.py`) |
| `make scan-sim`, `make scan-sim-1200`, `make four-state` | scan shift through every chain, and the four-state simulation after reset |
| `make flat-timing`, `make flat-timing-1200` | flat timing of the top with its four slice copies in sta, both modes, SS and FF, at 868 and 833 ps (`tests/flat_timing.py`) |
| `make meco-sources` | the patched copy of the sources for metal revision 1 under `build/meco1/`, with its design files |
| `make meco`, `make meco-1200` | metal revision 1 of the routed top of each revision (`eco/meco1/meco.py`), with its views and reports |
| `make measure-meco`, `scan-sim-meco`, `four-state-meco`, `flat-timing-meco` | the own checks on both metal revisions of a size |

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
| GNU make, GNU time, gzip, patch | flow driver, and the metal revision's patched sources |

The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME` (default `/opt/orfs/flow`). No file of the platform is copied into the repository.
