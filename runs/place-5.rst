place-5: the frozen RTL with the band blockage and the stacked macro straps
===========================================================================

The flow from synthesis through detailed placement at full effort (``make route
THREADS=12 EFFORT=full``, commit 49a3a0a), on the frozen RTL. Against place-4 the floorplan
adds a 45% partial blockage from the top of the south macro row to the keep-out, from the
keep-out's west side to 16 um past its east side, where route-2 left 682 of its 737
markers, and the power grid stacks the macro straps up to M8.

From ``build/flow/reports/place_timing.rpt`` (placement estimate, ideal clocks)::

   group                slack (ps)  endpoint
   clk_in_to_reg             107.2  u_ingress.header_gate_reg/D
   clk_reg_to_reg             34.8  u_grant_arbiter.position_sector[3]_reg/D
   clk_reg_to_out            183.0  fabric_header_ready

================================  ===============  ===============
Figure                            place-4          place-5
================================  ===============  ===============
WNS (ps)                          +13.5            +34.8
TNS (ns)                          0                0
Synthesized cells                 83,017           83,017
SLVT share                        10.6%            10.6%
Utilization, placed               45.3%            45.4%
Global placement (s)              1,192 (8 thr.)   883 (12 thr.)
================================  ===============  ===============

The synthesized netlist is the same (``synth_vt.rpt``: 83,017 cells, 8,782 SLVT). Why the
slack rose by 21 ps was not traced.
