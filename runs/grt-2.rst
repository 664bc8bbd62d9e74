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

Demand rose by 0.3% against grt-1, so the routes barely changed. The smaller reductions
leave the detailed router less slack on M4 and M6 in the column that overflowed in grt-1,
which is where its markers are expected if it struggles. The settings are now the flow's
(``routing_adjustment`` in ``flow/settings.tcl``), and the global-route stage was started on
this database with them, followed by detailed routing.
