..
   -----------------------------------------------------------------------------
   index.rst
   Table of implementation runs and their records
   -----------------------------------------------------------------------------

====
Runs
====

Each run below was made with ``make`` on the commit named in its record, at
eight threads for the slice and four for the top (eight from top_route_2). Setup is at SS (0.63 V,
100 C) and hold at FF, with the specification's uncertainty and 5% OCV,
against the 868 ps core clock. Figures before the clock tree use ideal
clocks, and routed figures use extracted parasitics. The DRC count is the
router's own. Area is the cell
area without taps and SRAMs. The lines quoted in the records come from the
report excerpts in ``runs/excerpts``.

The table lists every run that decided something.

===================== ================ ========= ========= ====== ======== ===== ============ ================
Run                   Stage reached    WNS (ps)  TNS (ps)  Hold   Overflow DRC   Cells        Area (um2)
===================== ================ ========= ========= ====== ======== ===== ============ ================
slice_place_1         placed           -145.4    -23,736   n/a    n/a      n/a   54,291       6,716
slice_place_2         placed           -10.8     -624.5    n/a    n/a      n/a   83,537       9,553
slice_place_3         placed           +13.1     0         n/a    n/a      n/a   51,489       6,492
slice_place_4         placed           +28.9     0         n/a    n/a      n/a   51,690       6,516
slice_route_1         GDS and views    +27.8     0         +5.9   0        0     53,724       6,742
top_place_1           placed           +96.5     0         n/a    n/a      n/a   8,303        n/a
top_place_2           placed           +195.8    0         n/a    0        n/a   9,284        n/a
top_route_1           GDS              -50.2     -95.3     +0.9   0        0     10,092       1,623
slice_route_2         GDS and views    +22.0     0         +10.4  0        0     55,548       6,876
slice_route_3         GDS and views    +27.0     0         +6.9   0        0     55,451       6,869
top_route_2           clock tree       n/a       n/a       -3.8   n/a      n/a   n/a          n/a
top_route_3           global route     n/a       n/a       n/a    17       n/a   n/a          n/a
top_route_4           GDS and views    +74.7     0         +9.2   0        0     10,401       1,647
slice_route_4         GDS and views    +50.8     0         +12.1  0        0     37,480       4,634
slice_route_5         GDS and views    +39.7     0         +5.1   0        0     37,560       4,642
top_route_5           GDS and views    +126.6    0         +9.1   0        0     7,725        1,224
eco_slice_1           ECO, 833 ps      +26.0     0         +4.9   0        0     37,560       4,642
eco_top_1             ECO, 833 ps      +93.4     0         +9.1   0        0     7,725        1,224
flm12_slice_route_1   GDS and views    +39.8     0         +9.3   0        0     55,241       6,849
flm12_slice_route_2   GDS and views    +41.5     0         +9.1   0        0     55,248       6,850
eco12_slice_1         ECO, 833 ps      +25.6     0         +8.9   0        0     55,248       6,850
flm12_top_route_1     GDS and views    +122.0    0         -2.7   0        0     10,472       1,654
flm12_top_route_2     GDS and views    +119.3    0         +4.1   0        0     10,428       1,652
flm12_top_route_3     GDS and views    +101.1    0         +6.6   0        0     10,511       1,659
flm12_top_route_4     GDS and views    +128.7    0         +4.2   0        0     10,451       1,654
eco12_top_1           ECO, 833 ps      +93.7     0         +5.1   0        0     10,453       1,655
spare_slice_route_1   GDS and views    +42.4     0         +6.1   0        0     38,022       4,686
spare12_slice_route_1 GDS and views    +42.1     0         +8.7   0        0     55,904       6,913
spare_top_route_2     GDS and views    +105.3    0         +6.7   0        0     7,880        1,239
spare12_top_route_1   GDS and views    +187.1    0         +7.5   0        0     10,638       1,670
spare_eco_slice_1     ECO, 833 ps      +26.5     0         +6.0   0        0     38,022       4,686
spare12_eco_slice_1   ECO, 833 ps      +25.4     0         +8.9   0        0     55,904       6,913
spare_eco_top_1       ECO, 833 ps      +70.5     0         +6.8   0        0     7,880        1,239
spare12_eco_top_1     ECO, 833 ps      +152.1    0         +7.6   0        0     10,638       1,670
meco1_top_1           metal ECO        +105.6    0         +6.7   0        0     7,880        1,239
meco1_top_1200_1      metal, 833 ps    +70.5     0         +6.8   0        0     7,880        1,239
meco1_top12_1         metal ECO        +187.1    0         +7.6   0        0     10,638       1,670
meco1_top12_1200_1    metal, 833 ps    +152.1    0         +7.6   0        0     10,638       1,670
release4_slice        GDS and views    +57.5     0         +10.4  0        0     37,864       4,671
release4_top          GDS and views    +160.6    0         +11.0  0        0     7,871        1,238
release4_eco_slice    ECO, 833 ps      +25.1     0         +10.6  0        0     37,864       4,671
release4_eco_top      ECO, 833 ps      +125.9    0         +11.0  0        0     7,871        1,238
release4_meco_top     metal ECO        +160.9    0         +11.0  0        0     7,871        1,238
release4_meco_1200    metal, 833 ps    +126.2    0         +11.0  0        0     7,871        1,238
release4_slice12      GDS and views    +25.8     0         +9.4   0        0     55,778       6,899
release4_top12        GDS and views    +147.3    0         +7.9   0        0     10,635       1,670
release4_eco_slice12  ECO, 833 ps      +25.4     0         +9.4   0        0     55,778       6,899
release4_eco_top12    ECO, 833 ps      +112.3    0         +8.7   0        0     10,636       1,670
release4_meco_top12   metal ECO        +147.3    0         +7.8   0        0     10,635       1,670
release4_meco12_1200  metal, 833 ps    +112.3    0         +8.7   0        0     10,636       1,670
===================== ================ ========= ========= ====== ======== ===== ============ ================

Records:

- :doc:`slice_place` covers slice_place_1 to slice_place_4 (synthesis script,
  scan-chain repair, carry-save Farrow, outline growth).
- :doc:`slice_route` covers slice_route_1 (clock trees, routing, views) and
  its sign-off run slice_signoff_1 (SIGNOFF PASS).
- :doc:`top_place` covers top_place_1 and top_place_2 (the spine, its SRAM
  column and the slice views).
- :doc:`top_route` covers top_route_1 (trunk to the slices, west mouth) and
  its sign-off run top_signoff_1 (failed), and top_route_2 to top_route_4
  (fin grid and row gap at the slice edges, north scan pins, hold margins,
  west mouth) with their sign-off runs top_signoff_2 and top_signoff_3.
- :doc:`slice_route` also covers slice_route_2 and slice_route_3 (outline
  growth 1.02, grid offset, port registers at their pins) and their sign-off
  runs slice_signoff_2 (failed) and slice_signoff_3 (SIGNOFF PASS).
- :doc:`flat_timing` covers flat_timing_1 and flat_timing_2, the project's
  timing of both levels together.
- :doc:`two_users` covers the sizing at two users per slice, slice_route_4,
  slice_route_5 and top_route_5, their sign-off runs slice_signoff_4 (SIGNOFF
  PASS) and top_signoff_4, and flat_timing_3 and own_checks_2. The runs
  before it are of the three-user design.
- :doc:`eco_slice_1` and :doc:`eco_top_1` cover the 1.2 GHz ECO rounds on
  the two-user base (figures at 833 ps), the corrected workload case, their
  sign-off runs slice_1200_signoff_2 and top_1200_signoff_2 (SIGNOFF PASS),
  flat_timing_1200_1 and own_checks_1200_1. The base configurations were run
  again with the corrected case (slice_signoff_5 and top_signoff_5, SIGNOFF
  PASS).
- :doc:`release` covers release_1, release_2 and release_3, the ``make
  signoff`` runs from fresh clones of the release 1.0, 1.1 and 1.2 commits,
  the ``signoff run --release`` runs of release 1.2 (rel_*), and release_4,
  the new bases of release 1.3 (rows release4_*, figures from its sign-off
  runs) with their ``--release`` runs.
- :doc:`twelve_users` covers the twelve-user derivative: flm12_slice_route_1
  (chains that return north, the slew miss of its sign-off run
  flm12_slice_signoff_1) and flm12_slice_route_2 (SIGNOFF PASS in
  flm12_slice_signoff_2), and the tops flm12_top_route_1 (unreadable netlist
  and trunk slew, flm12_top_signoff_1), flm12_top_route_2 (SIGNOFF PASS in
  flm12_top_signoff_2), flm12_top_route_3 (a scan tap that made the chain
  end later, withdrawn) and flm12_top_route_4 (a tap of its own for the
  register behind scan_out[8], SIGNOFF PASS in flm12_top_signoff_3). Its
  runs are made with ``make USERS_PER_SLICE=3``.
- :doc:`eco12_slice_1` covers the derivative slice's 1.2 GHz round and its
  sign-off run flm12_slice_1200_signoff_1 (SIGNOFF PASS).
- :doc:`eco12_top_1` covers the derivative top's 1.2 GHz round in four
  attempts: the spacing faults that the router holds on the clock nets'
  non-default rule, their cause (route_probe_1 and route_probe_2), and the
  fourth attempt on flm12_top_route_4 with its sign-off run
  flm12_top_1200_signoff_1 and flat12_timing_1200_1.
- :doc:`spares` covers release 1.2's spared bases of both sizes: the spare
  stage, spare_slice_route_1, spare12_slice_route_1, spare_top_route_1
  (replaced), spare_top_route_2 and spare12_top_route_1 with the top tree's
  slew fix, the 1.2 GHz rounds spare_eco_slice_1, spare12_eco_slice_1,
  spare_eco_top_1 and spare12_eco_top_1, their sign-off runs
  spare_*_signoff_1 and spare12_*_signoff_1 (all SIGNOFF PASS), and
  spare_own_checks_1.
- :doc:`meco1_8` and :doc:`meco1_12` cover metal revision 1 of each top:
  meco1_probe_1 (the script's first run, on spare_top_route_1), meco1_top_1,
  meco1_top_1200_1, meco1_top12_1 and meco1_top12_1200_1, their sign-off
  runs and meco1_own_checks_1.
- :doc:`repeatability` covers the search for the top's first differing stage,
  its cause and fix, and the slice route stage's database order.

The whole flow was also run from a fresh clone (run clean_signoff_1): ``make
signoff THREADS=6 SIGNOFF_RECORD=``, started on commit d911acd and updated to
e673735 while the slice routed (the changes in between touched only the flat
timing script, ``flow/checks.mk``, the sign-off configuration, records and
documents). It rebuilt both levels from RTL to GDS and views in about two
hours, and gave SIGNOFF PASS at both levels, with every recorded figure equal
to ``runs/signoff.csv``, and passed ``make measure``, ``make scan-sim``,
``make four-state`` and ``make flat-timing``. Its routed slice netlist,
Liberty and parasitics were identical to slice_route_3's, at six threads
against eight. The excerpt is ``runs/excerpts/clean_signoff_1.txt``.
