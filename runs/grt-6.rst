grt-6: global route of cts-8, repairs on the placement estimate, stopped
========================================================================

The global-route stage on cts-8 (``make route THREADS=8 EFFORT=full``, commits cbeed23 and 54c6d1a),
at the realistic reductions with three congestion iterations. Its first route took 369 s
and left overflow, nearly all of it horizontal (``grt_layers.rpt``, ``grt_overflow.rpt``)::

   M2              531250        339306           63.87%             3 /  0 / 526
   M4              760373        407892           53.64%             4 /  0 / 959
   M6              597707        229735           38.44%             4 /  0 / 1877
   Total          4271175       1832024           42.89%            14 /  5 / 3416
   die                0.0 0.0 218.9 168.5                  3228         33
   keepout_band       120.2 111.6 144.2 132.7                 74          1

A first attempt repaired inside the incremental route, as grt-4 had; its slew repair spent
ten minutes on its first few buffers, each incremental route running its congestion
iterations again, and was stopped. With every repair on the placement estimate for the
nets that it changes, the repairs took minutes::

   [INFO RSZ-0034] Found 1118 slew violations.
   [INFO RSZ-0038] Inserted 1302 buffers in 1010 nets.
   [INFO RSZ-0094] Found 254 endpoints with setup violations.
       final |  2 |  111 |  5 | ... |  11.149 | ... | u_header_compressor...u_context_clock_gate.u_icg/ENA
   [INFO RSZ-0046] Found 4313 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6065 hold buffers.

The 35% slew margin found 1,118 nets, against 214 at 20% in grt-4. The closing incremental
route then searched for nets near the remaining overflow (``getCongestionNets`` in a stack
sample) for half an hour, and the stage was stopped again. The stage now routes the whole
design a second time after its repairs (commit 018c63d). No timing was reported on routes,
since the stage did not reach its report.
