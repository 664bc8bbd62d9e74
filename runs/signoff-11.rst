signoff-11: the current RTL from an empty build to sign-off, at 11 threads
==========================================================================

The stages of ``make signoff THREADS=11`` from an empty build, in a clone of its own with
``build/`` on the machine's cache. Synthesis to global route ran at commit 567fd0d (RTL
567fd0d). The route stage was killed at a session stop and started again from the saved
global route, since every stage is redone only when the content of its inputs changes. The
repair round ran at 567fd0d. Its own timing of the new wires missed setup, so the second
repair round was added (commit a7a09ad), and that round, the hold stage, the finish and the
views ran at a7a09ad. A finish stage started before the second round was stopped. The views
were copied into ``views/base`` (commit 710d538). The sign-off command ran twice on the
build, first at 4406826 with 4 threads beside the credit-return ECO (eco-5), and then at
f101104 with 7 threads beside the ECO's own sign-off. The RTL is the same throughout.

Stages and time
---------------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Synthesis                      104
Floorplan, grid, scan swap     78
Global placement               707
Detailed placement             75        setup +17.9 ps
Clock tree                     518       setup +1.9 ps, hold +8.9 ps, 9,579 hold buffers
Global route                   921       setup -63.7 ps, hold -3.6 ps, overflow 3,650
Detailed route                 1,812     0 markers after iteration 7
Repair round                   1,444     1,133 nets routed again, 0 markers
Second repair round            1,323     197 nets routed again, 0 markers
Hold stage                     991       1 buffer, 2 nets
Finish, GDS, picture           317
Views                          452
Sign-off command               2,119     the second run, 7 threads, beside eco-5's
=============================  ========  ==============================================

The stages to the views took 8,742 s. They did not run as one command. The route stage
started again after a stop, a hold stage ran twice and a finish was stopped, and simulations
and model runs shared the machine. The sum is not a measure of ``make signoff`` from an empty
build.

The route stage counted 44,658, 7,259, 5,366, 158, 6, 4, 4 and 0 markers, and took the guides
of 219 nets round the keep-out.

Repair rounds
-------------

On the route's extracted wires the first round read setup -72.9 ps at SS
(``u_alignment_shifter.header_place[15]``) and hold -2.7 ps at FF. It repaired setup to +30.0
ps on its own estimate, short of its 40 ps margin, and then routed the changed nets and the
nets over its cells again::

   repair: 1133 nets changed, marked or over changed cells, 1133 to route again, cells 147 added, 57 resized, 33 moved, 0 removed
   repair route: 1133 nets, 0 markers, 832 s

Its own timing of the new wires then read::

   clk_reg_to_reg       ss     setup       -26.8  u_flit_assembler.gen_ring[3].content[206]_reg/D
   clk_reg_to_reg       ff     hold          3.4  u_flit_assembler.gen_ring[1].content[424]_reg/SI
   worst slack max -26.85
   tns max -246.43

with three pins over the slew limit (``_097871_/A1`` at 330.2 ps against 320 ps). The worst
path runs from ``u_alignment_shifter.quarter_slot[0]`` through a chain of placement buffers
with fanouts of 26 to 35 into the flit assembler's ring, the same long wires from the shifter
into the ring that lost 21 ps and 36 ps after signoff-5's and signoff-6's rounds. Here they
lost 56.8 ps. The hold stage repairs hold only, so the block would have been finished with the
miss. A hold stage ran on that database (1,152 s, setup still -26.8 ps), and its finish was
stopped.

The second round (``flow/repair_again.tcl``) reads the first round's report and, where it
misses setup or a limit, runs the round again on its database::

   repair_2: the first round left setup -26.85 ps and 3 limit misses, a second round runs
   repair_2: 197 nets changed, marked or over changed cells, 197 to route again, cells 17 added, 17 resized, 6 moved, 0 removed
   repair_2 route: 197 nets, 0 markers, 686 s
   clk_reg_to_reg       ss     setup        18.3  u_flit_assembler.gen_ring[0].content[82]_reg/D
   clk_reg_to_reg       ff     hold          4.9  u_flit_assembler.gen_ring[1].content[449]_reg/SI

and no pin over a limit. The hold stage then buffered one net::

   hold: 2 nets changed, 2 to route again, cells 1 added, 0 resized, 0 moved, 0 removed
   hold route: 2 nets, 0 markers, 386 s

and its own timing read setup +18.3 ps at SS and hold +5.1 ps at FF.

The finish stage read hold -1.7 ps at FF from ``fabric_data[412]`` to
``u_ingress.data_spare[412]``. It had read its constraints before extraction, so the port
budgets' reference register was one 7.2 ps earlier than the extracted mean arrival at FF.
The sign-off command's slack check, which reads the constraints on its own extraction,
passed on the same database. The finish now reads them again after its SPEF (commit
4406826), and its port figures below are not used.

=============================  ===================  ===================
Figure                         signoff-9            signoff-11
                               (RTL 7d8ce41)        (RTL 567fd0d)
=============================  ===================  ===================
Threads                        14                   11
Setup at placement             +9.9 ps              +17.9 ps
Setup, hold after the tree     +1.0, +9.7 ps        +1.9, +8.9 ps
Overflow after repair          3,926                3,650
Setup, hold at global route    -61.0, -23.9 ps      -63.7, -3.6 ps
Markers at the route's end     0                    0
Setup after the rounds         +9.1 ps              +18.3 ps
Hold after the hold stage      +5.3 ps              +5.1 ps
Standard cells, final          99,604               103,967
Utilization, final             not read             51%
=============================  ===================  ===================

Sign-off
--------

The first run printed::

   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/bench_sector_rate: nothing fails under the pending row flit_packer:goals:bench_sector_rate: remove the row
   SIGNOFF FAIL flit_packer (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every check passed, and the sector rate read 1.000. The only failure was the pending row of
the earlier RTL's 0.998, under which nothing failed any more. Both sector-rate rows were
removed (commit f101104), which left the pending list empty, and the second run printed::

   SIGNOFF PASS flit_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record

and wrote the base's 30 figures to ``runs/signoff.csv``. Its own lines for the main items::

   slack setup/func/SS          0.018307 ns, u_alignment_shifter.quarter_slot[14]_reg/QN to u_flit_assembler.gen_ring[0].content[82]_reg/D
   slack hold/func/FF           0.005083 ns, u_flit_assembler.gen_ring[0].content[390]_reg/QN to u_flit_assembler.gen_ring[1].content[390]_reg/SI
   clocks port_skew/func/SS/clk 0.031549 ns (at most 0.0588); 0 of 1918 port registers over
   clocks slew/func/TT          48.445 ps (at most 60)
   electrical slew/func/SS      0 pins over; worst _091514_/B1 0.3134 ns (at most 0.32)
   ir drop/VDD                  1.2273 % (at most 2)
   ir drop/VSS                  1.1948 % (at most 2)
   power total                  83.11 mW on the run test=workload, mode func, corner SS
   lvs opens                    0 of 105739 nets open
   note: the deck ran on 75 of the die's 374 windows; --seed draws others
   note: 38119 markers lie in 15 rules that stock blocks break too, and are not judged

=============================  ===================  ===================
Figure                         signoff-9            signoff-11
=============================  ===================  ===================
Verdict                        SIGNOFF OPEN         SIGNOFF PASS
Setup, SS, func                +9.1 ps              +18.3 ps
Hold, FF                       +4.2 ps              +5.1 ps
Port skew, ``clk``             54.1 ps              31.5 ps
IR drop, VDD and VSS           1.04%, 1.16%         1.23%, 1.19%
Power on the workload          82.1 mW              83.1 mW (estimate)
Sector rate                    0.998                1.000
=============================  ===================  ===================

Own checks
----------

Every own check of ``make signoff`` passed on the final database (``make floorplan-check
clock-report vt-mix scan-sim xcheck THREADS=11`` in the clone at 710d538)::

   PASS scan_chains: 16 of 16 chains complete, 13286 of 13286 scan flops stitched
   PASS clk insertion ss: latest 408.0 ps, mean 356.9 ps (limit 440)
   PASS clk skew ss: 112.0 ps from 296.0 to 408.0 ps (limit 170)
   PASS clk skew ff: 89.0 ps from 208.4 to 297.4 ps (limit 170)
   PASS ring_clk skew ss: 20.3 ps from 130.4 to 150.7 ps (limit 40)
   PASS slvt_share: SLVT 6546 of 103967 standard cells (6.296%) in build/flow/6_final.odb
   SCAN PASS: 16 chains shifted
   XCHECK PASS: every output known in 607 cycles from cycle 1 after reset release

The least macro clock offset is 48.9 ps at FF (``gen_queue[1]``, write clock) against 45 ps,
and 80.5 ps at SS.

Large views, not committed:

===================  ============  ==================
File                 Bytes         SHA-256, first 16
===================  ============  ==================
``6_final.gds``      193,319,684   6cc1ea79d42ce5e7
``6_final.v``        12,940,389    a0302c1087489c11
``6_final.spef``     230,814,376   f43806dd48231d38
===================  ============  ==================
