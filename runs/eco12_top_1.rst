..
   -----------------------------------------------------------------------------
   eco12_top_1.rst
   First timing ECO round of the twelve-user top at 833 ps
   -----------------------------------------------------------------------------

==================================
ECO round 1, twelve-user top
==================================

The round is the eight-user design's ``eco/jishui_flm/round_1.tcl``, with
the steps of ``eco/round.tcl``, run by ``make USERS_PER_SLICE=3 eco-top`` on
a copy of the routed derivative top (flm12_top_route_2, rebuilt) and on the
slice's 833 ps views from eco12_slice_1.

1. First attempt
----------------

Read at 833 ps before any edit, the top has +84.3 ps of setup at SS and
+4.1 ps of hold at FF::

   Slack at ss   setup     84.3 ps, hold     28.5 ps
   Slack at ff   setup    272.2 ps, hold      4.1 ps

Setup met the round's 25 ps margin everywhere, but hold at one ingress
register lay under its 5 ps margin, so the round added one hold buffer::

   0 |       0 |       0 |            0 |    +0.0% |   4.077 |   0.000 | u_ingress.beat_data[45]$_DFF_P_/D
   final |   0 |       1 |            0 |    +0.0% |   5.031 |   0.000 | u_ingress.beat_data[27]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1 hold buffers.

That change was 1 cell of 10,428 (0.01% against 3%), but the incremental
route then held 64 violations through all its iterations, 60 of them M1
spacing beside the clk_axis delay chain of the register tree at about
(103.3, 153.6) um::

   [INFO DRT-0199]   Number of violations = 64.
   violation type: Metal Spacing
        srcs: net:VDD net:clk_axis_registers_delay02139
        bbox = (103.2840, 153.3260) - (103.4970, 153.3510) on Layer M1

The path was not short of hold: sign-off reads the base's hold at FF as
+6.5 ps (flm12_top_signoff_2). The top's round now repairs hold only below
zero (``ECO_TOP_HOLD_MARGIN`` = 0 for the derivative), so that a path with
positive hold takes no buffer and no reroute.

2. Second attempt
-----------------

With that margin the round changed nothing, and still the first iteration of
its detailed route found 60 violations::

   [INFO RSZ-0033] No hold violations found.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 60.

So the violations do not come from the added buffer. They lie where the
delay chain of the clk_axis register tree stands, four BUFx4 cells and the
ingress tap's driver within about one um of (103.3, 153.4) um, and the base's
own route stage had ended with none. The attempt was stopped before its
sign-off run; section 4 gives the cause. The excerpt is
``runs/excerpts/eco12_top_1.txt``.

3. Port skew at 833 ps
----------------------

The frozen clock tree keeps the base's clock arrivals, and the base's worst
clk_core port register, the first register of the top's core chain, sits
42.5 ps after the mean at SS (flm12_top_signoff_2). Sign-off's bar for a
port register is 5% of the period, 43.4 ps at 868 ps but 41.65 ps at
833 ps, so no ECO round can meet it. The cause and the fix lie in the base:
the chain ends in the south of the 297 um spine, where the register tree
arrives latest. The base was therefore built again from its tree stage with
a tap of its own for that register (flm12_top_route_4, ``runs/twelve_users.rst``
section 8), which sign-off read at 29.1 ps (flm12_top_signoff_3), and the
round was run again on that base (section 5).

4. Cause of the spacing violations
----------------------------------

All 60 violations of the second attempt touch one of 20 clock nets: the
delay chains of both register trees, the root nets, the port buffers' nets
and the slew repeaters' nets. These are the nets that carry the tree's
non-default rule of double spacing. Of the 60, 37 lie between such a net and
a rail or another net (14 on M1, 23 on M2), in marker boxes no narrower than
18 nm, the minimum spacing of both layers in the technology LEF; 18 lie
between a chain net's wire and a pin of its own driver or load, and 5 within
one net.

To find the step that brings them, the router was run on the same base with
no edit, with the round's other steps taken away one by one (scratch
scripts, not kept; three of the runs were stopped once their first iteration
had shown the same count at the same point):

=========================================================== ======================
Steps before the detailed route                             First iteration
=========================================================== ======================
tree dont_touch, remove fill, global route, rule kept       60, then 60 again
remove fill, pin access, global route, rule kept            57 at 80%, stopped
tree dont_touch, fill kept, pin access, global route, kept  32 at 30%, stopped
read the base alone, rule kept                              57 at 80%, stopped
read the base alone, rule taken off                         0
=========================================================== ======================

The first iteration of the round's own second attempt had read 32 at 30%, 57
at 80% and 60 at its end as well. With the clock nets' rule taken off, and
nothing else changed, the router's own check of the same wires found none.
What the router holds against these wires therefore comes from the rule,
whose spacing is double the layers' own; its own route stage had routed the
same wires under that rule without a flag. ``eco/route_probe.tcl`` (``make route-probe``) repeats the
last two rows on any routed top. On the base of flm12_top_route_4 it gave 68
violations with the rule kept, still 68 after the second iteration (run
route_probe_1), and none with the rule taken off (run route_probe_2)::

   route_probe_1  [INFO DRT-0199]   Number of violations = 68.
   route_probe_1  [INFO DRT-0199]   Number of violations = 68.
   route_probe_2  [INFO DRT-0199]   Number of violations = 0.

Sign-off's DRC of the base passed, but it runs the deck on a sample of 132
of the die's 660 windows, so it does not show by itself that these places
are clean by the deck. Neither does the router's default-rule check stand
for the deck; it is the router's own count.

The round now takes the rule off the clock nets before its route, where
``ECO_TOP_CLEAR_NDR`` is 1 (the derivative's setting; the eight-user round
routed clean with the rule kept). The first try took it off just before the
detailed route (third attempt, commit 7ec7346) and changed nothing: the
router reads each net's rule when pin access starts, which the round runs
earlier. That attempt added two hold buffers, read 150, 73, 223 and 146
violations in its first four iterations, and was stopped. A scratch run of
the round with the rule taken off before pin access and no other change went
from 82 violations to 5 in two iterations, so the rule now comes off first
(commit 56106ac). Every round also stops now if its detailed route leaves a
violation: its report must exist and list none (``require_clean_route`` in
``eco/round.tcl``). That check failed on the first attempt's report of 64
violations and passed on the eight-user rounds' empty reports.

5. Fourth attempt, on flm12_top_route_4
---------------------------------------

On the new base (commit 56106ac, hold margin 5 ps as in the eight-user
rounds), the round read at 833 ps before its edits::

   Slack at ss   setup     93.7 ps, hold     27.9 ps
   Slack at ff   setup    269.5 ps, hold      4.2 ps

It added two hold buffers and rerouted four nets, 0.02% of the 10,451 cells,
with no setup repair needed::

   [INFO RSZ-0032] Inserted 2 hold buffers.
     added + moved       2  (0.02%, at most 3%)
     rerouted nets       4
     SLVT share       1.86%  (at most 28%)
   Non-default rule taken off 20 nets

Its detailed route went from 82 violations to 5 and then none, and the round
ended at +93.7 ps of setup at SS and +5.1 ps of hold at FF::

   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route left no violations (build/jishui_flm12_1200/reports/round_1_drc.rpt)
   Slack at ss   setup     93.7 ps, hold     30.5 ps
   Slack at ff   setup    269.5 ps, hold      5.1 ps

The excerpt is ``runs/excerpts/eco12_top_1_attempt4.txt``.

Sign-off of the round (run flm12_top_1200_signoff_1, without ``--record``,
``runs/excerpts/flm12_top_1200_signoff_1.txt``) passed every check but the
record, which failed since ``runs/signoff.csv`` had no row for this
configuration yet; the release run writes it. It read +93.7 ps of setup at
SS and +7.2 ps of hold at FF at 833 ps, 0.019% of the cells added or moved,
the frozen ports, logic, pins, outline and clock tree unchanged, and the
clk_core port skew at 29.1 ps against 41.65 ps::

   port_skew/func/SS/clk_core | 0.029124 ns (at most 0.04165), u_epoch.strobe_sample$_DFF_P_/CLK at 0.28, mean 0.3091; 0 of 36 port registers over
   SIGNOFF FAIL jishui_flm12_1200 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Flat timing of the derivative top with its four 1.2 GHz slices at 833 ps
(``make USERS_PER_SLICE=3 flat-timing-1200``, run flat12_timing_1200_1)
passed all 28 checks, with +25.6 ps of setup at SS and +7.2 ps of hold at FF
in both modes.
