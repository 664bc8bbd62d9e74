repair-6: the repair round with cell moves at its markers
=========================================================

A trial of the repair round on signoff-4's routed database (route-7, zero markers), at 6
threads in a build folder of its own, 4,173 s. The round's script was that of commit
b48246d less three parts added after it: the placement estimate under the extraction, the
buffers half way along nets left over the slew limit, and the new route of nets over changed
cells. Against signoff-4's round it copies a slow clock leaf's driver instead of buffering
below it, keeps one free site on each side of every cell that it adds or resizes, gives
the repair's own wire estimate M2's RC, has a setup margin of 15 ps, and after each router session that leaves markers moves the cells
beside them with two sites of padding (clock cells stay) and routes their nets and the
marker nets again, up to three times::

   repair: 665 nets changed or marked, 665 to route again, cells 263 added, 58 resized, 19 moved, 0 removed
   repair route: 665 nets, 34 markers, 1536 s
   repair_markers_1: 47 cells moved, 154 nets changed or marked, 154 to route again
   repair_markers_1 route: 154 nets, 1 markers, 967 s
   repair_markers_2: 1 cells moved, 3 nets changed or marked, 3 to route again
   repair_markers_2 route: 3 nets, 0 markers, 896 s

======================  ==========================  ==================================
Router iteration        First session (665 nets)    Marker passes (154 nets, 3 nets)
======================  ==========================  ==================================
0                       4,620                       1,277 and 6
1                       180                         46 and 0
8                       34                          1
======================  ==========================  ==================================

Six of the seven slow clock groups got a copy of their leaf driver at their centroid. The
seventh, the seven pins of ``clknet_3_7_0_gen_queue[6].u_header_queue.granted_clk``, are all
of that net's loads and got a buffer below it.

Of the 34 markers of the first session, 30 are M2 shorts between a net that the session
routed and one that it left alone, most at the pins of the new cells. A cell placed under an
untouched net's M2 wire can only reach its pins across that wire, which the session cannot
move, so padding alone does not clear them.

The round's own timing, and the timing on its routed result at the end:

===================================  ===========  ===========  ===========
                                     Before       After repair Routed
===================================  ===========  ===========  ===========
Setup at SS, ``clk`` (ps)            -89.3        +15.1        -3.3
Hold at FF, ``clk`` (ps)             -5.6         +5.0         -5.8
===================================  ===========  ===========  ===========

The 18 ps lost on setup between the repair and its routed result come partly from the wire-
load model that the repair gives the nets it makes (EST-0027: no estimated parasitics), so
its own figure was optimistic. The hold miss after routing lies at
``gen_queue[6].u_header_queue.granted_header[11]``, behind the buffer below
``granted_clk``.

Fixes that followed, in commit b48246d: the extraction is read over a placement estimate
with M2's RC, so that new nets get an estimate rather than the wire-load model; a net that the repair leaves over the slew
limit gets a buffer half way along it (in a trial on the same database this left no pin over
the limit, against 11 with the platform's mean RC and 3 with M2's RC alone); and the nets
whose M1 or M2 wires cross a new, resized or moved cell are routed again with the changed
nets. Those three were not run in a whole round before signoff-5.

Not run: the finish stage and sign-off on this database.
