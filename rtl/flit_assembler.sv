// O stage: sector ring, sector count in the flit, skid and sector register.

module flit_assembler
  import flit_packer_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      window_valid,
  input  logic [1:0]                                window_ring,
  input  logic                                      window_fresh,
  input  logic [1:0]                                window_complete,
  input  logic [WINDOW_SECTORS-1:0][SECTOR_BITS-1:0] window,
  output logic                                      pipe_advance,
  output logic                                      sector_valid,
  output logic [3:0]                                sector_index,
  output logic [SECTOR_BITS-1:0]                    sector_data,
  input  logic                                      sector_ready,
  output logic                                      sector_accept,
  output logic                                      event_sector,
  output logic                                      event_stall
);

  // SECTOR RING

  // Ring sector r holds the sectors whose number is r modulo four. A window
  // covers the partial sector and the two after it, and the fourth ring
  // sector lets a complete sector wait while the next window is written.
  logic [RING_SECTORS-1:0][SECTOR_BITS-1:0] ring;
  logic [1:0] emit_ring;       // oldest sector not yet emitted
  logic [2:0] waiting;         // complete sectors not yet emitted
  logic [3:0] flit_count;      // index in the flit of the next sector emitted
  logic       window_apply;
  logic       emit;

  assign window_apply = pipe_advance & window_valid;

  for (genvar sector = 0; sector < RING_SECTORS; sector++) begin : gen_ring
    logic                   ring_clk;
    logic [1:0]             offset;
    logic [SECTOR_BITS-1:0] content;

    assign offset = 2'(sector) - window_ring;

    clock_gate u_ring_clock_gate (
      .clk         (clk),
      .enable      (window_apply & (offset != 2'd3)),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      case (offset)
        2'd0:    content <= window_fresh ? window[0] : content | window[0];
        2'd1:    content <= window[1];
        default: content <= window[2];
      endcase
    end

    assign ring[sector] = content;
  end

  // EMISSION ORDER

  logic [2:0] waiting_next;
  logic       skid_valid;
  logic       skid_valid_next;

  assign emit = ~skid_valid & (waiting != 3'd0);
  assign waiting_next = waiting + (window_apply ? 3'(window_complete) : 3'd0) - 3'(emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_ring    <= 2'd0;
      waiting      <= 3'd0;
      flit_count   <= 4'd0;
      pipe_advance <= 1'b1;
    end else begin
      waiting <= waiting_next;
      if (emit) begin
        emit_ring  <= emit_ring + 2'd1;
        flit_count <= (flit_count == 4'(FLIT_SECTORS - 1)) ? 4'd0 : flit_count + 4'd1;
      end
      // The next window may reach two sectors ahead, so at most two may wait
      pipe_advance <= ~skid_valid_next & (waiting_next < 3'd3);
    end
  end

  // SKID AND SECTOR REGISTER

  logic [SECTOR_BITS-1:0] emitted;
  logic [SECTOR_BITS-1:0] skid_data;
  logic [3:0]             skid_index;
  logic                   output_load;
  logic                   output_clk;
  logic                   skid_clk;

  assign emitted = ring[emit_ring];

  // Ready from the pin drives the sector register's gate, the rest sees it a cycle later
  assign output_load = sector_ready | ~sector_valid;
  assign skid_valid_next = skid_valid ? ~output_load : (emit & ~output_load);
  assign sector_accept = sector_valid & sector_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= 1'b0;
      sector_index <= 4'd0;
      skid_valid   <= 1'b0;
    end else begin
      if (output_load) begin
        sector_valid <= skid_valid | emit;
      end
      if (output_load && (skid_valid || emit)) begin
        sector_index <= skid_valid ? skid_index : flit_count;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The gate opens in reset as well, so that reset clears the data whatever
  // sector_ready does.
  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      ((output_load & (skid_valid | emit)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      sector_data <= '0;
    end else begin
      sector_data <= skid_valid ? skid_data : emitted;
    end
  end

  clock_gate u_skid_clock_gate (
    .clk         (clk),
    .enable      (emit & ~output_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= emitted;
    skid_index <= flit_count;
  end

  // EVENTS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_sector <= 1'b0;
      event_stall  <= 1'b0;
    end else begin
      event_sector <= sector_accept;
      event_stall  <= sector_valid & ~sector_ready;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (rst_n && window_apply) begin
      assert (window_ring == emit_ring + 2'(waiting));
      assert (waiting < 3'd3);
    end
  end

endmodule
