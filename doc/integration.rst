==============================
Jishui-FLM Integration Notes
==============================

----------
1. Block
----------

``jishui_flm`` is one hard block in ASAP7 that takes chips and trajectory
segments on a 64-bit AXI4-Stream and hands one summed 16-bit I and Q sample
per core clock to the DAC transport. It contains four instances of the
hardened slice ``flm_slice`` (``u_slice0`` to ``u_slice3``) around a central
spine that holds the top's own logic and two SRAMs. Each slice serves two
users, so the block serves eight. The design is specified in Jishui-FLM
Specification, and the ports, registers and their timing in Jishui-FLM
Interface.

--------------
2. Revisions
--------------

The block ships in two revisions with the same function, pins, floorplan,
macros and clock tree. The base revision runs ``clk_core`` at 1.152 GHz and
is built by the flow from RTL. The 1.2 GHz revision is made from the routed
base of each level by scripted timing ECO rounds, which resize cells and swap
their threshold voltage. It differs from the base only in those cells and in
the wiring around them. The two revisions are listed below.

=================== ============================== ==============================
Item                Base                           1.2 GHz
=================== ============================== ==============================
``clk_core``        868 ps (1.152 GHz)             833 ps (1.2 GHz)
Built by            ``make`` from RTL              ``make eco-top`` from the base
Constraints         ``flow/LEVEL/func.sdc``        ``eco/LEVEL/func.sdc``
Sign-off            ``signoff/LEVEL.toml``         ``signoff/LEVEL_1200.toml``
Build folder        ``build/LEVEL``                ``build/LEVEL_1200``
Hand-off folder     ``build/handoff/LEVEL``        ``build/handoff/LEVEL_1200``
SLVT share allowed  20%                            28%
=================== ============================== ==============================

Both revisions share ``flow/LEVEL/scan_shift.sdc``, since the shift mode runs
every clock at 100 MHz in either. The top of the 1.2 GHz revision is built
and timed on the slice's 1.2 GHz views.

-----------------
3. Deliverables
-----------------

``make`` builds both revisions of both levels under ``build/`` in the
checkout, with the ASAP7 platform read from ``$FLOW_HOME`` (default
``/opt/orfs/flow``), and copies the views into ``build/handoff/``. Each
hand-off folder holds the files below, named after the level.

================================== ============================================
File                               Content
================================== ============================================
``LEVEL.odb``                      routed database
``LEVEL.gds``                      layout, with the slices merged in at the top
``LEVEL.lef``                      abstract
``LEVEL_{slow,typical,fast}.lib``  timing model of one corner, functional mode
``LEVEL.v``                        routed netlist
``LEVEL_{slow,typical,fast}.spef`` parasitics
``LEVEL_func.sdc``                 constraints of the functional mode
``LEVEL_scan_shift.sdc``           constraints of the shift mode
================================== ============================================

Each Liberty file is written in a session with its corner alone, from the
functional SDC without its driving cell, so the files model the ``func`` mode
only. The kit has one set of extraction rules, so the three SPEF files of a
level hold the same parasitics. The SRAM macro has no layout, and its cell is
left empty in the GDS.

The constraints are source files. Each sources ``/opt/signoff/sdc.tcl``,
whose ``at_mean_arrival`` counts every port delay from the mean clock arrival
at the block's own registers, and switches to propagated clocks when
``::clock_tree_built`` is set. The 1.2 GHz files differ from the base only in
the core period and in the limits derived from it.

-------------------------
4. Pins and port timing
-------------------------

Every port sits at the edge nearest the logic behind it, on every second
track of two layers, with the clock pin in the middle of its group and the
reset beside it. The groups are listed below.

===== ============================================================== ===== =========
Edge  Pins                                                           Count Layers
===== ============================================================== ===== =========
west  ``s_axis_*``, ``clk_axis``, ``rst_axis_n``, at the mouth of    74    M4, M6
      the channel between ``u_slice0`` and ``u_slice2``
east  ``dac_*``, ``clk_core``, ``rst_core_n``, at the mouth of the   35    M4, M6
      channel between ``u_slice1`` and ``u_slice3``
north ``ring_*``, ``epoch_strobe``, ``clk_ring``, ``rst_ring_n``,    109   M5, M7
      and ``scan_in[3:0]``, ``scan_out[3:0]``, at the spine's
      north end
south the other ``scan_*`` pins at the spine's south end             16    M5, M7
===== ============================================================== ===== =========

Every data port is registered in the block on the rising edge of its clock.
The budgets are the external delays of the specification, in picoseconds
that are the same in both revisions. They are listed below. The SDC assumes a
``BUFx2_ASAP7_75t_R`` driving every input and 5 fF on every output.

============================================================== ============ ========= ======================
Ports                                                          Clock        Direction Budget
============================================================== ============ ========= ======================
``s_axis_tdata``, ``tvalid``, ``tlast``, ``tdest``, ``tuser``  ``clk_axis`` in        750 ps
``s_axis_tready``                                              ``clk_axis`` out       700 ps
``dac_i``, ``dac_q``, ``dac_valid``                            ``clk_core`` out       400 ps
``epoch_strobe``                                               ``clk_core`` in        350 ps
``ring_in_*``, ``ring_out_*``                                  ``clk_ring`` in, out   4 ns
``scan_*`` in ``scan_shift``                                   own chain    in, out   4 ns
``scan_*`` in ``func``                                         own chain    in, out   350 ps in, 400 ps out
============================================================== ============ ========= ======================

The reset pins are asynchronous and carry no budget.

The slice's own ports are timed with 60% of each period outside the slice,
and flat timing of the whole block checks the paths across its edge. The
slice budgets of the two revisions are listed below.

============================ ============ ========== ==========
Slice ports                  Clock        Base       1.2 GHz
============================ ============ ========== ==========
core inputs and outputs      ``clk_core`` 520.8 ps   499.8 ps
axis inputs and outputs      ``clk_axis`` 999.6 ps   999.6 ps
============================ ============ ========== ==========

----------------------
5. Clocks and resets
----------------------

The three clocks are asynchronous to one another, and the block relies on no
phase or frequency relation between them. Every crossing goes through a
two-flop synchronizer. The clocks are listed below.

============ ================================ ========== ======================
Clock        func                             scan_shift Enters at
============ ================================ ========== ======================
``clk_core`` 868 ps base, 833 ps at 1.2 GHz   10 ns      east mouth
``clk_axis`` 1,666 ps                         10 ns      west mouth
``clk_ring`` 10 ns                            10 ns      spine's north end
============ ================================ ========== ======================

Each reset pin is active low and, after power-up, may be asserted and
released at any time, in any order, because it feeds only two-flop
synchronizers. Every other
flip-flop resets synchronously, so each clock must run while a reset that
reaches its domain is asserted. The minimum low pulses are listed below.

=============== ===================================== =========================
Reset           Minimum low pulse                     Domains reached
=============== ===================================== =========================
``rst_axis_n``  26.7 ns (16 ``clk_axis`` periods)     axis, core
``rst_core_n``  40 ns (4 ``clk_ring`` periods)        core, axis, ring
``rst_ring_n``  40 ns (4 ``clk_ring`` periods)        ring, core
=============== ===================================== =========================

One order is required at power-up: ``rst_ring_n`` rises only after
``clk_axis`` has run for 16 periods with ``rst_axis_n`` low. Otherwise
``INGRESS`` can hold bits that no event set. At power-up all three are held
low together, and a pulse counts towards its minimum only while the clocks of
its domains run.
``s_axis_tready`` rises at the third ``clk_axis`` edge after
the later of ``rst_axis_n`` and ``rst_core_n`` rises, ``dac_valid`` at the
third ``clk_core`` edge after ``rst_core_n`` rises, and the ring takes beats
from the third ``clk_ring`` edge after ``rst_ring_n`` rises (one edge later
in each case if a synchronizer goes metastable). What a reset of one domain
alone does is given in Jishui-FLM Specification, Section 2.3, and the bounds
at the ports in Jishui-FLM Interface, Section 8.4.

The ingress carries four samples per ``clk_axis`` cycle, so at 1.2 GHz the
users together may take at most 2.0 samples per core clock, less the segment
beats, against 2.083 in the base (Jishui-FLM Specification, Section 4.2).

----------------------
6. Power and IR drop
----------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
top's M7 straps, in pairs at a 10.8 um pitch over the whole die, which the
chip grid joins from above. The top's M7 joins the slices' M6 supply pins
and its own M1, M2, M5 and M6 grid in the spine and channels.

The static drop limit of 3% per rail, measured from the M7 pins, is shared as
1% in the slice and 2% in the top, because the two drops add. Each SRAM is
assumed to draw 3 mW. The figures of each revision, from the sustained
workload's activity at TT, are listed below. They rest on the typical-only
SRAM model and are estimates.

====================== ======== ======== =========
Figure                 Base     1.2 GHz  Run
====================== ======== ======== =========
slice power            34.4 mW  35.4 mW  release_4
slice drop, worst rail 0.41%    0.42%    release_4
top drop, worst rail   1.45%    1.51%    release_4
whole block power      158.5 mW 162.9 mW release_4
====================== ======== ======== =========

The top's worst node lies at the segment SRAMs' clock tap in the spine, where
six clock buffers stand within 1 um of each other, 1.5 um west of the nearest
M5 strap pair.

---------
7. Scan
---------

Every flip-flop is scanned. Each clock domain has its own chains, stitched by
location after placement, and no chain ends on a synchronizer's first stage.
The ECO rounds change no flip-flop and no chain. The chains are listed below
with their lengths in the routed databases (slice_route_5, top_route_5).

=========== ==================================== ============ ============
Index       Chain                                Clock        Flip-flops
=========== ==================================== ============ ============
2s          core chain of slice s (s = 0 to 3)   ``clk_core`` 3,361
2s+1        axis chain of slice s                ``clk_axis`` 122
8           top core chain                       ``clk_core`` 1,245
9           top axis chain                       ``clk_axis`` 367
10          top ring chain                       ``clk_ring`` 294
=========== ==================================== ============ ============

In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``scan_shift`` both
are 1, all three clocks run at 100 MHz and every lane clock gate passes its
clock through its test enable. The slice core chains set the shift length at
3,361 cycles (33.6 us). Only the shift mode has constraints of its own.

----------
8. Sizes
----------

The figures below come from the routed databases, and are the same in both
revisions.

====================================== ======================== ==============
Item                                   Size                     Run
====================================== ======================== ==============
die                                    176.202 um x 245.160 um  release_4
spine                                  18.090 um wide           release_4
west and east channels                 7.128 um wide            release_4
slice, long edge vertical in R0        79.056 um x 118.800 um   release_4
slice cells                            37,864                   release_4
top cells, slices excluded             7,871                    release_4
====================================== ======================== ==============

The slices are placed R0 at north-west, MY at north-east, MX at south-west and
R180 at south-east, each with its pin edge facing the spine. The slices route
on M1 to M6 and the top on M1 to M7, crossing the slices on M7 only.

-----------------------------
9. SRAM model and estimates
-----------------------------

All ten SRAMs are the kit's ``fakeregfile_128x64``, eight in the slices and
two in the spine. Its Liberty is typical only (218 ps from read clock to data,
50 ps setup and hold) and is derated by 10% at every corner. Every figure
that rests on it is an estimate: the SRAM paths at SS and FF, the SRAM arcs of
the slice Liberty, the power and the IR drop with 3 mW per macro. The kit's
behavioural model has other port names, so the project keeps its own in
``macros/fakeregfile_128x64.v``.

--------------
10. ECO rounds
--------------

Each level of the 1.2 GHz revision took one round, scripted in
``eco/LEVEL/round_1.tcl`` with the steps shared in ``eco/round.tcl``. A
round reads the routed base with its parasitics, holds the clock tree, swaps
Vt and resizes on the worst paths first, buffers only where that is not
enough, legalizes only the changed cells, and reroutes their nets. The rounds
and their records are listed below.

=========== =================================== ==================== ===========================
Round       Changes                             Setup SS, hold FF    Record
=========== =================================== ==================== ===========================
slice, 1    1 cell swapped in Vt, none added or  +25.1 ps, +10.6 ps   ``runs/release.rst``
            moved (0% of 37,864)
top, 1      none (0% of 7,871)                  +125.9 ps, +11.0 ps  ``runs/release.rst``
=========== =================================== ==================== ===========================

The slack figures are sign-off's at 833 ps in run release_4. Before the
rounds the flow read +22.5 ps in the slice and +128.8 ps at the top at
833 ps.

-----------------------------
11. Sign-off of each revision
-----------------------------

``make signoff`` rebuilds both revisions from a clean checkout and runs
``signoff run`` on all four configurations, then the project's own checks:
floorplan measurements and the SLVT share on each revision's databases, the
scan-shift simulation through every chain of each revision, the four-state
simulation after reset on the synthesized netlists, which the ECO leaves
unchanged, and flat timing of the block with its four slice copies at 868 ps
and at 833 ps, in both modes at SS and FF.

Each 1.2 GHz configuration includes the same locked limits as the base, and
its ``[frozen]`` table starts from the base's routed database and keeps the
ports, the logic, the pins and their order, the outline and the clock tree.
Its own goals are a period of at most 0.8334 ns and at most 3% of the base's
placed cells added or moved.

Both revisions are signed off at both levels. The ``make signoff`` of
release 1.3 (commit 27ca2cc, run release_4, recorded in
``runs/release.rst``) builds both sizes side by side and gave SIGNOFF PASS
for all twelve configurations, with every own check of both sizes passing.
Its eight-user slice reads +57.5 ps and +10.4 ps at 868 ps and +25.1 ps and
+10.6 ps at 833 ps, and its eight-user top +160.6 ps and +11.0 ps at 868 ps
and +125.9 ps and +11.0 ps at 833 ps. ``signoff/pending`` lists no open
item. The lane clock
gate of a disabled user cannot be observed from the ports, so no test shows
that its clock stops (Jishui-FLM Design Review, row M1).

-----------------------------
12. Twelve-user derivative
-----------------------------

The same RTL is also built with three users per slice, as a derivative that
serves twelve users with 14 SRAMs (Jishui-FLM Specification, Section 17).
Its modules keep their names, so the block is again ``jishui_flm`` with four
``flm_slice`` copies, and its pins, clocks, resets, modes and port budgets are
those of the eight-user block. What changes at the ports is listed in
Jishui-FLM Interface, Section 1.3: the user count, the status and enable
fields, the lane selects and user buses of the slice and the epoch latency
(26 cycles). The derivative is built with ``make USERS_PER_SLICE=3``, and
``make`` builds both sizes. Its names are listed below.

=================== ================================ ================================
Item                Base                             1.2 GHz
=================== ================================ ================================
Build folders       ``build/flm12_slice``,           ``build/flm12_slice_1200``,
                    ``build/jishui_flm12``           ``build/jishui_flm12_1200``
Hand-off folders    ``build/handoff/flm12_slice``,   ``build/handoff/flm12_slice_1200``,
                    ``build/handoff/jishui_flm12``   ``build/handoff/jishui_flm12_1200``
Sign-off            ``signoff/flm12_slice.toml``,    ``signoff/flm12_slice_1200.toml``,
                    ``signoff/jishui_flm12.toml``    ``signoff/jishui_flm12_1200.toml``
=================== ================================ ================================

The hand-off folders hold the same files as the eight-user ones (Section 3),
named after the level. The constraints are the eight-user design's files,
and the slice budgets of Section 4 apply unchanged. Its sizes, from the
routed databases, are listed below.

====================================== ======================== ===================
Item                                   Size                     Run
====================================== ======================== ===================
die                                    210.762 um x 295.920 um  release_4
spine                                  18.090 um wide           release_4
west and east channels                 7.128 um wide            release_4
slice, long edge vertical in R0        96.336 um x 144.180 um   release_4
slice cells                            55,778                   release_4
top cells, slices excluded             10,635                   release_4
====================================== ======================== ===================

The slice's three SRAMs stand in one column on its west edge, and its 300
pins on the spine edge. The top core chain holds 1,695 flip-flops, the top
axis chain 437 and the ring chain 378, and the slice core chains 4,982 and
the slice axis chains 150, which sets the shift length at 4,982 cycles
(49.8 us).

The power and drop figures of the derivative, from its sign-off runs, are
listed below. They rest on the typical-only SRAM model and are estimates.

====================== ======== ============== ==========================================
Figure                 Base     1.2 GHz        Runs
====================== ======== ============== ==========================================
slice power            51.8 mW  53.3 mW        release_4
slice drop, worst rail 0.41%    0.42%          release_4
top drop, worst rail   0.60%    0.61%          release_4
whole block power      230.2 mW 236.7 mW       release_4
====================== ======== ============== ==========================================

The derivative slice's 1.2 GHz revision took one ECO round of 22 Vt swaps,
two resized cells and one moved cell, and the top's one round of one added
cell (run release_4, ``runs/release.rst``). The register that launches the
top's ``scan_out[8]`` has a clock tap of its own beside it, timed to the
clk_core mean, since the register tree reaches the south end of the 296 um
spine late; the clk_core port registers lie within 27.6 ps of the mean at SS,
under the 41.65 ps bar at 833 ps. The top's round takes the tree's non-default rule off
the clock nets before its detailed route, which otherwise holds that rule's
double spacing against wires that it routed itself
(``runs/eco12_top_1.rst``, section 4); the routed 1.2 GHz top's clock nets
therefore carry no non-default rule in the database.

-------------------------------------------
13. Spare cells and metal revision 1
-------------------------------------------

From release 1.2 every level of both sizes carries spare gates, so that a
functional fix after base-layer tape-out can be made in metal alone
(Jishui-FLM Specification, Section 18). Release 1.3 is a new base of both
sizes: its chip buffer's window check changed the slice's RTL, and every
level was synthesized, placed, given its tree and routed again. Releases 1.2
and 1.1 rebuild from their own commits.

Each cluster is named ``spare_NN`` and holds ``spare_NN_inv0``,
``spare_NN_inv1``, ``spare_NN_buf0``, ``spare_NN_nand0``, ``spare_NN_nand1``,
``spare_NN_nor0``, ``spare_NN_nor1``, ``spare_NN_aoi0``, ``spare_NN_oai0``,
``spare_NN_xor0`` and the tie cell ``spare_NN_tie``, whose net
``spare_NN_low`` holds every gate input at 0. The gates and the tie nets
carry dont_touch, which a fix must clear on what it uses before it rewires
it. The counts are 42 clusters in the eight-user slice, 60 in the twelve-user
slice, and 12 and 16 in the tops' spines, six of them beside the ring node's
response register. No spare is a flip-flop, so a fix that needs a register
takes a base-layer change.

The first metal revision adds the ``CAPABILITY`` register and moves ``ID`` to
32'h464C_4D02 (Jishui-FLM Interface, Section 4.5). It changes only the top of
each size and revision, in spare gates and wires. Its names are listed
below. The slices of a metal revision are those of its base revision, in
database, abstract, timing models and GDS.

=================== ====================================== ======================================
Item                1.152 GHz                              1.2 GHz
=================== ====================================== ======================================
Eight users         ``signoff/jishui_flm_meco1.toml``,     ``signoff/jishui_flm_1200_meco1.toml``,
                    ``build/handoff/jishui_flm_meco1``     ``build/handoff/jishui_flm_1200_meco1``
Twelve users        ``signoff/jishui_flm12_meco1.toml``,   ``signoff/jishui_flm12_1200_meco1.toml``,
                    ``build/handoff/jishui_flm12_meco1``   ``build/handoff/jishui_flm12_1200_meco1``
Built by            ``make meco`` from the routed top      ``make meco-1200`` from the routed top
=================== ====================================== ======================================

The hand-off folders hold the files of Section 3 for the top. The sources of
the metal revision are the patched copy that ``make meco-sources`` writes to
``build/meco1/src``, with the design files of the four configurations beside
it.

The ``make signoff`` of release 1.3 (commit 27ca2cc, run release_4) gave
SIGNOFF PASS for all twelve configurations, and every own check of both
sizes passed. ``signoff run --release`` gave SIGNOFF PASS on each of the
twelve.
