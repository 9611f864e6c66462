..
   -----------------------------------------------------------------------------
   flat_timing.rst
   Flat timing across the slice and the top
   -----------------------------------------------------------------------------

=============
Flat timing
=============

1. Method
---------

``make flat-timing`` runs ``tests/flat_timing.py``, which reads both routed
netlists into OpenSTA, links the top with its four slice copies, reads the
top's SPEF and the slice's SPEF once for each copy (``read_spef -path``), and
applies the top's SDC of each mode. Each mode and corner runs in a session of
its own, with one corner loaded. The check fails on negative slack, on any
net without parasitics, on a clock pin that no clock reaches, and on any
input, report line or section that it cannot read. In ``scan_shift`` the scan
enable is left free, because OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1. Shift and capture paths are then timed
together at the shift clocks.

2. flat_timing_1
----------------

The first run read the views of slice_route_1 and top_route_1 (commit
6b082dd), before the scan enable was freed in ``scan_shift``. It took 3 to
4 minutes a session, four sessions at once. It failed 14 of 28 results::

   FAIL func/slow setup: WNS -63.6 ps, TNS -121.6 ps, 2 endpoints below 0 ps
   FAIL func/slow hold: WNS -5.1 ps, TNS -5.1 ps, 1 endpoints below 0 ps
   FAIL func/fast hold: WNS -11.2 ps, TNS -286.3 ps, 63 endpoints below 0 ps
   FAIL func/fast boundary hold: worst -11.2 ps u_slice1 to top (u_slice1/g_lane[2].u_gain.lane_out_q[8]$_SDFF_PP0_/QN to u_sum_tree.capture_q[2][24]$_DFF_P_/D)
   FAIL scan_shift/slow clock sinks: 17076 register and SRAM clock pins get no clock edge

The table gives the worst figures at each corner.

============================== ================= =================
Figure                         func, SS          func, FF
============================== ================= =================
Setup WNS                      -63.6 ps          +98.2 ps
Hold WNS                       -5.1 ps           -11.2 ps
Worst boundary setup           -63.6 ps          +98.2 ps
Worst boundary hold            +10.3 ps          -11.2 ps
clk_core insertion, top        214.0 to 342.6 ps 139.0 to 231.3 ps
clk_core insertion, each slice 249.3 to 308.8 ps 164.4 to 208.7 ps
============================== ================= =================

The setup misses are the two scan outputs of the north slices, as in
top_signoff_1. The hold miss at FF lies on the 63 paths from the slices'
output registers into the adder tree's capture registers, which the top's
flow had repaired to +0.9 ps against the slice's timing model. The slice's
output register was clocked at 179 ps and the capture register at 238 ps.
Flat timing reads these paths 12 ps worse than the model. The hold miss at
SS is the ``epoch_strobe`` input path. The 14 hand-built clock nets of the
top were read only in part, because their names matched their buffers', so
the parasitics check failed in every session.

Fixes: the north slices' scan pins moved to the north edge, the top's clock
nets were renamed, and the top's repair stages now derate the slice model's
early arcs by a further 10% (about 21 ps at FF), with a hold margin of 12 ps
for the remaining 9 ps that hold lost from global route to extraction.

3. flat_timing_2
----------------

The second run read the views of slice_route_3 and top_route_4 (commit
cde2634) and passed all 28 results. A first pass in ``scan_shift`` that freed
``scan_en`` still left the lane registers untimed, because the lane gates'
test enable also follows ``scan_mode``, and it made false hold paths from the
``scan_en`` port. The check now sets the test enable pin of each clock gate
to 0 in ``scan_shift`` instead, so the gate's clock passes and the rest of
the mode keeps its case analysis. The table gives the worst figures.

============================== ============== ============== ==============
Figure                         func, SS       func, FF       scan_shift, FF
============================== ============== ============== ==============
Setup WNS                      +43.0 ps       +243.0 ps      +5,770.1 ps
Hold WNS                       +33.2 ps       +7.0 ps        +7.0 ps
Worst boundary setup           +107.0 ps      +243.0 ps      +5,770.1 ps
Worst hold into the slices     +55.6 ps       +17.1 ps       +16.2 ps
Worst hold out of the slices   +64.1 ps       +32.2 ps       +32.2 ps
clk_core insertion, top        259.1 to 333.7 ps
clk_core insertion, slices     283.6 to 347.3 ps
clk_core spread, flat          88.1 ps
============================== ============== ============== ==============

Hold inside a slice read +7.0 ps flat against +6.9 ps alone (slice_signoff_3),
and hold out of the slices rose from -11.2 ps to +32.2 ps. The top's own
clk_core registers sit 17 ps ahead of the slices' on the mean (311.8 ps
against 329.0 ps at SS). The excerpt is ``runs/excerpts/flat_timing_2.txt``.
