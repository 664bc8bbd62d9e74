signoff-3: whole run stopped in its repair round
================================================

``make signoff THREADS=8`` from an empty build at commit 423205a. Its checkout was moved on to
c79ecb0 and then 10d886e while the route stage ran, so that the repair round would carry the
router restart after DRT-1231 and the guides round the keep-out (repair-4). Those commits
change only the repair round's scripts. The machine was restarted while the round's router
ran, and the build folder was lost with it, so the run reached no finish stage and no sign-off
command.

Stage times at 8 threads, from the stages' time files:

==========================  ========
Stage                       Time (s)
==========================  ========
Synthesis                   138
Floorplan                   15
Power grid                  91
Scan swap                   9
Global placement            928
Detailed placement          100
Clock tree                  600
Global route                1,047
Detailed route              5,140
==========================  ========

The sub-make was held for 21 minutes near the end of the route stage. The router itself ran
on, and the repair round started about six minutes after it had finished. The placed database and the clock tree database were equal byte
for byte to those of the trials place-8 and cts-9 at the same thread count.

The route stage is route-6 (2 markers at its end, both on nets that the global route took
straight across the keep-out).

Repair round, as far as it ran
------------------------------

On route-6's extracted wires, before any change, the round read::

   setup -98.9 ps at u_flit_assembler.gen_ring[0].content[344] (from u_alignment_shifter.header_valid[2])
   hold -5.9 ps at FF
   nets in the router's markers: 2
   clock-pin slew buffers: 7
   [INFO RSZ-0038] Inserted 46 buffers in 58 nets.
   505 setup endpoints repaired, WNS +5.05 ps, 49 cells resized
   [INFO RSZ-0032] Inserted 170 hold buffers.
   guides of 3 nets taken round the keep-out
   526 nets to route again, cells 223 added, 29 resized, 9 moved

The worst setup paths ran from the shifter's header valid bits through ``NOR2x1``, ``INVx1``
and ``OR5x1`` drivers on nets of 15 to 20 fF into the flit assembler's ring registers. The
round's own setup repair closed them at its estimate, but the run ended before the router
finished, so no extracted figure after repair exists.

Not run
-------

The repair round's router, the finish stage, the views, the sign-off command and the
project's own checks. The next whole run is signoff-4.
