// ============================================================================
// rbu_pkg.sv - shared sizes of the ray batching unit
// ============================================================================

package rbu_pkg;

  // Unit
  localparam int SLICES      = 8;
  localparam int SLICE_W     = 3;
  localparam int TRACKER     = 32;

  // Slice
  localparam int BINS        = 16;
  localparam int DEPTH       = 256 / BINS;
  localparam int BIN_W       = $clog2(BINS);
  localparam int SLOT_W      = $clog2(DEPTH);
  localparam int COUNT_W     = 6;
  localparam int IN_QUEUE    = 8;

  // Payloads
  localparam int RAY_W       = 256;
  localparam int INST_W      = 24;
  localparam int DESC_W      = 448;
  localparam int RSP_W       = 512;
  localparam int ADDR_W      = 64;
  localparam int AGE_W       = 15;

  // Scan
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 8;
  localparam int CHAINS       = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Close causes
  localparam logic [1:0] CAUSE_FULL  = 2'd0;
  localparam logic [1:0] CAUSE_AGE   = 2'd1;
  localparam logic [1:0] CAUSE_EVICT = 2'd2;

endpackage
