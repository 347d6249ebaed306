// Nashira-HIB shared parameters and field layouts
package hib_pkg;

  // Merge-queue entries per bank
  localparam int MERGE_DEPTH = 2;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;

  // Event word
  localparam int EVT_WIDTH = 48;
  localparam int EVT_MARKER_BIT = 44;

  // Increment word
  localparam int INC_WIDTH = 14;
  localparam int INC_MARKER_BIT = 13;
  localparam int INC_VIEW_BIT = 12;

  // Lane request address
  localparam int CSR_ADDR_WIDTH = 11;

  // Scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
