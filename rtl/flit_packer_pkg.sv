// Shared sizes and header fields of the flit packer.

package flit_packer_pkg;

  // STREAM
  localparam int QUEUES = 8;
  localparam int FLIT_SECTORS = 10;
  localparam int SECTOR_BITS = 512;
  localparam int WINDOW_SECTORS = 3;
  localparam int RING_SECTORS = 4;         // window plus one complete sector waiting to leave
  localparam int WINDOW_PLACES = 16 * WINDOW_SECTORS;
  localparam int WINDOW_SLOTS = 4 * WINDOW_SECTORS;
  localparam int ADMISSION_LIMIT = 26;     // slots committed and not yet accepted
  localparam int CLOSE_AHEAD_LIMIT = 16;   // slots ahead of a partial sector that may still close it, with the one leaving

  // HEADER FIELDS
  localparam int DATA_BIT = 5;
  localparam int CLASS_LSB = 6;
  localparam int STREAM_LSB = 9;
  localparam int TAG_LSB = 17;
  localparam int TAG_BITS = 12;
  localparam int ADDRESS_LSB = 29;
  localparam int ADDRESS_BITS = 35;

  localparam logic [1:0] FORMAT_SHORT = 2'b01;
  localparam logic [1:0] FORMAT_LONG = 2'b10;

endpackage
