Flit packer integration notes
=============================

``flit_packer`` is a hard block of 218.862 x 168.480 um (core 214.542 x 164.160 um) with its own
power grid up to M9.
The chip carries 16 of them, one for each scale-up port. Each takes transaction-layer headers
and write data from the fabric on its west edge and hands 64-byte sectors to the data link
layer on its east edge. The link partner returns credits to it, and a register ring on the
south edge reaches its configuration and counters. The ports, registers and their behaviour
are in the interface document (*Flit packer interface*). These notes cover what the top level
must provide and what it gets.

Views
-----

Two revisions are handed over. The base revision ships first, so that the full-chip timing
trial is not held back, and the ECO revision follows with the credit return moved (see
`ECO revision`_). ``make views`` writes the base revision's views to ``build/flow/views/``,
and ``make views-eco`` writes the ECO revision's to ``build/flow_eco/views/`` from its own
database, with the same file names. The text views (LEF, Liberty, SDC) of the last whole run
are also kept in ``views/base`` and ``views/eco``, and sign-off holds them equal to each
rebuild. They were written by signoff-11 and eco-5, and the whole ``make signoff`` of
signoff-12 and eco-6 rebuilt them with no difference. Both are of the current RTL (commit
567fd0d), and the sign-off command printed SIGNOFF PASS for both.

==========  ===================================  =============================================
View        File                                 Notes
==========  ===================================  =============================================
GDS         ``flit_packer.gds``                  routed and filled layout, macros included
LEF         ``flit_packer.lef``                  abstract with pins, obstructions on M1 to M7,
                                                 supply pins on M8 and M9
Liberty     ``flit_packer_ss.lib``,              one timing model for each corner, written
            ``flit_packer_tt.lib``,              from the routed block with its own clock tree
            ``flit_packer_ff.lib``               inside the arcs
Netlist     ``flit_packer.v``                    final netlist after scan, clock tree and ECO
SPEF        ``flit_packer.spef``                 extracted parasitics of the routed block (the
                                                 kit has one set of RC rules)
SDC         ``flit_packer.func.sdc``,            the block's constraints for each mode
            ``flit_packer.shift.sdc``
==========  ===================================  =============================================

Each Liberty file is written in a session that loads one corner only, from constraints
without a driving cell on the clock port, so that no corner's arcs pick up another's
clock-to-output delay and the clock driver is not counted twice. The macros inside have a
typical-only model, so the block's figures that rest on them are estimates.

Supplies and pins
-----------------

The block has two supplies, ``VDD`` and ``VSS``, at the core voltage. Its supply pins are its
M8 and M9 straps, and the top's grid must join them on those layers at the pitch and offset
given in the LEF. M8 and M9 carry no signal inside the block and M1 to M7 are obstructed, so
the top cannot route signals across the block.

Signal pins are on M4 and M6 on the west and east edges and on M5 on the north and south
edges.

==============  ======================================  ===============================
Edge            Ports                                   Span
==============  ======================================  ===============================
West            ``fabric_header_*``,                    northern quarter
                ``fabric_core_ready``,
                ``fabric_space[7:0]``
West            ``fabric_data_*``                       southern three quarters
East            ``sector_*``                            southern three quarters
East            (kept free)                             northern quarter
North           ``credit_return[71:0]``,                east of the header-queue row
                ``credit_ready``
South           clocks, resets, ring, scan              east of the data-buffer row
==============  ======================================  ===============================

The 24 x 24 um keep-out inside the block is the place for the top level's process and thermal
monitor. The block places no cell in it and routes no signal through it on M1 to M7. Its own
M5 and M6 power straps cross it. Its position relative to the core's south-west corner is
given with the measured figures of the implementation plan (*Flit packer implementation
plan*).

Clocks and resets
-----------------

The top must provide:

* ``clk`` at 850 MHz (1,176 ps) on the south edge. The block's clock tree is inside its
  Liberty arcs.
* ``ring_clk`` at 100 MHz, asynchronous to ``clk``. It may come from any source.
* ``rst_n`` and ``ring_rst_n``, active low. Each may be asserted at any time, with or without
  clocks, and released at any time, since each is synchronized inside. Either may be asserted
  alone. The logic is out of reset from the fourth rising edge of its clock after the pin rises
  (the interface document gives the exact rule).
* ``test_mode`` low and ``scan_en`` low in functional operation. In scan shift both clocks
  run at 10 ns, and ``test_mode`` and ``scan_en`` are high. ``test_mode`` bypasses the reset
  synchronizers, so the tester drives the resets directly.

The Liberty model has combinational arcs from ``rst_n`` to ``fabric_header_ready``,
``fabric_data_ready``, ``fabric_core_ready``, ``credit_ready`` and ``fabric_space[7:0]``, and
from ``ring_rst_n`` to ``ring_out_valid``, because these outputs fall with the reset without
waiting for a clock. The views are written with the timer's preset and clear arcs enabled, so
that these arcs appear.

Port budgets
------------

A budget gives the top's share of the period at a port. It counts from the mean arrival of the
clock at the block's registers, not from the ``clk`` pin. An input budget of 530 ps means that
the data must reach the pin within 530 ps of the clock edge as it arrives, on average, at the
block's registers. An output budget of 470 ps means that the top may use 470 ps after the
pin. The block's insertion delay lies between the ``clk`` pin and that mean, so a top that
times its paths against the pin must add it (the Liberty arcs already do).

==================================  ==================  ==================
Ports                               Base revision       ECO revision
==================================  ==================  ==================
``fabric_*`` inputs and ready       530 ps              530 ps
``sector_valid``, ``_index``,       470 ps              560 ps
``_data`` outputs
``sector_ready`` input              530 ps              530 ps
``credit_return`` input             530 ps              640 ps
``credit_ready`` output             530 ps              530 ps
``ring_*``                          4.0 ns (40%)        4.0 ns (40%)
scan ports in shift                 4.0 ns (40%)        4.0 ns (40%)
==================================  ==================  ==================

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. The top should
register these signals close to the block's pins.

Link partner and fabric
-----------------------

The data link layer fills the flit header and CRC fields, which the block leaves zero. It may
drop ``sector_ready`` in any cycle and for any time, and it may wait for ``sector_valid``
before it raises ``sector_ready``, since the block offers a sector whatever ``sector_ready``
is.

The link partner returns credits on ``credit_return`` on ``clk``:

* Every cycle, one 9-bit field for each class with up to 31 header credits and 15 data
  credits. A zero field returns nothing.
* A return counts only in a cycle in which ``credit_ready`` is high. The partner must look at
  ``credit_ready`` in the cycle of the return itself, not at a copy registered a cycle
  earlier, because the first cycle with ``credit_ready`` high already counts.
* Each credit is returned once, when its receive buffer entry frees.
* The block holds no credit after its own reset. At start-up and after every core reset, the
  partner returns the full allotment of every class once ``credit_ready`` has risen, and none
  of it before. Returns made while ``credit_ready`` is low are discarded by both sides.
* The credit limits in ``CLASS_CONFIG`` should be set to the partner's buffer sizes, so that a
  return beyond them cannot raise the count. Their default of 127 caps nothing.

A core reset alone is a link reset. The partner can take it from ``credit_ready``, which
falls with ``rst_n``. Before it returns the allotment, the partner must clear its receive
contexts and drop the part of the flit and the owed beats that it holds. The block grants
nothing until it holds credits, so this order keeps both sides in step, and the next sector
after the reset has index 0.

The fabric holds its transactions by class and begins one of class *c* only while
``fabric_space[c]`` is high, as the specification's class space rule sets out. It must offer
the header of every beat it has transferred without waiting for a later beat to be taken. A
fabric that keeps to these rules never finds the block's queues or buffer full, and a class
that holds no credits cannot block the others. Two linked ports therefore cannot wait on
each other through their buffers.

The fabric must watch ``fabric_core_ready``, which also falls with ``rst_n``. While it is low,
the fabric drops every header and beat it has not transferred and every transferred beat
whose header it has not transferred. Once it is high, the fabric restarts both channels with
new transactions, each header with its own beat. The block drops everything it took before
the reset. Transactions lost at a core reset are the fabric's to report, or to send again as
new transactions.

Register ring
-------------

The block is one stop on a byte-wide daisy chain on ``ring_clk``. ``ring_in_valid`` and
``ring_in_data`` come from the previous stop's outputs (or the ring master), and
``ring_out_valid`` and ``ring_out_data`` go to the next. Each stop delays the stream by exactly
two ``ring_clk`` cycles, and the ring master addresses a stop by its hop count, the number of
stops ahead of it on the ring. Responses run on around the ring back to the master.

The master must send whole packets of six bytes. A ring reset drops the packets in flight at
this stop, so the master needs a time-out. After a core reset alone the block reloads its
configuration from the ring registers, so software need not write them again. The core
counters start again from zero.

IR drop
-------

The block is signed off at 2% static drop on each rail at the slow corner, counted from its
own M8 and M9 supply pins and with 1.5 mW added for each macro. The drop in the top's grid
between the bumps and those pins adds to the block's, so the chip's limit must be shared
between the levels. The top should take the difference between the chip's limit and the
block's 2% as its own share at every block. The block's current for sizing the top's grid is
given with the measured power in the implementation plan. The macro part alone is estimated
at about 97 mW at 850 MHz with every macro clock running.

In signoff-12 the block draws 83.1 mW at SS in the workload run, 55.3 mW of it in the macros.
The static drop is 1.23% on VDD and 1.19% on VSS. Both figures rest on the macro's
typical-only model and are estimates.

ECO revision
------------

The ECO revision moves ``credit_return[71:0]`` and ``credit_ready`` from the north edge to the
northern quarter of the east edge, beside the sector port, on M4 and M6. The credit input budget tightens to
640 ps and the sector output budget to 560 ps. The outline, the supply pins, the keep-out,
the macros and every west and south pin stay where they are. The netlist is equivalent to the
base's, and the clock tree is unchanged, so the clock insertion delay in the Liberty is the
same. The top needs the new LEF, Liberty, GDS, netlist, SPEF and constraints, and must route
the credit bus to the east edge.
