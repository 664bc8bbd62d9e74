place-9: the mended grant stage and header gate, placed at full effort
======================================================================

Two placements of the RTL that mends the grant rate with unequal weights and the
first-header latency after a burst into an idle stream, each at full effort with 8 threads
in ``build/flow`` (``make place EFFORT=full THREADS=8``), with the flow scripts of signoff-9.

The first, at commit 41ad355, worked out the output gaps in the grant stage's own cycle.
The serial count sat in front of the fit tables and closed the loop at -59.3 ps:

.. code-block:: text

   worst slack max -59.34
   tns max -5169.40
   Startpoint: u_grant_arbiter.completed_recent[3]_reg
   Endpoint: u_grant_arbiter.few_open_reg

The next cycle's ready count does not depend on the grant, and only whether the grant
completes a sector changes the rest, so commit cfb27cb registers both counts from each
outcome of the grant and the accept. The second placement, at that commit:

.. code-block:: text

   worst slack max 3.42
   tns max 0.00
   Startpoint: u_grant_arbiter.reload_reg
   Endpoint: gen_queue[0].u_header_queue.gen_slot[2].offset[3]_reg
   instances 89540, area 16104.0 um2, core 35219.2 um2, utilization 45.7%

================================  ===============  ===============  ===============
Figure                            place-8 (frozen  place-9, first   place-9, second
                                  RTL)             (41ad355)        (cfb27cb)
================================  ===============  ===============  ===============
WNS at placement (ps)             +31.9            -59.3            +3.4
TNS at placement (ns)             0                -5.169           0
Standard cells after synthesis    83,017           82,561           83,271
SLVT share, synthesized           10.6%            9.7%             10.7%
SLVT share, placed (vt-mix)       not counted      not counted      5.9% of 83,787
Utilization, placed               45.7%            not read         45.7%
================================  ===============  ===============  ===============

The clock tree and global route of the second placement followed (``make grt EFFORT=full
THREADS=8``):

.. code-block:: text

   cts   worst slack max 0.39   worst slack min 9.40   Inserted 9419 hold buffers.   581 s
   grt   Total  4244136  1861080  43.85%  20 / 10 / 9335   Global routing runtime = 00:04:00
         worst slack max -78.46  tns max -1224.49  worst slack min -20.50
         clk_reg_to_reg  ss  setup  -78.5  u_ingress.header_gate_reg/D
   grt   837 s

The overflow (M6 4,059, M4 3,479, M2 1,477) sits in the middle band around the keep-out, as
the congestion map shows (``runs/place-9_congestion.png``). The worst estimated path at
global route started at ``granted_late`` in ingress and ran through the gate's total sum, which
had gained the gap term as a third operand after the long wire from the middle band. Commit
567fd0d sums the admission count and the gaps beside the grant stage's registers, so ingress
adds one term again. signoff-9 had -61.0 ps at this stage and closed at +9.1 ps after routing
and repair, so the figure is judged by the next layout, not taken as final.

The RTL changed twice more after these runs, in the close test (71d5a78) and the gate's sum
(567fd0d). The layout run at 567fd0d (``make signoff THREADS=11`` from an empty build) placed
at +17.9 ps, TNS 0, 90,272 instances, 45.9% utilization. It was still running when this
record was written.

The worst path of the second placement is the loop through the eligibility select (reload
or fewer than ``GRANTS`` open) and the rank count to the head prefetch. It now passes the
pick's new bit and an AND-OR at each rank's fit, where the frozen RTL had an AND. The loop
keeps 3.4 ps against 31.9 ps before.

Stage times of the second placement: synthesis 112 s, floorplan 12 s, power grid 64 s, scan
swap 8 s, global placement 837 s, detailed placement 74 s. On the same database the scan
shift simulation traced 16 chains through all 13,286 scan flops, the four-state simulation
of the synthesized netlist passed (every output known in 607 cycles from the first cycle
after reset release) and its broken copy failed as it must.
