grt-3: global route of the frozen RTL
=====================================

The global-route stage (``make THREADS=8 EFFORT=full``, 1,508 s in all) on the clock-tree
database of cts-3, with the layer adjustments of grt-2. The router itself took 173 s and
left no overflow on any layer or in any of the regions of DR-11
(``grt_layers.rpt``, ``grt_overflow.rpt``)::

   Total          5224291       1382436           26.46%             0 /  0 /  0
   south_channel_3    140.5 2.2 155.5 35.8                    0          0
   keepout_band       120.2 111.6 144.2 132.7                 0          0
   congested grid cells: 0

At the global-route estimate, setup repair found 27 endpoints short (31 cells resized, 27
buffers, one clone), and hold repair 1,778 endpoints from -37.2 ps, the worst a scan input,
for 2,303 more hold buffers. The stage's final timing at that estimate::

   clk_in_to_reg        ss     setup         1.5  u_ingress.header_gate_reg/D
   clk_reg_to_reg       ss     setup         0.2  u_ingress.header_gate_reg/D
   clk_in_to_reg        ff     hold          5.7  u_ingress.data_spare[463]_reg/D
   clk_reg_to_reg       ff     hold          9.5  gen_queue[2].u_header_queue.head_data_reg/SI

Cell area with the macros is 17,316 um2 in 101,595 instances. The congestion picture
(``runs/congestion.png``) shows no congested cell.

The same stage on the rehearsal database of cts-2 routed in 293 s without overflow and ended
at +1.7 ps of setup and +3.6 ps of hold, with 1,821 hold buffers.

Detailed routing started from this database with ``make signoff``.
