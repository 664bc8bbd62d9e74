`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  // Both clocks run the same 10 ns shift clock, and no chain crosses a domain.
  flit_packer dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .ring_clk            (clk),
    .ring_rst_n          (1'b1),
    .fabric_header_valid (1'b0),
    .fabric_header       (128'h0),
    .fabric_header_ready (),
    .fabric_data_valid   (1'b0),
    .fabric_data         (512'h0),
    .fabric_data_ready   (),
    .sector_valid        (),
    .sector_index        (),
    .sector_data         (),
    .sector_ready        (1'b0),
    .credit_return       (72'h0),
    .ring_in_valid       (1'b0),
    .ring_in_data        (8'h0),
    .ring_out_valid      (),
    .ring_out_data       (),
    .scan_en             (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  int inversions [CHAINS];

  task automatic read_chains(string file_name);
    int file;
    int index;
    int chain_length;
    int chain_inversions;
    bit seen [CHAINS];
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read the chain table %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inversions) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("SCAN FAIL: bad chain table line %0d %0d %0d", index, chain_length, chain_inversions);
        $finish;
      end
      length[index] = chain_length;
      inversions[index] = chain_inversions;
      seen[index] = 1'b1;
    end
    if (!$feof(file)) begin
      $display("SCAN FAIL: unreadable line in the chain table");
      $finish;
    end
    $fclose(file);
    foreach (seen[chain])
      if (!seen[chain]) begin
        $display("SCAN FAIL: chain %0d is missing from the chain table", chain);
        $finish;
      end
  endtask

  // PATTERNS
  // Each chain shifts its own LFSR sequence, so that a chain of the wrong
  // length or one fed from another scan input cannot match.
  logic pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];

  task automatic make_patterns(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int n = 0; n < cycles; n++) begin
        pattern[chain][n] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // SHIFT AND COMPARE
  // Scan inputs change at the falling edge, so the bit driven at falling edge n
  // reaches the scan output by falling edge n + length.
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    string table_file;
    int cycles;
    int failed;
    int bit_index;
    logic expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    read_chains(table_file);
    cycles = 0;
    foreach (length[chain])
      if (length[chain] + CHECKED_BITS > cycles) cycles = length[chain] + CHECKED_BITS;
    make_patterns(cycles);

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = n - length[chain];
        if (bit_index >= 0 && bit_index < CHECKED_BITS) begin
          expected = pattern[chain][bit_index] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][n];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        $display("chain %0d: PASS, %0d flops, %0d bits out after %0d shifts, %0s", chain, length[chain],
                 CHECKED_BITS, length[chain], inversions[chain] % 2 ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d shifts, first at bit %0d (expected %b, seen %b)",
                 chain, wrong[chain], CHECKED_BITS, length[chain], first_wrong[chain], first_expected[chain],
                 first_seen[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains shifted", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
