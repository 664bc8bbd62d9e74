grt-7: global route of place-8, repairs on the placement estimate, routed twice
================================================================================

The global-route stage of the chain on place-8's tree (``make route THREADS=8 EFFORT=full``,
commit 018c63d). It took 1,126 s, against 4,517 s for grt-4: the first route 291 s, the
repairs a few minutes, and the second route 273 s. From the stage's log and reports::

   [INFO RSZ-0034] Found 1165 slew violations.
   [INFO RSZ-0038] Inserted 1374 buffers in 1057 nets.
   [INFO RSZ-0094] Found 429 endpoints with setup violations.
   [INFO RSZ-0046] Found 5459 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7302 hold buffers.

==========  ====================  ====================
Layer       first route           after repair
==========  ====================  ====================
M2          479                   837
M4          772                   1,257
M6          1,534                 2,169
Total       2,844                 4,369
==========  ====================  ====================

Timing at the global-route estimate after the second route (``grt_timing.rpt``)::

   clk_reg_to_reg       ss     setup       -86.5  u_flit_assembler.gen_ring[3].content[275]_reg/D
   clk_in_to_reg        ff     hold         -5.6  u_ingress.data_head[491]_reg/D
   clk_reg_to_reg       ff     hold         -8.4  u_alignment_shifter.header_word[136]_reg/SI

The repairs met their own estimate (setup +10.3 ps, hold +15.0 ps), but the second route of
the whole design, with 8,700 more cells and the overflow left by the reductions, detoured
other nets, and setup lost 97 ps on the assembler's ring inputs. Making every repair cheap
is therefore not enough while global routing overflows: the overflow has to go first, or
the second route has to keep the first route's nets and route only the changed ones. The
route stage started on this database and had not ended when this record was written.
