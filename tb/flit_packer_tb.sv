module flit_packer_tb;

  localparam logic [3:0] READ = 4'h1;
  localparam logic [3:0] WRITE_RESPONSE = 4'h2;
  localparam logic [3:0] WRITE = 4'h9;
  localparam logic [3:0] READ_RESPONSE = 4'hA;
  localparam logic [7:0] CONTROL = 8'h08;
  localparam logic [7:0] SECTOR_COUNT = 8'h10;
  localparam int RELOAD_RING_CYCLES = 40;  // a setting reaches the core in 32, plus synchronizer and pipeline slack

  // CLOCKS AND RESETS
  real    period_ns;
  string  test;
  int     seed;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;

  // DEVICE
  logic         fabric_header_valid = 1'b0;
  logic [127:0] fabric_header = '0;
  logic         fabric_header_ready;
  logic         fabric_data_valid = 1'b0;
  logic [511:0] fabric_data = '0;
  logic         fabric_data_ready;
  logic         fabric_core_ready;
  logic [7:0]   fabric_space;
  logic         sector_valid;
  logic [3:0]   sector_index;
  logic [511:0] sector_data;
  logic         sector_ready = 1'b1;
  logic [71:0]  credit_return;
  logic         credit_ready;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  flit_packer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .fabric_header_valid (fabric_header_valid),
    .fabric_header       (fabric_header),
    .fabric_header_ready (fabric_header_ready),
    .fabric_data_valid   (fabric_data_valid),
    .fabric_data         (fabric_data),
    .fabric_data_ready   (fabric_data_ready),
    .fabric_core_ready   (fabric_core_ready),
    .fabric_space        (fabric_space),
    .sector_valid        (sector_valid),
    .sector_index        (sector_index),
    .sector_data         (sector_data),
    .sector_ready        (sector_ready),
    .credit_return       (credit_return),
    .credit_ready        (credit_ready),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  stream_receiver receiver (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fabric_header_valid (fabric_header_valid),
    .fabric_header_ready (fabric_header_ready),
    .fabric_header       (fabric_header),
    .fabric_data_valid   (fabric_data_valid),
    .fabric_data_ready   (fabric_data_ready),
    .fabric_data         (fabric_data),
    .sector_valid        (sector_valid),
    .sector_ready        (sector_ready),
    .sector_index        (sector_index),
    .sector_data         (sector_data),
    .credit_return       (credit_return),
    .credit_ready        (credit_ready),
    .fabric_space        (fabric_space),
    .fabric_core_ready   (fabric_core_ready)
  );

  ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // FAILURES
  int    errors;
  string first_error = "";

  task automatic fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ERROR [cycle %0d] %s", cycle, message);
  endtask

  function automatic int error_total();
    return errors + receiver.errors + ring.errors;
  endfunction

  function automatic string error_reason();
    if (first_error != "") return first_error;
    if (receiver.first_error != "") return receiver.first_error;
    return ring.first_error;
  endfunction

  final begin
    if (error_total() > 0) begin
      $error("%0d checks failed, first: %s", error_total(), error_reason());
      $display("BENCH FAIL %s: %s", test, error_reason());
    end else begin
      $display("BENCH PASS");
    end
  end

  // TRAFFIC PROFILE
  int  mix [4];                         // read, write, read response, write response
  bit  class_on [8];
  int  class_opcode [8];                // -1 takes the mix
  bit  round_robin = 0;
  int  same_class_percent = 2;
  int  empty_lane_percent = 3;
  int  sequential_percent = 70;
  int  header_gap_percent = 0;
  int  data_gap_percent = 0;
  int  data_mode = 0;                   // 0 any order, 1 beats before headers, 2 headers before beats
  bit  generating = 0;
  int  next_class;

  task automatic profile(int read, int write, int read_response, int write_response);
    mix = '{read, write, read_response, write_response};
    for (int c = 0; c < 8; c++) begin
      class_on[c] = 1;
      class_opcode[c] = -1;
    end
    round_robin = 0;
    same_class_percent = 2;
    empty_lane_percent = 3;
    sequential_percent = 70;
    header_gap_percent = 0;
    data_gap_percent = 0;
    data_mode = 0;
  endtask

  // GENERATOR
  logic [127:0] header_plan [$];
  int           header_needs [$];
  int           header_first_beat [$];
  logic [511:0] beat_plan [$];
  int           beats_planned;
  int           beats_driven;
  logic [34:0]  stream_address [32];
  logic [11:0]  stream_tag [32];
  bit           stream_used [32];
  bit           random_address = 0;

  function automatic logic [63:0] make_header(int cls, logic [3:0] opcode);
    int stream = $urandom_range(3, 0);
    int index = cls * 4 + stream;
    logic [34:0] address;
    logic [11:0] tag;
    if (stream_used[index] && !random_address && $urandom_range(99, 0) < sequential_percent) begin
      address = stream_address[index] + 35'd1;
      tag = stream_tag[index] + 12'($urandom_range(15, 0));
    end else begin
      address = {3'($urandom), 32'($urandom)};
      tag = 12'($urandom);
    end
    stream_used[index] = 1;
    stream_address[index] = address;
    stream_tag[index] = tag;
    return {address, tag, 6'($urandom), 2'(stream), 3'(cls), opcode, 2'b00};
  endfunction

  function automatic logic [63:0] header_at(int cls, int stream, logic [3:0] opcode, logic [34:0] address, logic [11:0] tag);
    return {address, tag, 6'h0, 2'(stream), 3'(cls), opcode, 2'b00};
  endfunction

  // Each quarter names its header, so that a misplaced beat can be traced.
  function automatic logic [511:0] make_beat(logic [63:0] header, int number);
    logic [511:0] beat;
    for (int q = 0; q < 4; q++)
      beat[128*q +: 128] = {$urandom, $urandom, 5'h0, header[8:6], 6'h0, 2'(q), 4'h0, header[28:17], 32'(number)};
    return beat;
  endfunction

  task automatic plan(logic [63:0] lane0, logic [63:0] lane1);
    header_first_beat.push_back(beats_planned);
    if (lane0[5]) begin
      beat_plan.push_back(make_beat(lane0, beats_planned));
      beats_planned++;
    end
    if (lane1[5]) begin
      beat_plan.push_back(make_beat(lane1, beats_planned));
      beats_planned++;
    end
    header_plan.push_back({lane1, lane0});
    header_needs.push_back(beats_planned);
  endtask

  function automatic logic [3:0] pick_opcode();
    int roll = $urandom_range(mix[0] + mix[1] + mix[2] + mix[3] - 1, 0);
    if (roll < mix[0]) return READ;
    if (roll < mix[0] + mix[1]) return WRITE;
    if (roll < mix[0] + mix[1] + mix[2]) return READ_RESPONSE;
    return WRITE_RESPONSE;
  endfunction

  function automatic int pick_class(int other);
    int choices [$];
    for (int c = 0; c < 8; c++)
      if (class_on[c] && c != other) choices.push_back(c);
    if (choices.size() == 0) return -1;
    if (round_robin) begin
      while (!class_on[next_class] || next_class == other) next_class = (next_class + 1) % 8;
      pick_class = next_class;
      next_class = (next_class + 1) % 8;
      return pick_class;
    end
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  // A fabric that holds transactions by class and begins one only while its class has
  // space, so a class without space holds up no other
  bit          space_aware = 0;
  logic [63:0] class_source [8][$];
  int          source_next;

  function automatic int sources_with_space();
    int total = 0;
    for (int c = 0; c < 8; c++)
      if (fabric_space[c]) total += class_source[c].size();
    return total;
  endfunction

  function automatic int source_total();
    int total = 0;
    for (int c = 0; c < 8; c++) total += class_source[c].size();
    return total;
  endfunction

  int          probe_request = -1;      // class of a lone header to plan next
  logic [3:0]  probe_opcode;

  function automatic logic [3:0] class_pick_opcode(int cls);
    return (class_opcode[cls] >= 0) ? 4'(class_opcode[cls]) : pick_opcode();
  endfunction

  task automatic plan_random();
    int first = pick_class(-1);
    int second;
    logic [63:0] lane0;
    logic [63:0] lane1;

    if (probe_request >= 0) begin
      plan(make_header(probe_request, probe_opcode), 64'h0);
      probe_request = -1;
      return;
    end
    if (space_aware) begin
      if (first >= 0) class_source[first].push_back(make_header(first, class_pick_opcode(first)));
      return;
    end
    if (first < 0) return;
    second = ($urandom_range(99, 0) < same_class_percent) ? first : pick_class(first);
    lane0 = make_header(first, class_pick_opcode(first));
    lane1 = (second < 0) ? 64'h0 : make_header(second, class_pick_opcode(second));
    if ($urandom_range(99, 0) < empty_lane_percent) begin
      if ($urandom_range(1, 0) == 0) lane0 = 64'h0;
      else lane1 = 64'h0;
    end
    plan(lane0, lane1);
  endtask

  always @(posedge clk)
    if (generating && fabric_core_ready && (space_aware ? sources_with_space() < 8 : header_plan.size() < 4))
      plan_random();

  // FABRIC DRIVERS
  bit           flush = 0;
  bit           header_hold = 0;         // start no header beat, whatever the plan
  bit           probe_pending = 0;
  logic [127:0] probe_beat;

  // Inputs change a short skew after the edge. Verilator lets clocked blocks see a
  // coroutine's non-blocking writes at the same edge, so drivers must not use them.
  task automatic skew();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic send_header_beat(logic [127:0] beat);
    bit taken = 0;
    fabric_header = beat;
    fabric_header_valid = 1'b1;
    while (!taken && !flush) begin
      @(posedge clk);
      taken = fabric_header_ready;
    end
    #(period_ns / 8.0);
    fabric_header_valid = 1'b0;
  endtask

  task automatic send_data_beat(logic [511:0] beat);
    bit taken = 0;
    fabric_data = beat;
    fabric_data_valid = 1'b1;
    while (!taken && !flush) begin
      @(posedge clk);
      taken = fabric_data_ready;
    end
    if (taken) beats_driven++;
    #(period_ns / 8.0);
    fabric_data_valid = 1'b0;
  endtask

  // SPACE RULE
  // A transaction begins when its header or its beat is first offered, and only in a
  // cycle in which fabric_space shows room for its class. Its other part then follows
  // whatever the bit shows. Transactions are named by their beat's number.
  bit space_ignored = 0;
  bit begun [int];
  int beats_offered;

  function automatic bit may_begin(logic [63:0] header, int number);
    if (header[5:2] == 4'h0) return 1;
    if (number >= 0 && begun.exists(number)) return 1;
    return space_ignored || fabric_space[header[8:6]];
  endfunction

  // Next header beat from the class sources
  task automatic compose(output bit made);
    logic [63:0] lanes [2] = '{64'h0, 64'h0};
    int taken = 0;
    int first = -1;
    made = 0;
    if (!space_aware) return;
    for (int k = 0; k < 8 && taken < 2; k++) begin
      int c = (source_next + k) % 8;
      if (class_source[c].size() > 0 && fabric_space[c]) begin
        lanes[taken] = class_source[c].pop_front();
        taken++;
        if (first < 0) first = c;
      end
    end
    if (taken == 0) return;
    source_next = (first + 1) % 8;
    plan(lanes[0], lanes[1]);
    made = 1;
  endtask

  initial begin : header_driver
    logic [127:0] beat;
    int first;
    int numbers [2];
    bit made;
    forever begin
      wait (!flush);
      if (header_hold) begin
        skew();
      end else if (probe_pending) begin
        probe_pending = 0;
        while (!flush && !(may_begin(probe_beat[63:0], -1) && may_begin(probe_beat[127:64], -1))) skew();
        if (!flush) send_header_beat(probe_beat);
      end else if (header_plan.size() > 0 && !(data_mode == 1 && receiver.beats_in < header_needs[0])
                   && $urandom_range(99, 0) >= header_gap_percent) begin
        beat = header_plan.pop_front();
        void'(header_needs.pop_front());
        first = header_first_beat.pop_front();
        numbers[0] = beat[5] ? first : -1;
        numbers[1] = beat[69] ? first + int'(beat[5]) : -1;
        while (!flush && !(may_begin(beat[63:0], numbers[0]) && may_begin(beat[127:64], numbers[1]))) skew();
        if (!flush) begin
          for (int lane = 0; lane < 2; lane++)
            if (numbers[lane] >= 0) begun[numbers[lane]] = 1;
          send_header_beat(beat);
        end
      end else begin
        made = 0;
        if (header_plan.size() == 0) compose(made);
        if (!made) skew();
      end
    end
  end

  initial begin : data_driver
    logic [511:0] beat;
    int number;
    forever begin
      wait (!flush);
      if (beat_plan.size() > 0 && !(data_mode == 2 && receiver.data_headers_in <= beats_driven)
          && $urandom_range(99, 0) >= data_gap_percent) begin
        beat = beat_plan.pop_front();
        number = beats_offered;
        beats_offered++;
        while (!flush && !(space_ignored || begun.exists(number) || fabric_space[beat[58:56]])) skew();
        if (!flush) begin
          begun[number] = 1;
          send_data_beat(beat);
        end
      end else begin
        skew();
      end
    end
  end

  task automatic clear_plans();
    header_plan.delete();
    header_needs.delete();
    header_first_beat.delete();
    beat_plan.delete();
    beats_planned = 0;
    beats_driven = 0;
    beats_offered = 0;
    begun.delete();
    probe_pending = 0;
    for (int c = 0; c < 8; c++) class_source[c].delete();
  endtask

  // SCRIPTED FABRIC
  // Header and data beats offered from chosen edges of the receiver's count, while the
  // generator is idle. A beat that is not taken at its edge stays offered, and the beats
  // behind it on its channel wait for it. The space rule holds as for the generator.
  logic [127:0] script_headers [$];
  longint       script_header_edges [$];
  longint       header_taken_edges [$];
  logic [511:0] script_beats [$];
  longint       script_beat_edges [$];
  longint       beat_taken_edges [$];
  bit           script_begun [int];     // data transactions by their beat's place in the script
  localparam int SCRIPT_WAIT = 2000;

  task automatic script_clear();
    script_headers.delete();
    script_header_edges.delete();
    header_taken_edges.delete();
    script_beats.delete();
    script_beat_edges.delete();
    beat_taken_edges.delete();
    script_begun.delete();
  endtask

  task automatic script_header(longint edge_number, logic [63:0] lane0, logic [63:0] lane1);
    script_headers.push_back({lane1, lane0});
    script_header_edges.push_back(edge_number);
  endtask

  task automatic script_beat(longint edge_number, logic [63:0] header);
    script_beats.push_back(make_beat(header, script_beats.size()));
    script_beat_edges.push_back(edge_number);
  endtask

  function automatic bit lane_may_begin(logic [63:0] lane, int number);
    if (lane[5:2] == 4'h0) return 1;
    if (number >= 0 && script_begun.exists(number)) return 1;
    return fabric_space[lane[8:6]];
  endfunction

  task automatic run_header_script();
    int number = 0;
    int numbers [2];
    int count;
    int waited;
    logic [63:0] lane;
    for (int i = 0; i < script_headers.size(); i++) begin
      for (int k = 0; k < 2; k++) begin
        lane = script_headers[i][64*k +: 64];
        numbers[k] = -1;
        if (lane[5:2] != 4'h0 && lane[5]) begin
          numbers[k] = number;
          number++;
        end
      end
      while (receiver.edge_count + 1 < script_header_edges[i]) skew();
      waited = 0;
      while (!(lane_may_begin(script_headers[i][63:0], numbers[0]) && lane_may_begin(script_headers[i][127:64], numbers[1]))
             && waited < SCRIPT_WAIT) begin
        skew();
        waited++;
      end
      for (int k = 0; k < 2; k++)
        if (numbers[k] >= 0) script_begun[numbers[k]] = 1;
      count = receiver.header_beats_in;
      fabric_header = script_headers[i];
      fabric_header_valid = 1'b1;
      do begin
        skew();
        waited++;
      end while (receiver.header_beats_in == count && waited < SCRIPT_WAIT);
      fabric_header_valid = 1'b0;
      if (receiver.header_beats_in == count) begin
        fail($sformatf("scripted header beat %0d was not taken within %0d cycles", i, SCRIPT_WAIT));
        return;
      end
      header_taken_edges.push_back(receiver.last_header_beat_edge);
    end
  endtask

  task automatic run_beat_script();
    int count;
    int waited;
    for (int i = 0; i < script_beats.size(); i++) begin
      while (receiver.edge_count + 1 < script_beat_edges[i]) skew();
      waited = 0;
      while (!(script_begun.exists(i) || fabric_space[script_beats[i][58:56]]) && waited < SCRIPT_WAIT) begin
        skew();
        waited++;
      end
      script_begun[i] = 1;
      count = receiver.beats_in;
      fabric_data = script_beats[i];
      fabric_data_valid = 1'b1;
      do begin
        skew();
        waited++;
      end while (receiver.beats_in == count && waited < SCRIPT_WAIT);
      fabric_data_valid = 1'b0;
      if (receiver.beats_in == count) begin
        fail($sformatf("scripted data beat %0d was not taken within %0d cycles", i, SCRIPT_WAIT));
        return;
      end
      beat_taken_edges.push_back(receiver.last_beat_edge);
    end
  endtask

  task automatic run_script();
    int number = 0;
    logic [63:0] lane;
    for (int i = 0; i < script_headers.size(); i++)
      for (int k = 0; k < 2; k++) begin
        lane = script_headers[i][64*k +: 64];
        if (lane[5:2] != 4'h0 && lane[5]) begin
          if (number >= script_beats.size() || script_beats[number][58:56] != lane[8:6])
            fail($sformatf("scripted beat %0d does not belong to data header %0d", number, number));
          number++;
        end
      end
    if (number != script_beats.size())
      fail($sformatf("the script holds %0d beats for %0d data headers", script_beats.size(), number));
    skew();
    fork
      run_header_script();
      run_beat_script();
    join
  endtask

  // The fabric drops what it has not transferred while the core is in reset, and offers
  // again from the first cycle in which fabric_core_ready is high.
  always @(posedge clk) begin
    #(period_ns / 16.0);
    if (!fabric_core_ready) begin
      flush = 1;
      clear_plans();
    end else begin
      flush = 0;
    end
  end

  // Fabric outputs during a core reset
  always @(posedge clk)
    if (rst_n && !fabric_core_ready && (fabric_header_ready || fabric_data_ready || fabric_space != 8'h0))
      fail($sformatf("fabric_core_ready is low with header ready %b, data ready %b and space %b",
                     fabric_header_ready, fabric_data_ready, fabric_space));

  // LINK LAYER
  int pause_permille = 0;               // chance per cycle that sector_ready falls
  int pause_max = 3;
  int long_pause_permille = 0;
  int pause_left;
  bit ready_forced = 0;
  bit ready_value;
  bit ready_after_valid = 0;            // a link layer that raises ready only after it sees valid

  always @(posedge clk) begin
    if (ready_forced) begin
      sector_ready <= ready_value;
    end else if (ready_after_valid) begin
      sector_ready <= sector_valid;
    end else if (pause_left > 0) begin
      pause_left--;
      sector_ready <= 1'b0;
    end else if ($urandom_range(999, 0) < long_pause_permille) begin
      pause_left = $urandom_range(30, 10) - 1;
      sector_ready <= 1'b0;
    end else if ($urandom_range(999, 0) < pause_permille) begin
      pause_left = $urandom_range(pause_max, 1) - 1;
      sector_ready <= 1'b0;
    end else begin
      sector_ready <= 1'b1;
    end
  end

  // COUNTER HISTORY
  // Each ring edge records the range that each counter can hold: exact for sectors
  // and stalls, and between what left the port and what entered the fabric for the
  // counters of grants.
  localparam int HISTORY = 64;
  longint ring_count;
  longint history_low [5][HISTORY];
  longint history_high [5][HISTORY];
  longint frozen_low [5];
  longint frozen_high [5];
  bit     core_in_reset;

  always @(posedge ring_clk) begin
    longint low [5];
    longint high [5];
    int slot;
    int back;

    ring_count++;
    slot = int'(ring_count % HISTORY);
    low[0] = receiver.sectors_out;
    high[0] = low[0];
    low[1] = receiver.headers_out;
    high[1] = receiver.headers_in;
    low[2] = receiver.short_out;
    high[2] = receiver.short_out + receiver.headers_in - receiver.headers_out;
    low[3] = receiver.data_headers_out;
    high[3] = receiver.data_headers_in;
    low[4] = receiver.stall_cycles;
    high[4] = low[4];

    if (!rst_n) begin
      if (!core_in_reset) begin
        back = int'((ring_count - 34 + HISTORY * 4) % HISTORY);
        for (int k = 0; k < 5; k++) begin
          frozen_low[k] = history_low[k][back];
          frozen_high[k] = history_high[k][int'((ring_count - 1) % HISTORY)];
        end
      end
      core_in_reset = 1;
      low = frozen_low;
      high = frozen_high;
    end else begin
      core_in_reset = 0;
    end
    for (int k = 0; k < 5; k++) begin
      history_low[k][slot] = low[k];
      history_high[k][slot] = high[k];
    end
  end

  task automatic check_counter(int counter, logic [31:0] value, longint command_edge);
    longint first = command_edge - 34;
    bit ok = 0;
    int here;
    int next;
    if (first < 1) first = 1;
    for (longint e = first; e <= command_edge; e++) begin
      here = int'(e % HISTORY);
      next = int'((e + 1) % HISTORY);
      if (longint'(value) >= history_low[counter][here] && longint'(value) <= history_high[counter][here]) ok = 1;
      if (e < command_edge && longint'(value) >= history_low[counter][here] && longint'(value) <= history_high[counter][next]) ok = 1;
    end
    if (!ok)
      fail($sformatf("counter at %h read %0d; the bench saw %0d to %0d in the 32 ring cycles before the read",
                     SECTOR_COUNT + 8'(counter), value, history_low[counter][int'(first % HISTORY)],
                     history_high[counter][int'(command_edge % HISTORY)]));
  endtask

  task automatic read_counters();
    logic [31:0] value;
    longint command_edge;
    for (int k = 0; k < 5; k++) begin
      ring.read(SECTOR_COUNT + 8'(k), value, command_edge);
      check_counter(k, value, command_edge);
    end
  endtask

  // HELPERS
  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic run_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic start();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    run(10);
    ring_rst_n = 1'b1;
    run(3);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    run(20);
    if (fabric_core_ready !== 1'b1 || credit_ready !== 1'b1)
      fail("fabric_core_ready or credit_ready was still low 20 edges after power-up");
  endtask

  function automatic bit drained();
    return header_plan.size() == 0 && beat_plan.size() == 0 && source_total() == 0 && !probe_pending && !fabric_header_valid
           && !fabric_data_valid && receiver.pending() == 0;
  endfunction

  task automatic report_state();
    for (int c = 0; c < 8; c++)
      if (receiver.class_pending(c) > 0)
        $display("  class %0d: %0d headers not seen, %0d header and %0d data credits given, %0d and %0d taken",
                 c, receiver.class_pending(c), receiver.given_header[c], receiver.given_data[c],
                 receiver.taken_header[c], receiver.taken_data[c]);
    if (header_plan.size() > 0)
      $display("  next header beat needs %0d beats, %0d accepted, %0d driven, %0d planned",
               header_needs[0], receiver.beats_in, beats_driven, beats_planned);
    $display("  header valid %b ready %b, data valid %b ready %b, sector valid %b ready %b, %0d sectors out",
             fabric_header_valid, fabric_header_ready, fabric_data_valid, fabric_data_ready, sector_valid,
             sector_ready, receiver.total_sectors);
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited = 0;
    generating = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drained()) begin
      report_state();
      fail($sformatf("traffic did not drain within %0d cycles: %0d headers and beats outstanding, %0d header beats and %0d data beats unsent",
                     limit, receiver.pending(), header_plan.size(), beat_plan.size()));
    end
    run(20);
  endtask

  task automatic wait_until_class_out(int cls, int count, int limit = 2000);
    int waited = 0;
    while (receiver.class_headers_out[cls] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic configure(int cls, int header_limit, int data_limit, int weight);
    ring.write(8'(cls), {12'h0, 4'(weight), 1'b0, 7'(data_limit), 1'b0, 7'(header_limit)});
  endtask

  // Strict checking of the header form resumes once the core has taken the new setting.
  task automatic set_compression(bit enable);
    receiver.compression = 2;
    ring.write(CONTROL, {31'h0, enable});
    run_ring(RELOAD_RING_CYCLES);
    receiver.compression = int'(enable);
  endtask

  // Returns in the first cycle in which the fabric may offer again.
  task automatic core_reset(int cycles);
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 1'b0;
    #0.001;
    if (fabric_header_ready !== 1'b0 || fabric_data_ready !== 1'b0)
      fail("a fabric ready output did not fall with rst_n");
    if (fabric_core_ready !== 1'b0 || credit_ready !== 1'b0)
      fail("fabric_core_ready or credit_ready did not fall with rst_n");
    run(cycles);
    receiver.compression = 2;
    #(period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 1'b1;

    for (int edges = 0; edges < 6 && !(fabric_core_ready && credit_ready); edges++) begin
      @(posedge clk);
      #(period_ns / 32.0);
    end
    if (fabric_core_ready !== 1'b1 || credit_ready !== 1'b1)
      fail("fabric_core_ready or credit_ready was still low six edges after rst_n rose");
    wait (!flush);
  endtask

  task automatic sector_rate_window(int cycles, output real rate, output real fill);
    longint sectors = receiver.total_sectors;
    longint bytes = receiver.total_filled_bytes;
    run(cycles);
    rate = real'(receiver.total_sectors - sectors) / real'(cycles);
    fill = 0.0;
    if (receiver.total_sectors > sectors)
      fill = real'(receiver.total_filled_bytes - bytes) / (64.0 * real'(receiver.total_sectors - sectors));
  endtask

  function automatic int fewest_pending();
    fewest_pending = receiver.class_pending(0);
    for (int c = 1; c < 8; c++)
      if (receiver.class_pending(c) < fewest_pending) fewest_pending = receiver.class_pending(c);
  endfunction

  // Rate between two sector departures, so that partly counted sectors do not bias it. A
  // non-zero keep also ends the window once a class has fewer headers left than that.
  task automatic header_drain_rate(longint from_headers, longint to_headers, output real rate, input int keep = 0);
    longint first_edge = -1;
    longint first_count;
    longint last_edge;
    longint last_count;
    longint seen = receiver.total_sectors;
    int waited = 0;
    while (receiver.total_headers < to_headers && !(keep > 0 && fewest_pending() < keep) && waited < 20000) begin
      @(posedge clk);
      waited++;
      if (receiver.total_sectors != seen) begin
        seen = receiver.total_sectors;
        if (first_edge < 0 && receiver.total_headers >= from_headers) begin
          first_edge = cycle;
          first_count = receiver.total_headers;
        end
        last_edge = cycle;
        last_count = receiver.total_headers;
      end
    end
    if (first_edge < 0 || last_edge <= first_edge) begin
      fail("the drain window saw too few sectors");
      rate = 0.0;
    end else begin
      rate = real'(last_count - first_count) / real'(last_edge - first_edge);
    end
  endtask

  task automatic hold_all(bit value);
    for (int c = 0; c < 8; c++) receiver.hold[c] = value;
  endtask

  // A zero limit empties every count, and the partner holds its returns until the bench
  // releases them. The limits then go back to 127 with the given weight.
  task automatic withdraw_credits(int weight);
    for (int c = 0; c < 8; c++) configure(c, 0, 0, weight);
    run_ring(RELOAD_RING_CYCLES);
    hold_all(1);
    for (int c = 0; c < 8; c++) begin
      receiver.forfeit(c);
      configure(c, 127, 127, weight);
    end
    run_ring(RELOAD_RING_CYCLES);
  endtask

  // A lone header at an empty class, planned next among the generator's traffic
  task automatic probe(int cls, logic [3:0] opcode, int limit = 400);
    int count = receiver.probe_count;
    int waited = 0;
    receiver.probe_class = cls;
    probe_opcode = opcode;
    probe_request = cls;
    while (receiver.probe_count == count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (receiver.probe_count == count) fail($sformatf("probe of class %0d never left", cls));
  endtask

  // One accepting edge of the sector port, with sector_ready forced low around it.
  task automatic accept_one_sector();
    skew();
    ready_value = 1;
    skew();
    ready_value = 0;
    run(2);
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    real fill;
    int probes = 0;
    int waited;

    start();
    receiver.check_closing = 1;
    profile(30, 35, 15, 20);
    generating = 1;
    run(600);
    sector_rate_window(1500, rate, fill);
    $display("FIGURE sector_rate %0.3f", rate);
    $display("FIGURE sector_fill %0.3f", fill);
    if (rate < 0.98) fail($sformatf("only %0.3f sectors a cycle left under backlog", rate));

    // A lone read with nothing ahead of it shows in cycle 6, in every class
    generating = 0;
    wait_drained();
    for (int c = 0; c < 8; c++) begin
      int seen = receiver.headers_out;
      plan(make_header(c, READ), 64'h0);
      while (receiver.headers_out == seen) @(posedge clk);
      if (receiver.last_latency != 6)
        fail($sformatf("a lone read with nothing ahead reached the outputs after %0d cycles, not 6", receiver.last_latency));
      run(20);
    end

    // Two short writes at empty classes 0 and 1, then a short read at empty class 2 on
    // the next edge. The writes leave sector 2 partial, and it must be closed early
    // enough for the read to show by cycle 7, but not ahead of the second beat.
    plan(header_at(0, 0, WRITE, 35'h100, 12'h010), header_at(1, 0, WRITE, 35'h200, 12'h020));
    plan(header_at(2, 0, READ, 35'h300, 12'h030), 64'h0);
    align_to_flit();
    begin
      int seen = receiver.class_headers_out[2];
      int shorts = receiver.short_out;
      data_mode = 1;
      plan(header_at(0, 0, WRITE, 35'h101, 12'h011), header_at(1, 0, WRITE, 35'h201, 12'h021));
      plan(header_at(2, 0, READ, 35'h301, 12'h031), 64'h0);
      while (receiver.class_headers_out[2] == seen) @(posedge clk);
      $display("FIGURE read_after_two_writes_latency %0d", receiver.last_latency);
      if (receiver.last_latency > 7)
        fail($sformatf("a short read one edge behind two short writes reached the outputs after %0d cycles, over 7", receiver.last_latency));
      wait_drained();
      if (receiver.short_out - shorts != 3)
        fail($sformatf("%0d of the two writes and the read were sent short, not 3", receiver.short_out - shorts));
      data_mode = 0;
    end

    // Single reads at an empty class behind seven classes of backlogged writes, three
    // for each class in turn
    profile(0, 100, 0, 0);
    data_mode = 1;
    generating = 1;
    run(300);
    for (int probe_class = 0; probe_class < 8; probe_class++) begin
      for (int c = 0; c < 8; c++) class_on[c] = (c != probe_class);
      run(30);
      waited = 0;
      while (receiver.class_pending(probe_class) > 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      receiver.probe_class = probe_class;
      for (int i = 0; i < 3; i++) begin
        run($urandom_range(40, 8));
        probe_beat = {64'h0, make_header(probe_class, READ)};
        probe_pending = 1;
        waited = 0;
        while (receiver.probe_count == probes && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (receiver.probe_count == probes) fail($sformatf("probe read of class %0d never left", probe_class));
        probes = receiver.probe_count;
      end
    end

    // Bursts of writes at empty classes behind a class 0 write backlog: classes 1 and 2 at
    // one edge, 3 and 4 at the next, 5 and 6 at the next and 7 at the fourth. The fabric
    // holds the headers back for nine cycles, long enough for all seven beats to be taken.
    profile(0, 100, 0, 0);
    for (int c = 1; c < 8; c++) class_on[c] = 0;
    data_mode = 1;
    generating = 1;
    run(300);
    receiver.probe_class = -1;
    for (int c = 1; c < 8; c++) receiver.probe_classes[c] = 1;
    for (int burst = 0; burst < 4; burst++) begin
      generating = 0;
      while (header_plan.size() > 0 || beat_plan.size() > 0 || fabric_header_valid || fabric_data_valid)
        @(posedge clk);
      for (int c = 1; c < 8; c++)
        while (receiver.class_pending(c) > 0) @(posedge clk);
      probes = receiver.probe_count;
      header_hold = 1;
      plan(make_header(1, WRITE), make_header(2, WRITE));
      plan(make_header(3, WRITE), make_header(4, WRITE));
      plan(make_header(5, WRITE), make_header(6, WRITE));
      plan(make_header(7, WRITE), 64'h0);
      run(9);
      header_hold = 0;
      generating = 1;
      waited = 0;
      while (receiver.probe_count < probes + 7 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (receiver.probe_count < probes + 7)
        fail($sformatf("only %0d of the seven burst writes at empty classes left", receiver.probe_count - probes));
      run($urandom_range(40, 10));
    end
    for (int c = 1; c < 8; c++) receiver.probe_classes[c] = 0;
    wait_drained();
    $display("FIGURE empty_queue_latency %0d", receiver.probe_latency_max);
    if (receiver.probe_latency_max > 10)
      fail($sformatf("a header at an empty class took %0d cycles, over the bound of 10", receiver.probe_latency_max));
  endtask

  localparam int PAIR_WINDOW = 600;     // long enough for a queue granted at two thirds of its rate to pass 110 headers

  task automatic test_header_rate();
    real rate;
    longint accepted;
    for (int c = 0; c < 8; c++) receiver.header_buffer[c] = 127;
    receiver.delay_min = 2;
    receiver.delay_max = 12;
    start();
    profile(60, 0, 0, 40);
    same_class_percent = 0;
    empty_lane_percent = 0;
    generating = 1;
    run(300);
    accepted = receiver.headers_in;
    run(1000);
    rate = real'(receiver.headers_in - accepted) / 1000.0;
    $display("FIGURE header_rate %0.3f", rate);
    if (rate < 1.98) fail($sformatf("only %0.3f headers a cycle were accepted", rate));
    wait_drained();

    // Two classes at a time, one in each lane, so that each of their queues takes and
    // grants a header every cycle. A stall at the sector port first builds a backlog in
    // both queues, which must then drain as fast as headers arrive. A queue that falls
    // behind passes 110 headers within the window.
    for (int pair = 0; pair < 4; pair++) begin
      for (int c = 0; c < 8; c++) class_on[c] = (c / 2 == pair);
      generating = 1;
      ready_value = 0;
      ready_forced = 1;
      run(60);
      ready_forced = 0;
      run(40);
      accepted = receiver.headers_in;
      run(PAIR_WINDOW);
      rate = real'(receiver.headers_in - accepted) / real'(PAIR_WINDOW);
      if (rate < 1.98)
        fail($sformatf("only %0.3f headers a cycle were accepted for classes %0d and %0d alone", rate, 2 * pair, 2 * pair + 1));
      wait_drained();
    end
  endtask

  localparam int BACKLOG_KEEP = 16;      // headers left in a class that end the weighted window
  localparam int MIXED_PER_CLASS = 24;   // a third of them with a beat, well inside each class's reserve

  task automatic test_backlog();
    real rate;
    real equal_rate;
    real weighted_rate;
    int per_class = 100;
    longint base;
    int counts [8];
    for (int c = 0; c < 8; c++) receiver.header_buffer[c] = 127;
    receiver.delay_min = 2;
    receiver.delay_max = 12;
    hold_all(1);
    start();
    profile(60, 0, 0, 40);
    round_robin = 1;
    same_class_percent = 0;
    empty_lane_percent = 0;
    generating = 1;
    while (receiver.headers_in < 8 * per_class) begin
      @(posedge clk);
      if (receiver.headers_in + 2 * header_plan.size() >= 8 * per_class) generating = 0;
    end
    run(50);
    if (receiver.headers_out != 0) fail($sformatf("%0d headers left with no credit given", receiver.headers_out));
    base = receiver.total_headers;
    for (int c = 0; c < 8; c++) counts[c] = receiver.class_headers_out[c];
    receiver.check_rotation = 16;
    hold_all(0);
    header_drain_rate(base + 40, base + 8 * per_class - 200, rate);
    receiver.check_rotation = 0;
    for (int c = 0; c < 8; c++)
      if (receiver.class_headers_out[c] - counts[c] < 60 || receiver.class_headers_out[c] - counts[c] > 90)
        fail($sformatf("class %0d took %0d of the first %0d headers at equal weights", c,
                       receiver.class_headers_out[c] - counts[c], receiver.total_headers - base));
    equal_rate = rate;
    $display("eight backlogged classes at equal weights: %0.3f headers a cycle", rate);
    if (rate < 3.9) fail($sformatf("only %0.3f headers a cycle left from eight backlogged classes", rate));
    wait_drained();

    // Equal weights of 2, with reads and writes mixed, so that groups also end at a
    // third beat and deficits run down to one between reloads
    withdraw_credits(2);
    profile(45, 20, 15, 20);
    round_robin = 1;
    same_class_percent = 0;
    empty_lane_percent = 0;
    base = receiver.headers_in;
    generating = 1;
    while (receiver.headers_in < base + 8 * MIXED_PER_CLASS) begin
      @(posedge clk);
      if (receiver.headers_in + 2 * header_plan.size() >= base + 8 * MIXED_PER_CLASS) generating = 0;
    end
    run(50);
    base = receiver.total_headers;
    for (int c = 0; c < 8; c++) counts[c] = receiver.class_headers_out[c];
    receiver.check_rotation = 16;
    hold_all(0);
    while (receiver.total_headers < base + 8 * MIXED_PER_CLASS - 16) @(posedge clk);
    receiver.check_rotation = 0;
    for (int c = 0; c < 8; c++)
      if (receiver.class_headers_out[c] - counts[c] < MIXED_PER_CLASS - 3)
        fail($sformatf("class %0d took %0d of the first %0d mixed headers at equal weights of 2", c,
                       receiver.class_headers_out[c] - counts[c], receiver.total_headers - base));
    wait_drained();

    // Seven backlogged classes, so that each queue in turn is the fourth of its group
    withdraw_credits(1);
    profile(60, 0, 0, 40);
    class_on[7] = 0;
    round_robin = 1;
    same_class_percent = 0;
    empty_lane_percent = 0;
    base = receiver.headers_in;
    generating = 1;
    while (receiver.headers_in < base + 7 * per_class) begin
      @(posedge clk);
      if (receiver.headers_in + 2 * header_plan.size() >= base + 7 * per_class) generating = 0;
    end
    run(50);
    base = receiver.total_headers;
    hold_all(0);
    header_drain_rate(base + 40, base + 7 * per_class - 200, rate);
    $display("seven backlogged classes: %0.3f headers a cycle", rate);
    if (rate < 3.9) fail($sformatf("only %0.3f headers a cycle left from seven backlogged classes", rate));
    wait_drained();

    // Weight 15 at class 0 and 1 elsewhere, after a core reset, with 100 long reads queued
    // in each class before the partner returns any credit. The classes drain at different
    // paces, so the window ends once one of them runs low.
    hold_all(1);
    core_reset(10);
    receiver.compression = 1;
    configure(0, 127, 127, 15);
    run_ring(RELOAD_RING_CYCLES);
    random_address = 1;
    for (int i = 0; i < 4 * per_class; i++) plan(make_header(2 * (i % 4), READ), make_header(2 * (i % 4) + 1, READ));
    random_address = 0;
    while (receiver.headers_in < 8 * per_class) @(posedge clk);
    run(50);
    if (receiver.headers_out != 0) fail($sformatf("%0d headers left with no credit given after the core reset", receiver.headers_out));
    base = receiver.total_headers;
    hold_all(0);
    header_drain_rate(base + 40, base + 8 * per_class - 200, weighted_rate, BACKLOG_KEEP);
    $display("eight backlogged classes with weight 15 at class 0: %0.3f headers a cycle", weighted_rate);
    $display("FIGURE backlog_header_rate %0.3f", (weighted_rate < equal_rate) ? weighted_rate : equal_rate);
    if (weighted_rate < 3.9)
      fail($sformatf("only %0.3f headers a cycle left from eight backlogged classes with weight 15 at class 0", weighted_rate));
    wait_drained();
  endtask

  localparam int HEADER_LIMITS [8] = '{5, 10, 20, 40, 80, 3, 6, 76};
  localparam int DATA_LIMITS [8] = '{1, 2, 4, 8, 16, 32, 3, 12};

  // Writes of every class, none with credit, offered against the space rule until both
  // channels stop. The beats taken by then show how many buffer entries were free.
  task automatic buffer_capacity(output int capacity);
    int accepted = receiver.beats_in;
    for (int c = 0; c < 8; c++) configure(c, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    hold_all(1);
    for (int c = 0; c < 8; c++) begin
      receiver.forfeit(c);
      configure(c, 127, 127, 1);
    end
    run_ring(RELOAD_RING_CYCLES);
    data_mode = 0;
    space_ignored = 1;
    for (int i = 0; i < 80; i++) plan(make_header((2 * i) % 8, WRITE), make_header((2 * i + 1) % 8, WRITE));
    run(400);
    capacity = receiver.beats_in - accepted;
    $display("beats taken with no credit in any class: %0d", capacity);
    if (capacity < 128) fail($sformatf("the buffer took only %0d beats with no credit in any class", capacity));
    if (fabric_data_ready !== 1'b0) fail("fabric_data_ready stays high with the buffer full");
    space_ignored = 0;
    hold_all(0);
    wait_drained();
  endtask

  task automatic test_credits();
    int baseline;
    int out;
    int counts [8];
    int first_capacity;
    int capacity;

    // Class 6 advertises tiny buffers, so grants and returns meet on its counters.
    receiver.header_buffer[6] = 3;
    receiver.data_buffer[6] = 2;
    receiver.delay_min = 0;
    receiver.delay_max = 3;
    start();
    buffer_capacity(first_capacity);
    profile(35, 40, 15, 10);
    generating = 1;
    run(1200);
    if (receiver.class_headers_out[6] < 50) fail($sformatf("class 6 sent only %0d headers on its small credit", receiver.class_headers_out[6]));
    wait_drained();

    // No grant without credit, and the class stalls alone
    receiver.delay_min = 4;
    receiver.delay_max = 30;
    configure(2, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    receiver.hold[2] = 1;
    receiver.forfeit(2);
    configure(2, 127, 127, 1);
    run_ring(RELOAD_RING_CYCLES);
    baseline = receiver.class_headers_out[2];
    profile(35, 40, 15, 10);
    space_aware = 1;
    generating = 1;
    run(300);
    out = receiver.headers_out;
    run(100);
    generating = 0;
    if (receiver.class_headers_out[2] != baseline) fail($sformatf("class 2 sent %0d headers with no credit", receiver.class_headers_out[2] - baseline));
    if (receiver.class_pending(2) == 0) fail("class 2 had no traffic to hold");
    if (receiver.headers_out - out < 40) fail($sformatf("other classes sent only %0d headers while class 2 was stalled", receiver.headers_out - out));
    receiver.hold[2] = 0;
    receiver.give(2, 31, 15);
    wait_drained();
    space_aware = 0;

    // Limits set through the ring are kept, in every class and every bit. Credits are
    // given while the queues are empty, so each count stops at its limit.
    for (int c = 0; c < 8; c++) configure(c, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    hold_all(1);
    for (int c = 0; c < 8; c++) begin
      receiver.forfeit(c);
      configure(c, HEADER_LIMITS[c], DATA_LIMITS[c], 1);
    end
    run_ring(RELOAD_RING_CYCLES);
    for (int c = 0; c < 8; c++) receiver.give(c, HEADER_LIMITS[c] + 20, DATA_LIMITS[c] + 10);
    run(20);
    for (int c = 0; c < 8; c++) begin
      counts[c] = receiver.class_headers_out[c];
      for (int i = 0; i < HEADER_LIMITS[c] + 3; i++) plan(make_header(c, READ), 64'h0);
    end
    run(600);
    for (int c = 0; c < 8; c++)
      if (receiver.class_headers_out[c] - counts[c] != HEADER_LIMITS[c])
        fail($sformatf("class %0d sent %0d reads under a header limit of %0d", c,
                       receiver.class_headers_out[c] - counts[c], HEADER_LIMITS[c]));

    // Writes behind the three reads left in each queue, with header credits to spare
    for (int c = 0; c < 8; c++) begin
      counts[c] = receiver.class_headers_out[c];
      configure(c, 127, DATA_LIMITS[c], 1);
      for (int i = 0; i < DATA_LIMITS[c] + 2; i++) plan(make_header(c, WRITE), 64'h0);
    end
    run_ring(RELOAD_RING_CYCLES);
    for (int c = 0; c < 8; c++) receiver.give(c, DATA_LIMITS[c] + 10, 0);
    run(600);
    for (int c = 0; c < 8; c++)
      if (receiver.class_headers_out[c] - counts[c] != 3 + DATA_LIMITS[c])
        fail($sformatf("class %0d sent %0d writes under a data limit of %0d", c,
                       receiver.class_headers_out[c] - counts[c] - 3, DATA_LIMITS[c]));
    for (int c = 0; c < 8; c++) configure(c, 127, 127, 1);
    hold_all(0);
    for (int c = 0; c < 8; c++) receiver.give(c, 0, 4);
    wait_drained();

    // The buffer holds as many beats as it did before the traffic, at least 128
    buffer_capacity(capacity);
    if (capacity != first_capacity)
      fail($sformatf("the buffer took %0d beats with no header after traffic, %0d before", capacity, first_capacity));

    blocked_class();
  endtask

  // Class 0 has no credit and its fabric holds 200 writes. A read response of class 4 and
  // write responses of the other classes, all with credits, must still leave. The bound
  // of 200 cycles is the 10-cycle latency with ample time for the fabric to reach them.
  task automatic blocked_class();
    int counts [8];
    int waited = 0;
    bit left;

    configure(0, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    receiver.hold[0] = 1;
    receiver.forfeit(0);
    configure(0, 127, 127, 1);
    run_ring(RELOAD_RING_CYCLES);
    data_mode = 0;
    space_aware = 1;
    for (int i = 0; i < 200; i++) class_source[0].push_back(make_header(0, WRITE));
    run(400);

    for (int c = 1; c < 8; c++) begin
      counts[c] = receiver.class_headers_out[c];
      class_source[c].push_back(make_header(c, (c == 4) ? READ_RESPONSE : WRITE_RESPONSE));
    end
    do begin
      @(posedge clk);
      waited++;
      left = 1;
      for (int c = 1; c < 8; c++) if (receiver.class_headers_out[c] == counts[c]) left = 0;
    end while (!left && waited < 200);
    if (!left)
      fail($sformatf("responses of classes 1 to 7 had not all left %0d cycles after they were offered behind %0d class 0 writes without credit",
                     waited, receiver.class_pending(0) + class_source[0].size()));
    else
      $display("responses of classes 1 to 7 left within %0d cycles, with %0d class 0 writes taken and %0d held by the fabric",
               waited, receiver.class_pending(0), class_source[0].size());

    receiver.hold[0] = 0;
    wait_drained();
    space_aware = 0;
  endtask

  task automatic test_ready_pause();
    // Ready low from reset while reads and writes arrive, so that the window fills
    ready_value = 0;
    ready_forced = 1;
    start();
    profile(50, 50, 0, 0);
    generating = 1;
    run(10);
    ready_forced = 0;
    run(40);
    generating = 0;
    wait_drained();

    // A link layer that raises ready only after it sees valid, so every sector after a
    // drain must load with ready low
    ready_after_valid = 1;
    for (int round = 0; round < 4; round++) begin
      profile(50, 50, 0, 0);
      generating = 1;
      run(100);
      wait_drained(2000);
    end
    ready_after_valid = 0;

    pause_permille = 100;
    pause_max = 6;
    long_pause_permille = 4;
    profile(30, 35, 15, 20);
    generating = 1;
    run(5000);
    wait_drained();
    if (receiver.stall_cycles < 100) fail($sformatf("only %0d stall cycles", receiver.stall_cycles));
  endtask

  // Grants of each class in one round at weights 1 to 8 with every queue backlogged. A
  // queue with its deficit spent takes one more grant on credit, and every queue takes
  // part while fewer than four are open, so a round lasts 10 cycles and 40 grants at four
  // a cycle.
  localparam int ROUND_SHARES [8] = '{2, 3, 4, 5, 5, 6, 7, 8};

  task automatic test_ring();
    logic [31:0] value;
    longint command_edge;
    longint base;

    start();

    // Defaults, unused addresses and counters at rest
    for (int a = 0; a <= 8; a++) ring.read(8'(a), value, command_edge);
    ring.read(8'h09, value, command_edge);
    ring.read(8'h0F, value, command_edge);
    ring.read(8'h15, value, command_edge);
    ring.read(8'h80, value, command_edge);
    ring.read(8'hFF, value, command_edge);
    read_counters();

    // Writes, reserved bits, weight 0, read-only and unused addresses
    ring.write(8'h03, 32'hFFFF_FFFF);
    ring.read(8'h03, value, command_edge);
    ring.write(8'h05, 32'h0000_2A15);
    ring.read(8'h05, value, command_edge);
    for (int a = 0; a < 8; a++) ring.write(8'(a), $urandom);
    for (int a = 0; a < 8; a++) ring.read(8'(a), value, command_edge);
    ring.write(CONTROL, 32'hFFFF_FFFE);
    ring.read(CONTROL, value, command_edge);
    ring.write(SECTOR_COUNT, 32'h1234_5678);
    ring.write(8'h40, 32'hCAFE_F00D);
    ring.read(8'h40, value, command_edge);
    read_counters();

    // Other stops' packets, back to back and with gaps
    for (int i = 0; i < 24; i++)
      ring.send(2'($urandom_range(3, 0)), 6'($urandom_range(63, 1)), 8'($urandom), $urandom, $urandom_range(2, 0) == 0 ? $urandom_range(3, 1) : 0);
    ring.send(2'b11, 6'd0, 8'h08, 32'h0);
    ring.send(2'b00, 6'd0, 8'h00, 32'hFFFF_FFFF);
    ring.read(8'h02, value, command_edge);
    ring.wait_idle();
    for (int a = 0; a < 8; a++) configure(a, 127, 127, 1);
    set_compression(1);

    // Compression toggled in mid-traffic, counters read on the way
    profile(30, 35, 15, 20);
    generating = 1;
    run(300);
    read_counters();
    base = receiver.short_out;
    set_compression(0);
    base = receiver.short_out;
    run(400);
    read_counters();
    if (receiver.short_out != base) fail("short headers were sent with compression off");
    set_compression(1);
    base = receiver.short_out;
    run(400);
    if (receiver.short_out == base) fail("no short header was sent with compression on");
    read_counters();
    wait_drained();

    // A at x with compression on, B at x+1 with it off, C at x+1 again with it on. C
    // does not follow B, so it must go long, and D at x+2 follows C and goes short.
    plan(header_at(4, 1, READ, 35'h2_4680, 12'h100), 64'h0);
    wait_drained();
    set_compression(0);
    plan(header_at(4, 1, READ, 35'h2_4681, 12'h101), 64'h0);
    wait_drained();
    set_compression(1);
    base = receiver.short_out;
    plan(header_at(4, 1, READ, 35'h2_4681, 12'h102), 64'h0);
    wait_drained();
    if (receiver.short_out != base) fail("a header at its stream's last address was sent short after compression came back on");
    plan(header_at(4, 1, READ, 35'h2_4682, 12'h103), 64'h0);
    wait_drained();
    if (receiver.short_out != base + 1) fail("the header after the one sent long was not sent short");

    // Match bits through the head prefetch: classes 5 and 6 alone at one header beat a
    // cycle, with short output pauses, so that a queue holding two prefetched heads is
    // granted in the cycle in which the next one arrives. Streams are followed in 70% of
    // headers, so the match bits of neighbouring entries differ.
    begin
      longint headers = receiver.total_headers;
      int shorts = receiver.short_out;
      wait_drained();
      for (int c = 0; c < 8; c++) class_on[c] = (c == 5 || c == 6);
      profile(100, 0, 0, 0);
      same_class_percent = 0;
      empty_lane_percent = 0;
      pause_permille = 150;
      pause_max = 3;
      generating = 1;
      run(3000);
      wait_drained();
      pause_permille = 0;
      for (int c = 0; c < 8; c++) class_on[c] = 1;
      $display("prefetch match bits: %0d headers of classes 5 and 6, %0d of them short",
               receiver.total_headers - headers, receiver.short_out - shorts);
    end

    // Weights 1 to 8: rate and shares of the first 288 headers of a backlog drain
    begin
      int counts [8];
      int shares [8];
      longint start_total;
      real rate;
      real expected;
      for (int c = 0; c < 8; c++) configure(c, 0, 0, c + 1);
      run_ring(RELOAD_RING_CYCLES);
      hold_all(1);
      for (int c = 0; c < 8; c++) receiver.forfeit(c);
      for (int c = 0; c < 8; c++) configure(c, 127, 127, c + 1);
      run_ring(RELOAD_RING_CYCLES);
      profile(100, 0, 0, 0);
      round_robin = 1;
      same_class_percent = 0;
      empty_lane_percent = 0;
      for (int i = 0; i < 400; i++) plan_random();
      while (receiver.headers_in < receiver.headers_out + 800) @(posedge clk);
      for (int c = 0; c < 8; c++) counts[c] = receiver.class_headers_out[c];
      start_total = receiver.total_headers;
      for (int c = 0; c < 8; c++) receiver.give(c, 31, 15);
      hold_all(0);
      header_drain_rate(start_total + 8, start_total + 288, rate);
      if (rate < 3.9) fail($sformatf("only %0.3f headers a cycle left from eight backlogged classes at weights 1 to 8", rate));

      // The deficits and borrow marks left by the weight-1 traffic before (0 or 1 each), or
      // a reload, and the rotation's starting queue shift the first rounds. From every such
      // start, a model of the rule keeps each class within 6.6 grants of its fraction of the
      // first 288 headers, so 7 is allowed.
      for (int c = 0; c < 8; c++) begin
        shares[c] = receiver.class_headers_out[c] - counts[c];
        expected = real'(ROUND_SHARES[c]) * real'(receiver.total_headers - start_total) / 40.0;
        if (real'(shares[c]) < expected - 7.0 || real'(shares[c]) > expected + 7.0)
          fail($sformatf("class %0d took %0d of the first %0d headers at weight %0d, %0.1f expected",
                         c, shares[c], receiver.total_headers - start_total, c + 1, expected));
      end
      $display("shares of the first %0d headers at weights 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d, %0.3f headers a cycle",
               receiver.total_headers - start_total, shares[0], shares[1], shares[2], shares[3], shares[4], shares[5],
               shares[6], shares[7], rate);
      if (shares[7] < 2 * shares[0])
        fail($sformatf("class 7 at weight 8 took %0d headers and class 0 at weight 1 took %0d", shares[7], shares[0]));
      wait_drained();
    end
    for (int c = 0; c < 8; c++) configure(c, 127, 127, 1);

    // Counters at rest are exact
    run_ring(RELOAD_RING_CYCLES);
    read_counters();
  endtask

  localparam int ALLOTTED_HEADERS [8] = '{5, 3, 7, 2, 5, 4, 7, 6};
  localparam int ALLOTTED_BEATS [8] = '{1, 2, 1, 3, 2, 1, 4, 3};

  task automatic test_core_reset();
    logic [31:0] value;
    longint command_edge;
    int baseline;
    int out;

    start();

    // Core reset while the partner owes the last quarter of a write whose header has left
    align_to_flit();
    ready_value = 0;
    ready_forced = 1;
    plan(make_header(4, WRITE), 64'h0);
    run(40);
    accept_one_sector();
    if (!receiver.beat_active) fail("the sector with the write header did not leave the beat owed");
    if (sector_valid !== 1'b1) fail("no sector was waiting at sector_ready low when the core was reset");
    out = receiver.cover_reset_owed;
    core_reset(40);

    // No sector after the reset while ready stays low
    for (int edges = 0; edges < 30; edges++) begin
      @(posedge clk);
      if (sector_valid !== 1'b0) begin
        fail("sector_valid is high after a core reset with sector_ready held low and nothing sent");
        break;
      end
    end
    ready_forced = 0;
    if (receiver.cover_reset_owed != out + 1) fail("the link reset did not drop an owed beat");
    receiver.compression = 1;
    run(10);
    plan(make_header(4, READ), make_header(5, WRITE));
    plan(make_header(4, READ), 64'h0);
    wait_drained();

    // Beats taken while the fabric still holds their headers. The fabric drops those
    // headers and everything it still offers, and each write after the reset must leave
    // with its own beat.
    for (int mode = 0; mode < 3; mode++) begin
      int accepted = receiver.headers_in;
      int beats = receiver.beats_in;
      data_mode = 0;
      header_hold = 1;
      plan(make_header(6, WRITE), 64'h0);
      plan(make_header(5, WRITE), make_header(4, WRITE));
      plan(make_header(7, WRITE), make_header(5, WRITE));
      run(20);
      if (receiver.beats_in < beats + 2 || receiver.headers_in != accepted)
        fail("the writes' beats were not taken ahead of their headers");
      core_reset(10 + 10 * mode);
      header_hold = 0;
      data_mode = mode;
      receiver.compression = 1;
      plan(make_header(7, WRITE), make_header(5, WRITE));
      plan(make_header(4, WRITE), 64'h0);
      plan(make_header(5, READ_RESPONSE), make_header(4, WRITE));
      plan(64'h0, make_header(7, WRITE));
      wait_drained();
    end
    data_mode = 0;

    set_compression(0);
    configure(3, 4, 127, 1);
    run_ring(RELOAD_RING_CYCLES);
    profile(30, 35, 15, 20);
    class_on[3] = 0;

    for (int round = 0; round < 2; round++) begin
      data_mode = round;
      generating = 1;
      run($urandom_range(500, 300));
      read_counters();
      fork
        core_reset(120);
        begin
          run_ring(2);
          ring.read(SECTOR_COUNT, value, command_edge);
          check_counter(0, value, command_edge);
        end
      join
      run_ring(RELOAD_RING_CYCLES);
      receiver.compression = 0;
      read_counters();

      // The header limit of class 3 is back from the ring
      receiver.hold[3] = 1;
      baseline = receiver.class_headers_out[3];
      for (int i = 0; i < 10; i++) plan(make_header(3, READ), 64'h0);
      run(300);
      out = receiver.class_headers_out[3] - baseline;
      if (out > 4) fail($sformatf("class 3 sent %0d headers against a reloaded header limit of 4", out));
      receiver.give(3, 31, 0);
      run(300);
      if (receiver.class_headers_out[3] - baseline != out + 4)
        fail($sformatf("class 3 sent %0d headers after 31 credits against a reloaded limit of 4", receiver.class_headers_out[3] - baseline - out));
      receiver.hold[3] = 0;
      receiver.give(3, 31, 0);
    end
    wait_drained();

    // Allotments around the reset's end. Full fields are returned in every cycle with
    // credit_ready low, and the partner's own returns come back only after 600 cycles, so
    // each class must send exactly its allotment: reads in classes 0 to 3 against header
    // credits, writes in classes 4 to 7 against data credits.
    configure(3, 127, 127, 1);
    run_ring(RELOAD_RING_CYCLES);
    for (int c = 0; c < 8; c++) begin
      receiver.header_buffer[c] = ALLOTTED_HEADERS[c];
      receiver.data_buffer[c] = ALLOTTED_BEATS[c];
    end
    for (int variant = 0; variant < 3; variant++) begin
      receiver.reset_noise = 1;
      receiver.relink_wait = (variant == 2) ? 5 : 0;
      if (variant == 1) begin
        profile(30, 35, 15, 20);
        generating = 1;
        run(200);
        generating = 0;
        core_reset(1);
      end else begin
        core_reset(variant == 0 ? 40 : 3);
      end
      receiver.delay_min = 600;
      receiver.delay_max = 600;
      receiver.compression = 2;
      for (int c = 0; c < 8; c++)
        for (int i = 0; i < ((c < 4) ? ALLOTTED_HEADERS[c] : ALLOTTED_BEATS[c]) + 2; i++)
          plan(make_header(c, (c < 4) ? READ : WRITE), 64'h0);
      run(300);
      for (int c = 0; c < 8; c++) begin
        int allotted = (c < 4) ? ALLOTTED_HEADERS[c] : ALLOTTED_BEATS[c];
        if (receiver.class_headers_out[c] != allotted)
          fail($sformatf("class %0d sent %0d %s on an allotment of %0d after a core reset of variant %0d",
                         c, receiver.class_headers_out[c], (c < 4) ? "reads" : "writes", allotted, variant));
      end
      receiver.reset_noise = 0;
      receiver.delay_min = 4;
      receiver.delay_max = 40;
      wait_drained();
    end
    receiver.relink_wait = 0;
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    longint command_edge;
    longint sectors;

    start();
    profile(30, 35, 15, 20);
    generating = 1;

    // A reset in the middle of a response takes ring_out_valid low at once
    run(100);
    ring.send(2'b10, 6'd0, CONTROL, 32'h0);
    while (ring_out_valid !== 1'b1) @(posedge ring_clk);
    #2.7;
    ring_rst_n = 1'b0;
    #0.001;
    if (ring_out_valid !== 1'b0) fail("ring_out_valid did not fall with ring_rst_n in the middle of a packet");
    run_ring(4);
    #3.1;
    ring_rst_n = 1'b1;
    run_ring(RELOAD_RING_CYCLES);

    for (int updates = 1; updates <= 2; updates++) begin
      run(200);
      set_compression(0);
      if (updates == 2) begin
        configure(2, 100, 50, 5);
        run_ring(RELOAD_RING_CYCLES);
      end
      read_counters();
      ring.wait_idle();

      // Assert between edges, and offer bytes that must be dropped
      #($urandom_range(90, 10) / 10.0);
      receiver.compression = 2;
      ring_rst_n = 1'b0;
      #0.001;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid did not fall with ring_rst_n");
      sectors = receiver.total_sectors;
      run_ring(2);
      ring.garbage = 1;
      run_ring(8);
      ring.garbage = 0;
      run_ring(2);
      if (receiver.total_sectors == sectors) fail("traffic stopped during the ring reset");

      // A byte at the first edge after the reset is dropped, and a read starts at the fourth
      #3.1;
      ring_rst_n = 1'b1;
      ring.stray_byte(8'h88);
      ring.send(2'b10, 6'd0, CONTROL, 32'h0, 2);
      run_ring(RELOAD_RING_CYCLES);
      receiver.compression = 1;
      for (int a = 0; a <= 8; a++) ring.read(8'(a), value, command_edge);
      read_counters();
      run(400);
    end
    wait_drained();
  endtask

  // Lone reads close one sector each, until the next sector starts a flit.
  task automatic align_to_flit();
    wait_drained();
    for (int i = 0; i < 12 && receiver.expect_index != 0; i++) begin
      plan(make_header(7, READ), 64'h0);
      wait_drained();
    end
  endtask

  // Classes 0 to 4 are released together from a held backlog of long headers, with
  // one write behind a number of reads in one class. The class before it in the
  // rotation runs out trim headers early, which moves the write by single long headers.
  // Returns the write's place, counted from the start of the flit.
  task automatic flit_end_trial(int write_class, int reads, int trim, output int place);
    int accepted;
    int count [5];
    int trimmed = (write_class + 4) % 5;
    longint first_flit;

    align_to_flit();
    first_flit = receiver.flits_out;
    accepted = receiver.headers_in;
    for (int c = 0; c < 5; c++) count[c] = reads + 12;
    count[trimmed] = (reads + 1 > trim) ? reads + 1 - trim : 0;
    count[write_class] = reads + 2;
    random_address = 1;
    for (int c = 0; c < 5; c++)
      for (int i = 0; i < count[c]; i++)
        plan(make_header(c, (c == write_class && i == reads) ? WRITE : READ), 64'h0);
    random_address = 0;
    while (receiver.headers_in < accepted + count[0] + count[1] + count[2] + count[3] + count[4]) @(posedge clk);
    for (int c = 0; c < 5; c++) receiver.give(c, count[c], c == write_class ? 1 : 0);
    wait_drained();
    place = int'(receiver.last_data_header_place - 160 * first_flit);
  endtask

  // Headers planned as lone beats, held until all are queued, then given their credits in
  // one cycle so that the arbiter can grant them as one group
  task automatic release_together(logic [63:0] headers [$]);
    int accepted = receiver.headers_in;
    foreach (headers[i]) plan(headers[i], 64'h0);
    while (receiver.headers_in < accepted + headers.size()) @(posedge clk);
    run(5);
    foreach (headers[i]) receiver.give(int'(headers[i][8:6]), 1, int'(headers[i][5]));
    wait_drained();
  endtask

  // Two headers in one beat at empty queues whose classes already hold their credits,
  // so that both are marked new together and granted as one group. Queues that are not
  // new are held to the drain limit in an idle stream and may not pair up there.
  task automatic arrive_together(logic [63:0] lane0, logic [63:0] lane1);
    receiver.give(int'(lane0[8:6]), 1, int'(lane0[5]));
    receiver.give(int'(lane1[8:6]), 1, int'(lane1[5]));
    run(10);
    plan(lane0, lane1);
    wait_drained();
  endtask

  // Header beats at empty queues whose classes hold their credits, taken while the grant
  // stage holds, so that every lane is marked new before the next grant and all are
  // granted as one group. Two lone reads close two sectors, and sector_ready low holds
  // them in the sector register and the skid, which holds the grant stage.
  task automatic arrive_held(logic [127:0] beats [$]);
    int accepted = receiver.headers_in;
    int lanes = 0;
    wait_drained();
    if (receiver.expect_index == 8) begin
      plan(make_header(7, READ), 64'h0);
      wait_drained();
    end
    foreach (beats[i])
      for (int lane = 0; lane < 2; lane++)
        if (beats[i][64*lane+2 +: 4] != 4'h0) begin
          receiver.give(int'(beats[i][64*lane+6 +: 3]), 1, int'(beats[i][64*lane+5]));
          lanes++;
        end
    run(10);
    ready_value = 0;
    ready_forced = 1;
    plan(make_header(7, READ), 64'h0);
    plan(64'h0, make_header(7, READ));
    accepted = receiver.headers_in;
    while (receiver.headers_in < accepted + 2) @(posedge clk);
    run(12);
    accepted = receiver.headers_in;
    foreach (beats[i]) plan(beats[i][63:0], beats[i][127:64]);
    while (receiver.headers_in < accepted + lanes) @(posedge clk);
    run(4);
    ready_forced = 0;
    wait_drained();
  endtask

  // Next group away from flit slot 0
  task automatic leave_slot_0();
    if (receiver.expect_index == 0) begin
      plan(make_header(7, READ), 64'h0);
      wait_drained();
    end
  endtask

  // Groups that share their first places: two long writes against one at flit slot 0, and
  // the short groups {W1, W2} and {W1, W2, R3, R4} in an ordinary slot. Classes 0 to 3
  // must be held.
  task automatic look_alike_groups();
    int earlier;

    random_address = 1;
    align_to_flit();
    earlier = receiver.cover_pair_past_slot_0;
    arrive_together(make_header(0, WRITE), make_header(1, WRITE));
    if (receiver.cover_pair_past_slot_0 == earlier)
      fail("two long writes granted together at flit slot 0 did not both go to slot 1");

    align_to_flit();
    earlier = receiver.cover_write_in_slot_0;
    release_together('{make_header(2, WRITE)});
    if (receiver.cover_write_in_slot_0 == earlier)
      fail("a long write granted alone at flit slot 0 did not leave its beat in slot 1");
    random_address = 0;

    // Contexts for the short groups
    release_together('{header_at(0, 3, READ, 35'h4000, 12'h200), header_at(1, 3, READ, 35'h5000, 12'h300),
                       header_at(2, 3, READ, 35'h6000, 12'h400), header_at(3, 3, READ, 35'h7000, 12'h500)});
    leave_slot_0();
    earlier = receiver.cover_short_pair;
    arrive_together(header_at(0, 3, WRITE, 35'h4001, 12'h201), header_at(1, 3, WRITE, 35'h5001, 12'h301));
    if (receiver.cover_short_pair == earlier)
      fail("two short writes granted together did not share an ordinary slot with two nulls");

    earlier = receiver.cover_short_four;
    arrive_held('{{header_at(1, 3, WRITE, 35'h5002, 12'h302), header_at(0, 3, WRITE, 35'h4002, 12'h202)},
                  {header_at(3, 3, READ, 35'h7001, 12'h501), header_at(2, 3, READ, 35'h6001, 12'h401)}});
    if (receiver.cover_short_four == earlier)
      fail("two short writes and two short reads granted together did not share an ordinary slot");
  endtask

  task automatic test_flit_boundary();
    longint sectors;
    for (int c = 0; c < 8; c++) receiver.header_buffer[c] = 127;
    start();

    // Directed ends of flits, swept until a data header lands at sector 9 offset 40
    // and a header at offset 48 runs on into the next flit
    for (int c = 0; c < 5; c++) configure(c, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    for (int c = 0; c < 5; c++) begin
      receiver.hold[c] = 1;
      receiver.forfeit(c);
    end
    for (int c = 0; c < 5; c++) configure(c, 127, 127, 1);
    run_ring(RELOAD_RING_CYCLES);
    profile(60, 0, 0, 40);
    data_mode = 1;
    begin
      int place;
      for (int write_class = 4; write_class >= 0 && receiver.cover_data_header_at_40 == 0; write_class--)
        for (int trim = 0; trim < 8 && receiver.cover_data_header_at_40 == 0; trim++) begin
          flit_end_trial(write_class, 11, trim, place);
          if (place < 4 * 38) break;
        end
    end
    look_alike_groups();

    hold_all(0);

    // Header-only traffic, mostly long
    profile(60, 0, 0, 40);
    sequential_percent = 30;
    empty_lane_percent = 0;
    same_class_percent = 0;
    sectors = receiver.total_sectors;
    generating = 1;
    while (receiver.total_sectors < sectors + 1010) @(posedge clk);
    wait_drained();

    // Write-only traffic
    profile(0, 100, 0, 0);
    sectors = receiver.total_sectors;
    generating = 1;
    while (receiver.total_sectors < sectors + 1010) @(posedge clk);
    wait_drained();

    // Mixed traffic
    profile(30, 35, 15, 20);
    sectors = receiver.total_sectors;
    generating = 1;
    while (receiver.total_sectors < sectors + 600) @(posedge clk);
    wait_drained();

    // Mixed traffic of long headers only, for long headers at slot 39 and groups of two
    // long headers that pass over slots 39 and 0
    set_compression(0);
    profile(40, 35, 10, 15);
    sectors = receiver.total_sectors;
    generating = 1;
    while (receiver.total_sectors < sectors + 1000) @(posedge clk);
    wait_drained();

    // Reads and writes alone, until a pair of long headers has passed over slots 39 and 0
    for (int round = 0; round < 4 && receiver.cover_group_past_flit_end == 0; round++) begin
      profile(60 - 10 * round, 40 + 10 * round, 0, 0);
      same_class_percent = 0;
      empty_lane_percent = 0;
      sectors = receiver.total_sectors;
      generating = 1;
      while (receiver.total_sectors < sectors + 800) @(posedge clk);
      wait_drained();
    end
    set_compression(1);
    $display("long headers at slot 39 followed by one at slot 0 place 1: %0d, data groups in slot 1 after null slots 39 and 0: %0d, of which after three places in slot 38: %0d",
             receiver.cover_long_over_crc, receiver.cover_group_past_flit_end, receiver.cover_group_after_three);
    if (receiver.cover_long_over_crc == 0) fail("no long header at slot 39 place 0 was followed by a long header at slot 0 place 1");
    if (receiver.cover_group_past_flit_end == 0) fail("no data group of four places passed over null slots 39 and 0");

    $display("write pairs moved past slot 0: %0d, single writes in slot 0: %0d, short write pairs with two nulls: %0d, short groups of four: %0d",
             receiver.cover_pair_past_slot_0, receiver.cover_write_in_slot_0, receiver.cover_short_pair, receiver.cover_short_four);
    if (receiver.cover_data_header_at_40 == 0) fail("no data header was placed at sector 9 offset 40");
    if (receiver.cover_header_at_48 == 0) fail("no header was placed at sector 9 offset 48");
    if (receiver.cover_run_on_flit == 0) fail("no header group ran on from sector 9 offset 48 into the next flit");

    close_latency_trials();
  endtask

  task automatic test_reorder();
    start();

    // Class 0 writes wait for credits while class 1 and 2 writes that came later leave
    data_mode = 1;
    configure(0, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    receiver.hold[0] = 1;
    receiver.forfeit(0);
    configure(0, 127, 127, 1);
    plan(make_header(0, WRITE), make_header(1, WRITE));
    plan(make_header(0, WRITE), make_header(2, WRITE));
    plan(make_header(1, WRITE), make_header(0, WRITE));
    wait_until_class_out(1, 2);
    wait_until_class_out(2, 1);
    run(100);
    if (receiver.class_headers_out[1] != 2 || receiver.class_headers_out[2] != 1 || receiver.class_headers_out[0] != 0)
      fail("the later writes of classes 1 and 2 did not pass the stalled class 0");
    receiver.hold[0] = 0;
    receiver.give(0, 31, 15);
    wait_drained();

    // Both lanes of one class, empty lanes, and each order of beat and header
    for (int mode = 0; mode < 3; mode++) begin
      data_mode = mode;
      plan(make_header(5, WRITE), make_header(5, WRITE));
      plan(make_header(5, READ), make_header(5, READ_RESPONSE));
      plan(64'h0, make_header(6, WRITE));
      plan(make_header(6, READ_RESPONSE), 64'h0);
      plan(64'h0, 64'h0);
      plan(make_header(7, WRITE), make_header(6, WRITE));
      wait_drained();
    end

    // Random holds shuffle the classes
    profile(20, 50, 20, 10);
    same_class_percent = 15;
    empty_lane_percent = 10;
    header_gap_percent = 10;
    data_gap_percent = 10;
    generating = 1;
    for (int step = 0; step < 12; step++) begin
      data_mode = step % 3;
      for (int c = 0; c < 8; c++) receiver.hold[c] = ($urandom_range(3, 0) == 0);
      run(150);
    end
    hold_all(0);
    wait_drained();
    profile(30, 35, 15, 20);

    groups_of_four();
  endtask

  // Reads at four empty queues, given their credits in one cycle, are four new queues
  // that fit one group. They start a sector, since the one before was closed, so all
  // four must leave in that sector whatever their forms.
  task automatic groups_of_four();
    logic [63:0] headers [$];
    longint sectors;

    withdraw_credits(1);
    for (int set = 0; set < 256; set++) begin
      if ($countones(set) != 4) continue;
      headers.delete();
      for (int c = 0; c < 8; c++)
        if (set[c]) headers.push_back(make_header(c, READ));
      sectors = receiver.total_sectors;
      release_together(headers);
      if (receiver.total_sectors - sectors != 1)
        fail($sformatf("reads released together at classes %08b left in %0d sectors, not one", 8'(set), receiver.total_sectors - sectors));
    end
    hold_all(0);
  endtask

  task automatic test_mixed();
    start();
    for (int c = 0; c < 8; c++) configure(c, $urandom_range(127, 20), $urandom_range(127, 10), $urandom_range(15, 0));
    receiver.delay_min = 1;
    receiver.delay_max = 60;
    pause_permille = 30;
    pause_max = 4;
    long_pause_permille = 2;
    profile(30, 35, 15, 20);
    same_class_percent = 10;
    empty_lane_percent = 10;
    generating = 1;
    for (int step = 0; step < 8; step++) begin
      data_mode = $urandom_range(2, 0);
      header_gap_percent = $urandom_range(30, 0);
      data_gap_percent = $urandom_range(30, 0);
      if (step % 3 == 2) set_compression($urandom_range(1, 0));
      run(400);
    end
    wait_drained();
    set_compression(1);
    read_counters();
  endtask

  task automatic test_writes();
    real rate;
    real fill;
    start();
    receiver.check_closing = 1;
    profile(0, 100, 0, 0);
    generating = 1;
    run(500);
    sector_rate_window(1500, rate, fill);
    $display("FIGURE write_sector_rate %0.3f", rate);
    $display("FIGURE write_sector_fill %0.3f", fill);
    wait_drained();

    // One class of long writes, whose beats cross every flit boundary
    for (int c = 1; c < 8; c++) class_on[c] = 0;
    random_address = 1;
    generating = 1;
    run(300);
    sector_rate_window(1500, rate, fill);
    $display("one class of long writes: %0.3f sectors a cycle, fill %0.3f", rate, fill);
    if (rate < 0.995) fail($sformatf("only %0.3f sectors a cycle from one class of long writes", rate));
    wait_drained();
    random_address = 0;
    for (int c = 1; c < 8; c++) class_on[c] = 1;

    // Reads at empty class 7 while classes 0 and 1 are backlogged with writes
    profile(0, 100, 0, 0);
    for (int c = 2; c < 8; c++) class_on[c] = 0;
    data_mode = 1;
    generating = 1;
    run(300);
    receiver.probe_latency_max = 0;
    for (int i = 0; i < 8; i++) begin
      run($urandom_range(50, 20));
      probe(7, READ);
    end
    $display("FIGURE backlog_read_latency %0d", receiver.probe_latency_max);
    if (receiver.probe_latency_max > 8)
      fail($sformatf("a read at an empty class behind two classes of writes took %0d cycles, over 8", receiver.probe_latency_max));
    wait_drained();

    // Writes at empty class 7 while classes 0 to 3 hold writes and 4 to 6 long reads.
    // The reads are queued first with the port stalled, so that those queues stay
    // backlogged and none of them is marked new while a probe waits.
    ready_value = 0;
    ready_forced = 1;
    random_address = 1;
    begin
      int accepted = receiver.headers_in;
      for (int i = 0; i < 150; i++) plan(make_header(4 + i % 3, READ), make_header(4 + (i + 1) % 3, READ));
      while (receiver.headers_in < accepted + 300) @(posedge clk);
    end
    profile(0, 100, 0, 0);
    for (int c = 4; c < 8; c++) class_on[c] = 0;
    data_mode = 1;
    generating = 1;
    run(100);
    ready_forced = 0;
    run(60);
    receiver.probe_latency_max = 0;
    for (int i = 0; i < 5; i++) begin
      run($urandom_range(30, 15));
      if (receiver.class_pending(4) < 10 || receiver.class_pending(5) < 10 || receiver.class_pending(6) < 10)
        fail("the read backlog of classes 4 to 6 ran dry before the write probes ended");
      probe(7, WRITE);
    end
    $display("FIGURE write_behind_reads_latency %0d", receiver.probe_latency_max);
    if (receiver.probe_latency_max > 10)
      fail($sformatf("a write at an empty class behind writes and long reads took %0d cycles, over 10", receiver.probe_latency_max));
    random_address = 0;
    wait_drained();

    flit_end_reads();
    first_read_pairs();
    $display("FIGURE closings_under_backlog %0d", receiver.closed_under_backlog);
  endtask

  // Long reads at empty class 2 behind writes of classes 0 and 1, the full-size form of
  // the grant-pipeline model's closing counterexample. A read that lands at flit slot 39
  // place 0 while a long write ranks next is granted alone, and with four complete
  // sectors ahead its sector must close with a null at place 2, or the output loses a
  // cycle. The arrival is swept over 41 offsets, first with the generator's mix of short
  // and long writes and then with long writes only, whose next pair leaves slot 0 empty
  // after the close. No cycle of the phase may go without a sector under backlog.
  localparam int FLIT_END_READS = 160;

  task automatic flit_end_reads();
    logic [34:0] address = 35'h7_0000_0000;
    int at_slot_39 [2] = '{0, 0};
    int closings = receiver.flit_end_closings;
    int closings_under_backlog = receiver.flit_end_closings_under_backlog;
    int gaps = receiver.backlog_gaps;
    int waited;
    int probes;

    profile(0, 100, 0, 0);
    for (int c = 2; c < 8; c++) class_on[c] = 0;
    data_mode = 1;
    receiver.probe_class = 2;
    for (int mix = 0; mix < 2; mix++) begin
      random_address = (mix == 1);
      generating = 1;
      run(300);
      for (int i = 0; i < FLIT_END_READS; i++) begin
        run(8 + i % 41);
        probes = receiver.probe_count;

        // Addresses two apart never match the stream context, so every read is long
        address += 35'd2;
        probe_beat = {64'h0, header_at(2, 0, READ, address, 12'h000)};
        probe_pending = 1;
        waited = 0;
        while (receiver.probe_count == probes && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        if (receiver.probe_count == probes) fail("a long read at empty class 2 behind writes of classes 0 and 1 never left");
        else if (receiver.last_probe_slot == 39 && receiver.last_probe_place == 0) at_slot_39[mix]++;
      end
      wait_drained();
    end
    random_address = 0;

    $display("long reads at flit slot 39 place 0 behind writes of classes 0 and 1: %0d of %0d with mixed writes, %0d of %0d with long writes",
             at_slot_39[0], FLIT_END_READS, at_slot_39[1], FLIT_END_READS);
    $display("FIGURE flit_end_closings %0d", receiver.flit_end_closings - closings);
    $display("FIGURE flit_end_closings_under_backlog %0d", receiver.flit_end_closings_under_backlog - closings_under_backlog);
    if (at_slot_39[0] == 0 || at_slot_39[1] == 0)
      fail("no long read behind the write backlog landed at flit slot 39 place 0");
    if (receiver.flit_end_closings_under_backlog == closings_under_backlog)
      fail("no sector 9 closed from slot 39 place 2 under backlog was seen");
    if (receiver.backlog_gaps != gaps)
      fail($sformatf("%0d cycles went without a sector under write backlog at flit ends", receiver.backlog_gaps - gaps));
  endtask

  // Pairs of long reads at empty classes 2 and 3, in one header beat, behind writes of
  // classes 0 and 1. A pair granted together at the start of a slot fills it, and the
  // write ranked next cannot join, so with 16 slots ahead the rest of the sector must be
  // closed with null slots or the output loses a cycle. The arrival is swept over 37
  // offsets.
  localparam int FIRST_READ_PAIRS = 160;

  task automatic first_read_pairs();
    logic [34:0] address = 35'h6_0000_0000;
    int closings = receiver.first_read_closings;
    int gaps = receiver.backlog_gaps;
    int together = 0;
    int room_behind = 0;
    int closed_behind = 0;
    int waited;
    int probes;

    profile(0, 100, 0, 0);
    for (int c = 2; c < 8; c++) class_on[c] = 0;
    data_mode = 1;
    receiver.probe_class = -1;
    receiver.probe_classes[2] = 1;
    receiver.probe_classes[3] = 1;
    receiver.probe_latency_max = 0;
    generating = 1;
    run(300);
    for (int i = 0; i < FIRST_READ_PAIRS; i++) begin
      run(8 + i % 37);
      probes = receiver.probe_count;

      // Even addresses never follow the last one, so both reads are long
      address += 35'd2;
      probe_beat = {header_at(3, 0, READ, address, 12'h000), header_at(2, 0, READ, address, 12'h000)};
      probe_pending = 1;
      waited = 0;
      while (receiver.probe_count < probes + 2 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (receiver.probe_count < probes + 2) begin
        fail("a pair of long reads at empty classes 2 and 3 behind writes of classes 0 and 1 never left");
        break;
      end

      // Both in one slot, from place 0
      if (receiver.previous_probe_at % 4 == 0 && receiver.last_probe_at == receiver.previous_probe_at + 2) begin
        together++;
        if (receiver.last_probe_at / 4 % 4 != 3) room_behind++;
        if (receiver.first_read_close_at == receiver.last_probe_at) closed_behind++;
      end
    end
    wait_drained();
    receiver.probe_classes[2] = 0;
    receiver.probe_classes[3] = 0;

    $display("pairs of long reads at empty classes 2 and 3 behind writes of classes 0 and 1: %0d of %0d in one slot from place 0, %0d of them with slots left in the sector, %0d closed behind",
             together, FIRST_READ_PAIRS, room_behind, closed_behind);
    $display("FIGURE first_read_pairs_together %0d", together);
    $display("FIGURE first_read_pair_closings %0d", closed_behind);
    $display("FIGURE first_read_closings %0d", receiver.first_read_closings - closings);
    $display("FIGURE first_read_pair_latency %0d", receiver.probe_latency_max);
    if (closed_behind == 0)
      fail("no sector closed behind a pair of first reads granted together under write backlog was seen");
    if (receiver.backlog_gaps != gaps)
      fail($sformatf("%0d cycles went without a sector under write backlog behind pairs of first reads", receiver.backlog_gaps - gaps));
    if (receiver.probe_latency_max > 10)
      fail($sformatf("a read of a pair at empty classes took %0d cycles, over the bound of 10", receiver.probe_latency_max));
  endtask

  // Lone reads close one sector each, until the next sector has the given index.
  task automatic align_to_sector(int index);
    wait_drained();
    for (int i = 0; i < 12 && receiver.expect_index != index; i++) begin
      plan(make_header(7, READ), 64'h0);
      wait_drained();
    end
  endtask

  // Class 1 holds queued writes without credits, so that none of them counts as a first
  // header at the gate. It is given credits for some of them, and a write at empty class 0
  // and a read at empty class 2 follow on consecutive edges. The class 1 writes fill the
  // stream ahead, the last of them is granted with the class 0 write, and nothing is
  // granted after the read, so its sector must be closed with nulls.
  task automatic close_trial(int writes, int delay, int sector, ref logic [34:0] address [3]);
    int accepted;

    align_to_sector(sector);
    accepted = receiver.headers_in;
    for (int i = 0; i <= writes; i++) begin
      address[1]++;
      plan(header_at(1, 0, WRITE, address[1], 12'h100), 64'h0);
    end
    while (receiver.headers_in < accepted + writes + 1) @(posedge clk);

    header_hold = 1;
    address[0]++;
    address[2]++;
    plan(header_at(0, 0, WRITE, address[0], 12'h000), 64'h0);
    plan(header_at(2, 0, READ, address[2], 12'h200), 64'h0);
    run(4);
    receiver.give(1, writes, writes);
    run(delay);
    header_hold = 0;

    while (receiver.class_pending(2) > 0) @(posedge clk);
    receiver.give(1, 1, 1);
    wait_drained();
  endtask

  task automatic test_close_latency();
    start();
    close_latency_trials();
  endtask

  // A read at an empty queue behind a full stream whose last sector is partial, the
  // counterexample of the grant-pipeline model, swept over the sector in the flit
  task automatic close_latency_trials();
    logic [34:0] address [3] = '{35'h1000, 35'h2000, 35'h3000};
    int behind = 0;

    configure(1, 0, 0, 1);
    run_ring(RELOAD_RING_CYCLES);
    receiver.hold[1] = 1;
    receiver.forfeit(1);
    configure(1, 127, 127, 1);
    run_ring(RELOAD_RING_CYCLES);

    data_mode = 1;
    receiver.probe_class = 2;
    for (int writes = 1; writes <= 4; writes++)
      for (int delay = 0; delay <= 4; delay++)
        for (int sector = 0; sector < 10; sector++) begin
          int probes = receiver.probe_count;
          close_trial(writes, delay, sector, address);
          if (receiver.probe_count != probes + 1)
            fail($sformatf("the read after %0d class 1 writes was not taken at an empty queue", writes));
          if (receiver.last_probe_behind > behind) behind = receiver.last_probe_behind;
          if (receiver.last_probe_latency > 10)
            fail($sformatf("a read at empty class 2 behind %0d class 1 writes, from sector %0d, took %0d cycles, over the bound of 10",
                           writes, sector, receiver.last_probe_latency));
        end
    data_mode = 0;
    $display("FIGURE close_latency %0d", receiver.probe_latency_max);
    $display("FIGURE close_latency_sectors_ahead %0d", behind);
    if (behind < 6) fail($sformatf("at most %0d sectors left ahead of a read, not the six of a full stream", behind));
  endtask

  // FIRST HEADER BURSTS
  localparam int BURST_CLASSES [10] = '{6, 6, 4, 6, 1, 6, 3, 2, 5, 7};
  localparam int BURST_HEADER_EDGES [5] = '{0, 1, 3, 4, 6};
  localparam int BURST_LATE_BEAT_EDGES [3] = '{3, 4, 5};
  localparam int BURST_LEAD = 50;
  localparam int BURST_TRIALS = 600;

  logic [34:0] burst_address [8];
  logic [11:0] burst_tag [8];
  int          directed_over;

  function automatic string edge_name(longint edge_number, longint origin);
    if (edge_number == origin) return "A";
    return $sformatf("A%s%0d", edge_number > origin ? "+" : "-", edge_number > origin ? edge_number - origin : origin - edge_number);
  endfunction

  // Ten data headers at classes 6, 6, 4, 6, 1, 6, 3, 2, 5 and 7 into an idle stream. The
  // beats of the first seven are stored 50 edges ahead, which is all that may wait for
  // headers, and the header beats come at edges A, A+1, A+3, A+4 and A+6 with the last
  // three beats at A+3 to A+5. Seven of the headers are first headers.
  task automatic directed_burst(int sector, bit short_form);
    logic [63:0] headers [10];
    longint origin;
    int worst = 0;
    string latencies = "";
    string delays = "";
    string form = short_form ? "short" : "long";
    int over = receiver.first_over;

    align_to_sector(sector);
    for (int h = 0; h < 10; h++) begin
      int cls = BURST_CLASSES[h];
      burst_address[cls] += short_form ? 35'd1 : 35'h100;
      burst_tag[cls] += 12'd1;
      headers[h] = header_at(cls, 0, (h % 3 == 1) ? READ_RESPONSE : WRITE, burst_address[cls], burst_tag[cls]);
    end
    script_clear();
    origin = receiver.edge_count + BURST_LEAD + 4;
    for (int h = 0; h < 7; h++) script_beat(origin - BURST_LEAD + h, headers[h]);
    for (int h = 7; h < 10; h++) script_beat(origin + BURST_LATE_BEAT_EDGES[h - 7], headers[h]);
    for (int b = 0; b < 5; b++) script_header(origin + BURST_HEADER_EDGES[b], headers[2 * b], headers[2 * b + 1]);
    receiver.first_seen.delete();
    run_script();
    wait_drained();

    foreach (receiver.first_seen[i]) begin
      int latency = int'(receiver.first_seen[i].appear_edge - receiver.first_seen[i].start_edge);
      if (latency > worst) worst = latency;
      latencies = {latencies, $sformatf(" %0d:%s>%s=%0d", receiver.first_seen[i].cls, edge_name(receiver.first_seen[i].start_edge, origin),
                                        edge_name(receiver.first_seen[i].appear_edge, origin), latency)};
    end
    for (int b = 0; b < script_headers.size() && b < header_taken_edges.size(); b++)
      if (header_taken_edges[b] != script_header_edges[b])
        delays = {delays, $sformatf(", header beat of %s taken at %s", edge_name(script_header_edges[b], origin),
                                    edge_name(header_taken_edges[b], origin))};
    for (int b = 0; b < script_beats.size() && b < beat_taken_edges.size(); b++)
      if (beat_taken_edges[b] != script_beat_edges[b])
        delays = {delays, $sformatf(", beat of %s taken at %s", edge_name(script_beat_edges[b], origin),
                                    edge_name(beat_taken_edges[b], origin))};
    if (delays == "") delays = ", every beat taken at its planned edge";
    $display("directed burst from sector %0d, %s headers, first headers by class:start>shown=cycles%s, worst %0d%s",
             sector, form, latencies, worst, delays);
    if (receiver.first_seen.size() != 7)
      fail($sformatf("the directed burst from sector %0d counted %0d first headers, not 7", sector, receiver.first_seen.size()));
    if (receiver.first_over != over) directed_over++;
  endtask

  // Headers at random classes, two to a header beat with some lone lanes, from the given
  // edge. Beats lead their headers by up to 10 edges, and one in eight follows its header.
  // Beat edges are placed from the last beat back, so that a dense burst finds its early
  // beats stored rather than the channel holding its late headers back.
  task automatic add_burst(longint first_edge, int count, int data_percent, output longint next_edge);
    logic [63:0] headers [$];
    logic [63:0] lanes [2];
    logic [3:0]  opcode;
    logic [63:0] data_lanes [$];
    longint      beat_edges [$];
    longint      header_edge = first_edge;
    longint      floor = (script_beat_edges.size() > 0) ? script_beat_edges[$] + 1 : receiver.edge_count + 2;
    int          order [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int          unused = 1;
    int          cls;

    // One class takes the first header and about 40% of the rest, and the others go to
    // classes not yet used while there are any, so that queues that are not new add
    // their headers between many first headers.
    order.shuffle();
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(99, 0) < data_percent) opcode = ($urandom_range(4, 0) < 3) ? WRITE : READ_RESPONSE;
      else opcode = $urandom_range(1, 0) ? READ : WRITE_RESPONSE;
      if (i == 0 || unused == 8 || $urandom_range(99, 0) < 40) begin
        cls = order[0];
      end else begin
        cls = order[unused];
        unused++;
      end
      headers.push_back(make_header(cls, opcode));
    end
    while (headers.size() > 0) begin
      lanes = '{64'h0, 64'h0};
      if (headers.size() == 1 || $urandom_range(9, 0) == 0) begin
        lanes[$urandom_range(1, 0)] = headers.pop_front();
      end else begin
        lanes[0] = headers.pop_front();
        lanes[1] = headers.pop_front();
      end
      for (int k = 0; k < 2; k++)
        if (lanes[k][5]) begin
          data_lanes.push_back(lanes[k]);
          if ($urandom_range(7, 0) == 0) beat_edges.push_back(header_edge + $urandom_range(3, 1));
          else beat_edges.push_back(header_edge - $urandom_range(10, 0));
        end
      script_header(header_edge, lanes[0], lanes[1]);
      header_edge += ($urandom_range(3, 0) == 0) ? $urandom_range(3, 2) : 1;
    end
    next_edge = header_edge;

    for (int k = beat_edges.size() - 2; k >= 0; k--)
      if (beat_edges[k] >= beat_edges[k + 1]) beat_edges[k] = beat_edges[k + 1] - 1;
    for (int k = 0; k < beat_edges.size(); k++) begin
      if (beat_edges[k] < floor) beat_edges[k] = floor;
      floor = beat_edges[k] + 1;
      script_beat(beat_edges[k], data_lanes[k]);
    end
  endtask

  // Writes of one or two classes queued behind a stalled port, which then drain with the
  // stream full. Their first headers saw sector_ready low and are not held to the bound.
  task automatic stalled_backlog(output string state);
    int classes [2];
    int writes;
    longint header_edge;

    classes[0] = $urandom_range(7, 0);
    classes[1] = $urandom_range(1, 0) ? (classes[0] + $urandom_range(7, 1)) % 8 : -1;
    writes = (classes[1] < 0) ? $urandom_range(28, 8) : $urandom_range(32, 12);
    ready_value = 0;
    ready_forced = 1;
    script_clear();
    header_edge = receiver.edge_count + 3;
    for (int i = 0; i < writes; i++) begin
      logic [63:0] header = make_header(classes[1] < 0 ? classes[0] : classes[i % 2], WRITE);
      script_beat(header_edge, header);
      if (i % 2 == 0) script_header(header_edge, header, 64'h0);
      else script_header(header_edge, 64'h0, header);
      header_edge++;
    end
    run_script();
    run($urandom_range(4, 1));
    ready_forced = 0;
    run($urandom_range(20, 0));
    if (classes[1] < 0) state = $sformatf(" behind %0d writes of class %0d", writes, classes[0]);
    else state = $sformatf(" behind %0d writes of classes %0d and %0d", writes, classes[0], classes[1]);
  endtask

  function automatic string lane_name(logic [63:0] lane);
    string data = lane[5] ? "d" : "";
    if (lane[5:2] == 4'h0) return "-";
    return $sformatf("%0d%s", lane[8:6], data);
  endfunction

  // The script of a failing trial, by edge from the first header beat, with the edge at
  // which each beat was taken when it was not the planned one
  task automatic report_script(int trial, string state);
    longint origin = script_header_edges[0];
    string text = "";
    for (int i = 0; i < script_headers.size(); i++) begin
      text = {text, $sformatf(" %s(%s,%s)", edge_name(script_header_edges[i], origin),
                              lane_name(script_headers[i][63:0]), lane_name(script_headers[i][127:64]))};
      if (i < header_taken_edges.size() && header_taken_edges[i] != script_header_edges[i])
        text = {text, $sformatf("@%s", edge_name(header_taken_edges[i], origin))};
    end
    text = {text, " beats"};
    for (int i = 0; i < script_beats.size(); i++) begin
      text = {text, $sformatf(" %s", edge_name(script_beat_edges[i], origin))};
      if (i < beat_taken_edges.size() && beat_taken_edges[i] != script_beat_edges[i])
        text = {text, $sformatf("@%s", edge_name(beat_taken_edges[i], origin))};
    end
    $display("trial %0d%s, header beats by edge (lanes)%s", trial, state, text);
  endtask

  task automatic test_first_burst();
    int directed_worst;
    int firsts;
    int over;
    int trial_over;
    longint next_edge;
    int histogram [int];
    string counts = "";

    for (int c = 0; c < 8; c++) begin
      receiver.header_buffer[c] = 127;
      receiver.data_buffer[c] = 127;
      burst_address[c] = {3'(c), 32'h0010_0000};
      burst_tag[c] = 12'(16 * c);
    end
    receiver.delay_min = 2;
    receiver.delay_max = 12;
    start();
    receiver.first_bound = 10;

    // Directed burst into an idle stream, from every sector of the flit
    directed_over = 0;
    for (int sector = 0; sector < 10; sector++)
      for (int form = 0; form < 2; form++) directed_burst(sector, form == 1);
    if (directed_over > 0)
      fail($sformatf("%0d of 20 directed bursts put a first header over the bound of 10 cycles", directed_over));

    // Random bursts from an idle stream, behind a write backlog, behind a short burst that
    // is still draining, and behind both
    firsts = receiver.first_count;
    over = receiver.first_over;
    directed_worst = receiver.first_latency_max;
    receiver.first_latency_max = 0;
    receiver.first_seen.delete();
    for (int trial = 0; trial < BURST_TRIALS; trial++) begin
      int kind = trial % 4;
      string state = "";
      wait_drained();
      if (kind == 1 || kind == 3) stalled_backlog(state);
      script_clear();
      next_edge = receiver.edge_count + 20;
      if (kind >= 2) begin
        add_burst(next_edge, $urandom_range(8, 2), 60, next_edge);
        next_edge += $urandom_range(15, 1);
      end
      add_burst(next_edge, $urandom_range(1, 0) ? $urandom_range(14, 9) : $urandom_range(14, 4), 80, next_edge);
      trial_over = receiver.first_over;
      run_script();
      wait_drained();
      if (receiver.first_over != trial_over) report_script(trial, state);
      foreach (receiver.first_seen[i]) histogram[int'(receiver.first_seen[i].appear_edge - receiver.first_seen[i].start_edge)]++;
      receiver.first_seen.delete();
    end
    foreach (histogram[k]) counts = {counts, $sformatf(" %0d:%0d", k, histogram[k])};
    $display("first headers of random bursts by latency%s", counts);
    $display("random bursts: %0d trials, %0d first headers, worst %0d cycles, %0d over the bound of 10",
             BURST_TRIALS, receiver.first_count - firsts, receiver.first_latency_max, receiver.first_over - over);
    if (receiver.first_over != over)
      fail($sformatf("%0d first headers in random bursts took over 10 cycles, worst %0d", receiver.first_over - over,
                     receiver.first_latency_max));
    if (receiver.first_count - firsts < BURST_TRIALS)
      fail($sformatf("only %0d first headers were seen in %0d random bursts", receiver.first_count - firsts, BURST_TRIALS));
    if (receiver.first_latency_max < directed_worst) receiver.first_latency_max = directed_worst;
    $display("FIGURE first_burst_latency %0d", receiver.first_latency_max);
  endtask

  // Bursts of long headers into an idle stream from a given sector, with the header beats
  // at the given edges from A and the beats ahead of their headers (at most seven wait, so
  // later beats come at A and after). Each lane is a class, plus 8 for a write, or -1.
  task automatic review_burst(string name, int sector, int edges [$], int lanes [$]);
    logic [63:0] headers [$];
    longint origin;
    int worst = 0;
    int over = receiver.first_over;
    string latencies = "";

    align_to_sector(sector);
    foreach (lanes[i]) begin
      if (lanes[i] < 0) begin
        headers.push_back(64'h0);
      end else begin
        int cls = lanes[i] % 8;
        burst_address[cls] += 35'h100;
        burst_tag[cls] += 12'd1;
        headers.push_back(header_at(cls, 0, (lanes[i] >= 8) ? WRITE : READ, burst_address[cls], burst_tag[cls]));
      end
    end
    script_clear();
    origin = receiver.edge_count + BURST_LEAD + 4;
    begin
      int stored = 0;
      foreach (headers[i])
        if (headers[i][5]) begin
          script_beat((stored < 7) ? origin - BURST_LEAD + stored : origin + stored - 6, headers[i]);
          stored++;
        end
    end
    foreach (edges[b]) script_header(origin + edges[b], headers[2 * b], headers[2 * b + 1]);
    receiver.first_seen.delete();
    run_script();
    wait_drained();
    foreach (receiver.first_seen[i]) begin
      int latency = int'(receiver.first_seen[i].appear_edge - receiver.first_seen[i].start_edge);
      if (latency > worst) worst = latency;
      latencies = {latencies, $sformatf(" %0d:%s>%s=%0d", receiver.first_seen[i].cls, edge_name(receiver.first_seen[i].start_edge, origin),
                                        edge_name(receiver.first_seen[i].appear_edge, origin), latency)};
    end
    $display("burst %s from sector %0d, first headers by class:start>shown=cycles%s, worst %0d", name, sector, latencies, worst);
    if (receiver.first_over != over) fail($sformatf("burst %s from sector %0d put a first header over the bound of 10 cycles", name, sector));
  endtask

  task automatic review_bursts();
    for (int c = 0; c < 8; c++) begin
      receiver.header_buffer[c] = 127;
      receiver.data_buffer[c] = 127;
    end
    review_burst("held close", 2, '{0, 1, 4, 5}, '{3 + 8, 5 + 8, 3 + 8, 4 + 8, 2 + 8, 0 + 8, 5 + 8, 7});
    review_burst("held close, late reads", 4, '{0, 1, 4, 5}, '{0 + 8, 3 + 8, 7 + 8, 4 + 8, 3 + 8, 2 + 8, 4, 1 + 8});
    review_burst("completing group held", 2, '{0, 1, 3, 5, 7}, '{-1, 5 + 8, 7 + 8, 3 + 8, 6 + 8, 0 + 8, 2 + 8, 3 + 8, 7 + 8, 5 + 8});
  endtask

  // Two writes of class 6 fill the sector register and the skid behind a stalled port,
  // so the grant stage holds. Writes then join empty classes 0 to 3, which hold credits,
  // and stay marked new. With those four counted, the gate may still take a write at
  // empty class 4, since it leaves room for one more header beat, but it must then hold
  // a write at empty class 5 at the port until the port resumes and one of them is
  // granted. With +held_writes_bad class 0 sends a read instead, only four writes wait,
  // and the check must fire.
  localparam int HELD_WRITES_WAIT = 40;
  bit held_writes_bad = 0;

  task automatic held_first_writes();
    logic [63:0] stalled [2];
    logic [63:0] writes [6];
    longint      origin;
    longint      resume_edge;

    wait_drained();
    for (int i = 0; i < 2; i++) stalled[i] = make_header(6, WRITE);
    for (int c = 0; c < 6; c++) writes[c] = make_header(c, (c == 0 && held_writes_bad) ? READ : WRITE);
    ready_value = 0;
    ready_forced = 1;
    script_clear();
    origin = receiver.edge_count + 20;
    script_beat(origin - 16, stalled[0]);
    script_beat(origin - 15, stalled[1]);
    for (int c = 0; c < 6; c++)
      if (writes[c][5]) script_beat(origin - 10 + c, writes[c]);
    script_header(origin - 14, stalled[0], 64'h0);
    script_header(origin - 13, stalled[1], 64'h0);
    script_header(origin, writes[0], writes[1]);
    script_header(origin + 1, writes[2], writes[3]);
    script_header(origin + 8, writes[4], 64'h0);
    script_header(origin + 10, writes[5], 64'h0);
    fork
      run_script();
      begin
        while (receiver.edge_count < origin + 10 + HELD_WRITES_WAIT) @(posedge clk);
        if (header_taken_edges.size() > 5)
          fail($sformatf("the write at empty class 5 was taken at edge A+%0d while writes at classes 0 to 4 waited behind a stalled port",
                         header_taken_edges[5] - origin));
        resume_edge = receiver.edge_count;
        ready_forced = 0;
      end
    join
    for (int b = 0; b < header_taken_edges.size(); b++)
      if (header_taken_edges[b] != script_header_edges[b])
        $display("held first writes: header beat of %s taken at %s", edge_name(script_header_edges[b], origin),
                 edge_name(header_taken_edges[b], origin));
    if (header_taken_edges.size() == 6)
      $display("held first writes: port resumed after edge A+%0d, class 5 write taken %0d edges later",
               resume_edge - origin, header_taken_edges[5] - resume_edge);
    wait_drained();
  endtask

  // The closing check must fire when every sector counts as backlogged.
  task automatic test_closing_bad();
    start();
    receiver.check_closing = 1;
    receiver.backlog_depth = 0;
    receiver.closing_after = 0;
    for (int i = 0; i < 4; i++) plan(make_header(i, READ), 64'h0);
    wait_drained();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    receiver.trace = $test$plusargs("trace");
    receiver.gap_bad = $test$plusargs("gap_bad");
    receiver.first_reads_bad = $test$plusargs("first_reads_bad");
    held_writes_bad = $test$plusargs("held_writes_bad");
    profile(30, 35, 15, 20);

    case (test)
      "workload":      test_workload();
      // The first-header bursts and the held writes share the header rate's run, since
      // all of them hold the header gate to its limits and the sign-off bench takes at
      // most twelve runs
      "header_rate": begin
        test_header_rate();
        #(period_ns / 4.0);
        test_first_burst();
        review_bursts();
        held_first_writes();
      end
      "backlog":       test_backlog();
      "credits":       test_credits();
      "ready_pause":   test_ready_pause();
      "ring":          test_ring();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "flit_boundary": test_flit_boundary();
      "reorder":       test_reorder();
      "mixed":         test_mixed();
      "writes":        test_writes();
      "close_latency": test_close_latency();
      "review_bursts": begin
        start();
        receiver.first_bound = 10;
        review_bursts();
      end
      "first_burst":   test_first_burst();
      "held_first_writes": begin
        start();
        receiver.first_bound = 10;
        held_first_writes();
      end
      "closing_bad":   test_closing_bad();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("sectors %0d, headers %0d, stall cycles %0d", receiver.total_sectors, receiver.total_headers, receiver.stall_cycles);
    $display("fabric_space held to its bounds in %0d cycles and to the exact counts in %0d", receiver.space_checks, receiver.space_exact_checks);
    $display("data headers at sector 9 offset 40: %0d, headers at offset 48: %0d, of which run on into the next flit: %0d, groups with two beats in slot 39: %0d",
             receiver.cover_data_header_at_40, receiver.cover_header_at_48, receiver.cover_run_on_flit, receiver.cover_two_beats_from_39);
    $finish;
  end

  // A failing run stops soon after its first error, because the checks that follow
  // only repeat it; +keep_going lets it run on.
  initial begin
    if (!$test$plusargs("keep_going")) begin
      while (error_total() == 0) @(posedge clk);
      run(200);
      $display("stopping after the first error");
      $finish;
    end
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle == 200000) begin
      report_state();
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      $finish;
    end

endmodule
