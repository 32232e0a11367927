// Merge network stage that pairs lanes within a beat
module hgs_merge_lane_stage
  import hgs_pkg::*;
#(
  parameter int STRIDE = 1,
  parameter int BLOCK  = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [MERGE_WIDTH*KEY_WIDTH-1:0]  keys_in,
  input  logic                              valid_in,
  input  logic                              real_in,
  input  logic [WINDOW_WIDTH-1:0]           window_in,
  input  logic [$clog2(WINDOW_BEATS)-1:0]   beat_in,
  output logic [MERGE_WIDTH*KEY_WIDTH-1:0]  keys_out,
  output logic                              valid_out,
  output logic                              real_out,
  output logic [WINDOW_WIDTH-1:0]           window_out,
  output logic [$clog2(WINDOW_BEATS)-1:0]   beat_out,
  output logic                              real_inside
);

  localparam int LANE_BITS = $clog2(MERGE_WIDTH);
  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);

  logic [MERGE_WIDTH*KEY_WIDTH-1:0] keys_next;

  // lane pairs
  for (genvar lane = 0; lane < MERGE_WIDTH; lane++) begin : g_pair
    if ((lane & STRIDE) == 0) begin : g_low
      logic descending;

      // Direction follows bit BLOCK of the slot index, so the last block is ascending
      if (BLOCK >= SLOT_BITS) begin : g_last
        assign descending = 1'b0;
      end else if (BLOCK < LANE_BITS) begin : g_by_lane
        assign descending = ((lane >> BLOCK) & 1) != 0;
      end else begin : g_by_beat
        assign descending = beat_in[BLOCK-LANE_BITS];
      end

      hgs_merge_exchange u_exchange (
        .first_in   (keys_in[KEY_WIDTH*lane +: KEY_WIDTH]),
        .second_in  (keys_in[KEY_WIDTH*(lane+STRIDE) +: KEY_WIDTH]),
        .descending (descending),
        .first_out  (keys_next[KEY_WIDTH*lane +: KEY_WIDTH]),
        .second_out (keys_next[KEY_WIDTH*(lane+STRIDE) +: KEY_WIDTH])
      );
    end
  end

  // stage register
  always_ff @(posedge clk) begin
    keys_out <= keys_next;
    window_out <= window_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      real_out <= 1'b0;
      beat_out <= '0;
    end else begin
      valid_out <= valid_in;
      real_out <= real_in;
      beat_out <= beat_in;
    end
  end

  assign real_inside = real_out;

endmodule
