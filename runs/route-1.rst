route-1: detailed routing of grt-3, stopped
===========================================

The detailed-route stage (``make THREADS=8 EFFORT=full signoff``, which runs the stages to
GDS) on the global-route database of grt-3, with the router's default of 64 iterations. It
was stopped after its 14th iteration, 2 h 40 min in, because the iterations had slowed to 15
to 20 minutes each while the markers fell by about a tenth an iteration. Nothing was written.

==========  ========  =============     ==========  ========  =============
Iteration   Markers   Elapsed (min)     Iteration   Markers   Elapsed (min)
==========  ========  =============     ==========  ========  =============
0           51,785    19.8              7           737       3.2
1           20,422    18.8              8           468       4.4
2           19,512    15.8              9           413       7.0
3           5,122     10.9              10          323       8.4
4           2,648     5.3               11          211       10.5
5           1,652     4.8               12          184       18.9
6           1,051     3.1               13          166       14.7
==========  ========  =============     ==========  ========  =============

The router used about two cores of eight in the late iterations (cpu time 33 min against
14.7 min elapsed in iteration 13). What was left after iteration 13, by kind and layer::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      3      0      2      0      0
   EOL                  6      0      1      0      1      0      1      0
   Metal Spacing        2      0     16      0      3      0      1      3
   Rect Only            0      0      0      0      0      0     45      0
   Short               23      1      8      0      6      0      1      0
   eolKeepOut          30      0      4      0      6      0      3      0

Most early markers were end-of-line keep-outs, shorts and end-of-line spacing on M2
(6,372, 1,751 and 1,564 after iteration 2), so M2 is the crowded layer. The 45 rectangle-only
markers on M5 fell slowly, from 237 after iteration 1. Their places were not read, because
the stage writes its DRC report only at the end; it now writes one each iteration.

Next: the stage may stop the router early and keep the markers for repair. A route of the
same database stopped after seven iterations follows as route-2. For the next pass, a larger
M2 and M3 track reduction at global route should move wires off M2, and the rectangle-only
markers on M5 are to be located against the clock trunks, which carry the double-width rule
there.
