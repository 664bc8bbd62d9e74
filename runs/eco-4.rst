eco-4: the credit-return ECO on signoff-9's database
====================================================

``make FLOW_DIR=build/flow EFFORT=full THREADS=14 eco views-eco`` in signoff-9's build
folder at commit ceef318, started as soon as signoff-9's final stage had written its
database, and run beside signoff-9's views and sign-off command. When its views were
written, they were copied into ``views/eco`` (commit 544acf7), the clone was brought to
that commit, and ``make signoff-run-eco``, ``make clock-compare`` and ``make eco-cell-count``
ran on the build.

Stages
------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Pins, buffering, route         2,887     73 pins moved, 73 nets routed, 0 cells
Repair round                   3,094     clock tree frozen, see below
Finish, GDS, picture           635
Views                          902       abstract, three Liberty, two SDC
Release run                    3,954     beside the ECO's sign-off command
=============================  ========  ==============================================

::

   clock tree frozen: 1596 nets, 1594 driving cells
   pins: 73 ports moved to the east edge, y 125.28 to 166.32 um, 0.562 um apart
   ECO pins: 73 pins moved, 73 nets changed, 73 to route again, cells 0 added, 0 resized, 0 moved, 0 removed
   eco_pins route: 73 nets, 35 markers, 2449 s
   eco_repair: 42 nets changed, marked or over changed cells, 42 to route again, cells 3 added, 0 resized, 0 moved, 0 removed
   eco_repair route: 42 nets, 0 markers, 1551 s

On the placement estimate every moved port met its new budget, so the moved nets needed no
buffer. The router did not converge on them. It came down from 467 markers to 4 by its
fifth iteration, then climbed to 61 and ended at 35, all within x 201.7 to 204.7 um and
y 152.1 to 157.6 um, where the moved nets reach the credit-return registers from the east
edge. Most are end-of-line rules on M2 and M4. The
repair round routed again the 16 nets that its markers name, with the nets over the three
slew buffers that it added, and its router ended at zero markers. The clock tree, the macros
and the base's other cells were not touched.

After the round its timing read setup +1.5 ps at SS (``u_ingress.granted_late[3]`` to
``u_ingress.header_gate``, +9.1 ps on the base) and hold +5.2 ps at FF. The moved ports at
the finish stage (``final_ports.rpt``):

===================  ========================  ========================
Port group           Base (signoff-9)          ECO (eco-4)
===================  ========================  ========================
``credit_return``    +398.0 ps at 530 ps SS,   +261.1 ps at 640 ps SS,
                     hold +12.8 ps FF          hold +17.0 ps FF
Sector outputs       +455.5 ps at 470 ps SS,   +365.5 ps at 560 ps SS,
                     hold +25.5 ps FF          hold +25.5 ps FF
===================  ========================  ========================

Own checks
----------

::

   PASS clock cells: 0 of 1594 changed (master, location, orientation, nets on the pins)
   PASS tree nets: 0 of 1596 changed (pins on the net)
   PASS cells added and moved: 3 added and 0 moved, 3 together against a limit of 3160

Sign-off
--------

The ECO's pending rows for slack and routing, which came from eco-3 on signoff-5's
database, were removed before these runs. The first ``make signoff-run-eco`` ran beside
two release runs, and the kernel stopped it for lack of memory after 730 s. A second one,
started while the release run was still going, ended with the session before it printed a
verdict. The third ran alone on the same build, with the clone at commit 6ce86bf and
``THREADS=12``, and took 3,280 s. It printed::

   SIGNOFF OPEN flit_packer_eco (not signed off): 29 passed; open: goals; not applicable:
   antenna, levels, faults, record

and wrote the ECO's 27 figures to ``runs/signoff.csv``. ``frozen`` passed (7 of 7),
``slack`` 39 of 39 and ``routing`` 6 of 6. The one open item is the sector-rate goal on its
pending row. ``signoff run signoff/flit_packer_eco.toml --release`` printed::

   SIGNOFF FAIL flit_packer_eco (not signed off): 30 passed; failed: goals; not applicable:
   antenna, levels, faults

=============================  ===================================  ===================================
Figure                         eco-3 (signoff-5's base)             eco-4 (signoff-9's base)
=============================  ===================================  ===================================
Setup, SS, func                -8.6 ps on 10 endpoints              +1.5 ps
Hold, FF                       met                                  +5.1 ps
Router markers                 1                                    0
Cells added and moved          8 and 0                              3 and 0
Clock cells changed            0 of 1,589                           0 of 1,594
IR drop, VDD and VSS           not read                             1.04%, 1.16%
=============================  ===================================  ===================================

The open goal is the sector rate (0.998), on its pending row. A release run accepts no
open item, so there the same goal fails.

Large views, not committed:

===================  ============  ==================
File                 Bytes         SHA-256, first 16
===================  ============  ==================
``6_final.gds``      188,829,114   565d1b35e9f1f32e
``6_final.v``        12,592,044    94ee4f40f9e7e13b
``6_final.spef``     221,989,505   202097937f684a27
===================  ============  ==================
