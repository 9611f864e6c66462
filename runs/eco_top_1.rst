..
   -----------------------------------------------------------------------------
   eco_top_1.rst
   First timing ECO round of the top at 833 ps
   -----------------------------------------------------------------------------

==================
ECO round 1, top
==================

The round is ``eco/jishui_flm/round_1.tcl`` with the steps of
``eco/round.tcl``, run by ``make eco-top`` on a copy of top_route_5 and on
the slice's 833 ps views from eco_slice_1. It was made in the same scratch
clone as eco_slice_1, and the same files, whose stage checksums match this
checkout's, are the databases of the sign-off run below. The excerpt is
``runs/excerpts/eco_top_1.txt``.

1. Paths before and after
-------------------------

Read at 833 ps before any edit, the top has +91.9 ps of setup at SS and
+9.1 ps of hold at FF. The worst setup paths are the scan outputs of the
slices' core chains in functional mode, which carry the 400 ps output budget
of the DAC pins beside them::

   scan_out[6] (output)                  724.31  632.46   91.85 (MET)
   scan_out[0] (output)                  724.31  631.55   92.76 (MET)

Every path already met the 25 ps setup margin and the 5 ps hold margin, so
the round found nothing to repair. After its incremental routing the same
paths read +93.4 ps.

2. Changes
----------

The round added, moved, resized and swapped no cell of the 7,725 placed cells
of the base (0% against the 3% goal). Its detailed routing pass still
rewired 33 nets, which sign-off's frozen check counts as rerouted. The clock
tree is unchanged. The SLVT share stays at the base's, 140 of 9,628
instances (1.5% against 28%, ``make measure-1200``).

3. Timing, power and drop
-------------------------

The figures of the ECO database are listed below. Flow figures come from
``build/jishui_flm_1200/reports``, sign-off's from run top_1200_signoff_2,
which times the top on the slice's 1.2 GHz Liberty.

============================= ============== ==============
Figure                        Flow           Sign-off
============================= ============== ==============
func setup, SS                +93.4 ps       +93.2 ps
func hold, FF                 +9.1 ps        +9.1 ps
scan_shift setup, SS          +5,660.4 ps    +5,660.2 ps
scan_shift hold, FF           +9.1 ps        +9.1 ps
drop, worst rail              n/a            0.64% (VSS)
power, whole block at TT      n/a            163.0 mW
============================= ============== ==============

The base read 158.5 mW and 0.61% at 868 ps in the same configuration. The
top's 2% and the slice's 1% still hold with the higher clock. Power and
drop rest on the typical-only SRAM model and are estimates.

4. Sign-off
-----------

Run top_1200_signoff_2 of ``signoff/jishui_flm_1200.toml`` gave SIGNOFF
PASS, 30 checks::

   PASS  frozen       6 of 6 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 1589 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS jishui_flm_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence proved all 1,906 registers, 83 outputs and 1,072 macro inputs
equal to the base's synthesized netlist, and frozen found no change to the
ports, logic, pins, pin order, outline or clock tree. The levels check read
the slice's own 1.2 GHz run (slice_1200_signoff_2) as passed. Mutants read
28 of 30 and coverage 100% of lines and branches.

An earlier run of the same configuration (top_1200_signoff_1) was started
while the slice's run was still writing its report, and its power, IR drop
and levels checks failed for want of that report. Each top run now follows
its slice's in ``make signoff``.

5. Left for the next round
--------------------------

Nothing. Flat timing of the whole block at 833 ps (flat_timing_1200_1) passed
in both modes at SS and FF: setup +26.0 ps and hold +4.9 ps, both inside the
slices, and +122.0 ps of setup at SS and +13.2 ps of hold at FF across the
slice edges.
