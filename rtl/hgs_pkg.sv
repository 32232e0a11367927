// Shared sizes of the hit-group sort and restore unit
package hgs_pkg;

  // record and lanes
  localparam int MERGE_WIDTH  = 8;
  localparam int RECORD_WIDTH = 128;
  localparam int HGID_WIDTH   = 16;
  localparam int THREAD_WIDTH = 10;
  localparam int RESULT_WIDTH = 64;

  // windows and sort keys
  localparam int WINDOW_SLOTS  = 64;
  localparam int WINDOW_BEATS  = WINDOW_SLOTS / MERGE_WIDTH;
  localparam int SLOT_WIDTH    = 6;
  localparam int KEY_WIDTH     = 1 + HGID_WIDTH + SLOT_WIDTH;
  localparam int WINDOWS       = 16;
  localparam int WINDOW_WIDTH  = 4;
  localparam int FLUSH_WIDTH   = 16;

  // ingress key buffer and traversal room
  localparam int KEY_BUFFER_BEATS = 24;
  localparam int TRV_INFLIGHT_BEATS = 6;

  // record store and restore store
  localparam int BANKS         = 8;
  localparam int BANK_ADDR_WIDTH = 7;
  localparam int STORE_WIDTH   = 128;

  // dispatch
  localparam int DSP_CREDIT_WIDTH = 4;

  // restore
  localparam int WARPS         = 32;
  localparam int WARP_WIDTH    = 5;
  localparam int RESULT_BEATS  = 9;

  // links
  localparam int LINK_HOLD_CYCLES = 32;
  localparam int SCAN_CHAINS   = 8;

endpackage
