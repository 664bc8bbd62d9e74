module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ = 2'b10;
  localparam logic [1:0] RESPONSE = 2'b11;

  typedef struct packed {
    logic        valid;
    logic [7:0]  data;
    logic        care;
    logic [2:0]  capture;               // response data byte 2 to 5, 0 for none
    logic [7:0]  address;
    logic [63:0] command_edge;
  } predicted_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] value;
    logic [63:0] command_edge;
  } result_t;

  // RESULTS
  int          errors;
  string       first_error = "";
  longint      ring_edge;
  result_t     results [$];
  int          responses;               // responses of this stop seen at ring_out
  int          bytes_checked;
  logic [31:0] bank [9];                // expected configuration registers

  // STATE
  logic [47:0] send_queue [$];
  int          gap_queue [$];
  logic [47:0] sending;
  int          send_byte = -1;
  bit          garbage = 0;             // offer random bytes while the stop is in reset
  int          gap;
  predicted_t  delay_line [$];
  int          in_byte;
  logic [7:0]  in_command;
  logic [7:0]  in_address;
  bit          in_addressed;
  logic [31:0] in_value;
  bit          in_value_known;
  logic [31:0] in_write;
  longint      in_command_edge;
  logic [31:0] captured;
  int          since_release;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    reset_bank();
  end

  task automatic fail(string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ERROR [ring edge %0d] %s", ring_edge, message);
  endtask

  // REGISTER BANK
  task automatic reset_bank();
    for (int c = 0; c < 8; c++) bank[c] = 32'h0001_7F7F;
    bank[8] = 32'h1;
  endtask

  function automatic logic [31:0] masked(logic [7:0] address, logic [31:0] value);
    if (address < 8'h08) return {12'h0, value[19:16] == 4'h0 ? 4'h1 : value[19:16], 1'b0, value[14:8], 1'b0, value[6:0]};
    return {31'h0, value[0]};
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return address >= 8'h10 && address <= 8'h14;
  endfunction

  // SENDER
  task automatic send(logic [1:0] operation, logic [5:0] hops, logic [7:0] address, logic [31:0] data, int gap_before = 0);
    send_queue.push_back({data, address, operation, hops});
    gap_queue.push_back(gap_before);
  endtask

  // A lone byte offered at once, for the first edge after a reset, where it must be dropped.
  task automatic stray_byte(logic [7:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = data;
  endtask

  function automatic bit idle();
    return send_byte < 0 && send_queue.size() == 0;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_byte = -1;
      gap = 0;
      ring_in_valid <= garbage;
      ring_in_data <= 8'($urandom);
    end else if (send_byte > 0 && send_byte < 6) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= sending[8*send_byte +: 8];
      send_byte = (send_byte == 5) ? -1 : send_byte + 1;
    end else if (send_queue.size() > 0 && gap >= gap_queue[0]) begin
      sending = send_queue.pop_front();
      void'(gap_queue.pop_front());
      gap = 0;
      ring_in_valid <= 1'b1;
      ring_in_data <= sending[7:0];
      send_byte = 1;
    end else begin
      gap++;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
      send_byte = -1;
    end
  end

  // CHECKER
  // An input byte is ignored up to and including the first edge after ring_rst_n rises.
  function automatic predicted_t predict(logic valid, logic [7:0] data);
    predicted_t out = '0;
    if (!valid || since_release <= 1) return out;
    out.valid = 1'b1;
    out.data = data;
    out.care = 1'b1;
    case (in_byte)
      0: begin
        in_command = data;
        in_command_edge = ring_edge;
        in_addressed = (data[7:6] == WRITE || data[7:6] == READ) && data[5:0] == 6'd0;
        if (in_addressed) out.data = {RESPONSE, 6'd0};
        else if (data[7:6] == WRITE || data[7:6] == READ) out.data = {data[7:6], data[5:0] - 6'd1};
      end
      1: begin
        in_address = data;
        in_value_known = !is_counter(data);
        if (data <= 8'h08) in_value = bank[data];
        else in_value = 32'h0;
        if (data < 8'h08) in_value = masked(data, in_value);
      end
      default: begin
        in_write[8*(in_byte-2) +: 8] = data;
        if (in_addressed && in_command[7:6] == READ) begin
          out.data = in_value[8*(in_byte-2) +: 8];
          out.care = in_value_known;
          out.capture = 3'(in_byte);
          out.address = in_address;
          out.command_edge = 64'(in_command_edge);
        end else if (in_addressed) begin
          out.capture = 3'(in_byte);
          out.address = in_address;
          out.command_edge = 64'(in_command_edge);
        end
        if (in_byte == 5 && in_addressed && in_command[7:6] == WRITE && in_address <= 8'h08)
          bank[in_address] = masked(in_address, in_write);
      end
    endcase
    in_byte = (in_byte == 5) ? 0 : in_byte + 1;
    return out;
  endfunction

  always @(posedge ring_clk) begin
    predicted_t want;
    ring_edge++;

    if (delay_line.size() >= 2) begin
      want = delay_line.pop_front();
      if (!ring_rst_n) begin
        if (ring_out_valid) fail("ring_out_valid is high while ring_rst_n is low");
      end else if (ring_out_valid !== want.valid) begin
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, want.valid));
      end else if (want.valid) begin
        bytes_checked++;
        if (want.care && ring_out_data !== want.data)
          fail($sformatf("ring_out_data is %h, expected %h%s", ring_out_data, want.data,
                         want.capture != 0 ? $sformatf(" (byte %0d of the response to address %h)", want.capture, want.address) : ""));
        if (want.capture != 0) begin
          captured[8*(want.capture-2) +: 8] = ring_out_data;
          if (want.capture == 5) begin
            results.push_back({want.address, captured, want.command_edge});
            responses++;
          end
        end
      end
    end

    if (!ring_rst_n) begin
      reset_bank();
      in_byte = 0;
      since_release = 0;
      delay_line.push_back('0);
    end else begin
      since_release++;
      delay_line.push_back(predict(ring_in_valid, ring_in_data));
    end
  end

  // BENCH TASKS
  task automatic write(logic [7:0] address, logic [31:0] value);
    int seen = responses;
    send(WRITE, 6'd0, address, value);
    while (responses == seen) @(posedge ring_clk);
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] value, output longint command_edge);
    result_t result;
    int seen = responses;
    send(READ, 6'd0, address, 32'h0);
    while (responses == seen) @(posedge ring_clk);
    result = results.pop_back();
    results.delete();
    value = result.value;
    command_edge = longint'(result.command_edge);
  endtask

  task automatic wait_idle();
    while (!idle()) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

endmodule
