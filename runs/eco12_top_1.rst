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
own route stage had ended with none. Sign-off's DRC of the base ran on a
sample of windows, and its routing check passed. Whether the base already
holds these spacing faults, which the router then sees afresh after the
round's pin-access step, or the round's own steps cause them, was not traced:
the attempt was stopped at the end of the session, before its sign-off run.
The excerpt is ``runs/excerpts/eco12_top_1.txt``.

3. Port skew at 833 ps
----------------------

The frozen clock tree keeps the base's clock arrivals, and the base's worst
clk_core port register, the first register of the top's core chain, sits
42.5 ps after the mean at SS (flm12_top_signoff_2). Sign-off's bar for a
port register is 5% of the period, 43.4 ps at 868 ps but 41.65 ps at
833 ps, so no ECO round can meet it. The cause and the fix lie in the base:
the chain ends in the south of the 297 um spine, where the register tree
arrives latest, and either the chain ends or the tree's south branch must
move before netlist freeze. The miss stands in ``signoff/pending``.
