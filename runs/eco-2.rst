eco-2: the credit-return ECO on signoff-4's database, stopped in its first stage
================================================================================

``make signoff-eco THREADS=8`` at commit 727a5c1, on signoff-4's final database in the same
build folder, started while signoff-4's sign-off command ran. The pin stage moved the 73
ports and routed their nets globally::

   pins: 73 ports moved to the east edge, y 125.28 to 166.32 um, 0.562 um apart
   eco_pins_moved: 73 changed nets and 0 more without wires after the global route

Its timing on the global-route estimate, with the new budgets, read -30.0 ps of setup at
``u_credit_tracker.header_count[27]_reg/D`` and -12.6 ps of hold at FF at a data-buffer
macro input. Setup repair on the moved nets then stopped the session::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8577/Y' and net
   'net8576' at grid (66975, 112005): found route to 1 pins, expected 2
   eco 5_1_eco_pins: FAILED

``net8576`` is one of the nets in the 28 markers that signoff-4's repair round left (a short
with a leaf net of ``u_header_compressor``'s context clock). Its guides no longer join its
pins, so the timer's global-route estimate cannot build its tree. The repair on the
moved nets times the whole block on that estimate, and a path through such a net stops it.

Not run
-------

The ECO's repair round, finish, views, sign-off command, clock-tree comparison and cell
count. They wait for a base database without router markers. The ECO's repair could also
time the block on the base's extracted parasitics and keep the global-route estimate for
the moved nets alone, which would not depend on the base's guides; that has not been tried.
