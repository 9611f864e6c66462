..
   -----------------------------------------------------------------------------
   eco_slice_1.rst
   First timing ECO round of the slice at 833 ps
   -----------------------------------------------------------------------------

=====================
ECO round 1, slice
=====================

The round is ``eco/flm_slice/round_1.tcl`` with the steps of
``eco/round.tcl``, run by ``make eco-views`` on a copy of the routed
two-user base (slice_route_5). It was first made in a scratch clone of commit
3342db5 with the ``eco/`` scripts of commit ea4048d, on a base whose
``final.odb`` was byte-identical to slice_route_5's. The same files, whose
stage checksums match this checkout's, are the databases of the sign-off
runs below. The excerpt is ``runs/excerpts/eco_slice_1.txt``.

1. Paths before and after
-------------------------

Read at 833 ps before any edit, the base has +4.7 ps of setup at SS and
+5.1 ps of hold at FF (flow extraction). The worst paths are the first
Horner product of lane 0's I channel and the gain products, as at 868 ps::

   g_lane[0].u_farrow.g_channel[0].product1_s10[11]$_DFF_P_/D   992.48  987.79    4.69 (MET)
   g_lane[1].u_gain.g_channel[0].product_s12[8]$_DFF_P_/D        988.40  972.84   15.56 (MET)

The round ran ``repair_timing -sequence "vt_swap,sizeup"`` with a 25 ps
setup margin, with the clock tree held by ``dont_touch``, and swapped 23
cells on the Farrow and gain paths to SLVT. Nothing had to be buffered. After
the round the worst path is a gain product of lane 1::

   g_lane[1].u_gain.g_channel[0].product_s12[8]$_DFF_P_/D        988.61  962.59   26.01 (MET)
   g_lane[1].u_farrow.g_channel[0].product2_s8[25]$_DFF_P_/D     989.64  963.34   26.30 (MET)

2. Changes
----------

The changes are listed below, as the round's own summary and sign-off's
frozen check count them, against the 37,560 placed cells of the base (its
standard cells with scan flip-flops, clock tree, port and hold buffers, and
no taps, fill or SRAMs).

=========================== ================ ===========================
Count                       Round summary    Sign-off (frozen)
=========================== ================ ===========================
cells added                 0                0
cells moved                 0                0
cells resized               0                23 (the Vt swaps)
cells swapped to SLVT       23               n/a
nets rerouted               0 unrouted       66
added and moved             0%               0% (goal at most 3%)
=========================== ================ ===========================

A Vt swap keeps the footprint, so the round unroutes no net. The router's
incremental pass still rewires neighbours of the swapped cells, which the
frozen check counts as 66 rerouted nets. The clock tree is unchanged. The
SLVT share went from 0.64% to 0.71% of the cells, measured by ``make
measure-1200`` at 265 of 38,968 instances (0.7% against 28%).

3. Timing, power and drop
-------------------------

The figures of the ECO database are listed below. Flow figures come from
``build/flm_slice_1200/reports``, sign-off's from run slice_1200_signoff_2.

============================= ============== ==============
Figure                        Flow           Sign-off
============================= ============== ==============
func setup, SS                +26.0 ps       +26.0 ps
func hold, FF                 +4.9 ps        +4.9 ps
scan_shift setup, SS          +5,713.2 ps    +5,712.9 ps
scan_shift hold, FF           +14.8 ps       +4.9 ps
drop, worst rail              n/a            0.42% (VSS)
power, workload at TT         n/a            35.4 mW
============================= ============== ==============

Sign-off reads the same worst hold path in both modes, from a lane
register into the scan input of the core reset synchronizer. The flow's
shift-mode report read 14.8 ps, because it timed none of the lane registers
in that mode. The shift constraints hold ``scan_en`` at 1, which reaches the
test enable of each lane clock gate, and OpenSTA passes no clock edge through
an ICG cell whose test enable is held at 1. Every register behind the three
lane gates was therefore unclocked in the flow's report: its clk_core
insertion began at 141.0 ps against 134.7 ps in ``func``, where the lane
registers sit at the low end. Sign-off clocks them through the gate and reads
the same path as in ``func``::

   g_lane[0].u_window.gain_s1[10]$_DFF_P_ -> core_reset_n_sync$_DFF_P_/SI   0.0049   slack (MET)

The flow's slice report (``flow/flm_slice/final_report.tcl``) now sets each
gate's own test enable to 0 in shift mode, as the flat timing script does,
which leaves the gate's enable free and lets the clock through. Run again on
the same ECO database, it reads +4.9 ps of hold at FF in ``scan_shift``,
equal to sign-off's, with the clk_core insertion from 134.7 ps (excerpt
``runs/excerpts/eco_slice_1_shift_hold.txt``). The repair
stages were not affected, since they run with the functional constraints, in
which the gates pass the clock and the path above is timed and repaired. The base read
34.4 mW and 0.41% in the same configuration at 868 ps, so the drop stays well
inside the slice's 1%. Power and drop rest on the typical-only SRAM model and
are estimates.

4. Sign-off
-----------

The first run of ``signoff/flm_slice_1200.toml`` on the round passed 23
checks, among them frozen, equivalence, slack, clocks, DRC and LVS, and
failed the bench's workload at the 833 ps period, with coverage, power, IR
drop, mutants and gate-level simulation after it::

   FAIL  bench        15 of 16 items passed
         fail run/test=workload: BENCH FAIL (7604 errors), after: ERROR at 2369.581 ns: DAC edge 2845 ...
   ERROR at 2369.581 ns: DAC edge 2845 (sample 2387 of the case): seen -6681/-985, model -6714/2943; scoreboard users ... u6=-33/3928 ...

At DAC edge 2,845 the difference equals user 6's whole Q contribution, so
that user's buffer had run dry. The bench alone passed at 0.868, 0.850 and
0.840 ns and failed at 0.834 and 0.833 ns, first warning that user 0 came
within the synchronizer bound of a buffer limit. The bench's own feeder had
run out of lead, so the case could not be fed at the 1.2 GHz ratio. Two
errors in the case generator caused it:

- The segment rate sigma was counted over 17,525 clocks, but the case ends
  10,025 clocks after its first strobe. With the right span the limit of
  Jishui-FLM Specification, Section 4.2, is 1.9745 samples per core clock,
  and the case offered 1.9834.
- The buffers started four words (16 samples) ahead of a window that begins
  at sample 6, which left 7 samples of lead. At the limit a buffer never
  gains on its user, and each later strobe's segments come as a burst of 16
  beats that costs every user about 8 samples.

``model/gen_cases.py`` now counts sigma over the case's own length, starts
every buffer twelve words ahead, and follows each user's lead under the
bench's feeder at the 1.2 GHz ratio, stopping when any lead falls below 8
samples. For the old case that model gives a lowest lead of -5 samples at
the 1.2 GHz ratio and 3 at the base ratio, which matches the failure at
833 ps and the narrow pass at 868 ps. The new case offers 1.9725 samples per
clock against 1.9745 and keeps 29 samples of lead at the lowest.
``model/test_flm_model.py`` shows the check failing on the four-word start.
The bench then passed all twelve runs at 0.833 and 0.868 ns.

With the new case, run slice_1200_signoff_2 gave SIGNOFF PASS, 29 checks::

   PASS  equiv        6 of 6 items passed, 64 s
   PASS  frozen       6 of 6 items passed, 80 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  power        4 of 4 items passed, 437 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 765 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS flm_slice_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved all 3,485 registers and 68 outputs equal to the base's
synthesized netlist, and frozen found no change to ports, logic, pins, pin
order, outline or clock tree. The mutants read 27 of 30 (the survivors of
the base, rows M1 to M5 of ``doc/design_review.rst``), and coverage 100% of
lines and branches. The base configurations, rerun with the new case, gave
SIGNOFF PASS as well (slice_signoff_5 and top_signoff_5, excerpts of the same
names).

5. Left for the next round
--------------------------

Nothing. The slice meets 833 ps with 26.0 ps of setup, so no second round was
made. Flat timing at 833 ps (flat_timing_1200_1) found the slice's hold at FF
the same +4.9 ps inside the block.
