place-1: first placement on the designed floorplan
==================================================

The full flow through detailed placement at full effort (``make place``, 4 threads), on the
RTL of commit fe93f5b. The outline comes from the synthesized netlist (``synth-1``) with every
flop counted at the SDFHx1 area, a hold-buffer allowance, the taps and the macros, at 46%.

Floorplan
---------

=============================  =========================  =====================================
Item                           Plan                       place-1
=============================  =========================  =====================================
Core                           about 183 x 141 um         219.94 x 168.48 um (1.305:1)
Die                                                       224.26 x 172.80 um
Utilization, placed scan       46%                        46.5% (46.1% planned at the floorplan)
netlist
Keep-out                       24 x 24 um                 (123.12, 90.615) to (147.12, 114.615)
Macro rows                     from about x = 20 um       x = 39.85 to 166.86 um, flush north
                                                          and south
Scan chains                    16, one on ``ring_clk``    16, 13,803 scan flops
=============================  =========================  =====================================

The core is larger than planned because the netlist is (``synth-1``). The macro rows start
near x = 40 um rather than 20 um, since on the wider core that position puts a back-to-back
macro edge over the middle of the keep-out, as design review DR-11 requires. ``make
floorplan-check`` passed every item: 16 of 16 chains, pins on their edges, MY and R0 rows,
the keep-out empty with its M1 to M7 obstructions, and routing layers up to M7.

Timing at SS after placement
----------------------------

Placement estimate of parasitics, ideal clocks, 5% OCV, 28 ps setup uncertainty.

===================  ==========  ===========================================================
Group                Slack (ps)  Endpoint
===================  ==========  ===========================================================
clk reg-to-reg       -983.3      ``u_grant_arbiter.base[3]_reg/D``
clk in-to-reg        +166.7      ``u_ingress.data_spare[336]_reg/D``
clk reg-to-out       +157.9      ``fabric_header_ready``
ring_clk in-to-reg   +1148.6     ring reset (bounded by its maximum delay)
ring_clk reg-to-reg  +9027.2     ``u_ring_stop.u_config_crossing.held_data[109]_reg/D``
ring_clk reg-to-out  +5647.0     ``ring_out_valid``
===================  ==========  ===========================================================

TNS is -1,866 ns over about 2,368 endpoints. The worst path, from
``build/flow/reports/place_clk_reg_to_reg.rpt``::

   Startpoint: gen_queue[3].u_header_queue.head_valid_reg
   Endpoint: u_grant_arbiter.base[3]_reg
                               2101.0   data arrival time
                               1117.7   data required time
                               -983.3   slack (VIOLATED)

It passes through 97 cells. Every one of the top paths runs from a header queue's
``head_valid`` through the eligibility, rotation and group-packing logic to the arbiter's
rotation base: the whole grant loop in one cycle. A placement at quick effort of an earlier
RTL, without setup repair, read -1,715.8 ps through 78 gates. That run also showed
``fabric_data_ready`` at -354.7 ps, because the ready gate is driven from the synchronized
core reset, whose tree reaches every flop. Repair fixed that one.

Diagnosis and next fixes
------------------------

The grant stage evaluates eligibility, the rotating priority, the deficit reload and the
space check for four grants in series. The fixes, in the RTL:

* Compute each queue's eligibility (head present, credits, deficit) a cycle early and
  register it, with the cycle's own grant taken out by a bypass.
* Replace the serial space check with a one-hot form: each queue's fit is precomputed for
  each possible place, and the grant takes the bit for the current position.
* Give the fabric ready gate its own small reset synchronizer, so that the output path does
  not wait for the reset tree.

Runtime at 4 threads: synthesis 341 s, floorplan 21 s, power grid 130 s, scan swap 18 s,
global placement 1,407 s, detailed placement with repair 737 s. At quick effort, which CI
uses, global placement takes 120 s and detailed placement 147 s. The routability pass stopped
at a congestion estimate of 1.12 without reaching its target, so routing may be short of
resources at 46%. That is judged at global route, which no run has reached.

Not run: clock tree, global and detailed routing, hold, the shift mode, the fast corner.
