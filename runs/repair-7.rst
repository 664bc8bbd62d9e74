repair-7: guides cut clear of the keep-out for a marker's net
=============================================================

A trial of one marker pass on signoff-5's repair-round database, whose router leaves one
marker, an M4 spacing between ``net25348`` and the keep-out's obstruction at (120.12, 99.23)
um (signoff-5). At 6 threads in a build folder of its own, with the round's script of commit
a3bc541 and the change below, run by a short driver that runs the round's marker step once
and then ``flow/reroute.tcl`` as the round does.

The global router had taken the net down M5 in the gcell column at x 119.70 to 120.27 um,
which straddles the keep-out's west edge at 120.15 um. The detour round the keep-out cuts
only guides that lie more than half inside it, so this one stayed, and signoff-5's three
marker passes routed the net again in the same guides, each to the same marker.

The change: a net that a marker at the keep-out names loses every guide that reaches into
the keep-out, the pieces left outside keep 0.1 um from its edge, and the net gets the ring of
guides round the keep-out::

   nets in markers at the keep-out: net25348
   repair_markers_1: guides of 1 nets taken round the keep-out
   repair_markers_1: 0 cells moved, 1 nets changed, marked or over moved cells, 1 to route again
   repair_markers_1 route: 1 nets, 0 markers, 859 s

The router counted 76, 1, 1 and 0 markers in its iterations. The change is in the commit
that follows this record, in ``flow/incremental.tcl`` and ``flow/route_repair.tcl``.

Not run: the timing, finish stage and sign-off on this database, and a whole run with the
change. It also changes the route stage's script, so the next whole run routes again.
