route-5: detailed routing of grt-7, uncapped
============================================

The route stage of the chain on grt-7 (``make route THREADS=8 EFFORT=full``, commit
018c63d), the first route of the padded datapath on the new grid, with the router no longer
stopped early. Its marker counts, from the stage's log::

   iteration  0  34,905   (route-3: 53,412)
   iteration  1   5,371   (route-3: 20,244)
   iteration  2   3,951
   iteration  3     168
   iteration  4      15
   iteration  6       6
   iteration  8       4
   later              3   to the router's last iteration

The first three iterations took 14, 15 and 9 minutes at 8 threads, the later ones seconds to
5 minutes each. The stage ended after 5,549 s (5,488 s in the router) with 3 markers, every
signal net wired and no antenna violation. route-3 had stood at 2,140 after iteration 7.

The four markers of iteration 8 were all at the keep-out (``route_drc.rpt-15.rpt``)::

   violation type: Short
     srcs: obstruction: ... net:net4315
     bbox = (120.1500, 91.2060) - (144.1500, 91.2240) on Layer M2
   violation type: Short ... net:net4365  (120.1500, 103.3200) - (144.1500, 103.3380) on Layer M2
   violation type: Short ... net:net4372  (120.1500, 107.3700) - (144.1500, 107.3880) on Layer M2
   violation type: Metal Spacing ... net:net19823  (120.0830, 92.9760) - (120.1500, 93.0000) on Layer M4

Three nets run on M2 straight across the keep-out's 24 um, through its routing
obstruction, and one M4 wire touches its west side. The global router left these routes
through the blockage among the overflow that grt-7 keeps (it routes with congestion
allowed), and the detailed router cannot leave its guides, so no later iteration mends
them. The fix is at global routing: no overflow, or these nets' guides made again around
the keep-out before the router runs.

The router mended the short of ``net4315`` in a later iteration. The shorts of ``net4365``
and ``net4372`` across the keep-out on M2 and the M4 spacing of ``net19823`` at its west
side remain in the final report (``route_drc.rpt``, ``route_markers.txt``: 3). The repair
round's router, finish and sign-off that follow have not run to their end on this database.

Timing on the extracted wires
-----------------------------

The repair round was started on this database by hand (``flow/route_repair.tcl``, 8
threads) near the end of the session. Its extraction and timing report came out before the
session ended; its router did not finish. Before any repair (``repair_in_timing.rpt``)::

   clk_reg_to_reg       ss     setup      -115.8  u_flit_assembler.gen_ring[3].content[275]_reg/D
   clk_reg_to_reg       ff     hold         -8.2  enqueue_header[51]_reg/SI
   worst slack max -115.76
   tns max -24042.15

The round then found 53 slew violations (43 buffers), 535 setup endpoints (35 cells resized)
and 66 hold endpoints (66 buffers), 288 nets to route again in all; its result on setup was
not read before the session ended. The setup loss follows grt-7's (-86.5 ps at the global-route estimate after its second
route) on the same assembler ring inputs. The slew report also shows the shifter's gated
clock spread with its cells: register clock pins of ``u_alignment_shifter`` at 437 to 461 ps
against 320, on leaf nets of ``u_alignment_shifter.stage_clk`` whose sinks lie from x 58 to
200 um (the round's clock-pin step split them into groups at (58.6, 78.8), (91.1, 95.0),
(146.9, 95.6) and (199.6, 97.5) um among others). The tree stage must cluster that branch
by place now that the padded datapath covers most of the die's south half, and setup on the
ring inputs needs the first global route's wires kept through the repairs.

