cts-2: macro taps on the place-3 database
=========================================

The clock-tree stage (``make THREADS=8 EFFORT=full cts``) on the placed database of place-3
(RTL of commit aa1aa4c). It took three attempts, about 15 minutes each.

First attempt: the stage stops
------------------------------

The macro pairs start on taps chosen by estimate, and each round moves a pair that leads its
launching registers by less than 80 ps at SS to an earlier tree buffer. In the third round
the north-west pair had no earlier buffer left and stood below the 72 ps floor::

   macro taps, round 1: 8 pairs moved up, least lead 49.6 ps
   macro taps, round 2: 2 pairs moved up, least lead 64.8 ps
   Error: cts.tcl, 328 the macro pair north_0 leads by 65.5 ps at SS, and no tree buffer arrives earlier

The pair had led by 77.9 ps in round 2, on the root net ``clknet_0_clk``, and lost 12 ps with
no change to its own branch. Every pair on one tree net shared one tap buffer, and pairs
moving up chose the root net too (north_2 and north_3 in round 2 of the third attempt), so
that buffer came to drive several long wires. This was taken as the cause, and the third
attempt bears it out. The first attempt's rounds printed no tap names.

Second attempt: a repeater
--------------------------

A repeater halfway along a pair's wire (131 um from the tap buffer) was tried as a fallback.
It made the pair slower: 60.9 ps of lead in the next round, since the repeater's own delay is
larger than the half of the wire's delay that it saves on 131 um of M5. The change was dropped.

Third attempt: a tap buffer for each pair
-----------------------------------------

Each pair now gets its own tap buffer on the tree net it chooses (commit 65c5f96). The rounds
settle in three::

   macro taps, round 1: 8 pairs moved up, least lead 62.9 ps
   macro taps, round 2: 4 pairs moved up, least lead 70.6 ps
   macro taps, round 3: 0 pairs moved up, least lead 83.6 ps

Five pairs hang on the root net, two on ``delaynet_20_clk`` and one on ``delaynet_23_clk``.
Every macro clock pin leads by 83.6 to 115.7 ps at SS (``cts_macro_taps.rpt``).

After the tree, repair and legalization (``cts_timing.rpt``, placement estimate)::

   clk_reg_to_reg       ss     setup        24.2  u_data_buffer.head_index[18]_reg/D
   clk_in_to_reg        ss     setup        52.1  u_ingress.header_gate_reg/D
   clk_reg_to_reg       ff     hold          9.0  u_data_buffer.u_sram_2.write_data[4]_reg/D

``cts_slack.rpt`` gives a worst setup slack of +0.31 ps and a worst hold slack of +8.97 ps.
The tree has 1,437 buffers on ``clk`` and 36 on ``ring_clk``, and hold repair inserted 10,241
buffers, about as many as in cts-1.

From ``scripts/clock_report.tcl`` on this ``4_cts.odb`` (placement estimate), one corner a
session::

   FAIL clk insertion ss: latest 373.4 ps, mean 347.2 ps (limit 300)
   FAIL clk skew ss: 68.3 ps from 305.1 to 373.4 ps (limit 40)
   PASS clk insertion ff: latest 256.2 ps, mean 230.7 ps (limit 300)
   FAIL clk skew ff: 56.5 ps from 199.7 to 256.2 ps (limit 40)

Every macro clock pin leads its launching registers by 48.7 ps or more at FF (at least 45).

This database served as a rehearsal of the later stages, because the RTL changed once more
(commit 7d8ce41) while it was built.
