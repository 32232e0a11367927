// Link peers and scoreboard for the ports of one slice
`timescale 1ns/1ps

module hgs_tb_agent #(
  parameter bit TOP = 1'b0,
  parameter int SLICE = 0
) (
  input  logic          clk,
  input  logic          in_reset,

  output logic [7:0]    trv_valid,
  output logic [1023:0] trv_rec,
  input  logic          trv_ready,

  input  logic [7:0]    dsp_valid,
  input  logic [1023:0] dsp_rec,
  input  logic [7:0]    dsp_first,
  output logic          dsp_credit,
  input  logic          dsp_up,
  output logic          dsp_peer_up,

  output logic [7:0]    res_valid,
  output logic [79:0]   res_thread,
  output logic [511:0]  res_data,
  input  logic          res_credit,
  input  logic          res_up,
  output logic          res_peer_up,

  input  logic          wb_valid,
  input  logic [4:0]    wb_warp,
  input  logic [1:0]    wb_beat,
  input  logic [511:0]  wb_data,
  output logic          wb_credit,
  input  logic          wb_up,
  output logic          wb_peer_up
);

  localparam int HIST = 64;
  // The unit acts on core_rst_n two cycles after the pin and the slice on rst_n one cycle after
  // it. Transfers in the first low cycle and the lag cycles after it are lost with the rest.
  localparam int RESET_LAG = TOP ? 2 : 1;
  // a reset of the unit lasts at least 3 cycles, however short the pulse at the pin
  localparam int RESET_HOLD_MIN = TOP ? 3 : 1;
  localparam int HOLD_MIN = 32;

  typedef struct packed {
    logic [7:0]    valid;
    logic [1023:0] rec;
    int            gap;
  } trv_beat_t;

  typedef struct packed {
    logic [7:0]    valid;
    logic [1023:0] rec;
    logic [7:0]    first;
    int            window;
  } dsp_beat_t;

  typedef struct packed {
    logic [7:0]   valid;
    logic [79:0]  thread;
    logic [511:0] data;
  } res_beat_t;

  typedef struct packed {
    logic [9:0]  thread;
    logic [63:0] data;
    int          round;
  } result_t;

  // ---------------------------------------------------------------------------
  // Settings, written by the test before or between phases

  real skew_ns        = 0.15;
  int  pin_to_logic   = TOP ? 3 : 1;
  int  fwd_delay      = TOP ? 0 : 2;
  int  back_delay     = TOP ? 1 : 3;
  int  dsp_limit      = 9;
  int  dsp_drain_pct  = 100;
  int  wb_limit       = 9;
  int  wb_drain_pct   = 100;
  bit  wb_pause       = 1'b0;
  int  res_limit_high = 9;
  int  res_policy     = 0;
  int  res_hold_pct   = 0;
  int  res_lanes_max  = 8;
  int  flush_cycles   = 64;
  int  trv_extra_max  = 6;
  bit  trv_extra_random = 1'b1;
  bit  trv_junk       = 1'b1;
  bit  check_wb_order = 1'b0;
  int  flush_guard    = 0;

  // bench ends of the links, in reset while set
  bit  dsp_peer_reset = 1'b1;
  bit  res_peer_reset = 1'b1;
  bit  wb_peer_reset  = 1'b1;

  // ---------------------------------------------------------------------------
  // State

  int unsigned cycle = 0;
  int unsigned errors = 0;
  bit          started = 1'b0;

  trv_beat_t   trv_queue[$];
  int          trv_gap_left = 0;
  bit          ready_before = 1'b0;
  bit          fall_open = 1'b0;
  int          fall_beats = 0;
  int          fall_limit = 0;

  // windows
  bit          win_open = 1'b0;
  int          win_beats = 0;
  int          win_idle = 0;
  logic [127:0] win_rec[64];
  bit          win_full[64];
  int          windows_closed = 0;
  bit          trace = 1'b0;
  dsp_beat_t   dsp_expect[$];
  int          window_runs[$];
  int          window_groups[$];
  real         runs_per_group_sum = 0.0;
  int          runs_windows = 0;
  logic [15:0] window_log_hgid[$];
  int          window_log_beat[$];
  bit          window_log_on = 1'b0;

  // totals of this reset epoch
  int unsigned rec_in = 0;
  int unsigned rec_out = 0;
  int unsigned wb_warps = 0;
  int unsigned rec_in_life = 0;
  int unsigned rec_out_life = 0;
  int unsigned wb_warps_life = 0;
  int unsigned rec_in_at[$];
  int unsigned rec_out_at[$];
  int unsigned wb_warps_at[$];

  // traffic generation
  int          next_warp = 0;
  int          gen_round[32];
  int unsigned serial = 0;

  // sub-core
  result_t     res_pending[32][$];
  int          res_sent_round[32];
  int          wb_round[32];
  res_beat_t   res_queue[$];
  res_beat_t   res_manual[$];
  result_t     res_pool[$];
  int          res_have[32];
  bit          res_stale = 1'b0;

  // restore scoreboard
  logic [63:0] store_model[1024];
  bit          store_known[1024];
  int          warp_count[32];
  bit          warp_full[32];
  bit          round_has[1024];
  logic [63:0] wb_expect_data[32][32];
  bit          wb_expect_valid[32];
  int          wb_expect_pin[32];
  // results for full warps wait here until the warp's readout shows how each was taken
  result_t     held[32][$];
  int          held_beat[32][$];
  int          beat_serial = 0;
  int          wb_first_at[32];
  int unsigned extra_results = 0;
  int unsigned busy_results = 0;
  int unsigned next_round_results = 0;
  bit          extra_beat[int];
  bit          busy_beat[int];
  int          wb_cur_warp = -1;
  int unsigned wb_cut = 0;
  int unsigned wb_cut_whole = 0;
  bit          wb_was_cut[32];
  int          wb_cur_beat = 0;
  int          wb_last_cycle = 0;
  int          wb_done_cycle[32];
  int          wb_last_read = 31;
  // readouts of other warps that started while a warp was full and waiting
  int          wb_passed[32];
  int          wb_waited[32];
  int          wb_waited_most = 0;
  int unsigned wb_readouts = 0;

  // bench ends of the links
  bit          dsp_up_b = 1'b0;
  bit          res_up_b = 1'b0;
  bit          wb_up_b = 1'b0;
  int          dsp_hold = HOLD_MIN;
  int          res_hold = HOLD_MIN;
  int          wb_hold = HOLD_MIN;
  int          dsp_size = 0;
  int          wb_size = 0;
  int          dsp_given = 0;
  int          dsp_buffer = 0;
  int          wb_given = 0;
  int          wb_buffer = 0;
  int          res_count = 0;
  int unsigned dsp_discarded = 0;
  int unsigned wb_discarded = 0;

  // pin histories, indexed by cycle modulo HIST
  bit          h_dsp_up[HIST], h_dsp_peer[HIST], h_dsp_credit[HIST], h_dsp_beat[HIST];
  bit          h_wb_up[HIST], h_wb_peer[HIST], h_wb_credit[HIST], h_wb_beat[HIST];
  bit          h_res_up[HIST], h_res_peer[HIST], h_res_credit[HIST], h_res_beat[HIST];
  bit          h_rst[HIST];
  logic [7:0]  h_dsp_valid[HIST];
  logic [1023:0] h_dsp_rec[HIST];

  // bench outputs waiting for their delay, indexed by cycle modulo HIST
  bit          o_dsp_credit[HIST], o_dsp_up[HIST];
  bit          o_wb_credit[HIST], o_wb_up[HIST];
  bit          o_res_up[HIST];
  res_beat_t   o_res_beat[HIST];

  // DUT link ends as seen at the pins
  int          dut_dsp_count = 0;
  int          dut_wb_count = 0;
  int          dut_res_given = 0;
  bit          dut_dsp_up_seen = 1'b0;
  bit          dut_res_up_seen = 1'b0;
  bit          dut_wb_up_seen = 1'b0;
  int          rst_release = -1000;
  int          rst_start = -1000;
  int          lost_until = -1000;
  int          up_earliest = 0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR slice %0d cycle %0d: %s", SLICE, cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Records

  function automatic logic [127:0] make_record(logic [15:0] hgid, logic [9:0] thread, int round);
    logic [127:0] rec;
    rec[15:0]    = hgid;
    rec[25:16]   = thread;
    rec[31:26]   = 6'($urandom);
    rec[63:32]   = $urandom;
    rec[95:64]   = serial;
    rec[111:96]  = 16'(round);
    rec[127:112] = 16'($urandom);
    serial++;
    return rec;
  endfunction

  function automatic int mod(int value);
    return ((value % HIST) + HIST) % HIST;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic generation

  // Queue one beat; gap is the number of idle cycles before it
  function automatic void push_beat(logic [7:0] valid, logic [1023:0] rec, int gap);
    trv_beat_t beat;
    beat.valid = valid;
    beat.rec = rec;
    beat.gap = gap;
    trv_queue.push_back(beat);
  endfunction

  // Queue count warps. groups: number of hit groups drawn from; mask_pct: chance that a
  // lane is used in a beat (100 gives full beats); gap_max: idle cycles drawn before a beat.
  function automatic void push_warps(int count, int groups, int mask_pct, int gap_max, int gap_pct);
    logic [127:0] pool[$];
    logic [15:0]  base;
    base = 16'($urandom);
    for (int w = 0; w < count; w++) begin
      int warp;
      warp = next_warp;
      next_warp = (next_warp + 1) % 32;
      for (int lane = 0; lane < 32; lane++) begin
        logic [15:0] hgid;
        hgid = base + 16'($urandom_range(groups - 1, 0));
        pool.push_back(make_record(hgid, 10'(warp * 32 + lane), gen_round[warp]));
      end
      gen_round[warp]++;
    end
    while (pool.size() > 0) begin
      logic [7:0]    valid;
      logic [1023:0] rec;
      int            gap;
      valid = '0;
      rec = '0;
      for (int lane = 0; lane < 8 && pool.size() > 0; lane++) begin
        if ($urandom_range(99, 0) < mask_pct || (lane == 7 && valid == 0)) begin
          int pick;
          pick = $urandom_range(pool.size() - 1, 0);
          valid[lane] = 1'b1;
          rec[128 * lane +: 128] = pool[pick];
          pool.delete(pick);
        end else begin
          rec[128 * lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      gap = ($urandom_range(99, 0) < gap_pct) ? $urandom_range(gap_max, 0) : 0;
      push_beat(valid, rec, gap);
    end
  endfunction

  // Idle cycles before each queued beat, on and around the flush timeout
  function automatic void shape_gaps(int f);
    int g[4];
    int e;
    e = (f == 0) ? 1 : f;
    g = '{0, e - 1, e, e + 1};
    foreach (trv_queue[i])
      trv_queue[i].gap = g[$urandom_range(3, 0)];
  endfunction

  function automatic void cap_gaps(int most);
    foreach (trv_queue[i])
      if (trv_queue[i].gap > most)
        trv_queue[i].gap = most;
    if (trv_gap_left > most)
      trv_gap_left = most;
  endfunction

  // Two warps as one full window, hit group chosen per slot by pattern:
  // 0: group 5 on lanes 0 to 3 and group 9 on lanes 4 to 7; 1: group l on lane l;
  // 2: group (l + b) mod 8 in beat b
  function automatic void push_pattern_window(int pattern, logic [15:0] offset);
    int warps[2];
    for (int i = 0; i < 2; i++) begin
      warps[i] = next_warp;
      next_warp = (next_warp + 1) % 32;
    end
    for (int b = 0; b < 8; b++) begin
      logic [1023:0] rec;
      for (int l = 0; l < 8; l++) begin
        logic [15:0] hgid;
        int slot, warp;
        slot = 8 * b + l;
        warp = warps[slot / 32];
        case (pattern)
          0: hgid = (l < 4) ? 16'd5 : 16'd9;
          1: hgid = 16'(l);
          default: hgid = 16'((l + b) % 8);
        endcase
        rec[128 * l +: 128] = make_record(hgid + offset, 10'(warp * 32 + slot % 32), gen_round[warp]);
      end
      push_beat(8'hff, rec, 0);
    end
    gen_round[warps[0]]++;
    gen_round[warps[1]]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Window model and dispatch schedule

  function automatic void close_window();
    int order[64];
    logic [22:0] key[64];
    int slots[8][$];
    int most, groups, runs;
    logic [15:0] seen[$];
    logic [15:0] last_hgid;
    bit          any;

    if (trace) begin
      string text;
      text = "";
      for (int s = 0; s < 64; s++)
        text = {text, win_full[s] ? $sformatf(" %0d", win_rec[s][95:64]) : " -"};
      $display("TRACE slice %0d cycle %0d: window %0d closes after %0d beats:%s", SLICE, cycle, windows_closed, win_beats, text);
    end
    for (int s = 0; s < 64; s++) begin
      key[s] = {~win_full[s], (win_full[s] ? win_rec[s][15:0] : 16'h0), 6'(s)};
      order[s] = s;
    end
    for (int i = 1; i < 64; i++) begin
      int j, held;
      held = order[i];
      j = i - 1;
      while (j >= 0 && key[order[j]] > key[held]) begin
        order[j + 1] = order[j];
        j--;
      end
      order[j + 1] = held;
    end

    for (int rank = 0; rank < 64; rank++) begin
      int s;
      s = order[rank];
      if (win_full[s])
        slots[((s % 8) + (s / 8)) % 8].push_back(s);
    end
    most = 0;
    for (int bank = 0; bank < 8; bank++)
      if (slots[bank].size() > most)
        most = slots[bank].size();

    runs = 0;
    any = 1'b0;
    for (int k = 0; k < most; k++) begin
      int picked[$];
      dsp_beat_t beat;
      for (int bank = 0; bank < 8; bank++)
        if (slots[bank].size() > k)
          picked.push_back(slots[bank][k]);
      // ascending rank within the beat; rank follows key order
      for (int i = 1; i < picked.size(); i++) begin
        int j, held;
        held = picked[i];
        j = i - 1;
        while (j >= 0 && key[picked[j]] > key[held]) begin
          picked[j + 1] = picked[j];
          j--;
        end
        picked[j + 1] = held;
      end
      beat.valid = '0;
      beat.rec = '0;
      beat.first = '0;
      beat.window = windows_closed;
      for (int lane = 0; lane < picked.size(); lane++) begin
        logic [127:0] rec;
        rec = win_rec[picked[lane]];
        beat.valid[lane] = 1'b1;
        beat.rec[128 * lane +: 128] = rec;
        beat.first[lane] = (lane == 0) || (rec[15:0] != win_rec[picked[lane - 1]][15:0]);
        if (!any || rec[15:0] != last_hgid)
          runs++;
        any = 1'b1;
        last_hgid = rec[15:0];
        begin
          bit known;
          known = 1'b0;
          foreach (seen[i])
            known |= (seen[i] == rec[15:0]);
          if (!known)
            seen.push_back(rec[15:0]);
        end
      end
      dsp_expect.push_back(beat);
    end
    groups = seen.size();
    window_runs.push_back(runs);
    window_groups.push_back(groups);
    if (groups > 0) begin
      runs_per_group_sum += real'(runs) / real'(groups);
      runs_windows++;
    end
    windows_closed++;
    win_open = 1'b0;
    win_beats = 0;
    win_idle = 0;
    for (int s = 0; s < 64; s++)
      win_full[s] = 1'b0;
  endfunction

  function automatic void window_cycle(logic [7:0] valid, logic [1023:0] rec);
    if (valid != 0) begin
      if (!win_open) begin
        win_open = 1'b1;
        win_beats = 0;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (valid[lane]) begin
          win_full[8 * win_beats + lane] = 1'b1;
          win_rec[8 * win_beats + lane] = rec[128 * lane +: 128];
        end
      end
      win_beats++;
      win_idle = 0;
      if (win_beats == 8)
        close_window();
    end else if (win_open) begin
      win_idle++;
      if (flush_guard > 0 && win_idle >= flush_guard)
        fail($sformatf("bench: an open window idled %0d cycles while the flush timeout was changing", win_idle));
      if (win_idle >= ((flush_cycles == 0) ? 1 : flush_cycles))
        close_window();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Restore scoreboard

  function automatic void snapshot_warp(int warp, int pin);
    if (wb_expect_valid[warp])
      fail($sformatf("bench: warp %0d completed again before its writeback", warp));
    for (int i = 0; i < 32; i++) begin
      wb_expect_data[warp][i] = store_model[warp * 32 + i];
      if (!store_known[warp * 32 + i])
        fail($sformatf("bench: warp %0d lane %0d has no known value", warp, i));
    end
    wb_expect_valid[warp] = 1'b1;
    wb_expect_pin[warp] = pin;
    warp_full[warp] = 1'b1;
    wb_passed[warp] = 0;
  endfunction

  function automatic void accept_result(logic [9:0] thread, logic [63:0] data, int pin);
    int warp;
    warp = int'(thread[9:5]);
    store_model[thread] = data;
    store_known[thread] = 1'b1;
    round_has[thread] = 1'b1;
    warp_count[warp]++;
    if (warp_count[warp] == 32)
      snapshot_warp(warp, pin);
  endfunction

  // A result beat as it reaches the unit's pins, lanes in order
  function automatic void result_arrives(res_beat_t beat, int pin);
    for (int lane = 0; lane < 8; lane++) begin
      if (beat.valid[lane]) begin
        result_t result;
        int warp;
        result.thread = beat.thread[10 * lane +: 10];
        result.data = beat.data[64 * lane +: 64];
        result.round = pin;
        warp = int'(result.thread[9:5]);
        if (warp_full[warp]) begin
          held[warp].push_back(result);
          held_beat[warp].push_back(beat_serial);
        end else begin
          accept_result(result.thread, result.data, pin);
        end
      end
    end
    beat_serial++;
  endfunction

  // The warp's readout started at the pins in cycle first. At the slice pins a later result
  // is a 33rd up to 3 cycles before the first beat, is dropped as busy from 2 cycles before
  // the first beat up to 3 before the last, and counts for the next round after that; the
  // stations add pin_to_logic - 1 cycles each way at the top.
  function automatic void settle_held(int warp, int first);
    int lag;
    lag = 2 * (pin_to_logic - 1);
    while (held[warp].size() > 0) begin
      result_t result;
      int serial;
      result = held[warp].pop_front();
      serial = held_beat[warp].pop_front();
      if (result.round <= first - 3 - lag) begin
        extra_results++;
        extra_beat[serial] = 1'b1;
      end else if (result.round <= first - lag) begin
        busy_results++;
        busy_beat[serial] = 1'b1;
      end else begin
        next_round_results++;
        accept_result(result.thread, result.data, result.round);
      end
    end
  endfunction

  function automatic int extra_pulses();
    return extra_beat.num();
  endfunction

  function automatic int busy_pulses();
    return busy_beat.num();
  endfunction

  // ---------------------------------------------------------------------------
  // Sub-core results

  function automatic void record_dispatched(logic [127:0] rec);
    result_t result;
    int warp;
    result.thread = rec[25:16];
    result.data = {$urandom, $urandom};
    result.round = int'(rec[111:96]);
    warp = int'(result.thread[9:5]);
    res_pending[warp].push_back(result);
    if (result.round == res_sent_round[warp])
      res_have[warp]++;
  endfunction

  // Auto results follow the writebacks seen so far; call with no traffic in flight
  function automatic void sync_rounds();
    for (int w = 0; w < 32; w++) begin
      gen_round[w] = wb_round[w];
      res_sent_round[w] = wb_round[w];
      res_have[w] = 0;
    end
  endfunction

  function automatic void advance_round(int warp);
    res_sent_round[warp]++;
    res_have[warp] = 0;
    for (int i = 0; i < res_pending[warp].size(); i++)
      if (res_pending[warp][i].round == res_sent_round[warp])
        res_have[warp]++;
  endfunction

  // Move completed rounds whose previous round was written back to the send queues
  function automatic void schedule_results();
    for (int warp = 0; warp < 32; warp++) begin
      if (res_sent_round[warp] != wb_round[warp] || res_have[warp] < 32 || res_policy == 2)
        continue;
      if (res_policy == 0) begin
        result_t by_lane[32];
        bit      filled[32];
        for (int i = 0; i < 32; i++)
          filled[i] = 1'b0;
        for (int i = res_pending[warp].size() - 1; i >= 0; i--) begin
          if (res_pending[warp][i].round == res_sent_round[warp]) begin
            by_lane[res_pending[warp][i].thread[4:0]] = res_pending[warp][i];
            filled[res_pending[warp][i].thread[4:0]] = 1'b1;
            res_pending[warp].delete(i);
          end
        end
        // a lane dispatched twice in one round would leave another without a result
        for (int i = 0; i < 32; i++)
          if (!filled[i]) begin
            fail($sformatf("bench: round %0d of warp %0d has no record of lane %0d", res_sent_round[warp], warp, i));
            by_lane[i].thread = 10'(warp * 32 + i);
            by_lane[i].data = '0;
          end
        for (int m = 0; m < 4; m++) begin
          res_beat_t beat;
          beat.valid = 8'hff;
          for (int i = 0; i < 8; i++) begin
            beat.thread[10 * i +: 10] = by_lane[8 * m + i].thread;
            beat.data[64 * i +: 64] = by_lane[8 * m + i].data;
          end
          res_queue.push_back(beat);
        end
      end else begin
        for (int i = res_pending[warp].size() - 1; i >= 0; i--) begin
          if (res_pending[warp][i].round == res_sent_round[warp]) begin
            res_pool.push_back(res_pending[warp][i]);
            res_pending[warp].delete(i);
          end
        end
      end
      advance_round(warp);
    end
  endfunction

  function automatic bit next_result_beat(output res_beat_t beat);
    beat = '0;
    if (res_policy == 2) begin
      if (res_manual.size() == 0)
        return 1'b0;
      beat = res_manual.pop_front();
      return 1'b1;
    end
    if (res_policy == 0) begin
      if (res_queue.size() == 0)
        return 1'b0;
      beat = res_queue.pop_front();
      return 1'b1;
    end
    if (res_pool.size() == 0)
      return 1'b0;
    begin
      int lanes;
      lanes = $urandom_range(res_lanes_max, 1);
      for (int lane = 0; lane < 8 && lanes > 0; lane++) begin
        if (res_pool.size() > 0 && ($urandom_range(7, 0) < 5 || lane + lanes >= 8)) begin
          int pick;
          pick = $urandom_range(res_pool.size() - 1, 0);
          beat.valid[lane] = 1'b1;
          beat.thread[10 * lane +: 10] = res_pool[pick].thread;
          beat.data[64 * lane +: 64] = res_pool[pick].data;
          res_pool.delete(pick);
          lanes--;
        end
      end
    end
    return beat.valid != 0;
  endfunction

  function automatic void push_result(logic [7:0] valid, logic [79:0] thread, logic [511:0] data);
    res_beat_t beat;
    beat.valid = valid;
    beat.thread = thread;
    beat.data = data;
    res_manual.push_back(beat);
  endfunction

  // A whole warp as four beats without bank conflicts
  function automatic void push_warp_results(int warp);
    for (int m = 0; m < 4; m++) begin
      logic [79:0]  thread;
      logic [511:0] data;
      for (int i = 0; i < 8; i++) begin
        thread[10 * i +: 10] = 10'(warp * 32 + 8 * m + i);
        data[64 * i +: 64] = {$urandom, $urandom};
      end
      push_result(8'hff, thread, data);
    end
  endfunction

  function automatic void push_one_result(int thread);
    push_result(8'h01, 80'(thread), 512'({$urandom, $urandom}));
  endfunction

  // The first count results of a warp in thread order, in beats of up to 8
  function automatic void push_first_results(int warp, int count);
    for (int first = 0; first < count; first += 8) begin
      logic [7:0]   valid;
      logic [79:0]  thread;
      logic [511:0] data;
      valid = '0;
      thread = 80'({$urandom, $urandom, $urandom});
      data = {16{$urandom}};
      for (int i = 0; i < 8 && first + i < count; i++) begin
        valid[i] = 1'b1;
        thread[10 * i +: 10] = 10'(warp * 32 + first + i);
      end
      push_result(valid, thread, data);
    end
  endfunction

  // A whole warp in thread order: a first beat of lead results, then full beats, and a last
  // beat that also carries extra repeated results, the 33rd and later, on its upper lanes.
  // With extra at most lead, the beat's banks stay distinct.
  function automatic void push_warp_steps(int warp, int lead, int extra);
    int next;
    next = 0;
    while (next < 32) begin
      logic [7:0]   valid;
      logic [79:0]  thread;
      logic [511:0] data;
      int           lanes;
      lanes = (next == 0) ? lead : 8;
      valid = '0;
      thread = 80'({$urandom, $urandom, $urandom});
      data = {16{$urandom}};
      for (int i = 0; i < lanes && next < 32; i++) begin
        valid[i] = 1'b1;
        thread[10 * i +: 10] = 10'(warp * 32 + next);
        next++;
      end
      // the repeats name threads 0, 1 and so on, whose banks the last results leave free
      if (next == 32) begin
        int repeats;
        repeats = 0;
        for (int i = 0; i < 8 && repeats < extra; i++)
          if (!valid[i]) begin
            valid[i] = 1'b1;
            thread[10 * i +: 10] = 10'(warp * 32 + repeats);
            repeats++;
          end
      end
      push_result(valid, thread, data);
    end
  endfunction

  // A whole warp in four beats without bank conflicts, lane i of beat m carrying thread
  // 8m + (i + turn + m) mod 8, so that over turns 0 to 7 every lane writes every bank
  function automatic void push_warp_rotated(int warp, int turn);
    for (int m = 0; m < 4; m++) begin
      logic [79:0]  thread;
      logic [511:0] data;
      for (int i = 0; i < 8; i++) begin
        thread[10 * i +: 10] = 10'(warp * 32 + 8 * m + (i + turn + m) % 8);
        data[64 * i +: 64] = {$urandom, $urandom};
      end
      push_result(8'hff, thread, data);
    end
  endfunction

  // One result for each lane that the warp's current round has not counted; call with no
  // result of the warp in flight
  function automatic void push_rest_of_round(int warp);
    int missing;
    missing = 32 - warp_count[warp];
    for (int i = 0; i < 32 && missing > 0; i++)
      if (!round_has[warp * 32 + i]) begin
        push_one_result(warp * 32 + i);
        missing--;
      end
  endfunction

  // Twelve beats whose results all fall in bank 0 (four of each of warps 0 to 23), then the
  // rest of those warps in random order with conflicts, which fills the result buffer
  function automatic void push_bank_pileup();
    int rest[$];
    for (int k = 0; k < 12; k++) begin
      logic [79:0]  thread;
      logic [511:0] data;
      for (int l = 0; l < 8; l++) begin
        int slot;
        slot = 8 * k + l;
        thread[10 * l +: 10] = 10'((slot / 4) * 32 + 8 * (slot % 4));
      end
      data = {16{$urandom}};
      push_result(8'hff, thread, data);
    end
    for (int w = 0; w < 24; w++)
      for (int l = 0; l < 32; l++)
        if (l % 8 != 0)
          rest.push_back(w * 32 + l);
    rest.shuffle();
    while (rest.size() > 0) begin
      logic [7:0]   valid;
      logic [79:0]  thread;
      logic [511:0] data;
      valid = '0;
      thread = 80'({$urandom, $urandom, $urandom});
      data = {16{$urandom}};
      for (int l = 0; l < 8 && rest.size() > 0; l++) begin
        valid[l] = 1'b1;
        thread[10 * l +: 10] = 10'(rest.pop_front());
      end
      push_result(valid, thread, data);
    end
  endfunction

  // A warp's results in thread order in four beats, without its thread skip (0 to 31)
  function automatic void push_warp_but_one(int warp, int skip);
    for (int m = 0; m < 4; m++) begin
      logic [7:0]   valid;
      logic [79:0]  thread;
      logic [511:0] data;
      for (int i = 0; i < 8; i++) begin
        valid[i] = (8 * m + i != skip);
        thread[10 * i +: 10] = 10'(warp * 32 + 8 * m + i);
        data[64 * i +: 64] = {$urandom, $urandom};
      end
      push_result(valid, thread, data);
    end
  endfunction

  // One beat for eight warps, lane i carrying thread 24 + i of warp first + i
  function automatic void push_across_warps(int first);
    logic [79:0]  thread;
    logic [511:0] data;
    for (int i = 0; i < 8; i++) begin
      thread[10 * i +: 10] = 10'((first + i) * 32 + 24 + i);
      data[64 * i +: 64] = {$urandom, $urandom};
    end
    push_result(8'hff, thread, data);
  endfunction

  // A lone warp whose last 8 results come as single-result beats, lane n carrying thread
  // 24 + n, after every lane last carried a bank-0 thread. Lanes without valid keep their last
  // thread, as the spine stations do, so in the first of those beats every pair of lanes
  // names bank 0 and only lane 0 has a result. The first part sends results 0 to 23 of the
  // warp, then whole warps prime_a and prime_b, whose bank-0 threads go last, one a beat on
  // lanes 0 to 7; the second part, sent after a pause, sends the last 8 back to back.
  function automatic void push_lone_primed(int warp, int prime_a, int prime_b, bit second);
    logic [79:0] thread;
    thread = '0;
    if (!second) begin
      for (int m = 0; m < 3; m++) begin
        for (int i = 0; i < 8; i++)
          thread[10 * i +: 10] = 10'(warp * 32 + 8 * m + i);
        push_result(8'hff, thread, {16{$urandom}});
      end
      for (int k = 0; k < 8; k++) begin
        int prime;
        prime = (k < 4) ? prime_a : prime_b;
        for (int i = 1; i < 8; i++)
          thread[10 * i +: 10] = 10'(prime * 32 + 8 * (k % 4) + i);
        push_result(8'hfe, thread, {16{$urandom}});
      end
      for (int lane = 0; lane < 8; lane++) begin
        thread[10 * lane +: 10] = 10'(((lane < 4) ? prime_a : prime_b) * 32 + 8 * (lane % 4));
        push_result(8'(1 << lane), thread, {16{$urandom}});
      end
    end else begin
      for (int lane = 0; lane < 8; lane++)
        thread[10 * lane +: 10] = 10'(((lane < 4) ? prime_a : prime_b) * 32 + 8 * (lane % 4));
      for (int lane = 0; lane < 8; lane++) begin
        thread[10 * lane +: 10] = 10'(warp * 32 + 24 + lane);
        push_result(8'(1 << lane), thread, {16{$urandom}});
      end
    end
  endfunction

  // Result patterns ordered by a test. The agent's own process queues them one cycle later,
  // so that a pattern is compiled once for each agent instead of at every place a test
  // names it; the simulator's compile time grows much faster than the size of a process.
  typedef struct {
    string kind;
    int    warp;
    int    arg;
    int    extra;
  } order_t;

  order_t orders[$];

  function automatic void order(string kind, int warp = 0, int arg = 0, int extra = 0);
    order_t item;
    item.kind = kind;
    item.warp = warp;
    item.arg = arg;
    item.extra = extra;
    orders.push_back(item);
  endfunction

  always @(posedge clk) begin
    #(skew_ns / 2);
    while (orders.size() > 0) begin
      order_t item;
      item = orders.pop_front();
      case (item.kind)
        "warp":    push_warp_results(item.warp);
        "one":     push_one_result(item.warp * 32 + item.arg);
        "first":   push_first_results(item.warp, item.arg);
        "steps":   push_warp_steps(item.warp, item.arg, item.extra);
        "rotated": push_warp_rotated(item.warp, item.arg);
        "rest":    push_rest_of_round(item.warp);
        "primed":  push_lone_primed(item.warp, item.arg, item.extra, 1'b0);
        "last 8":  push_lone_primed(item.warp, item.arg, item.extra, 1'b1);
        "pileup":  push_bank_pileup();
        "but one": push_warp_but_one(item.warp, item.arg);
        "across":  push_across_warps(item.warp);
        default:   fail($sformatf("bench: no result pattern named %s", item.kind));
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Epochs

  // traffic made from the first cycle of a reset on belongs to the next epoch
  function automatic void start_epoch();
    for (int w = 0; w < 32; w++)
      gen_round[w] = 0;
    next_warp = 0;
  endfunction

  function automatic void clear_epoch();
    win_open = 1'b0;
    win_beats = 0;
    win_idle = 0;
    for (int s = 0; s < 64; s++)
      win_full[s] = 1'b0;
    dsp_expect.delete();
    res_queue.delete();
    res_pool.delete();
    res_manual.delete();
    extra_beat.delete();
    busy_beat.delete();
    extra_results = 0;
    busy_results = 0;
    for (int w = 0; w < 32; w++) begin
      held[w].delete();
      held_beat[w].delete();
      res_pending[w].delete();
      res_have[w] = 0;
      res_sent_round[w] = 0;
      wb_round[w] = 0;
      warp_count[w] = 0;
      warp_full[w] = 1'b0;
      wb_expect_valid[w] = 1'b0;
      wb_was_cut[w] = 1'b0;
      wb_passed[w] = 0;
    end
    for (int t = 0; t < 1024; t++) begin
      store_known[t] = 1'b0;
      round_has[t] = 1'b0;
    end
    wb_cur_warp = -1;
    wb_last_read = 31;
    rec_in = 0;
    rec_out = 0;
    wb_warps = 0;
    res_stale = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // One cycle: observe the pins of this cycle, check them, and drive the next inputs

  function automatic void step();
    int c;
    int p;
    bit rst, lost;
    c = int'(cycle);
    p = pin_to_logic;
    rst = in_reset;

    // Outputs of the slice in this cycle. Before the first reset has acted they are
    // the registers' start values, which a gate-level run draws at random, so the
    // peers see nothing from those cycles.
    h_dsp_up[mod(c)] = started && (dsp_up === 1'b1);
    h_dsp_beat[mod(c)] = started && (dsp_valid != 0) && !$isunknown(dsp_valid);
    h_dsp_valid[mod(c)] = dsp_valid;
    h_dsp_rec[mod(c)] = dsp_rec;
    h_wb_up[mod(c)] = started && (wb_up === 1'b1);
    h_wb_beat[mod(c)] = started && (wb_valid === 1'b1);
    h_res_up[mod(c)] = started && (res_up === 1'b1);
    h_res_credit[mod(c)] = started && (res_credit === 1'b1);

    if (started)
      check_outputs(c, p);

    // The unit runs on until it acts on the reset, and everything inside it is lost then.
    // The test may queue a new batch during the reset.
    if (rst && !h_rst[mod(c - 1)]) begin
      rst_start = c;
      start_epoch();
    end
    if (c == rst_start + RESET_LAG)
      clear_epoch();
    if (rst)
      rst_release = c;
    h_rst[mod(c)] = rst;
    lost = rst;
    for (int k = 1; k <= RESET_LAG; k++)
      lost |= h_rst[mod(c - k)];
    if (lost)
      lost_until = c;

    dispatch_peer(c);
    result_peer(c);
    writeback_peer(c);
    traversal(c, lost, rst);

    // inputs of the slice in this cycle
    h_dsp_peer[mod(c)] = dsp_peer_up;
    h_dsp_credit[mod(c)] = dsp_credit;
    h_wb_peer[mod(c)] = wb_peer_up;
    h_wb_credit[mod(c)] = wb_credit;
    h_res_peer[mod(c)] = res_peer_up;
    h_res_beat[mod(c)] = (res_valid != 0);

    if (TOP) begin
      rec_in_at.push_back(rec_in);
      rec_out_at.push_back(rec_out);
      wb_warps_at.push_back(wb_warps);
    end
    cycle++;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of the slice's outputs in this cycle

  function automatic bit unit_in_reset(int c);
    int acted;
    acted = c - 1 - RESET_LAG;
    return h_rst[mod(acted)] || (acted >= rst_start && acted < rst_start + RESET_HOLD_MIN);
  endfunction

  function automatic void check_outputs(int c, int p);
    bit link, credit;
    bit in_rst;
    in_rst = unit_in_reset(c);

    // idle in reset, and up low for 32 cycles after it
    if (in_rst) begin
      up_earliest = c + 33;
      if (trv_ready !== 1'b0) fail("trv_ready high in reset");
      if (dsp_valid !== 8'h00) fail("dsp_valid in reset");
      if (wb_valid !== 1'b0) fail("wb_valid in reset");
      if (res_credit !== 1'b0) fail("res_credit in reset");
      if (dsp_up !== 1'b0 || res_up !== 1'b0 || wb_up !== 1'b0) fail("an up output is high in reset");
    end else begin
      if ($isunknown({trv_ready, dsp_valid, wb_valid, res_credit, dsp_up, res_up, wb_up}))
        fail("a control output is unknown");
    end

    // up outputs: low for 32 cycles after reset, and falling only at reset
    if (!in_rst) begin
      if ((dsp_up || res_up || wb_up) && c < up_earliest)
        fail($sformatf("an up output rose %0d cycles before the end of its hold", up_earliest - c));
      if (dut_dsp_up_seen && !dsp_up) fail("dsp_up fell outside reset");
      if (dut_res_up_seen && !res_up) fail("res_up fell outside reset");
      if (dut_wb_up_seen && !wb_up) fail("wb_up fell outside reset");
    end
    dut_dsp_up_seen = dsp_up && !in_rst;
    dut_res_up_seen = res_up && !in_rst;
    dut_wb_up_seen = wb_up && !in_rst;

    // dispatch sender: the logic sees peer_up and credits p cycles after the pins and
    // drives its beat p cycles before them
    link = dsp_up && h_dsp_peer[mod(c - 2 * p)];
    if (!link)
      dut_dsp_count = 0;
    else
      dut_dsp_count += h_dsp_credit[mod(c - 2 * p)];
    if (dsp_valid != 0) begin
      if (!link)
        fail("dispatch beat while the link is down at the sender");
      else if (dut_dsp_count == 0)
        fail("dispatch beat without a credit");
      else
        dut_dsp_count--;
      check_dispatch(c);
    end

    // writeback sender
    link = wb_up && h_wb_peer[mod(c - 2 * p)];
    if (!link)
      dut_wb_count = 0;
    else
      dut_wb_count += h_wb_credit[mod(c - 2 * p)];
    if (trace && (wb_valid || h_wb_peer[mod(c)] != h_wb_peer[mod(c - 1)] || h_wb_credit[mod(c - 2 * p)]))
      $display("TRACE slice %0d cycle %0d: writeback beat %b warp %0d.%0d, up %b, peer_up at pins %b, seen %b, credit seen %b, count %0d",
               SLICE, c, wb_valid, wb_warp, wb_beat, wb_up, h_wb_peer[mod(c - 1)], h_wb_peer[mod(c - 2 * p)],
               h_wb_credit[mod(c - 2 * p)], dut_wb_count);
    if (wb_valid) begin
      if (!link)
        fail("writeback beat while the link is down at the sender");
      else if (dut_wb_count == 0)
        fail("writeback beat without a credit");
      else if (wb_beat == 0 && dut_wb_count < 4)
        fail($sformatf("writeback of warp %0d started with %0d credits", wb_warp, dut_wb_count));
      if (link && dut_wb_count > 0)
        dut_wb_count--;
      check_writeback(c);
    end else if (wb_cur_warp >= 0 && c == wb_last_cycle + 1) begin
      if (link)
        fail($sformatf("writeback of warp %0d stopped after beat %0d", wb_cur_warp, wb_cur_beat));
      else
        cut_warp(wb_cur_warp);
    end

    // result receiver
    link = res_up && h_res_peer[mod(c - 2 * p)];
    credit = res_credit;
    if (!link) begin
      dut_res_given = 0;
      if (credit)
        fail("result credit while the link is down at the receiver");
    end else begin
      if (h_res_beat[mod(c - 2 * p)] && dut_res_given > 0)
        dut_res_given--;
      if (credit) begin
        dut_res_given++;
        if (dut_res_given > res_limit_high)
          fail($sformatf("%0d result credits outstanding against a limit of %0d", dut_res_given, res_limit_high));
      end
    end
  endfunction

  function automatic void check_dispatch(int c);
    dsp_beat_t want;
    if (dsp_expect.size() == 0) begin
      fail($sformatf("dispatch beat %02h that no accepted record explains", dsp_valid));
      return;
    end
    want = dsp_expect.pop_front();
    if (trace) begin
      string text;
      text = "";
      for (int lane = 0; lane < 8; lane++)
        text = {text, dsp_valid[lane] ? $sformatf(" %0d/%0d", dsp_rec[128 * lane + 64 +: 32], want.rec[128 * lane + 64 +: 32]) : " -"};
      $display("TRACE slice %0d cycle %0d: dispatch window %0d, seen/expected serials:%s", SLICE, cycle, want.window, text);
    end
    if (dsp_valid !== want.valid)
      fail($sformatf("dispatch window %0d: dsp_valid %02h, expected %02h", want.window, dsp_valid, want.valid));
    for (int lane = 0; lane < 8; lane++) begin
      if (want.valid[lane]) begin
        if (dsp_rec[128 * lane +: 128] !== want.rec[128 * lane +: 128])
          fail($sformatf("dispatch window %0d lane %0d: record %032h, expected %032h (group %0d)", want.window, lane,
                         dsp_rec[128 * lane +: 128], want.rec[128 * lane +: 128], want.rec[128 * lane +: 16]));
        if (dsp_first[lane] !== want.first[lane])
          fail($sformatf("dispatch window %0d lane %0d: dsp_first %b, expected %b", want.window, lane,
                         dsp_first[lane], want.first[lane]));
        if (window_log_on) begin
          window_log_hgid.push_back(dsp_rec[128 * lane +: 16]);
          window_log_beat.push_back(want.window);
        end
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (dsp_valid[lane]) begin
        rec_out++;
        rec_out_life++;
      end else if (dsp_first[lane] !== 1'b0) begin
        fail($sformatf("dispatch window %0d lane %0d: dsp_first %b on a lane without valid", want.window, lane, dsp_first[lane]));
      end
    end
  endfunction

  function automatic void check_writeback(int c);
    int warp, beat;
    warp = int'(wb_warp);
    beat = int'(wb_beat);
    if (beat == 0) begin
      if (wb_cur_warp >= 0)
        fail($sformatf("writeback of warp %0d starts inside warp %0d", warp, wb_cur_warp));
      if (!wb_expect_valid[warp]) begin
        fail($sformatf("writeback of warp %0d, which has not received 32 results", warp));
        wb_cur_warp = -1;
        return;
      end
      if (check_wb_order)
        for (int other = 0; other < 32; other++)
          if (other != warp && wb_expect_valid[other] && wb_expect_pin[other] <= wb_expect_pin[warp] && turn(other) < turn(warp))
            fail($sformatf("writeback of warp %0d ahead of warp %0d, complete since cycle %0d, after warp %0d was read", warp, other,
                           wb_expect_pin[other], wb_last_read));
      wb_cur_warp = warp;
      wb_cur_beat = 0;
      wb_first_at[warp] = c;
      wb_waited[warp] = wb_passed[warp];
      if (wb_passed[warp] > wb_waited_most)
        wb_waited_most = wb_passed[warp];
      for (int other = 0; other < 32; other++)
        if (other != warp && wb_expect_valid[other])
          wb_passed[other]++;
      wb_readouts++;
    end else begin
      if (wb_cur_warp < 0) begin
        fail($sformatf("writeback beat %0d of warp %0d without beat 0", beat, warp));
        return;
      end
      if (warp != wb_cur_warp || beat != wb_cur_beat + 1)
        fail($sformatf("writeback warp %0d beat %0d, expected warp %0d beat %0d", warp, beat, wb_cur_warp, wb_cur_beat + 1));
      if (c != wb_last_cycle + 1)
        fail($sformatf("writeback beat %0d of warp %0d not in the cycle after beat %0d", beat, warp, beat - 1));
      wb_cur_beat = beat;
    end
    wb_last_cycle = c;
    for (int i = 0; i < 8; i++)
      if (wb_data[64 * i +: 64] !== wb_expect_data[wb_cur_warp][8 * beat + i])
        fail($sformatf("writeback warp %0d beat %0d lane %0d: %016h, expected %016h", wb_cur_warp, beat, i,
                       wb_data[64 * i +: 64], wb_expect_data[wb_cur_warp][8 * beat + i]));
    if (beat == 3)
      finish_warp(wb_cur_warp, c);
  endfunction

  // place of a warp in the readout order, counting up from the warp after the last one read
  function automatic int turn(int warp);
    return (warp - wb_last_read + 31) % 32;
  endfunction

  function automatic void finish_warp(int done, int c);
    wb_last_read = done;
    wb_expect_valid[done] = 1'b0;
    warp_full[done] = 1'b0;
    warp_count[done] = 0;
    for (int i = 0; i < 32; i++)
      round_has[done * 32 + i] = 1'b0;
    settle_held(done, wb_first_at[done]);
    wb_round[done]++;
    wb_done_cycle[done] = c;
    wb_warps++;
    wb_warps_life++;
    if (wb_was_cut[done])
      wb_cut_whole++;
    wb_was_cut[done] = 1'b0;
    wb_cur_warp = -1;
  endfunction

  // The writeback link went down during a readout. The warp is full again with its results
  // in the store, and must later be read whole from beat 0.
  function automatic void cut_warp(int warp);
    int lag;
    lag = 2 * (pin_to_logic - 1);
    // a drop near the cut has no stated cycle, so the bench sends no result for a full warp here
    for (int i = 0; i < held[warp].size(); i++)
      if (held[warp][i].round > wb_first_at[warp] - 3 - lag)
        fail($sformatf("bench: a result for warp %0d reached the pins during a readout that the link cut", warp));
    if (trace)
      $display("TRACE slice %0d cycle %0d: writeback of warp %0d cut after beat %0d", SLICE, cycle, warp, wb_cur_beat);
    wb_cut++;
    wb_was_cut[warp] = 1'b1;
    wb_cur_warp = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench ends of the links

  function automatic void bench_up(input bit in_rst, inout bit up, inout int hold);
    if (in_rst) begin
      up = 1'b0;
      hold = HOLD_MIN + $urandom_range(8, 0);
    end else if (hold > 0) begin
      up = 1'b0;
      hold--;
    end else begin
      up = 1'b1;
    end
  endfunction

  // sub-core buffer on dispatch
  function automatic void dispatch_peer(int c);
    bit link, beat, credit;
    int f;
    f = fwd_delay;
    bench_up(dsp_peer_reset, dsp_up_b, dsp_hold);
    if (dsp_limit > dsp_size)
      dsp_size = dsp_limit;
    link = dsp_up_b && h_dsp_up[mod(c - f)];
    beat = h_dsp_beat[mod(c - f)];
    if (beat && c - f > lost_until) begin
      for (int lane = 0; lane < 8; lane++)
        if (h_dsp_valid[mod(c - f)][lane])
          record_dispatched(h_dsp_rec[mod(c - f)][128 * lane +: 128]);
    end
    if (!link) begin
      dsp_given = 0;
      if (beat) dsp_discarded++;
    end else if (beat) begin
      if (dsp_given == 0)
        fail("dispatch beat reached the sub-core without a credit");
      else
        dsp_given--;
      dsp_buffer++;
      if (dsp_buffer > dsp_size)
        fail("dispatch buffer overfilled");
    end
    if (dsp_buffer > 0 && $urandom_range(99, 0) < dsp_drain_pct)
      dsp_buffer--;
    credit = link && (dsp_given + dsp_buffer < dsp_limit);
    if (credit)
      dsp_given++;
    o_dsp_credit[mod(c)] = credit;
    o_dsp_up[mod(c)] = dsp_up_b;
    dsp_credit = o_dsp_credit[mod(c - back_delay)];
    dsp_peer_up = o_dsp_up[mod(c - back_delay)];
  endfunction

  // writeback receiver
  function automatic void writeback_peer(int c);
    bit link, beat, credit;
    int f;
    f = fwd_delay;
    bench_up(wb_peer_reset, wb_up_b, wb_hold);
    if (wb_limit > wb_size)
      wb_size = wb_limit;
    link = wb_up_b && h_wb_up[mod(c - f)];
    beat = h_wb_beat[mod(c - f)];
    if (!link) begin
      wb_given = 0;
      if (beat) wb_discarded++;
    end else if (beat) begin
      if (wb_given == 0)
        fail("writeback beat reached the receiver without a credit");
      else
        wb_given--;
      wb_buffer++;
      if (wb_buffer > wb_size)
        fail("writeback buffer overfilled");
    end
    if (wb_buffer > 0 && !wb_pause && $urandom_range(99, 0) < wb_drain_pct)
      wb_buffer--;
    credit = link && (wb_given + wb_buffer < wb_limit);
    if (credit)
      wb_given++;
    o_wb_credit[mod(c)] = credit;
    o_wb_up[mod(c)] = wb_up_b;
    wb_credit = o_wb_credit[mod(c - back_delay)];
    wb_peer_up = o_wb_up[mod(c - back_delay)];
  endfunction

  // result sender
  function automatic void result_peer(int c);
    bit link;
    int f;
    res_beat_t beat;
    f = fwd_delay;
    bench_up(res_peer_reset, res_up_b, res_hold);
    if (!h_res_up[mod(c - f)])
      res_stale = 1'b0;
    link = res_up_b && h_res_up[mod(c - f)];
    if (!link) begin
      res_count = 0;
    end else begin
      res_count += h_res_credit[mod(c - f)];
      if (res_count > res_limit_high)
        fail($sformatf("result sender holds %0d credits against a limit of %0d", res_count, res_limit_high));
    end
    schedule_results();
    beat = '0;
    if (link && res_count > 0 && !res_stale && $urandom_range(99, 0) >= res_hold_pct) begin
      if (next_result_beat(beat)) begin
        res_count--;
        result_arrives(beat, c + back_delay);
      end
    end
    o_res_beat[mod(c)] = beat;
    o_res_up[mod(c)] = res_up_b;
    beat = o_res_beat[mod(c - back_delay)];
    res_valid = beat.valid;
    res_thread = beat.thread;
    res_data = beat.data;
    res_peer_up = o_res_up[mod(c - back_delay)];
  endfunction

  // traversal sender: the slice pins take every valid lane, and the sender keeps to at
  // most trv_extra_max beats after ready falls; the top pins take a lane with ready.
  // rst marks the cycles whose transfers are lost to a reset, pin_rst those with the pin low.
  function automatic void traversal(int c, bit rst, bit pin_rst);
    logic [7:0]    valid;
    logic [1023:0] rec;
    bit            send, taken, ready;
    valid = '0;
    rec = trv_rec;
    send = 1'b0;
    ready = trv_ready && !rst && started;

    if (!ready_before && ready) begin
      fall_open = 1'b0;
    end
    if (ready_before && !ready && !rst) begin
      fall_open = 1'b1;
      fall_beats = 0;
      fall_limit = trv_extra_random ? $urandom_range(trv_extra_max, 0) : trv_extra_max;
    end
    if (rst)
      fall_open = 1'b0;
    ready_before = ready;

    if (trv_gap_left > 0) begin
      trv_gap_left--;
    end else if (trv_queue.size() > 0 && !rst) begin
      if (TOP)
        send = ready;
      else
        send = ready || (fall_open && fall_beats < fall_limit);
    end

    if (send) begin
      trv_beat_t head;
      head = trv_queue.pop_front();
      valid = head.valid;
      rec = head.rec;
      if (trv_queue.size() > 0)
        trv_gap_left = trv_queue[0].gap;
      if (!ready)
        fall_beats++;
    end else if (trv_junk && (TOP ? (rst || !ready) : (pin_rst && (trv_ready === 1'b1 || unit_in_reset(c)))) &&
                 $urandom_range(3, 0) == 0) begin
      valid = 8'($urandom);
      rec = {32{$urandom}};
      if (TOP && !rst && trv_queue.size() > 0 && $urandom_range(1, 0) == 0) begin
        valid = trv_queue[0].valid;
        rec = trv_queue[0].rec;
      end
    end
    trv_valid = valid;
    trv_rec = rec;

    taken = send && !rst;
    if (trace && (send || rst))
      $display("TRACE slice %0d cycle %0d: traversal %02h %s, first serial %0d, ready %b", SLICE, c, valid,
               taken ? "taken" : "in reset", rec[95:64], trv_ready);
    if (taken) begin
      for (int lane = 0; lane < 8; lane++)
        if (valid[lane]) begin
          rec_in++;
          rec_in_life++;
        end
    end
    if (!rst)
      window_cycle(taken ? valid : 8'h00, rec);
  endfunction

  // A lone warp whose readout the writeback link cuts: the receiver drops its up so that the
  // sender sees it fall at beat cut_beat (1 to 3) of the warp. Beat b of a lone warp leaves
  // the slice 5 + b cycles after the completing result beat reaches it, 4 more at the top pins.
  task automatic cut_readout(int warp, int cut_beat);
    int target, waited, cuts;
    cuts = wb_cut;
    res_policy = 2;
    order("warp", warp);
    waited = 0;
    while (!wb_expect_valid[warp] && waited < 200) begin
      @(posedge clk);
      #(skew_ns / 2);
      waited++;
    end
    target = wb_expect_pin[warp] + (TOP ? 9 : 5) + cut_beat - back_delay - 2 * pin_to_logic;
    while (int'(cycle) < target) begin
      @(posedge clk);
      #(skew_ns / 2);
    end
    if (int'(cycle) != target)
      fail($sformatf("bench: the writeback link of warp %0d went down %0d cycles late", warp, int'(cycle) - target));
    wb_peer_reset = 1'b1;
    repeat (20) @(posedge clk);
    #(skew_ns / 2);
    wb_peer_reset = 1'b0;
    if (wb_cut != cuts + 1)
      fail($sformatf("the writeback link going down at beat %0d of warp %0d cut no readout", cut_beat, warp));
  endtask

  // ---------------------------------------------------------------------------
  // Status for the test

  function automatic bit idle();
    bit busy;
    busy = trv_queue.size() > 0 || orders.size() > 0 || win_open || dsp_expect.size() > 0 || res_queue.size() > 0 ||
           res_pool.size() > 0 || res_manual.size() > 0 || wb_cur_warp >= 0;
    for (int w = 0; w < 32; w++)
      busy |= wb_expect_valid[w] || res_pending[w].size() > 0 || held[w].size() > 0;
    return !busy;
  endfunction

  function automatic bit sent_all();
    return trv_queue.size() == 0 && !win_open && dsp_expect.size() == 0;
  endfunction

  function automatic string state();
    int pend, full;
    pend = 0;
    full = 0;
    for (int w = 0; w < 32; w++) begin
      pend += res_pending[w].size();
      full += wb_expect_valid[w];
    end
    return $sformatf("slice %0d: %0d beats to send, window open %0d, %0d dispatch beats due, %0d results held, %0d result beats queued, %0d warps due for writeback, ready %b",
                     SLICE, trv_queue.size(), win_open, dsp_expect.size(), pend, res_queue.size() + res_manual.size() + res_pool.size(),
                     full, trv_ready);
  endfunction

  initial begin
    for (int w = 0; w < 32; w++) begin
      gen_round[w] = 0;
      res_sent_round[w] = 0;
      wb_round[w] = 0;
      warp_count[w] = 0;
      warp_full[w] = 1'b0;
      wb_expect_valid[w] = 1'b0;
      wb_expect_pin[w] = 0;
      wb_done_cycle[w] = 0;
      wb_first_at[w] = 0;
      wb_was_cut[w] = 1'b0;
      wb_passed[w] = 0;
      wb_waited[w] = 0;
      res_have[w] = 0;
    end
    for (int t = 0; t < 1024; t++) begin
      store_known[t] = 1'b0;
      store_model[t] = '0;
      round_has[t] = 1'b0;
    end
    for (int s = 0; s < 64; s++) begin
      win_full[s] = 1'b0;
      win_rec[s] = '0;
    end
    for (int i = 0; i < HIST; i++) begin
      h_dsp_up[i] = 0; h_dsp_peer[i] = 0; h_dsp_credit[i] = 0; h_dsp_beat[i] = 0;
      h_wb_up[i] = 0; h_wb_peer[i] = 0; h_wb_credit[i] = 0; h_wb_beat[i] = 0;
      h_res_up[i] = 0; h_res_peer[i] = 0; h_res_credit[i] = 0; h_res_beat[i] = 0;
      h_rst[i] = 1;
      h_dsp_valid[i] = '0; h_dsp_rec[i] = '0;
      o_dsp_credit[i] = 0; o_dsp_up[i] = 0; o_wb_credit[i] = 0; o_wb_up[i] = 0;
      o_res_up[i] = 0; o_res_beat[i] = '0;
    end
    trv_valid = '0;
    trv_rec = '0;
    dsp_credit = 1'b0;
    dsp_peer_up = 1'b0;
    res_valid = '0;
    res_thread = '0;
    res_data = '0;
    res_peer_up = 1'b0;
    wb_credit = 1'b0;
    wb_peer_up = 1'b0;
    forever begin
      @(posedge clk);
      #(skew_ns);
      step();
    end
  end

endmodule
