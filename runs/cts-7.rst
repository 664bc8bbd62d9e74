cts-7: the tree on place-6, with leaf copies across the keep-out
================================================================

The clock-tree stage on place-6 at a hold margin of 10 ps (``make route THREADS=8
EFFORT=full``, the scripts of commit eb1894d), 544 s. New against cts-5: sinks on the side of
the keep-out opposite their leaf buffer get a copy of that buffer on their own side, driven
from the same net. On place-6 one leaf needed it; the twelve ``granted_header`` registers of
queue 7 that route-3 left at 88.6 ps no longer straddle the keep-out::

   leaf clknet_4_14__leaf_clk_regs: 1 sinks on the north buffer's far side moved to clkbuf_4_14__f_clk_regs_far
   macro taps, round 2: 0 pairs moved up, least lead 97.3 ps
   [INFO RSZ-0046] Found 6221 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9055 hold buffers.

Timing at the placement estimate (``cts_timing.rpt``)::

   clk_reg_to_reg       ss     setup         1.3  u_data_buffer.u_sram_5.u_macro/raddr_in[3]
   clk_reg_to_reg       ff     hold          9.9  u_header_compressor.context_tag[134]_reg/SI

================================  ===============  ===============
Figure                            cts-5            cts-7
================================  ===============  ===============
Setup WNS at SS (ps)              +3.6             +1.3
Hold at FF (ps)                   +9.8             +9.9
Hold buffers                      8,292            9,055
Tree buffers on clk               not recorded     1,300
================================  ===============  ===============

The worst hold endpoints before repair are scan inputs (``u_ingress.header_head[61]_reg/SI``
at -47.6 ps), where a flop's output runs straight to its neighbour in the chain.
