// Register ring stop with the configuration bank, the counters and their crossings.

module ring_stop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,
  output logic [7:0][3:0]  config_weight,
  output logic [7:0][6:0]  config_header_limit,
  output logic [7:0][6:0]  config_data_limit,
  output logic             config_compress,
  input  logic             event_sector,
  input  logic             event_stall,
  input  logic [2:0]       event_headers,
  input  logic [2:0]       event_short_headers,
  input  logic [1:0]       event_beats
);

  localparam int CONFIG_WIDTH = 145;
  localparam int COUNTER_WIDTH = 160;

  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {1'b1, {8{4'd1}}, {8{7'd127}}, {8{7'd127}}};

  // RING INPUT STAGE

  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;   // byte of the packet, 0 to 5

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid    <= 1'b0;
      in_position <= 3'd0;
    end else begin
      in_valid    <= ring_in_valid;
      in_position <= (in_valid && in_position != 3'd5) ? in_position + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // PACKET DECODE

  logic [1:0]  in_operation;
  logic [5:0]  in_hop;
  logic        in_request;
  logic        in_addressed;
  logic        command_byte;
  logic        packet_read;
  logic        packet_write;
  logic [7:0]  register_address;
  logic [6:0]  write_low;      // header limit, or compression enable in bit 0
  logic [6:0]  write_middle;   // data limit
  logic [3:0]  write_weight;
  logic [31:0] read_value;
  logic [31:0] register_value;

  assign in_operation = in_data[7:6];
  assign in_hop = in_data[5:0];
  assign in_request = (in_operation == 2'b01) || (in_operation == 2'b10);
  assign in_addressed = in_request && (in_hop == 6'd0);
  assign command_byte = in_valid && (in_position == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_read  <= 1'b0;
      packet_write <= 1'b0;
    end else if (command_byte) begin
      packet_read  <= in_addressed && (in_operation == 2'b10);
      packet_write <= in_addressed && (in_operation == 2'b01);
    end
  end

  // The read value is fixed when the address byte passes
  always_ff @(posedge ring_clk) begin
    if (in_valid && in_position == 3'd1) begin
      register_address <= in_data;
      read_value       <= register_value;
    end
    if (in_valid && in_position == 3'd2) begin
      write_low <= in_data[6:0];
    end
    if (in_valid && in_position == 3'd3) begin
      write_middle <= in_data[6:0];
    end
    if (in_valid && in_position == 3'd4) begin
      write_weight <= in_data[3:0];
    end
  end

  // CONFIGURATION BANK

  logic [7:0][6:0] bank_header_limit;
  logic [7:0][6:0] bank_data_limit;
  logic [7:0][3:0] bank_weight;
  logic            bank_compress;
  logic            bank_write;

  assign bank_write = in_valid && (in_position == 3'd5) && packet_write;

  // A weight of zero is stored as one
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bank_header_limit <= {8{7'd127}};
      bank_data_limit   <= {8{7'd127}};
      bank_weight       <= {8{4'd1}};
      bank_compress     <= 1'b1;
    end else if (bank_write) begin
      if (register_address[7:3] == 5'h00) begin
        bank_header_limit[register_address[2:0]] <= write_low;
        bank_data_limit[register_address[2:0]]   <= write_middle;
        bank_weight[register_address[2:0]]       <= (write_weight == 4'd0) ? 4'd1 : write_weight;
      end
      if (register_address == 8'h08) begin
        bank_compress <= write_low[0];
      end
    end
  end

  // READ MUX

  logic [31:0] snapshot_sector;
  logic [31:0] snapshot_headers;
  logic [31:0] snapshot_short_headers;
  logic [31:0] snapshot_beats;
  logic [31:0] snapshot_stalls;

  logic [31:0] class_value;
  logic        class_address;

  assign class_address = in_data[7:3] == 5'h00;
  assign class_value = {12'd0, bank_weight[in_data[2:0]], 1'b0, bank_data_limit[in_data[2:0]], 1'b0, bank_header_limit[in_data[2:0]]};

  always_comb begin
    case (in_data)
      8'h08:   register_value = {31'd0, bank_compress};
      8'h10:   register_value = snapshot_sector;
      8'h11:   register_value = snapshot_headers;
      8'h12:   register_value = snapshot_short_headers;
      8'h13:   register_value = snapshot_beats;
      8'h14:   register_value = snapshot_stalls;
      default: register_value = class_address ? class_value : 32'd0;
    endcase
  end

  // RING OUTPUT STAGE

  logic       out_valid;
  logic [7:0] out_byte;

  always_comb begin
    out_byte = in_data;
    if (in_position == 3'd0) begin
      if (in_addressed) begin
        out_byte = {2'b11, 6'd0};
      end else if (in_request) begin
        out_byte = {in_operation, in_hop - 6'd1};
      end
    end else if (packet_read && in_position != 3'd1) begin
      out_byte = read_value[8*(in_position - 3'd2) +: 8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

  // Valid drops as soon as the ring reset asserts, without waiting for a ring clock edge
  assign ring_out_valid = out_valid & ring_rst_n;

  // CONFIGURATION CROSSING

  logic [CONFIG_WIDTH-1:0] bank_bits;
  logic [CONFIG_WIDTH-1:0] config_bits;

  assign bank_bits = {bank_compress, bank_weight, bank_data_limit, bank_header_limit};

  handshake_crossing #(
    .WIDTH        (CONFIG_WIDTH),
    .RESET_VALUE  (CONFIG_DEFAULT),
    .HOLDOFF_BITS (0)
  ) u_config_crossing (
    .source_clk        (ring_clk),
    .source_rst_n      (ring_rst_n),
    .source_data       (bank_bits),
    .destination_clk   (clk),
    .destination_rst_n (rst_n),
    .destination_data  (config_bits)
  );

  assign {config_compress, config_weight, config_data_limit, config_header_limit} = config_bits;

  // CORE COUNTERS

  logic [31:0] sector_count;
  logic [31:0] header_count;
  logic [31:0] short_header_count;
  logic [31:0] beat_count;
  logic [31:0] stall_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_count       <= 32'd0;
      header_count       <= 32'd0;
      short_header_count <= 32'd0;
      beat_count         <= 32'd0;
      stall_count        <= 32'd0;
    end else begin
      sector_count       <= sector_count + 32'(event_sector);
      header_count       <= header_count + 32'(event_headers);
      short_header_count <= short_header_count + 32'(event_short_headers);
      beat_count         <= beat_count + 32'(event_beats);
      stall_count        <= stall_count + 32'(event_stall);
    end
  end

  // COUNTER CROSSING

  logic [COUNTER_WIDTH-1:0] counter_bits;
  logic [COUNTER_WIDTH-1:0] snapshot_bits;
  logic                     core_running;
  logic                     snapshot_rst_n;

  assign counter_bits = {stall_count, beat_count, short_header_count, header_count, sector_count};

  // The snapshot keeps following the counters through a ring reset alone and
  // clears only when both domains are in reset. The core state synchronizer
  // has no reset of its own because it decides which reset applies.
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  assign snapshot_rst_n = ring_rst_n | core_running;

  // The counter source waits 31 core cycles after a core reset before it
  // loads a new snapshot, because the core clock is the faster one.
  handshake_crossing #(
    .WIDTH        (COUNTER_WIDTH),
    .RESET_VALUE  ('0),
    .HOLDOFF_BITS (5)
  ) u_counter_crossing (
    .source_clk        (clk),
    .source_rst_n      (rst_n),
    .source_data       (counter_bits),
    .destination_clk   (ring_clk),
    .destination_rst_n (snapshot_rst_n),
    .destination_data  (snapshot_bits)
  );

  assign {snapshot_stalls, snapshot_beats, snapshot_short_headers, snapshot_headers, snapshot_sector} = snapshot_bits;

endmodule
