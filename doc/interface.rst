Flit packer interface
=====================

``flit_packer`` takes headers and data beats from the fabric on its west edge and hands
64-byte sectors to the data link layer on its east edge. The link partner returns credits on
a 72-bit bus, on the north edge in the base revision and on the east edge after the ECO.
Configuration and counters hang on a byte-wide register ring, which enters on the south edge
with the clocks, resets and scan. Header, stream, credit and ring packet formats are in the
specification (*Transmit flit packer specification*). This document gives the ports, the
registers, and the outcome wherever two requests meet on one resource.

Ports
-----

Budgets are for mode ``func`` at the slow corner. An input budget is the external delay
allowed ahead of the pin and an output budget the external delay allowed after it, both
counted from the mean arrival of the clock at the block's registers. Minimum delays are zero.
Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. In mode ``shift``
both clocks run at 10 ns and every port has 40% of that period (4.0 ns). Bracketed edges and
budgets are those of the ECO revision.

=======================  =====  ===  ========  ============  ============  =======================================
Name                     Width  Dir  Clock     Edge          Budget        Meaning
=======================  =====  ===  ========  ============  ============  =======================================
``clk``                  1      in   (clock)   south         1,176 ps      core clock, 850 MHz
``rst_n``                1      in   async     south         1,176 ps max  core reset, active low
``ring_clk``             1      in   (clock)   south         10 ns         ring clock, asynchronous to ``clk``
``ring_rst_n``           1      in   async     south         1,176 ps max  ring reset, active low
``fabric_header_valid``  1      in   ``clk``   west, north   530 ps        a header beat is offered
``fabric_header``        128    in   ``clk``   west, north   530 ps        lane 0 in [63:0], lane 1 in [127:64]
``fabric_header_ready``  1      out  ``clk``   west, north   530 ps        the header beat is taken at this edge
``fabric_data_valid``    1      in   ``clk``   west, south   530 ps        a data beat is offered
``fabric_data``          512    in   ``clk``   west, south   530 ps        beat, byte *b* in [8\ *b*\ +7:8\ *b*]
``fabric_data_ready``    1      out  ``clk``   west, south   530 ps        the data beat is taken at this edge
``fabric_core_ready``    1      out  ``clk``   west, north   530 ps        the core can hold fabric transfers
``fabric_space``         8      out  ``clk``   west, north   530 ps        bit *c*: a class *c* transaction may begin
``sector_valid``         1      out  ``clk``   east, south   470 (560) ps  a sector is offered
``sector_index``         4      out  ``clk``   east, south   470 (560) ps  sector number in its flit, 0 to 9
``sector_data``          512    out  ``clk``   east, south   470 (560) ps  sector, byte *b* in [8\ *b*\ +7:8\ *b*]
``sector_ready``         1      in   ``clk``   east, south   530 ps        the link layer takes the sector
``credit_return``        72     in   ``clk``   north (east)  530 (640) ps  field *c* in [9\ *c*\ +8:9\ *c*]
``credit_ready``         1      out  ``clk``   north (east)  530 ps        returns are counted in this cycle
``ring_in_valid``        1      in   ring_clk  south         4.0 ns        ring byte valid
``ring_in_data``         8      in   ring_clk  south         4.0 ns        ring byte
``ring_out_valid``       1      out  ring_clk  south         4.0 ns        ring byte valid, two cycles after input
``ring_out_data``        8      out  ring_clk  south         4.0 ns        ring byte, two cycles after input
``scan_en``              1      in   both      south         static        scan shift enable, low in ``func``
``test_mode``            1      in   static    south         static        bypasses the reset synchronizers
``scan_in``              16     in   both      south         shift only    chain inputs
``scan_out``             16     out  both      south         shift only    chain outputs
=======================  =====  ===  ========  ============  ============  =======================================

The pin spans are:

* West edge: the header channel over the northern quarter and the data channel over the
  southern three quarters, on M4 and M6.
* East edge: the sector port over the southern three quarters. The northern quarter is kept
  free in the base revision and takes ``credit_return`` in the ECO revision.
* North edge: ``credit_return`` over the part east of the header-queue row (base revision).
* South edge: clocks, resets, ring and scan, east of the data-buffer row.

``rst_n`` and ``ring_rst_n`` are asynchronous. Their paths into the reset synchronizers are
bounded at one core clock period. ``test_mode`` is held constant in each mode, low in
``func`` and high in ``shift``. One scan chain runs on ``ring_clk`` and the other fifteen on
``clk``.

Registers
---------

The registers are reached through ring packets addressed to this stop (hop count zero). The
configuration registers live in the ring domain and the counters in the core domain. In
``CLASS_CONFIG[c]``, *c* is the class (0 to 7), and the reset values of fields are in parentheses.

========  ======================  ======  ==========  =============================================
Address   Name                    Access  Reset       Fields
========  ======================  ======  ==========  =============================================
0x00 + c  ``CLASS_CONFIG[c]``     RW      0x00017F7F  [6:0] header credit limit (127),
                                                      [14:8] data credit limit (127),
                                                      [19:16] weight, 1 to 15 (1)
0x08      ``CONTROL``             RW      0x00000001  [0] compression enable (1)
0x10      ``SECTOR_COUNT``        RO      0           sectors accepted at the sector port
0x11      ``HEADER_COUNT``        RO      0           headers granted
0x12      ``SHORT_HEADER_COUNT``  RO      0           headers granted in short form
0x13      ``BEAT_COUNT``          RO      0           beats granted
0x14      ``STALL_COUNT``         RO      0           cycles with ``sector_valid`` high and ``sector_ready`` low
========  ======================  ======  ==========  =============================================

* Bits not listed are reserved. They read zero and ignore writes.
* A weight written as 0 is stored as 1 and reads back as 1.
* A credit limit of 0 stops the class, because its count can then never leave zero.
* A write to a read-only or unused address changes nothing and is answered with a write
  response that echoes the data. A read of an unused address returns zero.
* Counters are 32 bits wide and wrap. They clear at a core reset and are not touched by a
  ring reset.

Ring timing
~~~~~~~~~~~

Every byte on ``ring_in_*`` leaves on ``ring_out_*`` exactly two ``ring_clk`` cycles later,
changed only where the packet is addressed to this stop. A packet is six bytes with valid high
in six consecutive cycles. A cycle with ``ring_in_valid`` low ends any packet, and the next
valid byte is taken as a command byte. A packet cut short by such a cycle is a ring error.
Its bytes are passed on, possibly changed, and whether a register was written is undefined.
The ring master must never send one.

A write reaches the core within 32 ``ring_clk`` cycles of the packet's last byte. A counter
read returns a value that the counter held within the 32 ``ring_clk`` cycles before the read's
command byte arrived.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted
asynchronously and released through a two-stage synchronizer clocked by its own domain. While
either is asserted, no port behind it accepts a transfer.

Release is counted in rising edges of the domain's clock after the reset pin rises. The logic
is out of reset from the third such edge, or from the fourth when the pin rises too close to
an edge for the first synchronizer stage. The core's ports need no count. The fabric ready
outputs, ``fabric_core_ready`` and ``credit_ready`` are registered, fall with ``rst_n``
without waiting for a clock, and rise when the core can take a transfer, by the sixth edge
after ``rst_n`` rises. "The first cycle after a core reset" means the first cycle in which
they are high. The ring inputs have no handshake. They are ignored while ``ring_rst_n`` is
low and at the first edge after it rises, and are always taken from the fourth. At the second
and third edges the outcome is free, so the ring master waits for the fourth.

Where requests meet
-------------------

The tables give the outcome at the ports for every place where two requests can meet on one
queue, buffer, counter or register. Where the outcome is left to the design, the table says
that the order or the cycle is free, and the testbench must accept every allowed outcome.

Fabric channels
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two lanes of one header beat name different classes
     - Each lane joins its queue as soon as the queue has room and, if the lane carries
       data, its beat is stored (lane 1's beat comes after lane 0's). The lanes can
       therefore join in different cycles, lane 1 first when lane 0 waits for its beat. The
       next header beat is taken once both lanes have joined.
   * - Two lanes of one header beat name one class
     - Both headers are queued, lane 0 ahead of lane 1. The beat takes one extra cycle, so
       back-to-back beats of this kind are taken at most one in two cycles. The cycle in
       which ``fabric_header_ready`` is low for it is free.
   * - One lane or both lanes empty (opcode zero)
     - The beat is taken whole and its empty lanes are dropped. A beat with both lanes
       empty queues nothing.
   * - Beat arrives before its header
     - The beat is stored in a free buffer entry and waits. The header joins its queue when it
       arrives. At most five stored beats wait for headers and two more can be taken into
       the data skid buffer, and ``fabric_data_ready`` is then low until a header claims a
       stored beat.
   * - Beat arrives in the same cycle as its header
     - The beat is stored and the header joins its queue in that cycle.
   * - Beat arrives after its header
     - The lane waits at ingress until its beat is stored, and its header beat holds up the
       header channel for every class meanwhile. Headers already queued keep being granted.
   * - A header arrives for a full queue
     - ``fabric_header_ready`` is low while a queue that the next beat needs is full or the
       header skid buffer is full, so a full queue stops the channel for every class. No
       header is lost, and the channel resumes when the queue frees an entry. The cycles in
       which ready falls and rises are free. A fabric that keeps to the space rule never
       meets this case.
   * - A beat arrives at a full buffer
     - ``fabric_data_ready`` is low while no entry is free, and no beat is lost. Entries are
       freed as granted beats are read. The cycles in which ready falls and rises are free.
       The header channel keeps running for headers that carry no data or whose beats are
       already stored. A fabric that keeps to the space rule meets this case only for the
       few cycles in which the entries of beats already read are being freed.
   * - A class without credits, its fabric holding more writes than the buffer has entries
     - ``fabric_space`` falls for that class once its reserve and the pool are used, and the
       fabric holds its writes back. Transactions of classes with credits still begin and
       leave, read responses with beats included.
   * - Headers at several empty queues in consecutive cycles, other classes backlogged
     - Each appears at the sector outputs within 10 cycles of the edge that took it.
       ``fabric_header_ready`` may be low to hold later headers back until the stream has
       room, and the cycles in which it falls and rises are free.
   * - Five data-carrying headers at empty queues wait for their first grant, for example
       while ``sector_ready`` is low
     - ``fabric_header_ready`` stays low, whatever the next beat holds, until one of them is
       granted, because the header gate counts at most four such headers before the beat
       that it takes (Specification, First headers).

Sector port
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - ``sector_ready`` low
     - ``sector_valid``, ``sector_index`` and ``sector_data`` hold until the sector leaves.
       No sector is lost or repeated. ``STALL_COUNT`` counts each such cycle.
   * - ``sector_ready`` low for several cycles
     - Grants stop once a sector waits in the skid (Specification, Packing rules of this
       packer), which can be well before the admission limit is reached. Queues and buffer
       then fill and the fabric channels stop as above.
   * - ``sector_ready`` high while ``sector_valid`` is low
     - Nothing happens.
   * - ``sector_ready`` falls for one cycle in mid-flit
     - The sector offered in that cycle leaves at the next edge with ready high, and the
       flit goes on in order. ``sector_index`` still counts 0 to 9 without a gap.

Credit counters
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A grant and a credit return on one counter in one cycle
     - Both apply. The count becomes the smaller of the limit and the old count minus the
       credits granted plus the credits returned. A grant only uses credits held at the
       start of the cycle, so a credit returned in a cycle never pays for a grant in that
       cycle.
   * - Credits returned while the count is at its limit
     - Credits beyond the limit are lost, after the grants of that cycle are taken off. A
       return of two at the limit with one grant leaves the count at the limit and loses one.
   * - Latency of a return
     - A return is registered at the pin. It is in the count by the second rising edge after
       the edge that sampled it, and the exact latency is free.
   * - Several headers of one class in one cycle
     - Cannot occur. A group takes at most one header from each queue, so a count loses at
       most one header credit and one data credit in a cycle.
   * - A limit lowered below the current count
     - The count falls to the new limit at its next update and the excess is lost. Raising a
       limit adds no credit.
   * - A return in a cycle with ``credit_ready`` low
     - Ignored by the packer and discarded by the partner, who does not make it again. This
       covers the whole core reset and the cycles after ``rst_n`` rises until
       ``credit_ready`` rises.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A ring write to a weight in mid-traffic
     - The core takes the new weight within 32 ``ring_clk`` cycles of the packet's last
       byte. Deficits already loaded are kept, and the new weight is used from the next
       reload.
   * - A ring write to the compression enable in mid-traffic
     - The core takes it within 32 ``ring_clk`` cycles. Which header is the first to see the
       new value is free. Every header is encoded under one value, and contexts update on
       every header in either form, so the receiver stays in step. During the 32 cycles a
       matching header may be short or long, and after them only the new rule holds.
   * - A ring write to a credit limit in mid-traffic
     - As for the weight. The count then follows the credit case above.
   * - Two ring writes close together
     - The core copies the whole bank at once. It never takes a later write without the
       earlier one, and two writes can take effect at the same edge. The fields of one
       register always take effect together.
   * - A ring write and a ring read of one register
     - Packets are carried out in ring order. A read returns the value of the last write
       ahead of it on the ring, even with no gap between the two packets. A write packet
       never meets a read packet in one cycle, because the ring is one byte stream.
   * - A counter event and a counter read in one cycle
     - The read returns a value that the counter held within the 32 ``ring_clk`` cycles
       before the command byte. Whether the latest event is in it is free.
   * - A counter read during a core reset
     - The read is answered and returns the last value copied before the reset.
   * - A counter read during a ring reset
     - The packet is dropped and no response leaves.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Core reset alone, assertion
     - ``fabric_header_ready``, ``fabric_data_ready``, ``fabric_core_ready`` and
       ``credit_ready`` fall when ``rst_n`` falls, without waiting for a clock, so no beat is
       taken and no return counted at the next edge. ``sector_valid`` is low from the first
       rising edge of ``clk`` after ``rst_n`` falls, whatever ``sector_ready`` does. Whether a
       sector leaves at that edge is free.
   * - Core reset alone, state lost
     - The queues empty, every buffer entry is freed, every stream context becomes invalid,
       the credit counts and the held partial sector clear, and the core counters clear.
       Every header and beat taken before the reset and not yet sent is dropped.
   * - Core reset alone, fabric side
     - While ``fabric_core_ready`` is low the fabric drops every header and beat it has not
       transferred, and every transferred beat whose header it has not transferred. Once it
       is high, both channels start from a transaction boundary, and the first beat taken
       belongs to the first data-carrying header taken. A beat taken before the reset whose
       header was still offered is lost, and that header never takes a later beat.
   * - Beat taken, its header waiting, then a core reset
     - The beat is lost with the reset. The fabric drops the header and every later beat
       still offered. After ``fabric_core_ready`` rises, every write leaves with its own beat.
   * - Core reset alone, after the reset
     - The next sector has index 0. The configuration copy is the default one until it is
       reloaded from the ring registers, within 32 ``ring_clk`` cycles of the reset's end.
       The packer holds no credit, so nothing is granted until the partner returns its
       allotment after ``credit_ready`` rises.
   * - Credit returns in the cycles around the reset's end
     - A return in a cycle with ``credit_ready`` low is ignored, and one in a cycle with it
       high is counted. The allotment that the partner sends after ``credit_ready`` rises
       becomes the new counts, with no return from before the reset added and none lost,
       also after a reset of one or two cycles.
   * - Core reset with ``sector_ready`` low and a sector offered
     - The sector is dropped. ``sector_valid`` stays low after the reset until a new sector
       loads, whatever ``sector_ready`` does, and the first sector after the reset has
       index 0.
   * - Power-up with ``sector_ready`` low
     - ``sector_valid`` is low from the first edge of ``clk`` with ``rst_n`` low. The first
       sector loads with ``sector_ready`` low, so a link layer that waits for
       ``sector_valid`` before it raises ``sector_ready`` is served.
   * - Core reset alone, ring side
     - The ring keeps running. Ring writes during the reset land in the ring registers and
       reach the core after the reset ends.
   * - Ring reset alone
     - ``ring_out_valid`` falls with ``ring_rst_n`` and stays low, and ring input bytes are
       dropped, while the reset is asserted. A packet in flight is lost, or passed on in
       part, and gets no response. The ring registers return to their defaults. Traffic does
       not stop. The core keeps its configuration until it takes the defaults, within 32
       ``ring_clk`` cycles of the reset's end, and its counters are not cleared.
   * - Both resets together
     - Each domain behaves as above, and the core starts from the defaults.
