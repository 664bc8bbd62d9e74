repair-5: moving the cells at the repair round's markers
========================================================

A trial on signoff-4's repair-round database before its finish stage (the 28 markers that the
round's router leaves after iteration 8), at 8 threads in a build folder of its own, at
commit c14fc90. It tests the next fix for the round: the router alone did not clear these
markers, so the cells beside them are moved before the nets are routed again.

The trial's script, run once by hand and not part of the flow, took the nets named in the
markers, the cells on those nets within 1.5 um of a marker, gave those cells a padding of two
sites on each side, and legalized them with every other cell locked. The nets whose pins
moved, and the marker nets, were then routed globally as the round does (``prepare_route``),
and ``flow/reroute.tcl`` routed them with its router stopped after iteration 8::

   marker nets: 49
   markers: 28
   cells at the markers: 98
   cells moved: 60
   trial: 177 nets changed or marked, 177 to route again
   trial route: 177 nets, 11 markers, 1310 s

=================  =========================  =========================
Router iteration   signoff-4's round          repair-5
=================  =========================  =========================
0                  5,943 (722 nets)           984 (177 nets)
3                  39                         16
8                  28                         11
=================  =========================  =========================

The 11 left are 7 shorts and 4 end-of-line markers on M4 between ``_012225_`` and
``net5235``. One short is with a leaf net of the data buffer's write clock. The 98 cells
also included a clock buffer of the header compressor's context clock and registers such as
``u_header_compressor.context_address[255]``, so the trial changed clock wiring as well. A
fix in the flow must leave clock cells in place.

Not run
-------

A second move on the 11, the timing after the move, and the finish stage. The fix is not in
the flow: it needs the clock cells left out, a limit on the passes, and a whole run.
