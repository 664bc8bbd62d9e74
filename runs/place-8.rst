place-8: M6 core straps at 10.8 um, judged at global route
==========================================================

A trial in a build folder of its own at 6 threads, from the power grid through the clock
tree, with the scripts of commit dcb9c87 and the M6 core straps at 10.8 um instead of
5.4 um. grt-6 had left its overflow mostly on the horizontal layers (M6 1,877, M4 959 and
M2 526 of 3,416), and the M6 straps take two 0.288 um wires out of every pitch of that
layer. Each placement was then routed globally in the same short way as in route-4 (three
congestion iterations, trunk rule off, no repair), with the router's table printed:

==========  ====================  ====================
Layer       place-7, M6 at 5.4    place-8, M6 at 10.8
==========  ====================  ====================
M2          788                   672
M3          32                    13
M4          2,897                 2,318
M5          18                    12
M6          2,772 of 597,707      2,525 of 625,428
M7          19                    14
Total       6,526                 5,554
==========  ====================  ====================

M6 gains 4.6% of its resources, and the total overflow falls by 15%. The placement is a new
global placement, so part of the difference may be its own. Placement and tree figures of
the trial:

================================  ===============  ===============
Figure                            place-7, cts-8   place-8
================================  ===============  ===============
WNS at placement (ps)             +5.7             +31.9
Setup after the tree (ps)         +1.4             +0.8
Hold after the tree (ps)          +9.9             +10.0
Hold buffers at the tree          9,320            8,537
Utilization, placed               45.7%            45.7%
================================  ===============  ===============

The change was taken (commit 54c6d1a). The trial's router was stopped before its first
iteration ended, to leave memory for other runs, so its markers were not counted. The chain
itself then ran from the grid through the tree at 8 threads (``make route THREADS=8
EFFORT=full``, commit 018c63d) and gave the same figures: 89,120 instances, +31.9 ps at
placement, +0.8 ps and +10.0 ps after the tree, 8,537 hold buffers.
