// Write-data buffer of eight macros with one index list for each class.

module data_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              beat_write_valid,
  input  logic [6:0]        beat_write_index,
  input  logic [511:0]      beat_write_data,
  input  logic [1:0]        enqueue_valid,
  input  logic [1:0][63:0]  enqueue_header,
  input  logic [1:0][6:0]   enqueue_index,
  input  logic              beat_read_valid,
  input  logic [2:0]        beat_read_class,
  output logic [511:0]      beat_read_data,
  output logic              release_valid,
  output logic [6:0]        release_index
);

  // WRITE REGISTERS BESIDE THE MACROS

  logic         write_valid;
  logic [6:0]   write_index;
  logic [511:0] write_data;
  logic         write_register_clk;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (beat_write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_register_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_write_valid;
    end
  end

  always_ff @(posedge write_register_clk) begin
    write_index <= beat_write_index;
    write_data  <= beat_write_data;
  end

  // CLASS INDEX LISTS

  logic [127:0][6:0] next_index;
  logic [7:0][6:0]   head_index;
  logic [7:0][6:0]   tail_index;
  logic [7:0]        list_valid;
  logic [1:0]        append_lane;
  logic [1:0][2:0]   append_class;
  logic [7:0]        append;
  logic [7:0][6:0]   append_index;
  logic [7:0]        pop;
  logic [6:0]        read_index;
  logic [6:0]        popped_next;

  assign read_index = head_index[beat_read_class];
  assign popped_next = next_index[read_index];

  assign append_lane[0] = enqueue_valid[0] & enqueue_header[0][5];
  assign append_lane[1] = enqueue_valid[1] & enqueue_header[1][5];
  assign append_class[0] = enqueue_header[0][8:6];
  assign append_class[1] = enqueue_header[1][8:6];

  // At most one lane appends to a class
  for (genvar class_id = 0; class_id < 8; class_id++) begin : gen_class
    logic [1:0] lane_hit;

    assign lane_hit[0] = append_lane[0] & (append_class[0] == 3'(class_id));
    assign lane_hit[1] = append_lane[1] & (append_class[1] == 3'(class_id));
    assign append[class_id] = |lane_hit;
    assign append_index[class_id] = lane_hit[1] ? enqueue_index[1] : enqueue_index[0];
    assign pop[class_id] = beat_read_valid & (beat_read_class == 3'(class_id));
  end

  // A list of one entry that is popped and appended in one cycle restarts at the new entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 8'h00;
    end else begin
      for (int class_id = 0; class_id < 8; class_id++) begin
        if (append[class_id]) begin
          list_valid[class_id] <= 1'b1;
        end else if (pop[class_id] && head_index[class_id] == tail_index[class_id]) begin
          list_valid[class_id] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int class_id = 0; class_id < 8; class_id++) begin
      if (append[class_id]) begin
        tail_index[class_id] <= append_index[class_id];
      end
      if (append[class_id] && (!list_valid[class_id] || (pop[class_id] && head_index[class_id] == tail_index[class_id]))) begin
        head_index[class_id] <= append_index[class_id];
      end else if (pop[class_id]) begin
        head_index[class_id] <= popped_next;
      end
    end
  end

  // Each next pointer is a small bank behind its own clock gate. The two
  // lanes never append to one class and never write one entry.
  logic [1:0][6:0] link_tail;
  logic [1:0]      link_lane;

  assign link_lane[0] = append_lane[0] & list_valid[append_class[0]];
  assign link_lane[1] = append_lane[1] & list_valid[append_class[1]];
  assign link_tail[0] = tail_index[append_class[0]];
  assign link_tail[1] = tail_index[append_class[1]];

  for (genvar entry = 0; entry < 128; entry++) begin : gen_link
    logic       lane_0_write;
    logic       lane_1_write;
    logic       link_clk;
    logic [6:0] link;

    assign lane_0_write = link_lane[0] & (link_tail[0] == 7'(entry));
    assign lane_1_write = link_lane[1] & (link_tail[1] == 7'(entry));

    clock_gate u_link_clock_gate (
      .clk         (clk),
      .enable      (lane_0_write | lane_1_write),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= lane_1_write ? enqueue_index[1] : enqueue_index[0];
    end

    assign next_index[entry] = link;
  end

  // RELEASE AFTER THE READ

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= beat_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= read_index;
  end

  // MACROS

  sram_1r1w_128x64 u_sram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[63:0]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[63:0])
  );

  sram_1r1w_128x64 u_sram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[127:64]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[127:64])
  );

  sram_1r1w_128x64 u_sram_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[191:128]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[191:128])
  );

  sram_1r1w_128x64 u_sram_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[255:192]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[255:192])
  );

  sram_1r1w_128x64 u_sram_4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[319:256]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[319:256])
  );

  sram_1r1w_128x64 u_sram_5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[383:320]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[383:320])
  );

  sram_1r1w_128x64 u_sram_6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[447:384]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[447:384])
  );

  sram_1r1w_128x64 u_sram_7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (beat_read_valid),
    .read_address  (read_index),
    .read_data     (beat_read_data[511:448]),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_data[511:448])
  );

endmodule
