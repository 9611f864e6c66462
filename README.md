# Jishui-FLM

Jishui-FLM is the spread-spectrum forward-link modulator of a data-relay ground terminal in ASAP7, at 1.152 GHz and, after timing ECO, at 1.2 GHz. It takes pulse-shaped chips and trajectory segments on one 64-bit AXI4-Stream, resamples each user's chips with a cubic Lagrange Farrow interpolator steered by the user's own code-phase generator, applies a 12-bit gain, and sums all users into one 16-bit I and Q sample per core clock for the DAC transport. Four hardened slices (`flm_slice`) sit around a central spine of the top (`jishui_flm`), which holds the ingress, the segment store, the epoch distribution, the adder tree and the register-ring node. The same RTL builds two sizes, chosen when a build starts: the released eight-user design (two users per slice, ten SRAMs) and the twelve-user derivative (three users per slice, 14 SRAMs, `make USERS_PER_SLICE=3`).

<img src="runs/pictures/top_routed.png" width="240" alt="Routed top level: four slices around the spine, segment SRAMs at its south end">

The picture is the routed eight-user top of run release_4; the routed slices of both sizes and the routed twelve-user top (`flm12_top_routed.png`) of the same run are in `runs/pictures/`, drawn by the flow's picture scripts. The specification is `doc/plan.rst` (the derivative in its section 17, the spare cells and the metal revision in section 18), the ports and registers are in `doc/interface.rst`, the review table is `doc/design_review.rst`, and the hand-off is described in `doc/integration.rst`.

## Status

Release 1.3 is commit 27ca2cc. It mends the window check of the chip buffer: while fewer than 128 chips have been written after an axis reset, a window at n = 0 or past the write count is an underrun whatever d reads, and its one entry into lost now sets `UNDERRUN` alone (it set `OVERRUN` as well where d > 480). The bench's `underrun` run checks both cases of that rule at both sizes and fails on the RTL before the mend. The change is in the slice, so both sizes were built again from RTL in one new run, and release 1.3 is a new base for every level: the 1.2 GHz rounds and metal revision 1 of each top (`CAPABILITY` at ring address 0x03, `ID` 32'h464C_4D02) were made again on it by the same scripts. Release 1.2 (commit d6a2d08) rebuilds from its own commit.

Run release_4 (`runs/release.rst`) built both sizes from RTL in a fresh clone with HOME empty, at the Makefile's defaults, by the steps of `make signoff` (`make shared-files`, then each size's `handoff` and `signoff-size`). It gave SIGNOFF PASS for all twelve configurations and passed every own check of both sizes (measure, scan shift, four-state and flat timing, on every base, 1.2 GHz and metal revision). The figures below come from that run; its console excerpt is `runs/excerpts/release_4.txt`.

- The 1.2 GHz rounds swapped one cell's Vt in the eight-user slice and changed nothing at its top, and changed 0.00% and 0.01% of the derivative's slice and top (22 Vt swaps, two resized cells and one moved cell in the slice, one added cell at the top).
- Metal revision 1 of each top, made in spare gates and metal only on the routed top of each revision and size: SIGNOFF PASS for all four configurations, with no cell added, removed, moved or resized, the base layers, pins and clock tree kept, and equivalence with the patched RTL.

| Configuration | Setup, SS | Hold, FF | Spare gates used (farthest from the register) | Nets rerouted | Clock-pin slew, TT |
|---|---|---|---|---|---|
| `jishui_flm_meco1` | +160.9 ps | +11.0 ps | 26 (4.5 um) | 59 | 38.2 ps |
| `jishui_flm_1200_meco1` | +126.2 ps | +11.0 ps | 26 (4.5 um) | 57 | 38.2 ps |
| `jishui_flm12_meco1` | +147.3 ps | +7.8 ps | 28 (10.0 um) | 55 | 40.6 ps |
| `jishui_flm12_1200_meco1` | +112.3 ps | +8.7 ps | 28 (10.0 um) | 34 | 40.6 ps |

- `signoff run --release` on the release build: SIGNOFF PASS on each of the twelve configurations, its record check included (runs rel_*, `runs/release.rst`).
- `signoff/pending` lists nothing.

Open:
- The eight-user top's static drop rose to 1.45% (1.51% at 1.2 GHz), under the 2% limit, from 0.61% in release 1.2. Its worst node is the segment SRAMs' clock tap in the spine, six clock buffers within 1 um that stand 1.5 um west of the nearest M5 strap pair; the derivative's tap stands on a pair and its top reads 0.60%. The tree stage places the tap without regard to the straps.
- The metal revision's reference synthesis is stamped by the patched copy's marker file, not by the patched RTL's content, so after an RTL change in a build folder that already holds it, `make` would not synthesize it again. Release 1.3 was built in an empty folder and is not affected.
- The bench cannot see whether a disabled user's lane clock has stopped (review rows M1 and M6); the clock-gate mutants survive at both sizes. A reading of the lane registers found no sequence at the ports that a gate left open would change, so no test was written (`runs/release.rst`, section 5 of release 1.2).
- Figures that rest on the typical-only SRAM model (SRAM paths at SS and FF, power, IR drop) are estimates.
- The metal ECO's detailed route also moves wires of nets that the change did not touch, the clock nets among them (`runs/meco1_8.rst`; release_4's wire reports list 59 and 57 rerouted nets at eight users, 55 and 34 at twelve).

## Targets and results

The table compares each target of the specification with the measured figures of both revisions of the eight-user design, from the sign-off runs and own checks of run release_4 (`runs/release.rst`). Timing figures are sign-off's, on extracted parasitics, at SS for setup and FF for hold.

| Target | Specification | Base, 1.152 GHz | Final, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 868 ps base, 833 ps final, 25 ps uncertainty, 5% OCV | slice setup +57.5 ps, hold +10.4 ps; top +160.6 ps, +11.0 ps | slice setup +25.1 ps, hold +10.6 ps; top +125.9 ps, +11.0 ps | release_4 sign-off |
| Flat timing, block with its four slices | both modes, SS and FF | setup +57.5 ps, hold +10.4 ps | setup +25.1 ps, hold +10.6 ps | `make flat-timing`, `flat-timing-1200` (release_4) |
| DAC throughput | 1000 samples per kcycle | 1000 | 1000 | bench workload |
| User throughput | 1000 samples per kcycle per user | 1000 each (8,000 for 8 users) | 1000 each | bench workload |
| Epoch latency | at most 30 cycles | 25 on every epoch | 25 on every epoch | bench epoch_latency |
| Cells, whole design | about 128,000 planned | 147,736 synthesized (4 x 35,273 + 6,644), 159,327 routed (4 x 37,864 + 7,871) with 1,980 spare cells | the same, one of them swapped in Vt | release_4 |
| Spare cells | about 1% of each level's cell area | 42 clusters per slice, 12 in the spine, six of them within 20 um of the response register | the same | `make measure` |
| ECO changes | at most 3% of a level's cells added or moved | | slice 0% (one Vt swap), top 0% | release_4 |
| Slice outline | 3:2, 56% routed within one point | 79.056 x 118.800 um, 56.2% | the same | `make measure`, `measure-1200` |
| Top die | channels at most 10 um | 176.202 x 245.160 um, channels 7.128 um, spine 18.090 um | the same | `make measure`, `measure-1200` |
| Pin sides | slice pins to the spine; `s_axis_` west, `dac_` east, `ring_` and `epoch_` north | all pass | all pass | `make measure`, `measure-1200` |
| SLVT share | at most 28% (base built to 20%) | slice 0.6%, top 1.5% | slice 0.6%, top 1.5% | `make measure`, `measure-1200` |
| Static IR drop | 1% slice, 2% top | slice 0.41%, top 1.45% | slice 0.42%, top 1.51% | release_4 sign-off (estimates) |
| Clock-pin slew | 60 ps at TT | slice 24.7 ps, top 38.2 ps | slice 24.7 ps, top 38.2 ps | release_4 sign-off |
| Power (workload, TT) | | slice 34.4 mW, whole block 158.5 mW | slice 35.4 mW, whole block 162.9 mW | release_4 sign-off (estimates) |
| Layers | slice M1-M6, top M1-M7 | checked | checked | `make measure`, `measure-1200` |

The twelve-user derivative's figures are listed below, against the same targets, from the same run.

| Target | Specification | Base, 1.152 GHz | Final, 1.2 GHz | Source |
|---|---|---|---|---|
| Core clock | 868 ps base, 833 ps final, 25 ps uncertainty, 5% OCV | slice setup +25.8 ps, hold +9.4 ps; top +147.3 ps, +7.9 ps | slice setup +25.4 ps, hold +9.4 ps; top +112.3 ps, +8.7 ps | release_4 sign-off |
| Flat timing, block with its four slices | both modes, SS and FF | setup +25.8 ps, hold +8.7 ps | setup +25.4 ps, hold +8.7 ps | `make USERS_PER_SLICE=3 flat-timing`, `flat-timing-1200` (release_4) |
| DAC throughput | 1000 samples per kcycle | 1000 | 1000 | bench workload |
| User throughput | 1000 samples per kcycle per user | 1000 each (12,000 for 12 users) | 1000 each | bench workload |
| Epoch latency | at most 30 cycles | 26 on every measured epoch | 26 | bench epoch_latency |
| Cells, whole design | | 218,997 synthesized (4 x 52,527 + 8,899), 233,747 routed (4 x 55,778 + 10,635) with 2,816 spare cells | the same, 22 swapped in Vt, 2 resized and 1 moved in each slice, 1 added at the top | release_4 |
| Spare cells | about 1% of each level's cell area | 60 clusters per slice, 16 in the spine, six of them within 20 um of the response register | the same | `make USERS_PER_SLICE=3 measure` |
| ECO changes | at most 3% of a level's cells added or moved | | slice 0.00% (1 moved), top 0.01% (1 added) | release_4 |
| Slice outline | 3:2, 56% routed within one point; goal at most 13,942 um2 | 96.336 x 144.180 um (13,889.7 um2), 56.1% | the same | `make USERS_PER_SLICE=3 measure` |
| Top die | channels at most 10 um; goal at most 62,597 um2 | 210.762 x 295.920 um (62,369 um2), channels 7.128 um, spine 18.090 um | the same | release_4 sign-off |
| SLVT share | at most 28% (base built to 20%) | slice 0.6%, top 1.5% | slice 0.6%, top 1.5% | `make USERS_PER_SLICE=3 measure`, `measure-1200` |
| Static IR drop | 1% slice, 2% top | slice 0.41%, top 0.60% | slice 0.42%, top 0.61% | release_4 sign-off (estimates) |
| Clock-pin slew | 60 ps at TT | slice 33.0 ps, top 40.6 ps | slice 33.0 ps, top 40.6 ps | release_4 sign-off |
| Port skew, top clk_core | 5% of the period | 27.6 ps (limit 43.4 ps) | 27.6 ps (limit 41.65 ps) | release_4 sign-off |
| Power (workload, TT) | | slice 51.8 mW, whole block 230.2 mW | slice 53.3 mW, whole block 236.7 mW | release_4 sign-off (estimates) |

The plan's size rests on the users per slice: two users per slice come to 147,736 synthesized cells, three to 218,997 and four to 292,862 (counted once, when the size was chosen), so two is nearest the planned 128,000 (`runs/two_users.rst`). No unit was reduced.

## Releases

Release 1.3 (commit 27ca2cc) ships the same twelve configurations as release 1.2 on new bases of both sizes, with the chip buffer's window check mended. `make` builds the hand-off views of all twelve under `build/handoff/`; `doc/integration.rst` describes them.

Release 1.2 (commit d6a2d08) shipped both sizes on spared bases in twelve configurations: each level and revision as in release 1.1, and the metal revision of each top (`jishui_flm_meco1`, `jishui_flm_1200_meco1`, `jishui_flm12_meco1` and `jishui_flm12_1200_meco1`), whose hand-off folders hold the top's views while the slices are those of the base. `doc/integration.rst` section 13 covers the spares and the metal revision.

Release 1.1 (commit a35ae37) ships the same kinds of files for both sizes: `make` builds the hand-off views of all eight configurations under `build/handoff/` (each level and revision of the eight-user design as `flm_slice`, `jishui_flm`, `flm_slice_1200` and `jishui_flm_1200`, and of the derivative as `flm12_slice`, `jishui_flm12`, `flm12_slice_1200` and `jishui_flm12_1200`); `doc/integration.rst` section 12 covers the derivative. The same things were not run or not judged as in release 1.0 (below), and `signoff run --release` was not run for it.

Release 1.0 ships the RTL, the testbench and reference model, the constraints of each mode and revision, the flow and ECO scripts, the sign-off configurations, the documents and the run records of commit 26bc003. `make` builds the hand-off views of both revisions under `build/handoff/` (databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each mode); nothing built is committed.

Not run or not judged: the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins without extracting devices; the DRC deck ran on a sample of each die's windows; the kit has no antenna rules; the SRAM has no layout and a typical-only timing model; power leaves out glitches; equivalence compares the functional mode and leaves a few compare points to random simulation. `signoff run --release` is not part of `make signoff` and is run separately on the release build.

## Test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels of the eight-user design, the slice flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections), `signoff run --early` on the stitched slice and on the synthesized top, the floorplan and scan check on the stitched slice, the model's checks, and the tests that show the project's own checks failing on broken inputs. For the twelve-user derivative it runs `signoff run --only lock,design,bench` at both levels, the slice through global placement, `signoff run --early` on the stitched slice and on the synthesized top, and the floorplan and scan check on the stitched slice (51 to 55%). For metal revision 1 it applies the patches to a copy of the sources and runs `signoff run --only lock,design,bench` on `jishui_flm_meco1`. The derivative's coverage and mutants (about nine minutes) run in `make signoff`, not in CI. Dry runs of `.ci/run` on fresh clones took 23.5 and 18.3 minutes on a machine busy with layout runs, 28.4 minutes on commit cb87a26, with the spare stage and the metal revision's bench, beside four sign-off runs, 20.2 minutes on commit d489408 beside the release run, 22.2 minutes on commit 27ca2cc beside the layout run of release 1.3, and 18.7 minutes on commit 85b54b5 beside its release-bar runs.

Each target builds one size, the eight-user design by default and the derivative with `USERS_PER_SLICE=3`, except `make` and `make signoff`, which build both side by side. Other targets:

| Target | What it does |
|---|---|
| `make` | builds both revisions of both levels of both sizes and the metal revision of each top, and gathers the hand-off views under `build/handoff/` |
| `make signoff` | builds everything from RTL, runs `signoff run` on all twelve configurations (in each revision the slice first, then the base top and its metal revision side by side, at most `SIGNOFF_SLOTS` = 4 runs at once across both sizes), then the own checks of every base, 1.2 GHz and metal revision of both sizes; it fails if any of them fails |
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
| `flock` (util-linux) | the shared places of the sign-off runs in `make signoff` |

The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME` (default `/opt/orfs/flow`). No file of the platform is copied into the repository.
