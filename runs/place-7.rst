place-7: M5 core straps at 10.8 um
==================================

The flow through detailed placement at full effort (``make cts THREADS=8 EFFORT=full``,
the grid of commit cbeed23 and otherwise the settings of place-6). The only change against
place-6 is the power grid: the core's M5 straps stand every 10.8 um instead of 5.4 um,
because route-3's markers gathered under them (see route-4). Placement is a new run of
the same settings, so its differences from place-6 are also those of a new global
placement.

================================  ===============  ===============
Figure                            place-6          place-7
================================  ===============  ===============
WNS (ps)                          +17.6            +5.7
TNS (ns)                          0                0
Utilization, placed               45.7%            45.7%
Instances                         89,149           88,962
Routability pass, last overflow   8.17% of tiles   8.30% of tiles
Global placement (s, 8 thr.)      1,021            1,242
================================  ===============  ===============

The worst path at the placement estimate is ``gen_queue[6].u_header_queue.head_match_reg/D``.
Setup repair at this stage found nothing to repair; the tree stage keeps it at +1.4 ps
(cts-8). The loss against place-5 (+34.8 ps) comes with the spread datapath and was not
traced further.
