// Merge network: a streaming bitonic sorter of 64-key windows, 8 keys a beat.
// We sort a window in 21 registered compare-exchange stages. Strides under one beat
// pair lanes, and strides of 8, 16 and 32 pair beats through delay lines of 1, 2
// and 4 beats, so a beat taken from the key buffer leaves as out_first exactly
// LATENCY = 33 advances later. The network moves as a whole and, when no window is
// ready, feeds empty windows until the last real one has left, then stops at a
// window boundary with its clocks gated.
module hgs_merge
  import hgs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // key buffer head
  input  logic                              kb_avail,
  input  logic [MERGE_WIDTH*KEY_WIDTH-1:0]  kb_keys,
  input  logic [WINDOW_WIDTH-1:0]           kb_window,
  output logic                              kb_take,

  // sorted beats to dispatch
  input  logic                              hold,
  output logic                              out_valid,
  output logic                              out_first,
  output logic                              out_real,
  output logic [WINDOW_WIDTH-1:0]           out_window,
  output logic [MERGE_WIDTH*KEY_WIDTH-1:0]  out_keys
);

  localparam int KEYS_WIDTH   = MERGE_WIDTH * KEY_WIDTH;
  localparam int BEAT_WIDTH   = $clog2(WINDOW_BEATS);
  localparam int LANE_BITS    = $clog2(MERGE_WIDTH);
  localparam int SLOT_BITS    = $clog2(WINDOW_SLOTS);
  localparam int STAGES       = SLOT_BITS * (SLOT_BITS + 1) / 2;
  localparam int GROUP_STAGES = 3;
  localparam int GROUPS       = (STAGES + GROUP_STAGES) / GROUP_STAGES;

  // Register ranks from the key buffer to out_keys: the input register, one per
  // stage, and the delay lines of the beat stages.
  function automatic int network_latency();
    int ranks;
    ranks = 1;
    for (int block = 1; block <= SLOT_BITS; block++) begin
      for (int distance = 0; distance < block; distance++) begin
        ranks += 1;
        if (distance >= LANE_BITS) begin
          ranks += 1 << (distance - LANE_BITS);
        end
      end
    end
    return ranks;
  endfunction

  localparam int LATENCY = network_latency();

  logic [GROUPS-1:0]       gated_clk;
  logic                    advance;
  logic                    clock_enable;
  logic                    mid_window;
  logic                    taking;
  logic                    holds_real;
  logic [BEAT_WIDTH-1:0]   phase;
  logic [KEYS_WIDTH-1:0]   empty_keys;
  logic [KEYS_WIDTH-1:0]   in_keys;
  logic                    in_valid;
  logic                    in_real;
  logic [WINDOW_WIDTH-1:0] in_window;
  logic [BEAT_WIDTH-1:0]   in_beat;

  logic [KEYS_WIDTH-1:0]   stage_keys   [STAGES+1];
  logic [STAGES:0]         stage_valid;
  logic [STAGES:0]         stage_real;
  logic [WINDOW_WIDTH-1:0] stage_window [STAGES+1];
  logic [BEAT_WIDTH-1:0]   stage_beat   [STAGES+1];
  logic [STAGES:0]         stage_inside;

  // advance condition
  assign mid_window = phase != '0;
  assign advance = rst_n & ~hold & (holds_real | mid_window | kb_avail);
  assign taking = mid_window ? in_real : kb_avail;
  assign kb_take = advance & taking;

  // Clocks also run in reset, so that the tags clear while the network is stopped.
  assign clock_enable = advance | ~rst_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    hgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[group])
    );
  end

  // empty window keys
  for (genvar lane = 0; lane < MERGE_WIDTH; lane++) begin : g_empty
    assign empty_keys[KEY_WIDTH*lane +: KEY_WIDTH] = {1'b1, {HGID_WIDTH{1'b0}}, phase, LANE_BITS'(lane)};
  end

  // input register
  always_ff @(posedge gated_clk[0]) begin
    in_keys <= taking ? kb_keys : empty_keys;
    if (!mid_window) begin
      in_window <= kb_window;
    end
  end

  always_ff @(posedge gated_clk[0]) begin
    if (!rst_n) begin
      phase <= '0;
      in_valid <= 1'b0;
      in_real <= 1'b0;
      in_beat <= '0;
    end else begin
      phase <= phase + 1'b1;
      in_valid <= 1'b1;
      in_real <= taking;
      in_beat <= phase;
    end
  end

  // The tags move as one shift register, so we know ahead whether a real window stays
  // inside. That keeps the wide OR off the paths from hold and kb_avail.
  always_ff @(posedge gated_clk[0]) begin
    if (!rst_n) begin
      holds_real <= 1'b0;
    end else begin
      holds_real <= taking | (|stage_inside[STAGES-1:0]);
    end
  end

  assign stage_keys[0] = in_keys;
  assign stage_valid[0] = in_valid;
  assign stage_real[0] = in_real;
  assign stage_window[0] = in_window;
  assign stage_beat[0] = in_beat;
  assign stage_inside[0] = in_real;

  // Stage INDEX of block BLOCK compares slots 2^DISTANCE apart
  for (genvar block = 1; block <= SLOT_BITS; block++) begin : g_block
    for (genvar step = 0; step < block; step++) begin : g_step
      localparam int DISTANCE = block - 1 - step;
      localparam int INDEX    = block * (block - 1) / 2 + step + 1;
      localparam int GROUP    = INDEX / GROUP_STAGES;

      if (DISTANCE < LANE_BITS) begin : g_lane
        hgs_merge_lane_stage #(
          .STRIDE (1 << DISTANCE),
          .BLOCK  (block)
        ) u_stage (
          .clk         (gated_clk[GROUP]),
          .rst_n       (rst_n),
          .keys_in     (stage_keys[INDEX-1]),
          .valid_in    (stage_valid[INDEX-1]),
          .real_in     (stage_real[INDEX-1]),
          .window_in   (stage_window[INDEX-1]),
          .beat_in     (stage_beat[INDEX-1]),
          .keys_out    (stage_keys[INDEX]),
          .valid_out   (stage_valid[INDEX]),
          .real_out    (stage_real[INDEX]),
          .window_out  (stage_window[INDEX]),
          .beat_out    (stage_beat[INDEX]),
          .real_inside (stage_inside[INDEX])
        );
      end else begin : g_beat
        hgs_merge_beat_stage #(
          .STRIDE (1 << (DISTANCE - LANE_BITS)),
          .BLOCK  (block)
        ) u_stage (
          .clk         (gated_clk[GROUP]),
          .rst_n       (rst_n),
          .keys_in     (stage_keys[INDEX-1]),
          .valid_in    (stage_valid[INDEX-1]),
          .real_in     (stage_real[INDEX-1]),
          .window_in   (stage_window[INDEX-1]),
          .beat_in     (stage_beat[INDEX-1]),
          .keys_out    (stage_keys[INDEX]),
          .valid_out   (stage_valid[INDEX]),
          .real_out    (stage_real[INDEX]),
          .window_out  (stage_window[INDEX]),
          .beat_out    (stage_beat[INDEX]),
          .real_inside (stage_inside[INDEX])
        );
      end
    end
  end

  // A beat is handed to dispatch only in a cycle in which the network advances
  assign out_valid = advance & stage_valid[STAGES];
  assign out_first = stage_beat[STAGES] == '0;
  assign out_real = stage_real[STAGES];
  assign out_window = stage_window[STAGES];
  assign out_keys = stage_keys[STAGES];

  // The checks below start at the first reset. A gate-level run of the top begins from any state,
  // and the reset reaches a slice through registers some cycles after the bench gives it, so
  // until then the unit's state means nothing (Top, first whole sign-off run, gatesim).
  // Simulation only, as are the checks: synthesis reads none of it.
`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  bit checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // output beat against the documented latency
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (holds_real == (|stage_inside));
      if (stage_valid[STAGES]) begin
        assert (stage_beat[STAGES] == BEAT_WIDTH'(phase - LATENCY));
      end
    end
  end
`endif

endmodule
