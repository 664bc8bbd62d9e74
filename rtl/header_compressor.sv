// Stream contexts, match bits for the queue heads, and the two header forms.

module header_compressor
  import flit_packer_pkg::*;
#(
  parameter int GRANTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [QUEUES-1:0][63:0]      candidate_header,
  input  logic [QUEUES-1:0][1:0][63:0] ahead_header,
  input  logic [QUEUES-1:0][1:0]       ahead_valid,
  output logic [QUEUES-1:0]            candidate_match,
  output logic [QUEUES-1:0][3:0]       candidate_offset,
  input  logic [QUEUES-1:0]            granted,
  input  logic [QUEUES-1:0][63:0]      head_header,
  input  logic [GRANTS-1:0][2:0]       encode_queue,
  input  logic [GRANTS-1:0]            encode_long,
  input  logic [QUEUES-1:0][63:0]      granted_header,
  input  logic [QUEUES-1:0][3:0]       granted_offset,
  output logic [GRANTS-1:0][63:0]      encoded_header
);

  // CONTEXTS

  // A stream belongs to one class, so queue c owns contexts 4c to 4c+3. Each
  // context holds the address that the stream's next header must carry to
  // match, so that the match is a plain compare.
  logic [QUEUES-1:0][3:0][ADDRESS_BITS-1:0] context_address;
  logic [QUEUES-1:0][3:0][TAG_BITS-1:0]     context_tag;
  logic [QUEUES-1:0][3:0]                   context_valid;
  logic [QUEUES-1:0][3:0]                   context_write;

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int stream = 0; stream < 4; stream++) begin
        context_write[queue][stream] = granted[queue] & (head_header[queue][STREAM_LSB +: 2] == 2'(stream));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else begin
      context_valid <= context_valid | context_write;
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_queue_contexts
    for (genvar stream = 0; stream < 4; stream++) begin : gen_stream
      logic                    context_clk;
      logic [ADDRESS_BITS-1:0] address;
      logic [TAG_BITS-1:0]     tag;

      clock_gate u_context_clock_gate (
        .clk         (clk),
        .enable      (context_write[queue][stream]),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
      );

      always_ff @(posedge context_clk) begin
        address <= head_header[queue][ADDRESS_LSB +: ADDRESS_BITS] + ADDRESS_BITS'(1);
        tag     <= head_header[queue][TAG_LSB +: TAG_BITS];
      end

      assign context_address[queue][stream] = address;
      assign context_tag[queue][stream] = tag;
    end
  end

  // MATCH BITS

  // The reference is the nearest header of the same stream still ahead in the
  // queue, since it sets the context before this one is granted.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [1:0]              stream;
      logic                    same_second;
      logic                    same_first;
      logic                    reference_valid;
      logic [ADDRESS_BITS-1:0] reference_address;
      logic [TAG_BITS-1:0]     reference_tag;
      logic [TAG_BITS-1:0]     tag_offset;

      stream = candidate_header[queue][STREAM_LSB +: 2];
      same_second = ahead_valid[queue][1] & (ahead_header[queue][1][STREAM_LSB +: 2] == stream);
      same_first = ahead_valid[queue][0] & (ahead_header[queue][0][STREAM_LSB +: 2] == stream);
      if (same_second) begin
        reference_valid   = 1'b1;
        reference_address = ahead_header[queue][1][ADDRESS_LSB +: ADDRESS_BITS] + ADDRESS_BITS'(1);
        reference_tag     = ahead_header[queue][1][TAG_LSB +: TAG_BITS];
      end else if (same_first) begin
        reference_valid   = 1'b1;
        reference_address = ahead_header[queue][0][ADDRESS_LSB +: ADDRESS_BITS] + ADDRESS_BITS'(1);
        reference_tag     = ahead_header[queue][0][TAG_LSB +: TAG_BITS];
      end else begin
        reference_valid   = context_valid[queue][stream];
        reference_address = context_address[queue][stream];
        reference_tag     = context_tag[queue][stream];
      end

      tag_offset = candidate_header[queue][TAG_LSB +: TAG_BITS] - reference_tag;
      candidate_match[queue] = reference_valid & (candidate_header[queue][ADDRESS_LSB +: ADDRESS_BITS] == reference_address)
                             & (tag_offset[TAG_BITS-1:4] == '0);
      candidate_offset[queue] = tag_offset[3:0];
    end
  end

  // ENCODING IN R

  always_comb begin
    for (int grant = 0; grant < GRANTS; grant++) begin
      logic [63:2] header;
      logic [3:0]  offset;

      header = granted_header[encode_queue[grant]][63:2];
      offset = granted_offset[encode_queue[grant]];
      if (encode_long[grant]) begin
        encoded_header[grant] = {header[63:2], FORMAT_LONG};
      end else begin
        encoded_header[grant] = {32'd0, 11'd0, offset, header[16:2], FORMAT_SHORT};
      end
    end
  end

endmodule
