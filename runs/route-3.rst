route-3: detailed routing of grt-4, bounded at iteration 7
===========================================================

The detailed-route stage on grt-4 (``make route THREADS=12 EFFORT=full``). A first try ran
without a bound and was stopped during iteration 8; the marker counts after each iteration
were, from the stage's log::

   [INFO DRT-0199]   Number of violations = 53412.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 20244.
   [INFO DRT-0199]   Number of violations = 20588.
   [INFO DRT-0199]   Number of violations = 6892.
   ...
   [INFO DRT-0199]   Number of violations = 3314.     (iteration 5)
   [INFO DRT-0199]   Number of violations = 2634.
   [INFO DRT-0199]   Number of violations = 2140.     (iteration 7)

Iterations 0 to 3 took 8 to 13 minutes each at 12 threads. At about a fifth fewer markers
an iteration, the run would not have closed within the session, so the stage now stops the
router after iteration 7 as a committed setting (commit 5700e18) and keeps the markers for
the repair stage and sign-off. The second try repeated the same counts.

Where the markers are
---------------------

From ``route_drc.rpt-7.rpt``, counted in 20 um squares (lower-left corner, um)::

   (100, 40) 1300
   (100, 60)  503
   (80, 40)   249
   (100, 20)   48
   (80, 60)    34

2,086 of the 2,140 markers lie at x 80 to 120 um, y 40 to 80 um: west of the new 45% band
blockage (x 120 to 160 um), which the placer kept at about 20% density and whose cells it
moved west. By kind, the largest are end-of-line keep-out on M2 (549), M4 (221) and M3 (213),
and shorts on M2 (332) and M3 (123). No marker is of the rectangle-only kind that the
double-width trunk rule gave in route-2.

The cells in x 80 to 120 um, y 40 to 80 um (``5_1_grt.odb``) are mostly the alignment
shifter's flattened multiplexers: 1,341 ``AO32x1``, 833 ``AO22x1``, 639 ``AO221x1``, 630
``NOR2x1`` and 536 ``AO21x1`` among 6,594 cells. Their 10 um squares hold 44 to 60% of
cell area and about 2,700 pins per 100 um2, no more than the middle band north of them,
which routed clean; the difference is the traffic through the band, between the
data-buffer row and the shifter's east end.

Next
----

* Spread the shifter's cells rather than move them: a lower placement density target
  than 0.60 for the whole block (the placed utilization is 45%), judged by this count at
  iteration 7 and by the global router's use of M2 to M4 in the band.
* Drop the band blockage if the lower target alone clears the band.
