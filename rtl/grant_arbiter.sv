// Grant stage: deficit round robin, group packing, stream position and admission.

module grant_arbiter
  import flit_packer_pkg::*;
#(
  parameter int GRANTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [QUEUES-1:0]      head_valid,
  input  logic [QUEUES-1:0]      head_data,
  input  logic [QUEUES-1:0]      head_match,
  input  logic [QUEUES-1:0]      head_new,
  input  logic [QUEUES-1:0]      header_available,
  input  logic [QUEUES-1:0]      data_available,
  input  logic [QUEUES-1:0][3:0] config_weight,
  input  logic                   config_compress,
  input  logic                   pipe_advance,      // registered stall release from the assembler
  input  logic                   sector_accept,     // a sector leaves at the port in this cycle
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

  // Scan positions: the first new queue, then every queue in rotation order
  localparam int POSITIONS = QUEUES + 1;
  localparam int CURSORS = 32;                 // window places a header-only group can reach

  // STREAM POSITION AND ARBITER STATE

  logic [3:0]              position_sector;    // sector in the flit, 0 to 9
  logic [1:0]              position_slot;
  logic [1:0]              position_place;
  logic [1:0]              position_ring;      // sector count modulo the four ring sectors
  logic [4:0]              base;               // committed slots in sectors before the current one
  logic [2:0]              rotation;           // queue after the last one granted
  logic [QUEUES-1:0][3:0]  deficit;
  logic                    beat2_pending;
  logic [2:0]              beat2_class;
  logic [3:0]              beat2_sector;
  logic [1:0]              beat2_ring;
  logic [1:0]              beat2_first;        // slot of the second beat in its sector
  logic [1:0]              beat2_sectors;      // sectors from the second beat to the group end

  // ELIGIBILITY

  logic [QUEUES-1:0] credit_ok;
  logic [QUEUES-1:0] present;
  logic [QUEUES-1:0] has_deficit;
  logic [QUEUES-1:0] send_long;
  logic [QUEUES-1:0] round_member;      // deficit left, new, or a reload in this cycle
  logic              reload;
  logic              grant_open;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      credit_ok[queue]   = header_available[queue] & (~head_data[queue] | data_available[queue]);
      present[queue]     = head_valid[queue] & credit_ok[queue];
      has_deficit[queue] = deficit[queue] != 4'd0;
      send_long[queue]   = ~(head_match[queue] & config_compress);
    end
  end

  assign reload = ~|(present & has_deficit);
  assign grant_open = pipe_advance;
  assign round_member = has_deficit | head_new | {QUEUES{reload}};

  // FIRST NEW QUEUE

  // Found from registers alone, in rotation order from the rotation start
  logic [QUEUES-1:0] waiting_new;
  logic [QUEUES-1:0] upper_new;
  logic [QUEUES-1:0] newcomer;          // one-hot
  logic [2:0]        newcomer_queue;

  function automatic logic [QUEUES-1:0] lowest(input logic [QUEUES-1:0] bits);
    return bits & (~bits + QUEUES'(1));
  endfunction

  always_comb begin
    waiting_new = head_valid & head_new;
    for (int queue = 0; queue < QUEUES; queue++) begin
      upper_new[queue] = waiting_new[queue] & (3'(queue) >= rotation);
    end
    newcomer = (upper_new != '0) ? lowest(upper_new) : lowest(waiting_new);
    newcomer_queue = 3'd0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      newcomer_queue |= newcomer[queue] ? 3'(queue) : 3'd0;
    end
  end

  // CANDIDATES IN SCAN ORDER

  logic [POSITIONS-1:0] candidate_valid;
  logic [POSITIONS-1:0] candidate_long;
  logic [POSITIONS-1:0] candidate_data;

  always_comb begin
    candidate_valid[0] = grant_open & |(newcomer & present);
    candidate_long[0]  = |(newcomer & send_long);
    candidate_data[0]  = |(newcomer & head_data);
    for (int position = 0; position < QUEUES; position++) begin
      logic [2:0] queue;
      logic       open;
      queue = rotation + 3'(position);
      open = grant_open & present[queue] & ~newcomer[queue];
      candidate_valid[1 + position] = open & round_member[queue];
      candidate_long[1 + position]  = send_long[queue];
      candidate_data[1 + position]  = head_data[queue];
    end
  end

  // POSITION TABLES

  logic        last_sector;          // window starts at flit sector 9
  logic [3:0]  window_start;         // window place of the position, slot and place
  logic [2:0]  room_current;         // free places in the current slot
  logic [2:0]  room_next;            // places of the next slot
  logic        skip_valid;           // flit slot 39 lies in the window
  logic [3:0]  skip_slot;            // its window slot
  logic [1:0][3:0]      first_data;  // first data slot, headers in the current or next slot
  logic [1:0][2:1][3:0] data_end;    // slot after the last beat
  logic [1:0][3:0]      second_beat; // first slot of the second beat

  assign last_sector = position_sector == 4'd9;
  assign window_start = {position_slot, position_place};
  assign room_current = (last_sector && position_slot == 2'd3) ? 3'd3 - 3'(position_place) : 3'd4 - 3'(position_place);
  assign room_next = (last_sector && position_slot[1]) ? 3'd3 : 3'd4;
  assign skip_valid = position_sector >= 4'd7;
  assign skip_slot = 4'((4'd9 - position_sector) * 4'd4 + 4'd3);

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

  // Admission: the group's slots on top of the count stay within the limit.
  // While the second beat is read, only headers go, and only as far as the
  // shifter reaches behind that beat.
  logic [GRANTS:1] fits_header;
  logic [2:1][4:1] fits_data;
  logic [5:0]      header_reach;

  assign header_reach = beat2_pending ? 6'd32 - {beat2_sectors, 4'd0} : 6'd32;

  always_comb begin
    for (int count = 1; count <= GRANTS; count++) begin
      // Every header is counted as long with a padding place, plus the two link layer places
      fits_header[count] = (6'(base) + 6'((5'(window_start) + 5'(3 * count + 2) + 5'd3) / 5'd4) <= 6'(ADMISSION_LIMIT))
                         && (6'(window_start) + 6'(3 * count + 2) <= header_reach);
    end
    for (int beats = 1; beats <= 2; beats++) begin
      for (int places = 1; places <= 4; places++) begin
        fits_data[beats][places] = ~beat2_pending
                                 & (((3'(places) <= room_current) && (6'(base) + 6'(data_end[0][beats]) <= 6'(ADMISSION_LIMIT)))
                                  | ((3'(places) <= room_next) && (6'(base) + 6'(data_end[1][beats]) <= 6'(ADMISSION_LIMIT))));
      end
    end
  end

  // GROUP SCAN

  // One-hot state over (headers, beats, places). Each candidate only moves the
  // state bit, so the chain costs one AND-OR level a candidate. A move adds
  // one header, the candidate's beat and its places, five meaning too many
  // for a data group.
  logic [POSITIONS:0][GRANTS:0][2:0][5:0]             scan_state;
  logic [POSITIONS-1:0][GRANTS:0][2:0][5:0][1:0][1:0] scan_take;   // by data and long
  logic [POSITIONS-1:0]                               scan_chosen;

  assign scan_state[0] = {{((GRANTS + 1) * 18 - 1){1'b0}}, 1'b1};   // nothing taken yet

  for (genvar position = 0; position < POSITIONS; position++) begin : gen_scan
    for (genvar count = 0; count <= GRANTS; count++) begin : gen_count
      for (genvar beats = 0; beats <= 2; beats++) begin : gen_beats
        for (genvar places = 0; places <= 5; places++) begin : gen_places
          logic [1:0][1:0][5:0] arrive;

          // Moves out of this state
          for (genvar data = 0; data < 2; data++) begin : gen_data
            for (genvar long_form = 0; long_form < 2; long_form++) begin : gen_long
              localparam int PLACES_NEXT = (places + long_form + 1 > 5) ? 5 : places + long_form + 1;
              logic fits;
              if (count == GRANTS || beats + data > 2) begin : gen_full
                assign fits = 1'b0;
              end else if (beats + data == 0) begin : gen_header
                assign fits = fits_header[count + 1];
              end else if (PLACES_NEXT <= 4) begin : gen_with_data
                assign fits = fits_data[beats + data][PLACES_NEXT];
              end else begin : gen_wide
                assign fits = 1'b0;
              end
              assign scan_take[position][count][beats][places][data][long_form] =
                scan_state[position][count][beats][places] & candidate_valid[position]
                & (candidate_data[position] == 1'(data)) & (candidate_long[position] == 1'(long_form)) & fits;
            end
          end

          // Moves into this state
          for (genvar data = 0; data < 2; data++) begin : gen_arrive_data
            for (genvar long_form = 0; long_form < 2; long_form++) begin : gen_arrive_long
              for (genvar from = 0; from <= 5; from++) begin : gen_from
                localparam int REACHED = (from + long_form + 1 > 5) ? 5 : from + long_form + 1;
                if (count > 0 && beats >= data && REACHED == places) begin : gen_move
                  assign arrive[data][long_form][from] = scan_take[position][count - 1][beats - data][from][data][long_form];
                end else begin : gen_none
                  assign arrive[data][long_form][from] = 1'b0;
                end
              end
            end
          end

          assign scan_state[position + 1][count][beats][places] =
            (scan_state[position][count][beats][places] & ~|scan_take[position][count][beats][places]) | (|arrive);
        end
      end
    end

    assign scan_chosen[position] = |scan_take[position];
  end

  logic [POSITIONS-1:0]      chosen_position;
  logic [GRANTS:0][2:0][5:0] final_state;

  assign chosen_position = scan_chosen;
  assign final_state = scan_state[POSITIONS];

  // Group shape after the last candidate
  logic [2:0] group_beats;      // one-hot: no beat, one, two
  logic [5:0] group_places;     // one-hot place count, 5 meaning more than four
  logic       group_data;
  logic       group_next;       // data group headers start the next slot

  always_comb begin
    group_beats = '0;
    group_places = '0;
    for (int count = 0; count <= GRANTS; count++) begin
      for (int beats = 0; beats <= 2; beats++) begin
        for (int places = 0; places <= 5; places++) begin
          group_beats[beats] |= final_state[count][beats][places];
          group_places[places] |= final_state[count][beats][places];
        end
      end
    end
    group_data = ~group_beats[0];
    group_next = 1'b0;
    for (int places = 1; places <= 4; places++) begin
      group_next |= group_places[places] & (3'(places) > room_current);
    end
  end

  // HEADER-ONLY LAYOUT

  // Cursor over window places. Place 15 is the CRC field and 16 the flit
  // header field when the window starts at sector 9.
  logic [POSITIONS:0][CURSORS-1:0] cursor;
  logic [CURSORS-1:0]              cursor_end;

  always_comb begin
    cursor = '0;
    cursor[0][5'(window_start)] = 1'b1;
    for (int position = 0; position < POSITIONS; position++) begin
      logic [CURSORS-1:0] short_step;
      logic [CURSORS-1:0] long_step;
      short_step = '0;
      long_step = '0;
      for (int place = 0; place < CURSORS; place++) begin
        if (cursor[position][place]) begin
          if (last_sector && place == 15) begin
            short_step[18] = 1'b1;
          end else if (place + 1 < CURSORS) begin
            short_step[place + 1] = 1'b1;
          end
          if (last_sector && (place == 14 || place == 15)) begin
            long_step[19] = 1'b1;
          end else if (place % 4 == 3 && place + 3 < CURSORS) begin
            long_step[place + 3] = 1'b1;
          end else if (place % 4 != 3 && place + 2 < CURSORS) begin
            long_step[place + 2] = 1'b1;
          end
        end
      end
      if (scan_chosen[position]) begin
        cursor[position + 1] = candidate_long[position] ? long_step : short_step;
      end else begin
        cursor[position + 1] = cursor[position];
      end
    end
  end

  assign cursor_end = cursor[POSITIONS];

  // END OPTIONS

  // Every possible end of the group is worked out from the registers, and the
  // scan result only selects one. Closing applies when the partial sector has
  // at most CLOSE_AHEAD_LIMIT committed slots ahead of it.
  logic [3:0] ahead_ok;

  always_comb begin
    for (int sectors = 0; sectors < 4; sectors++) begin
      ahead_ok[sectors] = 6'(base) + 6'(4 * sectors) <= 6'(CLOSE_AHEAD_LIMIT);
    end
  end

  function automatic logic flit_start(input logic [3:0] sector, input int advance);
    return (sector == 4'(FLIT_SECTORS - advance)) || (advance == 0 && sector == 4'd0);
  endfunction

  // One end: window place reached after the group and any close
  typedef struct packed {
    logic       close;
    logic [5:0] place;
  } end_option_t;

  localparam int OPTION_BITS = 7;

  function automatic end_option_t end_option(input int reached, input logic may_close,
                                             input logic [3:0] sector, input logic [3:0] ahead);
    end_option_t option;
    int place;
    int advance;
    logic empty;
    place = reached;
    advance = place / 16;
    empty = (place % 16 == 0) || (place % 16 == 1 && flit_start(sector, advance));
    option.close = may_close & ~empty & ahead[advance];
    if (option.close) begin
      place = 16 * (advance + 1);
      if (flit_start(sector, advance + 1)) begin
        place = place + 1;
      end
    end else if (place % 16 == 0 && flit_start(sector, advance)) begin
      place = place + 1;
    end
    option.place = 6'(place);
    return option;
  endfunction

  end_option_t [CURSORS-1:0] header_end;
  end_option_t [1:0]         data_end_1;
  end_option_t [1:0]         data_end_2;

  always_comb begin
    for (int place = 0; place < CURSORS; place++) begin
      int reached;
      reached = place;
      // A cursor on the CRC field moves past the flit header field
      if ((last_sector && place == 15) || (position_sector == 4'd8 && place == 31)) begin
        reached = place + 2;
      end
      header_end[place] = end_option(reached, 1'b1, position_sector, ahead_ok);
    end
  end

  for (genvar next = 0; next < 2; next++) begin : gen_data_end
    always_comb begin
      data_end_1[next] = '0;
      data_end_2[next] = '0;
      for (int slot = 0; slot < 16; slot++) begin
        if (data_end[next][1] == 4'(slot)) begin
          data_end_1[next] = end_option(4 * slot, 1'b1, position_sector, ahead_ok);
        end
        if (data_end[next][2] == 4'(slot)) begin
          data_end_2[next] = end_option(4 * slot, 1'b0, position_sector, ahead_ok);
        end
      end
    end
  end

  // Selection by the scan result
  end_option_t chosen;

  always_comb begin
    chosen = '0;
    for (int place = 0; place < CURSORS; place++) begin
      chosen |= {OPTION_BITS{cursor_end[place] & ~group_data}} & header_end[place];
    end
    for (int next = 0; next < 2; next++) begin
      chosen |= {OPTION_BITS{group_beats[1] & (group_next == 1'(next))}} & data_end_1[next];
      chosen |= {OPTION_BITS{group_beats[2] & (group_next == 1'(next))}} & data_end_2[next];
    end
  end

  // NEXT POSITION

  logic [1:0]      advance;
  logic [3:0][3:0] sector_ahead;

  assign advance = chosen.place[5:4];

  always_comb begin
    for (int sectors = 0; sectors < 4; sectors++) begin
      logic [4:0] sum;
      sum = 5'(position_sector) + 5'(sectors);
      sector_ahead[sectors] = (sum >= 5'(FLIT_SECTORS)) ? 4'(sum - 5'(FLIT_SECTORS)) : 4'(sum);
    end
  end

  // GRANTS TO QUEUES

  function automatic logic [2:0] position_queue(input int position, input logic [2:0] start, input logic [2:0] first_new);
    return (position == 0) ? first_new : start + 3'(position - 1);
  endfunction

  logic [4:0] last_position;
  logic [4:0] first_data_position;
  logic [4:0] second_data_position;
  logic       any_chosen;

  always_comb begin
    last_position = 5'd0;
    first_data_position = 5'd0;
    second_data_position = 5'd0;
    for (int position = 0; position < POSITIONS; position++) begin
      if (chosen_position[position]) begin
        last_position = 5'(position);
      end
      if (chosen_position[position] && candidate_data[position]) begin
        second_data_position = 5'(position);
      end
    end
    for (int position = POSITIONS - 1; position >= 0; position--) begin
      if (chosen_position[position] && candidate_data[position]) begin
        first_data_position = 5'(position);
      end
    end
    granted = newcomer & {QUEUES{chosen_position[0]}};
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [2:0] offset;
      offset = 3'(queue) - rotation;
      granted[queue] |= chosen_position[1 + int'(offset)];
    end
  end

  assign any_chosen = |chosen_position;
  assign granted_data = granted & head_data;

  // STATE UPDATE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_sector <= 4'd0;
      position_slot   <= 2'd0;
      position_place  <= 2'd1;
      position_ring   <= 2'd0;
      base            <= 5'd0;
      rotation        <= 3'd0;
      deficit         <= '0;
      beat2_pending   <= 1'b0;
    end else begin
      base <= base + (pipe_advance ? {1'b0, advance, 2'b00} : 5'd0) - (sector_accept ? 5'd4 : 5'd0);
      if (pipe_advance) begin
        position_sector <= sector_ahead[advance];
        position_slot   <= chosen.place[3:2];
        position_place  <= chosen.place[1:0];
        position_ring   <= position_ring + advance;
        beat2_pending   <= group_beats[2];
        if (any_chosen) begin
          rotation <= position_queue(0, rotation, newcomer_queue) + 3'd1;
          for (int position = 1; position < POSITIONS; position++) begin
            if (5'(position) == last_position) begin
              rotation <= position_queue(position, rotation, newcomer_queue) + 3'd1;
            end
          end
        end
        for (int queue = 0; queue < QUEUES; queue++) begin
          logic [3:0] refill;
          refill = reload ? config_weight[queue] : deficit[queue];
          deficit[queue] <= (granted[queue] && refill != 4'd0) ? refill - 4'd1 : refill;
        end
      end
    end
  end

  // The second beat's place is kept for the cycle after the group
  always_ff @(posedge clk) begin
    if (pipe_advance && group_beats[2]) begin
      logic [3:0] beat_slot_index;
      beat_slot_index = second_beat[group_next];
      beat2_class   <= position_queue(0, rotation, newcomer_queue);
      for (int position = 1; position < POSITIONS; position++) begin
        if (5'(position) == second_data_position) begin
          beat2_class <= position_queue(position, rotation, newcomer_queue);
        end
      end
      beat2_sector  <= sector_ahead[beat_slot_index[3:2]];
      beat2_ring    <= position_ring + beat_slot_index[3:2];
      beat2_first   <= beat_slot_index[1:0];
      beat2_sectors <= data_end[group_next][2][3:2] - beat_slot_index[3:2];
    end
  end

  // ITEM REGISTER FOR R

  logic [POSITIONS-1:0][4:0] cursor_index;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      cursor_index[position] = '0;
      for (int place = 0; place < CURSORS; place++) begin
        cursor_index[position] |= cursor[position][place] ? 5'(place) : 5'd0;
      end
    end
  end

  logic                         item_group;
  logic [POSITIONS-1:0]         item_chosen;
  logic [POSITIONS-1:0]         item_long;
  logic [POSITIONS-1:0]         item_data;
  logic [POSITIONS-1:0][4:0]    item_cursor;
  logic [2:0]                   item_rotation;
  logic [2:0]                   item_newcomer;
  logic                         item_data_group;
  logic                         item_next;
  logic [3:0]                   item_window_start;
  logic                         item_header_shift;   // headers sit one sector after the item base
  logic [3:0]                   item_sector;
  logic                         item_beat;
  logic [2:0]                   item_beat_class;
  logic [3:0]                   item_beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_group <= 1'b0;
      item_beat  <= 1'b0;
    end else if (pipe_advance) begin
      item_valid <= beat2_pending | any_chosen | chosen.close;
      item_group <= any_chosen;
      item_beat  <= beat2_pending | (any_chosen & group_data);
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_advance) begin
      item_chosen       <= chosen_position;
      item_long         <= candidate_long;
      item_data         <= candidate_data;
      item_cursor       <= cursor_index;
      item_rotation     <= rotation;
      item_newcomer     <= newcomer_queue;
      item_data_group   <= group_data;
      item_next         <= group_next;
      item_window_start <= window_start;
      item_header_shift <= beat2_pending & (beat2_sectors == 2'd1);
      if (beat2_pending) begin
        item_sector     <= beat2_sector;
        item_ring       <= beat2_ring;
        item_fresh      <= 1'b0;
        item_complete   <= beat2_sectors + advance;
        item_beat_class <= beat2_class;
        item_beat_first <= {2'b00, beat2_first};
      end else begin
        item_sector     <= position_sector;
        item_ring       <= position_ring;
        item_fresh      <= window_start == 4'd0 || (window_start == 4'd1 && position_sector == 4'd0);
        item_complete   <= group_beats[2] ? second_beat[group_next][3:2] : advance;
        item_beat_class <= position_queue(0, rotation, newcomer_queue);
        for (int position = 1; position < POSITIONS; position++) begin
          if (5'(position) == first_data_position) begin
            item_beat_class <= position_queue(position, rotation, newcomer_queue);
          end
        end
        item_beat_first <= first_data[group_next];
      end
    end
  end

  assign beat_read_valid = item_beat & pipe_advance;
  assign beat_read_class = item_beat_class;

  // R STAGE: GRANT SLOTS AND PLACES

  logic [POSITIONS-1:0][2:0] prefix_count;
  logic [POSITIONS-1:0][3:0] prefix_places;
  logic [4:0]                data_start;
  logic                      item_last_sector;

  assign item_last_sector = item_sector == 4'd9;
  assign data_start = item_next ? 5'({item_window_start[3:2], 2'b00}) + 5'd4 + ((item_last_sector && item_window_start[3:2] == 2'd3) ? 5'd1 : 5'd0)
                                : 5'(item_window_start);

  always_comb begin
    logic [2:0] count;
    logic [3:0] places;
    count = 3'd0;
    places = 4'd0;
    for (int position = 0; position < POSITIONS; position++) begin
      prefix_count[position] = count;
      prefix_places[position] = places;
      if (item_chosen[position]) begin
        count = count + 3'd1;
        places = places + (item_long[position] ? 4'd2 : 4'd1);
      end
    end
  end

  logic [POSITIONS-1:0][4:0] header_place;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      logic [4:0] place;
      place = item_cursor[position];
      if (item_data_group) begin
        place = data_start + 5'(prefix_places[position]);
      end else if (item_long[position]) begin
        if (item_last_sector && (place == 5'd14 || place == 5'd15)) begin
          place = 5'd17;
        end else if (place[1:0] == 2'd3) begin
          place = place + 5'd1;
        end
      end else if (item_last_sector && place == 5'd15) begin
        place = 5'd17;
      end
      header_place[position] = place + {item_header_shift, 4'd0};
    end
  end

  always_comb begin
    slot_valid = '0;
    slot_queue = '0;
    slot_long = '0;
    slot_place = '0;
    for (int grant = 0; grant < GRANTS; grant++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (item_group && item_chosen[position] && prefix_count[position] == 3'(grant)) begin
          slot_valid[grant] = 1'b1;
          slot_queue[grant] = position_queue(position, item_rotation, item_newcomer);
          slot_long[grant]  = item_long[position];
          slot_place[grant] = header_place[position];
        end
      end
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

  function automatic logic [2:0] ones(input logic [POSITIONS-1:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int position = 0; position < POSITIONS; position++) begin
      total = total + 5'(bits[position]);
    end
    return 3'(total);
  endfunction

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
        event_headers       <= ones(item_chosen);
        event_short_headers <= ones(item_chosen & ~item_long);
        event_beats         <= 2'(ones(item_chosen & item_data));
      end
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (6'(base) + 6'(position_slot) + 6'(position_place != 2'd0) <= 6'(ADMISSION_LIMIT));
      assert (!(sector_accept && base < 5'd4));
    end
  end

endmodule
