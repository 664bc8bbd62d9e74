cts-9: clock leaves split by place
==================================

The clock-tree stage on place-8 (commit 423205a, ``flow/cts.tcl`` run on place-8's database
at 8 threads, 600 s), the first with the leaf split. The tree builder is given 30 sinks and
40 um for its clusters, but on cts-8 it left ten leaves of the shifter's gated clock
``u_alignment_shifter.stage_clk`` with an average sink wire of 70.5 um. One leaf held 30
registers from x 60 to 201 um::

   clknet_leaf_8_u_alignment_shifter.stage_clk   n= 30  x 60-201 y 92-98
   clknet_leaf_9_u_alignment_shifter.stage_clk   n= 24  x 53-131 y 78-87

On route-5's extracted wires the farthest register of that leaf, the launch of the worst
setup path, had 437 ps of clock slew and 146 ps of wire delay at SS, and its clock-to-output
delay rose to 127 ps. The same path set grt-7's -86.5 ps.

Leaves whose sinks span more than 1.5 times the cluster diameter (60 um, half perimeter) are
now halved at the median along their longer side until each group is within the limit, and
each group but the one nearest the buffer gets a copy of the leaf buffer at its centroid, fed
from the same net. The copy across the keep-out is one case of the same step. From the log::

   leaf clknet_leaf_17_u_flit_assembler.skid_clk: 6 sinks over 101.4 um split into 3 groups
   leaf clknet_leaf_1_u_flit_assembler.gen_ring\[0\].ring_clk: 30 sinks over 61.5 um split into 2 groups
   leaf clknet_leaf_54_clk_regs: 30 sinks over 61.3 um split into 2 groups
   leaf clknet_leaf_75_clk_regs: 17 sinks over 63.7 um split into 2 groups
   leaf clknet_leaf_9_u_alignment_shifter.stage_clk: 25 sinks over 160.5 um split into 5 groups
   leaf clknet_leaf_8_u_alignment_shifter.stage_clk: 30 sinks over 147.4 um split into 4 groups
   leaf nets split: 6, with 12 buffer copies
   macro taps, round 3: 0 pairs moved up, least lead 90.1 ps
   [INFO RSZ-0032] Inserted 8480 hold buffers.

After the stage no leaf net that drives registers spans more than 60 um. The nets still wider
than that drive tree buffers (BUFx16f), for example the first level of ``stage_clk`` at 137 x
19 um. The tree has 1,313 buffers on ``clk`` and 22 on ``ring_clk``.

==============================================  ===================  ===================
Figure, placement estimate                      cts-8 (place-7)      cts-9 (place-8)
==============================================  ===================  ===================
Widest leaf net of registers (um)               147.4                under 60
Setup, SS (ps)                                  +1.4                 +0.9
Hold, FF (ps)                                   +9.9                 +9.9
Hold buffers                                    9,320                8,480
==============================================  ===================  ===================

The stage's output is bit for bit the one that the whole run signoff-3 made from an empty
build (equal SHA-256 of ``4_cts.odb``), since every stage is repeatable at a fixed thread
count.
