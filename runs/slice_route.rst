..
   -----------------------------------------------------------------------------
   slice_route.rst
   First routed slice
   -----------------------------------------------------------------------------

====================
Slice route, 1
====================

1. Result
---------

slice_route_1 took the slice of slice_place_4, with every signal pin on M4,
through the clock trees, routing, the GDS and the hand-off views (commit
25f4b6b, ``make slice-views THREADS=8``). Routing ended with no violation and
no global-route overflow, and timing holds on extracted parasitics in both
modes at every corner::

   func        slow     setup WNS     27.8 ps, TNS       0.0 ps, hold WNS     22.9 ps
   func        fast     setup WNS    149.1 ps, TNS       0.0 ps, hold WNS      5.9 ps
   scan_shift  fast     setup WNS   5820.8 ps, TNS       0.0 ps, hold WNS      7.7 ps
   func        slow     clk_core insertion  203.6 to  245.6 ps, mean  228.1 ps, spread  42.0 ps, clock pin slew  34.0 ps

The table gives the main figures.

=============================== ==================================
Figure                          slice_route_1
=============================== ==================================
Setup WNS, func, SS             +27.8 ps
Hold WNS, func, FF              +5.9 ps
Hold WNS, scan_shift, FF        +7.7 ps
Global-route overflow           0
Detailed-route violations       0
Utilization                     53.1% (cells, taps and SRAMs)
Cells                           53,724 and 2,167 taps
SLVT share                      0.6%
Hold buffers                    1,588, 730 of them on scan inputs
clk_core spread at SS           42.0 ps
Clock-pin slew at TT            38.4 ps at most
=============================== ==================================

2. Faults met on the way
------------------------

The first detailed route stopped with DRT-0255 (no path) on the lane-2 SRAM
and DRT-0418/0419 on every SRAM pin::

   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[2\].read_data\[10\] in worker of routeBox ( 15960 111720 ) ( 19950 115710 ).

The SRAMs stood on the 0.27 um row grid, which puts their M4 pins between
M4 tracks (48 nm pitch). Their origins now snap to 2.16 um, where rows and M4
tracks meet, and the router reached every pin.

The clock-tree script named six SRAM clock buffers like the nets they drive,
and Verilator refused the written netlist. The buffers now carry a
``_buffer`` suffix.

3. Open
-------

- Routed utilization is 53.1% against the specification's 56% within one
  point. Routing grew the cell area only about 2% above the scan netlist, so
  the floorplan's growth of 1.08 is too large. A growth of about 1.02 gives
  about 56% (outline about 95.5 x 143.1 um). The slice and the top must be
  rebuilt on that outline.
- The SRAM write clocks lead the registers that drive them by 5 to 24 ps at
  SS, against about 50 ps in the plan, and the read clocks by about 40 ps.
  The SRAMs stand 40 to 90 um from the upper tree levels, so the stub costs as
  much as the advance. Hold at the SRAM inputs still holds at FF with 8 hold
  buffers.
- The inputs of the three write-clock tap buffers see 71 to 73 ps of slew at
  every corner. The registers' and SRAMs' clock pins are within 42 ps. The SDC
  sets no clock-path transition limit.
- OpenSTA passes no clock through the lane clock gates while scan_mode holds
  their test enable at 1, so the scan_shift reports leave out the three
  lanes' flip-flops. Sign-off times them.
- IR drop, DRC and LVS were not run in the flow; the signoff run gives them.

4. Sign-off of slice_route_1
----------------------------

``signoff run signoff/flm_slice.toml -j 6 --record`` (run slice_signoff_1) on
this database gave SIGNOFF PASS, with 27 checks passed and the record figures
written to ``runs/signoff.csv``. The first run without ``--record`` had failed
only its record check, since no row existed yet. The figures that sign-off
measured differ from the flow's own::

   setup_slack_ns=0.0208 hold_slack_ns=0.003122 power_mw=52.302
   ir_drop_pct 0.94, clock_skew_ns 0.0384, clock_slew_ps 38.4, utilisation_pct 53.29

Two targets of the plan that sign-off does not judge stay open in
``signoff/pending``: the routed utilization of 53.1% against 56% within one
point, and the static drop of 0.94%, which meets the 1% limit but not the
0.9% that the base grid is built to. Three mutants survived the slice's draw,
each changing only SRAM writes to a word that is rewritten before any valid
window reads it, or keeping a lane clock running (power only).

=====================
Slice route, 2 and 3
=====================

5. Outline and grid
-------------------

slice_route_2 rebuilt the slice on an outline growth of 1.02 instead of
1.08, with the core grid's M5 pairs offset to 1.2 um and a hold margin of
16 ps in place of 10 (commit fa1f79d, ``make slice-views THREADS=8``). The
outline came to 95.472 um by 143.100 um. Routing ended with no violation and
no overflow in 34 minutes. Its sign-off run, slice_signoff_2, failed two
checks::

   fail slew/func/TT: 60.255 ps (at most 60), chip_wr_lane_pin[0]$_DFF_P_/CLK; 1 of 5132 pins over
   fail core_area_um2: 13610, recorded as 14351 (within 287)

The record check compared the new outline with slice_signoff_1's row, as it
should. The clock-pin slew was real. The placer had pulled the port
register ``chip_wr_lane_pin[0]``, which feeds all three lanes, 44 um inside
the slice, and the tree hung it on a stub of the leaf net at the pin edge.
The placement estimate had not shown the slow edge. The tree stage now
moves each input port register that is its port's only load and stands more
than 20 um from its pin beside the pin, and legalizes the rows
(``chip_wr_lane_pin[0]`` and ``[1]``). A first attempt that hung far sinks
on other leaf nets of the tree found no leaf buffer within reach and was
dropped, as was a routed-database repair whose incremental detailed route
crashed.

6. Result
---------

slice_route_3 (commit d795c8d) and its sign-off run slice_signoff_3 gave
SIGNOFF PASS with every check, and the record row in ``runs/signoff.csv``
was written from it. The table compares the three routed slices.

============================== ============== ============== ==============
Figure                         slice_route_1  slice_route_2  slice_route_3
============================== ============== ============== ==============
Outline (um)                   98.06 x 146.88 95.47 x 143.10 95.47 x 143.10
Utilization of the rectangle   53.1%          56.9%          56.9%
Setup WNS, SS (sign-off)       +20.8 ps       +17.6 ps       +19.7 ps
Hold WNS, FF (sign-off)        +3.1 ps        +6.2 ps        +6.9 ps
Static drop, VDD               0.94%          0.44%          0.44%
Clock-pin slew, TT             38.4 ps        60.3 ps        44.2 ps
Clock skew (sign-off)          38.4 ps        50.2 ps        44.3 ps
Power (workload)               52.3 mW        52.6 mW        52.5 mW
Cells (with hold buffers)      53,724         55,548         55,451
Detailed-route violations      0              0              0
Verdict                        PASS           FAIL           PASS
============================== ============== ============== ==============

The drop fell to half because the worst point of slice_route_1, the SRAM
clock buffers at the west end of the rows beside lanes 0 and 1, now has an
M5 pair over the rows' first sites. The excerpts are
``runs/excerpts/slice_route_2.rpt``, ``slice_route_3.rpt``,
``slice_signoff_2.txt`` and ``slice_signoff_3.txt``.
