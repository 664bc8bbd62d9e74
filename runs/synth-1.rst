synth-1: first synthesis at full size
=====================================

Flat Yosys synthesis of the full RTL with ``GRANTS`` = 4, ASAP7 LVT with SLVT allowed, ABC
mapped for delay at 1,176 ps, flops on DFFHQNx1 (``make synth``, report
``build/flow/reports/synth_stat.rpt``). RTL as of commit 96fbce7.

===========================  ===============  ==============
Figure                       Plan             synth-1
===========================  ===============  ==============
Cells, with the 16 macros    about 56,000     91,892
Flops                        9,000 to 10,000  13,803
Clock gates (ICGx1)          not planned      224
Buffers and inverters        not planned      18,758
Cell area, macros included   about 11,900     15,535 um2
SLVT share of cells          at most 25%      11.4%
===========================  ===============  ==============

Excerpt of the report::

     13803 4.02E+03   DFFHQNx1_ASAP7_75t_L
       224   58.787   ICGx1_ASAP7_75t_L
        16  4.4E+03   fakeregfile_128x64
   Chip area for module '\flit_packer': 15534.983800
   cells 91806 slvt 10425 share 0.114 limit 0.25

The same synthesis of the RTL of commit fe93f5b, which ``place-1`` used, gave 91,476 cells
and 15,505 um2. The count is 1.8 times the plan's estimate and under the specification's
ceiling of 100,000. There are 13,803 flops against the 9,000 to 10,000 planned, and about
18,800 buffers and inverters that ABC adds for fanout.

A synthesis with the hierarchy kept (``make synth-units``, no optimization across module
boundaries, 112,710 cells in all) gives the count of each unit:

==================================  =======
Unit                                Cells
==================================  =======
Alignment shifter                   28,796
Flit assembler                      16,944
Header queues, 8 of about 1,780     14,240
Ingress                             12,111
Grant arbiter                       11,032
Header compressor                   10,746
Data buffer                         7,550
Credit tracker                      3,205
Ring stop                           2,278
Free list                           1,139
==================================  =======

The alignment shifter and flit assembler, planned together at 20,000 cells, come to about
45,700, and the header compressor at 10,700 against 7,000.

``GRANTS`` stays at 4. A value of 3 misses the requirement of four headers granted a cycle
from backlogged queues, and the plan keeps 4 when the count comes out above the estimate, so
the planned size is corrected to the measured count. The floorplan is sized from this
netlist (``place-1``).

Not run: a synthesis at ``GRANTS`` = 3 or 5 for comparison.
