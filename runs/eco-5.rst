eco-5: the credit-return ECO on signoff-11's database
=====================================================

``make eco views-eco THREADS=11`` in signoff-11's build folder, on its final database (RTL
567fd0d), with the base's finish stage held as built (``make -o build/flow/6_final.odb``),
since the finish script had changed after it. The pin stage started at commit a7a09ad and the
rest ran at 66e36b3. The views were copied into ``views/eco`` (commit 34b603b), and the sign-off
command and the ECO's own checks ran on the build.

Stages
------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Pins, buffering, route         907       73 pins moved, 73 nets routed, 0 cells
Repair round                   721       nothing to repair, no route
Second repair round            0         first round met setup and every limit
Finish, GDS, picture           459
Views                          563       abstract, three Liberty, two SDC
Sign-off command               1,969     7 threads, beside signoff-11's
=============================  ========  ==============================================

::

   clock tree frozen: 1597 nets, 1595 driving cells
   pins: 73 ports moved to the east edge, y 125.28 to 166.32 um, 0.562 um apart
   ECO pins: 73 pins moved, 73 nets changed, 73 to route again, cells 0 added, 0 resized, 0 moved, 0 removed
   eco_pins route: 73 nets, 0 markers, 708 s
   eco_repair: 0 nets changed, marked or over changed cells, 0 to route again, cells 0 added, 0 resized, 0 moved, 0 removed
   eco_repair_2: the first round met setup (18.31 ps) and every limit, database copied

The router took the moved nets from 389 markers to 0 by its fifth iteration. On the round's
extraction setup read +18.3 ps at SS and hold +5.1 ps at FF, above its 15 ps and 5 ps
margins, so the round changed nothing.

The first start of the round failed there. With no net to route, the router's session had
no guides and stopped::

   eco_repair: 0 nets to route, 1304785 guides of the others set aside
   [ERROR DRT-0626] Guide loading failed.

A round that changes no net now copies its database and records a route of 0 nets (commit
66e36b3), and the stage was run again from the saved pin stage.

The moved ports at the finish stage (``final_ports.rpt``), whose constraints are read on the
extracted wires since commit 4406826:

===================  ========================  ========================
Port group           Base (signoff-11)         ECO (eco-5)
===================  ========================  ========================
``credit_return``    +390.3 ps at 530 ps SS,   +257.6 ps at 640 ps SS,
                     hold +11.9 ps FF          hold +25.4 ps FF
Sector outputs       +410.7 ps at 470 ps SS,   +331.7 ps at 560 ps SS,
                     hold +39.2 ps FF          hold +32.1 ps FF
===================  ========================  ========================

The base's figures come from its finish stage, which read its constraints before extraction
(signoff-11), so they are a few picoseconds off. The sign-off command's slack check passed on
both.

Own checks
----------

``make clock-compare eco-cell-count vt-mix-eco THREADS=11`` (with the base's database held as
built)::

   PASS clock cells: 0 of 1595 changed (master, location, orientation, nets on the pins)
   PASS tree nets: 0 of 1597 changed (pins on the net)
   PASS cells added and moved: 0 added and 0 moved, 0 together against a limit of 3291
   PASS slvt_share: SLVT 6546 of 103967 standard cells (6.296%) in build/flow_eco/6_final.odb

The ECO's netlist is the base's, byte for byte. The picture of the ECO's final database is ``eco-5_final.png``
(``make eco``, ``flow/image.tcl``).

Sign-off
--------

``make signoff-run-eco THREADS=7`` ran at commit f101104, after the sector-rate rows left the
pending list, and printed::

   SIGNOFF PASS flit_packer_eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` passed 7 of 7 (ports, logic, clock tree, pins, pin order and outline without a
change), ``slack`` 39 of 39, ``routing`` 6 of 6 and ``ir`` 2 of 2. Its figures went to
``runs/signoff.csv``::

   slack setup/func/SS   0.018308 ns, u_alignment_shifter.quarter_slot[14]_reg/QN to u_flit_assembler.gen_ring[0].content[82]_reg/D
   slack hold/func/FF    0.005083 ns, u_flit_assembler.gen_ring[0].content[390]_reg/QN to u_flit_assembler.gen_ring[1].content[390]_reg/SI
   cells_added 0, cells_moved 0, nets_rerouted 73, router_violations 0, drc_violations 0

A first start of the ECO's sign-off, at commit 34b603b while the pending list still held the
ECO's sector-rate row, was stopped once the base's run had shown that row to fail.

=============================  ===================  ===================
Figure                         eco-4 (signoff-9)    eco-5 (signoff-11)
=============================  ===================  ===================
Verdict                        SIGNOFF OPEN         SIGNOFF PASS
Setup, SS, func                +1.5 ps              +18.3 ps
Hold, FF                       +5.1 ps              +5.1 ps
Router markers                 0                    0
Cells added and moved          3 and 0              0 and 0
Clock cells changed            0 of 1,594           0 of 1,595
IR drop, VDD and VSS           1.04%, 1.16%         1.23%, 1.19%
=============================  ===================  ===================

Large views, not committed:

===================  ============  ==================
File                 Bytes         SHA-256, first 16
===================  ============  ==================
``6_final.gds``      193,418,964   560c059885dd80ef
``6_final.v``        12,940,389    a0302c1087489c11
``6_final.spef``     231,000,448   a203ec8c1492fe6d
===================  ============  ==================
