route-4: the router's first two iterations on three placements
==============================================================

Three placements were judged by the detailed router's first two iterations rather than by
a whole route. Each trial read the tree stage's database, routed it globally at the
realistic reductions of commit eb1894d with three congestion iterations, the trunk rule
off and no repair, and ran ``detailed_route -droute_end_iter 1`` in the same session. The
scripts were scratch scripts outside the repository; the counts are the router's own
``DRT-0199`` lines, and route-3's are from its stage log.

==============================  ===========  ===========  ==============================
Placement                       Iteration 0  Iteration 1  Note
==============================  ===========  ===========  ==============================
place-5 (route-3, its own GRT)  53,412       20,244       12,167 in x 80-120, y 40-80 um
place-5, realistic reductions   56,266       21,697 (a)   stopped by the memory limit
place-6, padded, density 0.55   37,927       13,139 (a)   stopped at the trial's 90 min
place-7, and M5 at 10.8 um      37,748       5,575        695 in x 80-120, y 40-80 um
==============================  ===========  ===========  ==============================

(a) at 90% of the iteration, where it stopped. At the same point place-7 stood at 12,989, so
these runs do not separate the grid change from place-6's padding; only place-7's iteration
ran to its end.

Why the M5 straps
-----------------

Counted by the x position of their centre modulo 5.4 um (the M5 strap pitch), route-3's
2,140 final markers peak at 2.4 to 2.7 um, which is exactly where the core's M5 pairs lie
(2.16 um of die margin plus the 0.3 um offset)::

   x mod 5.4 (um)  0.0  0.3  0.6  0.9  1.2  1.5  1.8  2.1  2.4  2.7  3.0  3.3  3.6 ... 5.1
   markers          37   11   42   85  117  143  214  245  378  197  165  112  101 ...  23

Under each pair the rails' stacked vias from M2 to M5 stand at every row and cut M3 and M4.
In place-7's markers after iteration 1 the peak has nearly gone: by 0.9 um bins of x modulo
5.4 um, 849, 833, 1,160, 954, 798 and 981, against 2,444 to 5,114 in route-3's after its
iteration 1.

Where place-7's markers are
---------------------------

After iteration 1 they are spread: the densest 20 um squares (lower-left corner, um) are
(160, 60) with 312, (100, 60) 234, (180, 40) 210 and (160, 40) 204. By kind, 2,805 are
end-of-line keep-out on M2, 610 end-of-line spacing on M2, 304 spacing on M3 and 250 shorts
on M2. ``runs/congestion.png`` shows the global router's heat maps of place-5 and place-7
(all layers) and of place-7's M2 and M3; ``runs/route-3_markers.png`` shows route-3's
markers in its hot window.

The next judge is the chain itself: place-7 goes on through the global-route stage and the
router runs to the end (route-5).
