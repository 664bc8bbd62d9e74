route-2: detailed routing of grt-3, stopped after eight iterations
==================================================================

The detailed-route stage run alone on the global-route database of grt-3
(``ROUTE_END_ITERATION=7``, 14 threads), so that the first full pass reaches GDS and the
sign-off run within the session. The router stopped after iterations 0 to 7, in 3,252 s,
and the stage kept the database with its markers::

   [INFO DRT-0199]   Number of violations = 737.
   detailed route: 3252 s, 737 markers
   [INFO ANT-0002] Found 0 net violations.
   route: every signal net wired

The markers by kind and layer after the last iteration::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0     31      0      7      0      0
   EOL                 42      0     20      0     10      0      3      0
   Metal Spacing       20      0     52      0      8      0      3      4
   Rect Only            0      0      0      0      0      0     60      0
   Short              109      7     49      0     24      0      1      3
   eolKeepOut         147      0     65      0     63      0      9      0

Where they are
--------------

The stage now writes a DRC report after each iteration. Of the 737 markers in
``route_drc.rpt``, 682 lie in one block from x = 120 to 160 um and y = 40 to 80 um: the
middle band between the top of the south macro row (y = 35.8 um) and the keep-out (from
y = 87.6 um), under the keep-out and east of it. That is the column that overflowed in
grt-1 at a flat track reduction. In grt-3 the per-layer reductions hide it from the global
router, but the detailed router cannot fit the wires there. The 60 rectangle-only markers
on M5 lie on the clock nets that keep the double width and spacing rule (``clk``,
``clknet_0_clk``, ``ring_clk`` and the first levels of its tree, and one other net), and on
no other net. Why the rule's M5 wires break it was not read further.

Next
----

* Lower the placement density in the block south of the keep-out, with a partial blockage
  like those over the channels, and judge it by the global router's use of M2 to M4 there,
  since its overflow figure already reads zero.
* Keep the trunk rule's spacing but not its width on M5, or hold the trunk nets to M6 and M7.
* Route without an early stop once the markers fall to a few tens in eight iterations, and
  repair what remains with a scripted stage on the routed database.

The finish stage, GDS and the sign-off run follow from this database.
