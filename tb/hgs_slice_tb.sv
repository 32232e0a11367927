// Self-checking testbench of one slice at its ports
`timescale 1ns/1ps

module hgs_slice_tb;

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

  logic          cfg_valid = 1'b0;
  logic          cfg_enable = 1'b1;
  logic [15:0]   cfg_flush_cycles = 16'd64;
  logic [3:0]    cfg_res_credits = 4'd9;

  logic [3:0]    ev_rec_in;
  logic [3:0]    ev_rec_out;
  logic          ev_wb_warp;
  logic          ev_err_extra;
  logic          ev_err_busy;

  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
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

  hgs_tb_agent #(.TOP(1'b0), .SLICE(0)) agent (
    .clk         (core_clk),
    .in_reset    (!rst_n),
    .trv_valid   (trv_valid),
    .trv_rec     (trv_rec),
    .trv_ready   (trv_ready),
    .dsp_valid   (dsp_valid),
    .dsp_rec     (dsp_rec),
    .dsp_first   (dsp_first),
    .dsp_credit  (dsp_credit),
    .dsp_up      (dsp_up),
    .dsp_peer_up (dsp_peer_up),
    .res_valid   (res_valid),
    .res_thread  (res_thread),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .res_up      (res_up),
    .res_peer_up (res_peer_up),
    .wb_valid    (wb_valid),
    .wb_warp     (wb_warp),
    .wb_beat     (wb_beat),
    .wb_data     (wb_data),
    .wb_credit   (wb_credit),
    .wb_up       (wb_up),
    .wb_peer_up  (wb_peer_up)
  );

  // ---------------------------------------------------------------------------
  // Clock, run control

  real         period_ns = 0.709;
  int          high_ps;
  string       test = "workload";
  int unsigned seed = 1;
  int unsigned now = 0;
  int          watchdog_cycles = 60000;
  int unsigned errors = 0;
  bit          feeding = 1'b0;
  int          feed_groups = 12;
  int          feed_mask_pct = 100;
  int          feed_gap_max = 0;
  int          feed_gap_pct = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    agent.trace = $test$plusargs("trace");
    void'($urandom(seed));
    high_ps = int'(period_ns * 500.0);
    agent.skew_ns = period_ns * 0.3;
    forever begin
      #(high_ps / 1000.0) core_clk = 1'b1;
      #(period_ns - high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  // Wait n cycles; the bench drives its own inputs early in the cycle, before the agent
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  // ---------------------------------------------------------------------------
  // Checks of configuration inputs against trv_ready and the events

  bit          h_cfg_ok[4];
  bit          cfg_before = 1'b0;
  int unsigned ev_in_sum = 0;
  int unsigned ev_out_sum = 0;
  int unsigned ev_wb_sum = 0;
  int unsigned ev_extra_sum = 0;
  int unsigned ev_busy_sum = 0;
  bit          rst_seen = 1'b1;
  bit          rst_seen2 = 1'b1;

  always @(posedge core_clk) begin
    #(period_ns * 0.35);
    now++;
    if (now > watchdog_cycles) begin
      $display("ERROR watchdog: %0d cycles; %s", now, agent.state());
      $display("BENCH FAIL");
      $finish;
    end

    // ready waits for the configuration copy and ENABLE, as the logic sees them a cycle after the pins
    if (!rst_seen2 && agent.started && trv_ready && !h_cfg_ok[(now + 2) % 4])
      fail("trv_ready high while cfg_valid or cfg_enable was low");
    h_cfg_ok[now % 4] = cfg_valid && cfg_enable;
    if (cfg_valid && !cfg_before)
      if (agent.up_earliest < int'(agent.cycle) + 32)
        agent.up_earliest = int'(agent.cycle) + 32;
    cfg_before = cfg_valid;

    // events
    if (rst_seen2 || rst_seen || !rst_n) begin
      if (rst_seen2 && agent.started && {ev_rec_in, ev_rec_out, ev_wb_warp, ev_err_extra, ev_err_busy} !== '0)
        fail("an event output is set in reset");
      ev_in_sum = 0;
      ev_out_sum = 0;
      ev_wb_sum = 0;
      ev_extra_sum = 0;
      ev_busy_sum = 0;
    end else if (agent.started) begin
      if ($isunknown({ev_rec_in, ev_rec_out, ev_wb_warp, ev_err_extra, ev_err_busy}))
        fail("an event output is unknown");
      if (ev_rec_in > 8) fail($sformatf("ev_rec_in %0d", ev_rec_in));
      if (ev_rec_out > 8) fail($sformatf("ev_rec_out %0d", ev_rec_out));
      ev_in_sum += ev_rec_in;
      ev_out_sum += ev_rec_out;
      ev_wb_sum += ev_wb_warp;
      ev_extra_sum += ev_err_extra;
      ev_busy_sum += ev_err_busy;
      if (ev_in_sum > agent.rec_in || ev_in_sum + 32 < agent.rec_in)
        fail($sformatf("ev_rec_in adds up to %0d, %0d records taken", ev_in_sum, agent.rec_in));
      if (ev_out_sum > agent.rec_out + 16 || ev_out_sum + 32 < agent.rec_out)
        fail($sformatf("ev_rec_out adds up to %0d, %0d records dispatched", ev_out_sum, agent.rec_out));
    end
    rst_seen2 = rst_seen;
    rst_seen = !rst_n;
  end

  // Event totals against the scoreboard, once traffic has settled
  task automatic check_events(string where);
    if (ev_in_sum != agent.rec_in)
      fail($sformatf("%s: ev_rec_in adds up to %0d, %0d records taken", where, ev_in_sum, agent.rec_in));
    if (ev_out_sum != agent.rec_out)
      fail($sformatf("%s: ev_rec_out adds up to %0d, %0d records dispatched", where, ev_out_sum, agent.rec_out));
    if (ev_wb_sum != agent.wb_warps)
      fail($sformatf("%s: ev_wb_warp pulsed %0d times, %0d warps written back", where, ev_wb_sum, agent.wb_warps));
    // the drops of one beat are counted in one cycle
    if (ev_extra_sum != agent.extra_pulses())
      fail($sformatf("%s: ev_err_extra pulsed %0d times, %0d beats carried 33rd results (%0d results)", where, ev_extra_sum,
                     agent.extra_pulses(), agent.extra_results));
    if (ev_busy_sum != agent.busy_pulses())
      fail($sformatf("%s: ev_err_busy pulsed %0d times, %0d beats carried results for reading warps (%0d results)", where,
                     ev_busy_sum, agent.busy_pulses(), agent.busy_results));
  endtask

  // ---------------------------------------------------------------------------
  // Traffic and run control

  // keep the traversal queue topped up while feeding is set
  always @(posedge core_clk) begin
    if (feeding && agent.trv_queue.size() < 32)
      agent.push_warps(8, feed_groups, feed_mask_pct, feed_gap_max, feed_gap_pct);
  end

  task automatic reset_slice(int low_cycles, int cfg_delay);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cycles(low_cycles);
    rst_n = 1'b1;
    if (cfg_delay > 0)
      cycles(cfg_delay);
    cfg_valid = 1'b1;
  endtask

  task automatic peers_up();
    agent.dsp_peer_reset = 1'b0;
    agent.res_peer_reset = 1'b0;
    agent.wb_peer_reset = 1'b0;
  endtask

  task automatic start();
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    peers_up();
    cycles(4);
    agent.started = 1'b1;
    reset_slice(8, 0);
  endtask

  // wait until every record is dispatched and every warp written back
  task automatic drain(string where, int limit = 6000);
    int waited;
    waited = 0;
    while (!agent.idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!agent.idle())
      fail($sformatf("%s: not drained after %0d cycles; %s", where, limit, agent.state()));
    cycles(20);
    check_events(where);
  endtask

  task automatic wait_links(int limit = 400);
    int waited;
    waited = 0;
    while (!(dsp_up && res_up && wb_up && dsp_peer_up && res_peer_up && wb_peer_up) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail("links did not come up");
  endtask

  function automatic int measure_rate(int unsigned in0, int unsigned out0, int span);
    int unsigned taken, sent;
    taken = agent.rec_in_life - in0;
    sent = agent.rec_out_life - out0;
    return int'(((taken < sent) ? taken : sent) * 1000 / span);
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int unsigned in0, out0;
    int rate;
    start();
    wait_links();
    agent.check_wb_order = 1'b1;
    feeding = 1'b1;
    cycles(1200);
    in0 = agent.rec_in_life;
    out0 = agent.rec_out_life;
    cycles(2000);
    rate = measure_rate(in0, out0, 2000);
    feeding = 1'b0;
    drain("workload");
    $display("FIGURE records_per_kcycle %0d", rate);
    $display("FIGURE group_runs_random %0.3f", agent.runs_per_group_sum / agent.runs_windows);
    $display("FIGURE cycles %0d", now);
  endtask

  task automatic send_and_wait(int warp_a, int warp_b, output int late_a, output int late_b);
    int before_a, before_b, waited;
    before_a = agent.wb_round[warp_a];
    before_b = (warp_b >= 0) ? agent.wb_round[warp_b] : 0;
    waited = 0;
    while ((agent.wb_round[warp_a] == before_a || (warp_b >= 0 && agent.wb_round[warp_b] == before_b)) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200)
      fail("restore latency: warp not written back");
    late_a = agent.wb_done_cycle[warp_a] - agent.wb_expect_pin[warp_a];
    late_b = (warp_b >= 0) ? agent.wb_done_cycle[warp_b] - agent.wb_expect_pin[warp_b] : 0;
  endtask

  task automatic run_latency();
    int lone, second, late_a, late_b;
    int pairs[4][2];
    start();
    wait_links();
    agent.res_policy = 2;
    agent.check_wb_order = 1'b1;
    cycles(40);
    lone = 0;
    second = 0;

    // lone warps, beats back to back and spread out
    foreach (pairs[i]) begin
      int warp;
      warp = (i * 11 + 2) % 32;
      if (i % 2 == 0) begin
        agent.push_warp_results(warp);
      end else begin
        logic [79:0] thread;
        logic [511:0] data;
        for (int m = 0; m < 4; m++) begin
          for (int l = 0; l < 8; l++) begin
            thread[10 * l +: 10] = 10'(warp * 32 + 8 * m + l);
            data[64 * l +: 64] = {$urandom, $urandom};
          end
          agent.push_result(8'hff, thread, data);
          cycles(m == 3 ? 0 : 7);
        end
      end
      send_and_wait(warp, -1, late_a, late_b);
      $display("lone warp %0d: last beat %0d cycles after its last result", warp, late_a);
      if (late_a > lone) lone = late_a;
      if (late_a != 8) fail($sformatf("lone warp %0d left %0d cycles after its last result, expected 8", warp, late_a));
      cycles(30);
    end

    // a lone warp whose last 8 results come one a beat, back to back on full credits after a
    // pause, with the idle lanes naming the valid lane's bank in the first of them
    agent.push_lone_primed(21, 22, 23, 1'b0);
    cycles(40);
    agent.push_lone_primed(21, 22, 23, 1'b1);
    send_and_wait(21, -1, late_a, late_b);
    $display("lone warp 21 ending in single results: last beat %0d cycles after its last result", late_a);
    if (late_a > lone) lone = late_a;
    if (late_a != 8)
      fail($sformatf("lone warp 21 ending in single results left %0d cycles after its last result, expected 8", late_a));
    cycles(30);

    // two warps completed by one beat, without bank conflicts
    pairs[0] = '{3, 7};
    pairs[1] = '{7, 3};
    pairs[2] = '{0, 31};
    pairs[3] = '{30, 1};
    foreach (pairs[i]) begin
      int a, b, lead, trail, late_lead, late_trail;
      logic [79:0] thread;
      logic [511:0] data;
      a = pairs[i][0];
      b = pairs[i][1];
      for (int m = 0; m < 3; m++) begin
        for (int l = 0; l < 8; l++) begin
          thread[10 * l +: 10] = 10'(a * 32 + 8 * m + l);
          data[64 * l +: 64] = {$urandom, $urandom};
        end
        agent.push_result(8'hff, thread, data);
        for (int l = 0; l < 8; l++) begin
          thread[10 * l +: 10] = 10'(b * 32 + 8 * m + l);
          data[64 * l +: 64] = {$urandom, $urandom};
        end
        agent.push_result(8'hff, thread, data);
      end
      for (int l = 0; l < 8; l++) begin
        thread[10 * l +: 10] = (l < 4) ? 10'(a * 32 + 24 + l) : 10'(b * 32 + 24 + l);
        data[64 * l +: 64] = {$urandom, $urandom};
      end
      agent.push_result(8'hff, thread, data);
      cycles(40);
      for (int l = 0; l < 8; l++) begin
        thread[10 * l +: 10] = (l < 4) ? 10'(a * 32 + 28 + l) : 10'(b * 32 + 20 + l);
        data[64 * l +: 64] = {$urandom, $urandom};
      end
      agent.push_result(8'hff, thread, data);
      // the one nearer after the last warp read goes first
      lead = (agent.turn(a) < agent.turn(b)) ? a : b;
      trail = (lead == a) ? b : a;
      send_and_wait(a, b, late_a, late_b);
      late_lead = (lead == a) ? late_a : late_b;
      late_trail = (lead == a) ? late_b : late_a;
      $display("warps %0d then %0d on one beat: %0d and %0d cycles", lead, trail, late_lead, late_trail);
      if (agent.wb_done_cycle[lead] > agent.wb_done_cycle[trail])
        fail($sformatf("warp %0d written back after warp %0d", lead, trail));
      if (late_trail != 12)
        fail($sformatf("second of two warps left %0d cycles after the beat, expected 12", late_trail));
      if (late_lead > lone) lone = late_lead;
      if (late_trail > second) second = late_trail;
      cycles(30);
    end
    drain("latency");
    $display("FIGURE restore_latency_lone_cycles %0d", lone);
    $display("FIGURE restore_latency_cycles %0d", (lone > second) ? lone : second);
  endtask

  task automatic run_directed();
    int worst;
    int split_runs;
    string names[3];
    names = '{"groups 5 and 9 by half", "group l on lane l", "group (l+b) mod 8"};
    start();
    wait_links();
    worst = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        logic [15:0] offset;
        int runs, groups;
        offset = pass ? 16'hfff0 : 16'h0;
        agent.window_log_hgid.delete();
        agent.window_log_on = 1'b1;
        agent.push_pattern_window(pattern, offset);
        drain(names[pattern]);
        agent.window_log_on = 1'b0;
        if (agent.window_log_hgid.size() != 64)
          fail($sformatf("%s: %0d records dispatched", names[pattern], agent.window_log_hgid.size()));
        runs = 0;
        for (int i = 0; i < agent.window_log_hgid.size(); i++) begin
          logic [15:0] hgid, want;
          hgid = agent.window_log_hgid[i] - offset;
          if (i == 0 || agent.window_log_hgid[i] != agent.window_log_hgid[i - 1])
            runs++;
          case (pattern)
            0: want = (i < 32) ? 16'd5 : 16'd9;
            1: want = 16'(i / 8);
            default: want = 16'(i % 8);
          endcase
          if (hgid != want)
            fail($sformatf("%s: record %0d of group %0d, the schedule gives %0d", names[pattern], i, hgid, want));
        end
        groups = (pattern == 0) ? 2 : 8;
        $display("%s: %0d runs of %0d groups", names[pattern], runs, groups);
        if (pattern < 2 && runs / groups > worst)
          worst = runs / groups;
        if (pattern == 2)
          split_runs = runs / groups;
      end
    end
    $display("FIGURE group_runs %0d", worst);
    $display("FIGURE group_runs_diagonal %0d", split_runs);
  endtask

  task automatic run_flush();
    int values[7];
    values = '{1, 0, 2, 3, 7, 64, 150};
    start();
    wait_links();
    foreach (values[i]) begin
      int f;
      f = values[i];
      cfg_flush_cycles = 16'(f);
      agent.flush_cycles = f;
      cycles(4);
      agent.push_warps(6, 20, 55, 0, 0);
      agent.shape_gaps(f);
      drain($sformatf("flush %0d", f), 8000);
    end
    // full windows then a lone partial beat at the end of a batch
    cfg_flush_cycles = 16'd40;
    agent.flush_cycles = 40;
    cycles(4);
    agent.push_warps(5, 6, 100, 0, 0);
    drain("end of batch");
    $display("FIGURE windows_closed %0d", agent.windows_closed);
  endtask

  task automatic run_credits();
    int unsigned in0, out0;
    int rate;
    start();
    wait_links();
    feeding = 1'b1;
    cycles(800);
    in0 = agent.rec_in_life;
    out0 = agent.rec_out_life;
    cycles(1200);
    rate = measure_rate(in0, out0, 1200);
    $display("FIGURE records_per_kcycle_min_credits %0d", rate);

    // fewer credits and a slow sub-core
    for (int phase = 0; phase < 6; phase++) begin
      int limit;
      limit = $urandom_range(8, 1);
      agent.dsp_limit = $urandom_range(8, 1);
      agent.dsp_drain_pct = $urandom_range(90, 30);
      agent.wb_limit = $urandom_range(8, 4);
      agent.wb_drain_pct = $urandom_range(90, 30);
      agent.res_hold_pct = $urandom_range(40, 0);
      if (limit > agent.res_limit_high)
        agent.res_limit_high = limit;
      cfg_res_credits = 4'(limit);
      $display("credits: dispatch %0d, writeback %0d, results %0d", agent.dsp_limit, agent.wb_limit, limit);
      cycles(500);
      if (agent.dut_res_given <= limit)
        agent.res_limit_high = limit;
    end

    // the most credits that a receiver may give
    agent.dsp_limit = 15;
    agent.wb_limit = 15;
    agent.dsp_drain_pct = 100;
    agent.wb_drain_pct = 100;
    agent.res_hold_pct = 0;
    // a limit above the 9-beat result buffer counts as 9
    cfg_res_credits = 4'd15;
    agent.res_limit_high = 9;
    cycles(600);
    feeding = 1'b0;
    drain("credits", 10000);
  endtask

  task automatic run_errors();
    logic [79:0]  thread;
    logic [511:0] data;
    int           extra0, busy0, accepted, stream;
    start();
    wait_links();
    agent.res_policy = 2;

    // earlier values in the store for every warp used
    for (int w = 0; w < 12; w++)
      agent.push_warp_results(w);
    drain("first round");

    // writeback held: two warps take 8 of the 9 credits, the third waits
    agent.wb_pause = 1'b1;
    agent.push_warp_results(0);
    agent.push_warp_results(1);
    agent.push_warp_results(2);
    cycles(60);

    // 33rd result in a beat of its own
    agent.push_warp_results(5);
    cycles(20);
    agent.push_one_result(5 * 32 + 7);
    cycles(20);
    if (ev_extra_sum != 1)
      fail($sformatf("33rd result: ev_err_extra pulsed %0d times", ev_extra_sum));

    // 33rd result in the beat that carries the 32nd
    for (int m = 0; m < 3; m++) begin
      for (int l = 0; l < 8; l++) begin
        thread[10 * l +: 10] = 10'(6 * 32 + 8 * m + l);
        data[64 * l +: 64] = {$urandom, $urandom};
      end
      agent.push_result(8'hff, thread, data);
    end
    for (int l = 0; l < 8; l++) begin
      thread[10 * l +: 10] = 10'(6 * 32 + 24 + l % 4);
      data[64 * l +: 64] = {$urandom, $urandom};
    end
    agent.push_result(8'h0f, thread, data);
    for (int l = 0; l < 8; l++) begin
      thread[10 * l +: 10] = (l < 4) ? 10'(6 * 32 + 28 + l) : 10'(6 * 32 + l - 4);
      data[64 * l +: 64] = {$urandom, $urandom};
    end
    agent.push_result(8'hff, thread, data);
    cycles(30);
    if (ev_extra_sum != 2)
      fail($sformatf("33rd results in the 32nd's beat: ev_err_extra pulsed %0d times in all, expected 2", ev_extra_sum));

    // a repeated thread: lane 9 twice and lane 10 never, so lane 10 keeps the earlier value
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 8; l++) begin
        thread[10 * l +: 10] = (8 * m + l == 10) ? 10'(7 * 32 + 9) : 10'(7 * 32 + 8 * m + l);
        data[64 * l +: 64] = {$urandom, $urandom};
      end
      agent.push_result(8'hff, thread, data);
    end
    cycles(30);
    agent.wb_pause = 1'b0;
    drain("33rd results");

    // results during readout: the warp waits for credits, then a stream of results
    // for it spans its readout
    agent.wb_pause = 1'b1;
    agent.push_warp_results(8);
    agent.push_warp_results(9);
    cycles(60);
    agent.push_warp_results(4);
    cycles(30);
    extra0 = ev_extra_sum;
    busy0 = ev_busy_sum;
    stream = 30;
    for (int i = 0; i < stream; i++)
      agent.push_one_result(4 * 32 + i);
    cycles(12);
    agent.wb_pause = 1'b0;
    cycles(80);
    accepted = agent.warp_count[4];
    $display("results during readout: %0d extra, %0d busy, %0d of %0d taken for the next round", ev_extra_sum - extra0,
             ev_busy_sum - busy0, accepted, stream);
    if (ev_extra_sum - extra0 == 0)
      fail("results during readout: no result was dropped as a 33rd");
    if (ev_busy_sum - busy0 == 0)
      fail("results during readout: no result was dropped during readout");
    if (accepted == 0)
      fail("results during readout: no result counted for the next round");
    // the next round holds the last lanes of the stream; the others complete it
    for (int i = 0; i < stream - accepted; i++)
      agent.push_one_result(4 * 32 + i);
    agent.push_one_result(4 * 32 + 30);
    agent.push_one_result(4 * 32 + 31);
    drain("results during readout");

    // a warp read out at once, with one more result for it in each of the 8 cycles after
    // its completing beat: 33rd in the first two, busy in the next three, then the next round
    extra0 = ev_extra_sum;
    busy0 = ev_busy_sum;
    agent.push_warp_results(10);
    for (int i = 0; i < 8; i++)
      agent.push_one_result(10 * 32 + i);
    cycles(60);
    $display("warp read out at once: first beat %0d cycles after the completing beat, %0d extra, %0d busy, %0d taken",
             agent.wb_first_at[10] - agent.wb_expect_pin[10], ev_extra_sum - extra0, ev_busy_sum - busy0, agent.warp_count[10]);
    if (agent.wb_first_at[10] - agent.wb_expect_pin[10] != 5)
      fail($sformatf("warp read out at once: first writeback beat %0d cycles after the completing beat, expected 5",
                     agent.wb_first_at[10] - agent.wb_expect_pin[10]));
    if (ev_extra_sum - extra0 != 2 || ev_busy_sum - busy0 != 3 || agent.warp_count[10] != 3)
      fail($sformatf("warp read out at once: %0d extra, %0d busy and %0d taken of the 8 results after it, expected 2, 3 and 3",
                     ev_extra_sum - extra0, ev_busy_sum - busy0, agent.warp_count[10]));
    for (int i = 0; i < 32; i++)
      if (i < 5 || i > 7)
        agent.push_one_result(10 * 32 + i);
    drain("warp read out at once");

    // every warp counted up to 32 across beats that start at each offset within a beat, so
    // that each lane meets counts of every residue; odd warps carry 33rd results behind the
    // 32nd in their last beat, which is one ERR_EXTRA pulse each
    extra0 = ev_extra_sum;
    for (int w = 0; w < 32; w++)
      agent.push_warp_steps(w, 1 + w % 7, (w % 2) ? 1 + w % 7 : 0);
    drain("counts across beats");
    if (ev_extra_sum - extra0 != 16)
      fail($sformatf("counts across beats: ev_err_extra pulsed %0d times, expected 16", ev_extra_sum - extra0));
  endtask

  task automatic run_conflict();
    logic [79:0]  thread;
    logic [511:0] data;
    start();
    wait_links();
    agent.res_policy = 2;
    for (int w = 0; w < 16; w++)
      agent.push_warp_results(w);
    drain("first round");

    // warp 2 lacks thread 64 (bank 0)
    for (int m = 0; m < 4; m++) begin
      for (int l = 0; l < 8; l++) begin
        thread[10 * l +: 10] = 10'(2 * 32 + 8 * m + l);
        data[64 * l +: 64] = {$urandom, $urandom};
      end
      agent.push_result((m == 0) ? 8'hfe : 8'hff, thread, data);
    end
    // six beats that all write bank 0, for warps 4 to 15
    for (int k = 0; k < 6; k++) begin
      for (int l = 0; l < 8; l++) begin
        int slot;
        slot = 8 * k + l;
        thread[10 * l +: 10] = 10'((4 + slot / 4) * 32 + 8 * (slot % 4));
        data[64 * l +: 64] = {$urandom, $urandom};
      end
      agent.push_result(8'hff, thread, data);
    end
    // the completing result of warp 2, behind them in bank 0
    agent.push_one_result(2 * 32);
    cycles(100);
    // the rest of warps 4 to 15, in random order with conflicts
    begin
      int rest[$];
      for (int w = 4; w < 16; w++)
        for (int l = 0; l < 32; l++)
          if (l % 8 != 0)
            rest.push_back(w * 32 + l);
      rest.shuffle();
      while (rest.size() > 0) begin
        logic [7:0] valid;
        valid = '0;
        for (int l = 0; l < 8 && rest.size() > 0; l++) begin
          valid[l] = 1'b1;
          thread[10 * l +: 10] = 10'(rest.pop_front());
          data[64 * l +: 64] = {$urandom, $urandom};
        end
        agent.push_result(valid, thread, data);
      end
    end
    drain("stuck behind conflicts");

    // traffic with results in random order
    agent.sync_rounds();
    agent.res_policy = 1;
    feeding = 1'b1;
    cycles(2500);
    feeding = 1'b0;
    drain("random result order", 10000);
  endtask

  task automatic run_reset();
    int lengths[4];
    int delays[4];
    // the top holds the slice's reset for 3 cycles or more
    lengths = '{3, 6, 20, 4};
    delays = '{0, 0, 12, 40};
    start();
    wait_links();
    feed_groups = 9;
    foreach (lengths[i]) begin
      feeding = 1'b1;
      cycles(300 + 37 * i);
      feeding = 1'b0;
      agent.trv_queue.delete();
      rst_n = 1'b0;
      cfg_valid = 1'b0;
      cycles(lengths[i]);
      agent.push_warps(40, 9, 100, 0, 0);
      rst_n = 1'b1;
      if (delays[i] > 0)
        cycles(delays[i]);
      cfg_valid = 1'b1;
      // the traversal queue is full, so a beat goes in the first cycle that ready allows
      begin
        int waited;
        waited = 0;
        while (!trv_ready && waited < 50) begin
          cycles(1);
          waited++;
        end
        if (!trv_ready)
          fail("trv_ready did not rise after reset");
        $display("reset %0d: %0d cycles low, ready %0d cycles after cfg_valid", i, lengths[i], waited);
      end
    end
    drain("reset", 8000);

    // a reset clears every warp's count: each warp holds some results, then a reset, then
    // every warp is sent whole and must be written back without a drop
    agent.res_policy = 2;
    for (int w = 0; w < 32; w++)
      agent.push_first_results(w, 1 + (w * 13) % 31);
    cycles(120);
    if (!agent.idle())
      fail($sformatf("bench: results before the reset still queued; %s", agent.state()));
    reset_slice(3, 0);
    wait_links();
    for (int w = 0; w < 32; w++)
      agent.push_warp_results(w);
    drain("counts after a reset");
    if (ev_extra_sum + ev_busy_sum != 0)
      fail($sformatf("counts after a reset: %0d results dropped", ev_extra_sum + ev_busy_sum));
  endtask

  task automatic run_links();
    agent.fwd_delay = 5;
    agent.back_delay = 6;
    start();
    wait_links();
    feed_mask_pct = 80;
    feed_gap_max = 3;
    feed_gap_pct = 20;
    feeding = 1'b1;
    cycles(400);
    agent.dsp_peer_reset = 1'b1;
    cycles(20);
    agent.dsp_peer_reset = 1'b0;
    cycles(300);
    agent.res_peer_reset = 1'b1;
    cycles(15);
    agent.res_peer_reset = 1'b0;
    cycles(300);
    agent.wb_peer_reset = 1'b1;
    cycles(25);
    agent.wb_peer_reset = 1'b0;
    cycles(300);
    agent.dsp_peer_reset = 1'b1;
    agent.res_peer_reset = 1'b1;
    agent.wb_peer_reset = 1'b1;
    cycles(3);
    peers_up();
    cycles(300);
    feeding = 1'b0;
    drain("links", 8000);
    agent.cut_readout(17, 2);
    drain("a cut readout");
    for (int w = 0; w < 32; w++) begin
      agent.cut_readout(w, 3);
      drain($sformatf("warp %0d cut at its last beat", w));
    end
    $display("links: %0d dispatch and %0d writeback beats arrived while down, %0d readouts cut and %0d of those warps sent whole later",
             agent.dsp_discarded, agent.wb_discarded, agent.wb_cut, agent.wb_cut_whole);
    if (agent.wb_cut == 0)
      fail("links: no readout was cut by the writeback link going down");
  endtask

  task automatic run_enable();
    start();
    wait_links();
    agent.trv_extra_random = 1'b0;
    feeding = 1'b1;
    for (int i = 0; i < 6; i++) begin
      cycles(150 + 13 * i);
      cfg_enable = 1'b0;
      cycles(i * 20 + 3);
      cfg_enable = 1'b1;
    end
    // no room: a slow sub-core fills the store and the key buffer
    agent.dsp_drain_pct = 20;
    agent.dsp_limit = 3;
    cycles(800);
    agent.dsp_drain_pct = 100;
    agent.dsp_limit = 9;
    cycles(200);
    feeding = 1'b0;
    drain("enable", 8000);
    // idle and enabled: ready high
    if (!trv_ready)
      fail("trv_ready low on an idle, enabled slice");
  endtask

  // Readout fairness, without bank conflicts. Warps first to 31 are full, or become full on a
  // beat that the caller has just queued, while warps 0 to 5 send round after round behind it
  // at full rate, each round once the one before it has been written back. Every warp from
  // first on must be read within limit cycles, and no full warp may wait through more than 31
  // readouts of other warps.
  task automatic fair_rounds(int first, int limit, string what);
    int    rounds[32];
    int    queued[6];
    int    waited, readouts;
    bit    done;
    string text;
    for (int w = 0; w < 32; w++)
      rounds[w] = agent.wb_round[w];
    readouts = int'(agent.wb_readouts);
    agent.wb_waited_most = 0;
    for (int w = 0; w < 6; w++) begin
      agent.push_warp_results(w);
      queued[w] = 1;
    end
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      cycles(1);
      waited++;
      done = 1'b1;
      for (int w = 0; w < 32; w++) begin
        if (w < 6 && agent.wb_round[w] - rounds[w] == queued[w]) begin
          agent.push_warp_results(w);
          queued[w]++;
        end
        if (w >= first && agent.wb_round[w] == rounds[w])
          done = 1'b0;
      end
    end
    text = "";
    for (int w = first; w < 32; w++)
      text = {text, (agent.wb_round[w] == rounds[w]) ? " -" : $sformatf(" %0d", agent.wb_waited[w])};
    $display("%s: readouts of other warps that warps %0d to 31 waited through:%s", what, first, text);
    if (!done) begin
      fail($sformatf("%s: not every warp from %0d on was read in %0d cycles, in which %0d readouts went out", what, first,
                     limit, int'(agent.wb_readouts) - readouts));
      return;
    end
    $display("%s: every warp read in %0d cycles, %0d readouts", what, waited, int'(agent.wb_readouts) - readouts);
    drain(what);
    if (agent.wb_waited_most > 31)
      fail($sformatf("%s: a full warp waited through %0d readouts of other warps", what, agent.wb_waited_most));
    if (ev_extra_sum + ev_busy_sum != 0)
      fail($sformatf("%s: %0d results dropped", what, ev_extra_sum + ev_busy_sum));
  endtask

  task automatic run_fairness();
    int late;
    // a receiver that returns each writeback credit in the cycle after the beat reaches it
    agent.fwd_delay = 0;
    agent.back_delay = 1;
    agent.wb_limit = 15;
    agent.res_policy = 2;
    start();
    wait_links();

    // warps 24 to 31 each one result short, the missing threads in banks 0 to 7; one beat then
    // completes all eight, and warps 0 to 5 follow it at full rate
    for (int w = 24; w < 32; w++)
      agent.push_warp_but_one(w, w);
    drain("warps 24 to 31 one result short");
    agent.push_across_warps(24);
    fair_rounds(24, 600, "warps 24 to 31 full together");
    if (errors + agent.errors != 0)
      return;
    late = agent.wb_first_at[25] - agent.wb_expect_pin[25];
    if (late > 12)
      fail($sformatf("warp 25, completed with warp 24, started its readout %0d cycles after its last result", late));
    // read in turn from warp 24, each last beat 4 cycles after the one before
    for (int w = 24; w < 32; w++) begin
      late = agent.wb_done_cycle[w] - agent.wb_expect_pin[w];
      if (late != 8 + 4 * (w - 24))
        fail($sformatf("warp %0d, one of eight completed on one beat, left %0d cycles after it, expected %0d", w, late,
                       8 + 4 * (w - 24)));
    end

    // after a reset, warps 6 to 31 fill while the receiver gives no writeback credits; credits
    // return in the cycle in which warps 0 to 5 start
    agent.wb_limit = 0;
    reset_slice(3, 0);
    wait_links();
    for (int w = 6; w < 32; w++)
      agent.push_warp_results(w);
    while (agent.res_manual.size() > 0)
      cycles(1);
    cycles(30);
    agent.wb_limit = 15;
    fair_rounds(6, 600, "warps 6 to 31 full as credits return");
  endtask

  task automatic run_random();
    start();
    wait_links();
    agent.res_policy = $urandom_range(1, 0);
    feed_groups = $urandom_range(40, 1);
    feed_mask_pct = $urandom_range(100, 40);
    feed_gap_max = $urandom_range(6, 0);
    feed_gap_pct = $urandom_range(30, 0);
    cfg_flush_cycles = 16'($urandom_range(12, 2));
    agent.flush_cycles = int'(cfg_flush_cycles);
    feeding = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      agent.dsp_drain_pct = $urandom_range(100, 50);
      agent.wb_drain_pct = $urandom_range(100, 50);
      agent.res_hold_pct = $urandom_range(30, 0);
      if ($urandom_range(3, 0) == 0) begin
        cfg_enable = 1'b0;
        cycles($urandom_range(30, 1));
        cfg_enable = 1'b1;
      end
      cycles(300);
    end
    feeding = 1'b0;
    drain("random", 10000);
  endtask

  initial begin
    cycles(1);
    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "directed": run_directed();
      "flush":    run_flush();
      "credits":  run_credits();
      "errors":   run_errors();
      "conflict": run_conflict();
      "reset":    run_reset();
      "links":    run_links();
      "enable":   run_enable();
      "random":   run_random();
      "fairness": run_fairness();
      default:    fail($sformatf("no test named %s", test));
    endcase
    if (errors + agent.errors == 0 && !agent.idle())
      fail($sformatf("traffic left over; %s", agent.state()));
    $display("%0d cycles, %0d records in, %0d out, %0d warps written back", now, agent.rec_in_life, agent.rec_out_life, agent.wb_warps_life);
    if (errors + agent.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + agent.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
