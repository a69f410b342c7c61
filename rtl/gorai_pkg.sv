// Gorai-FFTC shared definitions
package gorai_pkg;

  // Engine sizing
  localparam int LANES = 2;
  localparam int ENGINES = 8;

  // Sample and word widths
  localparam int SAMPLE_BITS = 32;
  localparam int WORD_BITS = 64;
  localparam int ACC_BITS = 36;

  // Memories
  localparam int DM_WORDS = 128;
  localparam int DM_ADDR_BITS = 7;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int PROG_WORDS = 64;
  localparam int PROG_ADDR_BITS = 6;
  localparam int OP_BITS = 28;

  // Bank map
  localparam int BANK_RING_BASE = 0;
  localparam int BANK_EXCHANGE_BASE = 128;

  // Interfaces
  localparam int CFG_ADDR_BITS = 12;
  localparam int CFG_DATA_BITS = 32;
  localparam int SMM_CREDITS = 4;
  localparam int ENGINE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_RING_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = ENGINES * ENGINE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_RING_SCAN_CHAINS;
  localparam int RING_BITS = 64;

  // Transform
  localparam int TRANSFORM_POINTS = 2048;
  localparam int TRANSFORM_BEATS = TRANSFORM_POINTS / 2;

endpackage
