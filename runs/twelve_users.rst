..
   -----------------------------------------------------------------------------
   twelve_users.rst
   Layout and closure of the twelve-user derivative
   -----------------------------------------------------------------------------

==========================
Twelve-user derivative
==========================

The derivative is built with ``make USERS_PER_SLICE=3`` from the same RTL
and scripts as the eight-user design, into ``build/flm12_slice`` and
``build/jishui_flm12``, at eight threads for the slice and four for the top.
Its settings of its own stand in ``flow/size.mk``. The excerpts are
``runs/excerpts/flm12_*``.

1. Synthesis and outline
------------------------

The slice synthesized to 52,698 cells and the top to 8,899, as planned
(plan 17.2). The eight-user netlists of both levels stayed byte-identical to
release 1.0's after the size became a build setting (commit 9e38704). The
floorplan sized the slice with growth 1.04::

   synthesized cell area 6206.1 um2, scan growth 374.1 um2, SRAMs 842.7 um2, growth to routing 1.04
   slice outline 96.336 x 144.720 um, 13941.7 um2, expected routed utilization 55.9%
   lane 0: g_lane\[0\].u_chip_buffer.u_sram.u_macro MY at (0.000, 6.480) to (8.360, 40.080)
   lane 1: g_lane\[1\].u_chip_buffer.u_sram.u_macro MY at (0.000, 56.160) to (8.360, 89.760)
   lane 2: g_lane\[2\].u_chip_buffer.u_sram.u_macro MY at (0.000, 103.680) to (8.360, 137.280)

2. Scan chains of the tall slice
--------------------------------

The first placement read +28.8 ps of setup at SS, 25 ps below the core
paths, on the end of the core chain::

   28.8 ps    5 cells ( 5 buffers)  g_lane[0].u_window.head_word[20]$_DFFE_PP_/CLK -> scan_out[0]

The stitcher orders each chain as a serpentine from north to south, so the
chain ended at the south edge, about 140 um from the scan pins at the north
end of the spine edge. A 145 um slice makes that wire a port path of five
buffers, and the 833 ps revision would have lost another 14 ps on its port
budget. With ``SCAN_RETURN`` the chain runs down the west half and back up the
east half. On the same placement the core chain then ended 34 um from its pin
(at 62.2, 142.2 um, against 9.9, 2.7 um), for 76 um more chain wire
(8,808 against 8,732 um). The setting is the derivative's alone, and the
eight-user stitch, run again with the changed script, gave a byte-identical
database. After placement the worst path was a Farrow path again::

   53.3 ps   18 cells ( 3 buffers)  g_lane[2].u_farrow.g_channel[0].sample_0[0]$_DFF_P_/CLK -> g_lane[2].u_farrow.g_channel[0].coef2_s5[11]$_DFF_P_/D

3. flm12_slice_route_1 and the slew miss
----------------------------------------

The slice routed with no overflow and no violation in 28 minutes, at 55.6% of
the rectangle and +39.8 ps of setup at SS, +9.3 ps of hold at FF. Its
sign-off run (flm12_slice_signoff_1) failed one check::

   fail slew/func/FF: 16 pins over; worst _57382_/A 0.3315 ns (at most 0.32), _57494_/A 0.3314 ns (at most 0.32)

The 16 pins are loads of one BUFx10 that drives 74 gates of lane 0's read
data select, spread over 34 um beside its SRAM. Global routing had put the
net inside the limit, so the repair after it did nothing, and the extracted
wire was 3.6% slower. The repair after global routing now keeps a slew
margin (``SLICE_SLEW_MARGIN``, 10% for the derivative, 0 for the eight-user
design, whose slices therefore keep their databases). Run again from the
route stage, it repaired two nets::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 110 buffers in 2 nets.

4. flm12_slice_route_2
----------------------

The second route also finished with no overflow and no violation. The
figures are listed below, from the flow's reports (one session per mode and
corner, on the extracted parasitics).

=============================== ==================== ====================
Figure                          flm12_slice_route_1  flm12_slice_route_2
=============================== ==================== ====================
outline                         96.336 x 144.720     96.336 x 144.720
routed utilization              55.6%                55.6%
cells (without taps)            55,241               55,248
setup, func, SS                 +39.8 ps             +41.5 ps
hold, func, FF                  +9.3 ps              +9.1 ps
SLVT share                      0.6%                 0.6%
global-route overflow           0                    0
router violations               0                    0
=============================== ==================== ====================

5. Top: flm12_top_route_1
-------------------------

The top keeps the eight-user floorplan scripts. With the derivative's slice
abstract they gave the die below (floorplan report)::

   channel rows                         24
   die height                      297.000 um  (2 x slice + channel)
   spine width by area               9.415 um
   spine width by SRAM              18.080 um
   spine width                      18.090 um  (snapped to sites)
   die width                       210.762 um  (2 x slice + spine)
   die area                        62596.3 um2

The first route had no overflow and no violation, with +122.0 ps of setup at
SS, but its sign-off run (flm12_top_signoff_1) could not read the netlist,
and the flow read -2.7 ps of hold at FF on a scan hop between two segment
write registers::

   error run: yosys exited with 1: ... ERROR: Cannot add cell `\clock_repeater2129' because a signal with the same name was already created ...
   fail hold/func/FF: -0.002691 ns (at least 0), seg_wr_data[22]$_DFF_P_/QN to seg_wr_data[52]$_DFF_P_/SI; 3 of 5693 endpoints miss

The clock-slew repair had named a repeater and its output net alike, which a
Verilog netlist cannot hold, and the parasitics of those nets were partial in
both the flow's and sign-off's extraction. The repeaters' nets now take a name
of their own. The flow's report also read 97 ps of slew at TT at the row
buffers of the slice trunk, whose M5 branches run 84 um from the root on the
taller die, against 63 um in the eight-user top::

   func        typical  Clock network slew: 2888 pins, worst 97.4 ps at clk_core_slice_row0/A, 5 over 60 ps

Rows farther than 70 um from the root now get a repeater halfway
(``TOP_TRUNK_REACH``, the derivative's alone).

6. Top: flm12_top_route_2
-------------------------

The second route, from the tree stage, removed both faults. Hold at FF read
+4.1 ps and setup +119.3 ps at SS, with 718 hold buffers. The worst network
slew moved to the ingress tap's feed, 84.7 ps at SS on a buffer input, which
sign-off does not judge (its clock-pin slew bar is for register and macro
clock pins at TT). The flow's own measure put the first register of the
top's core chain 45.0 ps after the clk_core mean at SS::

   func        slow     clk_core  port registers within  +45.0 ps of the mean (seg_wr_data[111]$_DFF_P_/CLK)

The core chain starts and ends in the south of the 297 um spine, where the
register tree arrives latest: the tree builder placed the south branch's
buffer at mid-height and the long wire below it took a repair buffer and a
slew repeater, so the south leaves arrive about 60 ps after the north ones.
The chain's end registers are port registers in the functional mode too,
held to 5% of the period (43.4 ps) by sign-off, so they now hang on a tap of
their own at the mean, as the DAC registers do (``TOP_SCAN_TAP_PORTS``, the
derivative's alone).

Sign-off itself passed the second route (flm12_top_signoff_2), with the
port registers of clk_core at 42.5 ps from its own mean, against 43.4 ps::

   port_skew/func/SS/clk_core | 0.042483 ns (at most 0.0434), seg_wr_data[111]$_DFF_P_/CLK at 0.3489, mean 0.3064; 0 of 36 port registers over

7. Top: flm12_top_route_3, withdrawn
------------------------------------

The third route hung both ends of the core chain on one tap at the mean. The
two registers lie far apart, so the tap stood between them and drove long
wires to both, and the first register came out later, with a slow edge::

   func        slow     Clock network slew: 2916 pins, worst 132.6 ps at seg_wr_data\[111\]$_DFF_P_/CLK, 21 over 60 ps
   func        slow     clk_core  port registers within  +66.2 ps of the mean (seg_wr_data[111]$_DFF_P_/CLK)

The change was withdrawn before sign-off, and the top was built again from
the tree stage with the second route's scripts. That rebuild gave the second
route's figures, and sign-off's netlist and parasitics written from it are
identical to those of flm12_top_signoff_2, so that run stands for the
committed scripts. The margin of 0.9 ps on the port skew is the derivative
top's narrowest figure: at 833 ps the limit falls to 41.65 ps.

8. Top: flm12_top_route_4
-------------------------

The core chain's last register, ``seg_wr_data[111]``, launches scan_out[8]
and lies at (96.8, 10.0) um, 10 um above the south edge. The register tree
reaches it through six buffers and 130 um of wire from its root at mid-height
(``clkbuf_0_clk_core`` at y = 145.5 um, then ``clkbuf_1_0_0``,
``clkbuf_3_0_0``, ``wire2125`` at y = 94.0, ``clock_repeater2130`` at
y = 59.4 and a leaf at y = 13.5), so it sat 42.5 ps after the clk_core mean
(flm12_top_signoff_2). The chain's first register lies near mid-height and
was not late. With ``TOP_SCAN_TAP_PORTS = scan_out[8]``, the end register of
each named port gets a tap of its own beside it, fed through a driver at the
tree's root net and timed to the mean, as the DAC registers are; one tap
shared by both ends of the chain (flm12_top_route_3) had stood between two
registers far apart. Run from the tree stage (commit d736079), the tap came
to 9 ps before the mean at placement::

   Tap clk_core_scan0_tap      329.2 ps, clk_core tree  338.5 ps, fed 0 chain stages up, 0 delay stages

The eight-user tree stage, run with the changed script, gave the same
``cts.odb`` as before (md5 f96cb4cd), since it names no such port.

The route finished with no overflow and no violation, in 33 minutes at four
threads. The flow's report (``runs/excerpts/flm12_top_route_4.rpt``) reads
+128.7 ps of setup at SS and +4.2 ps of hold at FF, and every clk_core port
register within 31.9 ps of the mean at SS::

   func        slow     clk_core  port registers within  -31.9 ps of the mean (u_sync_rst_core_core.meta$_DFF_P_/CLK)

Sign-off passed it (flm12_top_signoff_3, ``runs/excerpts/flm12_top_signoff_3.txt``),
with the clk_core port skew at 29.1 ps, under 41.65 ps at 833 ps as well::

   port_skew/func/SS/clk_core | 0.029131 ns (at most 0.0434), u_epoch.strobe_sample$_DFF_P_/CLK at 0.2799, mean 0.3091; 0 of 36 port registers over
   slew/func/TT | 58.938 ps (at most 60), u_sum_tree.saturated_i[11]$_SDFF_PN1_/CLK; 0 of 2510 pins over
   SIGNOFF PASS jishui_flm12: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================== ==================== ====================
Figure                          flm12_top_signoff_2  flm12_top_signoff_3
=============================== ==================== ====================
setup, func, SS                 +119.3 ps            +128.7 ps
hold, func, FF                  +6.5 ps              +4.2 ps
clk_core port skew, SS          42.5 ps              29.1 ps
clock-pin slew, TT              55.8 ps              58.9 ps
clock skew                      84.2 ps              75.9 ps
static drop                     0.61%                0.61%
whole block power               230.5 mW             230.5 mW
placed cells                    10,428               10,451
wire                            130,612 um           130,800 um
=============================== ==================== ====================

The clock-pin slew of 58.9 ps at TT, on a sum-tree register, is now the
top's narrowest figure, 1.1 ps inside the 60 ps bar. The flow's own report
lists every clock-network pin over 60 ps: at TT these are five buffer inputs
(the ingress tap's delay stage at 78.4 ps and four leaf buffers), and no
register or SRAM clock pin.
