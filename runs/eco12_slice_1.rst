..
   -----------------------------------------------------------------------------
   eco12_slice_1.rst
   First timing ECO round of the twelve-user slice at 833 ps
   -----------------------------------------------------------------------------

=====================================
ECO round 1, twelve-user slice
=====================================

The round is the eight-user design's ``eco/flm_slice/round_1.tcl``, with the
steps of ``eco/round.tcl``, run by ``make USERS_PER_SLICE=3 eco-views`` on a
copy of the routed derivative base (flm12_slice_route_2). The derivative has
no round script of its own, so ``eco/eco.mk`` takes the eight-user script of
the same number. The excerpts are ``runs/excerpts/eco12_slice_1.txt`` and
``runs/excerpts/flm12_slice_1200_signoff_1.txt``.

1. Paths before and after
-------------------------

Read at 833 ps before any edit, the base has +6.5 ps of setup at SS and
+9.1 ps of hold at FF (flow extraction). The plan had expected about -15 ps
from the older three-user slice, which read +19.7 ps at 868 ps. The
derivative base reads +41.5 ps at 868 ps, as the eight-user base does
(+39.7 ps), so it enters the round with a margin instead of a gap. The worst
paths are lane 2's first Horner product and Farrow coefficient::

   g_lane[2].u_farrow.g_channel[0].product1_s10[25]$_DFF_P_/D   990.70  984.15    6.55 (MET)
   g_lane[2].u_farrow.g_channel[0].coef2_s5[11]$_DFF_P_/D       997.60  983.29   14.31 (MET)

The round ran ``repair_timing -sequence "vt_swap,sizeup"`` with a 25 ps
setup margin and the clock tree held by ``dont_touch``. It swapped 8 cells
on those paths to SLVT, and nothing had to be resized or buffered::

   [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT

After the round the worst path is a gain product of lane 0::

   g_lane[0].u_gain.g_channel[1].product_s12[18]$_DFF_P_/D     1004.23  978.62   25.61 (MET)

2. Changes
----------

The changes are listed below, as the round's own summary and sign-off's
frozen check count them, against the 55,248 placed cells of the base (its
standard cells with scan flip-flops, clock tree, port and hold buffers, and
no taps, fill or SRAMs). The limit is 3%, 1,657 cells.

=========================== ================ ===========================
Count                       Round summary    Sign-off (frozen)
=========================== ================ ===========================
cells added                 0                0
cells moved                 0                0
cells resized               0                8 (the Vt swaps)
cells swapped to SLVT       8                n/a
nets rerouted               0 unrouted       73
added and moved             0%               0% (goal at most 3%)
=========================== ================ ===========================

A Vt swap keeps the footprint and the cell area, so the routed utilization
stays at 55.6% and the SLVT share at 0.64%.

3. Timing, power and drop
-------------------------

The figures of the ECO database are listed below. Flow figures come from
``build/flm12_slice_1200/reports``, sign-off's from run
flm12_slice_1200_signoff_1.

============================= ============== ==============
Figure                        Flow           Sign-off
============================= ============== ==============
func setup, SS                +25.6 ps       +25.6 ps
func hold, FF                 +8.9 ps        +8.9 ps
scan_shift hold, FF           +8.9 ps        +8.9 ps
drop, worst rail              n/a            0.43%
power, workload at TT         n/a            53.3 mW
============================= ============== ==============

The base drew 51.8 mW and dropped 0.41% at 868 ps (flm12_slice_signoff_2),
so the drop stays inside the slice's 1%. Power and drop rest on the
typical-only SRAM model and are estimates. The flow's shift report reads the
same hold as sign-off, since it now clocks the lane registers through their
gates (``runs/eco_slice_1.rst``, section 3).

4. Sign-off
-----------

``signoff run signoff/flm12_slice_1200.toml --record`` gave SIGNOFF PASS,
29 checks, among them frozen (function, pins, pin order, outline and clock
tree kept), equivalence with the frozen netlist, the bench's twelve runs at
833 ps and the goals (0.833 ns period, 0% added and moved). Nothing is left
for a second round.
