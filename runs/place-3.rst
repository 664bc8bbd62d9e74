place-3: the header gate for first headers, placed
==================================================

The full flow through detailed placement at full effort (``make THREADS=8 EFFORT=full place``),
on the RTL of commit aa1aa4c, which adds the header gate at ingress and the arrival order of
new queues in the grant stage.

Results at SS after placement
-----------------------------

Placement estimate of parasitics, ideal clocks, 5% OCV, 28 ps setup uncertainty, from
``build/flow/reports/place_timing.rpt``::

   group                slack (ps)  endpoint
   clk_in_to_reg             132.5  u_ingress.header_gate_reg/D
   clk_reg_to_reg             10.0  gen_queue[1].u_header_queue.gen_slot[1].offset[3]_reg/D
   clk_reg_to_out            181.5  fabric_core_ready
   ring_clk_in_to_reg       1075.2  u_ring_reset.stages[0]_reg/RESETN
   ring_clk_reg_to_reg      9305.7  u_ring_stop.u_config_crossing.held_data[41]_reg/D
   ring_clk_reg_to_out      5625.7  ring_out_valid

The worst path is still the grant loop into a header queue's slot offset, now from
``u_grant_arbiter.reload_reg`` (1,115 ps of arrival against 1,125 ps required). It keeps 16 ps
less than in place-2. The cause was not traced cell by cell. The header gate's own worst path
starts at the ``fabric_header`` pins and keeps 132.5 ps.

================================  ===============  ===============
Figure                            place-2          place-3
================================  ===============  ===============
WNS (ps)                          +25.9            +10.0
TNS (ns)                          0                0
Synthesized cells                 82,073           83,222
Flops                             13,163           13,274
SLVT share                        10.1%            11.3%
Core (um)                         213.41 x 164.16  214.54 x 164.16
Utilization, placed               45.0%            45.4%
Global placement (s)              1,400 (8 thr.)   1,311 (8 thr.)
================================  ===============  ===============

The keep-out lies at (120.15, 87.65) to (144.15, 111.65) and the macro rows run from
x = 36.88 to 163.89 um. This is the database that the clock tree, routing and sign-off of
the first full pass start from.
