signoff-12: ``make signoff THREADS=14`` of the current RTL from an empty build
==============================================================================

``make signoff THREADS=14`` at commit 71a7478, in a clone of its own with an empty
``build/`` on the machine's cache. It covers both revisions, the base and the credit-return
ECO (eco-6), and every stage, view and check ran at that one commit. The RTL is the one of
signoff-11 (567fd0d). The commits since then changed the specification's wording, the
testbench, the flow's repair, finish and ECO scripts and the documents.

The first call stopped at the base's picture, after the finish and the GDS, because the
machine had no ``xvfb-run``::

   final_image: running
   /bin/sh: 1: xvfb-run: not found
   final_image: FAILED
   rc=2 elapsed=8796

Debian's ``xvfb`` was installed and ``make signoff THREADS=14`` was called again in the same
build. Every stage is redone only when the content of its inputs changes, so the second call
went on from the picture. ``make signoff`` now looks for every tool it uses before its first
stage (commit 3934ffb), and CI sees that check fail on a missing tool.

An earlier whole run of commit ba6f3cc at 14 threads, on another machine, gave the same
verdicts at both levels in about 4.5 hours, but its build and logs went with that machine, so
none of its figures is used here.

Stages and time
---------------

=============================  ========  ===============================================================
Stage                          Time (s)  Note
=============================  ========  ===============================================================
Synthesis                      108
Floorplan, grid, scan swap     91
Global placement               741
Detailed placement             75        setup +17.9 ps
Clock tree                     549       setup +1.9 ps, hold +8.9 ps
Global route                   1,065     setup -63.7 ps, overflow 3,650
Detailed route                 1,690     0 markers after iteration 7
Repair round                   1,605     1,133 nets routed again, 0 markers
Second repair round            1,467     197 nets routed again, 0 markers
Hold stage                     1,009     1 buffer, 2 nets
Finish, GDS, picture           403
Views                          557       abstract, three Liberty, two SDC
ECO pins, buffering, route     824       73 pins moved, 73 nets routed, 0 cells
ECO repair rounds              653       nothing to repair
ECO finish, GDS, picture       397
ECO views                      508
Sign-off steps, both levels    4,095     both commands and the own checks, the rest of the second call
=============================  ========  ===============================================================

The base's stages to the views took 9,360 s and the ECO's 2,382 s. The two calls took
8,796 s and 7,046 s, 15,842 s in all (4.4 hours, against the five hours asked). The first
call's time holds the failed picture and the second call's the picture again.

The route stage counted 44,658, 7,259, 5,366, 158, 6, 4, 4 and 0 markers and took the guides
of 219 nets round the keep-out. The rounds printed::

   repair: 1133 nets changed, marked or over changed cells, 1133 to route again, cells 147 added, 57 resized, 33 moved, 0 removed
   repair route: 1133 nets, 0 markers, 860 s
   repair_2 route: 197 nets, 0 markers, 708 s
   hold: 2 nets changed, 2 to route again, cells 1 added, 0 resized, 0 moved, 0 removed
   hold route: 2 nets, 0 markers, 351 s

and the finish stage's timing read::

   worst slack max 18.31
   tns max 0.00
   worst slack min 5.08

Every marker count, repair line and slack is the one that signoff-11 reached in parts, and the
final netlist is the same file (SHA-256 a0302c1087489c11, first 16 digits). The picture is
byte-equal to ``final.png``.

The base's finish now reads its constraints after extraction (``final_ports.rpt``)::

   sector_outputs   ss     setup       421.7  sector_valid_reg/QN to sector_valid
   sector_outputs   ff     hold         32.1  sector_data[354]_reg/QN to sector_data[354]
   credit_return    ss     setup       379.4  credit_return[52] to u_credit_tracker.returned[52]_reg/D
   credit_return    ff     hold         19.1  credit_return[45] to u_credit_tracker.returned[45]_reg/D

The ECO's pin stage printed::

   clock tree frozen: 1597 nets, 1595 driving cells
   pins: 73 ports moved to the east edge, y 125.28 to 166.32 um, 0.562 um apart
   ECO pins: 73 pins moved, 73 nets changed, 73 to route again, cells 0 added, 0 resized, 0 moved, 0 removed
   eco_pins route: 73 nets, 0 markers, 589 s

and its ports read ``credit_return`` +257.6 ps at 640 ps (hold +25.4 ps) and the sector
outputs +331.7 ps at 560 ps (hold +32.1 ps), as in eco-5.

Sign-off
--------

The base's run (``signoff run signoff/flit_packer.toml -j 14 --record``) printed::

   SIGNOFF PASS flit_packer: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with these lines for the main items::

   slack setup/func/SS            0.018307 ns (at least 0), u_alignment_shifter.quarter_slot[14]_reg/QN to u_flit_assembler.gen_ring[0].content[82]_reg/D
   slack hold/func/FF             0.005083 ns (at least 0), u_flit_assembler.gen_ring[0].content[390]_reg/QN to u_flit_assembler.gen_ring[1].content[390]_reg/SI
   clocks port_skew/func/SS/clk   0.031549 ns (at most 0.0588) ... 0 of 1918 port registers over
   clocks port_skew/func/FF/clk   0.033156 ns (at most 0.0588) ... 0 of 1918 port registers over
   clocks slew/func/TT            48.445 ps (at most 60) ... 0 of 13292 pins over
   electrical slew/func/SS        0 pins over; worst _091514_/B1 0.3134 ns (at most 0.32)
   ir drop/VDD                    1.2273 % (at most 2), 7.73 mV at clkbuf_leaf_129_clk_regs (34.236, 2.43)
   ir drop/VSS                    1.1948 % (at most 2), 7.53 mV at macro_clock_tap_15 (152.604, 21.06)
   power total                    83.11 mW on the run test=workload, mode func, corner SS
   lvs opens                      0 of 105739 nets open
   rebuilt views/base/flit_packer_ff.lib 0 entries differ from build/flow/views/flit_packer_ff.lib
   note: the deck ran on 75 of the die's 374 windows; --seed draws others
   note: 38119 markers lie in 15 rules that stock blocks break too, and are not judged

The lock step was not applicable in this run, because the clone had no folder of locked
limits beside it, so the command compared nothing. The locked limits were compared on their own in the working checkout at the same limits files
(``signoff run signoff/flit_packer.toml --only lock`` and the same for the ECO), and both
passed (2 of 2 and 1 of 1 items). Every other step of the base passed, 28 of 28. The run wrote
34 figures to ``runs/signoff.csv``, among them the testbench's new pair figures
(``bench_first_read_pairs_together`` 158, ``bench_closings_under_backlog`` 31) and
``bench_empty_queue_latency`` 10. Its last step to end, routing, ended 1,801 s after the
start, at 14 jobs.

The ECO's run (``signoff run signoff/flit_packer_eco.toml``) printed::

   SIGNOFF PASS flit_packer_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

``frozen`` passed 7 of 7 (ports, logic, clock tree, pins, pin order and outline with no
change), ``slack`` 39 of 39 and ``ir`` 2 of 2, with the same setup (+0.018308 ns), hold
(+0.005083 ns) and drops as the base. Its figures went to ``runs/signoff.csv``::

   cells_added 0, cells_moved 0, nets_rerouted 73, router_violations 0, drc_violations 0

Own checks
----------

Every own check passed on the base's databases::

   floorplan check: all passed
   PASS utilization: 45.9% of the core (46 +/- 2)
   PASS scan_chains: 16 of 16 chains complete, 13286 of 13286 scan flops stitched, lengths 849 850 ... 850 539
   PASS clk insertion ss: latest 408.0 ps, mean 356.9 ps (limit 440)
   PASS clk skew ss: 112.0 ps from 296.0 to 408.0 ps (limit 170)
   PASS clk skew ff: 89.0 ps from 208.4 to 297.4 ps (limit 170)
   PASS ring_clk skew ss: 20.3 ps from 130.4 to 150.7 ps (limit 40)
   PASS macro offset ff gen_queue[1].u_header_queue.u_sram.u_macro/wclk: 48.9 ps ahead of 148 launching registers (at least 45)
   PASS slvt_share: SLVT 6546 of 103967 standard cells (6.296%) in build/flow/6_final.odb, ...
   SCAN PASS: 16 chains shifted
   XCHECK PASS: every output known in 607 cycles from cycle 1 after reset release

The least macro clock offset at SS is 80.5 ps.

The ECO's own checks::

   PASS clock cells: 0 of 1595 changed (master, location, orientation, nets on the pins)
   PASS tree nets: 0 of 1597 changed (pins on the net)
   PASS cells added and moved: 0 added and 0 moved, 0 together against a limit of 3291
   PASS slvt_share: SLVT 6546 of 103967 standard cells (6.296%) in build/flow_eco/6_final.odb, ...

and ``make signoff`` ended::

   signoff: 10 passed, 0 failed
   rc=0 elapsed=7046

=============================  ===================  ===================
Figure                         signoff-11, eco-5    signoff-12, eco-6
=============================  ===================  ===================
Commits                        567fd0d to f101104   71a7478
Threads                        11 and 7             14
One ``make signoff``           no                   yes, two calls
Verdict, base and ECO          PASS, PASS           PASS, PASS (lock N/A)
Setup, SS, func                +18.3 ps             +18.3 ps
Hold, FF                       +5.1 ps              +5.1 ps
Final netlist                  a0302c1087489c11     a0302c1087489c11
Time                           not one run          15,842 s
=============================  ===================  ===================

Large views, not committed:

=========================  ============  ==================
File                       Bytes         SHA-256, first 16
=========================  ============  ==================
``6_final.gds``            193,319,684   b4792f5b5f4cfcd2
``6_final.v``              12,940,389    a0302c1087489c11
``6_final.spef``           230,814,376   2304fc2b94a194a6
=========================  ============  ==================

The GDS and SPEF carry the date of their writing, so their digests differ from signoff-11's
at the same sizes.
