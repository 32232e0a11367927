// Merge network stage that pairs beats through a delay line
module hgs_merge_beat_stage
  import hgs_pkg::*;
#(
  parameter int STRIDE = 1,
  parameter int BLOCK  = 4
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

  localparam int KEYS_WIDTH = MERGE_WIDTH * KEY_WIDTH;
  localparam int BEAT_WIDTH = $clog2(WINDOW_BEATS);
  localparam int LANE_BITS  = $clog2(MERGE_WIDTH);
  localparam int SLOT_BITS  = $clog2(WINDOW_SLOTS);

  logic [KEYS_WIDTH-1:0]   delay_keys   [STRIDE];
  logic [STRIDE-1:0]       delay_valid;
  logic [STRIDE-1:0]       delay_real;
  logic [WINDOW_WIDTH-1:0] delay_window [STRIDE];
  logic [BEAT_WIDTH-1:0]   delay_beat   [STRIDE];
  logic [KEYS_WIDTH-1:0]   delay_head;
  logic [KEYS_WIDTH-1:0]   low_keys;
  logic [KEYS_WIDTH-1:0]   high_keys;
  logic                    upper;
  logic                    descending;

  // A beat whose stride bit is set meets its partner, sent STRIDE beats earlier, at
  // the head of the delay line. The lower result leaves now and the upper one waits
  // in the line, so every beat takes STRIDE cycles more here than in a lane stage.
  assign delay_head = delay_keys[STRIDE-1];
  assign upper = beat_in[$clog2(STRIDE)];

  if (BLOCK >= SLOT_BITS) begin : g_last
    assign descending = 1'b0;
  end else begin : g_by_beat
    assign descending = beat_in[BLOCK-LANE_BITS];
  end

  // lane pairs
  for (genvar lane = 0; lane < MERGE_WIDTH; lane++) begin : g_lane
    hgs_merge_exchange u_exchange (
      .first_in   (delay_head[KEY_WIDTH*lane +: KEY_WIDTH]),
      .second_in  (keys_in[KEY_WIDTH*lane +: KEY_WIDTH]),
      .descending (descending),
      .first_out  (low_keys[KEY_WIDTH*lane +: KEY_WIDTH]),
      .second_out (high_keys[KEY_WIDTH*lane +: KEY_WIDTH])
    );
  end

  // delay line and stage register
  always_ff @(posedge clk) begin
    keys_out <= upper ? low_keys : delay_head;
    delay_keys[0] <= upper ? high_keys : keys_in;
    for (int index = 1; index < STRIDE; index++) begin
      delay_keys[index] <= delay_keys[index-1];
    end
  end

  always_ff @(posedge clk) begin
    window_out <= delay_window[STRIDE-1];
    delay_window[0] <= window_in;
    for (int index = 1; index < STRIDE; index++) begin
      delay_window[index] <= delay_window[index-1];
    end
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      real_out <= 1'b0;
      beat_out <= '0;
      delay_valid <= '0;
      delay_real <= '0;
      for (int index = 0; index < STRIDE; index++) begin
        delay_beat[index] <= '0;
      end
    end else begin
      valid_out <= delay_valid[STRIDE-1];
      real_out <= delay_real[STRIDE-1];
      beat_out <= delay_beat[STRIDE-1];
      delay_valid[0] <= valid_in;
      delay_real[0] <= real_in;
      delay_beat[0] <= beat_in;
      for (int index = 1; index < STRIDE; index++) begin
        delay_valid[index] <= delay_valid[index-1];
        delay_real[index] <= delay_real[index-1];
        delay_beat[index] <= delay_beat[index-1];
      end
    end
  end

  assign real_inside = real_out | (|delay_real);

endmodule
