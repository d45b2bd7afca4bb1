package saca_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int RECURSION_ENGINES = 2;

  // block framing
  localparam int MAX_SYMBOLS = 1024;
  localparam int INDEX_BITS = 10;
  localparam int NAME_BITS = 9;
  localparam int BEAT_SYMBOLS = 8;

  // egress entry fields
  localparam int ENTRY_BITS = 32;
  localparam int ENTRY_INDEX_LSB = 0;
  localparam int ENTRY_BWT_LSB = 10;
  localparam int ENTRY_SENTINEL_BIT = 18;
  localparam int ENTRY_TRUNCATED_BIT = 19;
  localparam int ENTRY_VALID_BIT = 31;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int RECURSION_SCAN_CHAINS = 7;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + RECURSION_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
