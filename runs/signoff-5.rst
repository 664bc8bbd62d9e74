signoff-5: whole run with the denser M5 grid and the new repair round
=====================================================================

The flow from an empty build, at 8 threads in a clone of its own with ``build/`` on the
machine's cache. Make ran in the same build folder several times while the repair round
was finished: ``make cts`` at commit e37572a, ``make route`` at 5f2b051, and ``make
signoff`` at b48246d (whose change to ``flow/incremental.tcl`` made the route stage run
again), at d198f9f (after the first start of the repair round stopped with EST-0104) and at
036a053. Every stage is rebuilt when the content of one of its inputs changes, and the
last ``make signoff`` found every stage up to date, so the build is the one that commit
036a053 makes from an empty folder. The stopped repair start and the first route stage
(2,054 s, the same result) are not counted below.

The first sign-off run, at commit 036a053, printed::

   SIGNOFF FAIL flit_packer (not signed off): 22 passed; failed: ir, lvs, clocks, electrical;
   open: routing, slack, goals; not applicable: frozen, antenna, levels, faults, record

``ir``, ``lvs``, ``clocks`` and ``electrical`` failed only on their pending rows
(``nothing fails under the pending row ...: remove the row``): every other item of those
checks passed. Those rows are removed in commit 3a2c377, and the others carry this run's
figures. The sign-off command was then run again on the same build at that commit
(``make signoff-run THREADS=8``, about 2,200 s, with the ECO's stages running beside it),
which also wrote ``runs/signoff.csv``::

   SIGNOFF OPEN flit_packer (not signed off): 26 passed; open: routing, slack, goals;
   not applicable: frozen, antenna, levels, faults, record

IR drop reads 1.04% on VDD and 1.29% on VSS. Power in the workload at SS is 82.1 mW, of which
the macros take 55.2 mW (an estimate on the typical-only macro model).

Stages and time
---------------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Synthesis                      85
Floorplan, grid, scan swap     69
Global placement               573
Detailed placement             71
Clock tree                     448
Global route                   708       setup -76.2 ps, hold -27.8 ps, overflow 4,015
Detailed route                 2,037     0 markers at iteration 8
Repair round                   3,898     see below
Finish, GDS, picture           258
Views                          377       abstract, three Liberty, two SDC
Sign-off command               1,800     the first run, about
=============================  ========  ==============================================

The stages add up to 8,524 s, and with the sign-off command and the own checks the run takes
about 2.9 hours at 8 threads, within the five hours asked.

The route stage counted 44,387, 7,019, 4,867, 159, 7, 3, 1, 1 and 0 markers in its
iterations (route-7 on the grid at 10.8 um: 31,190 to 0 in 2,987 s), so the M5 straps at
5.4 um did not stop the router from converging (ir-1).

Repair round
------------

On the route's extracted wires the round read -70.7 ps of setup and -29.9 ps of hold at FF.
Eight clock pins of ``clknet_leaf_124_clk_regs`` got a copy of their leaf driver at their
centroid. Repair added 75 slew buffers in 79 nets, three buffers half way along nets it had
left over the slew limit, and 188 hold buffers, and met setup at +2.8 ps on its own
extraction and estimate::

   repair: 1782 nets changed, marked or over changed cells, 1782 to route again, cells 327 added, 22 resized, 5 moved, 1 removed
   repair route: 1782 nets, 7 markers, 1032 s
   repair_markers_1: 1 cells moved, 14 nets changed, marked or over moved cells, 14 to route again
   markers pass 1: 1 markers after the router
   markers pass 2: 1 markers after the router
   markers pass 3: 1 markers after the router

Of the 1,782 nets, 1,190 were routed again because their M1 or M2 wires crossed one of the
349 new, resized or moved cells. The router's first session counted 20,541, 1,160, 705, 54,
32, 32, 8, 8 and 7 markers, against repair-6's 34 at the end without those nets.

The marker that stays is an M4 spacing between ``net25348`` and the keep-out's
obstruction::

   violation type: Metal Spacing
     srcs: obstruction: ... net:net25348
     bbox = (120.0830, 99.2160) - (120.1500, 99.2400) on Layer M4

The net runs from x 55 to 181 um at y 100.7 um, across the keep-out's rows. The global
router took it down M5 in the gcell column at x 119.70 to 120.27 um, which straddles the
keep-out's west edge at 120.15 um. Less than half of that guide lies inside the keep-out,
so the detour keeps it, and every marker pass routed the net again in the same guides. The
next step is to cut such a guide at the edge, with room for the spacing, for the nets that a
keep-out marker names.

Sign-off checks against signoff-4
---------------------------------

============  ===========================================  ===========================================
Check         signoff-4                                    signoff-5
============  ===========================================  ===========================================
slack         setup -13.6 ps at SS (5 endpoints), hold     setup -18.5 ps at SS in func (33 of 28,075
              -15.8 ps at FF (12), -5.9 ps at TT (1)       endpoints, TNS -0.249 ns), hold met
                                                           (+1.7 ps)
electrical    63 pins over the slew limit at SS            passes
clocks        port skew 75.2 ps at 5 port registers        passes
ir            VDD 2.51%, VSS 2.75%                         passes
lvs           23 shorts                                    passes
routing       28 router markers                            1 router marker (5 of 6 items pass)
drc           0 in 75 windows                              passes
============  ===========================================  ===========================================

The worst setup path runs from ``u_alignment_shifter.header_valid[3]`` through the shifter's
select logic into ``u_flit_assembler.gen_ring[3].content[315]``. Its launch clock arrives
at 343.2 ps through the register tree, which the tree stage delays by four buffers so that
the macros lead, and its capture clock at 289.6 ps through the ring's clock gate on the
undelayed tree. The 54 ps between them is most of the miss::

   Startpoint: u_alignment_shifter.header_valid[3]_reg
   Endpoint: u_flit_assembler.gen_ring[3].content[315]_reg
   ...
      340.2 ^ clkbuf_leaf_118_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
     1447.8   data arrival time
     1463.3 ^ clkbuf_leaf_2_u_flit_assembler.gen_ring[3].ring_clk/Y (BUFx12f_ASAP7_75t_SL)
      -18.5   slack (VIOLATED)

Worst paths by group
--------------------

The five worst paths of each ``clk`` path group, from the finish stage's reports on its own
extraction (``build/flow/reports/final_*``), which give the same worst setup as sign-off.
Slack in ps:

=====================  ======================================================  =================
Group and check        Worst five (start to end)                               Slack
=====================  ======================================================  =================
In to register, SS     ``fabric_header[70]`` to ``u_ingress.header_gate``;     +50.5, +61.9,
setup                  ``fabric_data_valid`` to ``u_ingress.data_spare``       +62.6, +63.2,
                       [398] to [395]                                          +63.8
Register to register,  ``u_alignment_shifter.header_valid[3]`` to              -18.5, -17.6,
SS setup               ``u_flit_assembler.gen_ring[3|0].content`` [315],       -16.3, -16.1,
                       [315], [239], [328], [239]                              -15.5
Register to out, SS    ``u_fabric_gate.stages`` to ``fabric_header_ready``,    +96.6, +137.0,
setup                  ``fabric_space`` [5], [7], [0], [2]                     +137.8, +142.9,
                                                                               +145.2
In to register, FF     ``fabric_data`` [446], [457], [461], [124], [511] to    +3.8, +5.9,
hold                   the ingress data registers                              +6.1, +6.2, +6.7
Register to register,  ``gen_queue[4|3].u_header_queue.granted_header`` to     +4.8, +4.8,
FF hold                ``u_alignment_shifter.header_word``, and                +5.0, +5.2, +5.3
                       ``u_ingress.data_head[464]`` to ``beat_write_data``
Register to out, FF    ``sector_data`` [317], [312], [311], [310], [321]       +27.6, +27.8,
hold                                                                           +28.1, +28.5,
                                                                               +28.7
=====================  ======================================================  =================

Other figures of the run: power 82.1 mW in the workload at SS (an estimate on the
typical-only macro model), 100,003 placed cells and 5,737 taps, 51% of the core with the tree
and repair, and wire length 1.05 m. The clock report fails its skew and insertion aims
(177.6 ps and 443.0 ps at SS, 140.3 ps and 321.8 ps at FF), and every macro clock pin leads
by 63.8 ps or more at FF. The floorplan check, scan shift on 16 of 16 chains and the
four-state simulation pass.

Large views, not committed:

===================  ============  ==================
File                 Bytes         SHA-256, first 16
===================  ============  ==================
``6_final.gds``      190,134,788   3721b0ac9f47b195
``6_final.v``        12,623,551    aaf4d9423246fea7
``6_final.spef``     224,727,960   c78846453a292c45
===================  ============  ==================

The layout picture of this run is ``runs/final.png``.
