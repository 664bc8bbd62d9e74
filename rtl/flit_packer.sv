// Transmit flit packer: fabric headers and beats packed into 64-byte sectors.

module flit_packer
  import flit_packer_pkg::*;
#(
  parameter int GRANTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         fabric_header_valid,
  input  logic [127:0] fabric_header,
  output logic         fabric_header_ready,
  input  logic         fabric_data_valid,
  input  logic [511:0] fabric_data,
  output logic         fabric_data_ready,
  output logic [7:0]   fabric_space,
  output logic         fabric_core_ready,
  output logic         sector_valid,
  output logic [3:0]   sector_index,
  output logic [511:0] sector_data,
  input  logic         sector_ready,
  input  logic [71:0]  credit_return,
  output logic         credit_ready,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // RESETS

  logic core_rst_n;
  logic ring_core_rst_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .release_n   (1'b1),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .release_n   (1'b1),
    .test_mode   (test_mode),
    .reset_out_n (ring_core_rst_n)
  );

  // PORT GATES

  // Each gate is one flop beside its pins that copies the synchronized core
  // reset a cycle late and clears with rst_n. The ready outputs then fall with
  // the pin and rise only after the core is out of reset, without waiting on the
  // core reset tree.
  logic fabric_running;
  logic credit_running;

  reset_synchronizer #(
    .STAGES (1)
  ) u_fabric_gate (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .release_n   (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (fabric_running)
  );

  reset_synchronizer #(
    .STAGES (1)
  ) u_credit_gate (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .release_n   (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (credit_running)
  );

  assign fabric_core_ready = fabric_running;
  assign credit_ready = credit_running;

  // INGRESS AND WRITE-DATA BUFFER

  logic [1:0]         enqueue_valid;
  logic [1:0][63:0]   enqueue_header;
  logic [1:0][6:0]    enqueue_index;
  logic [QUEUES-1:0]  queue_space;
  logic               alloc_valid;
  logic [6:0]         alloc_index;
  logic               alloc_take;
  logic               beat_write_valid;
  logic [6:0]         beat_write_index;
  logic [511:0]       beat_write_data;
  logic               beat_read_valid;
  logic [2:0]         beat_read_class;
  logic [511:0]       beat_read_data;
  logic               release_valid;
  logic [6:0]         release_index;
  logic [QUEUES-1:0]  granted;
  logic [QUEUES-1:0]  head_data;
  logic [QUEUES-1:0]  marked_new;
  logic [QUEUES-1:0]  arriving;
  logic [QUEUES-1:0]  arriving_data;
  logic [5:0]         drain_slots;

  ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .fabric_running      (fabric_running),
    .fabric_header_valid (fabric_header_valid),
    .fabric_header       (fabric_header),
    .fabric_header_ready (fabric_header_ready),
    .fabric_data_valid   (fabric_data_valid),
    .fabric_data         (fabric_data),
    .fabric_data_ready   (fabric_data_ready),
    .fabric_space        (fabric_space),
    .enqueue_valid       (enqueue_valid),
    .enqueue_header      (enqueue_header),
    .enqueue_index       (enqueue_index),
    .queue_space         (queue_space),
    .alloc_valid         (alloc_valid),
    .alloc_index         (alloc_index),
    .alloc_take          (alloc_take),
    .beat_write_valid    (beat_write_valid),
    .beat_write_index    (beat_write_index),
    .beat_write_data     (beat_write_data),
    .header_granted      (granted),
    .beat_read_valid     (beat_read_valid),
    .beat_read_class     (beat_read_class),
    .drain_slots         (drain_slots),
    .queue_new           (marked_new),
    .head_data           (head_data),
    .arriving            (arriving),
    .arriving_data       (arriving_data)
  );

  free_list u_free_list (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .alloc_take    (alloc_take),
    .release_valid (release_valid),
    .release_index (release_index)
  );

  data_buffer u_data_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_write_valid (beat_write_valid),
    .beat_write_index (beat_write_index),
    .beat_write_data  (beat_write_data),
    .enqueue_valid    (enqueue_valid),
    .enqueue_header   (enqueue_header),
    .enqueue_index    (enqueue_index),
    .beat_read_valid  (beat_read_valid),
    .beat_read_class  (beat_read_class),
    .beat_read_data   (beat_read_data),
    .release_valid    (release_valid),
    .release_index    (release_index)
  );

  // HEADER QUEUES

  logic [QUEUES-1:0]            queue_enqueue;
  logic [QUEUES-1:0][63:0]      queue_header;
  logic [QUEUES-1:0][1:0]       head_valid_next;
  logic [QUEUES-1:0][1:0]       head_data_next;
  logic [QUEUES-1:0]            head_match;
  logic [QUEUES-1:0]            head_new;
  logic [QUEUES-1:0]            head_new_next;
  logic [QUEUES-1:0][63:0]      head_header;
  logic [QUEUES-1:0]            granted_data;
  logic [QUEUES-1:0][63:0]      candidate_header;
  logic [QUEUES-1:0][1:0][63:0] ahead_header;
  logic [QUEUES-1:0][1:0]       ahead_valid;
  logic [QUEUES-1:0]            candidate_match;
  logic [QUEUES-1:0][3:0]       candidate_offset;
  logic [QUEUES-1:0][63:0]      granted_header;
  logic [QUEUES-1:0][3:0]       granted_offset;

  // The two lanes never name one class in one cycle
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic lane_0;
      logic lane_1;
      lane_0 = enqueue_valid[0] & (enqueue_header[0][CLASS_LSB +: 3] == 3'(queue));
      lane_1 = enqueue_valid[1] & (enqueue_header[1][CLASS_LSB +: 3] == 3'(queue));
      queue_enqueue[queue] = lane_0 | lane_1;
      queue_header[queue] = lane_1 ? enqueue_header[1] : enqueue_header[0];
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_queue
    header_queue u_header_queue (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .enqueue          (queue_enqueue[queue]),
      .enqueue_header   (queue_header[queue]),
      .queue_space      (queue_space[queue]),
      .head_valid_next  (head_valid_next[queue]),
      .head_data_next   (head_data_next[queue]),
      .head_data        (head_data[queue]),
      .head_match       (head_match[queue]),
      .head_new         (head_new[queue]),
      .head_new_next    (head_new_next[queue]),
      .head_header      (head_header[queue]),
      .pop              (granted[queue]),
      .candidate_header (candidate_header[queue]),
      .ahead_header     (ahead_header[queue]),
      .ahead_valid      (ahead_valid[queue]),
      .candidate_match  (candidate_match[queue]),
      .candidate_offset (candidate_offset[queue]),
      .granted_header   (granted_header[queue]),
      .granted_offset   (granted_offset[queue])
    );
  end

  // CONFIGURATION AND EVENTS

  logic [QUEUES-1:0][3:0] config_weight;
  logic [QUEUES-1:0][6:0] config_header_limit;
  logic [QUEUES-1:0][6:0] config_data_limit;
  logic                   config_compress;
  logic                   event_sector;
  logic                   event_stall;
  logic [2:0]             event_headers;
  logic [2:0]             event_short_headers;
  logic [1:0]             event_beats;

  ring_stop u_ring_stop (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_core_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .config_weight       (config_weight),
    .config_header_limit (config_header_limit),
    .config_data_limit   (config_data_limit),
    .config_compress     (config_compress),
    .event_sector        (event_sector),
    .event_stall         (event_stall),
    .event_headers       (event_headers),
    .event_short_headers (event_short_headers),
    .event_beats         (event_beats)
  );

  // CREDITS

  logic [QUEUES-1:0][1:0] header_left;
  logic [QUEUES-1:0][1:0] data_left;

  credit_tracker u_credit_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .credit_return    (credit_return),
    .return_enable    (credit_running),
    .header_limit     (config_header_limit),
    .data_limit       (config_data_limit),
    .header_taken     (granted),
    .data_taken       (granted_data),
    .header_left      (header_left),
    .data_left        (data_left)
  );

  // GRANT

  logic                    pipe_advance;
  logic                    sector_accept;
  logic [GRANTS-1:0]       slot_valid;
  logic [GRANTS-1:0][2:0]  slot_queue;
  logic [GRANTS-1:0]       slot_long;
  logic [GRANTS-1:0][4:0]  slot_place;
  logic                    beat_valid;
  logic [3:0][3:0]         beat_slot;
  logic                    item_valid;
  logic [1:0]              item_ring;
  logic                    item_fresh;
  logic [1:0]              item_complete;

  grant_arbiter #(
    .GRANTS (GRANTS)
  ) u_grant_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .head_data           (head_data),
    .head_match          (head_match),
    .head_new            (head_new),
    .head_new_next       (head_new_next),
    .head_valid_next     (head_valid_next),
    .head_data_next      (head_data_next),
    .header_left         (header_left),
    .data_left           (data_left),
    .config_weight       (config_weight),
    .config_compress     (config_compress),
    .pipe_advance        (pipe_advance),
    .sector_accept       (sector_accept),
    .marked_new          (marked_new),
    .arriving            (arriving),
    .arriving_data       (arriving_data),
    .drain_slots         (drain_slots),
    .granted             (granted),
    .granted_data        (granted_data),
    .beat_read_valid     (beat_read_valid),
    .beat_read_class     (beat_read_class),
    .slot_valid          (slot_valid),
    .slot_queue          (slot_queue),
    .slot_long           (slot_long),
    .slot_place          (slot_place),
    .beat_valid          (beat_valid),
    .beat_slot           (beat_slot),
    .item_valid          (item_valid),
    .item_ring           (item_ring),
    .item_fresh          (item_fresh),
    .item_complete       (item_complete),
    .event_headers       (event_headers),
    .event_short_headers (event_short_headers),
    .event_beats         (event_beats)
  );

  // COMPRESSION AND ENCODING

  logic [GRANTS-1:0][63:0] encoded_header;

  header_compressor #(
    .GRANTS (GRANTS)
  ) u_header_compressor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .candidate_header (candidate_header),
    .ahead_header     (ahead_header),
    .ahead_valid      (ahead_valid),
    .candidate_match  (candidate_match),
    .candidate_offset (candidate_offset),
    .granted          (granted),
    .head_header      (head_header),
    .encode_queue     (slot_queue),
    .encode_long      (slot_long),
    .granted_header   (granted_header),
    .granted_offset   (granted_offset),
    .encoded_header   (encoded_header)
  );

  // SHIFT AND ASSEMBLY

  logic                                       window_valid;
  logic [1:0]                                 window_ring;
  logic                                       window_fresh;
  logic [1:0]                                 window_complete;
  logic [WINDOW_SECTORS-1:0][SECTOR_BITS-1:0] window;

  alignment_shifter #(
    .GRANTS (GRANTS)
  ) u_alignment_shifter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pipe_advance    (pipe_advance),
    .item_valid      (item_valid),
    .item_ring       (item_ring),
    .item_fresh      (item_fresh),
    .item_complete   (item_complete),
    .slot_valid      (slot_valid),
    .slot_long       (slot_long),
    .slot_place      (slot_place),
    .encoded_header  (encoded_header),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_read_data  (beat_read_data),
    .window_valid    (window_valid),
    .window_ring     (window_ring),
    .window_fresh    (window_fresh),
    .window_complete (window_complete),
    .window          (window)
  );

  flit_assembler u_flit_assembler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .window_valid    (window_valid),
    .window_ring     (window_ring),
    .window_fresh    (window_fresh),
    .window_complete (window_complete),
    .window          (window),
    .pipe_advance    (pipe_advance),
    .sector_valid    (sector_valid),
    .sector_index    (sector_index),
    .sector_data     (sector_data),
    .sector_ready    (sector_ready),
    .sector_accept   (sector_accept),
    .event_sector    (event_sector),
    .event_stall     (event_stall)
  );

endmodule
