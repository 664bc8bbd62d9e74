// One class queue: a header macro behind a three-entry head prefetch.

module header_queue
  import flit_packer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enqueue,
  input  logic [63:0]      enqueue_header,
  output logic             queue_space,
  output logic             head_valid,
  output logic             head_data,
  output logic             head_match,
  output logic             head_new,
  output logic [63:0]      head_header,
  input  logic             pop,                // head granted at the end of G
  output logic [63:0]      candidate_header,   // entry whose match bit is computed this cycle
  output logic [1:0][63:0] ahead_header,
  output logic [1:0]       ahead_valid,
  input  logic             candidate_match,
  input  logic [3:0]       candidate_offset,
  output logic [63:0]      granted_header,     // last granted head, read in R
  output logic [3:0]       granted_offset
);

  // HEAD PREFETCH STATE

  logic [2:0][63:0] entry_header;
  logic [2:0]       entry_valid;     // thermometer, entry 0 is the head
  logic [1:0]       entry_match;
  logic [1:0][3:0]  entry_offset;
  logic [63:0]      capture_header;  // read capture beside the macro
  logic             capture_valid;
  logic             read_pending;    // read issued last cycle, data on the macro outputs now

  // MACRO POINTERS AND COUNTS

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] macro_count;           // headers held in the macro
  logic [7:0] count;                 // headers held anywhere in the queue
  logic       arrived_empty;

  logic        macro_empty;
  logic        bypass;
  logic        macro_write;
  logic        read_issue;
  logic [63:0] read_data;

  assign macro_empty = macro_count == 8'd0;
  assign bypass = enqueue & macro_empty & ~capture_valid & ~read_pending & ~entry_valid[2];
  assign macro_write = enqueue & ~bypass;

  // A read is issued only when its data is sure of a place, prefetch plus capture holding four
  assign read_issue = ~macro_empty
                    & ~(entry_valid[2] & (capture_valid | read_pending))
                    & ~(entry_valid[1] & capture_valid & read_pending);

  sram_1r1w_128x64 u_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (enqueue_header)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      macro_count   <= 8'd0;
      count         <= 8'd0;
      queue_space   <= 1'b1;
      arrived_empty <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(macro_write);
      read_pointer  <= read_pointer + 7'(read_issue);
      macro_count   <= macro_count + 8'(macro_write) - 8'(read_issue);
      count         <= count + 8'(enqueue) - 8'(pop);
      queue_space   <= (count + 8'(enqueue) - 8'(pop)) <= 8'd126;
      if (pop) begin
        arrived_empty <= 1'b0;
      end else if (enqueue && count == 8'd0) begin
        arrived_empty <= 1'b1;
      end
    end
  end

  // INCOMING ENTRY

  logic        incoming_valid;
  logic [63:0] incoming_header;
  logic        take;

  assign incoming_valid = capture_valid | bypass;
  assign incoming_header = capture_valid ? capture_header : enqueue_header;
  assign take = incoming_valid & (~entry_valid[2] | pop);

  // The entry that may reach entry 1 or the head next cycle gets its match bit now
  assign candidate_header = entry_valid[2] ? entry_header[2] : incoming_header;
  assign ahead_header = entry_header[1:0];
  assign ahead_valid = entry_valid[1:0];

  // SHIFT ON GRANT

  logic [2:0]       shifted_valid;
  logic [2:0][63:0] shifted_header;
  logic [2:0]       entry_valid_next;
  logic [2:0][63:0] entry_header_next;
  logic [1:0]       entry_match_next;
  logic [1:0][3:0]  entry_offset_next;

  always_comb begin
    shifted_valid = pop ? {1'b0, entry_valid[2:1]} : entry_valid;
    shifted_header = pop ? {entry_header[2], entry_header[2:1]} : entry_header;
    for (int entry = 0; entry < 3; entry++) begin
      entry_valid_next[entry] = shifted_valid[entry] | (take & (entry == 0 || shifted_valid[entry - 1]));
      entry_header_next[entry] = shifted_valid[entry] ? shifted_header[entry] : incoming_header;
    end
    if (pop ? !entry_valid[1] : !entry_valid[0]) begin
      entry_match_next[0]  = candidate_match;
      entry_offset_next[0] = candidate_offset;
    end else begin
      entry_match_next[0]  = pop ? entry_match[1] : entry_match[0];
      entry_offset_next[0] = pop ? entry_offset[1] : entry_offset[0];
    end
    if (pop || !entry_valid[1]) begin
      entry_match_next[1]  = candidate_match;
      entry_offset_next[1] = candidate_offset;
    end else begin
      entry_match_next[1]  = entry_match[1];
      entry_offset_next[1] = entry_offset[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 3'b000;
      capture_valid <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      capture_valid <= read_pending | (capture_valid & ~take);
      read_pending  <= read_issue;
    end
  end

  // PREFETCH REGISTERS

  logic prefetch_clk;
  logic capture_clk;
  logic granted_clk;

  clock_gate u_prefetch_clock_gate (
    .clk         (clk),
    .enable      (pop | take),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    entry_header <= entry_header_next;
    entry_match  <= entry_match_next;
    entry_offset <= entry_offset_next;
  end

  clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_header <= read_data;
  end

  // GRANTED HEAD FOR ENCODING

  clock_gate u_granted_clock_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (granted_clk)
  );

  always_ff @(posedge granted_clk) begin
    granted_header <= entry_header[0];
    granted_offset <= entry_offset[0];
  end

  assign head_valid = entry_valid[0];
  assign head_data = entry_header[0][DATA_BIT];
  assign head_match = entry_match[0];
  assign head_new = arrived_empty;
  assign head_header = entry_header[0];

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !entry_valid[0]));
      assert (!(read_pending && capture_valid && !take));
      assert (!(enqueue && count == 8'd128));
    end
  end

endmodule
