// Four-state reset check of one slice: no control output is unknown once reset has acted
`timescale 1ns/1ps

module hgs_slice_xcheck_tb;

  localparam real PERIOD_NS = 0.709;

  // The reset passes the slice's reset register and then the control registers, and an
  // output port register can take one more edge, so every control output is checked
  // from the third rising edge of the reset on.
  localparam int RESET_CYCLES = 12;
  localparam int RESET_DEPTH  = 3;
  localparam int CONFIG_DELAY = 8;
  localparam int IDLE_CYCLES  = 160;

  logic          core_clk = 1'b0;
  logic          rst_n = 1'b0;

  logic [7:0]    trv_valid;
  logic [1023:0] trv_rec;
  logic          trv_ready;
  logic [7:0]    dsp_valid;
  logic [1023:0] dsp_rec;
  logic [7:0]    dsp_first;
  logic          dsp_credit;
  logic          dsp_up;
  logic          dsp_peer_up;
  logic [7:0]    res_valid;
  logic [79:0]   res_thread;
  logic [511:0]  res_data;
  logic          res_credit;
  logic          res_up;
  logic          res_peer_up;
  logic          wb_valid;
  logic [4:0]    wb_warp;
  logic [1:0]    wb_beat;
  logic [511:0]  wb_data;
  logic          wb_credit;
  logic          wb_up;
  logic          wb_peer_up;
  logic          cfg_valid;
  logic          cfg_enable;
  logic [15:0]   cfg_flush_cycles;
  logic [3:0]    cfg_res_credits;
  logic [3:0]    ev_rec_in;
  logic [3:0]    ev_rec_out;
  logic          ev_wb_warp;
  logic          ev_err_extra;
  logic          ev_err_busy;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  hgs_slice dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .trv_valid        (trv_valid),
    .trv_rec          (trv_rec),
    .trv_ready        (trv_ready),
    .dsp_valid        (dsp_valid),
    .dsp_rec          (dsp_rec),
    .dsp_first        (dsp_first),
    .dsp_credit       (dsp_credit),
    .dsp_up           (dsp_up),
    .dsp_peer_up      (dsp_peer_up),
    .res_valid        (res_valid),
    .res_thread       (res_thread),
    .res_data         (res_data),
    .res_credit       (res_credit),
    .res_up           (res_up),
    .res_peer_up      (res_peer_up),
    .wb_valid         (wb_valid),
    .wb_warp          (wb_warp),
    .wb_beat          (wb_beat),
    .wb_data          (wb_data),
    .wb_credit        (wb_credit),
    .wb_up            (wb_up),
    .wb_peer_up       (wb_peer_up),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_flush_cycles (cfg_flush_cycles),
    .cfg_res_credits  (cfg_res_credits),
    .ev_rec_in        (ev_rec_in),
    .ev_rec_out       (ev_rec_out),
    .ev_wb_warp       (ev_wb_warp),
    .ev_err_extra     (ev_err_extra),
    .ev_err_busy      (ev_err_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // checks
  int cycle = 0;
  int unknown_cycles = 0;
  int first_unknown = -1;
  int checked = 0;
  int reported = 0;
  int unknown_first[string];
  int unknown_count[string];
  int dsp_up_at = -1;
  int res_up_at = -1;
  int wb_up_at = -1;
  int res_credits_seen = 0;
  bit checking = 1'b0;

  `define XCHECK(signal) \
    if ($isunknown(signal)) begin \
      bad = 1'b1; \
      if (!unknown_count.exists(`"signal`")) begin \
        unknown_first[`"signal`"] = cycle; \
        unknown_count[`"signal`"] = 0; \
      end \
      unknown_count[`"signal`"]++; \
      if (reported < 20) begin \
        $display("XCHECK at cycle %0d: %s = %b", cycle, `"signal`", signal); \
        reported++; \
      end \
    end

  task automatic check_outputs();
    bit bad = 1'b0;
    `XCHECK(trv_ready)
    `XCHECK(dsp_valid)
    `XCHECK(dsp_first)
    `XCHECK(dsp_up)
    `XCHECK(res_credit)
    `XCHECK(res_up)
    `XCHECK(wb_valid)
    `XCHECK(wb_warp)
    `XCHECK(wb_beat)
    `XCHECK(wb_up)
    `XCHECK(ev_rec_in)
    `XCHECK(ev_rec_out)
    `XCHECK(ev_wb_warp)
    `XCHECK(ev_err_extra)
    `XCHECK(ev_err_busy)
    checked++;
    if (bad) begin
      if (first_unknown < 0) first_unknown = cycle;
      unknown_cycles++;
    end
    if (dsp_up === 1'b1 && dsp_up_at < 0) dsp_up_at = cycle;
    if (res_up === 1'b1 && res_up_at < 0) res_up_at = cycle;
    if (wb_up === 1'b1 && wb_up_at < 0) wb_up_at = cycle;
    if (res_credit === 1'b1) res_credits_seen++;
  endtask

  // Outputs are read and inputs driven at the falling edge, half a cycle from either
  // rising edge.
  always @(negedge core_clk) begin
    if (checking) check_outputs();
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // reset: every input unknown but scan_en
  task automatic inputs_unknown();
    trv_valid        = 'x;
    trv_rec          = 'x;
    dsp_credit       = 'x;
    dsp_peer_up      = 'x;
    res_valid        = 'x;
    res_thread       = 'x;
    res_data         = 'x;
    res_peer_up      = 'x;
    wb_credit        = 'x;
    wb_peer_up       = 'x;
    cfg_valid        = 'x;
    cfg_enable       = 'x;
    cfg_flush_cycles = 'x;
    cfg_res_credits  = 'x;
    scan_in          = 'x;
  endtask

  // idle: no valid lane and no credit, data still unknown, peers live, register defaults
  task automatic inputs_idle();
    trv_valid        = '0;
    trv_rec          = 'x;
    dsp_credit       = 1'b0;
    dsp_peer_up      = 1'b1;
    res_valid        = '0;
    res_thread       = 'x;
    res_data         = 'x;
    res_peer_up      = 1'b1;
    wb_credit        = 1'b0;
    wb_peer_up       = 1'b1;
    cfg_valid        = 1'b0;
    cfg_enable       = 1'b1;
    cfg_flush_cycles = 16'h0040;
    cfg_res_credits  = 4'd9;
    scan_in          = 'x;
  endtask

  initial begin
    inputs_unknown();
    repeat (RESET_DEPTH) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_DEPTH) @(negedge core_clk);
    rst_n = 1'b1;
    inputs_idle();
    repeat (CONFIG_DELAY) @(negedge core_clk);
    cfg_valid = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);
    #(PERIOD_NS / 4.0);

    $display("XCHECK checked %0d cycles from cycle %0d, %0d with an unknown control output",
             checked, RESET_DEPTH, unknown_cycles);
    foreach (unknown_count[name]) begin
      $display("XCHECK unknown: %s from cycle %0d, in %0d cycles", name, unknown_first[name], unknown_count[name]);
    end
    $display("XCHECK up at cycle: dsp %0d, res %0d, wb %0d; result credits returned %0d",
             dsp_up_at, res_up_at, wb_up_at, res_credits_seen);
    if (unknown_cycles > 0) begin
      $error("XCHECK FAIL: first unknown control output at cycle %0d", first_unknown);
    end else if (dsp_up_at < 0 || res_up_at < 0 || wb_up_at < 0) begin
      $error("XCHECK FAIL: a link did not come up, so its outputs were not seen live");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
