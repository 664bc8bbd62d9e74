eco-3: the credit-return ECO on signoff-5's database
====================================================

``make signoff-eco THREADS=8`` in signoff-5's build folder at commit 3a2c377, started once
signoff-5's views were written and run beside signoff-5's second sign-off run. When its own
sign-off step began it was stopped, the ECO's views were copied into ``views/eco`` with
``[[rebuilt]]`` entries for them (commit 95d7b6f), and ``make signoff-eco`` ran again, which
found every stage up to date and ran the sign-off command and the two own checks.

Stages
------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Pins, buffering, route         1,120     73 pins moved, 73 nets routed, 0 cells
Repair round                   3,665     clock tree frozen, see below
Finish, GDS, picture           278
Views                          411       abstract, three Liberty, two SDC
=============================  ========  ==============================================

::

   pins: 73 ports moved to the east edge, y 125.28 to 166.32 um, 0.562 um apart
   ECO pins: 73 pins moved, 73 nets changed, 73 to route again, cells 0 added, 0 resized, 0 moved, 0 removed
   eco_pins route: 73 nets, 2 markers, 925 s
   clock tree frozen: 1591 nets, 1589 driving cells
   eco_repair: 51 nets changed, marked or over changed cells, 51 to route again, cells 8 added, 1 resized, 0 moved, 0 removed
   eco_repair route: 51 nets, 1 markers, 724 s
   markers pass 3: 1 markers after the router

The moved nets were buffered and sized on the placement estimate (commit 5f2b051), which
needs no guides, so the stage that stopped eco-2 with RSZ-0074 ran through. On that
estimate every moved port met its new budget and the moved nets needed no buffer. The
repair round added one slew buffer and seven hold buffers and resized one cell. The marker
that stays is the base's own (signoff-5's M4 spacing between ``net25348`` and the
keep-out's edge), which the round routed again three times in the same guides.

Own checks
----------

::

   PASS clock cells: 0 of 1589 changed (master, location, orientation, nets on the pins)
   PASS tree nets: 0 of 1591 changed (pins on the net)
   PASS cells added and moved: 8 added and 0 moved, 8 together against a limit of 3172

Moved ports at the finish stage (``final_ports.rpt``, on the finish stage's extraction):

===================  ========================  ========================
Port group           Base (signoff-5)          ECO (eco-3)
===================  ========================  ========================
``credit_return``    +399.8 ps at 530 ps SS,   +271.3 ps at 640 ps SS,
                     hold +9.4 ps FF           hold +13.1 ps FF
Sector outputs       +452.1 ps at 470 ps SS,   +362.2 ps at 560 ps SS,
                     hold +27.6 ps FF          hold +27.6 ps FF
===================  ========================  ========================

Sign-off
--------

The first sign-off run of the ECO printed::

   SIGNOFF FAIL flit_packer_eco (not signed off): 25 passed; failed: routing, slack, clocks,
   electrical, goals, record; not applicable: antenna, levels, faults

``electrical`` and ``clocks`` failed only on eco-1's pending rows, which are removed.
``frozen`` passes (7 of 7, with the 73 moved pins excepted), as do ``lvs``, ``ir``,
``drc``, ``equiv`` and ``power``. Setup misses by 8.6 ps at SS in func on 10 endpoints
(TNS -37.7 ps) on the path family that misses on the base, hold is met, and the ECO carries
the base's router marker and sector rate. ``record`` failed because ``runs/signoff.csv``
had no row for the ECO; the ECO's sign-off target now passes ``--record``. The rows for
slack, routing and the sector rate are on the pending list (commit b909636).

The ECO's sign-off command was then run again at that commit (``make signoff-run-eco
THREADS=8``, about 1,800 s), which wrote the ECO's rows of ``runs/signoff.csv``::

   SIGNOFF OPEN flit_packer_eco (not signed off): 27 passed; open: routing, slack, goals;
   not applicable: antenna, levels, faults, record

Large views, not committed:

===================  ============  ==================
File                 Bytes         SHA-256, first 16
===================  ============  ==================
``6_final.gds``      190,260,048   b4c78441a370a9f7
``6_final.v``        12,624,238    f273b2f6e6111d7e
``6_final.spef``     224,969,512   17a689f4e1bef048
===================  ============  ==================
