repair-2: the repair round on route-3, rerouting only what it changed
=====================================================================

The rewritten repair stage (``flow/route_repair.tcl`` with ``flow/incremental.tcl``, commit
bda0f83) on a copy of route-3's routed database, as
``make -o build/flow/5_2_route.odb route-repair THREADS=4``. It took 3,006 s at 4 threads,
extraction and timing reports on both sides included.

Why repair-1 rerouted the whole design
--------------------------------------

We took repair-1's stage apart on route-3 and counted, after each command, the signal nets
with wires and those with guides (100,122 of each at the start).

* The repair itself (the clock-pin buffers, ``repair_design``, ``repair_timing``) and the
  legalization with unchanged cells locked leave every wire in place. No locked cell moved.
* ``global_route -end_incremental`` then took the wires of 2,588 nets, 2,369 of which the
  repair had not changed. Opened before the repair, the incremental global route reroutes
  every net that changes while it is open, and the repair changes and restores many nets
  while it tries its moves. A net that it routes again loses its wire.
* The database keeps the guides of every net, and the incremental route writes more. The
  router routes every net that has guides, wired or not. With 974,120 guides it assigned
  tracks to the whole design (454,819 vertical wires) and stood at 92,359 violations.
* With the guides of all but 200 nets taken off, the router's track assignment covered
  702 vertical and 471 horizontal wires, and the other nets' wires stayed, apart from a
  few that it moved while it mended markers.
* An incremental route opened after the changes reroutes a net only when one of its pins
  is connected again while it is open. Destroying a wire or clearing guides does not mark
  a net, and a net made before it opened gets no guides at all.

The fix
-------

The round now repairs with no incremental global route open, legalizes with the unchanged
cells locked, takes the wires off the nets whose pins changed or moved, opens the
incremental route and marks exactly those nets (a net made by the repair is made again
inside it), and checks that the nets without wires are exactly the changed ones. The
guides of every other net are set aside while the router runs and put back afterwards.
The router stops after iteration 1, because each iteration reads the whole die, about
10 minutes at 4 threads here, whatever the change.

From the stage's log::

   clock-pin slew buffers: 3
   [INFO RSZ-0038] Inserted 102 buffers in 111 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   legalization: 98363 cells locked
   repair: 219 nets to route, 1002046 guides of the others set aside
   [INFO DRT-0157] Number of guides:     28047
   [INFO DRT-0184] Done with 7912 vertical wires in 8 frboxes and 6279 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 14601.
   [INFO DRT-0199]   Number of violations = 5854.
   round: 219 nets rerouted, cells 106 added, 5 resized, 2 moved, 0 removed, 5854 markers, route 2150 s, round 2657 s

=======================================  ===========================  =====================
Figure                                   repair-1                     repair-2
=======================================  ===========================  =====================
Nets changed by the repair               219                          219
Nets without wires before the router     2,588 (3,727 on route-2)     219
Guides read by the router                974,120                      28,047
Track assignment, vertical wires         454,819                      7,912
Pin access                               3 min 21 s at 12 threads     9 min 45 s at 4
Iteration 0                              13 min 16 s, 122,284         13 min 2 s, 14,601
                                         violations                   violations
Iteration 1                              stopped                      12 min 43 s, 5,854
Whole stage                              stopped                      3,006 s at 4 threads
=======================================  ===========================  =====================

Timing and markers
------------------

On the extracted wires before and after the round (``repair_in_timing.rpt``,
``repair_timing.rpt``), with the flow's own slew count::

   before  clk_reg_to_reg  ss  setup   -1.5  u_data_buffer.head_index[34]_reg/D
   after   clk_reg_to_reg  ss  setup   +2.4  u_flit_assembler.gen_ring[2].content[7]_reg/D
   before  clk_reg_to_reg  ff  hold    +7.8  u_grant_arbiter.arrived_before[4]_reg/SI
   after   clk_reg_to_reg  ff  hold   -48.2  u_alignment_shifter.header_word[5]_reg/SI
   before  309 pins over the slew limit at SS, worst 377 ps
   after   170 pins over the slew limit at SS, worst 732 ps

* The hold miss comes from the clock-pin step. It put one buffer at the centroid of six
  slow pins of a leaf net, five at x 181 to 184 um and one at x 112 um, so the wire to the
  last read 141 ps of slew and 46.9 ps of delay at FF. The step now groups a leaf's pins
  within 20 um and buffers each group (commit 6fe7c68). That version has not been run.
* 5,024 of the 5,854 markers lie in route-3's hot spot at x 80 to 120 um, y 40 to 80 um
  (2,086 there before), where most of the slew buffers went, and 830 elsewhere (54 before).
  The worst slews after the round are on nets rerouted there, which the extraction reads
  through the router's shorts. The round's result is only as good as the route it starts
  from, and route-3's hot spot does not route.

The stage is now in the chain to the final database (commit 6fe7c68): ``6_final.odb`` is
made from ``5_3_repair.odb``.

Not run or not checked
----------------------

* The grouped clock-pin step, and the finish stage from this round's database.
* The round as it now runs, in three sessions (repair, route, timing) with every net
  that the global route leaves without wires routed again; it first ran in eco-1.
* Sign-off on the round's result.
* A round on a clean route, which is where its markers and slews can be judged.
