cts-3: clock tree of the frozen RTL
===================================

The clock-tree stage (``make THREADS=8 EFFORT=full``, 691 s) on the placed database of
place-4, with the tap buffer for each macro pair of commit 65c5f96. The macro pairs settled
in two rounds::

   macro taps, round 1: 8 pairs moved up, least lead 57.9 ps
   macro taps, round 2: 0 pairs moved up, least lead 83.0 ps

After timing repair at SS and FF (``cts_timing.rpt`` and ``cts_slack.rpt``, placement
estimate, propagated clocks)::

   worst slack max 0.30
   worst slack min 9.67
   clk_in_to_reg        ss     setup         6.0  u_ingress.header_gate_reg/D
   clk_reg_to_reg       ss     setup         0.3  u_ingress.header_gate_reg/D
   clk_reg_to_reg       ff     hold          9.7  u_credit_tracker.returned[61]_reg/SI

The header gate's register is now the setup endpoint with the least slack, both from the
``fabric_header`` pins (budget 530 ps from the mean clock arrival) and from registers. The
tree has 1,439 buffers on ``clk`` and 31 on ``ring_clk``, and hold repair inserted 10,335
buffers. Cell area with the macros is 17,145 um2.

From ``scripts/clock_report.tcl`` on this ``4_cts.odb`` (placement estimate), one corner a
session::

   FAIL clk insertion ss: latest 374.4 ps, mean 344.3 ps (limit 300)
   FAIL clk skew ss: 58.2 ps from 316.2 to 374.4 ps (limit 40)
   PASS clk insertion ff: latest 263.7 ps, mean 229.9 ps (limit 300)
   FAIL clk skew ff: 59.5 ps from 204.2 to 263.7 ps (limit 40)

Every macro clock pin leads its launching registers by 54.6 ps or more at FF (at least 45).
