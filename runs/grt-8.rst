grt-8: global route of cts-9
============================

The global-route stage on cts-9 (commit 423205a, 8 threads, 17 minutes). The leaf split
removed the shifter's launch path from the top: the worst setup path is now in the ingress
grant logic, 30 cells from ``u_ingress.granted_late[1]_reg`` to ``u_ingress.header_gate_reg``,
with two wire-bound stages on it (``_120522_``, an INVx2 at 145 ps of slew, and
``place3976`` at 100 ps on a 27 fF net)::

   global route: 317 s
   [INFO RSZ-0038] Inserted 1369 buffers in 1050 nets.
   [INFO RSZ-0032] Inserted 6750 hold buffers.
   global route after repair: 228 s
   clk_reg_to_reg       ss     setup       -86.0  u_ingress.header_gate_reg/D
   clk_reg_to_reg       ff     hold         -5.8  beat_write_data[439]_reg/SI

==============================================  ===================  ===================
Figure, global-route estimate                   grt-7 (cts-8)        grt-8 (cts-9)
==============================================  ===================  ===================
Setup, SS (ps)                                  -86.5                -86.0
Worst setup endpoint                            assembler ring       ingress header gate
TNS (ns)                                        not read             -2.25
Hold, FF (ps)                                   -8.4                 -5.8
Overflow, first route and after repair          2,844 and 4,369      2,800 and 4,392
Slew over 320 ps at SS (pins)                   not read             52, worst 427 ps
==============================================  ===================  ===================

Both paths were met at the tree stage's placement estimate (+0.9 ps on the worst register path), and both lose
their slack in the second global route, after the repairs. The stage's repairs read the first
route's wires. Its 6,750 hold buffers, on top of the tree stage's 8,480, then raise the
overflow from 2,800 to 4,392, and the second route takes detours through the crowded rows.
The next step is a stage that keeps the first route's wires for the nets it does not change,
and a hold margin at the tree stage that leaves fewer buffers to this one. Neither was tried
in this session. The whole run signoff-3 goes on from this database, and its repair round
on the extracted wires is left to close setup.
