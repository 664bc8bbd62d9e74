const
  CLASSES: 2;
  HEADERS: 3;                  -- most headers a class sends in one run
  ADDRESSES: 2;                -- stream addresses, compared modulo this
  HEADER_LIMIT: 1;
  DATA_LIMIT: 1;
  PLACES: 4;
  SECTOR_SLOTS: 2;
  FLIT_SLOTS: 6;
  BEAT_SLOTS: 2;
  GROUP_BEATS: 2;
  STREAM_SLOTS: 8;             -- slots committed and not yet sent
  OWED_BEATS: 4;
  LIST_DEPTH: 4;
  IN_FLIGHT: 3;                -- credits on the return path, per class and kind
  RESETS: 1;
  TOGGLES: 2;
  NONE: CLASSES;

  -- Fault switch. 0 is the behaviour we specify, every other value breaks one rule
  -- so that the check that guards it can be seen to fail.
  FAULT: 0;
  HEADERS_PASS_BEATS: 1;
  CLOSE_OVER_BEATS: 2;
  CONTEXT_ONLY_WHEN_ENABLED: 3;
  LONG_OVER_CRC: 4;
  GROUP_IN_SHORT_SLOT: 5;
  PARTNER_KEEPS_LIST: 6;
  FULL_CREDITS_IN_RESET: 7;
  STALE_CREDITS_KEPT: 8;

type
  class_t: 0..CLASSES-1;
  pick_t: 0..CLASSES;
  sequence_t: 0..HEADERS-1;
  count_t: 0..HEADERS;
  address_t: 0..ADDRESSES-1;
  place_t: 0..PLACES-1;
  place_count_t: 0..PLACES;
  place_end_t: 0..PLACES+1;
  flit_slot_t: 0..FLIT_SLOTS-1;
  quarter_t: 0..BEAT_SLOTS-1;
  header_credit_t: 0..HEADER_LIMIT;
  data_credit_t: 0..DATA_LIMIT;
  stream_index_t: 0..STREAM_SLOTS-1;
  stream_count_t: 0..STREAM_SLOTS;

  header_t: record
    class: class_t;
    sequence: sequence_t;
    data: boolean;
    address: address_t;       -- kept in a short word for checking only
  end;

  word_kind_t: enum { NULL_WORD, SHORT_WORD, LONG_LOW, LONG_HIGH, LINK_FIELD };

  word_t: record
    kind: word_kind_t;
    head: header_t;
  end;

  slot_kind_t: enum { HEADER_SLOT, DATA_SLOT };

  slot_t: record
    kind: slot_kind_t;
    words: array [place_t] of word_t;
    beat_class: class_t;
    beat_sequence: sequence_t;
    quarter: quarter_t;
  end;

  beat_t: record
    class: class_t;
    sequence: sequence_t;
  end;

var
  -- FABRIC AND QUEUES
  injected: array [class_t] of count_t;
  queue: array [class_t] of array [sequence_t] of header_t;
  queued: array [class_t] of count_t;

  -- PACKER
  header_credit: array [class_t] of header_credit_t;
  data_credit: array [class_t] of data_credit_t;
  tx_valid: array [class_t] of boolean;
  tx_address: array [class_t] of address_t;
  compress: boolean;
  toggles: 0..TOGGLES;
  stream: array [stream_index_t] of slot_t;
  stream_count: stream_count_t;
  stream_flit: flit_slot_t;    -- flit slot of stream[0]
  open: boolean;               -- last slot still takes headers
  open_place: place_count_t;
  owed: array [0..OWED_BEATS-1] of beat_t;
  owed_count: 0..OWED_BEATS;
  in_reset: boolean;
  resets: 0..RESETS;
  first_after_reset: array [class_t] of count_t;

  -- LINK PARTNER
  rx_valid: array [class_t] of boolean;
  rx_address: array [class_t] of address_t;
  rx_list: array [0..LIST_DEPTH-1] of beat_t;
  rx_list_count: 0..LIST_DEPTH;
  rx_beat_active: boolean;
  rx_beat: beat_t;
  rx_quarter: quarter_t;
  rx_slot: flit_slot_t;
  rx_next: array [class_t] of count_t;
  header_held: array [class_t] of 0..HEADER_LIMIT+1;
  data_held: array [class_t] of 0..DATA_LIMIT+1;
  link_reset_pending: boolean;
  full_return_pending: boolean;

  -- CREDIT RETURN PATH
  header_returned: array [class_t] of 0..IN_FLIGHT;
  data_returned: array [class_t] of 0..IN_FLIGHT;

-- Class 0 sends three headers and class 1 two, which is the least that still
-- lets a stale context or a stale credit show up.
function headers_of(c: class_t): count_t;
begin
  if c = 0 then return HEADERS; endif;
  return HEADERS - 1;
end;

-- SLOT GEOMETRY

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

-- A long word pair must end inside the slot's own places.
function long_fits(f: flit_slot_t; p: place_count_t): boolean;
begin
  if FAULT = LONG_OVER_CRC then return p + 1 <= PLACES-1; endif;
  return p + 1 <= last_place(f);
end;

function headers_only(f: flit_slot_t): boolean;
begin
  return f = 0 | f = FLIT_SLOTS-1;
end;

function next_flit_slot(f: flit_slot_t): flit_slot_t;
begin
  return (f + 1) % FLIT_SLOTS;
end;

function tail_flit_slot(): flit_slot_t;
begin
  return (stream_flit + stream_count) % FLIT_SLOTS;
end;

function open_flit_slot(): flit_slot_t;
begin
  return (stream_flit + stream_count + FLIT_SLOTS - 1) % FLIT_SLOTS;
end;

function matches(h: header_t): boolean;
begin
  return tx_valid[h.class] & h.address = (tx_address[h.class] + 1) % ADDRESSES;
end;

function is_short(h: header_t): boolean;
begin
  return compress & matches(h);
end;

function size_of(h: header_t): place_count_t;
begin
  if is_short(h) then return 1; endif;
  return 2;
end;

-- Places used by a data group that starts at place p of flit slot f, or PLACES+1
-- when its headers do not all fit in that slot.
function group_end(f: flit_slot_t; p: place_count_t; first: class_t; second: pick_t): place_end_t;
var place: 0..PLACES+2;
begin
  place := p;
  if place > last_place(f) then return PLACES+1; endif;
  if size_of(queue[first][0]) = 2 & !long_fits(f, place) then return PLACES+1; endif;
  place := place + size_of(queue[first][0]);
  if second != NONE then
    if place > last_place(f) then return PLACES+1; endif;
    if size_of(queue[second][0]) = 2 & !long_fits(f, place) then return PLACES+1; endif;
    place := place + size_of(queue[second][0]);
  endif;
  if place > last_place(f) + 1 then return PLACES+1; endif;
  return place;
end;

function fits_open_slot(first: class_t; second: pick_t): boolean;
begin
  return open & group_end(open_flit_slot(), open_place, first, second) <= PLACES;
end;

-- Slots a group adds to the stream, including padding and its beats.
function group_slots(first: class_t; second: pick_t): 0..STREAM_SLOTS+20;
var f: flit_slot_t;
    added: 0..STREAM_SLOTS+20;
    place: 0..PLACES+1;
    data: boolean;
    heads: 1..2;
    running: boolean;
    head: header_t;
begin
  data := queue[first][0].data | (second != NONE & queue[second][0].data);
  added := 0;
  f := tail_flit_slot();
  if data then
    if !fits_open_slot(first, second) then
      while FAULT != GROUP_IN_SHORT_SLOT & group_end(f, first_place(f), first, second) > PLACES do
        added := added + 1;
        f := next_flit_slot(f);
      end;
      added := added + 1;
      f := next_flit_slot(f);
    endif;
    if queue[first][0].data then
      for q: quarter_t do
        while headers_only(f) do added := added + 1; f := next_flit_slot(f); end;
        added := added + 1;
        f := next_flit_slot(f);
      end;
    endif;
    if second != NONE & queue[second][0].data then
      for q: quarter_t do
        while headers_only(f) do added := added + 1; f := next_flit_slot(f); end;
        added := added + 1;
        f := next_flit_slot(f);
      end;
    endif;
  else
    running := open;
    if open then
      f := (f + FLIT_SLOTS - 1) % FLIT_SLOTS;
      place := open_place;
    endif;
    heads := 1;
    if second != NONE then heads := 2; endif;
    for i := 0 to heads - 1 do
      if i = 0 then head := queue[first][0]; else head := queue[second][0]; endif;
      if !running then
        added := added + 1;
        place := first_place(f);
        running := true;
      endif;
      if size_of(head) = 2 & !long_fits(f, place) then
        f := next_flit_slot(f);
        added := added + 1;
        place := first_place(f);
      endif;
      place := place + size_of(head);
      if place > last_place(f) then
        running := false;
        f := next_flit_slot(f);
      endif;
    end;
  endif;
  return added;
end;

-- STREAM WRITING

procedure new_header_slot();
var f: flit_slot_t;
begin
  assert stream_count < STREAM_SLOTS "stream buffer overflow";
  f := tail_flit_slot();
  undefine stream[stream_count];
  stream[stream_count].kind := HEADER_SLOT;
  for p: place_t do
    stream[stream_count].words[p].kind := NULL_WORD;
  end;
  if f = 0 then stream[stream_count].words[0].kind := LINK_FIELD; endif;
  if f = FLIT_SLOTS-1 then stream[stream_count].words[PLACES-1].kind := LINK_FIELD; endif;
  stream_count := stream_count + 1;
  open := true;
  open_place := first_place(f);
end;

procedure close_slot();
begin
  open := false;
  undefine open_place;
end;

procedure put_header(h: header_t);
var f: flit_slot_t;
    i: stream_index_t;
begin
  i := stream_count - 1;
  f := (stream_flit + i) % FLIT_SLOTS;
  assert open & open_place <= last_place(f) "header placed past its slot";
  if is_short(h) then
    stream[i].words[open_place].kind := SHORT_WORD;
    stream[i].words[open_place].head := h;
    open_place := open_place + 1;
  else
    assert open_place + 1 <= PLACES-1 "long header past its slot";
    stream[i].words[open_place].kind := LONG_LOW;
    stream[i].words[open_place].head := h;
    stream[i].words[open_place + 1].kind := LONG_HIGH;
    stream[i].words[open_place + 1].head := h;
    open_place := open_place + 2;
  endif;
  if FAULT != CONTEXT_ONLY_WHEN_ENABLED | compress then
    tx_valid[h.class] := true;
    tx_address[h.class] := h.address;
  endif;
  if open_place > last_place(f) then close_slot(); endif;
end;

procedure put_running_header(h: header_t);
begin
  if !open then new_header_slot(); endif;
  if size_of(h) = 2 & !long_fits(open_flit_slot(), open_place) then
    close_slot();
    new_header_slot();
  endif;
  put_header(h);
end;

procedure put_beat(b: beat_t);
begin
  for q: quarter_t do
    while headers_only(tail_flit_slot()) do
      new_header_slot();
      close_slot();
    end;
    assert stream_count < STREAM_SLOTS "stream buffer overflow";
    undefine stream[stream_count];
    stream[stream_count].kind := DATA_SLOT;
    stream[stream_count].beat_class := b.class;
    stream[stream_count].beat_sequence := b.sequence;
    stream[stream_count].quarter := q;
    stream_count := stream_count + 1;
  end;
end;

procedure pop_queue(c: class_t);
begin
  for i := 0 to HEADERS-2 do
    queue[c][i] := queue[c][i+1];
  end;
  undefine queue[c][HEADERS-1];
  queued[c] := queued[c] - 1;
end;

procedure take_credits(h: header_t);
begin
  header_credit[h.class] := header_credit[h.class] - 1;
  if h.data then data_credit[h.class] := data_credit[h.class] - 1; endif;
end;

procedure owe_beat(h: header_t);
begin
  if h.data then
    owed[owed_count].class := h.class;
    owed[owed_count].sequence := h.sequence;
    owed_count := owed_count + 1;
  endif;
end;

procedure grant(first: class_t; second: pick_t);
var a: header_t;
    b: header_t;
    data: boolean;
begin
  a := queue[first][0];
  undefine b;
  if second != NONE then b := queue[second][0]; endif;
  data := a.data | (second != NONE & b.data);
  if data then
    if !fits_open_slot(first, second) then
      if open then close_slot(); endif;
      new_header_slot();
      while FAULT != GROUP_IN_SHORT_SLOT & group_end(open_flit_slot(), open_place, first, second) > PLACES do
        close_slot();
        new_header_slot();
      end;
    endif;
    put_header(a);
    if second != NONE then put_header(b); endif;
    if open then close_slot(); endif;
  else
    put_running_header(a);
    if second != NONE then put_running_header(b); endif;
  endif;
  take_credits(a);
  owe_beat(a);
  pop_queue(first);
  if second != NONE then
    take_credits(b);
    owe_beat(b);
    pop_queue(second);
  endif;
end;

function has_credits(h: header_t): boolean;
begin
  return header_credit[h.class] > 0 & (!h.data | data_credit[h.class] > 0);
end;

function can_grant(first: class_t; second: pick_t): boolean;
var beats: 0..2;
begin
  if in_reset | queued[first] = 0 then return false; endif;
  if second != NONE & (second = first | queued[second] = 0) then return false; endif;
  if FAULT != HEADERS_PASS_BEATS & owed_count > 0 then return false; endif;
  if !has_credits(queue[first][0]) then return false; endif;
  beats := 0;
  if queue[first][0].data then beats := beats + 1; endif;
  if second != NONE then
    if !has_credits(queue[second][0]) then return false; endif;
    if queue[second][0].data then beats := beats + 1; endif;
  endif;
  if beats > GROUP_BEATS | owed_count + beats > OWED_BEATS then return false; endif;
  return stream_count + group_slots(first, second) <= STREAM_SLOTS;
end;

-- LINK PARTNER

procedure deliver(h: header_t; address: address_t);
begin
  assert h.sequence = rx_next[h.class] "per-class order broken";
  assert address = h.address "short header expanded to the wrong address";
  rx_next[h.class] := rx_next[h.class] + 1;
  rx_valid[h.class] := true;
  rx_address[h.class] := h.address;
  header_held[h.class] := header_held[h.class] + 1;
  assert header_held[h.class] <= HEADER_LIMIT "header credits overdrawn";
  if h.data then
    assert rx_list_count < LIST_DEPTH "owed beat list overflow";
    rx_list[rx_list_count].class := h.class;
    rx_list[rx_list_count].sequence := h.sequence;
    rx_list_count := rx_list_count + 1;
  endif;
end;

procedure receive_slot(s: slot_t; var content: boolean);
var f: flit_slot_t;
    p: 0..PLACES;
    h: header_t;
begin
  f := rx_slot;
  if headers_only(f) | (!rx_beat_active & rx_list_count = 0) then
    assert s.kind = HEADER_SLOT "slot read as headers carries data";
    if f = 0 then assert s.words[0].kind = LINK_FIELD "flit header field not empty"; endif;
    if f = FLIT_SLOTS-1 then assert s.words[PLACES-1].kind = LINK_FIELD "CRC field not empty"; endif;
    p := first_place(f);
    while p <= last_place(f) do
      switch s.words[p].kind
      case NULL_WORD:
        p := p + 1;
      case SHORT_WORD:
        h := s.words[p].head;
        assert rx_valid[h.class] "short header without a context";
        deliver(h, (rx_address[h.class] + 1) % ADDRESSES);
        content := true;
        p := p + 1;
      case LONG_LOW:
        assert p + 1 <= last_place(f) "long header runs past the slot";
        assert s.words[p+1].kind = LONG_HIGH & s.words[p+1].head = s.words[p].head "long header split";
        deliver(s.words[p].head, s.words[p].head.address);
        content := true;
        p := p + 2;
      else
        error "stray word in a header slot";
      endswitch;
    end;
  else
    assert s.kind = DATA_SLOT "slot read as data carries headers";
    if !rx_beat_active then
      rx_beat := rx_list[0];
      for i := 0 to LIST_DEPTH-2 do
        rx_list[i] := rx_list[i+1];
      end;
      undefine rx_list[LIST_DEPTH-1];
      rx_list_count := rx_list_count - 1;
      rx_beat_active := true;
      rx_quarter := 0;
      data_held[rx_beat.class] := data_held[rx_beat.class] + 1;
      assert data_held[rx_beat.class] <= DATA_LIMIT "data credits overdrawn";
    endif;
    assert s.beat_class = rx_beat.class & s.beat_sequence = rx_beat.sequence "beat paired with the wrong header";
    assert s.quarter = rx_quarter "beat quarters out of order";
    content := true;
    if rx_quarter = BEAT_SLOTS-1 then
      rx_beat_active := false;
      undefine rx_beat;
      undefine rx_quarter;
    else
      rx_quarter := rx_quarter + 1;
    endif;
  endif;
  rx_slot := next_flit_slot(rx_slot);
end;

procedure push_return(c: class_t; h: header_credit_t; d: data_credit_t);
begin
  assert header_returned[c] + h <= IN_FLIGHT & data_returned[c] + d <= IN_FLIGHT "credit return path overflow";
  header_returned[c] := header_returned[c] + h;
  data_returned[c] := data_returned[c] + d;
end;

function returns_pending(): boolean;
begin
  return exists c: class_t do header_returned[c] > 0 | data_returned[c] > 0 end;
end;

function quiet(): boolean;
begin
  if in_reset | link_reset_pending | full_return_pending | returns_pending() then return false; endif;
  if stream_count > 0 | owed_count > 0 | rx_list_count > 0 | rx_beat_active then return false; endif;
  for c: class_t do
    if injected[c] < headers_of(c) | queued[c] > 0 | header_held[c] > 0 | data_held[c] > 0 then return false; endif;
  end;
  return true;
end;

-- START

procedure start();
begin
  undefine queue;
  for c: class_t do
    injected[c] := 0;
    queued[c] := 0;
    header_credit[c] := HEADER_LIMIT;
    data_credit[c] := DATA_LIMIT;
    tx_valid[c] := false;
    rx_valid[c] := false;
    rx_next[c] := 0;
    header_held[c] := 0;
    data_held[c] := 0;
    first_after_reset[c] := 0;
  end;
  undefine tx_address;
  undefine rx_address;
  compress := true;
  undefine stream;
  stream_count := 0;
  stream_flit := 0;
  open := false;
  undefine open_place;
  undefine owed;
  owed_count := 0;
  in_reset := false;
  resets := 0;
  undefine rx_list;
  rx_list_count := 0;
  rx_beat_active := false;
  undefine rx_beat;
  undefine rx_quarter;
  rx_slot := 0;
  link_reset_pending := false;
  full_return_pending := false;
  for c: class_t do
    header_returned[c] := 0;
    data_returned[c] := 0;
  end;
  toggles := 0;
end;

startstate
begin
  start();
end;

-- FABRIC

ruleset c: class_t; data: boolean; a: address_t do
  rule "fabric sends a header"
    !in_reset & injected[c] < headers_of(c)
  ==>
  var h: header_t;
  begin
    h.class := c;
    h.sequence := injected[c];
    h.data := data;
    h.address := a;
    queue[c][queued[c]] := h;
    queued[c] := queued[c] + 1;
    injected[c] := injected[c] + 1;
  end;
end;

-- PACKER

ruleset first: class_t; second: pick_t do
  rule "grant a group"
    can_grant(first, second)
  ==>
  begin
    grant(first, second);
  end;
end;

rule "place the next owed beat"
  !in_reset & owed_count > 0 & stream_count + BEAT_SLOTS + 2 <= STREAM_SLOTS
==>
begin
  if open then close_slot(); endif;
  put_beat(owed[0]);
  for i := 0 to OWED_BEATS-2 do
    owed[i] := owed[i+1];
  end;
  undefine owed[OWED_BEATS-1];
  owed_count := owed_count - 1;
end;

rule "close the partial sector with nulls"
  !in_reset & stream_count > 0 & stream_count <= SECTOR_SLOTS
  & (stream_count < SECTOR_SLOTS | open)
  & (FAULT = CLOSE_OVER_BEATS | owed_count = 0)
==>
begin
  if open then close_slot(); endif;
  while stream_count < SECTOR_SLOTS do
    new_header_slot();
    close_slot();
  end;
end;

rule "sector leaves"
  !in_reset & !link_reset_pending
  & (stream_count > SECTOR_SLOTS | (stream_count = SECTOR_SLOTS & !open))
==>
var content: boolean;
begin
  content := false;
  for i := 0 to SECTOR_SLOTS-1 do
    receive_slot(stream[i], content);
  end;
  assert content "sector carries no header and no data";
  for i := 0 to STREAM_SLOTS-1-SECTOR_SLOTS do
    stream[i] := stream[i + SECTOR_SLOTS];
  end;
  for i := STREAM_SLOTS-SECTOR_SLOTS to STREAM_SLOTS-1 do
    undefine stream[i];
  end;
  stream_count := stream_count - SECTOR_SLOTS;
  stream_flit := (stream_flit + SECTOR_SLOTS) % FLIT_SLOTS;
end;

-- Toggles are counted so that every run ends. A run that cannot reach the
-- quiet state then stops in a state with no rule enabled.
rule "compression enable toggles"
  toggles < TOGGLES
==>
begin
  compress := !compress;
  toggles := toggles + 1;
end;

-- Each credit arrives on its own, so no return is merged with another under the limit.
ruleset c: class_t do
  rule "header credit returned"
    header_returned[c] > 0
  ==>
  begin
    header_returned[c] := header_returned[c] - 1;
    if !in_reset & header_credit[c] < HEADER_LIMIT then
      header_credit[c] := header_credit[c] + 1;
    endif;
  end;

  rule "data credit returned"
    data_returned[c] > 0
  ==>
  begin
    data_returned[c] := data_returned[c] - 1;
    if !in_reset & data_credit[c] < DATA_LIMIT then
      data_credit[c] := data_credit[c] + 1;
    endif;
  end;
end;

-- CORE RESET

rule "core reset asserted"
  !in_reset & resets < RESETS
==>
begin
  for c: class_t do
    first_after_reset[c] := injected[c];
    queued[c] := 0;
    header_credit[c] := 0;
    data_credit[c] := 0;
    tx_valid[c] := false;
  end;
  undefine queue;
  undefine tx_address;
  undefine stream;
  stream_count := 0;
  stream_flit := 0;
  open := false;
  undefine open_place;
  undefine owed;
  owed_count := 0;
  in_reset := true;
  resets := resets + 1;
  link_reset_pending := true;
end;

rule "core reset released"
  in_reset & (FAULT = STALE_CREDITS_KEPT | !link_reset_pending)
==>
begin
  in_reset := false;
end;

-- LINK PARTNER

rule "partner takes the link reset"
  link_reset_pending
==>
begin
  for c: class_t do
    rx_valid[c] := false;
    header_held[c] := 0;
    data_held[c] := 0;
    rx_next[c] := first_after_reset[c];
  end;
  undefine rx_address;
  if FAULT != PARTNER_KEEPS_LIST then
    undefine rx_list;
    rx_list_count := 0;
    rx_beat_active := false;
    undefine rx_beat;
    undefine rx_quarter;
  endif;
  rx_slot := 0;
  if FAULT != STALE_CREDITS_KEPT then
    for c: class_t do
      header_returned[c] := 0;
      data_returned[c] := 0;
    end;
  endif;
  if FAULT = FULL_CREDITS_IN_RESET then
    for c: class_t do
      push_return(c, HEADER_LIMIT, DATA_LIMIT);
    end;
  else
    full_return_pending := true;
  endif;
  link_reset_pending := false;
end;

rule "partner returns its full credits"
  full_return_pending & !in_reset
==>
begin
  for c: class_t do
    push_return(c, HEADER_LIMIT, DATA_LIMIT);
  end;
  full_return_pending := false;
end;

ruleset c: class_t do
  rule "partner frees a header buffer"
    header_held[c] > 0
  ==>
  begin
    header_held[c] := header_held[c] - 1;
    push_return(c, 1, 0);
  end;

  rule "partner frees a data buffer"
    data_held[c] > 0
  ==>
  begin
    data_held[c] := data_held[c] - 1;
    push_return(c, 0, 1);
  end;
end;

-- PROPERTIES

rule "run ends and the next one starts"
  quiet()
==>
begin
  start();
end;

invariant "everything sent since the last reset arrives"
  quiet() -> forall c: class_t do rx_next[c] = injected[c] end;
