signoff-6: whole run with the early launch of header_valid
==========================================================

The flow at 8 threads in a clone of its own, with ``build/`` on the machine's cache. Synthesis
to placement ran at commit abe571a and are the same at every later commit of this run. The
first start ran the clock tree stage onward at that commit, with a lead of 60 ps for the
early launch. The second start ran the clock tree stage onward again at commit 6454f53, with
a lead of 140 ps and the repair round's setup repair without its critical Vt swap. The
machine was shut down during the sign-off command's run on the second start's database, so
no verdict of that run was recorded. The figures below come from the stages' own reports.

First start, lead 60 ps
-----------------------

The tree stage moved the four ``header_valid`` registers from 336.3 to 284.0 ps at SS, onto
``clknet_leaf_32_clk``, the leaf that feeds the ring's clock gates. Global route read setup
-43.7 ps, hold -7.4 ps and an overflow of 3,955 (657 s). The route stage reached zero markers
at its iteration 7 (44,566, 7,068, 4,878, 219, 5, 2, 2 and 0, in 1,925 s).

The repair round took 2,273 s. It changed 1,753 nets (337 cells added, 31 resized, 14 moved,
1 removed), and its router drew 1,754 nets in 907 s with no marker left. After the round
setup read -55.5 ps on the path from ``header_valid[0]`` to ``gen_ring[3].content[154]``,
whose data path the second route had stretched to 1,208 ps (CRPR 31.4 ps). The next path
had +13.5 ps, and hold was met (+3.9 ps). The lead was therefore raised to 140 ps, taken
nearer the root.

Second start, lead 140 ps
-------------------------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Synthesis                      81
Floorplan, grid, scan swap     68
Global placement               530
Detailed placement             59
Clock tree                     473       header_valid 336.3 to 198.9 ps at SS
Global route                   624       setup -29.0 ps, hold -41.6 ps, overflow 4,032
Detailed route                 1,963     0 markers at iteration 6
Repair round                   5,157     see below
Finish, GDS, picture           249
=============================  ========  ==============================================

The early launch took the registers onto ``clknet_1_1_0_clk`` (their inputs had 535.5 ps of
setup). At global route the worst setup path ran from a header queue's ``entry_slot`` to
its ``head_match`` (-29.0 ps, TNS -0.197 ns), and the worst hold path from
``item_beat_first[3]`` to ``quarter_slot``. The route stage counted 42,473, 6,859, 5,128,
174, 5, 4 and 0 markers.

On the routed wires the round read setup -39.3 ps and hold -38.2 ps. Its repair met setup
at +15.5 ps and hold at +5.0 ps on its own extraction and estimate, with 249 cells added, 4
resized, 1 moved and 1 removed in 1,355 nets. The router drew 1,357 nets in 998 s and left 4
markers, and each of the three marker passes left one.

Result
------

The finish stage read setup -20.1 ps at SS on three endpoints, from
``u_alignment_shifter.quarter_slot[5]`` to ``u_flit_assembler.gen_ring[3|1|0].content[320]``
(the next paths +3.2 and +10.6 ps), and hold +4.3 ps at FF (+4.9 ps on inputs to
registers). The ``header_valid`` family that missed on signoff-5 (-18.5 ps) no longer
appears. The shifter's S stage is launched from its own clock gate, whose branch has the
largest insertion of the tree, into the ring, which is clocked through the undelayed tree,
and the second route stretched the long wires of that family by 30 to 70 ps past the
round's estimate.

One router marker stays, an M2 short between ``macro_clock_tap_net_16`` and the keep-out's
obstruction at y 102.64 um. The round's clock-pin slew step found ``header_valid[1]``, west
of the keep-out, over the bound on the early launch leaf, whose buffer stood at (162.0,
98.8 um) east of it, and gave it a copy of that buffer at (73.9, 89.1 um) fed from the tap
net at the keep-out's east edge (144.3, 102.6 um). The incremental global route gave that
branch no guide, so the router crossed the keep-out on M2, and each marker pass routed it
the same way.

What changed for the next run
-----------------------------

- The early launch gets one buffer for each side of the keep-out, each at its own registers'
  centroid and on its own tap, so that no early launch leaf spans the keep-out (commit
  4812cd9).
- The base's repair round repairs setup to 40 ps, since its own figure fell by 21 ps on
  signoff-5 and 36 ps here once its router had drawn the changed nets again (commit
  4812cd9). The ECO's round keeps 15 ps.

Not run or not read: the sign-off command's verdict on this build, its DRC windows, IR drop
and power, the clock report and the own checks on the second start's database, and the
ECO on this base.
