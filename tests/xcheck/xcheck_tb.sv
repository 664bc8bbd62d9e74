`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 48;      // core cycles, over five ring cycles
  localparam int CHECK_FROM = 1;         // core cycles from the release of rst_n
  localparam int TRAFFIC_FROM = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int BEATS = 24;
  localparam real CORE_HALF = 0.588;
  localparam real RING_HALF = 5.0;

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

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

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

  // OUTPUT CHECK
  // Each port is reduced on its own, because Icarus gets $isunknown of a
  // concatenation wrong.
  localparam int PORTS = 8;

  bit checking = 1'b0;
  bit started = 1'b0;
  int checked = 0;
  int unknown = 0;
  int unknown_by_port [PORTS];
  int sectors = 0;
  int ring_bytes = 0;

  function automatic string port_name(int port);
    case (port)
      0: return "fabric_header_ready";
      1: return "fabric_data_ready";
      2: return "sector_valid";
      3: return "ring_out_valid";
      4: return "scan_out";
      5: return "sector_index";
      6: return "sector_data";
      default: return "ring_out_data";
    endcase
  endfunction

  function automatic bit is_unknown(int port);
    case (port)
      0: return (^fabric_header_ready) === 1'bx;
      1: return (^fabric_data_ready) === 1'bx;
      2: return (^sector_valid) === 1'bx;
      3: return (^ring_out_valid) === 1'bx;
      4: return (^scan_out) === 1'bx;
      5: return (^sector_index) === 1'bx;
      6: return (^sector_data) === 1'bx;
      default: return (^ring_out_data) === 1'bx;
    endcase
  endfunction

  always @(negedge clk)
    if (checking) begin
      checked++;
      for (int port = 0; port < PORTS; port++) begin
        if (!is_unknown(port)) continue;
        unknown++;
        unknown_by_port[port]++;
        if (unknown <= 20)
          $display("UNKNOWN at %0.3f ns, cycle %0d after reset release: %s", $realtime, checked + CHECK_FROM - 1, port_name(port));
      end
      if (sector_valid === 1'b1 && sector_ready === 1'b1) sectors++;
    end

  always @(negedge ring_clk)
    if (checking && ring_out_valid === 1'b1) ring_bytes++;

  // RESET
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_HALF / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CHECK_FROM) @(posedge clk);
    #(CORE_HALF / 2);
    checking = 1'b1;
    repeat (TRAFFIC_FROM - CHECK_FROM) @(posedge clk);
    started = 1'b1;
  end

  // CREDITS
  initial begin
    wait (started);
    @(posedge clk);
    #0.1;
    for (int c = 0; c < 8; c++) credit_return[9*c +: 9] = {4'd8, 5'd16};
    @(posedge clk);
    #0.1;
    credit_return = '0;
  end

  // HEADER CHANNEL
  // Lane 0 is a write request with one data beat, lane 1 a read request.
  function automatic logic [63:0] header(int class_number, logic [3:0] opcode, int number);
    return {35'(number * 7), 12'(number), 6'h0, 2'h0, 3'(class_number), opcode, 2'b00};
  endfunction

  int headers_sent = 0;
  int beats_sent = 0;

  initial begin
    wait (started);
    repeat (2) @(posedge clk);
    for (int i = 0; i < BEATS; i++) begin
      #0.1;
      fabric_header = {header((i + 1) % 8, 4'h1, i), header(i % 8, 4'h9, i)};
      fabric_header_valid = 1'b1;
      do @(posedge clk); while (fabric_header_ready !== 1'b1);
      headers_sent++;
      #0.1;
      fabric_header_valid = 1'b0;
      repeat (i % 3) @(posedge clk);
    end
  end

  // DATA CHANNEL
  initial begin
    wait (started);
    repeat (3) @(posedge clk);
    for (int i = 0; i < BEATS; i++) begin
      #0.1;
      fabric_data = {16{32'(i)}};
      fabric_data_valid = 1'b1;
      do @(posedge clk); while (fabric_data_ready !== 1'b1);
      beats_sent++;
      #0.1;
      fabric_data_valid = 1'b0;
      repeat (i % 2) @(posedge clk);
    end
  end

  // SECTOR BACKPRESSURE
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      #0.1;
      sector_ready = ($urandom % 5) != 3;
    end
  end

  // RING
  // A write of CONTROL and a read of SECTOR_COUNT, both addressed to this stop
  task automatic ring_packet(logic [1:0] operation, logic [7:0] address, logic [31:0] data);
    logic [7:0] bytes [6] = '{{operation, 6'd0}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (bytes[k]) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[k];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    wait (started);
    repeat (4) @(posedge ring_clk);
    ring_packet(2'b01, 8'h08, 32'h1);
    repeat (10) @(posedge ring_clk);
    ring_packet(2'b10, 8'h10, 32'h0);
  end

  // VERDICT
  initial begin
    wait (started);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("xcheck: %0d header beats and %0d data beats accepted, %0d sectors taken, %0d ring bytes out",
             headers_sent, beats_sent, sectors, ring_bytes);
    for (int port = 0; port < PORTS; port++)
      if (unknown_by_port[port] > 0) $display("xcheck: %s unknown in %0d cycles", port_name(port), unknown_by_port[port]);
    if (unknown > 0)
      $display("XCHECK FAIL: %0d unknown outputs in %0d cycles from cycle %0d after reset release", unknown, checked, CHECK_FROM);
    else if (headers_sent < BEATS || beats_sent < BEATS || sectors == 0 || ring_bytes == 0)
      $display("XCHECK FAIL: the traffic did not complete, so the outputs were not exercised");
    else
      $display("XCHECK PASS: every output known in %0d cycles from cycle %0d after reset release", checked, CHECK_FROM);
    $finish;
  end

  initial begin
    #(2.0 * CORE_HALF * (RESET_CYCLES + TRAFFIC_FROM + CHECK_CYCLES + 200));
    $display("XCHECK FAIL: the testbench did not finish");
    $finish;
  end

endmodule
