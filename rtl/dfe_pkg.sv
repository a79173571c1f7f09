// Shared widths and encodings of the defragmenter.
package dfe_pkg;

  // SIZES
  localparam int CTX_N       = 32;    // open region contexts
  localparam int CTX_W       = 5;
  localparam int BANK_N      = 4;     // count banks, bank = context id [1:0]
  localparam int REGION_W    = 12;    // region within the zone
  localparam int SLOT_W      = 7;     // line slot within a region
  localparam int SLOT_N      = 128;
  localparam int BEAT_W      = 512;   // one DRAM beat, 8 granules
  localparam int GRAN_W      = 64;    // one granule, 8 bytes
  localparam int BEAT_ADDR_W = 34;    // DRAM byte address [39:6]
  localparam int LIVE_W      = 16;    // live-count word of the scanner
  localparam int SCAN_CHAINS = 32;
  localparam int FIRST_DATA_GRANULE = 24;
  localparam int MAX_GRANULES = 488;   // data granules in one region
  localparam int THRESHOLD_CAP = 244;

  // COUNT LINK KINDS
  localparam logic [1:0] UPD_INC = 2'd0;
  localparam logic [1:0] UPD_DEC = 2'd1;
  localparam logic [1:0] UPD_ACQ = 2'd2;   // acquire marker
  localparam logic [1:0] UPD_REL = 2'd3;   // release marker

  // OWNERSHIP MESSAGES
  localparam logic [1:0] OWN_ACQUIRE      = 2'd0;
  localparam logic [1:0] OWN_RELEASE      = 2'd1;
  localparam logic [1:0] OWN_RELEASE_DONE = 2'd2;

  // COMPLETION KINDS
  localparam logic [1:0] DONE_MOVED = 2'd0;
  localparam logic [1:0] DONE_FREED = 2'd1;
  localparam logic [1:0] DONE_KEPT  = 2'd2;

  // INTERNAL COUNT OPERATIONS
  localparam logic [1:0] IOP_ZERO  = 2'd0;
  localparam logic [1:0] IOP_MERGE = 2'd1;
  localparam logic [1:0] IOP_READ  = 2'd2;

  // BEAT 0 FIELDS
  localparam int HDR_BITMAP_LSB     = 0;     // [487:0] line starts of granules 24..511
  localparam int HDR_LINES_LSB      = 488;   // [495:488] line count
  localparam int HDR_FIRST_FREE_LSB = 496;   // [505:496] first free granule

endpackage
