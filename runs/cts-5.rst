cts-5: the clock tree of place-5
================================

The clock-tree stage of ``make route THREADS=12 EFFORT=full`` on place-5, with the changes of
cts-4 (bank clock gates sized to ``ICGx4`` in SLVT, clusters of 30 registers within 40 um),
the trunk rule at double spacing and single width, and the macro lead target raised from 80
to 90 ps at SS (route-2 kept only 42.1 ps at FF on the routed wires).

The first try stopped: the pair ``north_0`` leads by 70.9 ps at SS on the earliest tap there
is, the root net, under the floor of 72 ps. The floor is now 70 ps, and the second try passed
(633 s). ``north_0`` and ``north_1`` stay on the root net at 72.5 and 87.2 ps of lead at SS;
every other pair reaches 90 ps (``cts_macro_taps.rpt``).

From the stage's reports::

   clk: 1299 tree buffers
   ring_clk: 22 tree buffers
   trunk nets with double spacing: 80
   [INFO RSZ-0046] Found 5900 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8292 hold buffers.
   clk_reg_to_reg       ss     setup         3.6  u_ingress.header_gate_reg/D
   clk_reg_to_reg       ff     hold          9.8  gen_queue[4].u_header_queue.gen_slot[1].header[15]_reg/SI

From ``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement estimate, one corner a
session)::

   FAIL clk insertion ss: latest 362.4 ps, mean 336.1 ps (limit 300)
   FAIL clk skew ss: 63.1 ps from 299.3 to 362.4 ps (limit 40)
   PASS ring_clk skew ss: 19.8 ps from 128.6 to 148.5 ps (limit 40)
   FAIL clk skew ff: 43.0 ps from 206.3 to 249.3 ps (limit 40)
   FAIL macro offset ff gen_queue[0].u_header_queue.u_sram.u_macro/rclk: 44.4 ps ahead of 19 launching registers (at least 45)
   FAIL macro offset ff gen_queue[0].u_header_queue.u_sram.u_macro/wclk: 42.7 ps ahead of 148 launching registers (at least 45)
   FAIL macro offset ff gen_queue[1].u_header_queue.u_sram.u_macro/wclk: 43.1 ps ahead of 148 launching registers (at least 45)

The two north-west pairs, far from the clock port on the south edge, cannot be tapped any
earlier, and the leads that the tree gives them at SS shrink to under 45 ps at FF. A faster
branch for them (no tap buffer on the root net, or a larger pair buffer) is the next change
to try. The skew at SS is 9 ps worse than cts-4's on place-4.
