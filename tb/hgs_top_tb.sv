// Self-checking testbench of the unit at its top-level ports
`timescale 1ns/1ps

`define EACH(body) begin agent0.body; agent1.body; agent2.body; agent3.body; end
`define ON(s, body) case (s) 0: agent0.body; 1: agent1.body; 2: agent2.body; default: agent3.body; endcase

module hgs_top_tb;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;

  logic [7:0]    trv_valid[4];
  logic [1023:0] trv_rec[4];
  logic          trv_ready[4];
  logic [7:0]    dsp_valid[4];
  logic [1023:0] dsp_rec[4];
  logic [7:0]    dsp_first[4];
  logic          dsp_credit[4];
  logic          dsp_up[4];
  logic          dsp_peer_up[4];
  logic [7:0]    res_valid[4];
  logic [79:0]   res_thread[4];
  logic [511:0]  res_data[4];
  logic          res_credit[4];
  logic          res_up[4];
  logic          res_peer_up[4];
  logic          wb_valid[4];
  logic [4:0]    wb_warp[4];
  logic [1:0]    wb_beat[4];
  logic [511:0]  wb_data[4];
  logic          wb_credit[4];
  logic          wb_up[4];
  logic          wb_peer_up[4];

  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = 3'd0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  logic          scan_en = 1'b0;
  logic [41:0]   scan_in = '0;
  logic [41:0]   scan_out;

`define SLICE_PORTS(n) \
    .trv``n``_valid (trv_valid[n]), .trv``n``_rec (trv_rec[n]), .trv``n``_ready (trv_ready[n]), \
    .dsp``n``_valid (dsp_valid[n]), .dsp``n``_rec (dsp_rec[n]), .dsp``n``_first (dsp_first[n]), \
    .dsp``n``_credit (dsp_credit[n]), .dsp``n``_up (dsp_up[n]), .dsp``n``_peer_up (dsp_peer_up[n]), \
    .res``n``_valid (res_valid[n]), .res``n``_thread (res_thread[n]), .res``n``_data (res_data[n]), \
    .res``n``_credit (res_credit[n]), .res``n``_up (res_up[n]), .res``n``_peer_up (res_peer_up[n]), \
    .wb``n``_valid (wb_valid[n]), .wb``n``_warp (wb_warp[n]), .wb``n``_beat (wb_beat[n]), .wb``n``_data (wb_data[n]), \
    .wb``n``_credit (wb_credit[n]), .wb``n``_up (wb_up[n]), .wb``n``_peer_up (wb_peer_up[n]),

  hgs_top dut (
    `SLICE_PORTS(0)
    `SLICE_PORTS(1)
    `SLICE_PORTS(2)
    `SLICE_PORTS(3)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`define AGENT(n) \
  hgs_tb_agent #(.TOP(1'b1), .SLICE(n)) agent``n ( \
    .clk (core_clk), .in_reset (!core_rst_n), \
    .trv_valid (trv_valid[n]), .trv_rec (trv_rec[n]), .trv_ready (trv_ready[n]), \
    .dsp_valid (dsp_valid[n]), .dsp_rec (dsp_rec[n]), .dsp_first (dsp_first[n]), \
    .dsp_credit (dsp_credit[n]), .dsp_up (dsp_up[n]), .dsp_peer_up (dsp_peer_up[n]), \
    .res_valid (res_valid[n]), .res_thread (res_thread[n]), .res_data (res_data[n]), \
    .res_credit (res_credit[n]), .res_up (res_up[n]), .res_peer_up (res_peer_up[n]), \
    .wb_valid (wb_valid[n]), .wb_warp (wb_warp[n]), .wb_beat (wb_beat[n]), .wb_data (wb_data[n]), \
    .wb_credit (wb_credit[n]), .wb_up (wb_up[n]), .wb_peer_up (wb_peer_up[n]));

  `AGENT(0)
  `AGENT(1)
  `AGENT(2)
  `AGENT(3)

  // ---------------------------------------------------------------------------
  // Clocks and run control

  localparam real HCLK_NS = 2.5;
  localparam int  CTRL = 0, FLUSH = 4, RES_CREDITS = 8, ERROR = 12, REC_IN = 16, REC_OUT = 20, WB_WARPS = 24;

  real         period_ns = 0.709;
  int          high_ps;
  real         hclk_period_ns = HCLK_NS;
  bit          hclk_vary = 1'b0;
  realtime     core_rose_at = 0.0;
  realtime     hclk_rose_at = 0.0;
  realtime     hclk_rises_at = 0.0;
  string       test = "workload";
  int unsigned seed = 1;
  int unsigned now = 0;
  int unsigned hnow = 0;
  int          watchdog_cycles = 40000;
  int unsigned errors = 0;
  bit          feeding[4] = '{0, 0, 0, 0};
  int          feed_groups = 12;
  int          feed_mask_pct = 100;
  int          feed_gap_max = 0;
  int          feed_gap_pct = 0;

  // the register file as the bench expects it
  logic [31:0] reg_ctrl[4];
  logic [31:0] reg_flush[4];
  logic [31:0] reg_res[4];

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    high_ps = int'(period_ns * 500.0);
    `EACH(skew_ns = period_ns * 0.3)
    `EACH(trace = $test$plusargs("trace"))
    forever begin
      #(high_ps / 1000.0) core_clk = 1'b1;
      core_rose_at = $realtime;
      #(period_ns - high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  // hclk starts out of phase with core_clk, and the ratio of the periods is not an integer.
  // With hclk_vary set, each cycle draws its period from 2.48 to 2.52 ns.
  initial begin
    #0.37;
    #(HCLK_NS / 2);
    forever begin
      hclk = 1'b1;
      hclk_rose_at = $realtime;
      if (hclk_vary)
        hclk_period_ns = 0.002 * $urandom_range(1260, 1240);
      hclk_rises_at = $realtime + hclk_period_ns;
      #(hclk_period_ns / 2) hclk = 1'b0;
      #(hclk_period_ns / 2);
    end
  end

  always @(posedge hclk)
    hnow++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d (hclk %0d): %s", now, hnow, text);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
    #(HCLK_NS * 0.25);
  endtask

  function automatic bit all_idle();
    return agent0.idle() && agent1.idle() && agent2.idle() && agent3.idle();
  endfunction

  function automatic int unsigned total_errors();
    return errors + agent0.errors + agent1.errors + agent2.errors + agent3.errors;
  endfunction

  function automatic int unsigned count_of(int s, int offset);
    int unsigned counts[3];
    case (s)
      0: counts = '{agent0.rec_in, agent0.rec_out, agent0.wb_warps};
      1: counts = '{agent1.rec_in, agent1.rec_out, agent1.wb_warps};
      2: counts = '{agent2.rec_in, agent2.rec_out, agent2.wb_warps};
      default: counts = '{agent3.rec_in, agent3.rec_out, agent3.wb_warps};
    endcase
    return counts[(offset - REC_IN) / 4];
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog and checks at the pins

  always @(posedge core_clk) begin
    #(period_ns * 0.35);
    now++;
    if (now > watchdog_cycles) begin
      $display("ERROR watchdog: %0d cycles", now);
      $display("%s", agent0.state());
      $display("%s", agent1.state());
      $display("%s", agent2.state());
      $display("%s", agent3.state());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // keep each traversal queue topped up while its slice is fed
  always @(posedge core_clk) begin
    #(period_ns * 0.35);
    if (feeding[0] && agent0.trv_queue.size() < 32) agent0.push_warps(8, feed_groups, feed_mask_pct, feed_gap_max, feed_gap_pct);
    if (feeding[1] && agent1.trv_queue.size() < 32) agent1.push_warps(8, feed_groups, feed_mask_pct, feed_gap_max, feed_gap_pct);
    if (feeding[2] && agent2.trv_queue.size() < 32) agent2.push_warps(8, feed_groups, feed_mask_pct, feed_gap_max, feed_gap_pct);
    if (feeding[3] && agent3.trv_queue.size() < 32) agent3.push_warps(8, feed_groups, feed_mask_pct, feed_gap_max, feed_gap_pct);
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master: the address phase is driven early in an hclk cycle, the data phase
  // in the next, and read data is taken late in the data phase

  bit ahb_in_reset = 1'b1;

  always @(posedge hclk) begin
    #(HCLK_NS * 0.9);
    if (hresetn && !ahb_in_reset) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low: the register file inserted a wait state");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp set: the register file gave an error response");
    end
    if (!hresetn && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout not held high while hresetn is low");
    ahb_in_reset = !hresetn;
  end

  task automatic ahb_address(bit write, logic [11:0] addr, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_hsel = sel;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_htrans = trans;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endtask

  task automatic ahb_quiet();
    ahb_hsel = 1'($urandom);
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_hsize = 3'($urandom);
  endtask

  // one transfer at a time on the bus
  bit ahb_taken = 1'b0;

  task automatic ahb_take();
    while (ahb_taken)
      hcycles(1);
    ahb_taken = 1'b1;
  endtask

  // one write; it starts in the current hclk cycle and returns at the start of the next free one
  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_take();
    ahb_address(1'b1, addr, size);
    hcycles(1);
    ahb_quiet();
    ahb_hwdata = data;
    hcycles(1);
    ahb_hwdata = $urandom;
    if (size == 3'd2)
      note_write(addr, data);
    ahb_taken = 1'b0;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_take();
    ahb_address(1'b0, addr, size);
    hcycles(1);
    ahb_quiet();
    #(HCLK_NS * 0.6);
    data = ahb_hrdata;
    hcycles(1);
    ahb_taken = 1'b0;
  endtask

  // the bench's copy of the control registers
  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    int s;
    if (addr < 12'h100 || addr >= 12'h500)
      return;
    s = int'(addr[11:8]) - 1;
    case (addr[7:0])
      8'h00: reg_ctrl[s] = {31'b0, data[0]};
      8'h04: reg_flush[s] = {16'b0, data[15:0]};
      8'h08: reg_res[s] = (data[3:0] > 4'd9) ? 32'd9 : {28'b0, data[3:0]};
      default: ;
    endcase
  endfunction

  function automatic void regs_to_reset_values();
    for (int s = 0; s < 4; s++) begin
      reg_ctrl[s] = 32'h1;
      reg_flush[s] = 32'h40;
      reg_res[s] = 32'h9;
    end
  endfunction

  function automatic logic [31:0] expected_control(logic [11:0] addr);
    int s;
    s = int'(addr[11:8]) - 1;
    case (addr[7:0])
      8'h00: return reg_ctrl[s];
      8'h04: return reg_flush[s];
      default: return reg_res[s];
    endcase
  endfunction

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, addr, data, want));
  endtask

  task automatic check_controls(string what);
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 3; r++) begin
        logic [11:0] addr;
        addr = 12'(12'h100 * (s + 1) + 4 * r);
        read_expect(addr, expected_control(addr), what);
      end
  endtask

  // A counter read during traffic: the snapshot is at most 40 hclk cycles old
  task automatic read_counter(int s, int offset, string what);
    logic [31:0] data;
    int          at, low_at;
    int unsigned low, high;
    ahb_read(12'(12'h100 * (s + 1) + offset), data);
    at = int'(agent0.cycle);
    cycles(12);
    low_at = at - int'(40.0 * HCLK_NS / period_ns) - 12;
    low = (low_at > 0) ? pick(s, (offset - REC_IN) / 4, low_at) : 0;
    high = pick(s, (offset - REC_IN) / 4, at + 10);
    if (data < low || data > high)
      fail($sformatf("%s: slice %0d counter %02h read %0d, the pins counted %0d to %0d in the 40 hclk cycles before",
                     what, s, offset, data, low, high));
  endtask

  // the count at the pins in a core cycle: records in, records out, warps written back
  function automatic int unsigned pick(int s, int which, int at);
    int unsigned value;
    value = 0;
    case (s)
      0: value = (which == 0) ? agent0.rec_in_at[at] : (which == 1) ? agent0.rec_out_at[at] : agent0.wb_warps_at[at];
      1: value = (which == 0) ? agent1.rec_in_at[at] : (which == 1) ? agent1.rec_out_at[at] : agent1.wb_warps_at[at];
      2: value = (which == 0) ? agent2.rec_in_at[at] : (which == 1) ? agent2.rec_out_at[at] : agent2.wb_warps_at[at];
      default: value = (which == 0) ? agent3.rec_in_at[at] : (which == 1) ? agent3.rec_out_at[at] : agent3.wb_warps_at[at];
    endcase
    return value;
  endfunction

  // Counters once traffic has settled, exactly
  task automatic check_counters(string what);
    hcycles(50);
    for (int s = 0; s < 4; s++) begin
      read_expect(12'(12'h100 * (s + 1) + REC_IN), count_of(s, REC_IN), {what, ": REC_IN"});
      read_expect(12'(12'h100 * (s + 1) + REC_OUT), count_of(s, REC_OUT), {what, ": REC_OUT"});
      read_expect(12'(12'h100 * (s + 1) + WB_WARPS), count_of(s, WB_WARPS), {what, ": WB_WARPS"});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start, drain

  task automatic start();
    regs_to_reset_values();
    `EACH(dsp_peer_reset = 1'b0)
    `EACH(res_peer_reset = 1'b0)
    `EACH(wb_peer_reset = 1'b0)
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    hcycles(4);
    `EACH(started = 1'b1)
    hresetn = 1'b1;
    hcycles(1);
    cycles(2);
    core_rst_n = 1'b1;
    cycles(1);
  endtask

  task automatic wait_links(int limit = 600);
    int waited;
    bit up;
    waited = 0;
    up = 1'b0;
    while (!up && waited < limit) begin
      up = 1'b1;
      for (int s = 0; s < 4; s++)
        up &= dsp_up[s] && res_up[s] && wb_up[s] && dsp_peer_up[s] && res_peer_up[s] && wb_peer_up[s];
      cycles(1);
      waited++;
    end
    if (!up)
      fail("links did not come up");
  endtask

  task automatic drain(string what, int limit = 8000);
    int waited;
    waited = 0;
    while (!all_idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!all_idle()) begin
      fail($sformatf("%s: not drained after %0d cycles", what, limit));
      $display("%s", agent0.state());
      $display("%s", agent1.state());
      $display("%s", agent2.state());
      $display("%s", agent3.state());
    end
    cycles(20);
  endtask

  task automatic write_flush(int s, int value);
    ahb_write(12'(12'h104 + 12'h100 * s), value);
  endtask

  task automatic wait_ready(int s, bit level, int limit, string what);
    int waited;
    waited = 0;
    while (trv_ready[s] !== level && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (trv_ready[s] !== level)
      fail($sformatf("%s: trv%0d_ready not %b after %0d cycles", what, s, level, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int unsigned in0[4], out0[4];
    int unsigned c0;
    int          rate;
    start();
    wait_links();
    `EACH(check_wb_order = 1'b1)
    feeding = '{1, 1, 1, 1};
    cycles(1000);
    c0 = now;
    in0[0] = agent0.rec_in_life; in0[1] = agent1.rec_in_life; in0[2] = agent2.rec_in_life; in0[3] = agent3.rec_in_life;
    out0[0] = agent0.rec_out_life; out0[1] = agent1.rec_out_life; out0[2] = agent2.rec_out_life; out0[3] = agent3.rec_out_life;
    // counters read while traffic runs
    for (int i = 0; i < 6; i++)
      read_counter(i % 4, (i % 3 == 0) ? REC_IN : (i % 3 == 1) ? REC_OUT : WB_WARPS, "workload");
    cycles(int'(c0) + 2000 - int'(now));
    rate = 0;
    rate += rate_of(agent0.rec_in_life - in0[0], agent0.rec_out_life - out0[0]);
    rate += rate_of(agent1.rec_in_life - in0[1], agent1.rec_out_life - out0[1]);
    rate += rate_of(agent2.rec_in_life - in0[2], agent2.rec_out_life - out0[2]);
    rate += rate_of(agent3.rec_in_life - in0[3], agent3.rec_out_life - out0[3]);
    feeding = '{0, 0, 0, 0};
    drain("workload");
    check_counters("workload");
    $display("FIGURE records_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", now);
  endtask

  int measure_span = 2000;

  function automatic int rate_of(int unsigned taken, int unsigned sent);
    return int'(((taken < sent) ? taken : sent) * 1000 / measure_span);
  endfunction

  task automatic run_regs();
    logic [31:0] data;
    start();
    // reset values; the core-in-reset flag reaches hclk through a synchronizer
    begin
      int waited;
      logic [31:0] status;
      waited = 0;
      status = 32'h1;
      while (status !== 32'h0 && waited < 20) begin
        ahb_read(12'h000, status);
        waited++;
      end
      if (status !== 32'h0)
        fail($sformatf("STATUS reads %08h after the core reset ended", status));
    end
    check_controls("reset values");
    for (int s = 0; s < 4; s++)
      for (int r = 3; r < 7; r++)
        read_expect(12'(12'h100 * (s + 1) + 4 * r), 32'h0, "reset value");

    // every control register, with its reserved bits
    for (int i = 0; i < 24; i++) begin
      int s, r;
      logic [31:0] value;
      s = i % 4;
      r = (i / 4) % 3;
      value = $urandom;
      if (r == 0)
        value[0] = (i < 12);
      if (r == 1)
        value[15:0] = 16'($urandom_range(200, 2));
      if (r == 2 && i >= 12)
        value[3:0] = 4'($urandom_range(15, 10));
      ahb_write(12'(12'h100 * (s + 1) + 4 * r), value);
    end
    check_controls("written values");

    // write then read of one register in back-to-back transfers
    for (int s = 0; s < 4; s++) begin
      logic [31:0] value;
      value = {16'($urandom), 16'($urandom_range(300, 1))};
      ahb_address(1'b1, 12'(12'h104 + 12'h100 * s));
      hcycles(1);
      ahb_hwdata = value;
      ahb_address(1'b0, 12'(12'h104 + 12'h100 * s));
      hcycles(1);
      note_write(12'(12'h104 + 12'h100 * s), value);
      ahb_quiet();
      #(HCLK_NS * 0.6);
      data = ahb_hrdata;
      hcycles(1);
      if (data !== {16'b0, value[15:0]})
        fail($sformatf("read in the cycle after a write to FLUSH of slice %0d gave %08h, expected %08h", s, data, {16'b0, value[15:0]}));
    end

    // narrow writes are ignored, narrow reads return the whole word
    for (int s = 0; s < 4; s++) begin
      ahb_write(12'(12'h104 + 12'h100 * s), 32'h0000_1234, 3'd0);
      ahb_write(12'(12'h106 + 12'h100 * s), 32'h5678_0000, 3'd1);
      ahb_write(12'(12'h100 + 12'h100 * s), 32'h0, 3'd0);
      ahb_read(12'(12'h104 + 12'h100 * s), data, 3'd0);
      if (data !== reg_flush[s])
        fail($sformatf("byte read of FLUSH of slice %0d gave %08h, expected %08h", s, data, reg_flush[s]));
    end
    check_controls("after narrow writes");

    // transfers that are not taken: idle, busy, not selected
    ahb_address(1'b1, 12'h104, 3'd2, 2'b00);
    hcycles(1);
    ahb_hwdata = 32'h0bad;
    ahb_address(1'b1, 12'h204, 3'd2, 2'b01);
    hcycles(1);
    ahb_hwdata = 32'h0bad;
    ahb_address(1'b1, 12'h304, 3'd2, 2'b10, 1'b0);
    hcycles(1);
    ahb_hwdata = 32'h0bad;
    ahb_quiet();
    hcycles(1);
    check_controls("after transfers that were not taken");

    // addresses without a register
    begin
      logic [11:0] holes[8];
      holes = '{12'h004, 12'h0fc, 12'h11c, 12'h1fc, 12'h2c0, 12'h41c, 12'h500, 12'hffc};
      foreach (holes[i]) begin
        ahb_write(holes[i], 32'hffff_ffff);
        read_expect(holes[i], 32'h0, "address without a register");
      end
    end
    check_controls("after writes to addresses without a register");

    // the configuration reaches the slices: ENABLE off holds trv_ready low
    regs_to_reset_values();
    for (int s = 0; s < 4; s++) begin
      ahb_write(12'(12'h100 * (s + 1)), 32'h1);
      ahb_write(12'(12'h104 + 12'h100 * s), 32'h40);
      ahb_write(12'(12'h108 + 12'h100 * s), 32'h9);
    end
    wait_links();
    ahb_write(12'h200, 32'h0);
    hcycles(45);
    if (trv_ready[1] !== 1'b0)
      fail("trv1_ready high 45 hclk cycles after ENABLE was cleared");
    for (int s = 0; s < 4; s++)
      if (s != 1 && trv_ready[s] !== 1'b1)
        fail($sformatf("trv%0d_ready low on an idle, enabled slice", s));
    ahb_write(12'h200, 32'h1);
    hcycles(45);
    for (int s = 0; s < 4; s++)
      if (trv_ready[s] !== 1'b1)
        fail($sformatf("trv%0d_ready low on an idle, enabled slice", s));
    read_expect(12'h000, 32'h0, "STATUS");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int          lengths[8];
    // the long one lasts as long as its register checks; the one-cycle pulse comes last
    lengths = '{90, 7, 5, 4, 9, 3, 2, 1};
    start();
    wait_links();
    feeding = '{1, 1, 1, 1};
    foreach (lengths[i]) begin
      cycles(250 + 61 * i + $urandom_range(12, 0));
      // register writes in flight around the reset
      if (i >= 2)
        fork
          for (int k = 0; k < 6; k++)
            ahb_write(12'(12'h10c + 12'h100 * (k % 4)), 32'h3);
        join_none
      // a new batch waits at every sender, so each transfers as soon as ready allows
      feeding = '{0, 0, 0, 0};
      @(posedge core_clk);
      #(period_ns * 0.1);
      core_rst_n = 1'b0;
      cycles(1);
      `EACH(trv_queue.delete())
      `EACH(push_warps(24, 9, 100, 0, 0))
      if (lengths[i] > 40) begin
        // registers during the core reset: STATUS, counters, errors, and writes that wait
        int waited;
        waited = 0;
        hcycles(1);
        data = 0;
        while (data !== 32'h1 && waited < 12) begin
          ahb_read(12'h000, data);
          waited++;
        end
        if (data !== 32'h1)
          fail("STATUS.CORE_RESET not set during a core reset");
        for (int s = 0; s < 4; s++) begin
          read_expect(12'(12'h110 + 12'h100 * s), 32'h0, "REC_IN during a core reset");
          read_expect(12'(12'h114 + 12'h100 * s), 32'h0, "REC_OUT during a core reset");
          read_expect(12'(12'h118 + 12'h100 * s), 32'h0, "WB_WARPS during a core reset");
          read_expect(12'(12'h10c + 12'h100 * s), 32'h0, "ERROR during a core reset");
        end
        ahb_write(12'h204, 32'd20);
        ahb_write(12'h400, 32'h0);
        check_controls("during a core reset");
        read_expect(12'h000, 32'h1, "STATUS late in a core reset");
        agent1.flush_cycles = 20;
      end else begin
        cycles(lengths[i] - 1);
      end
      core_rst_n = 1'b1;
      // the unit is in reset from the third cycle after the pin fell, for 3 cycles at least
      cycles(3);
      wait_ready(0, 1'b1, 400, "after a core reset");
      $display("core reset %0d: %0d cycles low, trv0_ready %0d cycles after the pin rose", i, lengths[i],
               int'(agent0.cycle) - agent0.rst_release - 1);
      if (lengths[i] > 40) begin
        cycles(300);
        if (trv_ready[3] !== 1'b0)
          fail("trv3_ready high after a core reset although ENABLE was cleared during it");
        ahb_write(12'h400, 32'h1);
      end
      begin
        int waited;
        waited = 0;
        data = 1;
        while (data !== 32'h0 && waited < 20) begin
          ahb_read(12'h000, data);
          waited++;
        end
        if (data !== 32'h0)
          fail("STATUS.CORE_RESET still set after the core reset");
      end
      feeding = '{1, 1, 1, 1};
    end
    cycles(500);
    feeding = '{0, 0, 0, 0};
    drain("core reset");
    check_counters("core reset");
  endtask

  task automatic run_hreset();
    logic [31:0] data;
    start();
    wait_links();
    // non-default values, then traffic
    ahb_write(12'h300, 32'h0);
    ahb_write(12'h208, 32'h5);
    ahb_write(12'h104, 32'd100);
    agent0.flush_guard = 40;
    hcycles(50);
    agent1.res_limit_high = 9;
    agent0.flush_cycles = 100;
    feed_gap_max = 3;
    feed_gap_pct = 10;
    feeding = '{1, 1, 1, 1};
    cycles(600);

    // hresetn alone, with transfers that must be ignored
    @(posedge hclk);
    #(HCLK_NS * 0.25);
    hresetn = 1'b0;
    hcycles(1);
    ahb_write(12'h500 - 12'h100, 32'h0);
    ahb_write(12'h104, 32'd7);
    hcycles(6);
    hresetn = 1'b1;
    hcycles(1);
    // the first cycle after hresetn rises
    ahb_write(12'h404, 32'h33);
    regs_to_reset_values();
    reg_flush[3] = 32'h33;
    agent3.flush_guard = 40;
    check_controls("after hresetn");
    read_expect(12'h000, 32'h0, "STATUS after hresetn");
    hcycles(50);
    agent0.flush_cycles = 64;
    agent3.flush_cycles = 51;
    agent0.flush_guard = 0;
    agent3.flush_guard = 0;
    wait_ready(2, 1'b1, 200, "slice 2 after hresetn returned ENABLE to 1");
    cycles(600);
    feeding = '{0, 0, 0, 0};
    drain("hresetn");
    check_counters("hresetn");

    // Both resets, the core's released first. The register file sends no configuration copy
    // while it is in reset, so trv_ready and every up stay low until hresetn rises, and the
    // ups for 32 core cycles after that.
    @(posedge hclk);
    #(HCLK_NS * 0.25);
    hresetn = 1'b0;
    cycles(1);
    core_rst_n = 1'b0;
    cycles(4);
    core_rst_n = 1'b1;
    for (int i = 0; i < 150; i++) begin
      cycles(1);
      for (int s = 0; s < 4; s++)
        if (trv_ready[s] !== 1'b0 || dsp_up[s] !== 1'b0 || res_up[s] !== 1'b0 || wb_up[s] !== 1'b0)
          fail($sformatf("slice %0d: trv_ready or an up output high with the register file in reset", s));
    end
    @(posedge hclk);
    #(HCLK_NS * 0.25);
    hresetn = 1'b1;
    regs_to_reset_values();
    `EACH(flush_cycles = 64)
    for (int i = 0; i < 32; i++) begin
      cycles(1);
      for (int s = 0; s < 4; s++)
        if (dsp_up[s] !== 1'b0 || res_up[s] !== 1'b0 || wb_up[s] !== 1'b0)
          fail($sformatf("slice %0d: an up output high %0d core cycles after hresetn rose", s, i));
    end
    wait_links();
    feeding = '{1, 1, 1, 1};
    cycles(300);
    feeding = '{0, 0, 0, 0};
    drain("core released before hresetn");
    check_counters("core released before hresetn");
  endtask

  task automatic run_drain();
    int values[4];
    values = '{1, 0, 5, 64};
    start();
    wait_links();
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 4; s++) begin
        int f;
        f = pass ? values[(s + 2) % 4] : values[s];
        write_flush(s, f);
        `ON(s, flush_cycles = f)
      end
      hcycles(50);
      for (int s = 0; s < 4; s++) begin
        int f;
        f = pass ? values[(s + 2) % 4] : values[s];
        `ON(s, push_warps(6, 20, 55, 0, 0))
        `ON(s, shape_gaps(f))
      end
      drain($sformatf("partial windows, pass %0d", pass), 10000);
    end
    // full windows, then a partial one at the end of the batch
    for (int s = 0; s < 4; s++)
      `ON(s, push_warps(3 + s, 5, 100, 0, 0))
    drain("end of batch");
    check_counters("drain");
  endtask

  task automatic run_credits();
    int unsigned in0[4], out0[4];
    int rate;
    start();
    wait_links();
    feeding = '{1, 1, 1, 1};
    cycles(600);
    in0[0] = agent0.rec_in_life; in0[1] = agent1.rec_in_life; in0[2] = agent2.rec_in_life; in0[3] = agent3.rec_in_life;
    out0[0] = agent0.rec_out_life; out0[1] = agent1.rec_out_life; out0[2] = agent2.rec_out_life; out0[3] = agent3.rec_out_life;
    measure_span = 1000;
    cycles(1000);
    rate = 0;
    rate += rate_of(agent0.rec_in_life - in0[0], agent0.rec_out_life - out0[0]);
    rate += rate_of(agent1.rec_in_life - in0[1], agent1.rec_out_life - out0[1]);
    rate += rate_of(agent2.rec_in_life - in0[2], agent2.rec_out_life - out0[2]);
    rate += rate_of(agent3.rec_in_life - in0[3], agent3.rec_out_life - out0[3]);
    $display("FIGURE records_per_kcycle_min_credits %0d", rate);

    // fewer credits and slow receivers on every link
    for (int phase = 0; phase < 3; phase++) begin
      for (int s = 0; s < 4; s++) begin
        int limit;
        limit = $urandom_range(8, 1);
        `ON(s, dsp_limit = $urandom_range(8, 1))
        `ON(s, dsp_drain_pct = $urandom_range(90, 30))
        `ON(s, wb_limit = $urandom_range(8, 4))
        `ON(s, wb_drain_pct = $urandom_range(90, 30))
        `ON(s, res_hold_pct = $urandom_range(40, 0))
        ahb_write(12'(12'h108 + 12'h100 * s), limit);
        case (s)
          0: if (limit > agent0.res_limit_high) agent0.res_limit_high = limit;
          1: if (limit > agent1.res_limit_high) agent1.res_limit_high = limit;
          2: if (limit > agent2.res_limit_high) agent2.res_limit_high = limit;
          default: if (limit > agent3.res_limit_high) agent3.res_limit_high = limit;
        endcase
      end
      cycles(700);
    end
    feeding = '{0, 0, 0, 0};
    drain("fewer credits", 12000);
    check_counters("credits");
  endtask

  task automatic run_errors();
    logic [31:0] data;
    start();
    wait_links();
    `EACH(res_policy = 2)
    for (int w = 0; w < 12; w++)
      `EACH(push_warp_results(w))
    drain("first round");
    read_expect(12'h10c, 32'h0, "ERROR before any error");

    // slice 0: a 33rd result while its warp waits for writeback credits
    agent0.wb_pause = 1'b1;
    agent0.push_warp_results(0);
    agent0.push_warp_results(1);
    cycles(60);
    agent0.push_warp_results(5);
    cycles(30);
    agent0.push_one_result(5 * 32 + 3);
    hcycles(50);
    read_expect(12'h10c, 32'h1, "ERROR after a 33rd result");
    read_expect(12'h20c, 32'h0, "ERROR of another slice");

    // clear, then nothing sets it again
    ahb_write(12'h10c, 32'h1);
    read_expect(12'h10c, 32'h0, "ERROR just after its clear");
    hcycles(60);
    read_expect(12'h10c, 32'h0, "ERROR long after its clear");

    // an error near a clear, single and doubled: the clear arrives within 40 hclk cycles of its
    // write, so an error before the write is cleared and one more than 40 hclk cycles after it stays
    begin
      int offsets[12];
      offsets = '{-24, -12, -9, 0, 6, 12, 18, 24, 36, 60, 160, 220};
      for (int pass = 0; pass < 2; pass++) begin
        string pattern;
        pattern = "";
        foreach (offsets[i]) begin
          int  offset;
          real write_at;
          offset = offsets[i];
          if (pass == 1 && i % 3 != 0 && offset < 160)
            continue;
          agent0.push_one_result(5 * 32 + 4);
          hcycles(45);
          read_expect(12'h10c, 32'h1, "ERROR before a clear");
          write_at = $realtime + ((offset < 0) ? HCLK_NS * ($ceil(-offset * period_ns / HCLK_NS) + 1) : 0.0);
          fork
            begin
              #(write_at - $realtime);
              ahb_write(12'h10c, 32'h1);
              if (pass == 1)
                ahb_write(12'h10c, 32'h1);
            end
            begin
              #(write_at + offset * period_ns - $realtime);
              agent0.push_one_result(5 * 32 + 4);
            end
          join
          hcycles(45);
          ahb_read(12'h10c, data);
          pattern = {pattern, $sformatf(" %0d:%0d", offset, data[0])};
          if (data[1] !== 1'b0)
            fail("ERR_BUSY set by 33rd results");
          if (offset <= -9 && data[0] !== 1'b0)
            fail($sformatf("an error %0d core cycles before a clear was written is still set after it", -offset));
          if (offset >= 160 && data[0] !== 1'b1)
            fail($sformatf("an error %0d core cycles after a clear was written was lost", offset));
          ahb_write(12'h10c, 32'h1);
          hcycles(45);
        end
        if (pass == 0)
          $display("one clear near an extra result, offset in core cycles and the bit:%s", pattern);
        else
          $display("two clears near an extra result, offset in core cycles and the bit:%s", pattern);
      end
    end

    // a steady stream of errors through a clear leaves the bit set
    for (int i = 0; i < 120; i++)
      agent0.push_one_result(5 * 32 + i % 32);
    cycles(60);
    ahb_write(12'h10c, 32'h1);
    cycles(200);
    hcycles(50);
    read_expect(12'h10c, 32'h1, "ERROR after a clear amid errors");
    agent0.wb_pause = 1'b0;
    drain("33rd results");
    ahb_write(12'h10c, 32'h1);
    hcycles(2);
    read_expect(12'h10c, 32'h0, "ERROR cleared");

    // slice 2: results for a warp around its readout set both bits
    agent2.wb_pause = 1'b1;
    agent2.push_warp_results(8);
    agent2.push_warp_results(9);
    cycles(60);
    agent2.push_warp_results(4);
    cycles(30);
    for (int i = 0; i < 30; i++)
      agent2.push_one_result(4 * 32 + i);
    cycles(10);
    agent2.wb_pause = 1'b0;
    cycles(100);
    hcycles(50);
    if (agent2.extra_results == 0 || agent2.busy_results == 0)
      fail($sformatf("results during a readout: %0d extra and %0d busy drops", agent2.extra_results, agent2.busy_results));
    read_expect(12'h30c, 32'h3, "ERROR after results during a readout");
    read_expect(12'h10c, 32'h0, "ERROR of another slice");
    ahb_write(12'h30c, 32'h2);
    read_expect(12'h30c, 32'h1, "ERROR after clearing ERR_BUSY alone");
    ahb_write(12'h30c, 32'h1);
    read_expect(12'h30c, 32'h0, "ERROR after clearing ERR_EXTRA");

    // every slice: a warp read out at once, with one more result for it in each of the 8
    // cycles after its completing beat, sets both bits. They read set at every phase of the
    // snapshot handshake, and each clears alone.
    `EACH(order("warp", 20))
    for (int i = 0; i < 8; i++)
      `EACH(order("one", 20, i))
    cycles(60);
    hcycles(50);
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        read_expect(12'(12'h10c + 12'h100 * s), 32'h3, $sformatf("ERROR of slice %0d after extra and busy results, read %0d", s, k));
        hcycles(k % 3);
      end
    for (int s = 0; s < 4; s++) begin
      ahb_write(12'(12'h10c + 12'h100 * s), 32'h2);
      read_expect(12'(12'h10c + 12'h100 * s), 32'h1, $sformatf("ERROR of slice %0d after clearing ERR_BUSY alone", s));
    end
    hcycles(50);
    for (int s = 0; s < 4; s++) begin
      read_expect(12'(12'h10c + 12'h100 * s), 32'h1, $sformatf("ERROR of slice %0d once ERR_BUSY's clear has arrived", s));
      ahb_write(12'(12'h10c + 12'h100 * s), 32'h1);
      read_expect(12'(12'h10c + 12'h100 * s), 32'h0, $sformatf("ERROR of slice %0d after clearing ERR_EXTRA", s));
    end
    hcycles(50);
    for (int s = 0; s < 4; s++)
      read_expect(12'(12'h10c + 12'h100 * s), 32'h0, $sformatf("ERROR of slice %0d once both clears have arrived", s));
    `EACH(order("rest", 20))
    drain("errors on every slice");

    // the warp is left filling with an unknown count; a core reset starts every slice afresh,
    // and a warp of results waits for the first result credits after it
    cycles(10);
    core_rst_n = 1'b0;
    cycles(5);
    core_rst_n = 1'b1;
    agent1.push_warp_results(3);
    cycles(1);
    wait_links();
    drain("results at the first credits after a core reset");
    `EACH(sync_rounds())
    `EACH(res_policy = 0)
    hcycles(50);
    for (int s = 0; s < 4; s++)
      read_expect(12'(12'h10c + 12'h100 * s), 32'h0, "ERROR after a core reset");
    feeding = '{1, 1, 1, 1};
    cycles(300);
    feeding = '{0, 0, 0, 0};
    drain("after errors");
  endtask

  task automatic run_config();
    start();
    wait_links();
    feed_mask_pct = 60;
    feed_gap_max = 2;
    feed_gap_pct = 20;
    feeding = '{1, 1, 1, 1};
    cycles(400);

    // ENABLE: slice 1 off and on in mid-traffic
    ahb_write(12'h200, 32'h0);
    hcycles(45);
    if (trv_ready[1] !== 1'b0)
      fail("trv1_ready high 45 hclk cycles after ENABLE was cleared");
    for (int i = 0; i < 100; i++) begin
      cycles(1);
      if (trv_ready[1] !== 1'b0)
        fail("trv1_ready high while ENABLE is clear");
    end
    ahb_write(12'h200, 32'h1);
    wait_ready(1, 1'b1, 300, "after ENABLE was set again");

    // FLUSH: slice 2 from 64 to 12 and back, with short gaps while the new value travels
    agent2.flush_guard = 12;
    ahb_write(12'h304, 32'd12);
    hcycles(45);
    agent2.flush_cycles = 12;
    agent2.flush_guard = 0;
    feed_gap_max = 14;
    feed_gap_pct = 30;
    cycles(500);
    feed_gap_max = 2;
    feed_gap_pct = 20;
    agent2.cap_gaps(2);
    cycles(40);
    agent2.flush_guard = 12;
    ahb_write(12'h304, 32'd64);
    hcycles(45);
    agent2.flush_cycles = 64;
    agent2.flush_guard = 0;

    // RES_CREDITS: slice 0 from 9 to 2 and back
    ahb_write(12'h108, 32'd2);
    hcycles(60);
    begin
      int waited;
      waited = 0;
      while (agent0.dut_res_given > 2 && waited < 500) begin
        cycles(1);
        waited++;
      end
      agent0.res_limit_high = 2;
    end
    cycles(500);
    ahb_write(12'h108, 32'd9);
    agent0.res_limit_high = 9;

    // RES_CREDITS of 0 stops the result link of slice 3 until it is set again
    ahb_write(12'h408, 32'd0);
    hcycles(60);
    begin
      int waited;
      waited = 0;
      while (agent3.dut_res_given > 0 && waited < 500) begin
        cycles(1);
        waited++;
      end
      agent3.res_limit_high = 0;
    end
    cycles(300);
    ahb_write(12'h408, 32'd9);
    agent3.res_limit_high = 9;
    cycles(400);
    feeding = '{0, 0, 0, 0};
    drain("configuration changes");
    check_counters("configuration changes");
  endtask

  // A lone warp on every slice, in full beats or in single results; its last writeback beat
  // leaves the top pins exactly 12 cycles after the beat that carried its last result
  task automatic lone_warp(int warp, bit singles);
    int    rounds[4], late[4], waited;
    bit    done;
    string what;
    rounds = '{agent0.wb_round[warp], agent1.wb_round[warp], agent2.wb_round[warp], agent3.wb_round[warp]};
    // the last 8 single results follow a pause, so that they leave the sender back to back
    if (singles) begin
      `EACH(order("primed", warp, warp + 1, warp + 2))
      cycles(40);
      `EACH(order("last 8", warp, warp + 1, warp + 2))
    end else begin
      `EACH(order("warp", warp))
    end
    waited = 0;
    done = 1'b0;
    while (!done && waited < 300) begin
      cycles(1);
      waited++;
      done = agent0.wb_round[warp] != rounds[0] && agent1.wb_round[warp] != rounds[1] &&
             agent2.wb_round[warp] != rounds[2] && agent3.wb_round[warp] != rounds[3];
    end
    if (!done)
      fail($sformatf("lone warp %0d not written back on every slice", warp));
    late = '{agent0.wb_done_cycle[warp] - agent0.wb_expect_pin[warp], agent1.wb_done_cycle[warp] - agent1.wb_expect_pin[warp],
             agent2.wb_done_cycle[warp] - agent2.wb_expect_pin[warp], agent3.wb_done_cycle[warp] - agent3.wb_expect_pin[warp]};
    what = singles ? $sformatf("lone warp %0d ending in single results", warp) : $sformatf("lone warp %0d", warp);
    $display("%s: last beat %0d %0d %0d %0d cycles after its last result", what, late[0], late[1], late[2], late[3]);
    for (int s = 0; s < 4; s++)
      if (late[s] != 12)
        fail($sformatf("slice %0d: %s left %0d cycles after its last result, expected 12", s, what, late[s]));
    cycles(30);
  endtask

  // Restore on every slice, from a quiet unit: exact latency, every lane on every bank, a
  // full result buffer behind conflicts, counts across beats, and counts cleared by a core reset
  task automatic restore_checks();
    `EACH(res_policy = 2)
    `EACH(check_wb_order = 1'b1)
    cycles(40);

    // restore latency at the top pins
    for (int i = 0; i < 3; i++)
      lone_warp((i == 0) ? 6 : (i == 1) ? 21 : 9, i > 0);

    // every lane writes every bank
    for (int turn = 0; turn < 8; turn++)
      `EACH(order("rotated", turn + 10, turn))
    drain("every lane on every bank");

    // a full result buffer: twelve beats that all write bank 0, then the rest of their warps
    // in random order, with conflicts
    // Conflicts change the order in which warps complete, so the writeback order is not held
    // to the order of the last results here.
    `EACH(check_wb_order = 1'b0)
    `EACH(order("pileup"))
    drain("a full result buffer");
    `EACH(check_wb_order = 1'b1)

    // counts that reach 32 across beats of every size, with 33rd results behind the 32nd
    for (int w = 0; w < 32; w++)
      `EACH(order("steps", w, 1 + w % 7, (w % 2) ? 1 + w % 7 : 0))
    drain("counts across beats");

    // a core reset clears every warp's count: each warp holds some results, then the reset,
    // then every warp is sent whole and written back without a drop
    for (int w = 0; w < 32; w++)
      `EACH(order("first", w, 1 + (w * 13) % 31))
    cycles(150);
    core_rst_n = 1'b0;
    cycles(3);
    core_rst_n = 1'b1;
    cycles(1);
    wait_links();
    for (int w = 0; w < 32; w++)
      `EACH(order("warp", w))
    drain("counts after a core reset");
    if (agent0.extra_results + agent1.extra_results + agent2.extra_results + agent3.extra_results +
        agent0.busy_results + agent1.busy_results + agent2.busy_results + agent3.busy_results != 0)
      fail("counts after a core reset: results dropped");
    hcycles(50);
    for (int s = 0; s < 4; s++)
      read_expect(12'(12'h10c + 12'h100 * s), 32'h0, "ERROR after whole warps that followed a core reset");
    check_counters("restore");
  endtask

  task automatic run_links();
    // the far ends add up to 5 cycles each way to the unit's own 3
    `EACH(fwd_delay = 4)
    `EACH(back_delay = 5)
    start();
    wait_links();
    feed_mask_pct = 80;
    feed_gap_max = 3;
    feed_gap_pct = 20;
    feeding = '{1, 1, 1, 1};
    cycles(400);
    agent0.dsp_peer_reset = 1'b1;
    agent1.res_peer_reset = 1'b1;
    agent2.wb_peer_reset = 1'b1;
    cycles(20);
    agent0.dsp_peer_reset = 1'b0;
    agent1.res_peer_reset = 1'b0;
    agent2.wb_peer_reset = 1'b0;
    cycles(300);
    agent3.dsp_peer_reset = 1'b1;
    agent3.res_peer_reset = 1'b1;
    agent3.wb_peer_reset = 1'b1;
    agent0.wb_peer_reset = 1'b1;
    cycles(2);
    agent3.dsp_peer_reset = 1'b0;
    agent3.res_peer_reset = 1'b0;
    agent3.wb_peer_reset = 1'b0;
    agent0.wb_peer_reset = 1'b0;
    cycles(400);
    feeding = '{0, 0, 0, 0};
    drain("links", 10000);
    agent2.cut_readout(17, 2);
    drain("a cut readout");
    // a readout cut at its last beat on every slice, for every warp, each read again whole later
    for (int w = 0; w < 32; w++) begin
      fork
        agent0.cut_readout(w, 3);
        agent1.cut_readout(w, 3);
        agent2.cut_readout(w, 3);
        agent3.cut_readout(w, 3);
      join
      drain($sformatf("warp %0d cut at its last beat", w));
    end
    check_counters("links");
    $display("links: readouts cut %0d %0d %0d %0d, sent whole later %0d %0d %0d %0d", agent0.wb_cut, agent1.wb_cut, agent2.wb_cut,
             agent3.wb_cut, agent0.wb_cut_whole, agent1.wb_cut_whole, agent2.wb_cut_whole, agent3.wb_cut_whole);
    if (agent0.wb_cut + agent2.wb_cut + agent3.wb_cut == 0)
      fail("links: no readout was cut by a writeback link going down");
  endtask

  // Readout fairness on slice 0, without bank conflicts. Warps first to 31 are full, or become
  // full on a beat that the caller has just ordered, while warps 0 to 5 send round after round
  // behind it at full rate, each round once the one before it has been written back. Every warp
  // from first on must be read within limit cycles, and no full warp may wait through more than
  // 31 readouts of other warps.
  task automatic fair_rounds(int first, int limit, string what);
    int    rounds[32];
    int    queued[6];
    int    waited, readouts;
    bit    done;
    string text;
    for (int w = 0; w < 32; w++)
      rounds[w] = agent0.wb_round[w];
    readouts = int'(agent0.wb_readouts);
    agent0.wb_waited_most = 0;
    for (int w = 0; w < 6; w++) begin
      agent0.order("warp", w);
      queued[w] = 1;
    end
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      cycles(1);
      waited++;
      done = 1'b1;
      for (int w = 0; w < 32; w++) begin
        if (w < 6 && agent0.wb_round[w] - rounds[w] == queued[w]) begin
          agent0.order("warp", w);
          queued[w]++;
        end
        if (w >= first && agent0.wb_round[w] == rounds[w])
          done = 1'b0;
      end
    end
    text = "";
    for (int w = first; w < 32; w++)
      text = {text, (agent0.wb_round[w] == rounds[w]) ? " -" : $sformatf(" %0d", agent0.wb_waited[w])};
    $display("%s: readouts of other warps that warps %0d to 31 waited through:%s", what, first, text);
    if (!done) begin
      fail($sformatf("%s: not every warp from %0d on was read in %0d cycles, in which %0d readouts went out", what, first,
                     limit, int'(agent0.wb_readouts) - readouts));
      finish_run();
    end
    $display("%s: every warp read in %0d cycles, %0d readouts", what, waited, int'(agent0.wb_readouts) - readouts);
    drain(what);
    if (agent0.wb_waited_most > 31)
      fail($sformatf("%s: a full warp waited through %0d readouts of other warps", what, agent0.wb_waited_most));
    if (agent0.extra_results + agent0.busy_results != 0)
      fail($sformatf("%s: %0d results dropped", what, agent0.extra_results + agent0.busy_results));
  endtask

  task automatic run_restore_fairness();
    int late;
    start();
    agent0.wb_limit = 15;
    agent0.res_policy = 2;
    wait_links();

    // warps 24 to 31 each one result short, the missing threads in banks 0 to 7; one beat then
    // completes all eight, and warps 0 to 5 follow it at full rate
    for (int w = 24; w < 32; w++)
      agent0.order("but one", w, w);
    drain("warps 24 to 31 one result short");
    agent0.order("across", 24);
    fair_rounds(24, 600, "warps 24 to 31 full together");
    late = agent0.wb_first_at[25] - agent0.wb_expect_pin[25];
    if (late > 16)
      fail($sformatf("warp 25, completed with warp 24, started its readout %0d cycles after its last result", late));
    // read in turn from warp 24, each last beat 4 cycles after the one before
    for (int w = 24; w < 32; w++) begin
      late = agent0.wb_done_cycle[w] - agent0.wb_expect_pin[w];
      if (late != 12 + 4 * (w - 24))
        fail($sformatf("warp %0d, one of eight completed on one beat, left %0d cycles after it, expected %0d", w, late,
                       12 + 4 * (w - 24)));
    end

    // after a reset, warps 6 to 31 fill while the receiver gives no writeback credits; credits
    // return in the cycle in which warps 0 to 5 start
    agent0.wb_limit = 0;
    core_rst_n = 1'b0;
    cycles(5);
    core_rst_n = 1'b1;
    cycles(1);
    wait_links();
    for (int w = 6; w < 32; w++)
      agent0.order("warp", w);
    while (agent0.orders.size() > 0 || agent0.res_manual.size() > 0)
      cycles(1);
    cycles(30);
    agent0.wb_limit = 15;
    fair_rounds(6, 600, "warps 6 to 31 full as credits return");
  endtask

  // Back-to-back word reads, a transfer in every hclk cycle with each address phase in the data
  // phase of the one before. The addresses are read in order; with hold set the last is read
  // again until stream_stop is set.
  logic [31:0] stream_data[$];
  int          stream_cycle[$];
  realtime     stream_time[$];
  bit          stream_stop = 1'b0;

  task automatic read_stream(logic [11:0] addrs[$], bit hold);
    int i;
    bit more;
    ahb_take();
    stream_data.delete();
    stream_cycle.delete();
    stream_time.delete();
    i = 0;
    ahb_address(1'b0, addrs[0]);
    do begin
      hcycles(1);
      more = (i + 1 < addrs.size()) || (hold && !stream_stop);
      if (more)
        ahb_address(1'b0, addrs[(i + 1 < addrs.size()) ? i + 1 : addrs.size() - 1]);
      else
        ahb_quiet();
      #(HCLK_NS * 0.6);
      stream_data.push_back(ahb_hrdata);
      stream_cycle.push_back(int'(agent0.cycle) - 1);
      stream_time.push_back($realtime);
      i++;
    end while (more);
    hcycles(1);
    ahb_taken = 1'b0;
  endtask

  // core_rst_n low for exactly one core cycle: the pin is sampled low at the first core edge
  // that lies within 50 ps of phase_ns after a rising edge of hclk
  task automatic reset_pulse_at(real phase_ns, output real phase, output realtime edge_at);
    int  tries;
    real offset;
    tries = 0;
    do begin
      cycles(1);
      edge_at = core_rose_at + period_ns;
      phase = edge_at - ((hclk_rises_at <= edge_at) ? hclk_rises_at : hclk_rose_at);
      offset = phase - phase_ns;
      if (offset > HCLK_NS / 2)
        offset -= HCLK_NS;
      if (offset < -HCLK_NS / 2)
        offset += HCLK_NS;
      tries++;
    end while ((offset > 0.05 || offset < -0.05) && tries < 200);
    core_rst_n = 1'b0;
    feeding = '{0, 0, 0, 0};
    cycles(1);
    core_rst_n = 1'b1;
    `EACH(trv_queue.delete())
  endtask

  // One-cycle core resets at phases to hclk that sweep its period, with hclk's period drawn
  // from 2.48 to 2.52 ns in every cycle and STATUS read in every hclk cycle around each reset.
  // Slices 0 to 2 take traversal traffic; slice 3 takes results alone, with one 33rd result
  // in each interval, so that every reset has counters and an error bit to clear. Traffic
  // resumes only once the registers have been read after the reset, so they must read 0.
  task automatic run_core_reset_pulse();
    int    seen, armed;
    string missed;
    hclk_vary = 1'b1;
    start();
    wait_links();
    agent3.res_policy = 2;
    feeding = '{1, 1, 1, 0};
    seen = 0;
    armed = 0;
    missed = "";
    // a whole warp and then one more result for it on slice 3
    agent3.order("warp", 0);
    agent3.order("one", 0, 5);
    for (int k = 0; k < 40; k++) begin
      logic [11:0] pre_reads[$], post_reads[$];
      real         phase;
      realtime     edge_at;
      int          ones, error_at, low_at, waited;
      logic [1:0]  error_bits;
      bit          error_seen;
      realtime     first_one, last_one;

      error_at = -1;
      waited = 0;
      while (error_at < 0 && waited < 400) begin
        cycles(1);
        waited++;
        if (agent3.extra_results + agent3.busy_results > 0)
          error_at = int'(agent0.cycle) - 1;
      end
      if (error_at < 0)
        fail($sformatf("bench: no 33rd result on slice 3 before core reset %0d", k));
      error_bits = {agent3.busy_results > 0, agent3.extra_results > 0};

      // before the reset: ERROR of slice 3 until the snapshot holds the error, then counters
      stream_stop = 1'b0;
      fork
        read_stream('{12'h40c}, 1'b1);
        while (!stream_stop) begin
          hcycles(1);
          if ((stream_data.size() > 0 && stream_data[stream_data.size() - 1] === {30'b0, error_bits}) ||
              int'(agent0.cycle) - error_at > int'(40.0 * 2.52 / period_ns) + 12)
            stream_stop = 1'b1;
        end
      join
      error_seen = stream_data[stream_data.size() - 1] === {30'b0, error_bits};
      if (!error_seen)
        fail($sformatf("before core reset %0d: ERROR of slice 3 read %08h 40 hclk cycles after an error, expected %0d", k,
                       stream_data[stream_data.size() - 1], error_bits));
      pre_reads = '{12'h110, 12'h214, 12'h318};
      read_stream(pre_reads, 1'b0);
      low_at = stream_cycle[0] - int'(40.0 * 2.52 / period_ns) - 12;
      for (int s = 0; s < 3; s++) begin
        int unsigned low, high;
        low = (low_at > agent0.rst_release + 2) ? pick(s, s, low_at) : 0;
        high = pick(s, s, stream_cycle[s]);
        if (stream_data[s] < low || stream_data[s] > high)
          fail($sformatf("before core reset %0d: slice %0d counter %03h read %0d, the pins counted %0d to %0d in the 40 hclk cycles before",
                         k, s, pre_reads[s], stream_data[s], low, high));
      end
      if (error_seen && stream_data[0] != 0)
        armed++;

      // STATUS in every hclk cycle from before the reset until it has read 1 and then 0
      stream_stop = 1'b0;
      fork
        read_stream('{12'h000}, 1'b1);
        begin
          hcycles(2);
          reset_pulse_at((k + 0.5) * HCLK_NS / 40, phase, edge_at);
          waited = 0;
          while (!stream_stop) begin
            hcycles(1);
            waited++;
            ones = 0;
            foreach (stream_data[i])
              if (stream_time[i] > edge_at)
                ones += (stream_data[i] == 32'h1);
            if ((ones > 0 && stream_data[stream_data.size() - 1] == 32'h0) || waited >= 40)
              stream_stop = 1'b1;
          end
        end
      join

      // a read's data is the register's at the hclk edge that took its address
      ones = 0;
      first_one = 0.0;
      last_one = 0.0;
      foreach (stream_data[i]) begin
        realtime taken_at;
        taken_at = stream_time[i] - 0.85 * HCLK_NS;
        if (stream_data[i] !== 32'h0 && stream_data[i] !== 32'h1)
          fail($sformatf("core reset %0d: STATUS read %08h", k, stream_data[i]));
        if (stream_data[i] === 32'h1) begin
          if (stream_time[i] <= edge_at)
            fail($sformatf("core reset %0d: STATUS.CORE_RESET read 1 before the reset", k));
          if (ones == 0)
            first_one = taken_at - edge_at;
          last_one = taken_at - edge_at;
          ones++;
        end
      end
      if (ones > 0 && first_one > 4 * period_ns + 3 * 2.52 + 0.05)
        fail($sformatf("core reset %0d: STATUS.CORE_RESET rose %0d ps after the pin fell", k, int'(first_one * 1000.0)));
      if (ones > 0 && last_one > 13 * period_ns + 3 * 2.52 + 0.05)
        fail($sformatf("core reset %0d: STATUS.CORE_RESET fell %0d ps after the pin rose", k, int'((last_one - period_ns) * 1000.0)));
      if (ones > 0) begin
        seen++;
        $display("core reset %0d at %0d ps after hclk rose: STATUS.CORE_RESET read 1 in %0d reads, taken %0d to %0d ps after the pin fell",
                 k, int'(phase * 1000.0), ones, int'(first_one * 1000.0), int'(last_one * 1000.0));
      end else begin
        missed = {missed, $sformatf(" %0d", int'(phase * 1000.0))};
        $display("core reset %0d at %0d ps after hclk rose: STATUS.CORE_RESET never read 1", k, int'(phase * 1000.0));
      end
      if (stream_data[stream_data.size() - 1] !== 32'h0)
        fail($sformatf("core reset %0d: STATUS.CORE_RESET still set 40 hclk cycles after a one-cycle reset", k));

      // after the reset, counters and error bits read 0 until a snapshot taken after it
      post_reads.delete();
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 4; r++)
          post_reads.push_back(12'(12'h100 * (s + 1) + ((r == 3) ? ERROR : REC_IN + 4 * r)));
      read_stream(post_reads, 1'b0);
      foreach (post_reads[i])
        if (stream_data[i] !== 32'h0)
          fail($sformatf("after core reset %0d: slice %0d register %03h read %08h", k, i / 4, post_reads[i], stream_data[i]));
      feeding = '{1, 1, 1, 0};
      agent3.order("warp", (k + 1) % 32);
      agent3.order("one", (k + 1) % 32, 5);
    end
    $display("one-cycle core resets: %0d of 40 read as 1 in STATUS, %0d had counts and an error to clear", seen, armed);
    if (seen != 40)
      fail($sformatf("STATUS.CORE_RESET never read 1 for %0d one-cycle core resets, at phases after hclk in ps:%s", 40 - seen, missed));
    if (armed < 40)
      fail($sformatf("bench: %0d of 40 core resets had no counts or error to clear", 40 - armed));
    hclk_vary = 1'b0;
    feeding = '{0, 0, 0, 0};
    drain("one-cycle core resets");
    check_counters("one-cycle core resets");
  endtask

  task automatic finish_run();
    if (total_errors() == 0 && !all_idle())
      fail("traffic left over");
    $display("%0d cycles, records in %0d %0d %0d %0d", now, agent0.rec_in_life, agent1.rec_in_life, agent2.rec_in_life, agent3.rec_in_life);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each run is a process of its own, which keeps the simulator's compiled processes small.
  // The errors run hands over to the restore checks through errors_done.
  bit errors_done = 1'b0;

  initial begin
    regs_to_reset_values();
    cycles(1);
    if (!(test inside {"workload", "regs", "core_reset", "hreset", "drain", "credits", "errors", "config", "links", "restore_fairness",
                      "core_reset_pulse"})) begin
      fail($sformatf("no test named %s", test));
      finish_run();
    end
  end

  initial begin cycles(1); if (test == "workload") begin run_workload(); finish_run(); end end
  initial begin cycles(1); if (test == "regs") begin run_regs(); finish_run(); end end
  initial begin cycles(1); if (test == "core_reset") begin run_core_reset(); finish_run(); end end
  initial begin cycles(1); if (test == "hreset") begin run_hreset(); finish_run(); end end
  initial begin cycles(1); if (test == "drain") begin run_drain(); finish_run(); end end
  initial begin cycles(1); if (test == "credits") begin run_credits(); finish_run(); end end
  initial begin cycles(1); if (test == "errors") begin run_errors(); errors_done = 1'b1; end end
  initial begin cycles(1); if (test == "errors") begin wait (errors_done); restore_checks(); finish_run(); end end
  initial begin cycles(1); if (test == "config") begin run_config(); finish_run(); end end
  initial begin cycles(1); if (test == "links") begin run_links(); finish_run(); end end
  initial begin cycles(1); if (test == "restore_fairness") begin run_restore_fairness(); finish_run(); end end
  initial begin cycles(1); if (test == "core_reset_pulse") begin run_core_reset_pulse(); finish_run(); end end

endmodule
