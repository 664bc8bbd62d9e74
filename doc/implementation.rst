Flit packer implementation plan
===============================

``flit_packer`` is hardened flat as one level on ASAP7 at 850 MHz (1,176 ps). It has about
83,000 standard cells and 16 ``fakeregfile_128x64`` macros (1R1W, 128 x 64 bits,
8.36 x 33.6 um, all pins on the west side on M4). Eight macros hold the header queues, one a
class, and eight side by side hold the 128-entry, 64-byte write-data buffer. The widest
structure is the 512-bit alignment shifter, which spreads wiring from the macro rows to the
sector register on the east edge, and the floorplan is built around it. A partition boundary
would cut the shifter, so the block stays flat.

The plan was revised after the design review (*Design review of the architecture plan*), and
its findings are named DR-1 to DR-12 below. The number of headers granted per cycle is the
parameter ``GRANTS``. We plan for 4 and accept 3 to 5 after the first synthesis (see
`Memories and sizing`_).

Pipeline
--------

Each stage is one ``clk`` cycle, counted from the edge that accepts a header at the fabric.

=====  =====  ===============================================================================
Stage  Cycle  Work
=====  =====  ===============================================================================
I      0      fabric registers capture the beat, class decode
W      1      queue write, or bypass into an empty queue's head, data write at the prepared
              free index
G      2      grant, credit and deficit update, stream position update
R      3      encode the group's headers, read address of the group's first beat (the second
              follows a cycle later)
S      4      beat arrives from the macros early in the cycle, alignment shift into a
              four-sector window
O      5      merge with the held partial sector, load the sector register
=====  =====  ===============================================================================

The sector register's output shows in cycle 6, so a header accepted at an empty queue with
nothing ahead of it leaves in cycle 6.

The G stage is a one-cycle loop. Grant, credit decrement, stream-context update and fill
offset all feed the next grant, so every input of the stage comes from a register. Whatever
depends on the grant is prepared a cycle early for both outcomes, and the grant only selects
one. The first placement put 97 cells on the loop, and we cut it as follows.

* Eligibility. The arbiter keeps its own registers of the queues whose head is present with
  its credits, of those that may take part without a reload (the open queues), of whether
  fewer than ``GRANTS`` are open, and of whether the next cycle reloads. Each queue's bits are loaded from the two outcomes of its grant, which the header
  queue (next head present, its data bit) and the credit tracker (a credit left, taken or
  not) prepare from their own registers.
* Order. The rank order is a registered mask for each queue of the queues that rank before
  it, loaded from the next rotation start, new flags and deficits. No queue attribute is
  ever shifted into scan order.
* Group. A queue's rank is the count of eligible queues before it, a balanced tree that
  saturates at ``GRANTS``. The data and long bits of the queues of rank 0 to ``GRANTS`` - 1
  are picked out, and the beats and places up to each rank are thermometer sums, so the fit
  of each rank is looked up before it is known which ranks join. The group is the run of
  ranks that fit.
* Next state. Every end of the group (each pattern of long and short headers, each data
  shape, and the close that may follow) is worked out from the registers, and the group's
  shape selects one. R works out the header places and beat slots again from the picked
  queues, outside the loop.
* Header queue. The head prefetch is a ring of three entries, so a pop moves a pointer and
  no header data, and the head's data and match bits have registers of their own.

The context compare is kept out of the loop. A stream belongs to one class, only its own
queue can change its context, and a queue gives at most one header a cycle. The second head
entry's match bit is therefore computed against the first entry when both share a stream,
and against the stored context otherwise. A context holds the address that the stream's next
header must carry, so the compare needs no decrement.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``ingress``
     - registered inputs, two-entry skid buffers with registered ready, class sort,
       pairing of beats with headers, class space counts for ``fabric_space``, first-header
       needs and the header gate
   * - Free list
     - ``free_list``
     - 128-bit free map in flops, next free index prepared a cycle ahead
   * - Header queues
     - ``header_queue`` (x8)
     - one macro each, pointers, three-entry head prefetch ring with match bits, bypass into
       an empty head
   * - Write-data buffer
     - ``data_buffer``
     - eight macros as one 128 x 512 memory, one read a cycle in grant order, one linked
       index list for each class (7-bit next pointer per entry)
   * - Header compressor
     - ``header_compressor``
     - 32 stream contexts, 4-byte and 8-byte encoding
   * - Credit tracker
     - ``credit_tracker``
     - header and data credits for each class, credit return registered at the pin
   * - Grant arbiter
     - ``grant_arbiter``
     - weighted deficit round robin, up to ``GRANTS`` grants, credit and space checks,
       admission count, arrival order of new queues
   * - Alignment shifter
     - ``alignment_shifter``
     - headers at 4-byte places and one beat at 16-byte slots in a four-sector window
   * - Flit assembler
     - ``flit_assembler``
     - held partial sector, sector count in the flit, sector register with a one-sector skid
   * - Register ring
     - ``ring_stop``
     - ring node, configuration bank, counters and their crossings
   * - Wrappers
     - ``sram_1r1w_128x64``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - the only modules that name kit cells or macros

Memories and sizing
-------------------

Every macro sits behind ``sram_1r1w_128x64``. The write mask is tied high, and the read and
write clocks each pass through their own clock gate, enabled by the read and write enables.
The kit's model of the macro has the wrong ports, so the wrapper is simulated with our own
model. The macro's Liberty is typical only, so the macros carry the 10% derate for a
typical-only view and every figure that rests on that model is an estimate.

We estimated the units at about 56,000 cells in all with ``GRANTS`` = 4, and planned to set
``GRANTS`` within 3 to 5 after the first synthesis to come nearest 50,000. A value of 3
cannot grant four headers a cycle from backlogged queues, so ``GRANTS`` stays at 4 and the
planned size is corrected to the synthesized one below rather than the function cut.

The table compares the estimate with a synthesis that keeps the hierarchy (``make
synth-units FLOW_DIR=build/flow THREADS=2`` at commit 2f71387, which holds the frozen RTL of
7d8ce41; report ``synth_units.rpt``). Cells and area are standard cells only, with the
macros left out, and the area is the SS Liberty's. Clock gates are ``ICGx1`` cells and are
counted among the cells but not the flops.

==========================================  ====================  =======  ======  ===========  ========
Unit (module)                               Estimated cells       Cells    Flops   Clock gates  Area um2
==========================================  ====================  =======  ======  ===========  ========
Ingress (``ingress``)                       9,000 with the free   9,731    2,210   0            1,306.4
                                            list and index lists
Free list (``free_list``)                                         1,132    136     0            141.3
Header queues, 8 (``header_queue``)         7,000                 14,651   3,048   56           1,899.0
Lane select and resets (top level)          none                  1,363    6       0            145.8
Write-data buffer (``data_buffer``)         2,500                 7,683    1,544   145          1,048.9
Header compressor (``header_compressor``)   7,000                 12,760   1,536   32           1,539.0
Credit tracker (``credit_tracker``)         5,500 with the        3,298    184     0            374.2
                                            arbiter
Grant arbiter (``grant_arbiter``)                                 4,158    287     0            433.9
Alignment shifter (``alignment_shifter``)   20,000 with the       28,797   307     1            3,001.2
                                            assembler
Flit assembler (``flit_assembler``)                               17,013   3,094   6            2,114.1
Register ring and counters (``ring_stop``)  5,000                 5,304    1,015   0            682.5
Total, hierarchy kept                       about 56,000          105,890  13,367  240          12,686.2
Total, flat netlist                                               83,017   13,280  240          10,275.3
==========================================  ====================  =======  ======  ===========  ========

The flat total is that of ``make synth`` at the same commit (``synth_vt.rpt``, the same
83,017 as place-5). The hierarchical netlist is 22,873 cells or 28% larger, which is more
than a rounding difference. Without flattening, no constant is propagated, no logic is
shared and no unused output is removed across a unit boundary, and ABC maps each unit apart
with every output buffered for the port load. Of the difference, 5,307 cells are buffers and
inverters (22,694 against 17,387) and 87 are flops. The per-unit counts are therefore upper
bounds, and their shares are what the table gives. The planned size of the block is the flat
count, about 83,000 cells.

The estimate was low in most units, and by far the most in the datapath:

* The alignment shifter and the flit assembler come to 45,810 cells against 20,000. The
  shifter selects each of the 32 header places from every grant, each with both halves of a
  long header, and each of the 12 beat slots from every quarter of the beat, so it is a wide
  AND-OR multiplexer for every output bit rather than a log shifter. 4,889 of its cells are
  buffers and inverters that drive the header words and the 512-bit beat to every place. The
  assembler holds four 512-bit ring sectors, the sector register and the skid (3,094 flops),
  with a three-way load select on every ring bit and a four-way select for emission.
* The per-class index lists were planned with ingress but sit in the write-data buffer: a
  7-bit link for each of the 128 entries (896 flops), each link behind its own clock gate,
  with a head and a tail for each class. They take the buffer to 7,683 cells against 2,500.
  Ingress and the free list alone still reach 10,863 against 9,000, because ingress holds
  three 512-bit data registers (head, spare and write).
* The header queues reach 14,651 against 7,000. Each queue holds 381 flops, most of them in
  its three-entry head ring, the macro read capture and the granted header, and about a third
  of their cells are buffers and inverters.
* The header compressor reaches 12,760 against 7,000 with 32 stream contexts of 48 bits
  and an address compare for each queue's head candidates.
* The credit tracker and grant arbiter reach 7,456 against 5,500, and the register ring
  5,304 against 5,000. The queue lane select at the top level (a 2:1 select of each queue's
  64-bit header) was not in the estimate.

Flops come to 13,280 in the flat netlist against the 9,000 to 10,000 planned, about three
quarters of them in the registers named above. The 240 clock gates were not planned but are few.
Scan adds no cells at synthesis, since the flops are swapped for ``SDFHx1`` after the
floorplan, and it shows in the placed area instead (`Outline`_).

Admission limit and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant stage counts the slots committed to the stream and not yet sent, and admits a group
only while the count with the group stays at or below 26. The figure comes from two sides.

* Rate. From G to the sector outputs is four cycles, so four sectors (16 slots) must be in
  flight for a sector to leave every cycle. On top of that one whole group must fit, which is
  at most one header slot and eight data slots for two long headers with two beats. One more
  slot covers place padding. That gives 16 + 1 + 8 + 1 = 26.
* Latency. New queues rank first, so a header that arrives at an empty queue is considered
  in cycle 2, and only the limit can hold it back. While it does, nothing else is granted and
  the count falls by four slots a cycle. A read therefore waits at most one cycle, and a
  write, which needs up to nine slots, at most three. Granted in cycle *g*, the header has at
  most 26 - 4(*g* - 2) committed slots ahead of it. The oldest committed sector is on the
  outputs in cycle *g* and one leaves every cycle, so its sector shows by cycle 8, or by
  *g* + 4 = 9 when the pipeline sets the pace. The bound of 10 holds with a cycle to spare
  while its queue is the only one marked new.

Several first headers at once are the harder case. The stream ahead was committed before
they arrived, and seven writes in four edges need about 32 slots of their own, so behind a
class 0 write backlog the last of them left 12 cycles after it was taken. The grant stage
cannot fix this by itself, so ingress holds headers back at the port while possible first
headers already taken could push a later one past the bound (*Transmit flit packer
specification*, First headers, with the derivation of its limits).

* Ingress counts the needs of possible first headers in the skid buffer and in the W stage,
  and of the queues that the grant stage has marked new. It rebuilds the marks from copies
  registered in the cycle before (marks not granted since, and queues being marked then),
  because summing the grant stage's own registers across the middle band took too long.
* The beat taken at the coming edge is not yet in the skid buffer when the gate register
  loads, so its lanes are decoded at the pins. The gate is prepared for each mix of first
  reads and writes in that beat (nine cases), and the lanes only select one.
* The gate ANDs into ``fabric_header_ready`` beside ``u_fabric_gate``, so the output is still
  one gate behind a register.

The grant stage changes in two places, and neither adds depth to the loop.

* New queues rank in the order in which they were marked. An 8 x 8 register
  (``arrived_before``) is written when a queue is marked. The registered order mask keeps
  new queues in rotation order as before, and where both queues of a pair are marked the
  arrival order replaces it at the rank count. That select is between registers and runs
  beside the eligibility select. Without the arrival order a later first header could be
  ranked ahead of an earlier one, and the gate could not bound what lies ahead of the
  earlier one.
* A queue is marked new only when its class holds the credits for its head. A queue that
  waited without credits would otherwise rank first as soon as they returned, ahead of first
  headers that the gate had already admitted.

Two earlier forms of the gate were given up. Holding queues that are not new out of a cycle,
or taking a reserve from their admission, put one more gate on the path from the stream
position to the fit tables, which is the loop's longest. A reserve for every first header
also cost about half a percent of ``sector_rate``. A front limit of 14 on *w* + *s* + *i*
kept the gate shut in about a third of the cycles of the workload run from an empty start,
the queues never filled, and ``sector_rate`` fell to 0.88. With the limits of the
specification the gate is shut in at most one of the 1,500 measured cycles of that run, over
six seeds.

A sector reaches the outputs four cycles after its grant, so once a stream starts from idle
no sector leaves for four cycles, while lone groups closed with nulls commit eight slots a
cycle and queues that are not new can add slots. The gate cannot assume a sector leaving in
every cycle while four are committed, and three parts of the design account for the gaps.

* The grant stage registers, for the next cycle, the gaps (cycles of the next four in which
  no complete sector is ready to leave) and the late gaps (those before the last complete
  sector has left). The ready count of the next cycle does not depend on the grant, and only
  whether the grant completes a sector changes the rest, so both counts are worked out for
  each outcome of the grant and of the accept from the sectors completed by the last three
  grants, and the register selects one. The serial count is then off the loop.
* A group that holds a queue not marked new is held to the drain rule (*Transmit flit packer
  specification*, Admission limit). Each rank's fit is looked up against both rooms, and the
  pick's new bit selects one, an AND-OR in place of the AND. This is a narrower form of the
  reserve given up above: it binds only while the stream drains with gaps or from fewer than
  four sectors, and new queues never see it. The loop keeps +3.4 ps at placement (place-9).
* Ingress adds four slots for each gap to its total, and a header in the beat at the pins
  counts as a possible first header with up to two headers of its class queued, since two
  grants can empty the queue before it joins.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Unit
     - Content
   * - ``header_gate``
     - ``ingress``
     - ``fabric_header_ready`` may be high in this cycle
   * - ``joining_slots``, ``joining_writes``
     - ``ingress``
     - needs of the possible first headers in the W stage, and how many carry data
   * - ``marks_late``, ``arrived_late`` and their data bits
     - ``ingress``
     - copies of the marks and of the queues being marked, from the cycle before
   * - ``marked_new``
     - ``grant_arbiter``
     - queues marked new
   * - ``arrived_before``
     - ``grant_arbiter``
     - for each new queue, the new queues marked before it
   * - ``completed_recent``
     - ``grant_arbiter``
     - sectors completed by each of the last three grants
   * - ``output_gaps``, ``late_cycles``
     - ``grant_arbiter``
     - gaps and late gaps of the cycle, for ingress's total (``drain_slots``, the admission
       count with four slots for each gap, summed beside the registers), the drain rule and
       the close test
   * - ``open``, ``few_open``
     - ``grant_arbiter``
     - queues that take part outside a reload, and whether fewer than ``GRANTS`` of them do

Under backlog with writes the buffer is read every cycle. The second beat of a two-beat
group is read a cycle after the first, and the group granted in between may carry one beat,
which is read a cycle later again. With a header slot per group that is 64 bytes of data
and some headers a cycle against the 64 that leave, so the output sets the pace and the
limit keeps the stream full. Under mixed backlog the last queues of a deficit round would
leave groups of one or two header-only heads, which lets the stream run down to fewer sectors
than the pipeline holds. Queues that have spent their deficit may therefore borrow one grant
from the next round. While fewer than ``GRANTS`` queues are open, every queue with a present
head and credits takes part, in the same rank order, because a queue of high weight with
deficit left would otherwise be granted alone until the reload. The testbench measures
these figures (``sector_rate``, ``backlog_header_rate`` at equal weights and with weight 15
at class 0, and ``empty_queue_latency``).

The workload run reads 1.000 sectors a cycle on seeds 1 to 8 at commit 567fd0d, with a fill
of 0.886 to 0.893. The close test decides it. A partial sector that is closed once the
sectors ahead of it, gaps counted, come to four (16 slots on the registered count, which
still holds the sector leaving in the cycle) reaches the outputs as the last of them leaves.
Closed at three, it reached them a cycle late, and that cycle carried no sector. Most misses
of the earlier RTL (0.996 to 0.999 with the close at three) were such cycles after grants of
header-only picks or of a lone data pick that ended inside the current sector. Closing at
four without the gap term read 1.000 too, but in a stream starting from idle it closed
sectors whose predecessors were still on their way, and the nulls pushed a first header to
11 cycles in 7 of 8,000 random bursts; with the gap term none of 16,000 went over 10.

Buffer reserve and class space
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule for ``fabric_space`` and its numbers are in the specification (*Transmit flit
packer specification*, Class space). Ingress implements it with three counts for each class
and one pool count, all beside the west strip.

* A beat is stored ahead of its header only while fewer than five such beats are stored, so
  the pairing queue is eight entries of 7 bits. A sixth and seventh leading beat wait in the
  data skid buffer, and ``fabric_data_ready`` then falls.
* The header and beat counts rise when a lane leaves the header skid buffer and fall on a
  grant or a beat read. Grants and reads arrive late in the cycle from the middle band, so
  they are registered before they lower the counts. A count that falls a cycle late only
  holds a bit low one cycle longer.
* The pool count is kept as a running sum. It rises when a class at or above its reserve of
  12 pairs a beat and falls when a class above it has a beat read. A simulation check compares
  it with the sum over the classes every cycle.
* Each space bit is a register, ANDed with the fabric port gate like the ready outputs.

Floorplan
---------

Outline
~~~~~~~

The 46% starting utilization is that of the placed scan netlist: cells, tap cells and macros
over the core area, before the clock tree and repair. We size the outline from the first
synthesis with every flop counted at the scan flop's area, because flops are swapped for
``SDFHx1`` (0.3645 um2) after the floorplan, and with an allowance for hold buffers.

* Standard cells: about 56,000 cells at about 0.13 um2 each on average with flops at the
  scan area, and about 190 um2 for hold buffers, come to some 7,400 um2.
* Macros: 16 x 8.36 x 33.6 um = 4,494 um2.
* Core area: (7,400 + 4,494) / 0.46 = 25,860 um2.
* At 1.3:1, wide east to west: height = sqrt(25,860 / 1.3) = 141 um, width = 1.3 x 141 =
  183 um.

Sized on the unscanned netlist, the same design would read 48.7 to 49.8% after the swap and
hold repair, since 9,000 to 10,000 flops each grow by 0.073 um2 (finding DR-12). The flow
computes the outline from the synthesized netlist by this rule and snaps it to the placement
grid. The outline is frozen at RTL freeze.

Regions
~~~~~~~

* West strip, about 18 to 20 um wide: fabric registers, skid buffers and ready flops.
* North row: the eight header-queue macros, flush with the north core edge.
* South row: the eight data-buffer macros, flush with the south core edge.
* Middle band, between the rows (141 - 2 x 33.6 = 73.8 um high): ingress sort and free list in
  the west, then the head prefetch, compressor, credit tracker and arbiter.
* East region, from the end of the macro rows to the east edge (about 39 um wide): alignment
  shifter and flit assembler, with the sector register against the east edge.
* North-east corner, above and east of the keep-out: credit-return registers and credit
  tracker, within reach of both the north and the east pin spans.
* South-east: ring stop with its small ``ring_clk`` tree, beside the ring and clock pins.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Each row is four pairs. In a pair the west macro is mirrored (MY) and the east macro is not
(R0), so their pins face each other across a channel of about 15 um. Pairs stand back to back.
A pair is 8.36 + 15 + 8.36 = 31.72 um wide and a row 126.9 um long. The flow finds the macros
by master and by the hierarchy names ``header_queue`` and ``data_buffer``.

The channels hold only the registers that must sit beside a macro: write data, write address
and enable, read address and enable, and for the header queues the read capture registers.
This is what sets their width.

* Header-queue channel: 2 x (64 + 7 + 1 + 7 + 1 + 64) = 288 scan flops, 105 um2.
* Data-buffer channel: 2 x (64 + 7 + 1 + 7 + 1) = 160 scan flops, 58 um2. The beat goes
  straight from the macros to the shifter, so there is no read capture register.
* Rows in a 15 um channel with 2 um halos: 11 x 33.6 = 370 um2. The registers take 28% and
  16% of it, which leaves room for clock gates and buffers. An 11 um channel (235 um2) with
  the head prefetch as well would have been 55 to 87% full, which is why the prefetch moved
  to the middle band (finding DR-11).

Channel mouths overflow first in such a floorplan. The density in each channel is capped by a
partial placement blockage, and the widths are judged by the congestion map at global route.

Keep-out and row position
~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out for the top level's process and thermal monitor is 24 x 24 um. Its north side is
one third of the core height below the north core edge (47 um) and its west side at 55% of the
core width (100.8 um). It spans x = 100.8 to 124.8 um and y = 70 to 94 um from the south-west
core corner, east of the centre in the middle band, 13.4 um below the north row. It is a hard
placement blockage with routing blockages on M1 to M7. Power straps may cross it.

A channel mouth that opens onto the keep-out must send its nets sideways through the 13.4 um
band above it. We therefore place the north row so that the back-to-back edge between the
third and fourth pairs lies over the keep-out's centre line. The row then starts at
x = 112.8 - 3 x 31.72 = 17.6 um and ends at 144.5 um. The two macros at that edge are
16.7 um wide together, so the keep-out reaches 3.6 um under each neighbouring channel and
11.4 um of each 15 um mouth stays open. The south row takes the same x positions, which keeps
the east region one width from the top to the bottom of the core.

Pins
~~~~

=====  ===================================  ========  ==========  ================
Edge   Ports                                Pins      Span        Average pitch
=====  ===================================  ========  ==========  ================
West   header channel, northern quarter     130       35 um       0.27 um
West   data channel, southern 3/4           514       106 um      0.21 um
East   sector port, southern 3/4            518       106 um      0.20 um
North  ``credit_return``, east of the row   72        38 um       0.53 um
South  clocks, resets, ring, scan           56        38 um       0.68 um
East   ``credit_return`` after the ECO      72        35 um       0.49 um
=====  ===================================  ========  ==========  ================

West and east pins alternate between M4 (0.048 um track pitch) and M6 (0.064 um), north and
south pins between M5 and M7, so every span uses well under a quarter of its tracks. The
northern quarter of the east edge has no pins in the base revision and is kept for the ECO.

Power grid
----------

M1 and M2 carry the cell rails. M5 (vertical) and M6 (horizontal) carry straps, which also
cross the macros' M4 power pins. M7 is left to signals. M8 and M9 carry only power and are the
block's supply pins, and no signal is routed on them. The limit is 2% static drop on each
rail at the slow corner (12.6 mV at 0.63 V), measured from the M8 and M9 pins.

The macro's power needs its own grid. The sign-off power run adds 1.5 mW for each macro on top
of the Liberty's own figure, and the Liberty puts 1.345 pJ on each rising and each falling
edge of both ``rclk`` and ``wclk``. With both clocks running every cycle a macro takes
4 x 1.345 pJ x 850 MHz = 4.6 mW from its clocks, about 6.1 mW with the 1.5 mW, and the 16
macros about 97 mW (finding DR-9). At 0.63 V that is about 9.7 mA for each macro. A hand
estimate of the drop near one macro came to 12 to 18 mV with one M5 strap of each net over
it. We therefore give
every macro at least two M5 straps of each net, joined to M4 and M6 with multi-cut V4 and V5
arrays, which roughly halves that part of the drop. Every macro's clocks are gated by its own
read and write enables, so idle macros take little.

The core's M6 straps stand every 10.8 um and its M5 straps every 5.4 um. Each rail meets an
M5 strap through one stack of single cuts from M2 to M5, about 46 ohm, and those stacks set
most of the drop where the clock buffers crowd. With M5 at 10.8 um, signoff-4 read 2.51% on
VDD and 2.75% on VSS among the clock buffers west of the south macro row. The same database
with its grid rebuilt at 5.4 um read 1.14% and 1.35%, for about 15% more global-route
overflow (ir-1). Wider M5 straps at 10.8 um read 1.77% and 1.93%, too close to the limit.

The core grid's stacked vias from M5 to M8 stop at the macros, so on their own the macro
straps are fed only sideways through the M6 straps. That grid read 6.73% of drop on VDD at
``u_data_buffer.u_sram_4`` in signoff-1. The macro straps are therefore stacked up to each M8
strap that crosses them, with the core grid's cut pitch. A trial on the floorplan with
6 mW in each macro and no other load read 8.7 mV of drop on VDD with the stacks and
50.3 mV without.

These power figures rest on the macro's typical-only Liberty model and are estimates. The
power and drop of the block as a whole come from the workload run's activity and are filled
in under `Measured figures`_.

Clocks and resets
-----------------

Core clock
~~~~~~~~~~

``clk`` enters on the south edge. Its tree is built on M5 to M7 with double spacing, at single width,
on the trunks. The plan aimed at under 40 ps of skew and under 300 ps of insertion delay at
the slow corner. Every routed tree has missed both, and we now hold the tree to 170 ps of
skew and 440 ps of insertion at SS, for the reasons below.

On signoff-9's routed wires at SS the register arrivals run from 269.2 to 427.2 ps, with a
mean of 335.3 ps, and 96% of them lie between 300 and 380 ps. The insertion comes from the
depth of the tree. The port net from the south-edge pin to the root buffer took 79.4 ps in
signoff-2, and the register tree then has 11 levels, four of which delay it so that the macros lead
(see below). The gated branches have 8 to 12 levels. The two tails of the spread are small
groups:

* The latest 14 registers (420 to 427 ps) hang on one leaf of the alignment shifter's gated
  clock and its copies, which the tree stage split by place. On the tree stage's placement
  estimate no register was later than 351.3 ps, so the routed wires of this leaf add up to
  76 ps.
* The earliest, 269 to 276 ps, are 62 capture registers of one header queue on a gated
  branch of 8 levels beside its macro.

Sign-off times every path with these arrivals, 5% OCV on the clock and the specification's
uncertainty, and signoff-9 meets setup and hold at SS, TT and FF in both modes. A tree to the
old aims would need the register tree and the 240 gated branches balanced to 40 ps, which
the tree builder does not do, and a clock entry nearer the centre. The new limits sit just
above the figures of signoff-7 and signoff-9, so that the clock report catches a tree that
grows.

The macros' clock pins are taken off before the tree is built and hung on an earlier tap,
because the macro's input hold is 50 ps. The register beside a macro switches about 27 ps
after its clock at the fast corner (with derate), and the wire adds about 1 ps. With the 8 ps
hold uncertainty, the macro clock must lead by 50 + 8 - 27 - 1 = 30 ps. On-chip variation on
the two clock branches takes another 5 to 15 ps, so we set the offset at the fast corner to at
least 45 ps, which is about 80 ps at the slow corner. An offset of 50 ps set at the slow
corner would shrink to about 28 ps at the fast one (finding DR-10). The early tap costs
nothing on the write side, where each path is one register beside the macro with about
1,000 ps of room, and it brings the read data about 80 ps earlier into the S stage. The
offset is checked at every macro clock pin.

The tree builder puts the clock gates on a tree of their own and the ungated registers on
another, and delays the second by four buffers to match the gated branches. The two share
only the port net and the first buffer, so on every path from an ungated register into a
gated bank the 5% derate applies to about 300 ps of clock on each side, some 30 ps in all.
In signoff-5 this decided the only setup misses, from the shifter's ``header_valid`` registers
into the assembler's ring (-18.5 ps). Those four registers select the merge of every ring
word across the east region, and their own inputs had 548 ps to spare. The tree stage
therefore clocks them from a buffer of their own behind a tap, chosen for a lead of 140 ps
at SS and bounded by their input slack less 150 ps. A lead of 60 ps first put them on the
leaf that feeds the ring's gates (grt-9), but after the repair round's second route the data
path had grown to 1,208 ps and the family read -55.5 ps. With 140 ps the tap is a second-level
buffer of the gate tree, which also carries the ring's clock, and the registers move from
336.3 to 198.9 ps (signoff-6). Three of the registers sit east of the keep-out and one west of
it, and one buffer at their centroid left 90 um of leaf wire to the west one, which the
repair round then split across the keep-out (signoff-6's one router marker). Each side
therefore gets a buffer and a tap of its own. The clock report leaves these registers out of
the skew and prints their lead.

Register banks with an enable (sector register, shift window, head prefetch, contexts,
counters, configuration copies) are gated through ``clock_gate``, which holds one
``ICGx1_ASAP7_75t_L``. The gate's test enable is ``scan_en``.

``sector_ready`` drives the sector register's clock-gate enables directly, so that a sector is
never lost at a pause, and a one-sector skid lets the rest of the pipeline stall on a
registered copy a cycle later. With a 530 ps input budget the pin has 1,176 - 530 - 28 =
618 ps to the gates. The gates sit above the leaves, so their clock comes some tens of
picoseconds before the mean, and the enable setup at the slow corner is 40 to 55 ps. That
still leaves about 500 ps for a pin buffer and a small fanout tree.

The sector register's gate is also open while the core reset is asserted, and the register
then loads zeros, so a reset empties it whatever ``sector_ready`` does. ``sector_valid`` and
the skid's valid flag sit on the ungated clock with the other control flops. No other gated
bank has a synchronous reset. The banks behind the gates in ``data_buffer``,
``alignment_shifter``, ``flit_assembler``, ``header_queue`` and ``header_compressor`` hold
data only, and their valid flags are reset on the ungated clock.

Ring clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

``ring_clk`` (10 ns, asynchronous to ``clk``) has its own small tree at the ring stop. The
configuration bank reaches the core as held data qualified by a four-phase request and
acknowledge, and the counters reach the ring domain as a snapshot qualified the same way. Each
control signal crosses through a two-stage ``synchronizer``. Request and acknowledge both
reset to idle, so a reset on either side leaves no event behind. The held data buses are
bounded by a maximum delay of one core period with the clock latencies ignored, and their hold
checks are removed, because the data are stable for at least two cycles of the receiving clock
before they are used.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a ``reset_synchronizer`` (two
flops with asynchronous reset) in its own domain. ``test_mode`` bypasses the synchronizers.
Every other flop has a synchronous reset, because ASAP7's scan flops have no asynchronous
one, except the two port gates below.

The ports that tell the partners whether the core can take a transfer are driven from two
port gates, each a one-stage ``reset_synchronizer`` beside its pins. A gate flop is cleared by
``rst_n`` and loads the synchronized core reset, so it rises one edge after the core leaves
reset and falls as soon as ``rst_n`` falls.

* ``u_fabric_gate``, in the west strip, drives ``fabric_core_ready`` and is ANDed into
  ``fabric_header_ready``, ``fabric_data_ready`` and ``fabric_space``.
* ``u_credit_gate``, beside the credit-return registers, drives ``credit_ready`` and gates
  the credit return at its pin register.

The synchronized core reset fans out to every flop of the core, and in the first placement
its tree lay on the ready outputs' path and made it fail. From the gate flop the path to the
pin is one AND gate and a buffer. The data input of the gate flop is an ordinary
register path of one period. The combinational path from ``rst_n`` through the gate's clear
to the pins is timed as part of the reset's bound. The skid buffers take a beat only when
their ready output is high, so no transfer is counted in the cycle between the core leaving
reset and the gate rising.

A core reset alone empties the queues, frees the buffer, invalidates every context, clears
credits, counters, the partial sector and the sector register, and ignores the credit return
until ``credit_ready`` rises. The ring keeps running, and the core reloads its configuration
from the ring bank once the reset ends. A ring reset alone returns the bank to its defaults
without stopping traffic. The outcomes at the ports are in the interface document (*Flit
packer interface*).


Port budgets at the registers
-----------------------------

Every input goes straight into a register near its pin and every output comes straight from
one, so the budgets are met by placement rather than by logic depth. The budgets count from
the mean clock arrival at the registers, so the port registers are kept close to that mean.
The room inside the block is the period less the budget and the 28 ps setup uncertainty.

=====================  ==============  ===========  ========================================
Port                   Budget          Room inside  What uses it
=====================  ==============  ===========  ========================================
``fabric_*`` inputs    530 ps          618 ps       pin buffer and wire to the input register,
                                                    and for the header lanes the select of
                                                    the header gate
``fabric_*_ready``,    530 ps          618 ps       clock to output (70 to 90 ps), AND gate,
``fabric_space``,                                   pin buffer
``fabric_core_ready``
``sector_*`` outputs   470 ps          678 ps       clock to output, pin buffer (about 35 ps)
``sector_*`` (ECO)     560 ps          588 ps       the same, registers against the east edge
``sector_ready``       530 ps          618 ps       fanout tree to the sector clock gates
``credit_return``      530 ps          618 ps       wire from the north pins to the
                                                    north-east corner
``credit_return`` ECO  640 ps          508 ps       wire from the east pins to the same
                                                    registers
``ring_*``             4.0 ns          6.0 ns       ring stop beside its pins
=====================  ==============  ===========  ========================================

The clock-to-output and buffer figures are the SS Liberty's for ``SDFHx1`` and ``BUFx4`` at a
few femtofarads. Even the tightest case, the ECO credit return, keeps several hundred
picoseconds of margin, because the registers lie within some tens of microns of both pin
spans.

Test
----

Every flop except the six with an asynchronous reset (four in the two reset synchronizers and
the two port gates) is scanned. There are 16 chains, fifteen on ``clk`` and one on
``ring_clk``, so no chain crosses a clock domain and no lockup latch is needed. The scan ports stand in the RTL with outputs tied low until insertion. Flops
are swapped for ``SDFHx1`` after the floorplan and stitched by location after global
placement. ``SDFHx1`` has only an inverting output, so each chain inverts at every stage. Mode
``shift`` runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` high, and a scan shift
simulation runs through every chain. With 9,000 to 10,000 flops the fifteen core chains are
600 to 670 flops long. The ring chain is shorter, which costs only shift time.

Route and repair
----------------

The route stage routes every net until the router has no markers left. Every guide that
reaches into the keep-out is first cut 0.2 um clear of its edge and the net given a ring of
guides round it, since a guide that only straddled the edge let the router end a wire too
close to it (one marker at the end of signoff-7's route stage, none in route-8). The repair
round (``flow/route_repair.tcl``) then works on the extracted wires of the routed database:

* Register clock pins over 55 ps of slew at SS are grouped by distance, and each group gets a
  copy of its leaf's driver, fed from the driver's own input net, so that the group stays at
  the same level of the tree. A group that holds every load of its leaf gets a buffer below
  it instead.
* Slew and capacitance, then setup with a 40 ps margin and hold with a 5 ps margin, are
  repaired. The setup figure fell by 21 ps (signoff-5) and 36 ps (signoff-6) once the round's
  router had drawn the changed nets again, since the long wires from the shifter into the
  ring come out longer than their estimate. The ECO's round, which routes about 50 nets
  again, keeps a margin of 15 ps. The extraction is read over a placement estimate at M2's RC, so that the nets
  that the repair makes are timed on an estimate and not on the wire-load model, and a net
  that the repair leaves over the slew limit gets a buffer half way along it.
* New and resized cells are legalized with every other cell locked and one free site on each
  side.
* The nets whose pins changed or moved, and the nets whose M1 or M2 wires cross a changed
  cell, lose their wires and are routed globally and then by the router, which stops after
  iteration 8. If markers are left, the cells on the marker nets within 1.5 um of a marker
  (clock cells excepted) are moved apart with two sites of padding and their nets routed
  again, up to three times. On signoff-4's route this took the markers from 34 to 1 to 0
  (repair-6).

The round then times its own result on the new wires. Where that misses setup or a slew,
capacitance or fanout limit, a second round (``flow/repair_again.tcl``) runs on its
database, and otherwise the database passes through. On signoff-11 the first round read
+30.0 ps before its route and -26.8 ps after it, with three pins over the slew limit, and the
second round, which routed 197 nets again, ended at +18.3 ps with no limit missed.

A hold stage (``flow/hold_fix.tcl``) follows and repairs hold to 5 ps on the routed wires,
routing only the nets that it changes, because sign-off read an input path 2.5 ps below
the round's own extraction (signoff-7). The ECO runs the same rounds with the clock tree
frozen.

ECO
---

The ECO revision moves ``credit_return`` from the north edge to the northern quarter of the
east edge, and tightens the credit input budget to 640 ps and the sector output budget to
560 ps. It is a set of stages on the base's routed database (``make eco``), built in
``build/flow_eco/``.

* ``flow/eco.tcl`` takes the fill out and marks every clock net and the cells that drive
  them so that no repair touches them. It places the 72 ``credit_return`` pins and
  ``credit_ready`` on the east edge's northern quarter, alternating M4 and M6, in name order
  from the south end, as the floorplan spreads an edge. ``credit_return[0]`` then lies
  nearest the west end of the north span it leaves, and the nets from the new pins to the
  pin buffers at the north edge do not cross.
* The moved nets lose their old wires and are routed globally. They are then buffered and
  sized alone on the placement estimate, with every other net and cell held. The
  global-route estimate stopped eco-2 on one of the base's nets whose guides did not reach
  its pins. The
  credit-return registers and their pin buffers stay where they are, since the north-east
  corner is within reach of both spans.
* The new and touched cells are legalized with every other cell locked, and the changed
  nets alone are routed again.
* The repair rounds of the base (``flow/route_repair.tcl``, ``flow/repair_again.tcl``) then
  run on the extracted wires with the clock tree frozen, and the finish stage writes fill, netlist, parasitics and GDS
  as for the base. ``make views-eco`` writes the hand-off views.

The span is the floorplan's northern quarter of the east edge, y = 125.28 to 166.32 um, so
the 73 pins stand 0.562 um apart (eco-1). The ECO's constraints are the base's, followed by
``constraints/flit_packer_eco.func.sdc``, which sets only the two budgets again.

The frozen conditions are checked by our own scripts: a comparison of every clock cell
(master, location, orientation and the nets on its pins) and every tree net against the
base, and a count of the cells added and moved against 3% of the base's standard cells
(3,172 on signoff-5's database). We expected under 150, mostly buffers on the 73 moved
nets. The moved nets needed none. The 8 cells added in eco-3 are the repair round's one slew
buffer and seven hold buffers, and no cell moved. The macros and the west and south pins
stay in place. No RTL change is needed, so the
netlist stays equivalent to the frozen RTL, and sign-off checks the equivalence. The ECO
has its own sign-off configuration, ``signoff/flit_packer_eco.toml`` (level
``flit_packer_eco``), which includes ``signoff/flit_packer_eco.limits.toml`` with the two
tighter budgets ahead of the locked limits. Its ``[frozen]`` table keeps ports, logic, clock
tree, pins, pin order and outline against the base's routed database, with the credit
ports excepted because the ECO moves them. Placement is not kept, since a resized cell may
move, and our own count bounds the moves instead.

Sign-off
--------

``signoff/flit_packer.toml`` includes the locked ``signoff/flit_packer.limits.toml``. Modes
``func`` and ``shift`` are timed at the slow and fast corners with extracted parasitics. Our
own scripts measure what the command does not: utilization, outline and keep-out, pin sides,
macro orientations, scan chains, routing layers, the Vt mix (SLVT at most 25% of cells),
skew and insertion delay, and for the ECO the clock-tree comparison and the cell count. The
Vt mix is counted on each revision's final database (``make vt-mix``, ``make vt-mix-eco``),
over the standard cells without taps, fill and decap, because the clock tree is built from
SLVT buffers and every resizer stage may swap to SLVT after synthesis.

The sign-off bench sees only the ports, so one mutant that no port shows survives it:
``item_sector[1]`` of the grant stage held at 0 while the pipeline stalls. Of the sectors it
changes (2, 3, 6 and 7), only sector 7 has a skip slot in the window (window slot 11, flit
slot 39), and the held item then reads as sector 5 without it. That changes a beat slot only
for a beat that starts at window slot 8 to 11. A beat of a new group starts in the slot after
its header slot, at most window slot 5 even where the skip of sector 9 moves it, and a
pending beat starts in slots 0 to 3.

The bench's own build (``make bench-runs``, in CI as ``ci-bench``) wraps the bench in
``flit_packer_checked_tb``, which fails any run in which an item of sector 7 holds a beat
starting at window slot 8 to 11. In the twelve runs at commit 424aa9a that state is never
reached, while beats of sector 7 are held through a stall in 134 cycles and start at window
slot 5 at the latest. ``make bench-bad`` forces one such beat and must fail.

Measured figures
----------------

Each figure names the run record that gave it. Figures that rest on the macro's typical-only
model are estimates. The scan chains came out longer than planned because synthesis kept
13,274 flops rather than 9,000 to 10,000.

====================================================  ==================  ==========================================
Figure                                                Plan                Measured (run)
====================================================  ==================  ==========================================
Standard cells after synthesis                        about 50,000        83,017 (place-5)
``GRANTS``                                            4                   4 (RTL)
Core outline (um)                                     183 x 141           214.542 x 164.160 (place-5)
Keep-out, x and y from the core's south-west corner   100.8-124.8, 70-94  117.99-141.99, 85.485-109.485 (place-5)
Utilization of the placed scan netlist                46%                 45.4% (place-5)
Setup WNS, ``func``, SS (ps)                          0 or better         +18.3 (signoff-12)
Hold WNS, ``func``, FF (ps)                           0 or better         +5.1 (signoff-12)
Macro clock offset at FF, smallest (ps)               at least 45         48.9, routed (signoff-12)
Hold buffers added at the macro inputs                none                not counted
Clock skew, SS (ps)                                   under 170, was 40   112.0, routed (signoff-12)
Clock insertion delay, SS (ps)                        under 440, was 300  408.0, routed (signoff-12)
SLVT share of cells                                   at most 25%         6.3% of 103,967, final (signoff-12, eco-6)
Channel density after global placement                capped              not measured
Overflow between the keep-out and the north row       none                0 (grt-4)
Macro power, 16 macros (mW, estimate)                 about 97            55.2 in the workload (signoff-4)
Block power in the workload run (mW)                  no estimate         83.1, an estimate (signoff-12)
Static IR drop, VDD and VSS (%)                       at most 2           VDD 1.23, VSS 1.19 (signoff-12)
Scan chain length, core chains (flops)                600 to 670          849 (place-5)
Scan chain length, ring chain (flops)                 shorter             539 (place-5)
ECO cells added and moved                             under 150           0 added, 0 moved (eco-6)
ECO clock cells changed                               none                none of 1,595 (eco-6)
ECO ``credit_return`` setup at 640 ps, SS (ps)        0 or better         +257.6 (eco-6)
ECO sector output setup at 560 ps, SS (ps)            0 or better         +331.7 (eco-6)
====================================================  ==================  ==========================================
