..
   -----------------------------------------------------------------------------
   meco1_12.rst
   Metal revision 1 of the twelve-user top, both revisions
   -----------------------------------------------------------------------------

=======================================
Metal revision 1, twelve-user top
=======================================

The change is that of ``runs/meco1_8.rst``, with ``CAPABILITY`` at
32'h0000_430C. It was made by ``eco/meco1/meco.py`` under ``make
USERS_PER_SLICE=3 meco`` and ``meco-1200``, at four threads, on the spared
routed derivative tops of both revisions (spare12_top_route_1 and
spare12_eco_top_1), from commit a32ec79. The patched bench failed on the
unpatched RTL at twelve users in the same five runs as at eight, for
example::

   reset_ring: ERROR at 1076.237 ns: CAPABILITY reads 00000000 in the first ring cycle after the ring reset, expected 0000430c
   reset_min:  ERROR at 916.237 ns: ID reads 464c4d01 in the first ring cycle after the core reset, expected 464c4d02

and passed all twelve runs with both patches. The patched four-state
testbench passed on the patched top's synthesis (30 of 30) and failed on
release 1.1's derivative top netlist.

1. Spares and wires
-------------------

The change took 28 gates from seven clusters in both revisions
(``runs/excerpts/meco1_top12_1.txt`` and ``meco1_top12_1200_1.txt``). The
six clusters beside the response register hold six XOR2 cells, so the
seventh changed bit (CAPABILITY bit 14) took the XOR2 of the next cluster of
the grid, 20.6 um away::

   spare gates used 28, nets touched 59, clusters 7
   data_9       spare_11_xor0      XOR2x1_ASAP7_75t_L       4.59 um
   data_14      spare_08_xor0      XOR2x1_ASAP7_75t_L      20.60 um

The 21 decode gates are those of the eight-user change, and seven XOR2 cells
put the terms into ID bits 0 and 1 and CAPABILITY bits 2, 3, 8, 9 and 14.
The nets and layers that the router changed, by ``eco/meco1/compare_wires.py``,
are listed below:

=================== ============== ==============
Item                1.152 GHz      1.2 GHz
=================== ============== ==============
rule taken off      21 nets        0 nets
first iteration     41 violations  41 violations
nets added          28             28
nets rerouted       52             31
on M1               79             58
on M2               80             59
on M3               66             59
on M4               44             37
on M5               9              6
on M6 and M7        0              0
=================== ============== ==============

The 1.2 GHz top carries no non-default rule, since its timing round took it
off, and there the router rerouted the 31 existing nets that the change
touched and no clock net. On the 1.152 GHz top it took up again the 21
clock nets whose rule came off, at their pins on M1 and M2, so that rule is
the cause of the clock nets' moves in the three other metal revisions.

2. Sign-off
-----------

All four configurations were signed off: both metal revisions of the
derivative gave SIGNOFF PASS (meco1_top12_signoff_1 and
meco1_top12_1200_signoff_1), with the frozen checks against their routed
tops, equivalence with the patched RTL's own synthesis
(``build/jishui_flm12_meco1/synth.v``), the rtl check and the patched bench.
Sign-off counted no cell added, removed, moved or resized, and 80 and 59
nets rerouted (the 28 new nets with the 52 and 31 above). The clk_core port
skew moved from 22.4 to 22.5 ps and the clock-pin slew stayed at 44.7 ps.
``signoff run --release`` on the same databases (runs rel_jishui_flm12_meco1
and rel_jishui_flm12_1200_meco1) also gave SIGNOFF PASS, with the record
check against ``runs/signoff.csv``. The tables compare each metal revision
with the sign-off of its spared base.

At 1.152 GHz, meco1_top12_signoff_1 against spare12_top_signoff_1:

================== ========== ================
Figure             base       metal revision 1
================== ========== ================
setup slack        +187.1 ps  +187.1 ps
hold slack         +7.5 ps    +7.6 ps
placed cells       10,638     10,638
utilization        92.9%      92.9%
wire               130,365 um 130,905 um
power              230.4 mW   230.4 mW
static drop        0.61%      0.61%
clock-pin slew, TT 44.7 ps    44.7 ps
verdict            PASS       PASS
================== ========== ================

At 1.2 GHz, meco1_top12_1200_signoff_1 against spare12_top_1200_signoff_1:

================== ========== ================
Figure             base       metal revision 1
================== ========== ================
setup slack        +152.1 ps  +152.1 ps
hold slack         +7.6 ps    +7.6 ps
placed cells       10,638     10,638
utilization        92.9%      92.9%
wire               130,365 um 130,905 um
power              237.0 mW   237.0 mW
static drop        0.62%      0.62%
clock-pin slew, TT 44.7 ps    44.7 ps
verdict            PASS       PASS
================== ========== ================

3. Own checks
-------------

``make USERS_PER_SLICE=3 measure-meco``, ``scan-sim-meco``,
``four-state-meco`` and ``flat-timing-meco`` passed on both metal revisions
(meco1_own_checks_1, ``runs/excerpts/meco1_own_checks_1.txt``). The
floorplan check found 28 spare gates in use at the top and none in the
slices, and the four-state simulation counted two identities and two
capabilities. Flat timing with the four slices read +42.1 ps and +7.6 ps at
1.152 GHz and +25.4 ps and +7.6 ps at 1.2 GHz.

4. Not checked
--------------

The items of ``runs/meco1_8.rst``, section 5, hold here as well. The
bench's table also holds a value for sixteen users (32'h0000_4410), which
no build has run.
