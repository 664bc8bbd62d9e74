repair-1: the repair stage on route-3, stopped in its router
============================================================

The new stage ``flow/route_repair.tcl`` (``5_3_repair.odb``) as the first step of
``make signoff THREADS=12 EFFORT=full`` on route-3 (commit 5700e18). It extracts the routed
wires in a session of its own, repairs on them, and routes the changed nets again.

On the extracted wires of route-3, before any repair (``repair_in_timing.rpt``)::

   clk_reg_to_reg       ss     setup        -1.5  u_data_buffer.head_index[34]_reg/D
   clk_in_to_reg        ff     hold          3.4  u_credit_tracker.returned[28]_reg/D
   clk_reg_to_reg       ff     hold          7.8  u_grant_arbiter.arrived_before[4]_reg/SI

That is 25 ps of setup and 18 ps of hold better than route-2 read on its own wires
(-26.8 and -14.4 ps in signoff-1), from the slew repair and the wider margins at global
route. The repairs, from the stage's log::

   clock-pin slew: 12 pins of clknet_3_1__leaf_gen_queue[7].u_header_queue.granted_clk to a buffer at (117.9, 91.5)
   clock-pin slew: 6 pins of clknet_leaf_5_u_alignment_shifter.stage_clk to a buffer at (171.2, 85.0)
   clock-pin slew: 15 pins of clknet_leaf_14_u_flit_assembler.gen_ring[2].ring_clk to a buffer at (171.6, 21.0)
   [INFO RSZ-0034] Found 111 slew violations.
   [INFO RSZ-0038] Inserted 102 buffers in 111 nets.
   [INFO RSZ-0094] Found 13 endpoints with setup violations.    (one cell swapped to a faster Vt, +7.3 ps)
   [INFO RSZ-0032] Inserted 1 hold buffers.                      (+6.8 ps)
   repair: 98363 cells locked, 5864 others
   repair: 219 nets to route again

The 111 slew violations are counted with the stage's 10% margin. The router then assigned
tracks for every net of the design (454,819 vertical wires), not only for the 219, and
stood at 92,359 violations 90% through its iteration 0 after 12 minutes. At that pace its
three iterations would have taken most of an hour and left more markers than route-3's
2,140, so the stage was stopped, and the final stage now starts from route-3 again
(commit 4111b2c). A trial of the same script on route-2's database, with the router left
out, had likewise found 3,727 nets without wires after the incremental global route,
against 673 that the repair changed.

Next
----

* Find why the router redoes the whole design: whether the incremental global route
  drops wires of nets that it reroutes, or the router takes the markers that route-3 left
  as a reason to redo every net. A clean route is the first thing to try it on.
* Until then, the repair that the stage made (slew, the 33 clock pins, one setup endpoint)
  is left to the global-route stage and to the next routing pass.
