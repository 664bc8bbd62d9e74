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

  final
    $display("sector 7 beats held through a stall: %0d cycles, latest first slot %0d",
             held_at_sector_7, latest_first_at_sector_7);

endmodule
