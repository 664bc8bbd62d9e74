place-4: the frozen RTL, placed
===============================

The full flow through detailed placement at full effort (``make THREADS=8 EFFORT=full``),
on the RTL of commit 7d8ce41, the RTL freeze, with the outline fixed at place-3's size. The
only RTL change from place-3 is the closing threshold (12 slots in place of 8).

From ``build/flow/reports/place_timing.rpt`` (placement estimate, ideal clocks)::

   group                slack (ps)  endpoint
   clk_in_to_reg              84.1  u_ingress.header_gate_reg/D
   clk_reg_to_reg             13.5  gen_queue[1].u_header_queue.gen_slot[1].offset[2]_reg/D
   clk_reg_to_out            182.3  fabric_header_ready

================================  ===============  ===============
Figure                            place-3          place-4
================================  ===============  ===============
WNS (ps)                          +10.0            +13.5
TNS (ns)                          0                0
Synthesized cells                 83,222           83,017
SLVT share                        11.3%            10.6%
Utilization, placed               45.4%            45.3%
Global placement (s)              1,311 (8 thr.)   1,192 (8 thr.)
================================  ===============  ===============

The two runs differ by a few picoseconds of slack and a few hundred cells, which is within
what a placement of a changed netlist moves.
