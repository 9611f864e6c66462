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

Release 1.3 (run release_4)
===========================

Release 1.3 mends the window check of the chip buffer. Until 128 chips have
been written after an axis reset, a window at n = 0 or past the write count
is an underrun, whatever the distance d reads (Jishui-FLM Specification,
Section 6.3). The check set ``too_close`` for such a window through
``before_start``, but took ``too_far`` from the distance alone, so a window
with d > 480 in the first lap registered both flags, and its one entry into
lost raised ``UNDERRUN`` and ``OVERRUN`` together. ``too_far`` is now
qualified by ``!before_start`` (commit 16beb9b), and windows after the first
128 chips are judged as before.

The bench's ``underrun`` run now starts from power-up with both cases of the
rule on the last user: 50 chips (Ws = 200) and a segment at n = 65000
(d = 736), then, with the user disabled, 75 more chips (Ws = 500) and, with
it enabled again, a segment at n = 0 (d = 500). Each case expects the user
lost from its first aligned sample as an underrun, ``UNDERRUN`` with that
user's bit alone and ``OVERRUN`` at 0. On the chip buffer before the mend the
run fails at both sizes with nine errors, among them::

   ERROR at 656.237 ns: OVERRUN reads 00000080 after user 7 entered lost at sample 65000 with 200 samples written, expected 0
   ERROR at 1516.237 ns: OVERRUN reads 00000080 after user 7 entered lost at sample 0 with 500 samples written, expected 0

(user 11 and ``00000800`` at twelve users), and on the mended RTL it passes at
both sizes. A first form of the test ran as a thirteenth bench run, which
sign-off's design check refuses (twelve runs at most), so it runs at the
start of the ``underrun`` run. Its user then enters ``test_underrun`` with
125 chips written, and in that test's first round it overflows after its
first lap rather than during it; the other overrun users still cover the
first lap.

The change is in the slice, so every level and revision of both sizes was
built again from RTL in a new run, and release 1.3 is a new base for both
sizes. The mend was not made in the spare gates of release 1.2: that
release's routed databases were not on this machine and would have had to be
rebuilt first, and a metal change in the slice changes its views, so every
top would have been finished, given its views and signed off again in either
case. The 1.2 GHz rounds and metal revision 1 run on the new bases by the
same scripts, and no ECO or metal script has been left unused.

Run release_4 was made in a fresh clone with HOME set to an empty folder
and the rest of the session's environment kept, at the Makefile's defaults.
It ran what ``make signoff`` runs, in two steps for each size: ``make
shared-files``, then for each size ``make -j 2 USERS_PER_SLICE=N handoff``
and, once that had ended, ``make -j 2 USERS_PER_SLICE=N signoff-size``. The
clone was made at commit 16beb9b, which holds the mend, and was moved on to
commit 27ca2cc before the first sign-off run. The commits between them
change only the bench, the design files' run lists, the documents and the
Makefile's sign-off recipe, which no layout stage reads, and ``make
shared-files`` then rebuilt the metal revision's patched sources. No
``signoff-size`` rebuilt a stage (no stamp reported changed inputs).

The eight-user size's layout took 117 minutes (7,029 s) and its sign-off
runs and own checks 61 minutes; the derivative's layout took 149 minutes
(8,936 s) and its sign-off and own checks 92 minutes. The sign-off runs
of both sizes shared four places (``SIGNOFF_SLOTS``), and each revision's
base top and metal revision ran side by side once its slice had ended. The
console excerpt is ``runs/excerpts/release_4.txt``.

1. Sign-off
-----------

All twelve configurations gave SIGNOFF PASS. Their main figures are listed
below.

=========================== ======= ====== ========= ======== ===== ======== =======
Configuration               Verdict Checks Setup SS  Hold FF  Drop  Power    Slew TT
=========================== ======= ====== ========= ======== ===== ======== =======
``flm_slice``               PASS    27     +57.5 ps  +10.4 ps 0.41% 34.4 mW  24.7 ps
``jishui_flm``              PASS    28     +160.6 ps +11.0 ps 1.45% 158.5 mW 38.2 ps
``jishui_flm_meco1``        PASS    29     +160.9 ps +11.0 ps 1.45% 158.5 mW 38.2 ps
``flm_slice_1200``          PASS    28     +25.1 ps  +10.6 ps 0.42% 35.4 mW  24.7 ps
``jishui_flm_1200``         PASS    29     +125.9 ps +11.0 ps 1.51% 162.9 mW 38.2 ps
``jishui_flm_1200_meco1``   PASS    29     +126.2 ps +11.0 ps 1.51% 162.9 mW 38.2 ps
``flm12_slice``             PASS    27     +25.8 ps  +9.4 ps  0.41% 51.8 mW  33.0 ps
``jishui_flm12``            PASS    28     +147.3 ps +7.9 ps  0.60% 230.2 mW 40.6 ps
``jishui_flm12_meco1``      PASS    29     +147.3 ps +7.8 ps  0.60% 230.2 mW 40.6 ps
``flm12_slice_1200``        PASS    28     +25.4 ps  +9.4 ps  0.42% 53.3 mW  33.0 ps
``jishui_flm12_1200``       PASS    29     +112.3 ps +8.7 ps  0.61% 236.7 mW 40.6 ps
``jishui_flm12_1200_meco1`` PASS    29     +112.3 ps +8.7 ps  0.61% 236.7 mW 40.6 ps
=========================== ======= ====== ========= ======== ===== ======== =======

The drop is the worst rail's, and power is the sustained workload's at TT,
for the slice alone and for the whole block at the top. Both rest on the
typical-only SRAM model and are estimates. The record check read N/A in
every run, since each wrote its figures to the clone's ``runs/signoff.csv``,
which is committed from this run.

Against release 1.2, the figures changed as listed below (sign-off's, from
the recorded rows of each release).

========================= ==================== ==================== ======================== ==================
Configuration             Setup SS             Hold FF              Synthesized, sign-off    Die or outline
========================= ==================== ==================== ======================== ==================
``flm_slice``             +42.4 to +57.5 ps    +6.1 to +10.4 ps     35,383 to 35,271         9,443 to 9,392 um2
``flm_slice_1200``        +26.5 to +25.1 ps    +6.0 to +10.6 ps     the same                 the same
``jishui_flm``            +105.3 to +160.6 ps  +6.7 to +11.0 ps     6,638, unchanged         43,410 to 43,198 um2
``jishui_flm_1200``       +70.5 to +125.9 ps   +6.8 to +11.0 ps     the same                 the same
``flm12_slice``           +42.1 to +25.8 ps    +8.7 to +9.4 ps      52,695 to 52,524         13,942 to 13,890 um2
``flm12_slice_1200``      +25.4 to +25.4 ps    +8.9 to +9.4 ps      the same                 the same
``jishui_flm12``          +187.1 to +147.3 ps  +7.5 to +7.9 ps      8,893, unchanged         62,596 to 62,369 um2
``jishui_flm12_1200``     +152.1 to +112.3 ps  +7.6 to +8.7 ps      the same                 the same
========================= ==================== ==================== ======================== ==================

The synthesized slices are 112 and 171 cells smaller than before, so each
slice's outline, sized from its synthesized area (Jishui-FLM Specification,
Section 11.2), came out one grid step smaller: the eight-user slice 0.432 um
narrower (79.056 um) and the derivative 0.54 um shorter (144.180 um), and
each top die follows. Every level was then placed, given its tree and routed
on the new outlines.

The eight-user top's static drop rose from 0.61% to 1.45% (1.51% at
1.2 GHz), under the 2% limit. Its worst node is the segment SRAMs' clock
tap in the spine, where the tree stage put six SLVT clock buffers (a
``BUFx16f``, a ``BUFx12f`` and four ``BUFx4``) within 1 um of each other at
x = 84.5 to 85.4 um, y = 50.0 to 52.1 um, 1.5 um west of the nearest M5 strap
pair (x = 86.8 um). Drop in that row reached 10.1 mV on VSS against about
4 mV elsewhere in the spine::

   drop/VDD 1.3919 % (at most 2), 9.74 mV at clk_core_sram_tap (85.806, 50.76)
   drop/VSS 1.4471 % (at most 2), 10.1 mV at clk_core_sram_tap (85.806, 50.49)

The derivative top's tap cluster stands on an M5 pair (x = 102.1 to
103.0 um, the pair at 102.9 um), and its worst node is the SRAM at 0.60%.
The tree stage places the tap without regard to the straps; this stays open.

2. 1.2 GHz rounds and metal revision 1
--------------------------------------

Each 1.2 GHz level took one round from its routed base, by the scripts that
made the rounds of release 1.2. The changes and the flow's setup slack at
833 ps before the round are listed below, from each round's
``round_1_changes.rpt`` and ``round_1_start.rpt``.

================ ====================================== ===================== ================
Level            Changes                                Share added or moved  Setup before
================ ====================================== ===================== ================
``flm_slice``    1 Vt swap                              0% of 37,864          +22.5 ps
``jishui_flm``   none                                   0% of 7,871           +128.8 ps
``flm12_slice``  22 Vt swaps, 2 resized, 1 moved,       0.00% of 55,778       -9.2 ps
                 4 nets rerouted
``jishui_flm12`` 1 cell added, 2 nets rerouted          0.01% of 10,635       +112.3 ps
================ ====================================== ===================== ================

Metal revision 1 used 26 spare gates in 6 clusters at eight users (the
farthest 4.5 um from the response register's centre) and 28 in 7 clusters at
twelve (10.0 um), added 26 and 28 nets, and rerouted 59 and 57 nets at eight
users and 55 and 34 at twelve (base and 1.2 GHz), by
``reports/meco1_wires.rpt`` of each. Among the rerouted nets are clock
repeater outputs, as in release 1.2 (``runs/meco1_8.rst``).

3. Release bars
---------------

``signoff run --release`` was run in the clone on each configuration once its
``--record`` run had ended, in the places of the release run (runs rel_*).
The two derivative slices ran in two places of their own beside the four
derivative tops, so that six sign-off runs shared the machine for about 25
minutes. Each of the twelve gave SIGNOFF PASS, as listed below, and the
record check passed in each against the rows that the release run had
written, which are the committed ``runs/signoff.csv``.

=========================== ======= ====== ========= ======== ===== ======== =======
Configuration               Verdict Checks Setup SS  Hold FF  Drop  Power    Slew TT
=========================== ======= ====== ========= ======== ===== ======== =======
``flm_slice``               PASS    28     +57.5 ps  +10.4 ps 0.41% 34.4 mW  24.7 ps
``jishui_flm``              PASS    29     +160.6 ps +11.0 ps 1.45% 158.5 mW 38.2 ps
``jishui_flm_meco1``        PASS    30     +160.9 ps +11.0 ps 1.45% 158.5 mW 38.2 ps
``flm_slice_1200``          PASS    29     +25.1 ps  +10.6 ps 0.42% 35.4 mW  24.7 ps
``jishui_flm_1200``         PASS    30     +125.9 ps +11.0 ps 1.51% 162.9 mW 38.2 ps
``jishui_flm_1200_meco1``   PASS    30     +126.2 ps +11.0 ps 1.51% 162.9 mW 38.2 ps
``flm12_slice``             PASS    28     +25.8 ps  +9.4 ps  0.41% 51.8 mW  33.0 ps
``jishui_flm12``            PASS    29     +147.3 ps +7.9 ps  0.60% 230.2 mW 40.6 ps
``jishui_flm12_meco1``      PASS    30     +147.3 ps +7.8 ps  0.60% 230.2 mW 40.6 ps
``flm12_slice_1200``        PASS    29     +25.4 ps  +9.4 ps  0.42% 53.3 mW  33.0 ps
``jishui_flm12_1200``       PASS    30     +112.3 ps +8.7 ps  0.61% 236.7 mW 40.6 ps
``jishui_flm12_1200_meco1`` PASS    30     +112.3 ps +8.7 ps  0.61% 236.7 mW 40.6 ps
=========================== ======= ====== ========= ======== ===== ======== =======

Every figure of the four configurations whose reports were compared
(``flm_slice``, ``jishui_flm``, ``jishui_flm12`` and
``jishui_flm12_1200_meco1``) equals that of its ``--record`` run, apart from
the bench's simulation time, and the table's figures are equal in all twelve.

4. Own checks
-------------

Every own check passed on every base, 1.2 GHz and metal revision of both
sizes. Each cell below gives the base, the 1.2 GHz revision and the two metal
revisions of its size, which share the base's and the 1.2 GHz round's slices.

============================ ================================== ==================================
Check                        Eight users                        Twelve users
============================ ================================== ==================================
measure, slice               20 passed in both revisions,       20 passed in both revisions,
                             56.2% routed, SLVT 0.6% in both    56.1% routed, SLVT 0.6% in both
measure, top                 31 passed in all four, SLVT 1.5%,  31 passed in all four, SLVT 1.5%,
                             six clusters within 20 um          six clusters within 20 um
scan-sim, slice and top      9 and 29 passed in all four        9 and 29 passed in all four
four-state                   28 passed (base), 30 (metal)       28 passed (base), 30 (metal)
flat timing, 4 sessions      28 passed in all four              28 passed in all four
flat setup SS, hold FF, base +57.5 and +10.4 ps at 868 ps,      +25.8 and +8.7 ps at 868 ps,
                             +25.1 and +10.6 ps at 833 ps       +25.4 and +8.7 ps at 833 ps
============================ ================================== ==================================

The four-state simulation runs on the synthesized netlists, of the base RTL
and of the patched RTL, so it runs once for the base revisions and once for
the metal revisions of each size. Flat timing of the metal revisions reads
the same slack as their bases.

5. Not run or not compared
--------------------------

The lock check reads ``N/A`` in a clone outside the project folder; in the
project's checkout ``signoff lock`` passes. No development build of this
commit was made, so the layouts were not compared with a second build.
