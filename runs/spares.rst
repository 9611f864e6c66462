..
   -----------------------------------------------------------------------------
   spares.rst
   Spared bases of both sizes, release 1.2
   -----------------------------------------------------------------------------

==============================
Spared bases, both sizes
==============================

Every level of both sizes was placed, given its tree and routed again with
spare clusters, from the synthesized netlists of release 1.1. The spare stage
(``flow/common/spares.py``) runs after global placement and before the scan
chains are stitched. The runs were made with ``make`` at eight threads for
the slices and four for the tops and ECO rounds, on the scripts of commits
17ba526 (spare stage) and eb3c3f6 (top tree).

1. Synthesized netlists
-----------------------

Synthesis did not run again, since none of its inputs changed. The four
netlists are byte-identical to those of release 1.1, as built in a fresh clone
of a35ae37 (release_2)::

   290f389d534551b40781612d874e3d5c  flm_slice/synth.v      (release 1.1: the same)
   b9906ac07c2973899acf93edf76cb84a  jishui_flm/synth.v     (release 1.1: the same)
   127982d7937156c587a9feb3f6444c69  flm12_slice/synth.v    (release 1.1: the same)
   515b0e02c23407d7fbfcffe3ed091dbb  jishui_flm12/synth.v   (release 1.1: the same)

2. Spare stage
--------------

The stage reported the clusters below, each of 1.050 um2 (the plan's estimate
of 1.34 um2 per cluster was high, so 1% of the cell area takes 42 and 60
clusters in the slices where about 30 and 40 were first planned)::

   flm_slice     spare clusters 42 of 11 cells, 1.050 um2 each, 44.1 um2 in all, 1.01% of 4371.7 um2 of cells
   flm12_slice   spare clusters 60 of 11 cells, 1.050 um2 each, 63.0 um2 in all, 0.97% of 6488.1 um2 of cells
   jishui_flm    spare clusters 12 of 11 cells, 1.050 um2 each, 12.6 um2 in all, 1.11% of 1133.3 um2 of cells
   jishui_flm12  spare clusters 16 of 11 cells, 1.050 um2 each, 16.8 um2 in all, 1.10% of 1521.9 um2 of cells

At the top six clusters stand within 3.5 um of the centre of the response
register's 32 bits at global placement, and the next two about 21 um
(derivative) and 34 um (eight users) from it.

3. Slices
---------

Both slices routed clean at the first attempt (spare_slice_route_1 and
spare12_slice_route_1, ``runs/excerpts/spare_slice_route_1.rpt`` and
``spare12_slice_route_1.rpt``). The spares raised the routed utilization by
0.5 and 0.4 points, inside the 55 to 57% band::

   flm_slice     Utilization        56.0% of the slice, 56.3% of the core
   flm12_slice   Utilization        56.0% of the slice, 56.2% of the core

Sign-off of each slice against release 1.1 (release_2) is listed below, from
``runs/before_after.py`` on the two runs' ``report.json``. The eight-user
slice's setup slack moved by +2.7 ps and its hold by +1.0 ps, the
derivative's by +0.6 ps and -0.4 ps.

``flm_slice``, spare_slice_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +39.7 ps    +42.4 ps
hold slack         +5.1 ps     +6.1 ps
placed cells       37,560      38,022
utilization        55.8%       56.3%
wire               122,371 um  122,667 um
power              34.4 mW     34.4 mW
static drop        0.41%       0.41%
clock-pin slew, TT 27.3 ps     26.6 ps
verdict            PASS        PASS
================== =========== ===========

``flm12_slice``, spare12_slice_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +41.5 ps    +42.1 ps
hold slack         +9.1 ps     +8.7 ps
placed cells       55,248      55,904
utilization        55.8%       56.2%
wire               180,828 um  181,248 um
power              51.8 mW     51.8 mW
static drop        0.41%       0.41%
clock-pin slew, TT 26.2 ps     25.9 ps
verdict            PASS        PASS
================== =========== ===========

4. Top clock tree
-----------------

The derivative top of release 1.1 read 58.9 ps of clock-pin slew at TT
against the 60 ps bar. Its 30 worst register pins, read in an sta session
that reproduced sign-off's 58.94 ps, sit on three nets, each with its own
cause:

=================================== ====== ======== =================================================
Net                                 Pins   Worst    Cause
=================================== ====== ======== =================================================
``clknet_3_6_0_clk_core``           1      58.9 ps  a cluster of one register left on a branch net,
                                                    which the router then took for a leaf and routed
                                                    86% on M2 and M3
``clk_ring_ring_tap_out``           28     58.0 ps  one ring port tap at the centre of two groups,
                                                    37 registers at the north edge and 12 up to
                                                    60 um south of them
``clknet_leaf_6_clk_axis``          2      56.7 ps  a leaf cluster with two registers 60 um from its
                                                    other 18
=================================== ====== ======== =================================================

The leaf master, the cluster size and the slew from the level above are not
the cause: the three drivers see 8.7 to 31.3 ps at their inputs. A cluster
diameter of 10 um or a cluster size of 12 left the ring tap at 47.6 ps and
added a tree level. The tree stage now gives every register that the tree
builder leaves on a branch net, or farther than 40 um from its leaf buffer
(``TOP_LEAF_REACH``), a leaf buffer of its own, and splits each group of port
registers into place groups with a tap each (``flow/jishui_flm/clock.tcl``,
``repair_leaves`` and ``place_groups``). Tried on release 1.1's derivative
placement and routed by the route and final stages, the worst register or
SRAM clock pin at TT fell from 58.9 to 44.9 ps (an SRAM ``wclk``), and on the
eight-user top from 44.4 to 43.5 ps, with setup and hold slack a few ps
better at both sizes.

5. Tops
-------

Both tops routed clean at the first attempt with the new tree stage
(spare_top_route_2 and spare12_top_route_1, ``runs/excerpts/spare_top_route_2.rpt``
and ``spare12_top_route_1.rpt``). The ring registers now take two taps at
both sizes (``clk_ring_ring_tap`` and ``clk_ring_ring1_tap``), and the
derivative's tree builder left one far pair of registers, which got a leaf
buffer of its own::

   Leaf repair clock_leaf0      2 sinks from clknet_leaf_8_clk_axis
   Tap clk_ring_ring_tap       103.3 ps, clk_ring tree  123.6 ps, fed 0 chain stages up, 1 delay stages
   Tap clk_ring_ring1_tap      109.3 ps, clk_ring tree  123.6 ps, fed 0 chain stages up, 1 delay stages

An earlier route of the eight-user top with the old tree stage
(spare_top_route_1) served only as the first input of the metal ECO script
(meco1_probe_1) and was replaced. Sign-off of each top against release 1.1
is listed below. The derivative's clock-pin slew fell from 58.9 to 44.7 ps
at TT and its clk_core port skew from 29.1 to 22.4 ps. The eight-user top
lost 21.5 ps of its setup margin, on paths that still hold +105.3 ps, and
2.8 ps of hold.

``jishui_flm``, spare_top_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +126.8 ps   +105.3 ps
hold slack         +9.5 ps     +6.7 ps
placed cells       7,725       7,880
utilization        91.5%       91.5%
wire               94,414 um   94,627 um
power              158.5 mW    158.5 mW
static drop        0.61%       0.61%
clock-pin slew, TT 43.7 ps     43.6 ps
verdict            PASS        PASS
================== =========== ===========

``jishui_flm12``, spare12_top_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +128.7 ps   +187.1 ps
hold slack         +4.2 ps     +7.5 ps
placed cells       10,451      10,638
utilization        92.9%       92.9%
wire               130,800 um  130,365 um
power              230.5 mW    230.4 mW
static drop        0.61%       0.61%
clock-pin slew, TT 58.9 ps     44.7 ps
verdict            PASS        PASS
================== =========== ===========

6. 1.2 GHz rounds
-----------------

The rounds of the release 1.1 scripts ran again on the spared bases
(``make eco-views`` and ``make eco-top`` at both sizes). The spares carry
dont_touch and are locked with every other unchanged cell around the
round's detailed placement, so no round added or moved a spare. The rounds'
change reports::

   flm_slice_1200     added 0, moved 0, resized 0, Vt swapped 24, SLVT share 0.70%
   flm12_slice_1200   added 0, moved 0, resized 0, Vt swapped  7, SLVT share 0.63%
   jishui_flm_1200    added 0, moved 0, resized 0, Vt swapped  0, SLVT share 1.81%
   jishui_flm12_1200  added 0, moved 0, resized 0, Vt swapped  0, SLVT share 1.83%

Each round's detailed route ended with no violation. Sign-off of each
1.2 GHz configuration against release 1.1 is listed below. Each passed its
frozen checks against its spared base (ports, logic, pins, pin order,
outline and clock tree) with 0% added or moved.

``flm_slice_1200``, spare_slice_1200_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +26.0 ps    +26.5 ps
hold slack         +4.9 ps     +6.0 ps
placed cells       37,560      38,022
utilization        55.8%       56.3%
wire               122,371 um  122,664 um
power              35.4 mW     35.4 mW
static drop        0.42%       0.42%
clock-pin slew, TT 27.3 ps     26.6 ps
verdict            PASS        PASS
================== =========== ===========

``flm12_slice_1200``, spare12_slice_1200_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +25.6 ps    +25.4 ps
hold slack         +8.9 ps     +8.9 ps
placed cells       55,248      55,904
utilization        55.8%       56.2%
wire               180,822 um  181,249 um
power              53.3 mW     53.3 mW
static drop        0.43%       0.43%
clock-pin slew, TT 26.2 ps     25.9 ps
verdict            PASS        PASS
================== =========== ===========

``jishui_flm_1200``, spare_top_1200_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +93.4 ps    +70.5 ps
hold slack         +9.5 ps     +6.8 ps
placed cells       7,725       7,880
utilization        91.5%       91.5%
wire               94,424 um   94,629 um
power              163.0 mW    163.0 mW
static drop        0.64%       0.64%
clock-pin slew, TT 43.7 ps     43.6 ps
verdict            PASS        PASS
================== =========== ===========

``jishui_flm12_1200``, spare12_top_1200_signoff_1 against release_2:

================== =========== ===========
Figure             release 1.1 release 1.2
================== =========== ===========
setup slack        +93.7 ps    +152.1 ps
hold slack         +7.2 ps     +7.6 ps
placed cells       10,453      10,638
utilization        92.9%       92.9%
wire               130,802 um  130,365 um
power              237.1 mW    237.0 mW
static drop        0.62%       0.62%
clock-pin slew, TT 58.9 ps     44.7 ps
verdict            PASS        PASS
================== =========== ===========

7. Own checks
-------------

``make measure``, ``measure-1200``, ``scan-sim``, ``scan-sim-1200``,
``four-state``, ``flat-timing`` and ``flat-timing-1200`` passed at both
sizes on these databases (spare_own_checks_1, excerpt
``runs/excerpts/spare_own_checks_1.txt``). The floorplan check counted every
cluster complete, tied and with dont_touch, none in use, none on a scan net,
every top cluster in the spine and six within 3.6 um of the response
register at each size. Flat timing of the block with its four slices read:

=========== ==================== ==================== ==================== ====================
Figure      8 users, 1.152 GHz   8 users, 1.2 GHz     12 users, 1.152 GHz  12 users, 1.2 GHz
=========== ==================== ==================== ==================== ====================
setup, SS   +42.4 ps             +26.5 ps             +42.1 ps             +25.4 ps
hold, FF    +6.1 ps              +6.0 ps              +7.5 ps              +7.6 ps
=========== ==================== ==================== ==================== ====================

8. Not checked
--------------

- The floorplan check judges a cluster's region by the bounding boxes of
  its cells. Its faults for a spare outside the spine that is not in a
  channel, an unplaced spare, an open spare input, and a tie net with a
  second driver or with a port were first seen to fail on the bad case
  ``tests/cases/small_top_spares_bad.json`` (pytest, 26 passed), which was
  added after these runs. The check itself did not change.
- The spare stage places clusters at grid points over cells that global
  placement put there, and detailed placement moves both. The distance of
  the top's near clusters grew from at most 3.5 um at global placement to
  at most 3.6 um routed.
- ``repair_tie_fanout`` in the slice's repair stage runs after the spare
  stage. The tie nets carry dont_touch and the floorplan check found every
  spare input on its own cluster's tie net, but the command's handling of
  dont_touch was not read.
- The plan's review estimated 1.34 um2 per cluster; the cluster is
  1.050 um2, so the counts follow the 1% rule at 42 and 60 clusters in the
  slices, not the 30 and 40 first named.
- These runs were made in the project's checkout with its build kept from
  release 1.1 for synthesis. The fresh-clone ``make signoff`` of release 1.2
  (run release_3, ``runs/release.rst``) rebuilt the same DEF, netlists and
  parasitics at every level and gave the same sign-off figures.
