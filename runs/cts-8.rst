cts-8: the tree on place-7
==========================

The clock-tree stage on place-7 (``make cts THREADS=8 EFFORT=full``, commit cbeed23), 660 s.
No leaf straddled the keep-out on this placement, so no leaf buffer was copied. The macro
taps settled in three rounds with at least 89.2 ps of lead at SS::

   macro taps, round 1: 8 pairs moved up, least lead 68.3 ps
   macro taps, round 3: 0 pairs moved up, least lead 89.2 ps
   [INFO RSZ-0046] Found 6272 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9320 hold buffers.

Timing at the placement estimate (``cts_timing.rpt``)::

   clk_reg_to_reg       ss     setup         1.4  u_data_buffer.u_sram_7.u_macro/raddr_in[1]
   clk_reg_to_reg       ff     hold          9.9  u_header_compressor.context_address[395]_reg/SI

The tree has 1,296 buffers on ``clk`` and 22 on ``ring_clk``.
