// Free map of the write-data buffer with one allocation and one release a cycle.

module free_list (
  input  logic       clk,
  input  logic       rst_n,
  output logic       alloc_valid,
  output logic [6:0] alloc_index,
  input  logic       alloc_take,
  input  logic       release_valid,
  input  logic [6:0] release_index
);

  logic [127:0]     free_map;
  logic [15:0]      group_free;
  logic [15:0][2:0] group_first;
  logic [3:0]       first_group;
  logic             found;
  logic [6:0]       found_index;
  logic             refill;

  // LOWEST FREE ENTRY

  // Two levels of eight and sixteen keep the search shallow
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group]  = |free_map[8*group +: 8];
      group_first[group] = 3'd0;
      for (int entry = 7; entry >= 0; entry--) begin
        if (free_map[8*group + entry]) begin
          group_first[group] = 3'(entry);
        end
      end
    end
    first_group = 4'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 4'(group);
      end
    end
  end

  assign found = |group_free;
  assign found_index = {first_group, group_first[first_group]};

  // PREPARED ENTRY AND MAP

  // Entry 0 is prepared at reset and the map holds the other 127
  assign refill = ~alloc_valid | alloc_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b1;
      alloc_index <= 7'd0;
    end else if (refill) begin
      alloc_valid <= found;
      alloc_index <= found_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {{127{1'b1}}, 1'b0};
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (release_valid && release_index == 7'(entry)) begin
          free_map[entry] <= 1'b1;
        end else if (refill && found && found_index == 7'(entry)) begin
          free_map[entry] <= 1'b0;
        end
      end
    end
  end

endmodule
