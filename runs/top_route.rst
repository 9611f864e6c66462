..
   -----------------------------------------------------------------------------
   top_route.rst
   First routed top
   -----------------------------------------------------------------------------

==============
Top route, 1
==============

1. Result
---------

top_route_1 rebuilt the top on the routed slice's hand-off views (run
slice_route_1) and took it through the clock trees, routing and the GDS
(commit 6b082dd, ``make top-final THREADS=4``, 34 minutes). Routing ended
with no violation and no overflow. Setup at SS misses on two ports::

   func        slow     setup WNS    -50.2 ps, TNS     -95.3 ps, hold WNS     15.7 ps, TNS       0.0 ps
   func        fast     setup WNS    113.2 ps, TNS       0.0 ps, hold WNS      0.9 ps, TNS       0.0 ps
   func        slow     clk_core  top registers            1695    317.0    335.6    367.9     50.8
   func        slow     clk_core  u_slice0/clk_core                252.0             327.2     75.2  (pin 103.0)

The table gives the main figures.

=============================== ==================================
Figure                          top_route_1
=============================== ==================================
Setup WNS, func, SS             -50.2 ps (scan_out[0], scan_out[2])
Next worst setup path           +122.6 ps
Hold WNS, func, FF              +0.9 ps
Global-route overflow           0 (layer adjustment 0.05)
Detailed-route violations       0
Cells                           10,092, 1,622.6 um2
SLVT share                      1.8%
Hold buffers                    446
Clock-network slew, SS          63.8 ps worst, 4 leaf inputs over 60
=============================== ==================================

2. Decisions
------------

Global routing overflowed only at the west mouth, where 74 pins, the
ingress registers and the channel's supply pair meet. The layer adjustment
was judged there: 157 overflows at 0.25, 27 at 0.15, 6 at 0.10 and none at
0.05. A lower reserve only over the mouth made it worse (1,054).

The ingress and ring input registers sat 24 ps late at FF on the register
tree and took 265 hold buffers, which overflowed the west mouth. They are now
clocked about 25 ps ahead of their domain's mean.

The slice clock pins hang on a trunk with a buffer at mid-spine and one per
pair of slice pins. The four slices' pin arrivals agree within 0.3 ps. The
top's register tree was delayed to the slice pin arrival plus the midpoint
of the slice model's clock-tree paths, with six delay stages on clk_core.

3. Open
-------

- ``scan_out[0]`` and ``scan_out[2]`` miss setup by 50 ps. They carry the
  north slices' core chains to the scan pins at the south end of the spine,
  240 um away, under the 400 ps functional-mode budget that the scan ports
  took in commit 27de0e1. Their pins belong at the north edge.
- The balance was set on placement estimates. After extraction the slice
  pins arrive about 37 ps earlier and the top's registers sit about 45 ps
  after the slices' register midpoint at SS. It must be redone on
  global-route parasitics.
- Hold from the slices into the spine capture registers is +0.9 ps at FF
  against the slice model. Flat timing reads hold inside a slice 4 to 6 ps
  worse than its model, so the flat run may fail here.
- Four leaf clock buffers see 62 to 64 ps of input slew at SS. The SDC sets
  no clock-path transition limit.
- Flat timing and the project's own skew check were not run.

4. Sign-off of top_route_1
--------------------------

``signoff run signoff/jishui_flm.toml -j 8`` (run top_signoff_1) on this
database failed. Every check that reads the routed netlist stopped on one
Yosys error::

   ERROR: Cannot add cell `\clk_axis_ingress_tap' because a signal with the same name was already created

The hand-built clock buffers of ``clock.tcl`` created their output nets under
the buffer's own name. The same 14 nets lacked parasitics. Since commit
953769a the nets take an ``_out`` suffix. The other misses are real::

   fail slew/func/SS: 5 pins over; worst _10890_/Y 0.3388 ns (at most 0.32), _10885_/Y 0.3348 ns (at most 0.32)
   fail output_setup/func/SS: -0.055304 ns (at least 0), u_slice1/scan_out[0] to scan_out[2]; 2 of 94 endpoints miss, by 0.1054 ns in all

One INVx3 per ``seg_wr_data`` bit drives the pins of all four slices, and the
north slices' core scan chains leave the die at the south end of the spine.
DRC failed six rules that stock blocks never break, all on the two edges of
the spine where its cells meet the slices::

   fail rule/FIN.AUX.1: 15726 of 'FIN may not bend' at (116.15, 106.45) in jishui_flm
   fail rule/FIN.S.1: 7899 of 'Exact vertical FIN pitch : 27nm' at (102.22, 179.17) in jishui_flm

The spine's rows are not on the slices' row phase of the 27 nm fin grid, and
spine cells abut the slice edges. The rows are to be aligned to the slices'
rows and kept a small distance from each slice edge.
Lock, design, bench, coverage, mutants (28 of 30 and 19 of 20), placement,
macros, grid, routing, LVS, corners, clocks, SDC, constraints and exceptions
passed. Each failure stands in ``signoff/pending``.

=================
Top route, 2 to 4
=================

5. Changes
----------

The top was rebuilt on the slice of slice_route_3 with the fixes that
top_signoff_1 and flat_timing_1 called for (commits fa1f79d to 02438e1):

- Each slice stands on the 27 nm fin grid with its M4 pins on the top's
  tracks, and the spine's rows end two sites (108 nm) short of each slice's
  edge, so no top cell abuts a slice cell.
- The scan ports of the north slices' chains (``scan_in`` and ``scan_out``
  bits 0 to 3) are on the north edge.
- The repair stages hold slew to 280 ps, 40 ps inside the 320 ps limit.
- The hold margin is 12 ps, and the repair stages derate the slice model's
  early arcs by a further 10%.

6. Runs
-------

top_route_2 used a hold margin of 25 ps for every path. The tree stage
stopped at the buffer limit::

   [INFO RSZ-0032] Inserted 2416 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The margin was only needed on the slices' outputs, which the model derate
now covers. top_route_3 passed the tree stage with 633 hold buffers, but
global routing overflowed 17 times at the west mouth, where the channel had
become 6.264 um on the smaller slices::

   M4              197668         25851           13.08%             2 /  0 / 11
   [ERROR GRT-0116] Global routing finished with congestion.

One more margin row at each end of the channel (7.128 um) removed the
overflow. top_route_4 (commit cd381fa, ``make top-views THREADS=8``) routed
with no violation in 15 minutes.

============================== ============== ==============
Figure                         top_route_1    top_route_4
============================== ============== ==============
Die (um)                       214.22 x 300.24 209.03 x 293.49
Channels                       6.312 um       7.128 um
Setup WNS, SS (sign-off)       -55.3 ps       +77.0 ps
Hold WNS, FF (sign-off)        n/a            +9.2 ps
Worst slew, SS                 339 ps         288 ps
Static drop, VDD               not measured   1.35%
Hold buffers                   446            597
Cells                          10,092         10,401
DRC (sign-off, judged rules)   6 rules fail   0
============================== ============== ==============

7. Sign-off
-----------

top_signoff_2 (``--record``) found every check that had failed in
top_signoff_1 passing, and failed those checks only because their rows still
stood in ``signoff/pending``. It also found one real miss::

   fail reset/rst_core_n: rst_axis_n reaches u_slice0.rst_axis_n, which is no flip-flop

The slices take the raw reset pins and synchronize them inside. The crossing
check reads a slice as a macro, so a ``[[crossing]]`` entry of scheme
``other`` now names the slices' reset pins, with the reason that the slice's
own crossings check proves its chains (SIGNOFF PASS, slice_signoff_3). The
excerpts are ``runs/excerpts/top_route_2.rpt``, ``top_route_4.rpt`` and
``top_signoff_2.txt``.

top_signoff_3 (``signoff run signoff/jishui_flm.toml -j 8``) on the same
database, with the pending rows removed and the crossing entry added, gave
SIGNOFF PASS with 30 checks passed and the record figures equal to
top_signoff_2's row::

   SIGNOFF PASS jishui_flm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt is ``runs/excerpts/top_signoff_3.txt``.
