..
   -----------------------------------------------------------------------------
   meco1_8.rst
   Metal revision 1 of the eight-user top, both revisions
   -----------------------------------------------------------------------------

======================================
Metal revision 1, eight-user top
======================================

The change adds the read-only ``CAPABILITY`` register at ring address 0x03
(32'h0000_4208 at eight users) and moves ``ID`` to 32'h464C_4D02. It was made
by ``eco/meco1/meco.py`` under ``make meco`` and ``make meco-1200``, at four
threads, on the spared routed tops of both revisions (spare_top_route_2 and
spare_eco_top_1), from commit a32ec79. The patched RTL, bench, model and
four-state testbench are ``eco/meco1/rtl.patch`` and ``bench.patch``.

1. Bench on the unpatched RTL
-----------------------------

The patched bench was run once on the unpatched RTL (bench patch alone) at
both sizes. Five of its twelve runs failed at each size, the seven others
read neither 0x00 nor 0x03. The first failing lines at eight users were::

   reset_core: ERROR at 1126.237 ns: CAPABILITY reads 00000000 in the first ring cycle after the core reset, expected 00004208
   reset_axis: ERROR at 1116.237 ns: CAPABILITY reads 00000000 in the first ring cycle after the axis reset, expected 00004208
   reset_ring: ERROR at 1006.237 ns: CAPABILITY reads 00000000 in the first ring cycle after the ring reset, expected 00004208
   reset_min:  ERROR at 826.237 ns: ID reads 464c4d01 in the first ring cycle after the core reset, expected 464c4d02
   ring:       ERROR at 466.237 ns: ring beat 4103ffffffff left as c10300000000, expected c10300004208 (mask ffffffff)
   ring:       ERROR at 586.237 ns: CAPABILITY reads 00000000 after writes to it, expected 00004208
   ring:       ERROR at 616.237 ns: ID reads 464c4d01 after writes to it, expected 464c4d02

With both patches all twelve runs passed at both sizes, also at 833 ps, and
in 25 further seeds of the five runs that read the two registers. The
patched four-state testbench passed on the patched top's synthesis (30 of
30, "2 identities, 2 capabilities") and failed on release 1.1's top netlist
(``ring_responses`` and ``ring_capability``).

2. Spares and wires
-------------------

The change took 26 gates from six clusters, all within 4.5 um of the centre
of the response register's 32 bits, in both revisions
(``runs/excerpts/meco1_top_1.txt`` and ``meco1_top_1200_1.txt``)::

   spare gates used 26, nets touched 54, clusters 6
   upper_23     spare_09_nand0     NAND2x1_ASAP7_75t_L      0.71 um
   ...
   data_14      spare_07_xor0      XOR2x1_ASAP7_75t_L       4.49 um

The 21 decode gates (10 NAND2, 8 NOR2 and 3 inverters) form the two address
terms, and five XOR2 cells put them into ID bits 0 and 1 and CAPABILITY
bits 3, 9 and 14. The script took the non-default rule off 20 clock nets
before pin access, and the incremental detailed route went from 143
violations in its first iteration to none. The router's moves were compared
by ``eco/meco1/compare_wires.py`` between the DEF of each routed top and of
its metal revision:

=================== ============== ==============
Item                1.152 GHz      1.2 GHz
=================== ============== ==============
nets added          26             26
nets rerouted       68             67
on M1               86             84
on M2               94             93
on M3               74             76
on M4               58             58
on M5               20             19
on M6               3              3
on M7               0              0
=================== ============== ==============

At 1.152 GHz the rerouted nets are the 28 existing nets that the change
touched (the flip-flop outputs that the decode reads, the D nets of the five
changed bits and the tie nets of the used clusters) and 40 that it did not:
23 clock nets, among them all 20 whose non-default rule was taken off, and
17 signal nets beside the change, two of them tie nets of unused clusters.
On the twelve-user 1.2 GHz top, which carried no such rule, the router moved
no net that the change did not touch (``runs/meco1_12.rst``), so the rule
is the cause of the clock nets' moves. The clock-pin slew that sign-off
read on the metal revision is listed in section 3.

The script's first run (meco1_probe_1) was made by hand on the eight-user
top of spare_top_route_1, before the top tree was changed. It made the same
26-gate change, its detailed route went from 133 violations to none in
29 minutes, and ``signoff run --only equiv,rtl,structure`` on its final
database passed against the patched RTL.

3. Sign-off
-----------

Both metal revisions gave SIGNOFF PASS (meco1_top_signoff_1 and
meco1_top_1200_signoff_1), with the frozen checks against their routed tops
(ports, base layers, pins, pin order, outline and clock tree), equivalence
with the patched RTL's own synthesis (``build/jishui_flm_meco1/synth.v``),
the rtl check against the patched RTL, and the patched bench. Sign-off
counted no cell added, removed, moved or resized, and 94 nets rerouted (the
26 new nets with the 68 above). ``signoff run --release`` on the same
databases (runs rel_jishui_flm_meco1 and rel_jishui_flm_1200_meco1) also
gave SIGNOFF PASS, with the record check against ``runs/signoff.csv``. The
tables compare each metal revision with the sign-off of its spared base.

At 1.152 GHz, meco1_top_signoff_1 against spare_top_signoff_1:

================== ========= ================
Figure             base      metal revision 1
================== ========= ================
setup slack        +105.3 ps +105.6 ps
hold slack         +6.7 ps   +6.7 ps
placed cells       7,880     7,880
utilization        91.5%     91.5%
wire               94,627 um 94,927 um
power              158.5 mW  158.5 mW
static drop        0.61%     0.61%
clock-pin slew, TT 43.6 ps   43.6 ps
verdict            PASS      PASS
================== ========= ================

At 1.2 GHz, meco1_top_1200_signoff_1 against spare_top_1200_signoff_1:

================== ========= ================
Figure             base      metal revision 1
================== ========= ================
setup slack        +70.5 ps  +70.5 ps
hold slack         +6.8 ps   +6.8 ps
placed cells       7,880     7,880
utilization        91.5%     91.5%
wire               94,629 um 94,929 um
power              163.0 mW  163.0 mW
static drop        0.64%     0.64%
clock-pin slew, TT 43.6 ps   43.6 ps
verdict            PASS      PASS
================== ========= ================

The clk_core port registers lie within 32.1 ps of the mean at SS in the
metal revision, against 30.3 ps in the base (bars 43.4 and 41.65 ps), since
the clock nets' wires moved. The clock-pin slew stayed at 43.6 ps.

4. Own checks
-------------

``make measure-meco``, ``scan-sim-meco``, ``four-state-meco`` and
``flat-timing-meco`` passed on both metal revisions (meco1_own_checks_1,
``runs/excerpts/meco1_own_checks_1.txt``). The floorplan check found 26
spare gates in use at the top and none in the slices. The four-state
simulation of the patched synthesis counted two identities and two
capabilities. Flat timing with the four slices read +42.4 ps and +6.1 ps at
1.152 GHz and +26.5 ps and +6.0 ps at 1.2 GHz, as on the base, since the
change lies in the ring domain at 10 ns.

5. Not checked
--------------

- The four-state simulation runs on the patched RTL's synthesis, not on the
  changed layout's netlist. Sign-off's equivalence check ties the two.
- The router's moves of untouched nets were counted by net and layer, not
  judged one by one. Sign-off's routing, DRC and timing checks passed with
  them.
- The lane clock-gate mutants (review rows M1 and M6) still survive. The
  metal revision adds no way to see a lane clock at the ports, and no new
  test was tried for them.
- The bench's ring-alone resets in reset_min all start at one phase of the
  ring clock, and it prints at most 40 errors, so on the unpatched RTL the
  first-cycle failures after the axis and ring resets in reset_min were
  counted but not printed.
