Design review of the architecture plan
======================================

Before any design work the architecture plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through the plan for three kinds
of failure (ordinary operation, limits and mode changes, and budgets across boundaries and
corners), recomputed its budgets, and reported only faults they could show. The plan was then
fixed, and the implementation plan (*Flit packer implementation plan*) is the fixed version.

A second review of the fixed plan worked six more cases through it in the same way, and they
stand in the table as R2-1 to R2-6. The plan already handled R2-1. The other five needed
changes to the specification and the RTL.

The table keeps the result. Testbench runs are named by their ``+test=`` argument, and
``make model`` runs the message and pipeline models. A run marked "not yet run" needs a
routed database and has not been done.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Grants stopped once committed bytes passed the two-sector window (128 bytes), which
       allowed about 0.4 sector a cycle. A larger limit let a group's headers reach the
       shifter ahead of the previous group's third beat.
     - high
     - At most two beats in a group, read one a cycle in grant order, and the next group's
       headers wait for them. Admission by a count of committed slots, limit 26.
     - ``+test=workload`` (``sector_rate``, and every beat paired with its header at the
       sector output), ``make model`` (order and pairing in the message model)
   * - DR-2
     - Classes 0 to 6 backlogged with writes and a read header at empty class 7. Round robin
       passed class 7 and the space check could not skip the writes, so the header reached
       the sector register in cycle 13 or 14.
     - high
     - A queue that was empty goes ahead of the rotation at its first grant, and the
       admission limit bounds what lies ahead. The first queue that does not fit ends the
       group, so nothing passes a new queue whose head waits for room. The count now has the
       sector output in cycle 6.
     - ``+test=workload`` (``empty_queue_latency``), ``make model`` (latency bound in the
       pipeline model)
   * - DR-3
     - The fill offset counted only the place within a sector. Header-only traffic at sector
       9 offset 56 put a header on the CRC field, and a write header at sector 9 offset 40
       pushed its beat past the end of a two-sector window.
     - high
     - The grant stage keeps the position as slot in the flit (0 to 39) and 4-byte place,
       counts the link layer fields as filled and skips the headers-only slots for data. The
       shifter window is three sectors.
     - ``+test=flit_boundary`` (header-only and write-only traffic across at least 100 flit
       boundaries byte by byte, link layer fields zero, sector 9 offset 40, a full group at
       offset 48)
   * - DR-4
     - A class 0 write (beat in entry 5) and then a class 1 write (entry 9). Class 0 had no
       credits, class 1 was granted first, and the header word held no index, so the class 1
       header left with class 0's beat.
     - medium
     - One linked list of buffer indices for each class, with a 7-bit next pointer for each
       entry in flops (896 bits).
     - ``+test=reorder`` (credits make two classes leave in the reverse of their arrival
       order, each beat naming its header)
   * - DR-5
     - With four-write groups every four cycles, the close-on-no-grant rule padded each
       group's last sector with 32 null bytes, leaving 392 Gb/s of payload.
     - medium
     - A partial sector is closed with nulls only when it is next to leave and nothing
       granted can join it.
     - ``+test=workload`` (``sector_fill``, and no sector closed with nulls while later slots
       are committed), ``make model`` (pipeline model)
   * - DR-6
     - With ``sector_ready`` registered, the packer loaded the next sector at the edge after
       ready fell, so the sector not taken was lost at every pause.
     - medium
     - A true valid/ready handshake. Ready drives the sector register's clock-gate enables
       directly, and a one-sector skid lets the pipeline stall a cycle later.
     - ``+test=ready_pause`` (``sector_ready`` low for one or more cycles at random points
       in a flit, every sector seen once and in order)
   * - DR-7
     - With one update toggle, a ring reset after one update made the core copy the defaults
       in mid-traffic, and after two updates did nothing. The counter acknowledge failed the
       same way at a core reset alone.
     - medium
     - Four-phase request and acknowledge in both directions, both reset to idle, and the
       core reloads its configuration after its own reset.
     - ``+test=ring_reset`` and ``+test=core_reset`` (one update and two updates before each
       reset, configuration compared with the ring registers)
   * - DR-8
     - A core reset alone cleared class 5's 32 credits, which the partner never returned.
       Cleared contexts sent short headers that the receiver decoded against its old
       context. Ready stayed high for one edge after ``rst_n`` fell and took a beat in reset.
     - medium
     - Contexts reset to a state that never matches, a link reset (full credits returned,
       receive contexts cleared) is required after a core reset alone, and both ready
       outputs are gated by the asynchronously asserted reset.
     - ``+test=core_reset`` (partner not reset, credits, decoded headers, the handshake at
       the asserting edge, an access in the first cycle after release), ``make model``
       (contexts after a core reset in the message model)
   * - DR-9
     - The macro's Liberty puts 1.345 pJ on each clock edge, about 6.1 mW a macro with the
       1.5 mW that sign-off adds and 97 mW for sixteen. A hand estimate of the drop near a
       macro with one M5 strap came to 12 to 18 mV against 12.6 mV.
     - medium
     - At least two M5 straps of each net over every macro with multi-cut V4 and V5, and
       each macro's clocks gated by its own enables. The figure is an estimate on a
       typical-only model.
     - ``signoff run --only power,ir`` on the first routed database (``macro_power_mw``,
       ``ir_drop_pct``): in signoff-1 the drop is 6.73% on VDD and 5.85% on VSS at
       ``u_data_buffer.u_sram_4``, against 2%, so the finding holds and the south row
       needs more grid. The macro straps now stack up to M8, and signoff-2 reads 2.56% on
       VDD at ``u_data_buffer.u_sram_2`` and passes VSS. Its drop grows with each south
       macro's distance from the nearest M9 strap (7.4 to 16.1 mV), so the M8 and M9
       straps now stand at half the pitch (commit eb1894d). On that grid signoff-4 reads
       VDD 2.51% and VSS 2.75%, both at a clock buffer of the register tree beside the south
       macro row, where each rail met an M5 strap only every 10.8 um through one stack of
       single cuts. With the core's M5 straps every 5.4 um (ir-1), signoff-5 reads VDD 1.04%
       and VSS 1.29%. The finding is closed
   * - DR-10
     - An early macro clock of 50 ps set at the slow corner is about 28 ps at the fast one.
       Hold slack at the macro inputs is then -2 ps before variation on the clock branches
       and -5 to -15 ps with it, on 1,280 inputs.
     - medium
     - The offset is set at the fast corner, at least 45 ps there (about 80 ps at the slow
       corner), and checked at every macro clock pin.
     - Hold at the fast corner at every macro input of the first routed database, with the
       count of hold buffers that repair adds: in signoff-1 none of the ten worst hold
       misses at FF is a macro input, but the clock report on the routed database finds the
       ``wclk`` of ``u_sram_4`` and ``u_sram_5`` only 44.7 and 42.1 ps ahead at FF. Repair
       added 10,335 hold buffers after the tree and 2,303 after global routing (cts-3,
       grt-3). With the lead target raised to 90 ps at SS, signoff-2 finds no hold miss at
       any corner, but the clock report on its routed wires finds 11 macro clock pins
       34.0 to 43.5 ps ahead at FF, so the offset that the plan asks for is still missed.
       The tree stages since (cts-7 to cts-9) keep at least 89 ps of lead at SS on the
       placement estimate, and the clock report on signoff-4's routed wires finds every
       macro clock pin 55.9 ps or more ahead at FF. The finding is closed
   * - DR-11
     - An 11 um channel held two queues' write registers and head prefetch, at least 408
       scan flops in about 235 um2 of rows (55 to 87% local use). One channel mouth lay
       11.7 um above the keep-out with about 400 nets to pass a band of about 400 tracks.
     - medium
     - Channels of about 15 um hold only the write and read capture registers, the head
       prefetch moves to the middle band, the north row is shifted so that the keep-out lies
       under a back-to-back edge, and partial blockages cap the channel density.
     - The CI flow through global placement (legal macros, floorplan check), and the
       overflow in each channel and in the band between the keep-out and the north row at
       global route (``grt_overflow.rpt``): 0 in every region in grt-2 and grt-3, while grt-1,
       at a flat 25% track reduction, overflowed in the column south of the keep-out.
       Detailed routing still finds the band south of the keep-out too full: route-2 left
       682 of its 737 markers at x 120 to 160 um, and with a 45% partial blockage there
       (place-5) the markers moved west of it, 2,086 of route-3's 2,140 at x 80 to 120 um,
       y 40 to 80 um, among the alignment shifter's AO32 and AO22 cells, again with no
       global-route overflow (grt-4). At the global router's realistic reductions the
       same band overflows (grt-5), and route-3's markers gather under the M5 straps,
       where the rails' stacked vias cut M3 and M4 at every row. With the datapath padded,
       a density of 0.55 and M5 straps at 10.8 um, the router's first two iterations
       leave 5,575 markers against route-3's 20,244, 695 of them in the old hot window
       (route-4). Global routing at those reductions still ends with 3,416 overflow,
       mostly on the horizontal layers M6, M4 and M2 (grt-6). With the guides that
       cross the keep-out taken round it, the route stage ends at zero markers (route-7 in
       signoff-4), so the band and the channels route. The repair round that follows left
       28 markers in signoff-4, most of them at the pins of buffers that it added among the
       shifter's cells. It now routes again the nets over the cells it changes and moves the
       cells beside any marker left, and in signoff-5 the route stage (now with M5 straps
       every 5.4 um) ends at zero markers and the repair round at one, an M4 spacing between
       a net and the keep-out's west edge outside the band and the channels. Such a marker
       came from a guide in a gcell column that straddles the keep-out's edge. With every
       guide that reaches into the keep-out cut clear of its edge, the route stage ends at
       zero markers at iteration 10 (route-8, and signoff-9 from an empty build), and the
       repair round's six markers clear in one marker pass. The finding is closed
   * - DR-12
     - The 46% utilization was sized on a netlist without scan flops or hold buffers. The
       swap to ``SDFHx1`` and hold repair make it read 48.7 to 49.8%.
     - low
     - 46% is the utilization of the placed scan netlist, and the outline is sized with every
       flop at the scan flop's area and an allowance for hold buffers.
     - The CI floorplan check on the placed database after the scan swap (utilization against
       46%)
   * - R2-1
     - At the start of a flit, the long writes {W1, W2} and {W1} alone could both begin with
       W1 in slot 0, and in an ordinary slot {W1, W2} and {W1, W2, R3, R4} begin alike, so
       a receiver might not tell header slots from data slots.
     - none
     - None needed. A data group keeps its headers in one slot, so {W1, W2} leaves slot 0
       empty, and a slot that can take data carries data whenever a beat is owed.
     - ``+test=flit_boundary`` (each of the four groups released in one cycle, decoded from
       the stream alone)
   * - R2-2
     - Class 0 holds 128 writes without credits and their beats fill all 128 buffer
       entries. A class 4 read response with credits finds no entry, and a 129th class 0
       write at the head of the header channel holds back header-only responses. Two ports
       linked this way wait on each other for good.
     - high
     - Buffer entries reserved for each class, and a registered ``fabric_space`` output by
       class, covering header queue and buffer. The fabric offers only classes with space.
     - ``+test=credits`` (200 class 0 writes without credits, then a class 4 read response
       and write responses of the other classes, which must leave within 200 cycles)
   * - R2-3
     - Beat D1 is taken, header H1 still waits at the port, and a core reset frees every
       entry. The fabric, not reset, keeps H1 and offers D2, so H1 leaves with D2, H2 with
       D3 and so on.
     - high
     - A registered ``fabric_core_ready`` output, low from the assertion of ``rst_n`` until
       the core has left reset. The fabric drops what it has not transferred while it is
       low and restarts both channels at a transaction boundary.
     - ``+test=core_reset`` (beats taken while the fabric still holds their headers, a core
       reset, and writes after it in every beat order, each checked against its own beat)
   * - R2-4
     - ``credit_return`` has no handshake. Returns in the two cycles after ``rst_n`` rises
       are lost, and after a short reset a return from before it adds to the new allotment,
       so the packer overruns the partner.
     - high
     - A registered ``credit_ready`` output. Returns count only in cycles in which it is
       high, both sides discard the others, and the partner sends its allotment only after
       it rises.
     - ``+test=core_reset`` (full fields returned in every cycle with ``credit_ready`` low,
       the allotment at the first counted cycle and later, a one-cycle reset in traffic, and
       each class sending exactly its allotment)
   * - R2-5
     - ``sector_ready`` gates the sector register's clock and resets are synchronous. With
       ready low, a core reset leaves ``sector_valid`` and the old sector, power-up leaves
       ``sector_valid`` unknown, and an empty register cannot load, so a link layer that
       waits for valid before raising ready hangs.
     - medium
     - The sector register's clock is enabled when ``sector_ready`` is high, when
       ``sector_valid`` is low or during a core reset, and every other gated bank with a
       synchronous reset has the reset in its enable.
     - ``+test=core_reset`` (a sector waiting at ``sector_ready`` low across a reset) and
       ``+test=ready_pause`` (power-up with ready low, and a link layer that raises ready
       only after valid)
   * - R2-6
     - Class 0 backlogged with writes, and write headers for empty classes 1 and 2 at one
       edge, 3 and 4 at the next, 5 and 6 at the next and 7 at the fourth. Up to 22 slots
       committed at the first grant and the six earlier writes put header 7 in slot 50 or
       later, 11 cycles after it was taken.
     - medium
     - A header gate at ingress counts the slots that possible first headers will need and
       keeps ``fabric_header_ready`` low while one more header beat could push a first header
       past the bound. New queues rank in arrival order, and a queue is marked new only
       with the credits for its head.
     - ``+test=workload`` (four such bursts, counted in ``empty_queue_latency``, 10 cycles)

Review of the grant stage and header gate
-----------------------------------------

Two defects of the frozen RTL changed the arbitration and the header gate: R3-1 and R3-2
below. The changed specification (Arbitration, Admission limit, First headers) was then
reviewed in the same way by a reviewer who had no part in it and worked from the
requirements and the specification alone, with a small cycle model of the text. R3-3 to
R3-9 are its findings. R3-10 came later from the pipeline model, and the text restated for
it was reviewed in the same way, which gave R3-11 and R3-12. Where a finding rests on one
reading of the text, the testbench ran its case on the RTL, and the table says what that
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Weight 15 at class 0, weight 1 elsewhere, 100 long reads queued in each class before
       any credit, then 127 header credits each. The weight-1 queues spent their deficit and
       their one borrowed grant, and queue 0 was granted alone for 17 cycles of each 19: 1.4
       headers a cycle against 4.
     - high
     - While fewer than ``GRANTS`` queues are open, every queue with a present head and
       credits takes part.
     - ``+test=backlog`` (weight 15 at class 0, 4.000 a cycle), ``+test=ring`` (shares at
       weights 1 to 8)
   * - R3-2
     - An idle stream, ten data headers to classes 6, 6, 4, 6, 1, 6, 3, 2, 5 and 7, header
       beats at A, A+1, A+3, A+4 and A+6. No sector leaves until four cycles after the first
       grant, lone groups closed with nulls commit eight slots a cycle, and a queue that is
       not new adds slots meanwhile, so the class 7 header taken at A+6 showed in cycle
       A+17. The gate assumed a sector leaving in every cycle while four were committed.
     - high
     - The grant stage counts the gaps of the next four cycles, groups with a queue that is
       not new meet the drain rule, the gate's total adds the gaps, and a header at the
       pins is a possible first header with up to two of its class queued.
     - ``+test=header_rate`` (the burst from every sector, short and long, and 600 random
       bursts from idle and loaded streams)
   * - R3-3
     - A burst into an idle stream at flit slot 8 (A: 3W 5W, A+1: 3W 4W, A+4: 2W 0W, A+5:
       5W 7R). The read's sector was closed once three sectors stood ahead on the registered
       count, which still holds the sector leaving in the cycle, so a cycle passed without a
       sector and the read showed in cycle 11. The RTL reproduced it.
     - high
     - The close waits for at most four sectors ahead (16 slots), with four slots for each
       late gap. The read shows in 8 cycles, and the workload run's sector rate reads 1.000.
     - ``+test=header_rate`` (the three review bursts), ``+test=workload``
   * - R3-4
     - The fit test asks the slot after the last beat to stay within the limit, the count
       rule the group's slots, which differ by one slot. On one reading a single class of
       long writes loses a sector every 21 cycles where a beat crosses slots 39 and 0, and
       a held group that completes the partial sector delays a first header to 11 cycles.
     - medium
     - The specification states the fit test as the grant stage applies it, and the
       admission count uses the slots of the fit test. On the RTL one class of long writes
       runs at 1.000 sectors a cycle with no close, and the held-group burst reads 7 cycles.
     - ``+test=writes`` (one class of long writes), ``+test=header_rate`` (review bursts)
   * - R3-5
     - Two headers of one class in one beat at an empty queue. The second joins behind the
       first, is not marked new, and showed 16 to 17 cycles after its edge in the burst of
       R3-2.
     - medium
     - None in the RTL. The specification states that a header is accepted at an empty
       queue when it joins the queue while it is empty, so only lane 0 of such a beat is a
       first header, and the bound is read that way. The second header is queued behind
       the first, as a header that arrives behind a queued one is.
     - the receiver counts only headers whose class holds nothing in the packer
   * - R3-6
     - Class 0 backlogged with writes while classes 1 to 7 each send a new write as soon
       as the last is granted. Every one of them is a first header, new queues rank first
       and, with a beat pending, one beat fits a group, so class 0 is never granted.
     - medium
     - None in this change, which adds no feature. New queues have ranked first since
       DR-2, and a fabric that keeps every other class at one write in flight starves a
       backlogged class. It is listed as open.
     - not covered
   * - R3-7
     - The arbitration text left open where the rotation starts after a group, what a grant
       does to a queue that has already borrowed, and the deficits at reset, and it claimed
       ``GRANTS`` headers a cycle for any backlog, which holds only without data.
     - low
     - The specification states all of them.
     - ``+test=ring`` (shares at weights 1 to 8), ``+test=backlog``
   * - R3-8
     - The burst of seven writes in Latency and throughput could not be taken at the stated
       edges, since the gate holds the third beat.
     - low
     - The example says the fabric offers them at those edges and the bound counts from the
       edge that takes each.
     - ``+test=workload`` (the four bursts)
   * - R3-9
     - The drain rule claimed that a group's sector can be closed only in the cycle of its
       grant.
     - low
     - The text says that the two slots cover a close in the cycle of the grant.
     - not applicable
   * - R3-10
     - Found by ``make model`` after the review. Packing rules promised that no sector is
       closed under sustained backlog, while the close rule must close a long read's sector
       at flit slot 39 place 2 with 16 slots ahead, or leave a cycle without a sector.
     - low
     - No RTL change. The text was restated, and the restated text reviewed (R3-11, R3-12).
     - ``+test=writes`` (flit end phase), ``make model`` (``pipeline_full``),
       ``make model-faults`` (``pipeline_fault_4``)
   * - R3-11
     - The first restatement allowed a close under backlog only from the last header place
       of flit slot 39. Two long reads at empty queues, taken at one edge and granted
       together at flit slot 10 with 16 slots ahead, fill the slot, the write ranked next
       cannot join, and the close rule must close from slot 11. One read a cycle at slot 38
       gives a close from slot 39 place 0.
     - medium
     - The text allows a close under write backlog in any cycle that grants first headers
       without data that the next write cannot join, and the model's check allows it in a
       cycle that grants its first-header class.
     - ``+test=writes`` (pairs of long reads at empty classes 2 and 3 behind writes of
       classes 0 and 1), ``make model``. The bench's closing check passes a close under
       backlog only behind first headers without data. It cannot see whether the write
       ranked next could have joined, so it would also pass a close behind a lone read at
       places 0 and 1 of a slot.
   * - R3-12
     - "Sustained backlog" also covered header-only backlog, where four long headers take
       two slots and the close rule closes most sectors.
     - low
     - The text says write backlog and states the header-only case.
     - not applicable

The reviewer also worked and found sound: the derivation's arithmetic (51, 44, 18, 14, 10
and the cases on *u*), the possible-first thresholds of one and two queued headers, a
single header in cycle 6, ``GRANTS`` grants a cycle at weights 1 to 8, 15 and 1 and random
weights for header-only backlog, and rounds of 15 to 16 cycles at weight 15 for class 0.

Worked and found sound
----------------------

The reviewers also worked these and found no fault:

* the outline arithmetic, and the macro LEF blocking M1 to M4 only
* the pin counts and pitch on every edge before and after the ECO
* the port budgets at the slow corner with registers at the pins
* the match rule for a queue's second head entry
* two header writes a cycle into different queues
* scan chains split by clock domain
* the ECO's cell budget (under 150 cells with no clock cell touched)
