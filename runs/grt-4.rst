grt-4: global route of cts-5
============================

The global-route stage of ``make route THREADS=12 EFFORT=full`` on cts-5 (commit 51393f7),
with slew and capacitance repair added at this estimate (20% margin) and wider margins for
setup (10 ps) and hold (15 ps). The stage took 4,517 s, against 1,508 s for grt-3.

The router left no overflow on any layer or in any region of DR-11 (``grt_layers.rpt``,
``grt_overflow.rpt``)::

   M2              801639        368232           45.93%             0 /  0 /  0
   M3             1098053        437726           39.86%             0 /  0 /  0
   Total          5247776       1470757           28.03%             0 /  0 /  0
   congested grid cells: 0

The repairs at the global-route estimate, from the stage's log::

   [INFO RSZ-0034] Found 214 slew violations.
   [INFO RSZ-0038] Inserted 320 buffers in 206 nets.
   [INFO RSZ-0094] Found 109 endpoints with setup violations.   (from -48.8 ps)
   [INFO RSZ-0046] Found 4399 endpoints with hold violations.   (from -38.2 ps)
   [INFO RSZ-0032] Inserted 6310 hold buffers.

Timing at the estimate after repair (``grt_timing.rpt``)::

   clk_reg_to_reg       ss     setup         0.8  u_data_buffer.head_index[34]_reg/D
   clk_reg_to_reg       ff     hold         11.2  u_data_buffer.u_sram_1.write_data[48]_reg/D

Cell area with the macros is 17,537 um2 in 104,121 instances (17,316 in grt-3).

Why it took three times as long
-------------------------------

Hold repair ran for about an hour. A stack sample of the stage showed each hold buffer
followed by an incremental global route of the changed nets, whose overflow count walks
the whole grid (``FastRouteCore::getOverflow3D`` under ``EstimateParasitics::updateParasitics``).
Four times as many hold endpoints as grt-3 (4,399 against 1,778), at a margin of 15 ps
rather than 10, made that the bulk of the stage. Most of them were not misses at the
tree's placement estimate (+9.8 ps): the routed clock wires move arrivals by tens of
picoseconds. The worst before repair was ``gen_queue[7].u_header_queue.granted_header[41]_reg/SI``,
one of the registers at the keep-out's south-west corner whose leaf buffer sits on the
keep-out's east side.

The congestion picture (``runs/congestion.png``) shows the band under the keep-out at the
lower density that the new partial blockage gives it.

Next
----

* Repair hold at this estimate outside the incremental route and route the changed nets
  once afterwards, or leave more of it to the repair stage on the routed database.
* Keep the tree's leaf clusters on one side of the keep-out.
