// S stage: one group's headers and one beat placed in the three-sector window.

module alignment_shifter
  import flit_packer_pkg::*;
#(
  parameter int GRANTS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              pipe_advance,
  input  logic                              item_valid,
  input  logic [1:0]                        item_ring,
  input  logic                              item_fresh,
  input  logic [1:0]                        item_complete,
  input  logic [GRANTS-1:0]                 slot_valid,
  input  logic [GRANTS-1:0]                 slot_long,
  input  logic [GRANTS-1:0][4:0]            slot_place,
  input  logic [GRANTS-1:0][63:0]           encoded_header,
  input  logic                              beat_valid,
  input  logic [3:0][3:0]                   beat_slot,
  input  logic [SECTOR_BITS-1:0]            beat_read_data,
  output logic                              window_valid,
  output logic [1:0]                        window_ring,
  output logic                              window_fresh,
  output logic [1:0]                        window_complete,
  output logic [WINDOW_SECTORS-1:0][SECTOR_BITS-1:0] window
);

  // R TO S REGISTER

  logic [GRANTS-1:0]        header_valid;
  logic [GRANTS-1:0]        header_long;
  logic [GRANTS-1:0][4:0]   header_place;
  logic [GRANTS-1:0][63:0]  header_word;
  logic                     beat_present;
  logic [3:0][3:0]          quarter_slot;
  logic                     stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      header_valid <= '0;
      beat_present <= 1'b0;
    end else if (pipe_advance) begin
      window_valid <= item_valid;
      header_valid <= slot_valid & {GRANTS{item_valid}};
      beat_present <= beat_valid & item_valid;
    end
  end

  clock_gate u_stage_clock_gate (
    .clk         (clk),
    .enable      (pipe_advance & item_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    window_ring     <= item_ring;
    window_fresh    <= item_fresh;
    window_complete <= item_complete;
    header_long     <= slot_long;
    header_place    <= slot_place;
    header_word     <= encoded_header;
    quarter_slot    <= beat_slot;
  end

  // HEADER PLACEMENT

  // Headers reach window places 0 to 31 only, the third sector takes beat data alone
  logic [WINDOW_PLACES-1:0][31:0] header_places;

  always_comb begin
    header_places = '0;
    for (int place = 0; place < 32; place++) begin
      for (int grant = 0; grant < GRANTS; grant++) begin
        if (header_valid[grant] && header_place[grant] == 5'(place)) begin
          header_places[place] |= header_word[grant][31:0];
        end
        if (place > 0 && header_valid[grant] && header_long[grant] && header_place[grant] == 5'(place - 1)) begin
          header_places[place] |= header_word[grant][63:32];
        end
      end
    end
  end

  // BEAT PLACEMENT

  logic [WINDOW_SLOTS-1:0][127:0] beat_slots;

  always_comb begin
    beat_slots = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (beat_present && quarter_slot[quarter] == 4'(slot)) begin
          beat_slots[slot] |= beat_read_data[128*quarter +: 128];
        end
      end
    end
  end

  assign window = header_places | beat_slots;

endmodule
