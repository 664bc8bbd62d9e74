grt-2: per-layer track reductions clear the overflow
====================================================

The same clock-tree database as grt-1 (cts-1, RTL of commit 804cd2d), routed globally with
a reduction for each layer in place of a flat 25%. M4 and M6 are the only horizontal
layers that cross the macros, and M6 already loses tracks to the power straps, so they
keep back less.

==========  ================  ================
Layer       grt-1 reduction   grt-2 reduction
==========  ================  ================
M2          0.25              0.25
M3          0.25              0.25
M4          0.25              0.10
M5          0.25              0.20
M6          0.25              0.05
M7          0.25              0.20
==========  ================  ================

The first run with these values was a diagnostic session of 10 congestion iterations, which
finished in 3 minutes 16 seconds (GRT-0096)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              796623        355690           44.65%             0 /  0 /  0
   M3             1091232        428450           39.26%             0 /  0 /  0
   M4              942439        278194           29.52%             0 /  0 /  0
   M5              851274        160914           18.90%             0 /  0 /  0
   M6              749411        164471           21.95%             0 /  0 /  0
   M7              761858         26107            3.43%             0 /  0 /  0
   Total          5192837       1413826           27.23%             0 /  0 /  0

That session read no constraints, so the router saw no clock nets and gave the trunks no
double rule. The global-route stage itself, with the constraints and the trunk rule, then
stopped in its ninth extra iteration::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (127, 176) usage=65535 limit=3300

The usage had wrapped below zero while the router ripped up nets with the double rule,
which cts-1 had put on 506 trunk nets. The stage now keeps the rule on the 10 nets within
two buffer levels of each clock port, where the trunk wires are longest, and takes it off
the 496 deeper ones. The plan asks for the rule on the trunks, so this is a workaround until
the router handles it.

With that, the stage routed without overflow in 174 seconds (20 iterations allowed)::

   Total          5192837       1366063           26.31%             0 /  0 /  0

and every region that design review DR-11 names reads zero, from
``build/flow/reports/grt_overflow.rpt``::

   region             box (um)                       horizontal   vertical
   north_channel_0    44.6 132.7 59.7 166.3                   0          0
   south_channel_3    139.9 2.2 154.9 35.8                    0          0
   keepout_band       119.6 111.6 143.6 132.7                 0          0
   congested grid cells: 0

At the global-route estimate, setup repair took 57 endpoints from -52.3 ps to +0.7 ps
(23 cells resized, 8 buffers), and hold repair added 2,061 buffers for 1,795 endpoints that
started at -30.6 ps, the worst a scan input. The stage took about 26 minutes. Its timing
afterwards, from ``build/flow/reports/grt_timing.rpt``::

   group                corner check  slack (ps)  endpoint
   clk_in_to_reg        ss     setup       108.3  u_ingress.data_spare[416]_reg/D
   clk_reg_to_reg       ss     setup         1.3  item_complete[1]_reg/D
   clk_reg_to_out       ss     setup       166.7  fabric_core_ready
   clk_in_to_reg        ff     hold          3.7  u_ingress.data_spare[495]_reg/D
   clk_reg_to_reg       ff     hold          9.4  beat_write_data[377]_reg/SI

The detailed-route stage first stopped on a deprecated option (DRT-0509: the routing layers
now come from ``set_routing_layers``) and was started again once that was fixed. The smaller reductions leave the detailed router less slack on M4 and
M6 in the column that overflowed in grt-1, which is where its markers are expected if it
struggles.

Detailed routing was then started on this database (10 threads). Its first pass took about
30 minutes and ended with 48,803 violations (DRT-0199). The later passes, the DRC count,
fill and GDS were not reached.
