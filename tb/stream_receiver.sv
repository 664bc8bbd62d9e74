module stream_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_header_valid,
  input  logic         fabric_header_ready,
  input  logic [127:0] fabric_header,
  input  logic         fabric_data_valid,
  input  logic         fabric_data_ready,
  input  logic [511:0] fabric_data,
  input  logic         sector_valid,
  input  logic         sector_ready,
  input  logic [3:0]   sector_index,
  input  logic [511:0] sector_data,
  output logic [71:0]  credit_return,
  input  logic         credit_ready,
  input  logic [7:0]   fabric_space,
  input  logic         fabric_core_ready
);

  // Class space rule. A header leaves the outputs four edges after its grant at the
  // earliest, and the bounds on the counts lag the outputs by SPACE_LAG edges more.
  localparam int HEADER_ROOM = 110;
  localparam int RESERVE = 12;
  localparam int RESERVE_ROOM = 2;
  localparam int POOL_ROOM = 20;
  localparam int SPACE_LAG = 1;
  localparam int QUIET_EDGES = 16;

  typedef struct packed {
    logic [63:0] header;
    logic [31:0] data_number;
    logic [63:0] accept_edge;
    logic        at_empty;
    logic [31:0] sectors_before;        // sectors out before the accepting edge
    logic        first_checked;
    logic        beat_pending;          // last_beat was not yet taken at the accepting edge
    logic [31:0] last_beat;             // own beat, or that of the last data header before
    logic [63:0] ready_low_before;
  } entry_t;

  typedef struct {
    int     cls;
    longint accept_edge;
    longint start_edge;
    longint appear_edge;
  } first_record_t;

  // SETTINGS
  int header_buffer [8];                // credits advertised after each link reset
  int data_buffer [8];
  int delay_min = 4;                    // cycles from receipt to credit return
  int delay_max = 40;
  bit hold [8];                         // keep the class's credits back
  int compression = 1;                  // 0 off, 1 on, 2 either
  int relink_wait = 0;                  // cycles with credit_ready high before the allotment goes out
  bit check_closing = 0;
  int closing_after = 64;               // cycles of write backlog before no sector may be closed with nulls
  int backlog_depth = 12;               // next headers of a class that must all be writes to count as backlog
  bit reset_noise = 0;                  // return full fields in every cycle with credit_ready low
  int check_rotation = 0;               // after this many headers, classes must follow 0 to 7 in turn
  int probe_class = -1;
  bit probe_classes [8];                // more classes whose headers at an empty queue are probes
  bit first_reads_bad = 0;              // probe reads do not count as first headers
  int first_bound = 0;                  // cycles allowed to first headers, 0 for no check
  int report_limit = 20;
  bit trace = 0;                        // print every sector that leaves

  // RESULTS
  int          errors;
  string       first_error = "";
  longint      edge_count;
  int          sectors_out;             // the counts below restart at each link reset
  int          stall_cycles;
  int          headers_out;
  int          short_out;
  int          data_headers_out;
  int          class_headers_out [8];
  int          headers_in;
  int          data_headers_in;
  int          beats_in;
  longint      total_sectors;           // totals run over resets
  longint      total_headers;
  longint      total_filled_bytes;
  int          last_latency;             // of the last header seen
  int          probe_latency_max;
  int          probe_count;
  int          last_probe_latency;
  int          last_probe_behind;        // sectors out between the last probe's accepting edge and its sector
  int          last_probe_slot;          // flit slot and place of the last probe
  int          last_probe_place;
  longint      last_probe_at;            // place count from the start of the first flit
  longint      previous_probe_at;
  int          cover_data_header_at_40;  // data header at sector 9 offset 40
  int          cover_header_at_48;       // header at sector 9 offset 48
  int          cover_run_on_flit;        // headers run from slot 39 into the next flit
  int          cover_two_beats_from_39;  // two data headers in slot 39
  int          cover_long_over_crc;      // long at slot 39 place 0, next long at slot 0 place 1
  int          cover_group_past_flit_end;  // four-place data group in slot 1 after null slots 39 and 0
  int          cover_group_after_three;  // the same after three places used in slot 38
  int          cover_reset_owed;         // link resets that dropped owed beats
  int          cover_pair_past_slot_0;   // two long data headers in slot 1 after null slot 0
  int          cover_write_in_slot_0;    // one long data header in slot 0, its beat from slot 1
  int          cover_short_pair;         // two short data headers and two nulls, then data
  int          cover_short_four;         // four short headers, two with data, then data
  int          first_count;              // first headers held to first_bound
  int          first_latency_max;
  int          first_over;
  first_record_t first_seen [$];
  int          header_beats_in;
  longint      last_header_beat_edge;
  longint      last_beat_edge;
  int          backlog_run;
  int          closed_under_backlog;
  int          first_read_closings;      // of those, closed behind first headers without data
  longint      first_read_close_at;      // place count of the last header before that padding
  int          flit_end_closings;        // sector 9 closed from a null at the end of slot 39
  int          flit_end_closings_under_backlog;
  int          backlog_gaps;             // cycles without a sector under write backlog
  bit          gap_bad;                  // count sectors as gaps, to see the gap check fail
  longint      flits_out;
  longint      last_data_header_place;   // place count from the start of the first flit
  int          given_header [8];
  int          given_data [8];
  int          taken_header [8];
  int          taken_data [8];
  int          space_checks;            // cycles in which fabric_space was held to the counts
  int          space_exact_checks;

  // STATE
  entry_t       expected [8][$];        // per-class scoreboards
  logic [511:0] beats [int];            // fabric beats by data number
  entry_t       owed [$];               // data headers whose beats have not started
  entry_t       in_flight;
  bit           beat_active;
  int           quarter;
  bit           context_valid [32];
  logic [34:0]  context_address [32];
  logic [11:0]  context_tag [32];
  int           expect_index;
  longint       free_edge;
  int           rotation_seen;
  int           last_class;
  longint       beat_edge [int];        // while first headers are checked
  longint       ready_low_edges;

  bit           held_last;
  logic [3:0]   held_index;
  logic [511:0] held_data;
  bit           previous_run_into_next;
  bit           three_in_38;
  bit           long_before_crc;
  bit           empty_39;
  bit           open_39;                // slot 39 ends in a null and owes no beat
  bit           empty_0;
  longint       header_free_at [8][$];
  longint       data_free_at [8][$];
  int           owe_header [8];
  int           owe_data [8];
  int           burst_header [8];
  int           burst_data [8];
  int           since_ready;
  bit           ready_seen;
  int           reset_edges;
  bit           slot_0_empty;
  bit           slot_0_write;
  int           class_headers_in [8];
  int           class_paired [8];       // data headers whose beats have been taken
  int           class_data_out [8];
  int           data_class [int];       // class of each data header by its number
  int           out_history [8][SPACE_LAG+1];
  int           data_out_history [8][SPACE_LAG+1];
  bit           space_allowed [4][8];   // bounds allowed space at this edge and the three before
  int           space_ready_edges;
  int           quiet_edges;
  bit           fabric_moved;

  // DECODE SCRATCH
  int           sector_headers;
  int           sector_places;
  int           sector_data_slots;
  int           sector_nulls;
  bit           last_slot_null;
  longint       appear_edge;
  int           slot_number;
  bit           header_at_48;
  bit           slot_as_headers;
  int           slot_used;
  int           slot_shorts;
  int           slot_data_headers;
  int           slot_nulls;
  bit           slot_long_first;
  bit           slot_null_last;
  bit           slot_data_header;
  bit           slot_closing;
  bit           flit_end_closed;
  int           trailing_first_reads;   // first headers without data since the last other header or data slot
  longint       last_header_at;
  string        last_taken;
  int           padding_first_reads;    // the same, at the first whole null slot of the sector
  longint       padding_after;
  string        padding_behind;

  initial begin
    for (int c = 0; c < 8; c++) begin
      header_buffer[c] = 64;
      data_buffer[c] = 32;
    end
    credit_return = '0;
  end

  // REPORTING
  task automatic fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= report_limit) $display("ERROR [edge %0d] %s", edge_count, message);
  endtask

  function automatic string describe(logic [63:0] header);
    return $sformatf("class %0d stream %0d opcode %h tag %03h address %09h",
                     header[8:6], header[10:9], header[5:2], header[28:17], header[63:29]);
  endfunction

  function automatic string describe_quarter(logic [127:0] quarter_data);
    return $sformatf("quarter %0d of beat %0d (class %0d tag %03h)",
                     quarter_data[49:48], quarter_data[31:0], quarter_data[58:56], quarter_data[43:32]);
  endfunction

  // LINK RESET
  task automatic link_reset();
    for (int c = 0; c < 8; c++) begin
      expected[c].delete();
      header_free_at[c].delete();
      data_free_at[c].delete();
      owe_header[c] = 0;
      owe_data[c] = 0;
      burst_header[c] = 0;
      burst_data[c] = 0;
      given_header[c] = 0;
      given_data[c] = 0;
      taken_header[c] = 0;
      taken_data[c] = 0;
      class_headers_out[c] = 0;
      class_headers_in[c] = 0;
      class_paired[c] = 0;
      class_data_out[c] = 0;
      for (int k = 0; k <= SPACE_LAG; k++) begin
        out_history[c][k] = 0;
        data_out_history[c][k] = 0;
      end
      for (int k = 0; k < 4; k++) space_allowed[k][c] = 0;
    end
    data_class.delete();
    beat_edge.delete();
    space_ready_edges = 0;
    quiet_edges = 0;
    for (int i = 0; i < 32; i++) context_valid[i] = 0;
    if (owed.size() > 0 || beat_active) cover_reset_owed++;
    beats.delete();
    owed.delete();
    beat_active = 0;
    expect_index = 0;
    held_last = 0;
    previous_run_into_next = 0;
    three_in_38 = 0;
    long_before_crc = 0;
    empty_39 = 0;
    open_39 = 0;
    empty_0 = 0;
    backlog_run = 0;
    sectors_out = 0;
    stall_cycles = 0;
    headers_out = 0;
    short_out = 0;
    data_headers_out = 0;
    headers_in = 0;
    data_headers_in = 0;
    beats_in = 0;
    ready_seen = 0;
    since_ready = 0;
  endtask

  // FABRIC SIDE
  task automatic watch_fabric();
    logic [63:0] header;
    entry_t entry;
    int cls;

    if (fabric_header_valid && fabric_header_ready) begin
      header_beats_in++;
      last_header_beat_edge = edge_count;
      for (int lane = 0; lane < 2; lane++) begin
        header = fabric_header[64*lane +: 64];
        if (header[5:2] != 4'h0) begin
          cls = int'(header[8:6]);
          if (header[1:0] != 2'b00) fail($sformatf("fabric header with format %b", header[1:0]));
          entry.header = header;
          entry.data_number = header[5] ? 32'(data_headers_in) : 32'hFFFF_FFFF;
          entry.accept_edge = 64'(edge_count);
          entry.at_empty = (expected[cls].size() == 0);
          entry.sectors_before = 32'(total_sectors);
          entry.first_checked = (first_bound > 0);
          entry.last_beat = header[5] ? 32'(data_headers_in) : 32'(data_headers_in - 1);
          entry.beat_pending = int'(entry.last_beat) >= beats_in;
          entry.ready_low_before = 64'(ready_low_edges);
          expected[cls].push_back(entry);
          headers_in++;
          class_headers_in[cls]++;
          fabric_moved = 1;
          if (header[5]) begin
            data_class[data_headers_in] = cls;
            if (data_headers_in < beats_in) class_paired[cls]++;
            data_headers_in++;
          end
        end
      end
    end

    if (fabric_data_valid && fabric_data_ready) begin
      if (first_bound > 0) beat_edge[beats_in] = edge_count;
      last_beat_edge = edge_count;
      beats[beats_in] = fabric_data;
      if (beats_in < data_headers_in) class_paired[data_class[beats_in]]++;
      beats_in++;
      fabric_moved = 1;
    end
  endtask

  // HEADERS
  task automatic take_header(logic [63:0] header, bit is_short, int place);
    int cls = int'(header[8:6]);
    int index = int'(header[10:6]);
    logic [11:0] offset = header[28:17] - context_tag[index];
    bit matched = context_valid[index] && header[63:29] == context_address[index] + 35'd1 && offset < 12'd16;
    entry_t entry;
    int found;
    int latency;
    bit first_read;

    if (compression == 1 && matched && !is_short)
      fail($sformatf("slot %0d place %0d: matching header sent long with compression on (%s)", slot_number, place, describe(header)));
    if (compression == 0 && is_short)
      fail($sformatf("slot %0d place %0d: short header with compression off (%s)", slot_number, place, describe(header)));
    context_valid[index] = 1;
    context_address[index] = header[63:29];
    context_tag[index] = header[28:17];

    sector_headers++;
    headers_out++;
    total_headers++;
    class_headers_out[cls]++;
    if (is_short) short_out++;
    taken_header[cls]++;
    if (taken_header[cls] > given_header[cls])
      fail($sformatf("class %0d header %0d sent with only %0d header credits given", cls, taken_header[cls], given_header[cls]));
    if (header[5]) begin
      data_headers_out++;
      class_data_out[cls]++;
      taken_data[cls]++;
      if (taken_data[cls] > given_data[cls])
        fail($sformatf("class %0d beat %0d sent with only %0d data credits given", cls, taken_data[cls], given_data[cls]));
    end

    if (slot_number == 38 && place >= 2 && header[5]) cover_data_header_at_40++;
    if (header[5]) last_data_header_place = 160 * (flits_out - 1) + 4 * slot_number + place;
    if (slot_number == 39 && place == 0) begin
      cover_header_at_48++;
      header_at_48 = 1;
    end
    last_header_at = 160 * (flits_out - 1) + 4 * slot_number + place;
    last_taken = describe(header);
    header_free_at[cls].push_back(edge_count + longint'($urandom_range(delay_max, delay_min)));

    if (expected[cls].size() == 0) begin
      fail($sformatf("slot %0d place %0d: header that the fabric never sent (%s)", slot_number, place, describe(header)));
      return;
    end
    entry = expected[cls][0];
    if (entry.header[63:2] != header[63:2]) begin
      found = -1;
      for (int i = 1; i < expected[cls].size(); i++)
        if (found < 0 && expected[cls][i].header[63:2] == header[63:2]) found = i;
      fail($sformatf("slot %0d place %0d: got %s, expected %s (%s)", slot_number, place, describe(header),
                     describe(entry.header), found < 0 ? "never sent" : $sformatf("sent %0d later", found)));
      if (found < 0) return;
      entry = expected[cls][found];
      expected[cls].delete(found);
    end else begin
      void'(expected[cls].pop_front());
    end

    latency = int'(appear_edge - longint'(entry.accept_edge));
    last_latency = latency;
    if (trace) $display("HEADER slot %0d place %0d accepted at edge %0d, at the outputs after edge %0d: %s",
                        slot_number, place, entry.accept_edge, appear_edge, describe(header));
    first_read = 0;
    if (entry.at_empty && (cls == probe_class || probe_classes[cls])) begin
      probe_count++;
      last_probe_latency = latency;
      last_probe_behind = int'(total_sectors) - int'(entry.sectors_before);
      last_probe_slot = slot_number;
      last_probe_place = place;
      previous_probe_at = last_probe_at;
      last_probe_at = last_header_at;
      if (latency > probe_latency_max) probe_latency_max = latency;
      first_read = !header[5] && !first_reads_bad;
    end
    trailing_first_reads = first_read ? trailing_first_reads + 1 : 0;
    if (entry.first_checked && entry.at_empty && longint'(entry.ready_low_before) == ready_low_edges)
      check_first(entry, place);
    if (check_rotation > 0) begin
      rotation_seen++;
      if (rotation_seen > check_rotation && cls != (last_class + 1) % 8)
        fail($sformatf("slot %0d place %0d: class %0d follows class %0d with every class backlogged at equal weights",
                       slot_number, place, cls, last_class));
      last_class = cls;
    end else begin
      rotation_seen = 0;
    end

    if (header[5]) owed.push_back(entry);
  endtask

  // FIRST HEADERS
  // The bound counts from the later of the header's own edge and the edge that took the
  // last beat it waits for. A beat still untaken when its header shows puts the start
  // after the header, so that header passes.
  task automatic check_first(entry_t entry, int place);
    first_record_t record;
    int latency;
    record.cls = int'(entry.header[8:6]);
    record.accept_edge = longint'(entry.accept_edge);
    record.start_edge = record.accept_edge;
    record.appear_edge = appear_edge;
    if (entry.beat_pending) begin
      if (!beat_edge.exists(int'(entry.last_beat))) record.start_edge = appear_edge;
      else if (beat_edge[int'(entry.last_beat)] > record.start_edge) record.start_edge = beat_edge[int'(entry.last_beat)];
    end
    latency = int'(appear_edge - record.start_edge);
    first_count++;
    first_seen.push_back(record);
    if (latency > first_latency_max) first_latency_max = latency;
    if (latency > first_bound) begin
      first_over++;
      fail($sformatf("slot %0d place %0d: first header of class %0d taken at edge %0d, counted from edge %0d, at the outputs after edge %0d: %0d cycles, over the bound of %0d",
                     slot_number, place, record.cls, record.accept_edge, record.start_edge, appear_edge, latency, first_bound));
    end
  endtask

  task automatic read_header_slot(logic [127:0] slot);
    int first = (slot_number == 0) ? 1 : 0;
    int last = (slot_number == 39) ? 2 : 3;
    int place = first;
    int nulls = 0;
    int owed_before = owed.size();
    logic [31:0] word;
    logic [63:0] header;

    slot_as_headers = 1;
    while (place <= last) begin
      word = slot[32*place +: 32];
      case (word[1:0])
        2'b00: begin
          if (word != 32'h0) fail($sformatf("slot %0d place %0d: null place holds %h", slot_number, place, word));
          if (place == last) slot_null_last = 1;
          nulls++;
          place++;
        end
        2'b01: begin
          if (word[31:21] != 11'h0) fail($sformatf("slot %0d place %0d: short header with bits [31:21] set: %h", slot_number, place, word));
          if (!context_valid[word[10:6]]) begin
            fail($sformatf("slot %0d place %0d: short header %h on an invalid context", slot_number, place, word));
          end else begin
            header[63:29] = context_address[word[10:6]] + 35'd1;
            header[28:17] = context_tag[word[10:6]] + 12'(word[20:17]);
            header[16:0] = {word[16:2], 2'b01};
            take_header(header, 1, place);
            sector_places++;
            slot_used++;
            slot_shorts++;
            if (header[5]) begin
              slot_data_header = 1;
              slot_data_headers++;
            end
          end
          place++;
        end
        2'b10: begin
          if (place == last) begin
            fail($sformatf("slot %0d place %0d: long header at the slot's last place", slot_number, place));
          end else begin
            take_header({slot[32*(place+1) +: 32], word}, 0, place);
            sector_places += 2;
            slot_used += 2;
            if (word[5]) begin
              slot_data_header = 1;
              slot_data_headers++;
            end
            if (place == first) slot_long_first = 1;
          end
          place += 2;
        end
        default: begin
          fail($sformatf("slot %0d place %0d: reserved place kind in %h", slot_number, place, word));
          place++;
        end
      endcase
    end

    sector_nulls += nulls;
    slot_nulls = nulls;
    last_slot_null = (nulls == 4);
    if (nulls == 4 && !slot_closing) begin
      padding_first_reads = trailing_first_reads;
      padding_after = last_header_at;
      padding_behind = last_taken;
    end
    if (nulls == 4) slot_closing = 1;
    if (slot_number == 39 && owed.size() >= owed_before + 2) cover_two_beats_from_39++;
  endtask

  // DATA
  task automatic read_data_slot(logic [127:0] slot);
    logic [127:0] want;

    if (!beat_active) begin
      in_flight = owed.pop_front();
      beat_active = 1;
      quarter = 0;
    end
    sector_data_slots++;
    trailing_first_reads = 0;
    last_taken = "a data slot";
    if (!beats.exists(int'(in_flight.data_number))) begin
      fail($sformatf("slot %0d: beat of %s sent before the fabric gave it", slot_number, describe(in_flight.header)));
    end else begin
      want = beats[int'(in_flight.data_number)][128*quarter +: 128];
      if (slot != want) begin
        for (int b = 0; b < 16; b++)
          if (slot[8*b +: 8] != want[8*b +: 8]) begin
            fail($sformatf("slot %0d byte %0d: data %h, expected %h, quarter %0d of the beat of %s; the slot holds %s",
                           slot_number, b, slot[8*b +: 8], want[8*b +: 8], quarter, describe(in_flight.header),
                           describe_quarter(slot)));
            break;
          end
      end
    end
    quarter++;
    if (quarter == 4) begin
      beat_active = 0;
      beats.delete(int'(in_flight.data_number));
      data_free_at[int'(in_flight.header[8:6])].push_back(edge_count + longint'($urandom_range(delay_max, delay_min)));
    end
  endtask

  // SECTORS
  task automatic read_sector(logic [3:0] index, logic [511:0] data);
    logic [127:0] slot;
    int filled;
    bit skipped;
    int headers_before;

    if (trace) $display("SECTOR edge %0d index %0d %h", edge_count, index, data);
    if (index == 4'd0) flits_out++;
    if (int'(index) != expect_index)
      fail($sformatf("sector index %0d, expected %0d", index, expect_index));
    sector_headers = 0;
    sector_places = 0;
    header_at_48 = 0;
    sector_data_slots = 0;
    sector_nulls = 0;
    last_slot_null = 0;
    slot_closing = 0;
    flit_end_closed = 0;
    trailing_first_reads = 0;
    last_taken = "nothing";

    for (int m = 0; m < 4; m++) begin
      slot_number = 4 * int'(index) + m;
      slot = data[128*m +: 128];
      if (slot_number == 0 && slot[31:0] != 32'h0)
        fail($sformatf("flit header field is %h", slot[31:0]));
      if (slot_number == 39 && slot[127:96] != 32'h0)
        fail($sformatf("CRC field is %h", slot[127:96]));
      last_slot_null = 0;
      slot_as_headers = 0;
      slot_used = 0;
      slot_nulls = 0;
      slot_long_first = 0;
      slot_null_last = 0;
      slot_data_header = 0;
      slot_shorts = 0;
      slot_data_headers = 0;
      skipped = beat_active || owed.size() > 0;
      if (slot_number == 0 || slot_number == 39) begin
        headers_before = sector_headers;
        read_header_slot(slot);
        if (skipped && sector_headers != headers_before)
          fail($sformatf("headers-only slot %0d carries a header although a beat skips it", slot_number));
      end else if (beat_active || owed.size() > 0)
        read_data_slot(slot);
      else
        read_header_slot(slot);
      if (slot_number == 0 && previous_run_into_next && sector_headers > 0) cover_run_on_flit++;

      // Flit end patterns
      if (slot_number == 38) three_in_38 = slot_as_headers && slot_used == 3 && slot_null_last;
      if (slot_number == 39) begin
        long_before_crc = !skipped && slot_long_first && slot_null_last;
        empty_39 = !skipped && slot_nulls == 3;
        open_39 = !skipped && slot_null_last && owed.size() == 0 && !beat_active;
      end
      if (slot_number == 0) begin
        if (long_before_crc && slot_long_first) cover_long_over_crc++;
        flit_end_closed = open_39 && !skipped && slot[127:64] == '0 && (slot[63:32] == '0 || slot[33:32] == 2'b01);
        open_39 = 0;
        empty_0 = empty_39 && !skipped && slot_nulls == 3;
      end
      if (slot_number == 1 && empty_0 && slot_as_headers && slot_used == 4 && slot_data_header) begin
        cover_group_past_flit_end++;
        if (three_in_38) cover_group_after_three++;
      end

      // Groups that look alike until the receiver reaches their data
      if (slot_number == 0) begin
        slot_0_empty = !skipped && slot_nulls == 3;
        slot_0_write = !skipped && slot_long_first && slot_data_headers == 1 && slot_null_last;
      end
      if (slot_number == 1) begin
        if (slot_0_empty && slot_as_headers && slot_long_first && slot_data_headers == 2 && slot_used == 4)
          cover_pair_past_slot_0++;
        if (slot_0_write && !slot_as_headers) cover_write_in_slot_0++;
      end
      if (slot_number > 0 && slot_number < 38 && slot_as_headers && !skipped && slot_shorts == slot_used
          && slot_data_headers == 2 && slot_used == 2 && slot_nulls == 2 && slot_null_last)
        cover_short_pair++;
      if (slot_number > 0 && slot_number < 38 && slot_as_headers && !skipped && slot_shorts == 4
          && slot_data_headers == 2)
        cover_short_four++;
    end
    previous_run_into_next = (index == 4'd9 && header_at_48 && !beat_active && owed.size() == 0);

    if (sector_headers == 0 && sector_data_slots == 0)
      fail($sformatf("sector %0d carries no header or data byte", index));

    // Packing leaves nulls only in the rest of a header slot and in headers-only slots,
    // so a whole null slot elsewhere is closing padding. Under write backlog it may only
    // follow first headers without data that the write ranked next could not join. The
    // stream does not show whether that write could have joined, so only the headers
    // before the padding are checked.
    if (slot_closing && backlog_run >= closing_after) begin
      closed_under_backlog++;
      if (padding_first_reads > 0) begin
        first_read_closings++;
        first_read_close_at = padding_after;
      end else if (check_closing) begin
        fail($sformatf("sector %0d was closed with nulls after %0d cycles of write backlog behind %s",
                       index, backlog_run, padding_behind));
      end
    end

    // With the position still at the null that ends slot 39, the next group would have
    // put a lone short header there, and any other group would have started at slot 0
    // place 1. An empty slot 0, or one with a lone short header, therefore shows that
    // sector 9 was closed from slot 39 place 2, which is the one close allowed under
    // backlog.
    if (flit_end_closed) begin
      flit_end_closings++;
      if (backlog_run >= closing_after) flit_end_closings_under_backlog++;
    end

    filled = 4 * sector_places + 16 * sector_data_slots;
    if (index == 4'd0 || index == 4'd9) filled += 4;
    total_filled_bytes += longint'(filled);
    sectors_out++;
    total_sectors++;
    expect_index = (expect_index == 9) ? 0 : expect_index + 1;
  endtask

  // WRITE BACKLOG
  // Scoreboard entries include headers still in the packer's pipeline, so a class
  // counts only when its next backlog_depth headers are all writes.
  function automatic bit write_backlog();
    int classes = 0;
    bit writes;
    for (int c = 0; c < 8; c++) begin
      writes = expected[c].size() >= backlog_depth;
      for (int i = 0; i < backlog_depth && writes; i++) writes = expected[c][i].header[5];
      if (writes) classes++;
    end
    return classes >= 2;
  endfunction

  // CREDITS
  task automatic return_credits();
    logic [71:0] bus;
    int header_count;
    int data_count;

    if (since_ready == relink_wait) begin
      for (int c = 0; c < 8; c++) begin
        owe_header[c] += header_buffer[c];
        owe_data[c] += data_buffer[c];
      end
    end
    since_ready++;

    for (int c = 0; c < 8; c++) begin
      for (int i = header_free_at[c].size() - 1; i >= 0; i--)
        if (header_free_at[c][i] <= edge_count) begin
          owe_header[c]++;
          header_free_at[c].delete(i);
        end
      for (int i = data_free_at[c].size() - 1; i >= 0; i--)
        if (data_free_at[c][i] <= edge_count) begin
          owe_data[c]++;
          data_free_at[c].delete(i);
        end

      header_count = burst_header[c];
      data_count = burst_data[c];
      if (!hold[c]) begin
        header_count += owe_header[c];
        data_count += owe_data[c];
      end
      if (header_count > 31) header_count = 31;
      if (data_count > 15) data_count = 15;
      if (burst_header[c] >= header_count) begin
        burst_header[c] -= header_count;
      end else begin
        owe_header[c] -= header_count - burst_header[c];
        burst_header[c] = 0;
      end
      if (burst_data[c] >= data_count) begin
        burst_data[c] -= data_count;
      end else begin
        owe_data[c] -= data_count - burst_data[c];
        burst_data[c] = 0;
      end
      given_header[c] += header_count;
      given_data[c] += data_count;
      bus[9*c +: 9] = {4'(data_count), 5'(header_count)};
    end
    credit_return = bus;
  endtask

  // The bus changes shortly after each edge, once credit_ready shows whether the coming
  // cycle's return counts. Acting on the value from before the edge would put noise into
  // the first counted cycle.
  always @(posedge clk) begin
    #0.05;
    if (rst_n && credit_ready) begin
      ready_seen = 1;
      return_credits();
    end else begin
      credit_return = reset_noise ? {8{4'd15, 5'd31}} : '0;
    end
  end

  // CYCLE
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reset_edges++;
      if (fabric_header_ready || fabric_data_ready) fail("a fabric ready is high while rst_n is low");
      if (reset_edges >= 2 && sector_valid) fail($sformatf("sector_valid is high at edge %0d of a core reset", reset_edges));
      link_reset();
      free_edge = edge_count;
    end else begin
      reset_edges = 0;
      if (!sector_ready) ready_low_edges++;
      if (sector_valid && !ready_seen)
        fail("sector_valid is high after a core reset before any credit return was counted");
      fabric_moved = 0;
      watch_fabric();

      if (held_last) begin
        if (!sector_valid) fail("sector_valid fell before the sector left");
        else if (sector_index != held_index || sector_data != held_data)
          fail($sformatf("sector %0d changed while waiting for sector_ready", held_index));
      end
      held_last = sector_valid && !sector_ready;
      held_index = sector_index;
      held_data = sector_data;
      if (sector_valid && !sector_ready) stall_cycles++;
      backlog_run = (sector_ready && write_backlog()) ? backlog_run + 1 : 0;
      if (backlog_run >= closing_after && sector_valid == gap_bad) backlog_gaps++;

      if (sector_valid && sector_ready) begin
        appear_edge = free_edge;
        read_sector(sector_index, sector_data);
      end
      if (!sector_valid || sector_ready) free_edge = edge_count;
      check_space();
    end
  end

  // CLASS SPACE
  function automatic bit space_rule(int headers, int beats, int pool);
    return headers <= HEADER_ROOM && (beats <= RESERVE_ROOM || pool <= POOL_ROOM);
  endfunction

  // The fabric_space sampled at edge e was set at e - 1 from the counts of the cycle
  // before, and a grant or read takes a cycle more to reach them. Headers and beats given
  // by the fabric, less those seen at the outputs SPACE_LAG edges earlier, bound the counts
  // from above, so a bit must be high where the bounds allow space at e - 2 and e - 3.
  // After QUIET_EDGES edges with nothing taken, nothing offered at the port and no beat
  // waiting for its header or owed, the counts are exact and so is the bit.
  task automatic check_space();
    int headers [8];
    int beats [8];
    int pool = 0;
    bit exact;

    for (int c = 0; c < 8; c++) begin
      headers[c] = class_headers_in[c] - out_history[c][SPACE_LAG];
      beats[c] = class_paired[c] - data_out_history[c][SPACE_LAG];
      if (beats[c] > RESERVE) pool += beats[c] - RESERVE;
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 3; k > 0; k--) space_allowed[k][c] = space_allowed[k - 1][c];
      space_allowed[0][c] = space_rule(headers[c], beats[c], pool);
      for (int k = SPACE_LAG; k > 0; k--) begin
        out_history[c][k] = out_history[c][k - 1];
        data_out_history[c][k] = data_out_history[c][k - 1];
      end
      out_history[c][0] = class_headers_out[c];
      data_out_history[c][0] = class_data_out[c];
    end

    space_ready_edges = fabric_core_ready ? space_ready_edges + 1 : 0;
    if (space_ready_edges > 4) begin
      space_checks++;
      for (int c = 0; c < 8; c++)
        if (space_allowed[2][c] && space_allowed[3][c] && !fabric_space[c])
          fail($sformatf("fabric_space[%0d] is low although the counts allowed space two and three edges before (now at most %0d headers, %0d beats and a pool of %0d)",
                         c, headers[c], beats[c], pool));
    end

    quiet_edges = (fabric_core_ready && !fabric_moved && !sector_valid) ? quiet_edges + 1 : 0;
    exact = quiet_edges >= QUIET_EDGES && data_headers_in <= beats_in && owed.size() == 0 && !beat_active;
    if (exact) begin
      pool = 0;
      for (int c = 0; c < 8; c++) begin
        headers[c] = class_headers_in[c] - class_headers_out[c];
        beats[c] = class_paired[c] - class_data_out[c];
        if (beats[c] > RESERVE) pool += beats[c] - RESERVE;
      end
      space_exact_checks++;
      for (int c = 0; c < 8; c++)
        if (fabric_space[c] != space_rule(headers[c], beats[c], pool))
          fail($sformatf("fabric_space[%0d] is %b at rest with %0d headers and %0d beats of the class counted and a pool of %0d",
                         c, fabric_space[c], headers[c], beats[c], pool));
    end
  endtask

  // BENCH HOOKS
  task automatic give(int cls, int header_credits, int data_credits);
    burst_header[cls] += header_credits;
    burst_data[cls] += data_credits;
  endtask

  // The packer lost the class's credits (its limit was set to zero), so they are owed again.
  task automatic forfeit(int cls);
    owe_header[cls] += given_header[cls] - taken_header[cls];
    owe_data[cls] += given_data[cls] - taken_data[cls];
    given_header[cls] = taken_header[cls];
    given_data[cls] = taken_data[cls];
  endtask

  function automatic int pending();
    int count = owed.size() + int'(beat_active);
    for (int c = 0; c < 8; c++) count += expected[c].size();
    return count;
  endfunction

  function automatic int class_pending(int cls);
    return expected[cls].size();
  endfunction

endmodule
