signoff-4: whole run with a clean route stage
=============================================

``make signoff THREADS=8`` from an empty build, started at commit 72844e3, in a clone of its
own with ``build/`` on the machine's cache. The repair round was started twice more at later
commits, as set out below, and the final database is the one that commit 727a5c1 builds.
The sign-off command then ran as ``signoff run signoff/flit_packer.toml -j 8 --record``,
followed by the project's own checks.

The verdict, as printed::

   SIGNOFF FAIL flit_packer (not signed off): 20 passed; failed: drc; open: routing, ir, lvs,
   slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` failed only on its pending row, since the deck found no marker any more in the 75
windows that it drew (``fail pending/*: nothing fails under the pending row
flit_packer:drc:*: remove the row``). The row is removed, and every other failure is on the
pending list, where each row now gives signoff-4's figure and cause. ``rebuilt`` had no
entries when the run started; the views of this run are committed in ``views/base`` since.

The sign-off command was then run again on the same build at commit 10a3031, with the
updated pending list, the ``[[rebuilt]]`` entries and this run's ``runs/signoff.csv``
(``signoff run signoff/flit_packer.toml -j 8 -D flow=...``, 2,651 s)::

   SIGNOFF OPEN flit_packer (not signed off): 23 passed; open: routing, ir, lvs, slack,
   clocks, electrical, goals; not applicable: frozen, antenna, levels, faults

``drc`` (3 of 3), ``rebuilt`` (6 of 6) and ``record`` (29 of 29) pass there.

Stages and time
---------------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Synthesis                      122
Floorplan, grid, scan swap     126
Global placement               1,014
Detailed placement             87
Clock tree                     599       as cts-9: +0.9 ps, hold +9.9 ps
Global route                   1,029     as grt-8: -86.0 ps, overflow 4,392
Detailed route                 2,987     route-7: 0 markers
Repair round                   2,505     third start, see below
Finish, GDS, picture           417
Views                          569       abstract, three Liberty, two SDC
Sign-off command               2,615
=============================  ========  ==============================================

The stages add up to 9,455 s, and with the sign-off command and the own checks the run takes
about 3.5 hours at 8 threads, within the five hours asked. The two repair rounds that were
stopped (about 7,150 s and 3,180 s) are not counted.

Repair round
------------

On route-7's extracted wires the round read -89.3 ps of setup (from
``u_alignment_shifter.header_valid[2]`` into the flit assembler's ring registers) and -5.6 ps
of hold at FF. It added 7 clock-pin slew buffers, 51 slew buffers and 160 hold buffers,
resized 137 cells (119 of them to a faster Vt), and met setup at +5.6 ps on its extraction.
722 nets were routed again.

The first start, with the router uncapped, held 28 to 30 markers from iteration 4 to 16 and
then grew::

   iteration   0     4     8    16    25    48    49    57
   markers  5,943   30    28    52    41   234   943  3,006

Each iteration read the whole die in about five minutes. It was stopped at iteration 57.
Most of the markers are M2 shorts at the pins of buffers that the round had added among the
shifter's AND-OR cells, for example::

   violation type: Short
     srcs: net:net4328 net:net19430
     bbox = (82.9570, 65.7180) - (83.1110, 65.7360) on Layer M2

``net4328`` is the input of ``wire27151``, a ``BUFx2`` that the round placed at (82.94,
65.61) um. The second start (commit be0211c) stopped the router after iteration 8 and gave
the nets on both sides of each marker left (49 nets) a router session of their own. That
session began again at 28 markers, with five minutes an iteration, and was stopped in its
second iteration. Commit 727a5c1 keeps the stop after iteration 8 and drops the extra session.
Its round is the same as the second start's up to the router's end (the router's counts
matched iteration for iteration), so the database that the second start's router wrote was
put in place and the round's last session, the timing on the extracted wires, was run on it
by hand in the same way as the stage runs it::

   repair route: 722 nets, 28 markers, 1594 s

After the round, on its own extraction, setup read -13.6 ps and hold -15.8 ps at FF. The
router's detours round the new cells took more than the round's 5 ps margins.

Sign-off checks against signoff-2
---------------------------------

============  ===========================================  ===========================================
Check         signoff-2 (route-3)                          signoff-4 (route-7 and its repair round)
============  ===========================================  ===========================================
slack         setup -1.5 ps (3 endpoints), hold met        setup -13.6 ps at SS (5 endpoints, TNS
                                                           -39.2 ps), hold -15.8 ps at FF (12) and
                                                           -5.9 ps at TT (1), both modes
electrical    303 pins over 320 ps at SS                   63 at SS, 52 at TT, 49 at FF (worst
                                                           453 ps at ``place6548/A``)
clocks        12 clock pins at 88.6 ps at TT               clock-pin slew passes (52.8 ps at TT);
                                                           port skew 75.2 ps at SS against 58.8 ps
                                                           at 5 of 1,913 port registers
ir            VDD 2.56%, VSS passes                        VDD 2.51%, VSS 2.75%, both at
                                                           ``clkbuf_4_0__f_clk_regs``
drc           226 markers in 75 windows                    0 in 75 windows (26,711 in stock rules,
                                                           not judged)
lvs           127 shorts                                   23 shorts
routing       28 of 32 items fail                          5 of 9 fail, on 28 router markers
============  ===========================================  ===========================================

The port skew is set by the repair round itself. Five port registers of the fabric data
channel at the south-west corner hang on one of its clock-pin slew buffers::

   fail port_skew/func/SS/clk: 0.075183 ns (at most 0.0588), u_ingress.data_head[501]_reg/CLK at 0.3921, mean 0.317; 5 of 1913 port registers over
   u_ingress.data_head\[501\]_reg clock net clock_slew_net_027123 driver clock_slew_buffer_027140 BUFx12f_ASAP7_75t_SL

Other figures of the run: power 82.4 mW in the workload at SS (macros 55.2 mW, an estimate
on the typical-only macro model), 101,564 placed cells, 50.9% of the core with the tree and
repair, 1,071,660 um of wire and 1,252,588 vias.

Worst paths
-----------

From the finish stage's reports on the extracted wires (``final_*.rpt``), five paths each::

   clk_reg_to_reg, SS, setup
      -13.6  u_alignment_shifter.header_valid[3]_reg -> u_flit_assembler.gen_ring[1].content[71]_reg
       -8.3  u_alignment_shifter.header_valid[3]_reg -> u_flit_assembler.gen_ring[3].content[71]_reg
       -7.7  u_alignment_shifter.header_valid[3]_reg -> u_flit_assembler.gen_ring[0].content[71]_reg
       -5.1  u_alignment_shifter.header_valid[3]_reg -> u_flit_assembler.gen_ring[2].content[71]_reg
       -4.5  u_ingress.granted_late[1]_reg -> u_ingress.header_gate_reg
   clk_reg_to_reg, FF, hold
      -15.8  u_header_compressor.context_tag[267]_reg -> gen_queue[5].u_header_queue.entry_slot[1]_reg
      -11.0  u_header_compressor.context_address[734]_reg -> gen_queue[5].u_header_queue.entry_slot[2]_reg
       -6.5  gen_queue[6].u_header_queue.gen_slot[1].header[11]_reg -> gen_queue[6].u_header_queue.granted_header[11]_reg
       -5.7  gen_queue[5].u_header_queue.gen_slot[0].header[46]_reg -> u_header_compressor.context_valid[20]_reg
       -5.3  u_header_compressor.context_address[801]_reg -> u_header_compressor.context_valid[23]_reg
   clk_in_to_reg, SS, setup
       26.0  fabric_header[3] -> u_ingress.header_gate_reg
       82.2  fabric_header_valid -> u_ingress.header_spare[126]_reg
       85.4  fabric_header_valid -> u_ingress.header_spare[125]_reg
       85.8  fabric_header_valid -> u_ingress.header_spare[124]_reg
       87.0  fabric_header_valid -> u_ingress.header_spare[127]_reg
   clk_in_to_reg, FF, hold
        5.8  fabric_data[494] -> u_ingress.data_spare[494]_reg
        5.9  fabric_data[458] -> u_ingress.data_spare[458]_reg
        6.0  fabric_data[508] -> u_ingress.data_spare[508]_reg
        6.2  fabric_data[477] -> u_ingress.data_spare[477]_reg
        6.4  fabric_data[438] -> u_ingress.data_spare[438]_reg
   clk_reg_to_out, SS, setup
       74.7  u_fabric_gate.stages_reg -> fabric_header_ready
      114.8  u_fabric_gate.stages_reg -> fabric_space[7]
      121.4  u_fabric_gate.stages_reg -> fabric_space[2]
      124.9  u_fabric_gate.stages_reg -> fabric_space[6]
      130.3  u_fabric_gate.stages_reg -> fabric_space[3]
   clk_reg_to_out, FF, hold
       28.8  sector_data[204]_reg -> sector_data[204]
       28.8  sector_data[351]_reg -> sector_data[351]
       29.4  sector_data[353]_reg -> sector_data[353]
       29.4  sector_data[359]_reg -> sector_data[359]
       29.5  sector_data[233]_reg -> sector_data[233]
   ring_clk_reg_to_reg, FF, hold
       10.9  u_ring_stop.snapshot_bits[49]_reg -> u_ring_stop.bank_bits[122]_reg
       11.0  u_ring_stop.u_config_crossing.held_data[127]_reg -> u_ring_stop.u_config_crossing.held_data[133]_reg
       11.9  u_ring_stop.snapshot_bits[76]_reg -> u_ring_stop.snapshot_bits[39]_reg
       11.9  u_ring_stop.u_config_crossing.held_data[29]_reg -> u_ring_stop.u_config_crossing.held_data[14]_reg
       12.0  u_ring_stop.snapshot_bits[50]_reg -> u_ring_stop.bank_bits[129]_reg

The ring clock's setup paths have more than 9 ns of slack, and no path runs from an input
straight to an output. The port groups' worst paths (``final_ports.rpt``): sector outputs
+470.8 ps at SS and +28.8 ps hold at FF, ``credit_return`` +375.0 ps and +14.3 ps,
``sector_ready`` +269.4 ps and +10.1 ps.

Own checks
----------

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
Floorplan check        all passed: utilization 45.7%, outline 1.307, keep-out clean,
                       pin sides, macro rows, 16 chains of 849 (ring 539)
Clock report           fails: clk skew 161.8 ps and insertion 421.5 ps at SS, skew
                       124.9 ps and insertion 301.3 ps at FF (40 and 300 asked);
                       every macro clock pin leads by 55.9 ps or more at FF (45
                       asked), ring_clk passes
Scan shift simulation  passes: 16 of 16 chains, all 13,274 scan flops (241 s)
Four-state simulation  passes: every output known from the first cycle after reset
=====================  ===========================================================

Views
-----

``make views`` wrote the base revision's views from the final database. The text views are
committed in ``views/base``. The large ones:

=========================  ===========  ==========================
File                       Bytes        SHA-256, first 16 digits
=========================  ===========  ==========================
``flit_packer.gds``        186,085,218  5f8346a3ab926a67
``flit_packer.v``          12,745,742   28185df918168397
``flit_packer.spef``       222,623,407  408fa37fc04583a5
=========================  ===========  ==========================

Not run
-------

The ECO on this database stopped in its first stage (eco-2). ``signoff run --release`` was
not run, since the verdict is not a pass.
