// Simulation model of the ASAP7 fakeregfile_128x64 register file with the pins of its LEF.

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [128];
  logic [63:0] read_value;
  logic        read_collision;

  // READ PORT

  // Both clocks come from one core clock through their own gates, so a write
  // in the same cycle shows as wen_in at the read edge. Memory is written
  // with nonblocking assignments and a read sees the old word.
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
        read_value     <= 'x;
        read_collision <= 1'b0;
      end else begin
        read_value     <= memory[raddr_in];
        read_collision <= (wen_in !== 1'b0) && (waddr_in === raddr_in || ^waddr_in === 1'bx);
      end
    end
  end

  // A read that meets a write of its address returns unknown data until the next read
  assign rdata_out = read_collision ? 'x : read_value;

  // WRITE PORT

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (int entry = 0; entry < 128; entry++) begin
          memory[entry] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
