repair-4: the repair round on route-5, and its keep-out nets
============================================================

Two trials of the repair round on route-5's routed database at 4 threads, in build folders
of their own, at commits 423205a to 10d886e. They decided the three changes to the round
that signoff-3 carries.

Nets of the router's markers
----------------------------

The round (``flow/route_repair.tcl``) now takes the nets named in the database's markers
into its global route. On route-5 it found the three keep-out nets and 288 changed nets::

   nets in the router's markers: 3
   clock-pin slew buffers: 12
   [INFO RSZ-0038] Inserted 43 buffers in 53 nets.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   repair: 291 nets changed or marked, 291 to route again, cells 121 added, 22 resized, 5 moved, 0 removed

A pin without access
--------------------

The router's session stopped three minutes into its first iteration::

   [ERROR DRT-1231] Pin u_flit_assembler.gen_ring\[1\].content\[366\]_reg/SE does not have access point

The pin's net (``net10366``) was not among the 291. The same pin stopped the router again in
the second trial below, where only four nets had changed and no cell had moved, so the
router's own pin access in a later session is the cause, not the round's new cells. The
router's session is now started again with the wires of such a pin's net taken off and its
guides kept (``run_reroute`` in ``flow/incremental.tcl``). In both trials the second
session passed the point of the first::

   repair: the router stopped at 1 pins without access, whose nets are routed again: u_flit_assembler.gen_ring\[1\].content\[366\]_reg/SE
   repair: net10366 of u_flit_assembler.gen_ring\[1\].content\[366\]_reg/SE routed again

Guides through the keep-out
---------------------------

With the router no longer stopped after iteration 1, the first trial's markers fell from
2,831 to 126 and then stayed at 22 from iteration 2 on. The trial was stopped at that
point, because the router's whole-die iterations took up to 8 minutes each and the same 22
would have run to iteration 64. The marker nets' new guides still crossed the keep-out: in
its session of its own the incremental global route draws a net straight through the
keep-out's obstruction, and it did so for ``net4365`` (on M4, from x 114.6 to 144.8 um) even
with the guides of every other net cleared. The detailed router cannot leave its guides.

Guides that reach into the keep-out are now cut at its edge, and the net gets a ring of
guides two gcells wide just outside it on M2 to M7. The second trial rerouted route-5's
keep-out nets alone this way (``net4315``, ``net4365``, ``net4372``, ``net19823``, and
``net10366`` for the pin above)::

   kt: guides of 3 nets taken round the keep-out
   net4365: 116 guides, 0 inside
   iteration 0: 375, iteration 1: 33, iteration 2: 0
   kt route: 5 nets, 0 markers, 1420 s

===================================  ========================  ========================
Figure                               first trial               second trial
===================================  ========================  ========================
Nets routed again                    291 (292 after the pin)   4 (5 after the pin)
Guides inside the keep-out           on 17 nets                none
Router markers by iteration          2,831, 126, 22, 22 ...    375, 33, 0
Router session, peak memory          24.8 GB                   17.7 GB
===================================  ========================  ========================

Not run
-------

The first trial's timing after its route, and both trials' finish stage, were not run. The
global-route stage itself leaves 26 nets with guides in the keep-out on cts-9 (grt-8), so
signoff-3's route stage ends with such markers, which its repair round then takes round the
keep-out. The same cut and ring belong in the global-route stage, so that the route stage
ends clean. That change has not been made.
