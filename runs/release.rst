..
   -----------------------------------------------------------------------------
   release.rst
   The release runs from fresh clones
   -----------------------------------------------------------------------------

=============
Release runs
=============

Release 1.0 (run release_1)
===========================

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

Release 1.1 (run release_2)
===========================

Run release_2 is ``make signoff`` in a fresh clone of commit a35ae37, with
HOME set to an empty folder and the rest of the session's environment kept,
at the Makefile's defaults: eight threads for the slices, four for the tops
and the ECO rounds, four sign-off jobs. ``make signoff`` builds the two
sizes side by side, each from RTL through both revisions of both levels, the
hand-off views and ``signoff run --record`` of its four configurations, and
then runs the project's own checks of that size. The other work of the
session ran beside it at a lower priority. It took 203 minutes (12,182 s)
and ended with status 0. The console excerpt is
``runs/excerpts/release_2.txt``.

A first try, in a fresh clone of commit 56106ac, stopped within its first
second: both sizes unpacked the same Liberty file through one temporary
name. Commit a35ae37 unpacks the shared files before the two sizes start.

1. Sign-off
-----------

All eight configurations gave SIGNOFF PASS. Their main figures are listed
below.

======================= ====== ========= ======= ===== ======== ======= =========
Configuration           Checks Setup SS  Hold FF Drop  Power    Slew TT Changed
======================= ====== ========= ======= ===== ======== ======= =========
``flm_slice``           27     +39.7 ps  +5.1 ps 0.41% 34.4 mW  27.3 ps
``jishui_flm``          28     +126.8 ps +9.5 ps 0.61% 158.5 mW 43.7 ps
``flm_slice_1200``      28     +26.0 ps  +4.9 ps 0.42% 35.4 mW  27.3 ps 0%
``jishui_flm_1200``     29     +93.4 ps  +9.5 ps 0.64% 163.0 mW 43.7 ps 0%
``flm12_slice``         27     +41.5 ps  +9.1 ps 0.41% 51.8 mW  26.2 ps
``jishui_flm12``        28     +128.7 ps +4.2 ps 0.61% 230.5 mW 58.9 ps
``flm12_slice_1200``    28     +25.6 ps  +8.9 ps 0.43% 53.3 mW  26.2 ps 0%
``jishui_flm12_1200``   29     +93.7 ps  +7.2 ps 0.62% 237.1 mW 58.9 ps 0.02%
======================= ====== ========= ======= ===== ======== ======= =========

The drop is the worst rail's, and power is the sustained workload's at TT,
for the slice alone and for the whole block at the top. Both rest on the
typical-only SRAM model and are estimates. Changed is the share of the
base's placed cells that the ECO added or moved, against the 3% goal. The
slices' rounds changed cells by Vt swap alone, which the share does not
count. The built outlines are 9,443 um2 (slice) and 43,410 um2 (top) for the
eight-user design, within its locked goals of 9,444 and 43,410 um2, and
13,941.7 um2 and 62,596.3 um2 for the derivative, against 14,200 and
63,700 um2.

The record check read N/A in every run, since each wrote its figures to the
clone's ``runs/signoff.csv``. Those rows equal the committed ones for the
six configurations whose layout this checkout had already recorded; the
derivative top's rows were new (``jishui_flm12_1200``) or changed with
flm12_top_route_4 (``jishui_flm12``), and are committed from this run.

2. Own checks
-------------

Every own check passed on both revisions of both sizes.

============================ ===================== ===================== ===================== =====================
Check                        Eight users, base     Eight users, 1.2 GHz  Twelve users, base    Twelve users, 1.2 GHz
============================ ===================== ===================== ===================== =====================
measure, slice               15 passed, SLVT 0.6%  15 passed, SLVT 0.7%  15 passed, SLVT 0.6%  15 passed, SLVT 0.6%
measure, top                 25 passed, SLVT 1.5%  25 passed, SLVT 1.5%  25 passed, SLVT 1.5%  25 passed, SLVT 1.5%
scan-sim, slice and top      9 and 29 passed       9 and 29 passed       9 and 29 passed       9 and 29 passed
four-state                   28 passed             not run again         28 passed             not run again
flat timing, 4 sessions      28 passed             28 passed             28 passed             28 passed
flat setup SS, hold FF       +39.7 ps, +5.1 ps     +26.0 ps, +4.9 ps     +41.5 ps, +4.2 ps     +25.6 ps, +7.2 ps
============================ ===================== ===================== ===================== =====================

The SLVT share is held to 20% in the base and 28% after the ECO. The
slices' routed utilization reads 55.5% (eight users) and 55.6% (twelve). The
four-state simulation runs on the synthesized netlists, which the ECO leaves
unchanged, so it runs once for each size.

3. Repeatability and hand-off
-----------------------------

Each level was compared with the database that this checkout's runs had
signed off, built with the same scripts at the same thread counts:

- The slices of both sizes and revisions (slice_route_5 with eco_slice_1,
  flm12_slice_route_2 with eco12_slice_1) and the derivative top of both
  revisions (flm12_top_route_4 with eco12_top_1) rebuilt byte-identical:
  database, DEF, netlist and Liberty, and parasitics apart from their date
  line.
- The eight-user top rebuilt with the same netlist, DEF and parasitics as
  top_signoff_6's and top_1200_signoff_3's. Its route-stage database differs
  in 734 bytes of internal order, as the slice's did in release 1.0's
  rebuild (``runs/repeatability.rst``), and its timing models hold the same
  lines in another order (the arcs of one pin listed differently). Sign-off
  read the same figures.

``build/handoff`` of the clone held all eight configurations' folders:
database, GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics at three
corners and the SDC of each mode. That is the hand-off that ``make`` builds.

4. Not run
----------

The lock check reads ``N/A`` in a clone outside the project folder; in this
checkout ``signoff lock`` passes. ``signoff run --release`` was not run for
release 1.1.

Release 1.2 (run release_3)
===========================

Run release_3 is ``make signoff`` in a fresh clone of commit d6a2d08, with
HOME set to an empty folder and the rest of the session's environment kept,
at the Makefile's defaults: eight threads for the slices, four for the tops,
the 1.2 GHz rounds and the metal revisions, four sign-off jobs, and two
independent stages at a time in each size's make (``SIZE_JOBS``). It builds
both sizes side by side, each from RTL through the spared base, the 1.2 GHz
round and the metal revision of each revision's top, the hand-off views and
``signoff run --record`` of its six configurations, and then runs the own
checks of that size.

The run was made in two passes in the same clone, with no commit between
them:

- The first pass (00:24 to 04:01) built every stage of both sizes and the
  hand-off views of all twelve configurations, and gave SIGNOFF PASS for
  eight of them: the four slice configurations, ``jishui_flm``,
  ``jishui_flm_1200``, ``jishui_flm_meco1`` and ``jishui_flm_1200_meco1``.
  The disk then filled. The sign-off runs of ``jishui_flm12`` and
  ``jishui_flm12_1200`` stopped in mutants and DRC with "No space left on
  device", the derivative's metal configurations were not reached, and the
  eight-user size's own checks were cut off. The layouts were complete
  before that point: every stage had ended and its hand-off copy had been
  made.
- The second pass (04:23 to 07:23), after space was freed outside the
  clone, ran ``make signoff`` again. Every stage was up to date by its
  content stamps, so nothing was rebuilt. It copied the hand-off views
  again, ran sign-off on all twelve configurations and the own checks of
  both sizes, and ended with status 0 after 180 minutes.

A first try, in a fresh clone of commit adc869f, stopped in its first
minute. Both sizes' makes judged the shared stamp of the metal revision's
patched sources at once, and one removed the other's list. Commit d6a2d08
writes each stamp's list under a name of its own process.

The console excerpt of the second pass is ``runs/excerpts/release_3.txt``.

1. Sign-off
-----------

All twelve configurations gave SIGNOFF PASS in the second pass. Their main
figures are listed below.

============================= ======= ====== ========== ======== ====== ========= ========
Configuration                 Verdict Checks Setup SS   Hold FF  Drop   Power     Slew TT
============================= ======= ====== ========== ======== ====== ========= ========
``flm_slice``                 PASS    27     +42.4 ps   +6.1 ps  0.41%  34.4 mW   26.6 ps
``jishui_flm``                PASS    28     +105.3 ps  +6.7 ps  0.61%  158.5 mW  43.6 ps
``flm_slice_1200``            PASS    28     +26.5 ps   +6.0 ps  0.42%  35.4 mW   26.6 ps
``jishui_flm_1200``           PASS    29     +70.5 ps   +6.8 ps  0.64%  163.0 mW  43.6 ps
``jishui_flm_meco1``          PASS    29     +105.6 ps  +6.7 ps  0.61%  158.5 mW  43.6 ps
``jishui_flm_1200_meco1``     PASS    29     +70.5 ps   +6.8 ps  0.64%  163.0 mW  43.6 ps
``flm12_slice``               PASS    27     +42.1 ps   +8.7 ps  0.41%  51.8 mW   25.9 ps
``jishui_flm12``              PASS    28     +187.1 ps  +7.5 ps  0.61%  230.4 mW  44.7 ps
``flm12_slice_1200``          PASS    28     +25.4 ps   +8.9 ps  0.43%  53.3 mW   25.9 ps
``jishui_flm12_1200``         PASS    29     +152.1 ps  +7.6 ps  0.62%  237.0 mW  44.7 ps
``jishui_flm12_meco1``        PASS    29     +187.1 ps  +7.6 ps  0.61%  230.4 mW  44.7 ps
``jishui_flm12_1200_meco1``   PASS    29     +152.1 ps  +7.6 ps  0.62%  237.0 mW  44.7 ps
============================= ======= ====== ========== ======== ====== ========= ========

The drop is the worst rail's, and power is the sustained workload's at TT,
for the slice alone and for the whole block at the top. Both rest on the
typical-only SRAM model and are estimates. The record check read N/A in
every run, since each wrote its figures to the clone's ``runs/signoff.csv``.
That file was unchanged after the run, so every row equals the committed row
of the same configuration, which the development runs of
``runs/spares.rst``, ``runs/meco1_8.rst`` and ``runs/meco1_12.rst``
recorded.

2. Release bars
---------------

``signoff run --release`` was run in the clone on each of the twelve
configurations of the release build, beside the release run and after the
first pass had built its layout (runs rel_*). Each gave SIGNOFF PASS, as
listed below. The first tries of ``jishui_flm_meco1`` and
``jishui_flm_1200_meco1`` stopped on the full disk. Of the next tries, made
beside five other sign-off runs, the kernel's out-of-memory killer ended that
of ``jishui_flm_meco1``, and those of ``jishui_flm_1200_meco1`` and
``jishui_flm12`` were stopped to free memory. Each was run again to its end,
one or two at a time, and the rows give the runs that ended.

============================= ======= ====== ========== ======== ====== ========= ========
Configuration                 Verdict Checks Setup SS   Hold FF  Drop   Power     Slew TT
============================= ======= ====== ========== ======== ====== ========= ========
``flm_slice``                 PASS    28     +42.4 ps   +6.1 ps  0.41%  34.4 mW   26.6 ps
``jishui_flm``                PASS    29     +105.3 ps  +6.7 ps  0.61%  158.5 mW  43.6 ps
``flm_slice_1200``            PASS    29     +26.5 ps   +6.0 ps  0.42%  35.4 mW   26.6 ps
``jishui_flm_1200``           PASS    30     +70.5 ps   +6.8 ps  0.64%  163.0 mW  43.6 ps
``jishui_flm_meco1``          PASS    30     +105.6 ps  +6.7 ps  0.61%  158.5 mW  43.6 ps
``jishui_flm_1200_meco1``     PASS    30     +70.5 ps   +6.8 ps  0.64%  163.0 mW  43.6 ps
``flm12_slice``               PASS    28     +42.1 ps   +8.7 ps  0.41%  51.8 mW   25.9 ps
``jishui_flm12``              PASS    29     +187.1 ps  +7.5 ps  0.61%  230.4 mW  44.7 ps
``flm12_slice_1200``          PASS    29     +25.4 ps   +8.9 ps  0.43%  53.3 mW   25.9 ps
``jishui_flm12_1200``         PASS    30     +152.1 ps  +7.6 ps  0.62%  237.0 mW  44.7 ps
``jishui_flm12_meco1``        PASS    30     +187.1 ps  +7.6 ps  0.61%  230.4 mW  44.7 ps
``jishui_flm12_1200_meco1``   PASS    30     +152.1 ps  +7.6 ps  0.62%  237.0 mW  44.7 ps
============================= ======= ====== ========== ======== ====== ========= ========

The record check passes in these runs, since the clone's ``runs/signoff.csv``
then holds the release run's rows. Release 1.2 is the first release on which
``--release`` ran on every configuration.

3. Own checks
-------------

Every own check passed on every base, 1.2 GHz and metal revision of both
sizes in the second pass. Each cell below gives the base, the 1.2 GHz
revision and the two metal revisions of its size, which share the base's and
the 1.2 GHz round's slices.

============================ ================================== ==================================
Check                        Eight users                        Twelve users
============================ ================================== ==================================
measure, slice               20 passed in both revisions,       20 passed in both revisions,
                             56.0% routed, SLVT 0.6% and 0.7%   56.0% routed, SLVT 0.6% in both
measure, top                 31 passed in all four, SLVT 1.5%,  31 passed in all four, SLVT 1.5%,
                             six clusters within 20 um          six clusters within 20 um
scan-sim, slice and top      9 and 29 passed in all four        9 and 29 passed in all four
four-state                   28 passed (base), 30 (metal)       28 passed (base), 30 (metal)
flat timing, 4 sessions      28 passed in all four              28 passed in all four
flat setup SS, hold FF, base +42.4 and +6.1 ps at 868 ps,       +42.1 and +7.5 ps at 868 ps,
                             +26.5 and +6.0 ps at 833 ps        +25.4 and +7.6 ps at 833 ps
============================ ================================== ==================================

The four-state simulation runs on the synthesized netlists, of the base RTL
and of the patched RTL, so it runs once for the base revisions and once for
the metal revisions of each size. Flat timing of the metal revisions
reads the same setup slack as their bases, and the same hold slack apart from
the derivative's 1.152 GHz revision, at +7.6 ps against its base's +7.5 ps.

4. Repeatability
----------------

Each configuration's layout was compared with the development build in the
project's checkout, whose sign-off runs are those recorded for the spared
bases and metal revisions:

- The DEF, the routed netlist and the synthesized netlist are byte-identical
  in all twelve configurations, and the parasitics at SS, TT and FF differ
  only in their date line.
- The timing models hold the same lines, in another order in a few of the
  tops' and metal revisions' views.
- The databases of the eight-user top and of both of its metal revisions
  are byte-identical. Those of the four slice configurations differ in 310
  to 1,478 bytes, with the same length, and the bytes read in the eight-user
  slice's were a list of ids held in another order. Those of the
  derivative's four tops are 8 bytes shorter, which shifts the rest of the
  file; with the DEF the same, this was not traced further.
- The two GDS files that were compared (the eight-user slice's and the
  derivative top's) have the same length as the development ones. The
  differing bytes that were read (the first 30 of 848 in the slice's) lie
  in the records' date fields.

The sign-off figures equal those of the development runs in every
configuration.

5. Lane clock gates
-------------------

Review rows M1 and M6 stay listed. What was tried was a reading of the lane
registers behind the gate, for a sequence at the ports that a running gate
would change. The phase generator's accumulators advance on the lane clock
without the lane enable, but ``live`` falls with the enable and rises again
only on a load, which writes the accumulators. The valid flags of the
window, the Farrow and the gain stage and the chip buffer's markers are
cleared by the lane enable, so the data that these pipelines carry while the
user is disabled reach no port, and the lane output register is cleared by
the enable too. A user comes back only through a swap, which loads its
state. No sequence at the ports therefore shows a gate that stays open, and
no new test was written.

6. Not run
----------

The lock check reads ``N/A`` in a clone outside the project folder; in the
project's checkout ``signoff lock`` passes. The pass that gave the figures
above rebuilt no stage; the stages were built by the first pass of the same
clone and commit.
