// Header and data credits of each class, with the credit return registered at the pin.

module credit_tracker
  import flit_packer_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [71:0]            credit_return,
  input  logic                   return_enable,  // credit_ready: returns on the bus are counted
  input  logic [QUEUES-1:0][6:0] header_limit,
  input  logic [QUEUES-1:0][6:0] data_limit,
  input  logic [QUEUES-1:0]      header_taken,   // grants at the end of G
  input  logic [QUEUES-1:0]      data_taken,
  output logic [QUEUES-1:0][1:0] header_left,    // a credit is left next cycle, [1] if taken now
  output logic [QUEUES-1:0][1:0] data_left
);

  // RETURN REGISTER AT THE PIN

  logic [71:0] returned;

  always_ff @(posedge clk) begin
    if (!rst_n || !return_enable) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  // COUNTS

  logic [QUEUES-1:0][6:0] header_count;
  logic [QUEUES-1:0][6:0] data_count;
  logic [QUEUES-1:0][6:0] header_count_next;
  logic [QUEUES-1:0][6:0] data_count_next;

  // Both outcomes of the grant are prepared, so the grant only selects
  always_comb begin
    for (int class_id = 0; class_id < QUEUES; class_id++) begin
      logic [7:0] header_sum;
      logic [7:0] header_sum_taken;
      logic [7:0] data_sum;
      logic [7:0] data_sum_taken;
      logic [6:0] header_kept;
      logic [6:0] header_used;
      logic [6:0] data_kept;
      logic [6:0] data_used;

      header_sum = {1'b0, header_count[class_id]} + {3'd0, returned[9*class_id +: 5]};
      data_sum = {1'b0, data_count[class_id]} + {4'd0, returned[9*class_id+5 +: 4]};
      header_sum_taken = header_sum - 8'd1;
      data_sum_taken = data_sum - 8'd1;
      header_kept = (header_sum > {1'b0, header_limit[class_id]}) ? header_limit[class_id] : header_sum[6:0];
      header_used = (header_sum_taken > {1'b0, header_limit[class_id]}) ? header_limit[class_id] : header_sum_taken[6:0];
      data_kept = (data_sum > {1'b0, data_limit[class_id]}) ? data_limit[class_id] : data_sum[6:0];
      data_used = (data_sum_taken > {1'b0, data_limit[class_id]}) ? data_limit[class_id] : data_sum_taken[6:0];
      header_count_next[class_id] = header_taken[class_id] ? header_used : header_kept;
      data_count_next[class_id] = data_taken[class_id] ? data_used : data_kept;
      header_left[class_id] = {header_used != 7'd0, header_kept != 7'd0};
      data_left[class_id] = {data_used != 7'd0, data_kept != 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      data_count   <= '0;
    end else begin
      header_count <= header_count_next;
      data_count   <= data_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int class_id = 0; class_id < QUEUES; class_id++) begin
        assert (!(header_taken[class_id] && header_count[class_id] == 7'd0));
        assert (!(data_taken[class_id] && data_count[class_id] == 7'd0));
      end
    end
  end

endmodule
