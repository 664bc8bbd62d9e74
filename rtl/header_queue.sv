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
  output logic [1:0]       head_valid_next,    // head present next cycle, [1] if popped now
  output logic [1:0]       head_data_next,
  output logic             head_data,
  output logic             head_match,
  output logic             head_new,
  output logic             head_new_next,      // new flag next cycle unless popped now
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

  // The prefetch is a ring of three entries. A pop moves the head pointer
  // only, so the grant, which arrives late, never selects header data.
  logic [2:0][63:0] slot_header;
  logic [2:0]       slot_match;
  logic [2:0][3:0]  slot_offset;
  logic [2:0]       head_slot;       // one-hot ring position of the head
  logic [2:0]       entry_valid;     // thermometer over the entries from the head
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

  // The pop arrives late in the cycle, so both counts are prepared
  logic [7:0] count_kept;
  logic [7:0] count_popped;

  assign count_kept = count + 8'(enqueue);
  assign count_popped = count_kept - 8'd1;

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
      count         <= pop ? count_popped : count_kept;
      queue_space   <= pop ? (count_popped <= 8'd126) : (count_kept <= 8'd126);
      if (pop) begin
        arrived_empty <= 1'b0;
      end else if (enqueue && count == 8'd0) begin
        arrived_empty <= 1'b1;
      end
    end
  end

  // ENTRIES IN QUEUE ORDER

  function automatic logic [2:0] rotate(input logic [2:0] one_hot, input int steps);
    logic [2:0] moved;
    moved = one_hot;
    for (int step = 0; step < steps; step++) begin
      moved = {moved[1:0], moved[2]};
    end
    return moved;
  endfunction

  logic [2:0][2:0]  entry_slot;      // one-hot ring position of each entry
  logic [2:0][63:0] entry_header;
  logic [1:0]       entry_match;
  logic [1:0][3:0]  entry_offset;

  always_comb begin
    entry_header = '0;
    entry_match = '0;
    entry_offset = '0;
    for (int entry = 0; entry < 3; entry++) begin
      entry_slot[entry] = rotate(head_slot, entry);
      for (int slot = 0; slot < 3; slot++) begin
        if (entry_slot[entry][slot]) begin
          entry_header[entry] |= slot_header[slot];
          if (entry < 2) begin
            entry_match[entry]  |= slot_match[slot];
            entry_offset[entry] |= slot_offset[slot];
          end
        end
      end
    end
  end

  // INCOMING ENTRY

  logic        incoming_valid;
  logic [63:0] incoming_header;
  logic        take;
  logic [2:0]  tail_slot;           // ring position that the incoming entry takes

  assign incoming_valid = capture_valid | bypass;
  assign incoming_header = capture_valid ? capture_header : enqueue_header;
  assign take = incoming_valid & (~entry_valid[2] | pop);
  assign tail_slot = entry_valid[1] ? (entry_valid[2] ? head_slot : entry_slot[2]) : (entry_valid[0] ? entry_slot[1] : head_slot);

  // The entry that may reach entry 1 or the head next cycle gets its match bit now
  assign candidate_header = entry_valid[2] ? entry_header[2] : incoming_header;
  assign ahead_header = entry_header[1:0];
  assign ahead_valid = entry_valid[1:0];

  // UPDATE ON GRANT

  // A match bit is written when its entry reaches entry 1 or the head: the
  // third entry after a pop, or an incoming entry that lands there.
  logic [2:0] valid_kept;
  logic [2:0] valid_popped;
  logic       third_up;
  logic       incoming_up;
  logic [2:0] header_write;
  logic [2:0] match_write;

  assign valid_kept = entry_valid | {entry_valid[1:0], 1'b1} & {3{incoming_valid}};
  assign valid_popped = {1'b0, entry_valid[2:1]} | {entry_valid[2:1], 1'b1} & {3{incoming_valid}};
  assign third_up = pop & entry_valid[2];
  assign incoming_up = take & (~entry_valid[1] | (pop & ~entry_valid[2]));
  assign header_write = tail_slot & {3{take}};
  assign match_write = (entry_slot[2] & {3{third_up}}) | (tail_slot & {3{incoming_up}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 3'b000;
      head_slot     <= 3'b001;
      capture_valid <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      entry_valid   <= pop ? valid_popped : valid_kept;
      head_slot     <= pop ? entry_slot[1] : head_slot;
      capture_valid <= read_pending | (capture_valid & ~take);
      read_pending  <= read_issue;
    end
  end

  // PREFETCH REGISTERS

  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    logic        slot_clk;
    logic [63:0] header;
    logic        match;
    logic [3:0]  offset;

    clock_gate u_slot_clock_gate (
      .clk         (clk),
      .enable      (header_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      header <= incoming_header;
    end

    always_ff @(posedge clk) begin
      if (match_write[slot]) begin
        match  <= candidate_match;
        offset <= candidate_offset;
      end
    end

    assign slot_header[slot] = header;
    assign slot_match[slot] = match;
    assign slot_offset[slot] = offset;
  end

  logic capture_clk;
  logic granted_clk;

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

  // HEAD SEEN BY THE GRANT STAGE

  // The head's data and match bits have registers of their own, so that the
  // grant stage reads them without the ring select
  logic [1:0] head_match_next;

  assign head_valid_next[0] = entry_valid[0] | incoming_valid;
  assign head_valid_next[1] = entry_valid[1] | incoming_valid;
  assign head_data_next[0] = entry_valid[0] ? entry_header[0][DATA_BIT] : incoming_header[DATA_BIT];
  assign head_data_next[1] = entry_valid[1] ? entry_header[1][DATA_BIT] : incoming_header[DATA_BIT];
  assign head_match_next[0] = entry_valid[0] ? entry_match[0] : candidate_match;
  assign head_match_next[1] = entry_valid[1] ? entry_match[1] : candidate_match;

  always_ff @(posedge clk) begin
    head_data  <= head_data_next[pop];
    head_match <= head_match_next[pop];
  end

  assign head_new = arrived_empty;
  assign head_new_next = arrived_empty | (enqueue & count == 8'd0);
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
