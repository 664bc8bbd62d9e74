cts-1: first clock tree
=======================

The clock-tree stage (``flow/cts.tcl``, 8 threads) on the placed database of place-2 (RTL of
commit 804cd2d), with timing repair at SS and FF after the tree. The stage took about
20 minutes.

The stage script was changed after this run: it now feeds each macro pair through a tap
buffer and moves the pair to an earlier tap until it leads its registers by 80 ps at SS,
keeping it where it is if no earlier tree buffer exists and the lead is at least 72 ps. The
committed script, run again on the same database (4 threads, 1,291 s), gives nearly the
same tree: setup +11.2 ps at SS, hold +10.0 ps at FF, clk skew 65.4 ps and latest insertion
390.3 ps at SS, macro offsets 52.5 to 87.9 ps at FF, 74 trunk nets with the double rule and
10,240 hold buffers. The later stages (grt-2 and the detailed route) ran on the database
below, from the earlier script.

The tree
--------

* The 32 macro clock pins are taken off the tree before it is built, and hung afterwards on
  eight pair buffers, one for each face-to-face macro pair, driven from an early tap.
* ``clk`` has 1,442 tree buffers and ``ring_clk`` 31. 506 trunk nets carry the double width
  and spacing rule.
* Hold repair at FF with a 10 ps margin inserted 9,970 hold buffers (+4.5% of cell area). The
  worst endpoints are scan inputs (``SI``) between neighbouring chain flops, which sit on
  different leaf clusters.

From ``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement estimate of parasitics), one
corner per session::

   FAIL clk insertion ss: latest 402.7 ps, mean 358.1 ps (limit 300)
   FAIL clk skew ss: 68.3 ps from 334.4 to 402.7 ps (limit 40)
   PASS clk insertion ff: latest 263.5 ps, mean 236.4 ps (limit 300)
   FAIL clk skew ff: 47.1 ps from 216.4 to 263.5 ps (limit 40)
   PASS ring_clk skew ss: 20.4 ps from 144.5 to 164.8 ps (limit 40)

Every macro clock pin passed its offset: 53.1 to 100.7 ps ahead of its launching registers
at FF (at least 45 ps required) and 88.1 to 136.3 ps at SS.

Timing after the tree
---------------------

From ``build/flow/reports/cts_timing.rpt`` (placement estimate, propagated clocks)::

   group                corner check  slack (ps)  endpoint
   clk_in_to_reg        ss     setup       109.5  u_ingress.data_spare[416]_reg/D
   clk_reg_to_reg       ss     setup        11.2  gen_queue[4].u_header_queue.head_match_reg/D
   clk_reg_to_out       ss     setup       161.0  fabric_core_ready
   clk_reg_to_reg       ff     hold          9.9  u_header_compressor.context_address[452]_reg/SI
   clk_in_to_reg        ff     hold         10.1  u_ingress.data_spare[138]_reg/D

Setup repair after the tree took 30 endpoints from -69.9 ps to +0.5 ps by resizing 13 cells
and adding 6 buffers.

Diagnosis and next fixes
------------------------

* The insertion delay and skew miss the plan's aims (300 ps and 40 ps at SS). Which sinks
  arrive latest has not been traced yet. The clock gates of the register banks are the
  first suspects, since the tree builder balances gated against ungated branches coarsely.
  Next: report the latest and earliest sinks, then cluster the gates with their registers.
* The worst hold endpoints are scan inputs between chain neighbours. Lower
  skew and chains ordered within a leaf cluster should need far fewer buffers.
