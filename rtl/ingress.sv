// Fabric input stage with skid buffers, header sort and beat pairing.

module ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fabric_running,    // port gate, low from rst_n until the core is out of reset
  input  logic              fabric_header_valid,
  input  logic [127:0]      fabric_header,
  output logic              fabric_header_ready,
  input  logic              fabric_data_valid,
  input  logic [511:0]      fabric_data,
  output logic              fabric_data_ready,
  output logic [7:0]        fabric_space,
  output logic [1:0]        enqueue_valid,
  output logic [1:0][63:0]  enqueue_header,
  output logic [1:0][6:0]   enqueue_index,
  input  logic [7:0]        queue_space,
  input  logic              alloc_valid,
  input  logic [6:0]        alloc_index,
  output logic              alloc_take,
  output logic              beat_write_valid,
  output logic [6:0]        beat_write_index,
  output logic [511:0]      beat_write_data,
  input  logic [7:0]        header_granted,    // queue pops at the end of G
  input  logic              beat_read_valid,
  input  logic [2:0]        beat_read_class,
  input  logic [5:0]        drain_slots,       // grant stage count with its gaps, from its registers
  input  logic [7:0]        queue_new,         // queues marked new and not yet granted
  input  logic [7:0]        head_data,
  input  logic [7:0]        arriving,          // queues marked new at the next edge
  input  logic [7:0]        arriving_data
);

  // HEADER SKID BUFFER

  logic         header_head_valid;
  logic [127:0] header_head;
  logic         header_spare_valid;
  logic [127:0] header_spare;
  logic         header_push;
  logic         header_pop;
  logic         header_advance;
  logic         header_gate;       // first headers leave room for one more header beat

  // Ready is the inverted spare flag, shut while first headers fill the stream
  assign fabric_header_ready = ~header_spare_valid & header_gate & fabric_running;
  assign header_push = fabric_header_valid & fabric_header_ready;
  assign header_advance = ~header_head_valid | header_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_head_valid  <= 1'b0;
      header_spare_valid <= 1'b0;
    end else if (header_advance) begin
      header_head_valid  <= header_spare_valid | header_push;
      header_spare_valid <= 1'b0;
    end else begin
      header_spare_valid <= header_spare_valid | header_push;
    end
  end

  always_ff @(posedge clk) begin
    if (header_advance) begin
      header_head <= header_spare_valid ? header_spare : fabric_header;
    end
    if (header_push) begin
      header_spare <= fabric_header;
    end
  end

  // DATA SKID BUFFER

  logic         data_head_valid;
  logic [511:0] data_head;
  logic         data_spare_valid;
  logic [511:0] data_spare;
  logic         data_push;
  logic         data_advance;
  logic         beat_pop;

  assign fabric_data_ready = ~data_spare_valid & fabric_running;
  assign data_push = fabric_data_valid & fabric_data_ready;
  assign data_advance = ~data_head_valid | beat_pop;
  assign alloc_take = beat_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_head_valid  <= 1'b0;
      data_spare_valid <= 1'b0;
    end else if (data_advance) begin
      data_head_valid  <= data_spare_valid | data_push;
      data_spare_valid <= 1'b0;
    end else begin
      data_spare_valid <= data_spare_valid | data_push;
    end
  end

  always_ff @(posedge clk) begin
    if (data_advance) begin
      data_head <= data_spare_valid ? data_spare : fabric_data;
    end
    if (data_push) begin
      data_spare <= fabric_data;
    end
  end

  // PAIRING QUEUE OF STORED BEATS

  logic [7:0][6:0] pair_index;
  logic [2:0]      pair_read;
  logic [2:0]      pair_write;
  logic [2:0]      pair_count;     // stored beats waiting for their headers, 0 to 5
  logic            have_first;
  logic            have_second;
  logic [6:0]      first_index;
  logic [6:0]      second_index;
  logic [1:0]      claims;

  // A beat is stored only while fewer than five stored beats wait for their
  // headers. Further beats that lead their headers wait in the skid buffer, so
  // every buffer entry but those five has a known class.
  assign beat_pop = data_head_valid & alloc_valid & (pair_count < 3'd5);

  // The beat stored in this cycle can pair with a header in the same cycle
  assign have_first = (pair_count != 3'd0) | beat_pop;
  assign have_second = (pair_count > 3'd1) | ((pair_count == 3'd1) & beat_pop);
  assign first_index = (pair_count != 3'd0) ? pair_index[pair_read] : alloc_index;
  assign second_index = (pair_count > 3'd1) ? pair_index[pair_read + 3'd1] : alloc_index;

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      pair_index[pair_write] <= alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_read  <= 3'd0;
      pair_write <= 3'd0;
      pair_count <= 3'd0;
    end else begin
      pair_read  <= pair_read + 3'(claims);
      pair_write <= pair_write + 3'(beat_pop);
      pair_count <= pair_count + 3'(beat_pop) - 3'(claims);
    end
  end

  // LANE DECODE

  logic [1:0][63:0] lane_header;
  logic [1:0][2:0]  lane_class;
  logic [1:0]       lane_data;
  logic [1:0]       lane_pending;
  logic [1:0]       lane_done;
  logic [1:0]       lane_go;
  logic             lane_0_claims;
  logic             lane_1_claims;
  logic             lane_1_index_ready;
  logic             same_class_wait;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    assign lane_header[lane] = header_head[64*lane +: 64];
    assign lane_class[lane] = lane_header[lane][8:6];
    assign lane_data[lane] = lane_header[lane][5];
    assign lane_pending[lane] = header_head_valid & (lane_header[lane][5:2] != 4'h0) & ~lane_done[lane];
  end

  // LANE ISSUE

  // Beats arrive in lane order. Lane 1 takes the second index when lane 0
  // takes the first, and it waits while lane 0 waits for its beat.
  assign lane_go[0] = lane_pending[0] & queue_space[lane_class[0]] & (~lane_data[0] | have_first);
  assign lane_0_claims = lane_go[0] & lane_data[0];

  assign same_class_wait = lane_pending[0] & (lane_class[0] == lane_class[1]);
  assign lane_1_index_ready = ~lane_data[1] | ((lane_pending[0] & lane_data[0]) ? (lane_0_claims & have_second) : have_first);
  assign lane_go[1] = lane_pending[1] & queue_space[lane_class[1]] & ~same_class_wait & lane_1_index_ready;
  assign lane_1_claims = lane_go[1] & lane_data[1];

  assign claims = {1'b0, lane_0_claims} + {1'b0, lane_1_claims};
  assign header_pop = header_head_valid & (~lane_pending[0] | lane_go[0]) & (~lane_pending[1] | lane_go[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || header_pop) begin
      lane_done <= 2'b00;
    end else begin
      lane_done <= lane_done | lane_go;
    end
  end

  // W STAGE REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid    <= 2'b00;
      beat_write_valid <= 1'b0;
    end else begin
      enqueue_valid    <= lane_go;
      beat_write_valid <= beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_header   <= lane_header;
    enqueue_index[0] <= first_index;
    enqueue_index[1] <= lane_0_claims ? second_index : first_index;
    beat_write_index <= alloc_index;
    beat_write_data  <= data_head;
  end

  // CLASS SPACE

  // Each class has 12 buffer entries of its own and shares a pool of 32. The
  // thresholds leave room for what the fabric can still send before it sees
  // a space bit fall: 10 beats of one class, 12 beats over all classes, and
  // 16 headers of one class against the 126 that a queue is sure to take.
  localparam int RESERVE = 12;
  localparam int RESERVE_ROOM = 2;      // beats of a class that still leave it space in its reserve
  localparam int POOL_ROOM = 20;        // pool beats that still leave every class space in the pool
  localparam int HEADER_ROOM = 110;     // headers of a class that still leave it queue space

  logic [7:0]      granted_late;
  logic            read_late;
  logic [2:0]      read_class_late;
  logic [7:0][7:0] class_headers;       // headers taken at ingress and not yet granted
  logic [7:0][7:0] class_beats;         // beats paired with a header and not yet read
  logic [7:0]      pool_beats;          // beats above the reserves
  logic [7:0]      header_taken;
  logic [7:0]      beat_taken;
  logic [7:0]      beat_left;
  logic [7:0]      pool_enter;
  logic [7:0]      pool_leave;
  logic [7:0]      space;

  // Grants and reads come late from the middle band and are registered first.
  // The counts then fall a cycle late, which errs on the safe side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_late <= 8'h00;
      read_late    <= 1'b0;
    end else begin
      granted_late <= header_granted;
      read_late    <= beat_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_class_late <= beat_read_class;
  end

  always_comb begin
    for (int class_id = 0; class_id < 8; class_id++) begin
      header_taken[class_id] = (lane_go[0] & (lane_class[0] == 3'(class_id)))
                             | (lane_go[1] & (lane_class[1] == 3'(class_id)));
      beat_taken[class_id] = (lane_0_claims & (lane_class[0] == 3'(class_id)))
                           | (lane_1_claims & (lane_class[1] == 3'(class_id)));
      beat_left[class_id] = read_late & (read_class_late == 3'(class_id));
      pool_enter[class_id] = beat_taken[class_id] & ~beat_left[class_id] & (class_beats[class_id] >= 8'(RESERVE));
      pool_leave[class_id] = beat_left[class_id] & ~beat_taken[class_id] & (class_beats[class_id] > 8'(RESERVE));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_headers <= '0;
      class_beats   <= '0;
      pool_beats    <= 8'd0;
      space         <= 8'h00;
    end else begin
      for (int class_id = 0; class_id < 8; class_id++) begin
        class_headers[class_id] <= class_headers[class_id] + 8'(header_taken[class_id]) - 8'(granted_late[class_id]);
        class_beats[class_id]   <= class_beats[class_id] + 8'(beat_taken[class_id]) - 8'(beat_left[class_id]);
        space[class_id]         <= (class_headers[class_id] <= 8'(HEADER_ROOM))
                                 & ((class_beats[class_id] <= 8'(RESERVE_ROOM)) | (pool_beats <= 8'(POOL_ROOM)));
      end
      pool_beats <= pool_beats + 8'($countones(pool_enter)) - 8'($countones(pool_leave));
    end
  end

  assign fabric_space = space & {8{fabric_running}};

  // FIRST HEADERS

  // A header taken while its class has at most one header queued may join an
  // empty queue, since that one header may be granted first. Such a header
  // holds a reserve from the edge that takes it until the grant stage marks
  // its queue new or not: five slots with a beat, one without. The gate is a
  // register, so the header beat that it admits is not in its counts, and its
  // limits leave room for that beat.
  localparam int GATE_NEAR = 14;        // reserves in the skid buffer and the incoming beat
  localparam int GATE_FRONT = 18;       // the same and the W stage
  localparam int GATE_TOTAL = 44;       // committed slots and every known reserve
  localparam int GATE_WRITES = 4;       // known first data headers

  logic [3:0]      entry_valid;         // head lanes still to issue, then spare lanes
  logic [3:0][2:0] entry_class;
  logic [3:0]      entry_data;
  logic [3:0]      entry_first;
  logic [7:0]      class_few;           // at most one header of the class queued
  logic [7:0]      class_two;           // at most two, for the beat at the pins
  logic [2:0]      waiting_writes;      // first headers in the skid buffer
  logic [4:0]      waiting_slots;
  logic [1:0]      going_writes;        // first headers leaving it for their queues
  logic [4:0]      going_slots;
  logic [1:0]      joining_writes;      // the same a cycle later, in the W stage
  logic [4:0]      joining_slots;
  logic [7:0]      marks_late;          // queues marked new in the cycle before
  logic [7:0]      mark_data_late;
  logic [7:0]      arrived_late;        // queues marked at the edge that started this cycle
  logic [7:0]      arrived_data_late;
  logic [7:0]      marks;
  logic [7:0]      mark_data;
  logic [3:0]      marked_writes;
  logic [5:0]      marked_slots;
  logic [5:0]      front_slots;
  logic [7:0]      known_slots;
  logic [4:0]      known_writes;

  assign entry_valid = {header_spare_valid & (header_spare[69:66] != 4'h0),
                        header_spare_valid & (header_spare[5:2] != 4'h0),
                        lane_pending};
  assign entry_class = {header_spare[72:70], header_spare[8:6], lane_class[1], lane_class[0]};
  assign entry_data = {header_spare[69], header_spare[5], lane_data};

  always_comb begin
    for (int class_id = 0; class_id < 8; class_id++) begin
      class_few[class_id] = class_headers[class_id] - 8'(granted_late[class_id]) <= 8'd1;
      class_two[class_id] = class_headers[class_id] - 8'(granted_late[class_id]) <= 8'd2;
    end
  end

  // A lane behind another of its class in the skid buffer joins after it
  always_comb begin
    waiting_writes = 3'd0;
    waiting_slots = 5'd0;
    going_writes = 2'd0;
    going_slots = 5'd0;
    for (int entry = 0; entry < 4; entry++) begin
      entry_first[entry] = entry_valid[entry] & class_few[entry_class[entry]];
      for (int earlier = 0; earlier < entry; earlier++) begin
        if (entry_valid[earlier] && entry_class[earlier] == entry_class[entry]) begin
          entry_first[entry] = 1'b0;
        end
      end
      waiting_writes = waiting_writes + 3'(entry_first[entry] && entry_data[entry]);
      waiting_slots = waiting_slots + (entry_first[entry] ? (entry_data[entry] ? 5'd5 : 5'd1) : 5'd0);
    end
    for (int lane = 0; lane < 2; lane++) begin
      going_writes = going_writes + 2'(entry_first[lane] && lane_go[lane] && entry_data[lane]);
      going_slots = going_slots + ((entry_first[lane] && lane_go[lane]) ? (entry_data[lane] ? 5'd5 : 5'd1) : 5'd0);
    end
  end

  // The marks are rebuilt here from copies registered in the cycle before,
  // which keeps the sums off the long wires from the grant stage. A queue is
  // marked now if it was marked then and not granted, or was being marked then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_late        <= 8'h00;
      mark_data_late    <= 8'h00;
      arrived_late      <= 8'h00;
      arrived_data_late <= 8'h00;
    end else begin
      marks_late        <= queue_new;
      mark_data_late    <= head_data;
      arrived_late      <= arriving;
      arrived_data_late <= arriving_data;
    end
  end

  assign marks = (marks_late & ~granted_late) | arrived_late;
  assign mark_data = (marks_late & ~granted_late & mark_data_late) | (arrived_late & arrived_data_late);
  assign marked_writes = 4'($countones(mark_data));
  assign marked_slots = 6'(marked_writes) * 6'd5 + 6'($countones(marks & ~mark_data));

  assign front_slots = 6'(waiting_slots) + 6'(joining_slots);
  assign known_slots = 8'(front_slots) + 8'(marked_slots);
  assign known_writes = 5'(waiting_writes) + 5'(joining_writes) + 5'(marked_writes);

  // Gate for each mix of first headers in the beat taken at the coming edge,
  // so that the lanes at the pins only select
  logic [2:0][2:0] open_for;            // [data lanes][other lanes]

  always_comb begin
    for (int writes = 0; writes < 3; writes++) begin
      for (int reads = 0; reads < 3; reads++) begin
        logic [7:0] added;
        added = 8'(5 * writes + reads);
        open_for[writes][reads] = (8'(waiting_slots) + added <= 8'(GATE_NEAR))
                                && (8'(front_slots) + added <= 8'(GATE_FRONT))
                                && (8'(drain_slots) + known_slots + added <= 8'(GATE_TOTAL))
                                && (known_writes + 5'(writes) <= 5'(GATE_WRITES));
      end
    end
  end

  // Lanes of the beat at the pins. A lane of the same class as lane 0 joins after it.
  logic [1:0] incoming_first;
  logic [1:0] incoming_writes;
  logic [1:0] incoming_reads;

  assign incoming_first[0] = header_push & (fabric_header[5:2] != 4'h0) & class_two[fabric_header[8:6]];
  assign incoming_first[1] = header_push & (fabric_header[69:66] != 4'h0) & class_two[fabric_header[72:70]]
                           & ~(fabric_header[5:2] != 4'h0 && fabric_header[8:6] == fabric_header[72:70]);
  assign incoming_writes = 2'(incoming_first[0] && fabric_header[5]) + 2'(incoming_first[1] && fabric_header[69]);
  assign incoming_reads = 2'(incoming_first[0] && !fabric_header[5]) + 2'(incoming_first[1] && !fabric_header[69]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joining_writes <= 2'd0;
      joining_slots  <= 5'd0;
      header_gate    <= 1'b1;
    end else begin
      joining_writes <= going_writes;
      joining_slots  <= going_slots;
      header_gate    <= open_for[incoming_writes][incoming_reads];
    end
  end

  // CHECKS

  logic [7:0] pool_expected;

  always_comb begin
    pool_expected = 8'd0;
    for (int class_id = 0; class_id < 8; class_id++) begin
      if (class_beats[class_id] > 8'(RESERVE)) begin
        pool_expected = pool_expected + class_beats[class_id] - 8'(RESERVE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pool_beats == pool_expected);
      for (int class_id = 0; class_id < 8; class_id++) begin
        assert (!(granted_late[class_id] && class_headers[class_id] == 8'd0));
        assert (!(beat_left[class_id] && class_beats[class_id] == 8'd0));
      end
    end
  end

endmodule
