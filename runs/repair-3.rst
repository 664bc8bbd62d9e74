repair-3: the repair round as it now stands, on route-3
=======================================================

The repair stage at commit 779a294 on the same copy of route-3's routed database as
repair-2, as ``make -o build/flow/5_2_route.odb route-repair THREADS=4``. Since repair-2 the
clock-pin step groups the slow pins of a leaf within 20 um, the repair, the route and the
timing run in three sessions, and every net that the global route leaves without wires is
routed again. The stage took 3,321 s at 4 threads.

From the stage's log and ``repair_round.rpt``::

   clock-pin slew: 12 pins of clknet_3_1__leaf_gen_queue[7].u_header_queue.granted_clk to a buffer at (117.9, 91.5)
   clock-pin slew: 1 pins of clknet_leaf_5_u_alignment_shifter.stage_clk to a buffer at (112.3, 77.2)
   clock-pin slew: 5 pins of clknet_leaf_5_u_alignment_shifter.stage_clk to a buffer at (183.0, 86.6)
   clock-pin slew: 15 pins of clknet_leaf_14_u_flit_assembler.gen_ring[2].ring_clk to a buffer at (171.6, 21.0)
   [INFO RSZ-0038] Inserted 102 buffers in 111 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   repair: 220 changed nets and 0 more without wires after the global route
   repair: 220 nets changed, 220 to route again, cells 107 added, 5 resized, 2 moved, 0 removed
   [INFO DRT-0184] Done with 7852 vertical wires in 8 frboxes and 6234 horizontal wires in 6 frboxes.
   repair route: 220 nets, 5791 markers, 2395 s
   round: 3320 s

The leaf that repair-2 served with one buffer between pins 59 um apart now has two, and
the hold miss is gone. The router's session peaked at 16.9 GB.

==============================================  ===================  ===================
Figure, on the extracted wires                  repair-2             repair-3
==============================================  ===================  ===================
Setup, SS (ps)                                  +2.4                 +5.1
Hold, FF (ps)                                   -48.2                +2.5
Pins over the slew limit at SS, worst (ps)      170, 732             137, 675
Nets changed, routed again                      219, 219             220, 220
Cells added, resized, moved                     106, 5, 2            107, 5, 2
Router markers (in the hot spot)                5,854 (5,024)        5,791 (4,911)
Stage time at 4 threads                         3,006 s              3,321 s
==============================================  ===================  ===================

The figures are the flow's own. The slews and markers are those of route-3's hot spot at
x 80 to 120 um, y 40 to 80 um, where most of the slew buffers go.

Not run or not checked
----------------------

* The finish stage from this database, and sign-off on it.
* The clock-pin slew at TT at the buffered registers, which sign-off reads and the flow
  does not.
