..
   -----------------------------------------------------------------------------
   release.rst
   The release run of both revisions from a fresh clone
   -----------------------------------------------------------------------------

=============
Release run
=============

Run release_1 is ``make signoff`` in a fresh clone of commit 26bc003, with an
empty home folder and only ``PATH``, ``PYTHON_EXE``, ``PDK_ROOT`` and
``FLOW_HOME`` set, at the Makefile's default of eight threads for the flow and
four for the ECO rounds. It rebuilt both levels from RTL to GDS and views,
took both through their 1.2 GHz ECO rounds, ran ``signoff run`` on all four
configurations and then the project's own checks. It took 155 minutes. The
excerpt is ``runs/excerpts/release_1.txt``.

1. Sign-off
-----------

All four configurations gave SIGNOFF PASS. Their main figures are listed
below.

=================== ====== ========= ======= ===== ======== =======
Configuration       Checks Setup SS  Hold FF Drop  Power    Slew TT
=================== ====== ========= ======= ===== ======== =======
``flm_slice``       26     +39.7 ps  +5.1 ps 0.41% 34.4 mW  27.3 ps
``jishui_flm``      28     +127.3 ps +7.5 ps 0.61% 158.5 mW 43.9 ps
``flm_slice_1200``  28     +26.0 ps  +4.9 ps 0.42% 35.4 mW  27.3 ps
``jishui_flm_1200`` 29     +93.2 ps  +7.5 ps 0.64% 163.0 mW 43.9 ps
=================== ====== ========= ======= ===== ======== =======

The drop is the worst rail's, and power is the sustained workload's at TT,
for the slice alone and for the whole block at the top. Both rest on the
typical-only SRAM model and are estimates. The ECO configurations read 0%
of cells added or moved against their 3% goal and a period of 0.833 ns.

2. Own checks
-------------

Every own check passed on both revisions. They are listed below.

===================================== ========================= =========================
Check                                 Base                      1.2 GHz
===================================== ========================= =========================
measure, slice                        15 passed, SLVT 0.6%      15 passed, SLVT 0.7%
measure, top                          25 passed, SLVT 1.5%      25 passed, SLVT 1.5%
scan-sim, slice and top               9 and 29 passed           9 and 29 passed
four-state                            28 passed                 not run again
flat timing, 4 sessions               28 passed                 28 passed
flat setup at SS, hold at FF          +39.7 ps, +5.1 ps         +26.0 ps, +4.9 ps
===================================== ========================= =========================

The SLVT share is held to 20% in the base and 28% after the ECO, and the
slice's routed utilization reads 55.5% in both. The four-state simulation
runs on the synthesized netlists, which the ECO leaves unchanged, so it runs
once.

3. Repeatability
----------------

The slice's base and ECO databases, netlists, Liberty and parasitics were
byte-identical to those of slice_route_5 and eco_slice_1, and the sign-off
figures of both slice configurations equal slice_signoff_5's and
slice_1200_signoff_2's. The top is built at the Makefile's default of four
threads, while top_route_5 was built at eight. Its netlist differs in the
nets of a few hold buffers and in 4 um of wire, and sign-off read hold at FF
+7.5 ps against +9.1 ps, and setup +127.3 ps against +126.4 ps. The release
figures are those in ``runs/signoff.csv`` and in the README.

4. Not run
----------

The lock check reads ``N/A`` in a clone outside the project folder.
``signoff run --release`` is not part of ``make signoff``. It was run separately in the project's checkout
(runs rel_flm_slice, rel_jishui_flm, rel_flm_slice_1200 and
rel_jishui_flm_1200), on slices identical to the release's and on the tops
built at eight threads, and all four gave SIGNOFF PASS (excerpt
``runs/excerpts/release_bars.txt``).
