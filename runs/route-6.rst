route-6: detailed routing of grt-8, in signoff-3
================================================

The route stage of signoff-3 (commit 423205a, ``make signoff THREADS=8`` from an empty
build), on the global route of cts-9 (grt-8). It took 5,140 s at 8 threads, against
route-5's 5,549 s. Its markers by iteration, from the stage's log::

   iteration  0  34,972   (route-5: 34,905)
   iteration  1   5,629   (route-5:  5,371)
   iteration  2   4,445
   iteration  3     185
   iteration  4       8
   iteration 17       4
   iteration 25       2   to the router's last iteration
   detailed route: 5099 s, 2 markers

The two left are shorts with the keep-out's obstruction on nets that the global route took
straight across it (``route_drc.rpt``)::

   violation type: Short
     srcs: obstruction: ... net:net4337
     bbox = (120.1500, 91.6740) - (144.1500, 91.6920) on Layer M2
   violation type: Short
     srcs: obstruction: ... net:net6433
     bbox = (120.1500, 93.2160) - (144.1500, 93.2400) on Layer M4

grt-8 leaves 26 nets with guides in the keep-out, and the router found a way round for all
but these two. The repair round that follows takes both nets round the keep-out (repair-4).
The route stage itself does not yet end at zero markers, since the cut and ring of guides
are not yet applied in the global-route stage.
