// Fabric input stage with skid buffers, header sort and beat pairing.

module ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fabric_header_valid,
  input  logic [127:0]      fabric_header,
  output logic              fabric_header_ready,
  input  logic              fabric_data_valid,
  input  logic [511:0]      fabric_data,
  output logic              fabric_data_ready,
  output logic [1:0]        enqueue_valid,
  output logic [1:0][63:0]  enqueue_header,
  output logic [1:0][6:0]   enqueue_index,
  input  logic [7:0]        queue_space,
  input  logic              alloc_valid,
  input  logic [6:0]        alloc_index,
  output logic              alloc_take,
  output logic              beat_write_valid,
  output logic [6:0]        beat_write_index,
  output logic [511:0]      beat_write_data
);

  // HEADER SKID BUFFER

  logic         header_head_valid;
  logic [127:0] header_head;
  logic         header_spare_valid;
  logic [127:0] header_spare;
  logic         header_push;
  logic         header_pop;
  logic         header_advance;

  // Ready is the inverted spare flag
  assign fabric_header_ready = ~header_spare_valid & rst_n;
  assign header_push = fabric_header_valid & ~header_spare_valid;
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

  assign fabric_data_ready = ~data_spare_valid & rst_n;
  assign data_push = fabric_data_valid & ~data_spare_valid;
  assign beat_pop = data_head_valid & alloc_valid;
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

  // Even and odd entries are kept in separate banks, and the first two
  // entries come from one read of each bank.
  logic [63:0][6:0] pair_even;
  logic [63:0][6:0] pair_odd;
  logic [6:0]       pair_read;
  logic [6:0]       pair_write;
  logic [7:0]       pair_count;
  logic [5:0]       even_row;
  logic [6:0]       even_entry;
  logic [6:0]       odd_entry;
  logic [6:0]       pair_first;
  logic [6:0]       pair_second;
  logic             have_first;
  logic             have_second;
  logic [6:0]       first_index;
  logic [6:0]       second_index;
  logic [1:0]       claims;

  assign even_row = pair_read[6:1] + 6'(pair_read[0]);
  assign even_entry = pair_even[even_row];
  assign odd_entry = pair_odd[pair_read[6:1]];
  assign pair_first = pair_read[0] ? odd_entry : even_entry;
  assign pair_second = pair_read[0] ? even_entry : odd_entry;

  // The beat stored in this cycle can pair with a header in the same cycle
  assign have_first = (pair_count != 8'd0) | beat_pop;
  assign have_second = (pair_count[7:1] != 7'd0) | ((pair_count == 8'd1) & beat_pop);
  assign first_index = (pair_count != 8'd0) ? pair_first : alloc_index;
  assign second_index = (pair_count[7:1] != 7'd0) ? pair_second : alloc_index;

  always_ff @(posedge clk) begin
    if (beat_pop && !pair_write[0]) begin
      pair_even[pair_write[6:1]] <= alloc_index;
    end
    if (beat_pop && pair_write[0]) begin
      pair_odd[pair_write[6:1]] <= alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_read  <= 7'd0;
      pair_write <= 7'd0;
      pair_count <= 8'd0;
    end else begin
      pair_read  <= pair_read + 7'(claims);
      pair_write <= pair_write + 7'(beat_pop);
      pair_count <= pair_count + 8'(beat_pop) - 8'(claims);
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

endmodule
