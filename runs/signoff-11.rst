signoff-11: the current RTL from an empty build, up to the route stage
======================================================================

A whole ``make signoff THREADS=11`` from an empty build at commit 567fd0d, in a clone of its
own, started while other work used the rest of the machine. The record holds what it had
reached when it was written: synthesis to global route. The route stage was running, and
the repair round, hold stage, finish, views and the sign-off command had not run.

.. code-block:: text

   1_synth 104 s  2_1_floorplan 11 s  2_2_pdn 60 s  2_3_scan 7 s
   3_1_global_place 707 s  3_2_place 75 s  4_cts 518 s  5_1_grt 921 s
   place  worst slack max 17.94   tns max 0.00
          instances 90272, area 16171.6 um2, core 35219.2 um2, utilization 45.9%
   cts    worst slack max 1.87   worst slack min 8.89   Inserted 9579 hold buffers.
   grt    Total  4244089  1870653  44.08%  16 / 3 / 3650
          clk_reg_to_reg  ss  setup  -63.7  u_alignment_shifter.header_place[15]_reg/D
          clk_in_to_reg   ss  setup  -10.5  u_ingress.header_spare[19]_reg/D
          clk_reg_to_reg  ff  hold    -3.6  u_flit_assembler.gen_ring[2].content[286]_reg/SI

================================  ===============  ===============
Figure                            signoff-9        signoff-11
                                  (RTL 7d8ce41)    (RTL 567fd0d)
================================  ===============  ===============
Threads                           14               11
Setup at placement (ps)           +9.9             +17.9
Setup after the tree (ps)         +1.0             +1.9
Hold after the tree (ps)          +9.7             +8.9
Hold buffers at the tree          not read            9,579
Overflow after repair             3,926            3,650
Setup at global route (ps)        -61.0            -63.7
Hold at global route (ps)         -23.9            -3.6
================================  ===============  ===============

The gate's total sum, worst at -78.5 ps in place-9's global route, no longer leads: the
worst estimated path is in the alignment shifter, as in signoff-9, whose route and repair
closed it at +9.1 ps. The figures before routing match signoff-9's closely enough that the
same repair round is expected to close them, which the rest of this run has to show.
