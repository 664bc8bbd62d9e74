grt-1: global routing does not clear its overflow
=================================================

Global routing of the clock-tree database of cts-1 (RTL of commit 804cd2d), signals on M2 to
M7, clocks on M5 to M7, with every layer's capacity reduced by 25% for the detailed router.

What was run
------------

* The global-route stage (``flow/global_route.tcl``, 30 congestion iterations) ran for
  86 minutes. It finished its 30 iterations with overflow left, removed the double-width rule
  from one clock net (GRT-0273) and started another 30, then did the same on the root net
  ``clk``. It was stopped at that point, with no report written. Each iteration took about a
  minute at 8 threads.
* To read the congestion, the same settings were run with 3 iterations in a separate session
  (5 minutes). That run gave the table and the picture below. Its database is a diagnostic
  only and went no further.

Congestion
----------

From that run (GRT-0096)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              796623        352900           44.30%             2 /  0 / 77
   M3             1091232        432252           39.61%             0 /  1 /  8
   M4              838103        268377           32.02%             4 /  0 / 210
   M5              843707        163492           19.38%             1 /  1 / 17
   M6              578102        165413           28.61%             4 /  0 / 903
   M7              663116         26898            4.06%             1 /  0 /  1
   Total          4810883       1409332           29.29%            12 /  2 / 1216

.. image:: congestion.png
   :width: 420

Of the 422 congested grid cells, 410 are short of horizontal tracks. All lie in one column
from x = 118 to 145 um, from the south core edge up to the south side of the keep-out: over
the easternmost pair of data-buffer macros and in the band between that pair and the
keep-out. The band between the keep-out and the north macro row, which design review DR-11
named, has no congested cell.

Diagnosis
---------

The whole datapath west of x = 120 um (the eight data-buffer read ports, the header queues'
heads, the compressor and the grant stage) feeds the shifter and assembler in the east
region, so every such net crosses the column. There, the keep-out blocks M1 to M7 over
24 um of the height, and the south macro pair blocks M1 to M4 over another 34 um, where
only M6 carries horizontal signals, beside the M6 power straps. The remaining horizontal
tracks in the band between them are too few. Overall usage is only 29%, so the shortage is
local.

Next fixes
----------

* Move the south macro row west, as the plan's floorplan has it (rows from about x = 20 um;
  the row now starts at 36.3 um because the north row is shifted to put the keep-out under a
  back-to-back edge, and the south row follows it). The south row does not meet the keep-out,
  so it can end near x = 147 um and leave the column over its last pair free on M2 and M4.
* Give the global router per-layer reductions in place of a flat 25%: M6 loses part of its
  tracks to the power straps already, and M7 is almost unused.
* Cap the placement density in the column, so that fewer local nets compete there.
* Cut the hold buffers of cts-1 (9,970), most of them on scan paths, by lowering the skew.

Routing, fill, GDS and every check that needs them were not run.
