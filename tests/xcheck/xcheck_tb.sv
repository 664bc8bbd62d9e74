`timescale 1ns/1ps

module xcheck_tb;

  localparam int CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         fabric_header_valid = 1'b0;
  logic [127:0] fabric_header = '0;
  wire          fabric_header_ready;
  logic         fabric_data_valid = 1'b0;
  logic [511:0] fabric_data = '0;
  wire          fabric_data_ready;
  wire          sector_valid;
  wire  [3:0]   sector_index;
  wire  [511:0] sector_data;
  logic         sector_ready = 1'b1;
  logic [71:0]  credit_return = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [15:0]  scan_out;

  int checked;
  int unknown;
  int traffic;
  bit armed = 0;

  always #0.588 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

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
    .sector_valid        (sector_valid),
    .sector_index        (sector_index),
    .sector_data         (sector_data),
    .sector_ready        (sector_ready),
    .credit_return       (credit_return),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'h0),
    .scan_out            (scan_out)
  );

  // CHECK
  always @(negedge clk)
    if (armed) begin
      checked++;
      // A reduction is unknown when any bit is X or Z. Icarus gets $isunknown of a concatenation wrong.
      if ((^{fabric_header_ready, fabric_data_ready, sector_valid, ring_out_valid}) === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("UNKNOWN at %0t: fabric_header_ready %b fabric_data_ready %b sector_valid %b ring_out_valid %b",
                   $realtime, fabric_header_ready, fabric_data_ready, sector_valid, ring_out_valid);
      end
      if (sector_valid === 1'b1 && (^sector_index) === 1'bx) begin
        unknown++;
        if (unknown <= 10) $display("UNKNOWN at %0t: sector_index %b with sector_valid high", $realtime, sector_index);
      end
    end

  // LIGHT TRAFFIC
  function automatic logic [63:0] header(int cls, logic [3:0] opcode, int number);
    return {35'(number * 7), 12'(number), 6'h0, 2'h0, 3'(cls), opcode, 2'b00};
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    armed = 1;
    repeat (8) @(posedge clk);
    #0.2;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    for (int c = 0; c < 8; c++) credit_return[9*c +: 9] = {4'd8, 5'd16};
    @(posedge clk);
    #0.1;
    credit_return = '0;

    for (int i = 0; i < 24; i++) begin
      fabric_data = {16{32'(i)}};
      fabric_data_valid = 1'b1;
      fabric_header = {header((i + 1) % 8, 4'h1, i), header(i % 8, 4'h9, i)};
      fabric_header_valid = 1'b1;
      @(posedge clk);
      while (!(fabric_header_ready === 1'b1 && fabric_data_ready === 1'b1)) @(posedge clk);
      #0.1;
      fabric_header_valid = 1'b0;
      fabric_data_valid = 1'b0;
      sector_ready = (i % 5 != 3);
      repeat (i % 3) @(posedge clk);
      #0.1;
      traffic++;
    end
    sector_ready = 1'b1;
  end

  initial begin
    repeat (CYCLES) @(posedge clk);
    if (traffic < 24) $display("XCHECK FAIL: only %0d of 24 beats were accepted", traffic);
    if (unknown > 0) $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles", unknown, checked);
    if (traffic == 24 && unknown == 0) $display("XCHECK PASS: %0d cycles with known control outputs", checked);
    $finish;
  end

endmodule
