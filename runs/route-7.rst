route-7: detailed routing with the guides taken round the keep-out, in signoff-4
================================================================================

The route stage of signoff-4 (commit 72844e3, ``make signoff THREADS=8`` from an empty
build). The stages before it were equal to those of signoff-3: the clock tree stage read
+0.9 ps of setup and +9.9 ps of hold, and the leaf split made the same six splits and twelve
copies as cts-9. The global route read -86.0 ps of setup and -5.8 ps of hold at FF on its
estimate, as grt-8 did.

Cause and fix
-------------

route-6 ended with two markers, shorts of M2 and M4 wires with the keep-out's obstruction on
nets that the global route had drawn straight across it. The router cannot leave a net's
guides, so such a net keeps its marker however long the router runs. The route stage now
cuts every guide that reaches into the keep-out at its edge and gives the net a ring of
guides just outside it on M2 to M7 (``detour_keepout_guides`` in ``flow/incremental.tcl``,
as the repair round already did in repair-4), before the router starts::

   guides of 40 nets taken round the keep-out

The count is larger than grt-8's 26, because a guide is cut once it reaches more than half a
gcell into the keep-out in both directions, while grt-8 counted guides that lay inside it.

Result
------

===================  ===================  ===================
Router iteration     route-6              route-7
===================  ===================  ===================
0                    34,972               31,190
1                    5,629                5,925
2                    4,445                3,893
3                    185                  132
4                    8                    8
end                  2 (iteration 25)     0 (iteration 5)
Stage time           5,140 s              2,987 s
===================  ===================  ===================

From the stage's log::

   [INFO DRT-0267] cpu time = 05:23:34, elapsed time = 00:44:07, memory = 17205.91 (MB), peak = 19612.72 (MB)
   detailed route: 2904 s, 0 markers

The routed wire is 1,072,735 um with 1,250,632 vias, most of it on M3 (317,752 um) and M4
(256,955 um). The route stage now ends at zero markers, and the two thousand seconds that
route-6 spent on its last two markers are gone.
