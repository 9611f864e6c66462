..
   -----------------------------------------------------------------------------
   repeatability.rst
   Exact rebuilds of the top level
   -----------------------------------------------------------------------------

==========================
Repeatability of the top
==========================

The slices have rebuilt byte-identically at a fixed thread count since
slice_route_3, but two fresh-clone builds of release 1.0's top at the
default four threads gave different databases (wire 94,437.1 against
94,429.1 um, setup +127.3 against +127.0 ps). The top was rebuilt stage by
stage in a clone of the release commit 26bc003, with the release run's slice
folder copied in, and each stage's database was compared with release_1's
by its checksum.

1. First stage that differs
---------------------------

Every stage up to detailed placement gave the same database, and the tree
stage was the first to differ. Two more tree stages from the same placed
database differed from release_1's and from each other. The checksums are
listed below.

======================= ========== ================ ================
Database                release_1  clone, first run clone, second run
======================= ========== ================ ================
``synth.v``             b9906ac0   b9906ac0         
``global_place.odb``    98addfd3   98addfd3         
``placed.odb``          fcac90f8   fcac90f8         fcac90f8
``cts.odb``             d6fc3683   82a68070         432a341b
======================= ========== ================ ================

The DEF of the second clone run differs from release_1's in one net only,
the ingress tap ``clk_axis_ingress_tap_out``, whose 73 register clock pins
are the same but listed in another order. The first clone run differed in
that order too, and after the hold buffers its mirroring pass flipped 3,021
cells against release_1's 3,022::

   [INFO DPL-0020] Mirrored 3022 instances        (release_1)
   [INFO DPL-0020] Mirrored 3021 instances        (clone, first run)

2. Cause
--------

``port_registers`` in ``flow/jishui_flm/clock.tcl`` collects the clock pins
of the registers behind a group of ports as database handles and returned
them through ``lsort -unique``. A handle's text holds its address, which
changes from run to run, so the tap took its sinks in another order each
time. The order of a net's pins steers the later tools (hold repair,
mirroring and routing), and the rest of the top followed it.

3. Fix and result
-----------------

The pins are now sorted by their names. With the fixed script, two tree
stages in the clone and the tree stage of this checkout's rebuild of the
eight-user top, each from the same placed database (fcac90f8), all gave
``cts.odb`` 712250e9. The eight-user top database changes with the fix, so
it no longer equals release 1.0's, and both eight-user top configurations are
signed off again in release 1.1's run.

The whole top was then built twice with the fixed script from the same placed
database: once in the clone (routed in 30 minutes at four threads) and once
in this checkout's rebuild of the eight-user top. The routed databases are
identical, and so are the final netlists and parasitics, whose files differ
only in the SPEF's ``*DATE`` line.

====================== ============ ============
Database               clone        checkout
====================== ============ ============
``cts.odb``            712250e9     712250e9
``global_route.odb``   13aa759b     13aa759b
``route.odb``          e0d8e010     e0d8e010
``final.v``            27204595     27204595
====================== ============ ============

Both report the same global-route wire length::

   [INFO GRT-0018] Total wirelength: 108305 um

4. The slice's route stage
--------------------------

Rebuilt from the same tree-stage database (``cts.odb`` 36b6dfaa), the
eight-user slice's route stage gave a database that differs from release_1's
in 334 bytes, twice: once in a clone of the release commit with its scripts
unchanged, and once in this checkout. Both reruns agree with each other
(``route.odb`` d56e2507 against release_1's 8d1000ba), and their logs equal
release_1's but for run times. The bytes that differ are the order of
internal object lists: the DEF written from either database is the same
(1a665562), and so are the routed netlist (f3c43a75), the abstract
(92e4a711), the parasitics but for their date line, and the Liberty views of
every corner. The hand-off views of the eight-user slice are therefore those
of release 1.0, while its ``.odb`` file does not repeat byte for byte from
one day to the next.
