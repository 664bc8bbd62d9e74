const
  -- GEOMETRY
  PLACES: 4;
  SECTOR_SLOTS: 2;             -- 4 at full size
  FLIT_SECTORS: 3;             -- 10 at full size
  BEAT_SLOTS: 2;               -- 4 at full size
  GROUP_BEATS: 2;
  GRANTS: 4;
  CLASSES: 3;                  -- class 2 takes only headers that arrive at its empty queue
  PROBE: 2;
  WEIGHT: 1;
  READS: 4;

  -- RULES UNDER TEST
  LIMIT: 14;                   -- admission limit in slots, 26 at full size
  WINDOW_SECTORS: 5;           -- sectors written by the shifter and not yet loaded
  CLOSE_AHEAD: 4;              -- sectors that may stand ahead of one closed with nulls
  BOUND: 10;                   -- cycles from the accepting edge to the sector outputs
  HOLD_SECTORS: 4;             -- complete sectors waiting that hold G, R and S, 3 at full size
  REACH_SECTORS: 2;            -- shifter reach for headers behind an owed beat

  -- TRAFFIC AND CHECKS
  RATE: true;                  -- count backlog cycles and check one sector a cycle
  WARMUP: 32;                  -- backlog cycles before that check applies
  PROBES: false;               -- headers arrive at the empty class 2 queue
  PROBE_WRITES: true;          -- and may carry data
  PAUSES: true;                -- sector_ready may fall while no probe is under way
  BACKLOGGED: false;           -- classes 0 and 1 always hold writes
  READ_CLASSES: 2;             -- classes from 0 up that may hold reads, at most 2

  SECTOR_PLACES: SECTOR_SLOTS * PLACES;
  FLIT_SLOTS: SECTOR_SLOTS * FLIT_SECTORS;
  SPAN: LIMIT * PLACES + 2 * SECTOR_PLACES;
  REACH: SPAN + 4 * PLACES;

  -- Fault switch. 0 is the behaviour we specify, every other value breaks one rule
  -- so that the check that guards it can be seen to fail.
  FAULT: 0;
  TWO_BEATS_OVER_OWED: 1;
  CLOSE_ON_IDLE_GRANT: 2;
  CLOSE_WHEN_NEXT: 3;
  HOLD_FLIT_END_CLOSE: 4;

type
  class_t: 0..CLASSES-1;
  distance_t: 0..SPAN;         -- places from the first sector not yet accepted
  reach_t: 0..REACH;
  flit_slot_t: 0..FLIT_SLOTS-1;
  place_t: 0..PLACES-1;
  age_t: 0..BOUND;

  -- REFILL follows a grant, when the queue may or may not hold another header.
  head_t: enum { EMPTY, REFILL, READ_SHORT, READ_LONG, WRITE_SHORT, WRITE_LONG };
  arrival_t: enum { NOTHING, SHORT_READ, LONG_READ, SHORT_WRITE, LONG_WRITE };

  interval_t: record
    start: distance_t;
    finish: distance_t;
  end;

  member_list_t: array [0..CLASSES-1] of class_t;

  placement_t: record
    fits: boolean;
    head: interval_t;
    beats: array [0..GROUP_BEATS-1] of interval_t;
    beat_count: 0..GROUP_BEATS;
    finish: reach_t;
    probe_place: distance_t;
  end;

  group_t: record
    count: 0..CLASSES;
    members: member_list_t;
    spot: placement_t;
  end;

  probe_stage_t: enum { IDLE, INGRESS, WRITE, QUEUED, GRANTED };

var
  -- QUEUE HEADS AND ARBITER
  head: array [class_t] of head_t;
  fresh: array [class_t] of boolean;         -- queue marked new
  deficit: array [class_t] of 0..WEIGHT;
  borrowed: array [class_t] of boolean;      -- granted on credit since the last reload
  pointer: class_t;

  -- STREAM POSITION AND STAGES
  base_sector: 0..FLIT_SECTORS-1;            -- flit sector of the first sector not yet accepted
  position: distance_t;                      -- next free place, as the grant stage sees it
  written: distance_t;                       -- end of the stream written by the shifter
  reads: array [0..READS-1] of interval_t;   -- beats owed, in grant order
  read_count: 0..READS;
  beat_valid: boolean;                       -- beat read last cycle, shifted this cycle
  beat: interval_t;
  r_head_valid: boolean;
  r_head: interval_t;
  r_close_valid: boolean;
  r_close: interval_t;
  s_head_valid: boolean;
  s_head: interval_t;
  s_close_valid: boolean;
  s_close: interval_t;
  sector_valid: boolean;
  skid_valid: boolean;

  -- CHECKS
  probe: probe_stage_t;
  probe_kind: arrival_t;
  probe_age: age_t;
  probe_place: distance_t;
  probe_counts: boolean;                     -- ready stayed high, no other queue new
  backlog_cycles: 0..WARMUP;

-- GEOMETRY

function slot_of(d: reach_t): flit_slot_t;
begin
  return (base_sector * SECTOR_SLOTS + d / PLACES) % FLIT_SLOTS;
end;

function first_place(f: flit_slot_t): place_t;
begin
  if f = 0 then return 1; endif;
  return 0;
end;

function last_place(f: flit_slot_t): place_t;
begin
  if f = FLIT_SLOTS-1 then return PLACES-2; endif;
  return PLACES-1;
end;

function headers_only(f: flit_slot_t): boolean;
begin
  return f = 0 | f = FLIT_SLOTS-1;
end;

function slots_of(d: reach_t): 0..REACH;
begin
  return (d + PLACES - 1) / PLACES;
end;

function is_data(k: head_t): boolean;
begin
  return k = WRITE_SHORT | k = WRITE_LONG;
end;

function size_of(k: head_t): 1..2;
begin
  if k = READ_SHORT | k = WRITE_SHORT then return 1; endif;
  return 2;
end;

function present(k: head_t): boolean;
begin
  return k != EMPTY & k != REFILL;
end;

function head_of(a: arrival_t): head_t;
begin
  switch a
  case SHORT_READ: return READ_SHORT;
  case LONG_READ: return READ_LONG;
  case SHORT_WRITE: return WRITE_SHORT;
  case LONG_WRITE: return WRITE_LONG;
  else return EMPTY;
  endswitch;
end;

-- PLACEMENT

-- Where a group's headers, padding and beats go when it is granted at the current
-- position, following the packing rules.
function place_group(members: member_list_t; count: 0..CLASSES): placement_t;
var spot: placement_t;
    data: boolean;
    d: reach_t;
    slot_start: reach_t;
    p: 0..2 * PLACES;
    fits: boolean;
    running: boolean;
    k: head_t;
begin
  undefine spot;
  spot.fits := true;
  spot.beat_count := 0;
  data := false;
  for i := 0 to count - 1 do
    if is_data(head[members[i]]) then data := true; endif;
  end;
  d := position;

  if data then
    -- all headers of a data group share one slot
    fits := false;
    slot_start := d - d % PLACES;
    p := d % PLACES;
    if p = 0 then p := first_place(slot_of(slot_start)); endif;
    while !fits do
      fits := true;
      for i := 0 to count - 1 do
        k := head[members[i]];
        if p > last_place(slot_of(slot_start)) then fits := false; endif;
        if fits & size_of(k) = 2 & p + 1 > last_place(slot_of(slot_start)) then
          fits := false;
        endif;
        if fits then p := p + size_of(k); endif;
        if fits & members[i] = PROBE then spot.probe_place := slot_start; endif;
      end;
      if !fits then
        slot_start := slot_start + PLACES;
        if slot_start > SPAN then spot.fits := false; return spot; endif;
        p := first_place(slot_of(slot_start));
      endif;
    end;
    d := slot_start + PLACES;
    spot.head.start := position;
    spot.head.finish := d;

    -- beats follow in grant order and skip headers-only slots
    for i := 0 to count - 1 do
      if is_data(head[members[i]]) then
        spot.beats[spot.beat_count].start := d;
        for q := 1 to BEAT_SLOTS do
          while headers_only(slot_of(d)) do d := d + PLACES; end;
          d := d + PLACES;
        end;
        if d > SPAN then spot.fits := false; return spot; endif;
        spot.beats[spot.beat_count].finish := d;
        spot.beat_count := spot.beat_count + 1;
      endif;
    end;
  else
    -- headers without data run on from slot to slot
    running := d % PLACES != 0;
    for i := 0 to count - 1 do
      k := head[members[i]];
      if !running then
        d := d + first_place(slot_of(d));
        running := true;
      endif;
      if size_of(k) = 2 & d % PLACES + 1 > last_place(slot_of(d)) then
        d := d - d % PLACES + PLACES;
        d := d + first_place(slot_of(d));
      endif;
      if members[i] = PROBE then spot.probe_place := d - d % PLACES; endif;
      d := d + size_of(k);
      if d % PLACES = 0 then
        running := false;
      elsif d % PLACES > last_place(slot_of(d - d % PLACES)) then
        d := d - d % PLACES + PLACES;
        running := false;
      endif;
    end;
    if d > SPAN then spot.fits := false; return spot; endif;
    spot.head.start := position;
    spot.head.finish := d;
  endif;
  spot.finish := d;
  return spot;
end;

-- ARBITER

-- A new queue needs no deficit, so its own deficit does not hold back the reload.
function reload_due(): boolean;
begin
  return !exists c: class_t do
    present(head[c]) & deficit[c] > 0 & !fresh[c]
  end;
end;

function open_queue(c: class_t): boolean;
begin
  return present(head[c]) & (fresh[c] | deficit[c] > 0 | !borrowed[c]);
end;

function open_count(): 0..CLASSES;
var n: 0..CLASSES;
begin
  n := 0;
  for c: class_t do
    if open_queue(c) then n := n + 1; endif;
  end;
  return n;
end;

-- With three classes fewer than GRANTS queues are always open, so every present
-- queue takes part, and the borrow flag only sets the reload and the tier.
function takes_part(c: class_t; reloading: boolean): boolean;
begin
  return present(head[c]) & (reloading | open_count() < GRANTS | open_queue(c));
end;

-- In a reload cycle the queues with and without deficit rank as one tier.
function tier(c: class_t; reloading: boolean): 0..2;
begin
  if fresh[c] then return 0; endif;
  if reloading | deficit[c] > 0 then return 1; endif;
  return 2;
end;

-- The n-th queue in rank order: new queues first, then queues with deficit left,
-- then the others, each tier in rotation from the queue after the last one granted.
function offer(n: 0..CLASSES-1; reloading: boolean): class_t;
var c: class_t;
    seen: 0..3 * CLASSES;
begin
  seen := 0;
  for level := 0 to 2 do
    for i := 1 to CLASSES do
      c := (pointer + i) % CLASSES;
      if tier(c, reloading) = level then
        if seen = n then return c; endif;
        seen := seen + 1;
      endif;
    end;
  end;
  return 0;
end;

-- FIT TEST

-- The grant stage does not fit a group by its exact placement. It counts slots from
-- the start of the current sector, with every header of a group without data taken
-- as three places, and the exact placement only decides where the group goes.
function fits_stage(members: member_list_t; count: 0..CLASSES; spot: placement_t;
                    owed: boolean; owed_start: distance_t): boolean;
var data: boolean;
    start: reach_t;
    sector_start: distance_t;
    headers_end: reach_t;
begin
  data := false;
  for i := 0 to count - 1 do
    if is_data(head[members[i]]) then data := true; endif;
  end;
  sector_start := position - position % SECTOR_PLACES;

  -- the RTL keeps the position at place 1 of flit slot 0
  start := position;
  if position % PLACES = 0 & slot_of(position) = 0 then start := position + 1; endif;

  if data then
    if spot.head.finish > position - position % PLACES + 2 * PLACES then return false; endif;
    if slots_of(spot.finish) > LIMIT then return false; endif;
    headers_end := spot.head.finish;
  else
    if slots_of(start + 3 * count + 2) > LIMIT then return false; endif;
    headers_end := start + 3 * count;
    if slot_of(sector_start) / SECTOR_SLOTS = FLIT_SECTORS - 1 then
      headers_end := headers_end + 2;
    endif;
  endif;

  if owed & headers_end > owed_start - owed_start % SECTOR_PLACES + REACH_SECTORS * SECTOR_PLACES then
    return false;
  endif;
  return true;
end;

-- The group is the run of ranked queues that fit. The first queue that does not
-- fit ends it, so room builds up for that queue.
function choose_group(reloading: boolean; beat_room: 0..GROUP_BEATS;
                      owed: boolean; owed_start: distance_t): group_t;
var g: group_t;
    trial: member_list_t;
    spot: placement_t;
    beats: 0..CLASSES;
    c: class_t;
    fits: boolean;
    stop: boolean;
begin
  undefine g;
  g.count := 0;
  g.spot.beat_count := 0;
  beats := 0;
  stop := false;
  for n := 0 to CLASSES - 1 do
    c := offer(n, reloading);
    if !stop & takes_part(c, reloading) then
      fits := g.count < GRANTS & (!is_data(head[c]) | beats < beat_room);
      if fits then
        trial := g.members;
        trial[g.count] := c;
        spot := place_group(trial, g.count + 1);
        fits := spot.fits & fits_stage(trial, g.count + 1, spot, owed, owed_start);
      endif;
      if fits then
        g.members := trial;
        g.count := g.count + 1;
        g.spot := spot;
        if is_data(head[c]) then beats := beats + 1; endif;
      else
        stop := true;
      endif;
    endif;
  end;
  return g;
end;

-- STREAM

procedure write_stream(i: interval_t; base: distance_t);
begin
  assert i.start = written "stream written out of order";
  assert i.finish <= base + WINDOW_SECTORS * SECTOR_PLACES "shifter window overrun";
  written := i.finish;
end;

procedure shift_interval(var i: interval_t);
begin
  i.start := i.start - SECTOR_PLACES;
  i.finish := i.finish - SECTOR_PLACES;
end;

-- Everything moves one sector closer once a sector is accepted.
procedure shift_distances();
begin
  position := position - SECTOR_PLACES;
  written := written - SECTOR_PLACES;
  for i := 0 to READS - 1 do
    if i < read_count then shift_interval(reads[i]); endif;
  end;
  if beat_valid then shift_interval(beat); endif;
  if r_head_valid then shift_interval(r_head); endif;
  if r_close_valid then shift_interval(r_close); endif;
  if s_head_valid then shift_interval(s_head); endif;
  if s_close_valid then shift_interval(s_close); endif;
  if probe = GRANTED then probe_place := probe_place - SECTOR_PLACES; endif;
  base_sector := (base_sector + 1) % FLIT_SECTORS;
end;

function probe_visible(): boolean;
begin
  return probe = GRANTED & sector_valid & probe_place < SECTOR_PLACES;
end;

procedure probe_done();
begin
  probe := IDLE;
  undefine probe_kind;
  probe_age := 0;
  undefine probe_place;
  probe_counts := false;
end;

-- START

startstate
begin
  for c: class_t do
    head[c] := EMPTY;
    fresh[c] := false;
    deficit[c] := WEIGHT;
    borrowed[c] := false;
  end;
  if BACKLOGGED then
    head[0] := REFILL;
    head[1] := REFILL;
  endif;
  pointer := CLASSES - 1;
  base_sector := 0;
  position := 0;
  written := 0;
  undefine reads;
  read_count := 0;
  beat_valid := false;
  undefine beat;
  r_head_valid := false;
  undefine r_head;
  r_close_valid := false;
  undefine r_close;
  s_head_valid := false;
  undefine s_head;
  s_close_valid := false;
  undefine s_close;
  sector_valid := false;
  skid_valid := false;
  probe_done();
  backlog_cycles := 0;
end;

-- CLOCK CYCLE

ruleset ready: boolean; first: arrival_t; second: arrival_t; arrival: arrival_t do
  rule "clock"
    (first = NOTHING | head[0] = EMPTY | head[0] = REFILL)
    & (second = NOTHING | head[1] = EMPTY | head[1] = REFILL)
    & (!BACKLOGGED | ((head[0] != REFILL | first = SHORT_WRITE | first = LONG_WRITE)
                      & (head[1] != REFILL | second = SHORT_WRITE | second = LONG_WRITE)))
    & (READ_CLASSES > 0 | (first != SHORT_READ & first != LONG_READ))
    & (READ_CLASSES > 1 | (second != SHORT_READ & second != LONG_READ))
    & (arrival = NOTHING | (PROBES & probe = IDLE))
    & (PROBE_WRITES | arrival = NOTHING | arrival = SHORT_READ | arrival = LONG_READ)
    & (ready | (PAUSES & probe = IDLE))
  ==>
  var g: group_t;
      stall: boolean;
      accepted: boolean;
      backlog: boolean;
      others_new: boolean;
      base: distance_t;
      waiting: 0..SPAN;
      load: boolean;
      owed: 0..READS;
      read_valid: boolean;
      read: interval_t;
      close_valid: boolean;
      close: interval_t;
      first_read: boolean;
      done: boolean;
      reloading: boolean;
      beat_room: 0..GROUP_BEATS;
  begin
    -- a probe seen at the outputs in this cycle is finished
    if probe_visible() then probe_done(); endif;
    first_read := false;

    -- queue heads of classes 0 and 1
    if head[0] = EMPTY | head[0] = REFILL then
      fresh[0] := head[0] = EMPTY & first != NOTHING;
      head[0] := head_of(first);
    endif;
    if head[1] = EMPTY | head[1] = REFILL then
      fresh[1] := head[1] = EMPTY & second != NOTHING;
      head[1] := head_of(second);
    endif;
    others_new := fresh[0] | fresh[1];

    accepted := sector_valid & ready;
    backlog := ready & is_data(head[0]) & is_data(head[1]);
    base := 0;
    if sector_valid then base := base + SECTOR_PLACES; endif;
    if skid_valid then base := base + SECTOR_PLACES; endif;
    waiting := (written - base) / SECTOR_PLACES;
    stall := skid_valid | waiting >= HOLD_SECTORS;

    assert !(backlog_cycles = WARMUP & backlog & !sector_valid) "output idle under backlog";

    undefine g;
    g.count := 0;
    g.spot.beat_count := 0;
    close_valid := false;
    undefine close;
    read_valid := false;
    undefine read;

    -- output stage, held while the skid is full, frees its part of the window
    load := !skid_valid & waiting > 0;
    if load then base := base + SECTOR_PLACES; endif;

    if !stall then
      -- read port, one beat a cycle in grant order
      owed := read_count;
      if read_count > 0 then
        read := reads[0];
        read_valid := true;
        for i := 0 to READS - 2 do
          reads[i] := reads[i + 1];
        end;
        undefine reads[READS - 1];
        read_count := read_count - 1;
        owed := owed - 1;
      endif;

      -- grant stage, with one beat while an earlier beat is still owed
      beat_room := GROUP_BEATS;
      if FAULT != TWO_BEATS_OVER_OWED & owed > 0 then beat_room := GROUP_BEATS - 1; endif;
      reloading := reload_due();
      if reloading then
        for c: class_t do
          if borrowed[c] then deficit[c] := WEIGHT - 1; else deficit[c] := WEIGHT; endif;
          borrowed[c] := false;
        end;
      endif;
      if owed > 0 then
        g := choose_group(reloading, beat_room, true, reads[0].start);
      else
        g := choose_group(reloading, beat_room, false, 0);
      endif;
      for i := 0 to CLASSES - 1 do
        if i < g.count then
          if fresh[g.members[i]] then
            fresh[g.members[i]] := false;
          elsif deficit[g.members[i]] > 0 then
            deficit[g.members[i]] := deficit[g.members[i]] - 1;
          else
            borrowed[g.members[i]] := true;
          endif;
          if g.members[i] = PROBE then
            first_read := !is_data(head[PROBE]);
            probe := GRANTED;
            probe_place := g.spot.probe_place;
            head[PROBE] := EMPTY;
          else
            head[g.members[i]] := REFILL;
          endif;
          pointer := g.members[i];
        endif;
      end;
      for i := 0 to GROUP_BEATS - 1 do
        if i < g.spot.beat_count then
          assert read_count < READS "read queue overflow";
          reads[read_count] := g.spot.beats[i];
          read_count := read_count + 1;
        endif;
      end;
      if g.count > 0 then position := g.spot.finish; endif;

      -- Close the partial sector once it would otherwise hold up the output. The null
      -- padding waits until it cannot reach the shifter ahead of an owed beat.
      if position % SECTOR_PLACES != 0 & read_count <= 1 then
        if (FAULT = CLOSE_ON_IDLE_GRANT & g.count = 0)
           | (FAULT = CLOSE_WHEN_NEXT & position < SECTOR_PLACES)
           | (FAULT != CLOSE_ON_IDLE_GRANT & FAULT != CLOSE_WHEN_NEXT
              & position / SECTOR_PLACES <= CLOSE_AHEAD
              & !(FAULT = HOLD_FLIT_END_CLOSE & g.count > 0 & slot_of(position) = FLIT_SLOTS-1
                  & position % PLACES = last_place(FLIT_SLOTS-1))) then
          close_valid := true;
          close.start := position;
          close.finish := position - position % SECTOR_PLACES + SECTOR_PLACES;
          position := close.finish;
          -- Under backlog a sector may close only behind a first header without data that
          -- the write ranked next could not join, since holding it would leave a cycle
          -- without a sector.
          assert !(backlog_cycles = WARMUP & backlog & !first_read) "sector closed with nulls under backlog";
        endif;
      endif;

      -- shifter writes this cycle's beat and group in stream order
      done := false;
      while !done do
        done := true;
        if beat_valid & beat.start = written then
          write_stream(beat, base);
          beat_valid := false;
          done := false;
        endif;
        if s_head_valid & s_head.start = written then
          write_stream(s_head, base);
          s_head_valid := false;
          done := false;
        endif;
        if !s_head_valid & s_close_valid & s_close.start = written then
          write_stream(s_close, base);
          s_close_valid := false;
          done := false;
        endif;
      end;
      assert !beat_valid & !s_head_valid & !s_close_valid "stream written out of order";

      -- stage registers
      s_head_valid := r_head_valid;
      s_head := r_head;
      s_close_valid := r_close_valid;
      s_close := r_close;
      r_head_valid := g.count > 0;
      if g.count > 0 then r_head := g.spot.head; else undefine r_head; endif;
      r_close_valid := close_valid;
      r_close := close;
      beat_valid := read_valid;
      beat := read;
      if !s_head_valid then undefine s_head; endif;
      if !s_close_valid then undefine s_close; endif;
      if !r_close_valid then undefine r_close; endif;
      if !beat_valid then undefine beat; endif;
    endif;

    -- sector register and skid
    if accepted then
      if skid_valid then
        skid_valid := false;
      else
        sector_valid := load;
      endif;
      shift_distances();
    elsif load then
      if sector_valid then
        assert !skid_valid "skid overwritten";
        skid_valid := true;
      else
        sector_valid := true;
      endif;
    endif;

    if !backlog | !RATE then
      backlog_cycles := 0;
    elsif backlog_cycles < WARMUP then
      backlog_cycles := backlog_cycles + 1;
    endif;

    -- probe through ingress and the queue write
    if probe != IDLE then
      if !ready | (probe = QUEUED & others_new) then probe_counts := false; endif;
      if probe_age < BOUND then probe_age := probe_age + 1; endif;
      if probe = WRITE then
        head[PROBE] := head_of(probe_kind);
        fresh[PROBE] := true;
        probe := QUEUED;
        undefine probe_kind;
      elsif probe = INGRESS then
        probe := WRITE;
      endif;
    endif;
    if arrival != NOTHING then
      probe := INGRESS;
      probe_kind := arrival;
      probe_age := 0;
      probe_counts := true;
    endif;
  end;
end;

-- PROPERTIES

invariant "header at an empty queue leaves within the bound"
  (probe != IDLE & probe_counts & !probe_visible()) -> probe_age < BOUND;
