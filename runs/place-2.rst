place-2: the restructured grant loop, placed
============================================

The full flow through detailed placement at full effort (``make THREADS=8 place``), on the RTL
of commit 804cd2d. Between place-1 and this run the grant stage was rebuilt so that every
input of the loop is a register, and the three review-case ports were added.

What changed in the RTL
-----------------------

* Queue eligibility, the credit lookahead (a credit left next cycle, with and without this
  cycle's grant) and the scan order are registered, and the cycle's own grant selects between
  precomputed values instead of feeding a second pass of logic.
* The header queues give their head attributes (valid, data, long form) from registers.
* The fabric ready outputs, ``fabric_core_ready`` and ``credit_ready`` come from their own gate
  flops rather than from the core reset tree.

Results at SS after placement
-----------------------------

Placement estimate of parasitics, ideal clocks, 5% OCV, 28 ps setup uncertainty, from
``build/flow/reports/place_timing.rpt``::

   group                slack (ps)  endpoint
   clk_in_to_reg             156.0  u_ingress.data_spare[429]_reg/D
   clk_reg_to_reg             25.9  gen_queue[0].u_header_queue.gen_slot[0].offset[2]_reg/D
   clk_reg_to_out            162.4  fabric_core_ready
   ring_clk_in_to_reg       1078.3  u_ring_reset.stages[0]_reg/RESETN
   ring_clk_reg_to_reg      9243.4  u_ring_stop.read_value[0]_reg/D
   ring_clk_reg_to_out      5623.4  ring_out_valid

The worst path now runs from ``u_grant_arbiter.cursor[2]_reg`` to a header queue's slot
offset through 37 cells (1,099 ps of arrival against 1,125 ps required), where place-1 had 97.

================================  ===============  ===============
Figure                            place-1          place-2
================================  ===============  ===============
WNS (ps)                          -983.3           +25.9
TNS (ns)                          -1,866           0
Synthesized cells                 91,476           82,073
Flops                             13,803           13,163
SLVT share                        11.4%            10.1%
Core (um)                         219.94 x 168.48  213.41 x 164.16
Utilization, placed               46.5%            45.0%
Global placement (s)              1,407 (4 thr.)   1,400 (8 thr.)
================================  ===============  ===============

The outline follows the synthesized netlist, so it shrank with it. The keep-out lies at
(119.56, 87.65) to (143.56, 111.65) and the macro rows run from x = 36.29 to 163.30 um.

Not checked here
----------------

Hold, the clock tree and routing resources are judged from the clock-tree and global-route
stages, which this run did not reach. The bench run of this RTL fails only its burst-latency
case (12 cycles against 10), which is listed in the pending file.
