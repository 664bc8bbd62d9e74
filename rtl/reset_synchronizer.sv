// Reset that asserts asynchronously and releases a set number of clock edges after its release input.

module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic release_n,     // tied high, or a reset already synchronous to clk
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stages;

  // Kept as written, because two port gates with the same inputs must stay two
  // flops, each beside its own pins
  (* keep *)
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= (stages << 1) | STAGES'(release_n);
    end
  end

  // Test mode takes the reset straight from the pin
  assign reset_out_n = test_mode ? reset_in_n : stages[STAGES-1];

endmodule
