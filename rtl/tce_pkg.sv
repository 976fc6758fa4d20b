// Sizes shared by the engine's units.
package tce_pkg;

  // READ PATH
  localparam int READ_TAGS = 32;       // outstanding 256-byte reads, 16 to 32
  localparam int TAG_BITS = $clog2(READ_TAGS);
  localparam int AXI_ID_BITS = 5;
  localparam int LEN_FIFO_DEPTH = 512; // block lengths held ahead of the expander

  // STREAM FORMAT
  localparam int BEAT_BITS = 256;
  localparam int BEAT_NIBBLES = 64;
  localparam int HEADER_BITS = 40;
  localparam int MIN_BLOCK_NIBBLES = 10;
  localparam int MAX_BLOCK_NIBBLES = 74;

  // COMPLETION STATUS BITS
  localparam int STATUS_MALFORMED = 0;
  localparam int STATUS_BUS = 1;
  localparam int STATUS_FORMAT = 2;

endpackage
