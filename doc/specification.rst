Transmit flit packer specification
==================================

The flit packer sits between the accelerator's fabric and the data link layer of one
UALink-class scale-up port. It takes read, write and response headers and write data from the
fabric, keeps them in eight class queues, and packs them into 64-byte sectors, ten to a
640-byte flit. One sector can leave per cycle at 850 MHz, which is 435 Gb/s against the x2
station's 425 Gb/s. The block is hardened flat as one level, ``flit_packer``, on ASAP7.

This document fixes the behaviour at the ports. The port and register tables, with the
outcome wherever two requests meet on one resource, are in *Flit packer interface*, and the
pipeline, floorplan and clocks in *Flit packer implementation plan*.

The outline was fixed at RTL freeze (commit 7d8ce41, core 214.542 x 164.160 um). An RTL
change since then needs a reason from a report, a review or a failing test, named in its
commit.

Terms
-----

========================  ================================================================
Term                      Meaning
========================  ================================================================
beat                      64 bytes on the fabric data channel, or one 64-byte data payload
header                    one 64-bit transaction-layer header on the fabric header channel
class                     the header's 3-bit class field; it selects one of eight queues
slot                      16 bytes of the output stream; 4 slots to a sector, 40 to a flit
place                     4 bytes within a slot; 4 places to a slot
group                     the headers granted in one cycle, with their beats
headers-only slot         flit slot 0 and flit slot 39, which never carry data
========================  ================================================================

Fabric header format
--------------------

Bit 0 is the least significant bit of the 64-bit header. Lane 0 of the header channel is
``fabric_header[63:0]`` and lane 1 is ``fabric_header[127:64]``.

===========  =======  ==============================================================
Bits         Field    Meaning
===========  =======  ==============================================================
[1:0]        format   must be zero at the fabric; the packer writes the format here
[5:2]        opcode   4'h0 marks an empty lane; bit 5 set means one data beat follows
[8:6]        class    queue and credit class, 0 to 7
[10:9]       stream   stream within the class, 0 to 3
[16:11]      attr     attributes, carried unchanged
[28:17]      tag      transaction tag
[63:29]      address  address in 64-byte units
===========  =======  ==============================================================

A header carries data when opcode bit 3 (header bit 5) is set. The packer does not decode the
opcode further. The usual opcodes are 4'h1 read request, 4'h2 write response, 4'h9 write
request and 4'hA read response.

Fabric channels
---------------

Both fabric channels are valid/ready handshakes on ``clk``. A transfer happens at a rising
edge where valid and ready are both high. Valid must not wait for ready, and once valid is
high the payload holds until the transfer.

* A header beat carries two headers, lane 0 and lane 1, and is accepted whole. A lane whose
  opcode is zero is empty. Lane 0 counts as earlier than lane 1.
* The two lanes normally carry different classes. When both name one class, both headers are
  queued, lane 0 first, and the header channel takes one extra cycle for that beat.
* Data beats arrive in the order of their data-carrying headers (by beat, then lane). A beat
  may arrive before its header, with it or after it. A beat is stored in a free buffer entry.
  A data-carrying header joins its queue only once its beat has been stored or is stored in
  the same cycle, so a header channel beat can wait there for data.
* At most five stored beats wait for their headers. Two more beats can be taken into the data
  skid buffer, and ``fabric_data_ready`` is then low until a header claims a stored beat. The
  fabric must therefore offer the header of a transferred beat without waiting for a later
  beat to be taken.
* ``fabric_data_ready`` is also low while the 128-entry buffer has no free entry, and
  ``fabric_header_ready`` is low while a queue that the next beat needs is full or the header
  skid buffer is full. A fabric that keeps to the space rule below never fills a queue, and
  finds the buffer full only for the few cycles in which the entries of beats already read
  are being freed.
* ``fabric_header_ready`` is also low while the header gate of `First headers`_ is shut.

Class space
~~~~~~~~~~~

A transaction is one header together with its beat, if it carries one. The fabric begins a
transaction when it first offers its header or, for a data-carrying header, its beat.
``fabric_space[c]`` is a registered output that tells the fabric whether it may begin a
transaction of class *c*. The fabric keeps to these rules:

* A transaction of class *c* begins in a cycle only if ``fabric_space[c]`` was high at the
  rising edge that starts the cycle. Looking at the bit during the cycle itself is also
  allowed.
* Once a transaction has begun, its other part is offered in channel order whatever
  ``fabric_space`` shows.
* A header beat is offered only when each of its lanes belongs to a transaction that has
  begun or may begin under the first rule.

``fabric_space`` is low while ``fabric_core_ready`` is low. Otherwise each bit is computed
from three counts, and it is high in the cycle after one in which *H(c)* is at most 110 and
either *B(c)* is at most 2 or *P* is at most 20.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Count
     - Meaning
   * - *H(c)*
     - headers of class *c* that have left the header skid buffer for their queue and have
       not been granted
   * - *B(c)*
     - beats of class *c* in the buffer whose headers have joined their queue and that have
       not been read
   * - *P*
     - the pool: the sum over the classes of *B(c)* - 12 where that is positive

A grant or a read lowers its count one cycle later, so a bit may rise one cycle after the
counts allow it. A beat that waits for its header is in no count.

The buffer is thus shared out as a reserve of 12 entries for each class (96) and a pool of
32. The thresholds cover what the fabric can still send after the cycle whose counts set a
bit, up to the cycle in which it acts on the bit two cycles later:

* Begun transactions whose headers have not joined a queue are open. Their headers are in
  the two header beats of the skid buffer or on the channel, at most 6. Their beats are among
  the 5 stored, the 2 in the skid buffer and the one on the channel, at most 8. Both follow
  one order, so at most 8 data transactions and 14 headers are open.
* In the two cycles, at most 2 headers and 2 beats of one class join, and 4 beats overall.
* Reserve: 2 + 2 + 8 = 12. Pool: 20 + 4 + 8 = 32. Queue: 110 + 2 + 14 = 126, which a queue
  always takes.

With this rule a class that holds credits cannot be blocked by classes that hold none. Let
*D(c)* be *B(c)* plus the open data transactions of class *c*. *D(c)* grows only when a
class *c* transaction begins, and it then stays within 12 if the bit was set by the reserve
test. If it was set by the pool test, the sum over the classes of *D(c)* - 12, where
positive, stays within 20 + 4 + 8 = 32. So that sum never exceeds 32 and the *D(c)* together
never exceed 128 entries. The same count gives each begun header a place in its queue. A
begun transaction therefore completes without any grant, and neither channel stays blocked,
whatever the credits. A class with credits is granted, its counts fall, and its bit rises
again once it holds at most 2 beats and 110 headers, whatever the other classes hold. A
fabric that ignores ``fabric_space`` can still fill a queue or the buffer with a class that
has no credits, and then stops both channels for every class.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fabric_core_ready`` is a registered output that tells the fabric whether the core can hold
its transfers. It falls when ``rst_n`` falls, without waiting for a clock, and rises at the
edge at which ``fabric_header_ready`` and ``fabric_data_ready`` may first be high again.
Neither ready output is high while ``fabric_core_ready`` is low.

While ``fabric_core_ready`` is low, the fabric drops every header and beat that it has not
transferred, and every transferred beat whose header it has not transferred. Such a beat is
lost like the headers and beats that the packer held at the reset. Once
``fabric_core_ready`` is high, both channels start again from a transaction boundary, with new
headers and their own beats under the order rule above. The fabric may offer a dropped
transaction again, but only as a new one, with its header and its beat.

For example, beat D1 has been taken, its header H1 is still offered, and beat D2 of the next
write H2 is offered when the core is reset. The fabric drops H1, H2 and D2. After
``fabric_core_ready`` rises it may send H2 with D2 again, or H1 with D1 again, but H1 never
takes D2 as its beat.


Sector stream format
--------------------

The output is a stream of 16-byte slots, four to a sector and forty to a flit. In
``sector_data``, byte *b* (0 to 63) is ``sector_data[8*b+7:8*b]``, slot *m* of the sector
holds bytes 16\ *m* to 16\ *m*\ +15, and place *p* of a slot holds bytes 4\ *p* to
4\ *p*\ +3 of the slot. ``sector_index`` gives the sector's number in its flit, 0 to 9, and
flit slot *k* is slot *k* mod 4 of sector *k*/4.

* The flit's first four bytes (slot 0, place 0) are the data link layer's flit header field,
  and its last four bytes (slot 39, place 3) its CRC field. The packer leaves both zero.
* Slots 0 and 39 are headers-only slots with three places each: places 1 to 3 in slot 0 and
  places 0 to 2 in slot 39.
* Every other slot is either a header slot, with four places, or a data slot.

Places
~~~~~~

A place in a header slot holds one 32-bit word, read little-endian from its four bytes. Its
bits [1:0] give its kind.

=========  ============  ===================================================================
[1:0]      Kind          Content
=========  ============  ===================================================================
2'b00      null          the whole word is zero
2'b01      short header  a 4-byte header (below)
2'b10      long header   bits [31:0] of the header with format 2'b10; the next place of the
                         same slot holds bits [63:32]
2'b11      reserved      never sent; a receiver treats it as a link error
=========  ============  ===================================================================

A long header never straddles two slots or covers a link layer field, so it never starts at
the last place that its slot offers to headers (place 3, or place 2 in flit slot 39). The short
header is laid out as follows.

===========  ==============================================================================
Bits         Field
===========  ==============================================================================
[1:0]        format, 2'b01
[16:2]       opcode, class, stream and attr, at the same bit positions as in the full header
[20:17]      tag offset: the header's tag minus the stream's tag base, modulo 4096
[31:21]      zero
===========  ==============================================================================

The short header's address is one more than the stream's last address, modulo 2\ :sup:`35`.

Data slots
~~~~~~~~~~

A beat occupies four data slots in a row, skipping any headers-only slot between them. Quarter
*q* of the beat (fabric bytes 16\ *q* to 16\ *q*\ +15) goes in the beat's *q*-th data slot.

Decoding rule
~~~~~~~~~~~~~

The stream carries no markers. Its meaning is fixed by the way the receiver reads it, and the
packer writes only streams that read back exactly. The receiver keeps a first-in, first-out
list of data-carrying headers whose beats have not yet started, and the progress of the beat
in flight. For each slot in order:

1. A headers-only slot is read as headers.
2. Otherwise, if a beat is in flight or the list is not empty, the slot is a data slot and
   carries the next quarter of the beat in flight, or quarter 0 of the first listed header's
   beat.
3. Otherwise the slot is a header slot, read as headers.

Reading a slot as headers takes its places in order. A null is skipped, a short header takes
one place and a long header two. Each header is expanded with its stream's context, then
updates that context, and a data-carrying header is appended to the list.

Rule 2 is what separates groups that look alike at first. At the start of a flit, a group of
two long write headers W1 and W2 needs four places and slot 0 offers three, so slot 0 carries
nulls, W1 and W2 fill slot 1 and their beats take slots 2 to 9. A group of W1 alone puts W1
in places 1 and 2 of slot 0, and slot 1 holds quarter 0 of its beat, because W1 is owed a
beat when slot 1 is reached. In an ordinary slot, the short groups {W1, W2} and
{W1, W2, R3, R4} (R3 and R4 reads) both begin with W1 and W2 in places 0 and 1. Places 2 and
3 then hold nulls or R3 and R4, and the receiver reads all four places before it turns to
data in the next slot.

Sector port
-----------

The sector port is a valid/ready handshake on ``clk``. A sector leaves at a rising edge where
``sector_valid`` and ``sector_ready`` are both high. While ``sector_valid`` is high,
``sector_index`` and ``sector_data`` hold until the sector leaves. ``sector_ready`` may fall in
any cycle and for any time. Sectors leave in stream order, with no sector lost or repeated,
and ``sector_valid`` may be low between sectors.

``sector_valid`` never waits for ``sector_ready``. The sector register loads at every edge at
which it is empty or its sector leaves, and during a core reset it is emptied whatever
``sector_ready`` does. ``sector_valid`` is therefore low from the first rising edge of
``clk`` after ``rst_n`` falls, also at power-up, and stays low after the reset until a new
sector loads. A sector that was offered when the reset came is never offered after it. A
link layer may wait for ``sector_valid`` before it raises ``sector_ready``.

Packing rules of this packer
----------------------------

The decoding rule allows more streams than the packer writes. The packer keeps to these rules.

* Each cycle the arbiter grants at most one group: up to ``GRANTS`` headers (4) from
  different queues, of which at most two carry data, or one while a beat of the previous
  group is still to be read. The buffer is read one beat a cycle in grant order. A group's
  first beat is read in the cycle after its grant, and its second beat, or the only beat of
  a group granted while a beat is still to be read, one cycle later.
* The grant stage, the buffer read and the shifter hold in every cycle that begins with a
  sector in the skid or with three complete sectors waiting for the sector register. The
  second case also happens with ``sector_ready`` high, for example while sectors closed with
  nulls pile up behind the first sector of an idle stream.
* The group's headers take places in grant order, from the stream position. A long header
  that would start at the last place that its slot offers to headers leaves a null there and
  starts the next slot.
* A group without data may run on into the next slot, and the next group continues where it
  ended.
* A group with data keeps all its headers in one slot. If they do not fit in what is left of
  the current slot, the rest of the slot is nulls and the group starts in the next slot with
  room for all of its headers. A headers-only slot that is too small carries nulls. After
  the group's last header the rest of its slot is nulls. Its beats then follow, in grant
  order, in the next slots that can take data.
* A headers-only slot that a beat skips carries nulls.
* A partial sector is closed with nulls, after the cycle's grant, once the complete sectors
  ahead of it that are still to be accepted, the one that may leave in this cycle included,
  come to no more than 16 slots with four more for each late gap (Admission limit), and at
  most one granted beat is still to be read. The closed sector then reaches the outputs as
  the last sector ahead of it leaves. A later close leaves a cycle without a sector, and a
  first header behind it can show in cycle 11. Under sustained write backlog at least 16
  slots stay ahead, and a sector is closed only in a cycle that grants first headers without
  data, when the write ranked after them cannot join them in the places left. Holding such a
  close would leave a cycle without a sector. A long read at an empty queue, granted alone at
  places 0 and 1 of flit slot 39, is one case, since no long header can start at place 2.
  Two long reads at empty queues, taken at one edge and granted together at the start of a
  slot, are another. Under header-only backlog the close rule closes most sectors, since four
  long headers take two slots. A closed sector always carries at least one header or one
  data byte.
* The flit's link layer fields are zero in every sector.

Per-class order is kept from the fabric to the stream. Headers of different classes may leave
in any order. A beat always leaves after its own header and in that header's group.

Admission limit
~~~~~~~~~~~~~~~

The grant stage counts the slots committed to the stream and not yet sent in an accepted
sector. A group is granted only while that count, with the group's slots, stays at or below
26. The count runs to the end of the group's last beat, with null padding and skipped
headers-only slots included and a partly used slot counted whole, and the group's slots are
those that the fit test of `Arbitration`_ counts. The grant stage compares the count
registered at the start of the cycle. The limit must keep at least the
grant-to-output latency's worth of sectors in flight, so that a sector can leave every
cycle, and few enough that a newly granted header leaves within the latency bound. Four
sectors in flight (16 slots), plus one group of two long headers with two beats (one header
slot and eight data slots) and one slot for place padding, give 26.

A sector completed by a grant reaches the outputs four cycles after the grant at the
earliest, so committed sectors can still leave with cycles between them in which no sector
is ready, as when a stream starts from idle. The grant stage counts, from its registers, the
cycles of the next four in which no complete sector is ready to leave (the gaps), and those
of them that come before the last complete sector has left (the late gaps). A group that
holds a queue not marked new is also held to a drain rule: four slots for each complete
sector committed and each late gap, and at least 16 slots, plus the group's slots from the
start of the current sector, plus two while fewer than four complete sectors are committed,
must stay at or below 26. The last two slots cover the nulls that can close the group's
sector in the cycle of its grant. Groups of new queues are held to the count alone.

First headers
~~~~~~~~~~~~~

A first header is one that joins its queue while the queue is empty, and the latency bound
is stated for these headers. The grant stage cannot hold back what was committed before a
first header arrived, and up to seven data-carrying first headers can arrive within four
edges. Behind a full stream (26 slots) such a burst puts the last of them more than 10
cycles from the edge that took it. We therefore hold headers back at the port, with a gate
that counts the slots that possible first headers will need.

Ingress treats a header as a possible first header when no earlier header of its class waits
in the skid buffer and its class has few enough headers that have left the skid buffer and
have not been granted, counting grants up to the cycle before: at most one for a header in
the skid buffer and at most two for one in the header beat at the pins. The queue gives one
header a cycle, so those headers can all be granted before the new one joins. A possible
first header needs 5 slots if it carries data (its header slot and four data slots) and 1
slot otherwise. It holds that need from the edge that takes it until the cycle after it
leaves the skid buffer, and a queue marked new holds the need of its head until the grant.
In each cycle ingress forms these sums, in slots:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Sum
     - Meaning
   * - *c*
     - the admission count at the start of the cycle
   * - *g*
     - four for each gap of the admission limit's count, the cycles of the next four in which
       no sector is ready to leave
   * - *n*
     - needs of the queues marked new
   * - *w*
     - needs of the possible first headers that left the skid buffer in the cycle before
   * - *s*
     - needs of the possible first headers in the skid buffer
   * - *i*
     - needs of the possible first headers in the header beat taken at the coming edge

``fabric_header_ready`` can be high in the next cycle only if four conditions hold:

* *s* + *i* is at most 14,
* *w* + *s* + *i* is at most 18,
* *c* + *g* + *n* + *w* + *s* + *i* is at most 44,
* at most four of the headers counted in *n*, *w*, *s* and *i* carry data.

The bound counts from the later of the edge that takes the header and the edges that take
the beats of its own transaction and of every data-carrying header taken before it, since
the header channel cannot pass a header that waits for its beat.

The gate is a register, so in cycle *t* it admits the beat of edge *a* = *t* + 2 and knows
every beat up to edge *t* + 1. Take a first header *h* in the beat of edge *a*, let *x* be
the number of slots ahead of it counted from the first sector not yet accepted at the start
of cycle *t*, and let *b* be the number of cycles from *t* in which no sector leaves before
*h* does. With ``sector_ready`` high, *h* shows in cycle *t* + ⌊*x*/4⌋ + *b*, so the bound of
10 cycles from edge *a* holds while *x* + 4\ *b* is at most 51. The gaps of cycles *t* to
*t* + 3 are fixed by the grants before cycle *t*, and *g* counts them.

Ahead of *h* there can be the header in the other lane (5 slots), the committed slots, the
first headers counted in *n*, *w*, *s* and *i*, which rank before *h* because new queues rank
in arrival order, two headers-only slots that beats skip at a flit boundary, and what queues
that are not new add before *h*'s queue is marked new in cycle *a* + 2. Such queues are held
to the drain rule of the admission limit, so once a group of them is granted in cycle *u*,
everything committed leaves within 26 slots' worth of cycles from *u*, gaps included. Taking
*u* as the last cycle with such a group, *x* + 4\ *b* is at most:

* *u* = *t*: 26 + *w* + *s* + *i* + 7, which the second condition keeps at 51,
* *u* = *t* + 1: 4 + 26 + *s* + *i* + 7, since the queues counted in *w* are marked by then,
  which the first condition keeps at 51,
* *u* = *t* + 2: 8 + 26 + *i* + 7, with *i* at most 10,
* *u* = *t* + 3: 12 + 26 + 7,
* no such group from cycle *t* on: *c* + *g* + *n* + *w* + *s* + *i* + 7, which the third
  condition keeps at 51.

Only one flit boundary falls within these slots, so the 7 covers both the other lane and the
skipped slots. These sums assume that the first headers ahead of *h* keep the stream going
once the cycles counted in *g* have passed. The last condition leaves at most five
data-carrying headers ahead of *h*, all of them marked new by cycle *a* + 2, and from cycle *a*
one is granted in each cycle unless the admission limit, the shifter's reach or a stall of the
output holds the grant stage. Three things fall outside the sums: a gap after cycle *t* + 3,
when nothing is granted in cycle *t*, the nulls that close a first header's sector, and a
cycle without a sector when the group held back is the one that would complete the partial
sector. The derivation does not bound them, and the testbench's burst runs check the bound in
these cases, from an idle stream and behind writes, bursts and a stalled output.

Header compression
------------------

The packer keeps 32 stream contexts, one for each class and stream. A context holds a last
address, a tag base and a valid bit.

* A header matches its context when the context is valid, the header's address equals the
  last address plus one, modulo 2\ :sup:`35` (address 0 follows 2\ :sup:`35` - 1), and its tag
  minus the tag base, modulo 4096, is below 16.
* With compression enabled, a matching header is sent short and every other header long.
  With compression disabled, every header is sent long.
* Every header, short or long, then sets its context's last address to its address and its
  tag base to its tag, and makes the context valid.
* A core reset makes every context invalid, so the first header of each stream after it is
  long. The receiver must clear its contexts at the link reset that follows.

Because contexts update on every header whatever its form, enabling or disabling compression
in mid-traffic never puts the two sides out of step.

Credits
-------

The link partner grants credits for each class: one header credit for each header and one data
credit for each beat. ``credit_return`` carries eight 9-bit fields, field *c* in bits
[9\ *c*\ +8:9\ *c*].

==============  =============================================================
Bits of field   Meaning
==============  =============================================================
[4:0]           header credits returned in this cycle, 0 to 31
[8:5]           data credits returned in this cycle, 0 to 15
==============  =============================================================

A zero field returns nothing, so the bus has no valid bit. The packer keeps a header credit
count and a data credit count for each class, reset to zero. A header is granted only when its
class holds a header credit and, if it carries data, a data credit. Each cycle a count becomes
the smaller of its limit and the old count minus the credits granted plus the credits
returned. Credits returned beyond the limit are lost. The limits default to 127, the largest
count, so nothing is lost before software sets them.

``credit_ready`` is a registered output that says whether the counts take returns. A return
is counted when ``credit_ready`` is high in the cycle in which the return is on the bus, and
ignored in every other cycle. If ``credit_ready`` rises at edge *e*, a return sampled at
*e* is ignored and one sampled at *e* + 1 is counted. ``credit_ready`` falls when ``rst_n``
falls, without waiting for a clock, and rises once the core has left reset and the counts are
cleared.

The link partner keeps the same account. Returns that it made while ``credit_ready`` was low
are discarded by both sides, and are not made again. After ``credit_ready`` rises, the
partner returns the full allotment of every class (its receive buffer sizes), in as many
cycles as the field widths need. It returns nothing of the allotment before then.

Arbitration
-----------

The arbiter is a weighted deficit round robin over the eight queues. Each class has a weight
from 1 to 15 and a deficit count. A queue whose head header is present and whose class holds
the credits that header needs is open when it is new, has deficit left or has not borrowed
since the last reload. The open queues take part in a cycle, and while fewer than ``GRANTS``
queues are open every queue with a present head header and credits takes part. When no queue
that has a present head header and credits and is not marked new has any deficit left, every
deficit is reloaded with its class's weight, less one for a queue that borrowed, and in that
cycle too every queue with a present head header and credits takes part. Each granted header
takes one from its class's deficit. A queue with no deficit left borrows instead, once
before the next reload, so that the last queues of a round do not leave groups short, and a
grant to a queue that has already borrowed changes neither. Every deficit is zero after a
core reset, so the first cycle reloads.

With every queue backlogged with headers without data and ample credits, the weights set
each class's share of a round, and ``GRANTS`` headers are granted in every cycle whatever the
weights. At weights 1 to 8
for classes 0 to 7 and four grants a cycle, a round lasts 10 cycles and the classes take 2,
3, 4, 5, 5, 6, 7 and 8 of its 40 grants.

Within a cycle the queues that take part are ranked: new queues first, in the order in which
they were marked, then queues with deficit left, then the others, both in rotating order from
the one after the queue added last to the previous group. After a core reset the rotation
starts at queue 0.
Queues marked in the same cycle rank by queue number. In a cycle that reloads, the last two
tiers rank as one.

The arbiter adds queues to the group in rank order while the group fits. The first queue
that does not fit ends the group, and the queues ranked after it wait for the next cycle, so
a cycle can grant nothing although a later queue would fit alone. The fit test is stricter
than the slot rules, and counts slots from the start of the current sector:

* The group holds at most ``GRANTS`` headers and at most two beats, or one while a beat of
  the previous group is still to be read.
* A group without data counts each header as three places (a long header and a null), plus
  two places, from the stream position. The slots they reach must stay within the admission
  limit.
* A group with data must have its headers fit in the places left in the current slot, or
  else in the next slot. Its slots, counted to the end of its last beat, must stay within the
  admission limit.
* While a beat of the previous group is still to be read, the group's headers must end within
  two sectors of the start of the sector in which that beat starts, which is as far as the
  shifter reaches. Headers without data count at three places each, plus the two link layer
  places at flit sector 9, and the headers of a group with data count as their whole slot.
* A group that holds a queue not marked new must also meet the drain rule of the admission
  limit.

A queue is marked new when a header joins it while it is empty and its class holds the
credits that header needs. The mark lasts until the queue's first grant, and a queue whose
class loses those credits first loses the mark for good. At its first grant a new queue needs
no deficit, and its deficit is left as it was. New queues rank first, so no queue is granted
after a new queue whose head does not fit, and room builds up for it. A later first header,
one that joins its queue in a later cycle, never passes an earlier one. Together with the
admission limit and the header gate this bounds the latency of a first header.

Register ring
-------------

Configuration and counters are reached over a byte-wide ring on ``ring_clk``. The ring stop
passes the byte stream from ``ring_in_*`` to ``ring_out_*`` with a delay of exactly two
``ring_clk`` cycles, and changes only the packets that are addressed to it.

A packet is six bytes on six consecutive cycles with valid high. Packets may follow each other
with no gap.

======  ==========================================================================
Byte    Content
======  ==========================================================================
0       command: bits [7:6] operation, bits [5:0] hop count
1       register address
2 to 5  32-bit data, least significant byte first
======  ==========================================================================

=========  ==============================================================================
Operation  Meaning
=========  ==============================================================================
2'b01      write request
2'b10      read request
2'b11      response
2'b00      reserved, passed on unchanged
=========  ==============================================================================

A request whose hop count is zero is addressed to this stop. The stop carries it out and sends
it on as a response with hop count zero: a read response carries the register's value in
bytes 2 to 5 and a write response echoes the written data. A request with a non-zero hop count
is passed on with its hop count less one. Responses are passed on unchanged.

Class *c* (0 to 7) has its configuration register at address *c*.

========  ========================  ======  ========  =====================================
Address   Register                  Access  Reset     Fields
========  ========================  ======  ========  =====================================
0x00+c    ``CLASS_CONFIG[c]``       RW      0x17f7f   [6:0] header credit limit (127),
                                                      [14:8] data credit limit (127),
                                                      [19:16] weight (1; a write of 0
                                                      stores 1)
0x08      ``CONTROL``               RW      0x1       [0] compression enable
0x10      ``SECTOR_COUNT``          RO      0         sectors accepted at the sector port
0x11      ``HEADER_COUNT``          RO      0         headers granted
0x12      ``SHORT_HEADER_COUNT``    RO      0         headers granted in short form
0x13      ``BEAT_COUNT``            RO      0         beats granted
0x14      ``STALL_COUNT``           RO      0         cycles with ``sector_valid`` high and
                                                      ``sector_ready`` low
========  ========================  ======  ========  =====================================

Reserved bits read zero and ignore writes. A write to a read-only or unused address is ignored
and still answered. A read of an unused address returns zero. Counters are 32 bits and wrap.

The configuration registers live in the ring domain. A write reaches the core within 32
``ring_clk`` cycles of the packet's last byte. The counters live in the core domain and are
copied to the ring domain continuously, so a read returns a value that the counter held within
the 32 ``ring_clk`` cycles before the read's command byte arrived. A read whose command byte
arrives during a core reset, or within 32 ``ring_clk`` cycles after one ends, may instead
return the last value copied before the reset.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted
asynchronously and released through a two-stage synchronizer in its own domain. While either
is asserted, the logic behind it accepts no transfer.

``ring_in_valid``, which has no handshake, is ignored up to and including the first edge
after ``ring_rst_n`` rises, is taken from the fourth edge on, and may be taken or ignored at
the second and third. The core's ports need no such count, because ``fabric_core_ready``,
the fabric ready outputs and ``credit_ready`` rise when the core can take a transfer. They
rise by the sixth rising edge of ``clk`` after ``rst_n`` rises.

* Core reset alone: the queues empty, every buffer entry is freed, every context becomes
  invalid, the credit counts, the held partial sector and the sector register clear, and the
  next sector starts a new flit at index 0. ``fabric_header_ready``, ``fabric_data_ready``,
  ``fabric_core_ready`` and ``credit_ready`` fall at the edge on which ``rst_n`` falls,
  without waiting for a clock. The fabric restarts both channels as set out in
  `Restart after a core reset`_, and ``credit_return`` is ignored until ``credit_ready``
  rises. The core counters clear. The ring keeps running: a counter read during the reset
  returns the last value copied before the reset. The core's configuration copy returns to the
  defaults and is reloaded from the ring's registers within 32 ``ring_clk`` cycles of the
  reset's end.
* A core reset alone is a link reset. Before it returns the allotment after ``credit_ready``
  rises, the link partner must clear its receive contexts, drop the data-carrying headers
  whose beats have not arrived and any beat in flight, and expect a new flit. It may take the
  fall of ``credit_ready`` as the link reset. The packer sends no sector between the reset and
  the first counted return, so the two sides meet again in step.
* Ring reset alone: the configuration registers return to their defaults, and the core takes
  the defaults within 32 ``ring_clk`` cycles of the reset's end, without stopping traffic.
  ``ring_out_valid`` is low, and ring input bytes are dropped, while the reset is asserted.
  The core's counters are not cleared.

Latency and throughput
----------------------

Every header accepted at an empty queue, with credits for its class and ``sector_ready`` high
until it appears, appears at the sector outputs within 10 cycles of the clock edge that
accepted it. A header is accepted at an empty queue when it joins its queue while the queue
is empty (`First headers`_), so of two headers of one class in one beat only lane 0 counts.
Bursts are included. Behind a class 0 write backlog, the fabric may offer write headers for
empty classes 1 and 2 at one edge, 3 and 4 at the next, 5 and 6 at the next and 7 at the
fourth, their beats already stored. The header gate may take some of them later, and each
of the seven must appear within 10 cycles of the edge that took it. With nothing ahead of
it, a header appears in cycle 6.

One sector can leave per cycle. The fabric can offer one header beat (two headers) and one
data beat per cycle, and the packer accepts two headers a cycle sustained for header-only
traffic. With all eight queues backlogged with headers without data and ample credits, the
arbiter grants ``GRANTS`` headers a cycle at any weights.
