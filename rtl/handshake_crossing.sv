// Held data carried between two clock domains by a four-phase request and acknowledge.

module handshake_crossing #(
  parameter int               WIDTH          = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE    = '0,
  parameter int               HOLDOFF_BITS   = 0   // source waits 2**HOLDOFF_BITS - 1 cycles after its reset
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             holdoff_done;
  logic             start;
  logic [WIDTH-1:0] held_data;

  // SOURCE SIDE

  // The acknowledge reads as busy after a source reset. A new transfer
  // then waits until the destination has been seen idle.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // A request dropped by a source reset can still be on its way through the
  // destination synchronizer. The held data therefore stays put for a while
  // after the reset when the source clock is the faster one.
  generate
    if (HOLDOFF_BITS > 0) begin : gen_holdoff
      logic [HOLDOFF_BITS-1:0] holdoff_count;

      always_ff @(posedge source_clk) begin
        if (!source_rst_n) begin
          holdoff_count <= '1;
        end else if (holdoff_count != '0) begin
          holdoff_count <= holdoff_count - 1'b1;
        end
      end

      assign holdoff_done = holdoff_count == '0;
    end else begin : gen_no_holdoff
      assign holdoff_done = 1'b1;
    end
  endgenerate

  assign start = source_rst_n & ~request & ~acknowledge_sync & holdoff_done;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge source_clk) begin
    if (start) begin
      held_data <= source_data;
    end
  end

  // DESTINATION SIDE

  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Held data is taken once, on the first cycle the request is seen
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      destination_data <= RESET_VALUE;
    end else if (request_sync && !acknowledge) begin
      destination_data <= held_data;
    end
  end

endmodule
