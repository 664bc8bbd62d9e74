module flit_packer_checked_tb;

  flit_packer_tb bench ();

  // GRANT STAGE ITEM REGISTER
  wire       clk             = bench.clk;
  wire       rst_n           = bench.rst_n;
  wire       pipe_advance    = bench.dut.u_grant_arbiter.pipe_advance;
  wire       item_valid      = bench.dut.u_grant_arbiter.item_valid;
  wire       item_beat       = bench.dut.u_grant_arbiter.item_beat;
  wire [3:0] item_sector     = bench.dut.u_grant_arbiter.item_sector;
  wire [3:0] item_beat_first = bench.dut.u_grant_arbiter.item_beat_first;

  // SKIP SLOT OF SECTOR 7
  // From flit sector 7 the skip slot is window slot 11 (flit slot 39). A beat starting at
  // window slot 8 to 11 would cross it, and that is the only state in which the value held
  // in item_sector during a stall changes a beat slot. Beats start at window slot 5 at the
  // latest, so this must never fire.
  int held_at_sector_7;
  int latest_first_at_sector_7;

  always @(posedge clk) begin
    if (rst_n && item_valid && item_beat && item_sector == 4'd7) begin
      if (item_beat_first >= 4'd8 && item_beat_first <= 4'd11)
        bench.fail($sformatf("beat of sector 7 starts at window slot %0d and crosses skip slot 11", item_beat_first));
      if (!pipe_advance) held_at_sector_7++;
      if (int'(item_beat_first) > latest_first_at_sector_7) latest_first_at_sector_7 = int'(item_beat_first);
    end
  end

  // MATCH BITS OF THE THIRD PREFETCH ENTRY
  // A header that lands in the third entry has its match bit written only when it moves up
  // to the second, since the match bit of the third entry is never read. A write to it on
  // landing is therefore invisible at the ports, which is why a mutant that adds one
  // survives the sign-off bench. This fails any run in which a slot that landed in the third
  // entry is read as the head or second entry before its match bit has been written again.
  for (genvar queue = 0; queue < 8; queue++) begin : gen_third_entry
    wire [2:0]       entry_valid  = bench.dut.gen_queue[queue].u_header_queue.entry_valid;
    wire [2:0][2:0]  entry_slot   = bench.dut.gen_queue[queue].u_header_queue.entry_slot;
    wire [2:0]       header_write = bench.dut.gen_queue[queue].u_header_queue.header_write;
    wire [2:0]       match_write  = bench.dut.gen_queue[queue].u_header_queue.match_write;
    wire             pop          = bench.dut.gen_queue[queue].u_header_queue.pop;
    logic [2:0]      unwritten;   // slot holds a header whose match bit was not written with it

    always @(posedge clk) begin
      if (!rst_n) begin
        unwritten <= 3'b000;
      end else begin
        for (int slot = 0; slot < 3; slot++) begin
          if ((entry_valid[0] && entry_slot[0][slot]) || (entry_valid[1] && entry_slot[1][slot]))
            if (unwritten[slot])
              bench.fail($sformatf("queue %0d reads the match bit of slot %0d before it was written", queue, slot));
          if (match_write[slot]) unwritten[slot] <= 1'b0;
          else if (header_write[slot]) unwritten[slot] <= 1'b1;
        end
      end
    end
  end

  // BAD INPUT
  // +skip_slot_bad moves the first beat seen at sector 7 to window slot 9 for one cycle.
  initial begin
    if ($test$plusargs("skip_slot_bad")) begin
      do @(negedge clk); while (!(rst_n && item_valid && item_beat && item_sector == 4'd7));
      force bench.dut.u_grant_arbiter.item_beat_first = 4'd9;
      @(negedge clk);
      release bench.dut.u_grant_arbiter.item_beat_first;
    end
  end

  // +match_write_bad drops the match write of queue 5 when its third entry moves up, once.
  initial begin
    if ($test$plusargs("match_write_bad")) begin
      do @(negedge clk); while (!(rst_n && bench.dut.gen_queue[5].u_header_queue.pop
                                  && bench.dut.gen_queue[5].u_header_queue.entry_valid[2]));
      force bench.dut.gen_queue[5].u_header_queue.match_write = 3'b000;
      @(negedge clk);
      release bench.dut.gen_queue[5].u_header_queue.match_write;
    end
  end

  final
    $display("sector 7 beats held through a stall: %0d cycles, latest first slot %0d",
             held_at_sector_7, latest_first_at_sector_7);

endmodule
