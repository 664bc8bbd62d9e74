// Grant stage: deficit round robin, group packing, stream position and admission.

module grant_arbiter
  import flit_packer_pkg::*;
#(
  parameter int GRANTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [QUEUES-1:0]      head_data,
  input  logic [QUEUES-1:0]      head_match,
  input  logic [QUEUES-1:0]      head_new,          // head arrived at an empty queue
  input  logic [QUEUES-1:0]      head_new_next,     // the same next cycle unless granted now
  input  logic [QUEUES-1:0][1:0] head_valid_next,   // head present next cycle, [1] if granted now
  input  logic [QUEUES-1:0][1:0] head_data_next,
  input  logic [QUEUES-1:0][1:0] header_left,       // header credit left next cycle, [1] if granted now
  input  logic [QUEUES-1:0][1:0] data_left,         // data credit left next cycle, [1] if a beat is granted now
  input  logic [QUEUES-1:0][3:0] config_weight,
  input  logic                   config_compress,
  input  logic                   pipe_advance,      // registered stall release from the assembler
  input  logic                   sector_accept,     // a sector leaves at the port in this cycle
  output logic [QUEUES-1:0]      marked_new,
  output logic [QUEUES-1:0]      arriving,          // marked new at the next edge
  output logic [QUEUES-1:0]      arriving_data,     // their heads carry data
  output logic [5:0]             drain_slots,       // committed slots and four for each gap of the next four cycles
  output logic [QUEUES-1:0]      granted,
  output logic [QUEUES-1:0]      granted_data,
  output logic                   beat_read_valid,
  output logic [2:0]             beat_read_class,
  output logic [GRANTS-1:0]      slot_valid,
  output logic [GRANTS-1:0][2:0] slot_queue,
  output logic [GRANTS-1:0]      slot_long,
  output logic [GRANTS-1:0][4:0] slot_place,
  output logic                   beat_valid,
  output logic [3:0][3:0]        beat_slot,
  output logic                   item_valid,
  output logic [1:0]             item_ring,
  output logic                   item_fresh,
  output logic [1:0]             item_complete,
  output logic [2:0]             event_headers,
  output logic [2:0]             event_short_headers,
  output logic [1:0]             event_beats
);

  localparam int PATTERNS = 1 << GRANTS;     // long and short patterns of a header-only group

  // STREAM POSITION AND ARBITER STATE

  logic [3:0]             position_sector;   // sector in the flit, 0 to 9
  logic [1:0]             position_slot;
  logic [1:0]             position_place;
  logic [1:0]             position_ring;     // sector count modulo the four ring sectors
  logic [4:0]             room;              // admission limit less the committed slots before the current sector
  logic [QUEUES-1:0]      rotation_mask;     // queues at or after the rotation start
  logic [QUEUES-1:0][QUEUES-1:0] ahead;      // ahead[q][j]: queue j comes before queue q
  logic [QUEUES-1:0][QUEUES-1:0] arrived_before;  // arrived_before[q][j]: queue j was marked new before queue q
  logic [QUEUES-1:0][3:0] deficit;
  logic [QUEUES-1:0]      has_deficit;
  logic [QUEUES-1:0]      borrowed;          // granted once ahead of the next reload
  logic [QUEUES-1:0]      present;           // head present with the credits it needs
  logic [QUEUES-1:0]      open;              // present, and new, with deficit left or not yet borrowed
  logic                   few_open;          // fewer than GRANTS queues open
  logic                   reload;
  logic                   pending_valid;     // a granted beat waits for the next cycle's item
  logic [2:0]             pending_class;
  logic [3:0]             pending_sector;
  logic [1:0]             pending_ring;
  logic [1:0]             pending_first;     // slot of the pending beat in its sector
  logic [1:0]             pending_sectors;   // sectors from the pending beat to the stream position

  // ELIGIBILITY

  logic [QUEUES-1:0] send_long;
  logic [QUEUES-1:0] eligible;

  assign send_long = ~(head_match & {QUEUES{config_compress}});
  assign eligible = (reload | few_open) ? present : open;

  // PRIORITY

  // New queues come first, then queues with deficit left, then the rest,
  // each tier in rotation order. The order is kept as a registered mask for
  // each queue of the queues before it, so that no queue is ever shifted into
  // scan order.
  function automatic logic [QUEUES-1:0][QUEUES-1:0] order(input logic [QUEUES-1:0] start_mask,
                                                          input logic [QUEUES-1:0] new_queue,
                                                          input logic [QUEUES-1:0] member);
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int other = 0; other < QUEUES; other++) begin
        logic       earlier;
        logic [1:0] tier;
        logic [1:0] other_tier;
        if (start_mask[queue]) begin
          earlier = start_mask[other] && other < queue;
        end else begin
          earlier = start_mask[other] || other < queue;
        end
        tier = new_queue[queue] ? 2'd0 : (member[queue] ? 2'd1 : 2'd2);
        other_tier = new_queue[other] ? 2'd0 : (member[other] ? 2'd1 : 2'd2);
        order[queue][other] = other != queue && (other_tier < tier || (other_tier == tier && earlier));
      end
    end
  endfunction

  // Count of set bits as a thermometer saturating at GRANTS, built as a
  // balanced tree so that each rank is a few gates deep.
  function automatic logic [GRANTS:1] count_at_least(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0][GRANTS:0] level;
    int width;
    for (int index = 0; index < QUEUES; index++) begin
      level[index] = {{GRANTS{1'b0}}, 1'b1} | ((GRANTS + 1)'(bits[index]) << 1);
    end
    width = QUEUES;
    while (width > 1) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        logic [GRANTS:0] merged;
        merged = '0;
        for (int left = 0; left <= GRANTS; left++) begin
          for (int right = 0; right <= GRANTS; right++) begin
            merged[left + right > GRANTS ? GRANTS : left + right] |= level[2 * pair][left] & level[2 * pair + 1][right];
          end
        end
        level[pair] = merged;
      end
      width = width / 2;
    end
    return level[0][GRANTS:1];
  endfunction

  // CANDIDATES

  logic [QUEUES-1:0][GRANTS:1]   rank_at_least;
  logic [GRANTS-1:0][QUEUES-1:0] pick;   // pick[k]: the eligible queue of rank k

  function automatic logic rank_is(input logic [GRANTS:1] at_least, input int k);
    if (k == 0) begin
      return ~at_least[1];
    end
    return at_least[k == 0 ? 1 : k] & ~at_least[k + 1];
  endfunction

  // New queues rank in the order in which they were marked. The registered
  // order keeps them in rotation order, and the pairs of new queues are
  // replaced here, from registers, beside the eligibility select.
  logic [QUEUES-1:0][QUEUES-1:0] ahead_used;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int other = 0; other < QUEUES; other++) begin
        ahead_used[queue][other] = (marked_new[queue] && marked_new[other]) ? arrived_before[queue][other] : ahead[queue][other];
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      rank_at_least[queue] = count_at_least(eligible & ahead_used[queue]);
      for (int k = 0; k < GRANTS; k++) begin
        pick[k][queue] = eligible[queue] & rank_is(rank_at_least[queue], k);
      end
    end
  end

  logic [GRANTS-1:0]      pick_valid;
  logic [GRANTS-1:0]      pick_new;        // the pick is a new queue
  logic [GRANTS-1:0]      pick_old;
  logic [GRANTS-1:0]      pick_data;
  logic [GRANTS-1:0]      pick_long;
  logic [GRANTS-1:0][2:0] pick_queue;

  always_comb begin
    for (int k = 0; k < GRANTS; k++) begin
      pick_valid[k] = |pick[k];
      pick_new[k]   = |(pick[k] & marked_new);
      pick_old[k]   = |(pick[k] & ~marked_new);
      pick_data[k]  = |(pick[k] & head_data);
      pick_long[k]  = |(pick[k] & send_long);
      pick_queue[k] = 3'd0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        pick_queue[k] |= pick[k][queue] ? 3'(queue) : 3'd0;
      end
    end
  end

  // POSITION TABLES

  logic        last_sector;          // window starts at flit sector 9
  logic [3:0]  window_start;         // window place of the position, slot and place
  logic [2:0]  room_current;         // free places in the current slot
  logic [2:0]  room_next;            // places of the next slot
  logic        skip_valid;           // flit slot 39 lies in the window, registered with the sector
  logic [3:0]  skip_slot;            // its window slot
  logic [1:0][3:0]      first_data;  // first data slot, headers in the current or next slot
  logic [1:0][2:1][3:0] data_end;    // slot after the last beat
  logic [1:0][3:0]      second_beat; // first slot of the second beat

  assign last_sector = position_sector == 4'd9;
  assign window_start = {position_slot, position_place};
  assign room_current = (last_sector && position_slot == 2'd3) ? 3'd3 - 3'(position_place) : 3'd4 - 3'(position_place);
  assign room_next = (last_sector && position_slot[1]) ? 3'd3 : 3'd4;

  // Data slots skip flit slots 39 and 0, which sit at the skip slot and the one after
  function automatic logic [3:0] data_slot(input logic [3:0] first, input logic [3:0] index,
                                           input logic skip, input logic [3:0] skip_at);
    logic [4:0] slot;
    slot = 5'(first) + 5'(index);
    if (skip && first <= skip_at && slot >= 5'(skip_at)) begin
      slot = slot + 5'd2;
    end
    return 4'(slot);
  endfunction

  always_comb begin
    for (int next = 0; next < 2; next++) begin
      logic [3:0] header_slot;
      header_slot = 4'(position_slot) + 4'(next);
      first_data[next] = header_slot + 4'd1;
      if (skip_valid && (first_data[next] == skip_slot || first_data[next] == skip_slot + 4'd1)) begin
        first_data[next] = skip_slot + 4'd2;
      end
      data_end[next][1] = data_slot(first_data[next], 4'd3, skip_valid, skip_slot) + 4'd1;
      data_end[next][2] = data_slot(first_data[next], 4'd7, skip_valid, skip_slot) + 4'd1;
      second_beat[next] = data_slot(first_data[next], 4'd4, skip_valid, skip_slot);
    end
  end

  // OUTPUT GAPS

  // A sector completed by a grant reaches the outputs four advancing cycles
  // later. The sectors completed by the last three grants are still on their
  // way, and the other complete ones can leave now, one a cycle. The gaps are
  // the cycles of the next four in which none is ready, and the late gaps
  // those of them before the last complete one has left. Both are registered
  // for the next cycle from each outcome of this cycle's grant and accept, to
  // keep them off the grant loop.
  logic [2:0][2:0] completed_recent;   // [0] by the last grant
  logic [2:0]      complete_sectors;
  logic [1:0]      late_cycles;
  logic [2:0]      output_gaps;
  logic [4:0]      room_late;          // room for groups with a queue that is not new

  assign complete_sectors = 3'((6'(ADMISSION_LIMIT) - 6'(room)) >> 2);

  function automatic logic [4:0] count_gaps(input logic [3:0] ready, input logic [2:0] first,
                                            input logic [2:0] second, input logic third);
    logic [3:0] left;
    logic [2:0] gaps;
    logic [1:0] late;
    left = ready;
    gaps = 3'd0;
    late = 2'd0;
    for (int step = 0; step < 4; step++) begin
      logic coming;
      coming = (step < 1 && first != 3'd0) || (step < 2 && second != 3'd0) || (step < 3 && third);
      if (left == 4'd0) begin
        gaps = gaps + 3'd1;
        late = late + 2'(coming);
      end
      left = (left == 4'd0) ? 4'd0 : left - 4'd1;
      if (step == 0) left = left + 4'(first);
      if (step == 1) left = left + 4'(second);
      if (step == 2) left = left + 4'(third);
    end
    return {late, gaps};
  endfunction

  logic [1:0][1:0][4:0] gaps_for;      // [sector accepted][sectors completed by the grant]

  always_comb begin
    for (int accepted = 0; accepted < 2; accepted++) begin
      for (int completed = 0; completed < 2; completed++) begin
        if (pipe_advance) begin
          gaps_for[accepted][completed] = count_gaps(4'(complete_sectors) - 4'(accepted) - 4'(completed_recent[0]) - 4'(completed_recent[1]),
                                                     completed_recent[1], completed_recent[0], 1'(completed));
        end else begin
          gaps_for[accepted][completed] = count_gaps(4'(complete_sectors) - 4'(accepted) - 4'(completed_recent[0])
                                                     - 4'(completed_recent[1]) - 4'(completed_recent[2]),
                                                     completed_recent[2], completed_recent[1], completed_recent[0] != 3'd0);
        end
      end
    end
  end

  // A group with a queue that is not new must leave the committed slots
  // draining within the limit, gaps included. Its own sectors leave four
  // cycles after the grant at the earliest, and while the count is below
  // four sectors it may close its sector, which costs up to two more slots.
  always_comb begin
    logic [4:0] penalty;
    penalty = {1'b0, late_cycles, 2'b00} + ((complete_sectors < 3'd4) ? 5'd2 : 5'd0);
    if (4'(complete_sectors) + 4'(late_cycles) < 4'd4) begin
      room_late = 5'(ADMISSION_LIMIT - 18);
    end else if (room >= penalty) begin
      room_late = room - penalty;
    end else begin
      room_late = 5'd0;
    end
  end

  // Admission: the group's slots on top of the count stay within the limit.
  // While a beat is pending, headers go only as far as the shifter reaches
  // behind that beat, and the group may take one beat.
  logic [1:0][GRANTS:1] fits_header;   // [1] for groups with a queue that is not new
  logic [1:0][2:1][4:1] fits_data;
  logic [1:0][4:0]      room_for;
  logic [5:0]           header_reach;

  assign room_for = {room_late, room};

  assign header_reach = pending_valid ? 6'd32 - {pending_sectors, 4'd0} : 6'd32;

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      for (int count = 1; count <= GRANTS; count++) begin
        // Every header is counted as long with a padding place, plus the two
        // link layer places where the window starts at flit sector 9
        fits_header[kind][count] = pipe_advance && ((6'(window_start) + 6'(3 * count + 5)) / 6'd4 <= 6'(room_for[kind]))
                                 && (6'(window_start) + 6'(3 * count) + (last_sector ? 6'd2 : 6'd0) <= header_reach);
      end
      for (int beats = 1; beats <= 2; beats++) begin
        for (int places = 1; places <= 4; places++) begin
          logic current_fits;
          logic next_fits;
          current_fits = (3'(places) <= room_current) && (5'(data_end[0][beats]) <= room_for[kind])
                       && ({2'b00, position_slot, 2'b00} + 6'd4 <= header_reach);
          next_fits = (3'(places) <= room_next) && (5'(data_end[1][beats]) <= room_for[kind])
                    && ({2'b00, position_slot, 2'b00} + 6'd8 <= header_reach);
          fits_data[kind][beats][places] = pipe_advance && (beats == 1 || !pending_valid) && (current_fits || next_fits);
        end
      end
    end
  end

  // GROUP

  // The group is the longest run of picks, in rank order, that fits. A pick
  // that does not fit ends the group, so the shape of the group after each
  // rank is known before the ranks are known to fit. Beats and long headers
  // up to each rank are counted as thermometers.
  logic [GRANTS-1:0][2:0]      beats_upto;
  logic [GRANTS-1:0]           next_upto;      // data group headers start the next slot
  logic [GRANTS-1:0]           fit;
  logic [GRANTS:0]             group_size;     // one-hot header count
  logic [GRANTS-1:0]           granted_rank;

  always_comb begin
    logic [GRANTS:0] beats;
    logic [GRANTS:0] longs;
    beats = {{GRANTS{1'b0}}, 1'b1};
    longs = {{GRANTS{1'b0}}, 1'b1};
    for (int k = 0; k < GRANTS; k++) begin
      logic [4:1] places_within;   // places up to this rank at most 1 to 4
      beats = pick_data[k] ? {beats[GRANTS-1:0], 1'b1} : beats;
      longs = pick_long[k] ? {longs[GRANTS-1:0], 1'b1} : longs;
      beats_upto[k] = beats[2] ? 3'd2 : (beats[1] ? 3'd1 : 3'd0);
      for (int places = 1; places <= 4; places++) begin
        if (places < k + 1) begin
          places_within[places] = 1'b0;
        end else if (places - k - 1 >= GRANTS) begin
          places_within[places] = 1'b1;
        end else begin
          places_within[places] = ~longs[places - k];
        end
      end
      next_upto[k] = 1'b1;
      for (int places = 1; places <= 4; places++) begin
        if (3'(places) == room_current) begin
          next_upto[k] = ~places_within[places];
        end
      end
      if (!beats[1]) begin
        fit[k] = (pick_new[k] & fits_header[0][k + 1]) | (pick_old[k] & fits_header[1][k + 1]);
      end else if (!beats[3]) begin
        fit[k] = (pick_new[k] & |(places_within & fits_data[0][beats[2] ? 2 : 1]))
               | (pick_old[k] & |(places_within & fits_data[1][beats[2] ? 2 : 1]));
      end else begin
        fit[k] = 1'b0;
      end
    end
  end

  always_comb begin
    logic run;
    run = 1'b1;
    group_size = '0;
    for (int k = 0; k < GRANTS; k++) begin
      group_size[k] = run & ~fit[k];
      run = run & fit[k];
      granted_rank[k] = run;
    end
    group_size[GRANTS] = run;
  end

  always_comb begin
    granted = '0;
    for (int k = 0; k < GRANTS; k++) begin
      granted |= pick[k] & {QUEUES{granted_rank[k]}};
    end
  end

  assign granted_data = granted & head_data;

  // Group shape
  logic       any_chosen;
  logic [2:0] group_beats;
  logic       group_data;
  logic       group_next;
  logic [2:0] group_count;

  always_comb begin
    group_beats = 3'd0;
    group_next = 1'b0;
    group_count = 3'd0;
    for (int k = 0; k < GRANTS; k++) begin
      if (group_size[k + 1]) begin
        group_beats = beats_upto[k];
        group_next = next_upto[k];
        group_count = 3'(k + 1);
      end
    end
  end

  assign any_chosen = ~group_size[0];
  assign group_data = group_beats != 3'd0;

  // Beat classes of the group, in grant order
  logic [2:0] first_data_queue;
  logic [2:0] second_data_queue;

  always_comb begin
    logic [1:0] seen;
    seen = 2'd0;
    first_data_queue = 3'd0;
    second_data_queue = 3'd0;
    for (int k = 0; k < GRANTS; k++) begin
      if (pick_data[k] && seen == 2'd0) begin
        first_data_queue = pick_queue[k];
      end
      if (pick_data[k] && seen == 2'd1) begin
        second_data_queue = pick_queue[k];
      end
      seen = seen + 2'(pick_data[k] && seen != 2'd2);
    end
  end

  // END OPTIONS

  // Every possible end of the group is worked out from the registers, and the
  // group shape only selects one. A partial sector is closed when the sectors
  // ahead of it, with four slots for each late gap, come to at most
  // CLOSE_AHEAD_LIMIT slots and the group leaves no beat pending, so that it
  // reaches the outputs just as the last sector ahead of it leaves.
  logic [4:0] ahead_ok;
  logic [4:0] flit_start;            // the sector that many ahead starts a flit
  logic [4:0][3:0] sector_ahead;
  logic [4:0] skip_valid_ahead;
  logic [4:0][3:0] skip_slot_ahead;

  always_comb begin
    for (int sectors = 0; sectors < 5; sectors++) begin
      logic [4:0] sum;
      sum = 5'(position_sector) + 5'(sectors);
      sector_ahead[sectors] = (sum >= 5'(FLIT_SECTORS)) ? 4'(sum - 5'(FLIT_SECTORS)) : 4'(sum);
      flit_start[sectors] = sector_ahead[sectors] == 4'd0;
      skip_valid_ahead[sectors] = sector_ahead[sectors] >= 4'd7;
      skip_slot_ahead[sectors] = 4'((4'd9 - sector_ahead[sectors]) * 4'd4 + 4'd3);
      ahead_ok[sectors] = 6'(room) >= 6'(ADMISSION_LIMIT - CLOSE_AHEAD_LIMIT + 4 * sectors) + {2'b00, late_cycles, 2'b00};
    end
  end

  // One end: window place reached after the group and any close
  typedef struct packed {
    logic       close;
    logic [5:0] place;
  } end_option_t;

  localparam int OPTION_BITS = 7;

  function automatic end_option_t end_option(input logic [5:0] reached, input logic may_close,
                                             input logic [4:0] starts, input logic [4:0] room_ahead);
    end_option_t option;
    logic [1:0] advance;
    logic       empty;
    advance = reached[5:4];
    empty = (reached[3:0] == 4'd0) || (reached[3:0] == 4'd1 && starts[3'(advance)]);
    option.close = may_close & ~empty & room_ahead[3'(advance)];
    if (option.close) begin
      option.place = {advance + 2'd1, 3'b000, starts[3'(advance) + 3'd1]};
    end else if (reached[3:0] == 4'd0 && starts[3'(advance)]) begin
      option.place = reached + 6'd1;
    end else begin
      option.place = reached;
    end
    return option;
  endfunction

  // Header-only cursors for every pattern, bit k set for a long k-th header.
  // Place 15 is the CRC field and 16 the flit header field when the window
  // starts at sector 9.
  function automatic logic [5:0] header_step(input logic [5:0] place, input logic long_form, input logic last);
    if (long_form) begin
      if (last && (place == 6'd14 || place == 6'd15)) begin
        return 6'd19;
      end else if (place[1:0] == 2'd3) begin
        return place + 6'd3;
      end
      return place + 6'd2;
    end
    if (last && place == 6'd15) begin
      return 6'd18;
    end
    return place + 6'd1;
  endfunction

  logic [GRANTS:0][PATTERNS-1:0][5:0]  cursor;
  logic [GRANTS:1][PATTERNS-1:0]       header_close;
  logic [GRANTS:1][PATTERNS-1:0][5:0]  header_place;

  always_comb begin
    cursor = '0;
    header_close = '0;
    header_place = '0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      cursor[0][pattern] = 6'(window_start);
    end
    for (int count = 1; count <= GRANTS; count++) begin
      for (int pattern = 0; pattern < (1 << count); pattern++) begin
        logic [5:0]  reached;
        end_option_t option;
        cursor[count][pattern] = header_step(cursor[count - 1][pattern % (1 << (count - 1))],
                                             1'((pattern >> (count - 1)) & 1), last_sector);
        reached = cursor[count][pattern];
        // A cursor on the CRC field moves past the flit header field
        if ((last_sector && reached == 6'd15) || (position_sector == 4'd8 && reached == 6'd31)) begin
          reached = reached + 6'd2;
        end
        option = end_option(reached, 1'b1, flit_start, ahead_ok);
        header_close[count][pattern] = option.close;
        header_place[count][pattern] = option.place;
      end
    end
  end

  // Data ends, by next slot and beats. A group that leaves a beat pending
  // never closes its sector.
  end_option_t [1:0][2:1] data_option;
  end_option_t            idle_option;

  always_comb begin
    for (int next = 0; next < 2; next++) begin
      data_option[next][1] = end_option({data_end[next][1], 2'b00}, ~pending_valid, flit_start, ahead_ok);
      data_option[next][2] = end_option({data_end[next][2], 2'b00}, 1'b0, flit_start, ahead_ok);
    end
    idle_option = end_option(6'(window_start), 1'b1, flit_start, ahead_ok);
  end

  // Selection: the option of each group size follows the picks, and the group size picks one
  end_option_t [GRANTS-1:0] size_option;
  end_option_t              chosen;

  always_comb begin
    for (int k = 0; k < GRANTS; k++) begin
      logic [GRANTS-1:0] pattern;
      pattern = pick_long & GRANTS'((1 << (k + 1)) - 1);
      if (beats_upto[k] == 3'd0) begin
        size_option[k].close = header_close[k + 1][pattern];
        size_option[k].place = header_place[k + 1][pattern];
      end else begin
        size_option[k] = data_option[next_upto[k]][beats_upto[k] == 3'd1 ? 1 : 2];
      end
    end
    chosen = {OPTION_BITS{group_size[0]}} & idle_option;
    for (int k = 0; k < GRANTS; k++) begin
      chosen |= {OPTION_BITS{group_size[k + 1]}} & size_option[k];
    end
  end

  // PENDING BEAT

  // A two-beat group leaves its second beat for the next cycle, and a group
  // granted while a beat is pending leaves its only beat. Its place is worked
  // out for both header slots, and the group only selects one.
  logic                  pending_next;
  logic [2:0]            pending_class_next;
  logic [1:0][3:0]       left_slot;
  logic [1:0][1:0]       left_sectors;       // sectors from the beat left to the group end
  logic [3:0]            pending_slot_next;
  logic [1:0]            pending_sectors_next;

  always_comb begin
    for (int next = 0; next < 2; next++) begin
      if (pending_valid) begin
        left_slot[next]    = first_data[next];
        left_sectors[next] = data_end[next][1][3:2] - first_data[next][3:2];
      end else begin
        left_slot[next]    = second_beat[next];
        left_sectors[next] = data_end[next][2][3:2] - second_beat[next][3:2];
      end
    end
  end

  assign pending_next = pending_valid ? group_data : group_beats == 3'd2;
  assign pending_class_next = pending_valid ? first_data_queue : second_data_queue;
  assign pending_slot_next = left_slot[group_next];
  assign pending_sectors_next = left_sectors[group_next];

  // NEXT ELIGIBILITY

  // Both outcomes of each queue's grant are prepared from registers, and the
  // grant only selects between them. A queue with no deficit left may still
  // join a group behind the round's members, once, and that grant is repaid
  // at the next reload. While fewer than GRANTS queues are open, every present
  // queue takes part, or a heavy queue with deficit left would be granted
  // alone until its deficit ran out.
  logic [QUEUES-1:0]      present_next;
  logic [QUEUES-1:0]      present_kept;
  logic [QUEUES-1:0]      new_next;
  logic [QUEUES-1:0]      has_deficit_next;
  logic [QUEUES-1:0]      borrowed_next;
  logic [QUEUES-1:0]      open_next;
  logic [QUEUES-1:0][3:0] deficit_next;

  // A queue is marked new when its header arrives while it is empty and its
  // class holds the credits that header needs. The mark lasts until the
  // grant, and a queue that loses those credits first loses it for good.
  assign arriving = head_new_next & ~head_new & present_kept;
  assign new_next = ~granted & present_kept & (marked_new | arriving);

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      arriving_data[queue] = head_data_next[queue][0];
    end
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic       present_granted;
      logic [3:0] refill;
      logic       kept_borrow;
      logic       spend;
      present_granted = head_valid_next[queue][1] & header_left[queue][1]
                      & (~head_data_next[queue][1] | data_left[queue][head_data[queue]]);
      present_kept[queue] = head_valid_next[queue][0] & header_left[queue][0]
                          & (~head_data_next[queue][0] | data_left[queue][0]);
      present_next[queue] = granted[queue] ? present_granted : present_kept[queue];

      // A new queue's first grant leaves its deficit as it was
      refill = reload ? config_weight[queue] - 4'(borrowed[queue]) : deficit[queue];
      kept_borrow = ~reload & borrowed[queue];
      spend = granted[queue] & ~marked_new[queue];
      if (!pipe_advance) begin
        deficit_next[queue] = deficit[queue];
        has_deficit_next[queue] = has_deficit[queue];
        borrowed_next[queue] = borrowed[queue];
      end else begin
        deficit_next[queue] = (spend && refill != 4'd0) ? refill - 4'd1 : refill;
        has_deficit_next[queue] = spend ? refill > 4'd1 : refill != 4'd0;
        borrowed_next[queue] = kept_borrow | (spend & (refill == 4'd0));
      end
    end
  end

  assign open_next = present_next & (has_deficit_next | new_next | ~borrowed_next);

  // Arrival order of new queues. A queue marked now comes after every queue
  // already marked, and two marked together rank by queue number.
  logic [QUEUES-1:0][QUEUES-1:0] arrived_before_next;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int other = 0; other < QUEUES; other++) begin
        if (arriving[queue]) begin
          arrived_before_next[queue][other] = marked_new[other] | (arriving[other] & other < queue);
        end else if (arriving[other]) begin
          arrived_before_next[queue][other] = 1'b0;
        end else begin
          arrived_before_next[queue][other] = arrived_before[queue][other];
        end
      end
    end
  end

  // STATE UPDATE

  logic [GRANTS-1:0][QUEUES-1:0] rotation_after;   // rotation mask after the rank-k pick

  always_comb begin
    for (int k = 0; k < GRANTS; k++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        rotation_after[k][queue] = |(pick[k] & QUEUES'((1 << queue) - 1));
      end
    end
  end

  logic [1:0] advance;
  logic [QUEUES-1:0] rotation_next;

  assign advance = chosen.place[5:4];

  // Sectors completed by the last three grants, and the gaps of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_recent <= '0;
      late_cycles      <= 2'd0;
      output_gaps      <= 3'd4;
    end else begin
      if (pipe_advance) begin
        completed_recent <= {completed_recent[1:0], 3'(advance)};
      end
      {late_cycles, output_gaps} <= gaps_for[sector_accept][pipe_advance && advance != 2'd0];
    end
  end

  always_comb begin
    rotation_next = rotation_mask;
    for (int k = 0; k < GRANTS; k++) begin
      if (group_size[k + 1]) begin
        rotation_next = rotation_after[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_sector <= 4'd0;
      skip_valid      <= 1'b0;
      skip_slot       <= 4'd0;
      position_slot   <= 2'd0;
      position_place  <= 2'd1;
      position_ring   <= 2'd0;
      room            <= 5'(ADMISSION_LIMIT);
      rotation_mask   <= '1;
      ahead           <= order('1, '0, '0);
      arrived_before  <= '0;
      marked_new      <= '0;
      deficit         <= '0;
      has_deficit     <= '0;
      present         <= '0;
      open            <= '0;
      few_open        <= 1'b1;
      borrowed        <= '0;
      reload          <= 1'b1;
      pending_valid   <= 1'b0;
    end else begin
      room <= room - (pipe_advance ? {1'b0, advance, 2'b00} : 5'd0) + (sector_accept ? 5'd4 : 5'd0);
      present        <= present_next;
      open           <= open_next;
      few_open       <= $countones(open_next) < GRANTS;
      deficit        <= deficit_next;
      has_deficit    <= has_deficit_next;
      borrowed       <= borrowed_next;
      reload         <= ~|(present_next & has_deficit_next & ~new_next);
      marked_new     <= new_next;
      arrived_before <= arrived_before_next;
      ahead          <= order(pipe_advance ? rotation_next : rotation_mask, new_next, has_deficit_next);
      if (pipe_advance) begin
        position_sector <= sector_ahead[3'(advance)];
        skip_valid      <= skip_valid_ahead[3'(advance)];
        skip_slot       <= skip_slot_ahead[3'(advance)];
        position_slot   <= chosen.place[3:2];
        position_place  <= chosen.place[1:0];
        position_ring   <= position_ring + advance;
        pending_valid   <= pending_next;
        rotation_mask   <= rotation_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance && pending_next) begin
      pending_class   <= pending_class_next;
      pending_sector  <= sector_ahead[3'(pending_slot_next[3:2])];
      pending_ring    <= position_ring + pending_slot_next[3:2];
      pending_first   <= pending_slot_next[1:0];
      pending_sectors <= pending_sectors_next;
    end
  end

  // Slots committed and not yet accepted, with the gaps, read by ingress for its
  // header gate. The sum is made here from registers, so that ingress adds one term.
  assign drain_slots = 6'(ADMISSION_LIMIT) - 6'(room) + 6'(position_slot) + 6'(position_place != 2'd0) + {1'b0, output_gaps, 2'b00};


  // ITEM REGISTER FOR R

  logic                   item_group;
  logic [2:0]             item_count;
  logic [GRANTS-1:0][2:0] item_queue;
  logic [GRANTS-1:0]      item_long;
  logic [1:0]             item_beats;
  logic                   item_data_group;
  logic                   item_next;
  logic [3:0]             item_window_start;
  logic                   item_header_last;    // the group's headers start in flit sector 9
  logic                   item_header_shift;   // headers sit one sector after the item base
  logic [3:0]             item_sector;
  logic                   item_beat;
  logic [2:0]             item_beat_class;
  logic [3:0]             item_beat_first;

  logic [1:0] beat_left_offset;                // sector of the beat left pending

  assign beat_left_offset = pending_slot_next[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_group <= 1'b0;
      item_beat  <= 1'b0;
    end else if (pipe_advance) begin
      item_valid <= pending_valid | any_chosen | chosen.close;
      item_group <= any_chosen;
      item_beat  <= pending_valid | group_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      item_count        <= group_count;
      item_queue        <= pick_queue;
      item_long         <= pick_long;
      item_beats        <= 2'(group_beats);
      item_data_group   <= group_data;
      item_next         <= group_next;
      item_window_start <= window_start;
      item_header_last  <= last_sector;
      item_header_shift <= pending_valid & (pending_sectors == 2'd1);
      if (pending_valid) begin
        item_sector     <= pending_sector;
        item_ring       <= pending_ring;
        item_fresh      <= 1'b0;
        item_complete   <= pending_sectors + (pending_next ? beat_left_offset : advance);
        item_beat_class <= pending_class;
        item_beat_first <= {2'b00, pending_first};
      end else begin
        item_sector     <= position_sector;
        item_ring       <= position_ring;
        item_fresh      <= window_start == 4'd0 || (window_start == 4'd1 && position_sector == 4'd0);
        item_complete   <= pending_next ? beat_left_offset : advance;
        item_beat_class <= first_data_queue;
        item_beat_first <= first_data[group_next];
      end
    end
  end

  assign beat_read_valid = item_beat & pipe_advance;
  assign beat_read_class = item_beat_class;

  // R STAGE: HEADER PLACES

  logic [4:0] data_start;

  assign data_start = item_next ? 5'({item_window_start[3:2], 2'b00}) + 5'd4 + ((item_header_last && item_window_start[3:2] == 2'd3) ? 5'd1 : 5'd0)
                                : 5'(item_window_start);

  always_comb begin
    logic [4:0] cursor_at;
    logic [4:0] places;
    cursor_at = 5'(item_window_start);
    places = 5'd0;
    for (int grant = 0; grant < GRANTS; grant++) begin
      logic [4:0] place;
      place = cursor_at;
      if (item_data_group) begin
        place = data_start + places;
      end else if (item_long[grant]) begin
        if (item_header_last && (place == 5'd14 || place == 5'd15)) begin
          place = 5'd17;
        end else if (place[1:0] == 2'd3) begin
          place = place + 5'd1;
        end
      end else if (item_header_last && place == 5'd15) begin
        place = 5'd17;
      end
      cursor_at = place + (item_long[grant] ? 5'd2 : 5'd1);
      places = places + (item_long[grant] ? 5'd2 : 5'd1);
      slot_valid[grant] = item_group && 3'(grant) < item_count;
      slot_queue[grant] = item_queue[grant];
      slot_long[grant]  = item_long[grant];
      slot_place[grant] = place + {item_header_shift, 4'd0};
    end
  end

  // R STAGE: BEAT SLOTS

  logic       item_skip_valid;
  logic [3:0] item_skip_slot;

  assign item_skip_valid = item_sector >= 4'd7;
  assign item_skip_slot = 4'((4'd9 - item_sector) * 4'd4 + 4'd3);
  assign beat_valid = item_beat;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      beat_slot[quarter] = data_slot(item_beat_first, 4'(quarter), item_skip_valid, item_skip_slot);
    end
  end

  // EVENTS

  logic [2:0] item_shorts;

  always_comb begin
    item_shorts = 3'd0;
    for (int grant = 0; grant < GRANTS; grant++) begin
      item_shorts = item_shorts + 3'(slot_valid[grant] && !item_long[grant]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_headers       <= 3'd0;
      event_short_headers <= 3'd0;
      event_beats         <= 2'd0;
    end else begin
      event_headers       <= 3'd0;
      event_short_headers <= 3'd0;
      event_beats         <= 2'd0;
      if (pipe_advance && item_valid && item_group) begin
        event_headers       <= item_count;
        event_short_headers <= item_shorts;
        event_beats         <= item_beats;
      end
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (6'(position_slot) + 6'(position_place != 2'd0) <= 6'(room));
      assert (!(sector_accept && room > 5'(ADMISSION_LIMIT - 4)));
      assert (!(pipe_advance && pending_valid && group_beats > 3'd1));
    end
  end

endmodule
