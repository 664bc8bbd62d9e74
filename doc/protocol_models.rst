Protocol models
===============

Two Murphi models check the credit, ordering and compression rules of the sector stream and
the grant pipeline that applies them. The message model (``model/murphi/stream_protocol.m``)
has the packer and its link partner exchange slots, credit returns and the link reset of a
core reset, and the partner reads every slot by the decoding rule of the specification. The
pipeline model (``model/murphi/grant_pipeline.m``) steps the grant (G), read (R), shift (S)
and output (O) stages one clock edge per rule, with the stream position, the admission limit,
the beat reads and the sector register with its skid.

Both are checked with rumur (Debian package ``rumur``). ``make model`` runs the message model
and three configurations of the pipeline model, compiles each generated checker with
``-O2 -mcx16`` and runs it on four threads. Every run is made, and the target fails at the
end when a run finds an error, gives no result within five minutes, or cannot be generated or
built, and when rumur is missing. ``make model-faults`` runs each model with one rule broken,
selected by the model's ``FAULT`` constant, and fails unless every such run ends with the
error that guards that rule. On this machine ``make model`` and ``make model-faults`` take
about 2 minutes each. Scratch files go to ``build/model``, and every checker writes
its counterexample trace to the log there. Every fault run ended with its error.

Message model
-------------

The packer holds a queue for each class, header and data credit counts, one stream context
for each class, the compression enable and the committed stream. A grant takes one head
header from one or two classes, as the credits allow, and writes the group by the packing
rules. Any group that the rules allow may be granted, so every order that the weighted round
robin can produce is covered. The beats of a group are placed one at a time after its header
slot, and the next group waits until they are placed. A sector leaves once all its slots are
written, and a partial sector may be closed with nulls when it is the only sector held and no
beat is owed.

The arbiter may grant a group while a beat of the previous group is still to be read, and it
may close a partial sector with sectors still ahead of it. Neither changes the stream. The new
group's headers are placed after the owed beat, and the sectors ahead of a closed sector are
complete and leave unchanged, so the model writes the same streams by placing the beat first
and letting those sectors leave before it closes.

The partner decodes each sector as it leaves. It keeps its own flit slot count, its contexts,
the list of data-carrying headers whose beats have not started and the beat in flight, and a
receive buffer for each class. Every slot carries, for checking only, what the packer put in
it, so a slot that the decoding rule reads as data but which holds headers is an error, and so
is the opposite. Freed buffers go back as single credits that arrive in any order.

A core reset empties the queues and the committed stream, clears the credit counts and makes
every context invalid. The partner takes the link reset later. It clears its contexts, its
list and beat in flight, restarts its flit count, empties its buffers, discards the credits it
returned before, and returns its full credits once the core reset has ended. The reset is
released only after the partner has taken the link reset, and no sector leaves before then.

========================================  ==========================  =====================
Item                                      Model                       Design
========================================  ==========================  =====================
Classes                                   2, one stream each          8, four streams each
Headers sent in one run                   3 in class 0, 2 in class 1  unbounded
Header address                            2 values                    35 bits
Header and data credit limits             1 and 1                     up to 127
Slots in a sector, flit and beat          2, 6 and 2                  4, 40 and 4
Headers-only slots                        0 and 5                     0 and 39
Committed slots the packer holds          8                           26
Core resets and compression toggles       1 and 2 in a run            any
========================================  ==========================  =====================

It checks the following.

* Every decoded header is the next one of its class, and once all traffic has drained, every
  header sent since the last reset has arrived.
* A slot read as data is a data slot and holds the next quarter of the beat of the first
  listed header (DR-1). A slot read as headers holds no data.
* A short header, expanded with the partner's context, gives the address it was sent with,
  with compression toggled at any time and across a core reset (DR-8).
* The flit header and CRC fields are empty, no long header runs past the places of its slot,
  and every sector carries a header or a data byte.
* The partner never holds more headers or beats of a class than its credit limit.
* Every state can drain. Headers, resets and toggles are bounded in a run, so every run ends
  either drained, where the next run starts, or in a state with no enabled rule, which
  rumur reports as a deadlock.

The run covers 16,936,937 states in 74 s with no error.

The model leaves out tags (a header matches on its address alone), more than one stream for
each class, the pairing of beats with headers at ingress and the buffer index lists (a beat is
named by its header), the timing of the sector handshake (a sector leaves in one step), more
than one reset in a run, and the register ring.

Pipeline model
--------------

The model holds, for each queue, a head register (empty, refilling after a grant, or a short
or long read or write), the new flag, the deficit and the borrow flag, with every weight 1,
and the rotation pointer. The grant stage keeps the position as places counted from the first
sector not yet accepted, so the admission count is the position rounded up to whole slots.
The read queue holds the beats owed in grant order. R and S registers carry each group's
header slot and any null padding, the shifter keeps the end of what it has written, and the
output holds the sector register and a one-sector skid. G fits each group by the fit test
of the RTL, and the exact placement by the packing rules only decides where the headers and
beats go. Each edge takes nondeterministic
inputs: ``sector_ready``, the next head of classes 0 and 1, and a header arriving at the
empty class 2 queue, whose latency is tracked.

In each cycle the model does the following, all from registered state.

#. The read port reads the oldest owed beat, which reaches the shifter in the next cycle.
#. G reloads every deficit when no queue that is present and not new has deficit left. A
   queue that borrowed reloads to its weight less one.
#. G selects the queues that take part. A queue is open when it is new, has deficit left or
   has not borrowed since the last reload. The open queues take part, and every present queue
   takes part while fewer than ``GRANTS`` queues are open and in a reload cycle. With three
   classes and ``GRANTS`` = 4 fewer than four queues are always open, so in the model every
   present queue takes part, and borrowing only sets the reload and the tier.
#. G ranks them (new, then with deficit left, then the others, each in rotation after the
   last queue granted, with the last two as one in a reload cycle) and adds them in rank order
   while the group passes the fit test below. The first queue that does not pass ends the
   group.
#. G closes the partial sector with nulls when at most ``CLOSE_AHEAD`` sectors stand ahead
   of it (four, which is sixteen slots at full size, as ``CLOSE_AHEAD_LIMIT`` in the RTL),
   counting the sector register and skid, and at most one granted beat is still to be read.
   The RTL also counts four slots for each late gap, which the model leaves out with the
   drain rule.
#. O loads the first complete sector into the sector register, or into the skid when the
   register is held.
#. S writes the beat read in the previous cycle and the header slot and padding of the group
   granted two cycles before, in stream order.

G, the read port and S hold in every cycle that begins with a sector in the skid or with
``HOLD_SECTORS`` complete sectors waiting for the sector register. O loads whenever the skid is
empty, and the queue heads and ingress go on. ``HOLD_SECTORS`` is 3 at full size, as in the
RTL, and 4 at the reduced size, one more than at full size as the window is (see the findings).

The fit test counts slots from the start of the current sector, as the grant stage does.

* The group holds at most ``GRANTS`` headers and at most two beats, or one while a beat is
  still owed after this cycle's read.
* A group without data counts each header as three places (a long header and a null), plus
  two places, from the stream position, and the slots these reach must stay within the limit.
  The RTL keeps the position at place 1 of flit slot 0, and the model counts from there too.
* A group with data must have its headers in the places left in the current slot, or else in
  the next slot, and its slots, counted to the end of its last beat, must stay within the
  limit. Where the exact placement would pass over a headers-only slot to a later one, the
  group does not fit.
* While a beat is owed, the group's headers must end within ``REACH_SECTORS`` sectors (two)
  of the start of the sector in which that beat starts. Headers without data count as three
  places each, plus the two link layer places when the current sector is the last of its
  flit, and the headers of a group with data count as their whole slot.

A slot has four places at both sizes, and the flit header and CRC fields take one place each,
so the three places for each header and the two link layer places are the same at both sizes.
The shifter's reach is counted in sectors, so it is eight slots at full size and four at the
reduced size, where a beat still fills a sector. The RTL also keeps headers within two sectors
of the current sector when no beat is owed. That never binds at full size, and the model
applies the reach only while a beat is owed.

The checks are these.

* Rate (DR-1). After 32 edges (64 at full size) in which both classes 0 and 1 hold writes and
  ``sector_ready`` is high, a sector leaves in every cycle and none is closed with nulls
  (DR-5) other than in a cycle that grants a read at class 2.
* Order. Every write of the shifter starts where the stream written so far ends, so a group's
  headers never reach the stream ahead of an earlier group's beats, and no padding gets ahead
  of a beat.
* Window. No write ends more than ``WINDOW_SECTORS`` sectors past the first sector not yet
  loaded into the sector register or skid, and the skid is never overwritten.
* Latency (DR-2). A header accepted at an empty queue shows at the sector outputs no later
  than the 10th cycle after the accepting edge, when ``sector_ready`` stays high and no other
  queue is marked new while it waits.

``make model`` runs these configurations, and every run finds no error. The figures are
from the runs with the closing check of the first pipeline finding.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 14 8 10

   * - Run
     - Size
     - Traffic
     - States
     - Time
     - Result
   * - ``stream_protocol``
     - as in the table above
     - free
     - 16,936,937
     - 74 s
     - no error
   * - ``pipeline_mixed``
     - sector 2 slots, flit 3 sectors, beat 2 slots, limit 14, window 5, hold 4
     - any heads in class 0, writes in class 1, pauses of ``sector_ready``
     - 247,645
     - 7 s
     - no error
   * - ``pipeline_full``
     - sector 4 slots, flit 10 sectors, beat 4 slots, limit 26, window 4, hold 3
     - writes always at both heads, any header arriving at class 2, pauses while none is
       under way
     - 203,453
     - 6 s
     - no error
   * - ``pipeline_latency``
     - as ``pipeline_full``
     - any writes in classes 0 and 1, any header arriving at class 2, no pauses
     - 360,894
     - 13 s
     - no error

We also ran these once, outside ``make model``, with the close at three sectors.

.. list-table::
   :header-rows: 1
   :widths: 46 14 10 30

   * - Run
     - States
     - Time
     - Result
   * - ``pipeline_full`` without headers arriving at class 2
     - 10,037
     - 0 s
     - no error
   * - ``pipeline_mixed`` with ``HOLD_SECTORS`` = 3
     - 393,890 to the error
     - 10 s
     - output idle under backlog
   * - ``pipeline_latency`` with ``CLOSE_AHEAD`` = 2 (8 slots)
     - 431,771 to the error
     - 18 s
     - latency fails in cycle 11
   * - ``pipeline_latency`` with ``CLOSE_AHEAD`` = 2 and a bound of 11
     - 497,642
     - 21 s
     - no error
   * - ``pipeline_full`` without the rate check, bounds of 8 and 7
     - 7,305 and 197
     - 0 s and 0 s
     - 8 holds, 7 fails
   * - ``pipeline_full`` without the rate check, window 3
     - 7,305
     - 1 s
     - no error
   * - ``pipeline_mixed`` with reads in both classes
     - 5,753,695
     - 145 s
     - no error

The model leaves out credits (a class without credits looks like an empty head), the header
gate of ingress (*Transmit flit packer specification*, First headers), the drain rule
(*Transmit flit packer specification*, Admission limit), the compression decision (short and
long are free choices), weights above 1, and the content of the stream, which the message
model checks. The drain rule needs the count of output gaps, and it only ever delays groups
of queues that are not new. With three classes the ``GRANTS`` limit never binds and fewer
than ``GRANTS`` queues are always open, so the model checks that borrowing keeps order,
window, rate and latency, but it cannot show the short groups at the end of an eight-queue
round that borrowing and the open count avoid. Two new queues at once are left out of the
latency claim, so the specification's burst of seven writes at empty classes is not checked.

Reads in class 1 are left out of ``pipeline_mixed``, and reads in classes 0 and 1 out of
``pipeline_latency``, to keep each under five minutes. With reads in both classes ``pipeline_mixed`` finds no error in 145 s, as the table above shows. The latency run with reads
has not been repeated since the fit test changed. The latency is checked at full size only.
At the reduced size a sector holds two slots, so a two-write group covers four sectors
against at most three at full size.

Findings
--------

Each finding below has a short trace, written at full size where the model ran at that size.
Cycle *n* is counted from the edge that accepted the header under test, as in the
specification. In the first trace slots are counted from the reset, so slot 48 is slot 8 of
the second flit.

Stream rules
~~~~~~~~~~~~

* **Long header over the CRC field.** Read literally, "never starts at a slot's last place"
  lets a long header start at place 2 of flit slot 39, where its second word lands on the CRC
  field (``stream_fault_4``). Trace: a long header fills places 0 and 1 of slot 39 and the
  next header of the group is long. It must leave place 2 null and start at place 1 of the next
  flit's slot 0.
* **Data group and a headers-only slot.** A data group that does not fit in the rest of its
  slot "starts the next slot", but slot 39 and slot 0 offer only three places, and two long
  headers need four. Trace: three short headers take places 0 to 2 of slot 38, then a long
  read and a long write are granted together. Slot 38's last place, slot 39 and the next
  flit's slot 0 must carry nulls, with the headers in slot 1 and the beats from slot 2.
  ``stream_fault_5`` starts such a group in the next slot without checking its room and fails
  at once.
* **Partner state at a link reset.** Clearing only the contexts is not enough
  (``stream_fault_6``). Trace: a read and a write are granted together, the sector with both
  headers leaves, and the core is reset before the sector with the beat. After the link reset
  the next read header lands in a slot that the partner, still owing the beat, reads as data.
  The partner must also clear its list of owed beats and the beat in flight, and restart its
  flit count.
* **Full credits returned during the reset.** ``credit_return`` is ignored while the core is
  in reset, so full credits that arrive then are lost, and the packer never grants again
  (``stream_fault_7``, a deadlock). Trace: core reset, the partner takes the link reset and
  returns its full credits, they arrive before ``rst_n`` is released, and the next header of
  any class never leaves.
* **Credits returned before the link reset.** A credit in flight when the reset ends is
  counted on top of the full credits (``stream_fault_8``). Trace: with a header credit limit
  of 1, a class 0 header sits in the partner's buffer. The core is reset and released, the
  partner frees that header and its credit arrives, and the packer grants a new class 0 header
  with it. The partner then takes the link reset, empties its buffer and returns one credit,
  the packer grants again, and the partner receives two headers against one buffer.
* **Contexts and compression.** A packer that updates a context only while compression is
  enabled sends a short header that the partner expands wrongly (``stream_fault_3``). Trace:
  header A at address *x* is sent with compression enabled, compression is disabled, B at
  *x*\ +1 is sent long, compression is enabled, and C at *x*\ +1 again must be sent long,
  because it does not follow B.

Pipeline rules
~~~~~~~~~~~~~~

* **A sector closed at the end of a flit under backlog.** With the closing check of DR-5 as
  first written (no close at all after the 64th backlog cycle), ``pipeline_full`` failed
  after 132,067 states. Trace, with classes 0 and 1 backlogged with writes since the reset:
  a long read at empty class 2 is granted alone at places 0 and 1 of flit slot 39, the last
  slot of sector 9, with four complete sectors ahead of it, while the class 1 head refills
  after its grant and the class 0 long write cannot join the read in the one place left, and
  the read's sector is closed with a null at place 2. The RTL reaches the same state in the
  flit end phase of ``+test=writes``, where long reads at empty class 2 follow the write
  backlog at 41 arrival offsets and about one in fifteen lands at flit slot 39 place 0. With
  long writes at both classes the next pair then leaves slot 0 empty, since slot 0 offers
  three places. The close is needed. A build of the RTL that holds it, with the close of a
  cycle without a grant kept, gave one cycle without a sector after every such case (13 to
  16 cycles in the ``writes`` run on seeds 1 to 3, and 0.999 in the ``workload`` run). The
  model with the close held (``pipeline_fault_4``) ends with the output idle under backlog,
  and with no close there at all the stream stops, because no write group fits from place
  2 of slot 39. The two writes take the same ten slots with or without the close. The
  specification (Packing rules) now allows a close under write backlog in a cycle that
  grants first headers without data, and the model's check allows it in a cycle that grants
  a read at class 2. The model has one class that takes first headers, so it cannot grant
  two in one cycle, and the other closes of that kind (design review, R3-11) are not
  modelled. ``pipeline_full`` passes. The flit end phase requires closes of sector 9 under
  backlog to occur and no cycle without a sector under backlog. With the
  close at three sectors the same run had failed its rate check instead, at the 97th edge:
  a long read granted alone at places 0 and 1 of flit slot 39, where a long write ranked
  next could not join it in the three places of that slot, left the next group's headers
  to flit slot 0 and a cycle without a sector.
* **Holding at three sectors at the reduced size.** ``pipeline_mixed`` with ``HOLD_SECTORS``
  = 3 fails with the output idle under backlog. At the reduced size a beat that passes over
  the two headers-only slots of a flit covers two sectors, so after it four complete
  sectors wait. Trace: with short writes at both heads, G grants a pair of them, waits a
  cycle under the limit, grants one, and waits two more cycles under the limit. By then the
  shifter has completed four sectors, so G, the read port and S hold for two cycles, and the
  sector register is empty once in every seven cycles. At full size a beat covers at most one and a half sectors, and the
  full-size runs hold at three. The reduced size holds at four, which is one more than at full
  size, as its window is.
* **Closing with eight slots ahead misses the bound.** A read at an empty queue that lands at
  the start of a sector with six sectors (24 slots) committed ahead of it, with nothing
  granted after it, shows in cycle 11 (``pipeline_latency`` with ``CLOSE_AHEAD`` = 2). Its
  sector can only be closed once two sectors stand ahead, and the count that G compares does
  not yet reflect the acceptance in the same cycle. Trace, with sectors 0 to 4 of the first
  flit accepted by the edge *A* that accepts the read:

  ======  ==========================================================================
  Cycle   Event
  ======  ==========================================================================
  0, 1    G grants one class 1 short write in each cycle
  2       G grants together a short write at empty class 0 and a class 1 short write
          (headers in flit slot 37, beats in slot 38 and slots 1 to 7 of the next
          flit, with flit slots 39 and 0 null)
  3       G grants the short read at empty class 2, alone, at place 0 of slot 8 of
          the second flit (its sector 2), with six sectors ahead. Nothing more
          arrives.
  4 to 7  one sector leaves each cycle
  8       G sees two sectors ahead and closes the read's sector with nulls
  10      the read's sector is not yet at the outputs
  ======  ==========================================================================

  The same configuration holds with a bound of 11 cycles, and with a bound of 10 when a
  sector may be closed with three sectors (12 slots) ahead. The RTL closed with eight slots
  ahead and gave the same 11 cycles in the testbench (the closing trials at the end of
  ``+test=flit_boundary``). There the
  class 1 writes must not arrive one an edge as in the trace, because the header gate counts
  them as possible first headers and holds the read back for one edge, which hides the
  failure. The case therefore queues class 1 writes without credits, and then gives credits
  for some of them zero to four cycles before a write at empty class 0 and the read at empty
  class 2 are offered on consecutive edges. Over 200 such trials the read took 11 cycles in
  three. Each time it started its sector, and six sectors left between its accepting edge
  and its own sector. Closing with three sectors ahead mended that case. The RTL and the
  model now close with four sectors ahead, the one leaving in the cycle included, and the
  RTL also counts the late gaps (*Transmit flit packer specification*, Packing rules of
  this packer), since with three a burst into an idle stream still put a read at 11 cycles.
* **Closing only when next to leave.** If a partial sector may be closed only once every
  sector ahead of it has been accepted, the bound fails even at 11 cycles
  (``pipeline_fault_3``). Trace: long writes at empty classes 0 and 1 and then two class 1
  short writes are granted in cycles -1 to 1, the read accepted at *A* is granted in cycle 2
  at the start of sector 5 with five sectors ahead, its sector is closed in cycle 8 and shows
  in cycle 12.
* **Padding ahead of a beat.** Trace: two short writes granted in cycle 1 leave sector 2
  partial, and closing it in the same cycle sends its padding to the shifter in cycle 3,
  while the second beat arrives only in cycle 4. The close must wait until at most one granted
  beat is still to be read.
* **Two beats over an owed beat.** A group may not carry two beats while a beat of the
  previous group is still to be read. Trace: two write pairs are granted in consecutive
  cycles and a read in the next, and the read's header reaches the shifter a cycle before the
  second pair's last beat. With one beat over an owed beat the read port keeps up with the
  grants, and no cycle is lost after a two-beat group. With the fit test in the model, the
  shifter's reach also keeps every header behind the owed beat on its own: the beat count
  broken alone finds no error (441,768 states, 13 s). ``pipeline_fault_1`` therefore breaks
  the beat count and widens the reach to ten sectors, and fails at once.
* **Rules from the earlier arbiter.** New queues first, the reload test without new queues,
  and the rule that nothing passes a new queue that does not fit came from runs with the
  earlier arbiter, which had no borrowing. With the rules before the open count and the fit test,
  runs with each of them broken found no failure, and they have not been repeated since. New queues in plain rotation passed ``pipeline_full`` and
  ``pipeline_latency`` with a bound of 11, the reload test with new queues passed
  ``pipeline_full``, and later queues passing one that does not fit, with reads in class 0,
  gave no result within 300 s. Two backlogged queues with weight 1 are too few to show them,
  and the rules stay as the specification has them for the eight-queue cases of the design
  review (DR-2).
* **Window.** A window of four sectors holds in every full-size run, and five at the reduced
  size, where four fails at once (``pipeline_window_4``). Trace: ``sector_ready`` low from
  reset, a read and a write granted in each of the first two cycles and a write in the third,
  the register and skid hold the first two sectors, and the third write's beat ends past the
  window. ``pipeline_full`` without the rate check also passes with a window of three. Whether
  three sectors are enough with free traffic and pauses is not settled.

The admission limit
~~~~~~~~~~~~~~~~~~~

At full size under write backlog alone, 26 slots keep a sector leaving every cycle with no
null closing, and 25 do not. With a header arriving at an empty queue the full size fails at
26 too, for the reason of the first pipeline finding. The reduced size follows the same
derivation.

========  =====  ================================================  ========  =========================
Size      Limit  Run                                               States    Result
========  =====  ================================================  ========  =========================
full      26     ``pipeline_full``, no header arriving at class 2  10,037    holds
full      25     the same with limit 25                            7,523     output idle under backlog
reduced   14     ``pipeline_mixed``                                440,931   holds
reduced   13     ``pipeline_limit_13``                             263,892   output idle under backlog
========  =====  ================================================  ========  =========================

Both sizes follow the derivation in the specification,

*L* = 4 *S* + (1 + 2 *B*) + 1

where *S* is the slots in a sector and *B* the slots in a beat. Four sectors cover the four
cycles from G to the sector outputs, one header slot and two beats make the largest group
without a headers-only slot, and one slot is for padding. That gives 26 for *S* = *B* = 4 and
14 for *S* = *B* = 2, so the specification's 26 stands. A group that crosses a flit boundary
is two slots larger. Both passing runs include such groups, and they do not starve the output.

With 26 slots, the latency of a header accepted at an empty queue while classes 0 and 1 are
backlogged with writes is at most 8 cycles at full size (bound 8 holds, 7 fails, both without
the rate check).

Rules we settled
----------------

These decisions were needed to write the models, and the RTL and the testbench should follow
them.

* A long header never starts at the last place that its slot offers to headers, which is
  place 2 in flit slot 39.
* A data group that does not fit in the rest of its slot passes over any headers-only slot
  too small for it, and those slots carry nulls.
* A group carries at most two beats, or one while a beat of the previous group is still to be
  read, so G can grant in every cycle.
* The admission count runs from the first sector not yet accepted to the end of the group's
  last beat, with padding and skipped headers-only slots included and a partly used slot
  counted whole. G compares the registered count, which does not yet reflect an acceptance in
  the same cycle.
* G fits a group by the fit test of the grant stage, not by its exact placement. Headers
  without data count three places each plus two, the headers of a data group go in the
  current slot or the next, and while a beat is owed the headers end within two sectors of
  the start of that beat's sector.
* G closes the partial sector with nulls, after this cycle's grant, when at most four
  sectors stand ahead of it (counting the sector register and skid), with four slots more
  for each late gap in the RTL, and at most one granted beat is still to be read. The closed
  sector then reaches the outputs as the last sector ahead of it leaves. With three or two
  the latency bound of 10 cycles fails by one cycle.
* A new queue's first grant leaves its deficit unchanged. The reload happens when no queue
  that is present, has credits and is not new has any deficit left, and a queue that borrowed
  reloads to its weight less one. The open queues take part, and every present queue takes
  part while fewer than ``GRANTS`` queues are open and in a reload cycle. The group ends at
  the first ranked queue that does not fit.
* The grant stage, the buffer read and the shifter hold in every cycle that begins with a
  sector in the skid or with three complete sectors waiting for the sector register. O loads
  whenever the skid is empty, and ingress goes on.
* The shifter window, counted from the first sector not yet loaded into the sector register
  or skid, spans four sectors.
* The latency is counted from the accepting edge to the first cycle in which the header's
  sector shows at the outputs.

Test cases
----------

Each counterexample gives one directed case for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Stimulus
     - Expected
   * - Long header at slot 39
     - Header-only traffic of long headers, arranged so that one ends at place 1 of flit
       slot 39.
     - Place 2 of slot 39 null, the next header at place 1 of slot 0, CRC field zero.
   * - Data group at a flit boundary
     - Three short headers end at place 2 of slot 38, then a long read and a long write in one
       group.
     - Slots 38 (place 3), 39 and 0 null, headers in slot 1, beats from slot 2.
   * - Reset between header and beat
     - Core reset after the sector with a write header has left and before the sector with
       its beat.
     - The partner model drops the owed beat at the link reset, and the first header after
       the reset decodes as a header.
   * - Credits during reset
     - Core reset, with the partner returning credits while ``rst_n`` is low and its full
       credits after release.
     - Credits seen during reset are ignored, traffic resumes on the full credits, and no
       class is sent more than its limit.
   * - Compression toggled
     - A at *x* with compression on, off, B at *x*\ +1, on, C at *x*\ +1, one stream.
     - C sent long and decoded to *x*\ +1.
   * - Read behind a full stream (end of ``+test=flit_boundary``)
     - Class 1 writes queued without credits are given credits for one to four of them, and
       a write at empty class 0 and a read at empty class 2 follow on consecutive edges, with
       nothing after them. The number of writes, the delay and the starting sector are
       swept, so that the read starts a sector with 24 committed slots ahead of it, as in the
       trace above.
     - The read shows within 10 cycles. Closing with eight slots ahead gave 11.
   * - Long read at flit slot 39 under backlog
     - Classes 0 and 1 backlogged with writes at weight 1, and a long read at empty class 2
       that is granted at place 0 of flit slot 39 while the next ranked queue holds a long
       write.
     - The read alone in slot 39 and its sector closed with a null at place 2, and a sector
       at the outputs in every cycle (flit end phase of ``+test=writes``).
   * - Close after two writes
     - Two short writes at empty queues one edge before a short read at an empty queue,
       ``sector_ready`` high.
     - The read shows within 10 cycles.
   * - New read under backlog
     - Two or more classes backlogged with writes at weight 1, a read at an empty queue.
     - The read shows within 8 cycles. After the first 64 cycles no sector is closed with
       a null slot, so nulls appear only in the rest of a header slot and in skipped
       headers-only slots. The check is stricter than the specification, which allows such
       a close behind two reads at empty queues granted together. The bench's traffic has
       not produced one.
   * - New write behind reads
     - Classes 0 to 3 backlogged with writes, classes 4 to 6 with long reads, a write at
       empty class 7.
     - The write header shows within 10 cycles.
   * - Ready low from the start
     - ``sector_ready`` low for ten cycles while reads and writes arrive, then high.
     - Every sector leaves once and in order, and all beats pair with their headers.
