// Unit testbench for restore: latency, conflicts, drops, credits and link resets
`timescale 1ns/1ps
module hgs_restore_tb;

  localparam int LANES     = 8;
  localparam int WARPS     = 32;
  localparam int THREADS   = 1024;
  localparam int DELAY     = 5;
  localparam int WB_LIMIT  = 9;
  localparam int CREDIT_MAX = 15;

  logic clk = 1'b0;
  always #0.3545 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string what);
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // design under test
  logic         rst_n;
  logic         cfg_valid;
  logic [3:0]   cfg_res_credits;
  logic [7:0]   res_valid;
  logic [79:0]  res_thread;
  logic [511:0] res_data;
  logic         res_credit;
  logic         res_up;
  logic         res_peer_up;
  logic         wb_valid;
  logic [4:0]   wb_warp;
  logic [1:0]   wb_beat;
  logic [511:0] wb_data;
  logic         wb_credit;
  logic         wb_up;
  logic         wb_peer_up;
  logic         ev_wb_warp;
  logic         ev_err_extra;
  logic         ev_err_busy;

  hgs_restore dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_valid       (cfg_valid),
    .cfg_res_credits (cfg_res_credits),
    .res_valid       (res_valid),
    .res_thread      (res_thread),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .res_up          (res_up),
    .res_peer_up     (res_peer_up),
    .wb_valid        (wb_valid),
    .wb_warp         (wb_warp),
    .wb_beat         (wb_beat),
    .wb_data         (wb_data),
    .wb_credit       (wb_credit),
    .wb_up           (wb_up),
    .wb_peer_up      (wb_peer_up),
    .ev_wb_warp      (ev_wb_warp),
    .ev_err_extra    (ev_err_extra),
    .ev_err_busy     (ev_err_busy)
  );

  // result beats waiting at the sub-core
  typedef struct {
    logic [7:0]  valid;
    logic [9:0]  thread [LANES];
    logic [63:0] data [LANES];
    int          tag;
  } beat_t;

  beat_t send_queue[$];
  int    sent_cycle [int];

  // sub-core end of the result link: counts credits per the link rules
  logic       sub_up;
  logic       sub_hold;
  int         sub_count;
  int         sub_outstanding;
  int         sub_outstanding_max;
  logic [DELAY-1:0] res_credit_line;
  logic [DELAY-1:0] res_up_line;

  // writeback receiver: a buffer of WB_LIMIT beats, drained when allowed
  logic       rcv_up;
  logic       rcv_drain;
  logic       rcv_stall;
  int         rcv_given;
  int         rcv_limit;
  int         rcv_size;
  int         rcv_buffer;
  int         rcv_discarded;
  int         rcv_accepted;
  int         rcv_open_warp;
  int         rcv_open_beat;
  int         rcv_whole [WARPS];
  logic [DELAY-1:0] wb_valid_line;
  logic [4:0]       wb_warp_line [DELAY];
  logic [1:0]       wb_beat_line [DELAY];
  logic [DELAY-1:0] wb_up_line;
  logic [DELAY-1:0] wb_credit_line;
  logic [DELAY-1:0] rcv_up_line;

  // expected contents and writeback record
  logic [63:0] expected [THREADS];
  int          written_back [WARPS];
  int          wb_done_cycle [WARPS];
  int          wb_order[$];
  int          wb_base [WARPS];
  int          extra_events;
  int          busy_events;
  int          extra_cycle;
  int          busy_cycle;
  int          wb_beats_seen;
  int          wb_beats_of [WARPS];
  int          open_warp;
  int          open_beat;
  int          open_cycle;

  // model step at the falling edge: outputs of this cycle in, inputs of this cycle out
  always @(negedge clk) begin
    logic credit_seen;
    logic up_seen;
    logic sub_live;
    logic rcv_live;

    // sub-core: credits and up of the unit reach it after DELAY cycles
    credit_seen = res_credit_line[DELAY-1];
    up_seen     = res_up_line[DELAY-1];
    res_credit_line = {res_credit_line[DELAY-2:0], res_credit};
    res_up_line     = {res_up_line[DELAY-2:0], res_up};
    sub_live = sub_up && up_seen;
    if (!sub_live) begin
      sub_count = 0;
    end else if (credit_seen) begin
      sub_count++;
    end
    res_peer_up = sub_up;
    res_valid   = '0;
    if (sub_live && sub_count > 0 && !sub_hold && send_queue.size() > 0) begin
      beat_t b;
      b = send_queue.pop_front();
      res_valid = b.valid;
      for (int i = 0; i < LANES; i++) begin
        res_thread[10*i +: 10] = b.thread[i];
        res_data[64*i +: 64]   = b.data[i];
      end
      sent_cycle[b.tag] = cycle;
      sub_count--;
    end

    // given and unused credits seen from the unit's side must stay within the limit
    sub_outstanding = sub_count;
    for (int d = 0; d < DELAY; d++) sub_outstanding += int'(res_credit_line[d]);
    if (sub_outstanding > sub_outstanding_max) sub_outstanding_max = sub_outstanding;

    // writeback receiver: beats and up of the unit arrive after DELAY cycles
    rcv_live = rcv_up && wb_up_line[DELAY-1];
    if (!rcv_live) rcv_open_warp = -1;
    if (wb_valid_line[DELAY-1]) begin
      if (!rcv_live) begin
        rcv_discarded++;
      end else begin
        int warp;
        int beat;
        if (rcv_given == 0) fail("writeback beat without a credit");
        rcv_given--;
        rcv_buffer++;
        rcv_accepted++;
        // every warp that the receiver accepts must arrive whole
        warp = int'(wb_warp_line[DELAY-1]);
        beat = int'(wb_beat_line[DELAY-1]);
        if (beat == 0) begin
          if (rcv_open_warp >= 0) fail($sformatf("receiver got warp %0d cut after beat %0d", rcv_open_warp, rcv_open_beat));
          rcv_open_warp = warp;
          rcv_open_beat = 0;
        end else if (warp != rcv_open_warp || beat != rcv_open_beat + 1) begin
          fail($sformatf("receiver got beat %0d of warp %0d out of order", beat, warp));
          rcv_open_warp = -1;
        end else begin
          rcv_open_beat = beat;
        end
        if (beat == 3 && warp == rcv_open_warp) begin
          rcv_whole[warp]++;
          rcv_open_warp = -1;
        end
      end
    end
    if (rcv_buffer > rcv_size) fail("writeback receiver overfilled");
    if (rcv_drain && rcv_buffer > 0) rcv_buffer--;
    wb_valid_line = {wb_valid_line[DELAY-2:0], wb_valid};
    for (int d = DELAY - 1; d > 0; d--) begin
      wb_warp_line[d] = wb_warp_line[d-1];
      wb_beat_line[d] = wb_beat_line[d-1];
    end
    wb_warp_line[0] = wb_warp;
    wb_beat_line[0] = wb_beat;
    wb_up_line    = {wb_up_line[DELAY-2:0], wb_up};
    if (!rcv_live) begin
      rcv_given = 0;
      wb_credit_line = {wb_credit_line[DELAY-2:0], 1'b0};
    end else if (!rcv_stall && rcv_given + rcv_buffer < rcv_limit) begin
      rcv_given++;
      wb_credit_line = {wb_credit_line[DELAY-2:0], 1'b1};
    end else begin
      wb_credit_line = {wb_credit_line[DELAY-2:0], 1'b0};
    end
    rcv_up_line = {rcv_up_line[DELAY-2:0], rcv_up};
    wb_credit   = wb_credit_line[DELAY-1];
    wb_peer_up  = rcv_up_line[DELAY-1];
  end

  // wb_peer_up at the pins in the last two cycles, newest first, and wb_up in the last
  logic [1:0] peer_pins;
  logic       up_before;
  int         peer_fall_cycle;

  always @(posedge clk) begin
    peer_pins <= {peer_pins[0], wb_peer_up};
    up_before <= wb_up;
    if (peer_pins[0] && !wb_peer_up) peer_fall_cycle <= cycle;
  end

  // writeback checker on the unit's own outputs
  always @(negedge clk) begin
    if (rst_n) begin
      if (ev_wb_warp !== (wb_valid && wb_beat == 2'd3)) fail("ev_wb_warp does not mark the fourth beat");
      // the logic sees peer_up a cycle after the pins and drives a beat a cycle
      // before them, so a beat needs peer_up two cycles back and up one back
      if (wb_valid && !(peer_pins[1] && up_before))
        fail($sformatf("writeback beat %0d of warp %0d sent while the link was down", wb_beat, wb_warp));
      if (ev_err_extra) begin
        extra_events++;
        extra_cycle = cycle;
      end
      if (ev_err_busy) begin
        busy_events++;
        busy_cycle = cycle;
      end
      if (wb_valid) begin
        wb_beats_seen++;
        wb_beats_of[wb_warp]++;
        if (wb_beat == 2'd0) begin
          open_warp  = int'(wb_warp);
          open_beat  = 0;
          open_cycle = cycle;
        end else if (int'(wb_warp) != open_warp || int'(wb_beat) != open_beat + 1 || cycle != open_cycle + 1) begin
          fail($sformatf("writeback beat %0d of warp %0d out of order", wb_beat, wb_warp));
        end else begin
          open_beat  = int'(wb_beat);
          open_cycle = cycle;
        end
        for (int i = 0; i < LANES; i++) begin
          int t;
          t = 32 * int'(wb_warp) + 8 * int'(wb_beat) + i;
          if (wb_data[64*i +: 64] !== expected[t]) begin
            fail($sformatf("thread %0d read %h, expected %h", t, wb_data[64*i +: 64], expected[t]));
          end
        end
        if (wb_beat == 2'd3) begin
          written_back[wb_warp]++;
          wb_done_cycle[wb_warp] = cycle;
          wb_order.push_back(int'(wb_warp));
        end
      end
    end
  end

  // beat construction
  int next_tag = 0;

  function automatic logic [63:0] value(input int trace, input int thread);
    return {16'(trace), 16'(thread), $urandom()};
  endfunction

  // A beat of up to 8 results; lanes past the list are left empty.
  task automatic queue_beat(input int threads[$], input int trace, input bit record, output int tag);
    beat_t b;
    b.valid = '0;
    for (int i = 0; i < LANES; i++) begin
      b.thread[i] = '0;
      b.data[i]   = '0;
    end
    for (int i = 0; i < threads.size() && i < LANES; i++) begin
      if (threads[i] >= 0) begin
        b.valid[i]  = 1'b1;
        b.thread[i] = 10'(threads[i]);
        b.data[i]   = value(trace, threads[i]);
        if (record) expected[threads[i]] = b.data[i];
      end
    end
    b.tag = next_tag;
    tag = next_tag;
    next_tag++;
    send_queue.push_back(b);
  endtask

  // the 32 threads of a warp in 4 conflict-free beats
  task automatic queue_warp(input int warp, input int trace, output int last_tag);
    for (int m = 0; m < 4; m++) begin
      int threads[$];
      for (int i = 0; i < LANES; i++) threads.push_back(32 * warp + 8 * m + i);
      queue_beat(threads, trace, 1'b1, last_tag);
    end
  endtask

  // queue a beat in the middle of cycle x, so the sub-core sends it in that cycle
  task automatic send_at(input int x, input int threads[$], input int trace, input bit record, output int tag);
    while (cycle < x) begin
      @(posedge clk);
      #0.1;
    end
    if (cycle != x) fail($sformatf("send_at %0d called late", x));
    queue_beat(threads, trace, record, tag);
    @(negedge clk);
    #0.1;
    if (!sent_cycle.exists(tag) || sent_cycle[tag] != x) fail($sformatf("beat for cycle %0d not sent then", x));
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_sent(input int tag);
    int guard;
    guard = 0;
    while (!sent_cycle.exists(tag) && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (!sent_cycle.exists(tag)) fail($sformatf("beat %0d never sent", tag));
  endtask

  task automatic wait_written_back(input int warp, input int count);
    int guard;
    guard = 0;
    while (written_back[warp] < count && guard < 3000) begin
      @(negedge clk);
      guard++;
    end
    if (written_back[warp] < count) fail($sformatf("warp %0d not written back", warp));
  endtask

  task automatic wait_one_more(input int warp, input int base_count);
    wait_written_back(warp, base_count + 1);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((send_queue.size() > 0 || dut.head_valid || dut.queue_count != 0 || dut.write_en != '0
            || dut.reading || dut.complete != '0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    run(12);
  endtask

  // reset of the unit and both models; the configuration arrives later
  task automatic restart(input int credits);
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_valid = 1'b0;
    cfg_res_credits = 4'(credits);
    send_queue.delete();
    sent_cycle.delete();
    sub_count = 0;
    sub_outstanding_max = 0;
    rcv_given = 0;
    rcv_buffer = 0;
    rcv_open_warp = -1;
    for (int w = 0; w < WARPS; w++) begin
      written_back[w]  = 0;
      wb_done_cycle[w] = -1;
      wb_beats_of[w]   = 0;
      rcv_whole[w]     = 0;
    end
    wb_order.delete();
    extra_events = 0;
    busy_events  = 0;
    run(3);
    rst_n = 1'b1;
    run(5);
    cfg_valid = 1'b1;
    run(31);
    if (res_up || wb_up) fail("up rose within 32 cycles of the configuration");
    run(20);
    if (!res_up || !wb_up) fail("up did not rise after the hold");
    run(2 * DELAY + 12);
  endtask

  // scenario state
  int tag_a;
  int tag_b;
  int tag_x;
  int lat;
  int lat_two;
  int max_latency;
  int c0;

  // random workload: every warp gets 32 results in random beats, and a warp
  // starts its next trace only once the last one was written back
  task automatic random_traffic(input int traces, input int trace_base, input int density);
    int filled [WARPS];
    int done_target [WARPS];
    int started;
    int guard;
    int last_tag;
    for (int w = 0; w < WARPS; w++) begin
      filled[w]      = 0;
      done_target[w] = written_back[w];
    end
    started = 0;
    guard = 0;
    while (guard < 100000) begin
      int threads[$];
      int ready[$];
      int open_count;
      guard++;
      open_count = 0;
      for (int w = 0; w < WARPS; w++) if (filled[w] > 0) open_count++;
      if (started >= traces && open_count == 0) break;
      for (int w = 0; w < WARPS; w++) begin
        if (filled[w] > 0) ready.push_back(w);
        else if (started < traces && written_back[w] >= done_target[w]) ready.push_back(w);
      end
      if (ready.size() == 0 || send_queue.size() > 4) begin
        @(negedge clk);
        continue;
      end
      for (int i = 0; i < LANES; i++) begin
        int pick;
        int w;
        if (ready.size() == 0 || $urandom_range(99) >= density) begin
          threads.push_back(-1);
          continue;
        end
        pick = $urandom_range(ready.size() - 1);
        w = ready[pick];
        if (filled[w] == 0) started++;
        threads.push_back(32 * w + (filled[w] * 13 + w) % 32);
        filled[w]++;
        if (filled[w] == 32) begin
          ready.delete(pick);
          filled[w] = 0;
          done_target[w] = written_back[w] + 1;
        end else if (filled[w] == 1 && started >= traces) begin
          // no new traces past the count; drop the warps not yet opened
          for (int k = ready.size() - 1; k >= 0; k--) if (filled[ready[k]] == 0) ready.delete(k);
        end
      end
      queue_beat(threads, trace_base + started, 1'b1, last_tag);
    end
    wait_idle();
    for (int w = 0; w < WARPS; w++) begin
      if (written_back[w] < done_target[w]) fail($sformatf("random traffic: warp %0d not written back", w));
    end
  endtask

  // The writeback receiver goes down so that the unit's logic sees the link
  // down in cycle t+1+cut, where t = x+3 picks the warp completed in cycle x,
  // so that beats 0 to cut-1 leave and the rest are in the read pipeline or not
  // read yet (cut -1: the pick itself sees the link down; cut 4: the whole
  // warp leaves). One result for the warp in each of cycles x+3 to x+6 is busy
  // while the warp reads and a 33rd once it is full again. A cut warp is read
  // again whole from beat 0 once the link is back.
  task automatic cut_readout(input int warp, input int cut, input int trace);
    int base;
    int beats_base;
    int whole_base;
    int x;
    int tag;
    int busy_base;
    int extra_base;
    int busy_want;
    int extra_want;
    int beats_want;
    int threads[$];
    $display("writeback link lost at beat %0d of warp %0d", cut, warp);
    base       = written_back[warp];
    beats_base = wb_beats_of[warp];
    whole_base = rcv_whole[warp];
    for (int m = 0; m < 3; m++) begin
      threads.delete();
      for (int i = 0; i < LANES; i++) threads.push_back(32 * warp + 8 * m + i);
      queue_beat(threads, trace, 1'b1, tag);
    end
    wait_sent(tag);
    run(12);
    x = cycle + 12;
    busy_base  = busy_events;
    extra_base = extra_events;
    fork
      begin
        // peer_up at the pins follows rcv_up DELAY-1 cycles later
        while (cycle < x + 3 + cut - (DELAY - 1)) begin
          @(posedge clk);
          #0.1;
        end
        rcv_up = 1'b0;
      end
      begin
        int probe[$];
        int probe_tag;
        probe.delete();
        for (int i = 0; i < LANES; i++) probe.push_back(32 * warp + 24 + i);
        send_at(x, probe, trace, 1'b1, probe_tag);
        for (int k = 3; k <= 6; k++) begin
          probe.delete();
          probe.push_back(32 * warp + ((k == 6) ? 1 : 0));
          send_at(x + k, probe, trace + 1, (k == 6) && (cut > 3), probe_tag);
        end
      end
    join
    run(4);
    if (peer_fall_cycle != x + 3 + cut) fail($sformatf("bench: peer_up fell at cycle %0d, meant %0d", peer_fall_cycle, x + 3 + cut));
    busy_want  = (cut < 0) ? 0 : ((cut < 3) ? cut + 1 : 3);
    extra_want = 4 - busy_want - ((cut > 3) ? 1 : 0);
    if (busy_events - busy_base != busy_want || extra_events - extra_base != extra_want)
      fail($sformatf("cut at beat %0d: %0d busy and %0d 33rd, expected %0d and %0d", cut, busy_events - busy_base,
                     extra_events - extra_base, busy_want, extra_want));
    run(20);
    beats_want = (cut < 0) ? 0 : ((cut > 3) ? 4 : cut);
    if (wb_beats_of[warp] - beats_base != beats_want)
      fail($sformatf("cut at beat %0d: %0d beats left, expected %0d", cut, wb_beats_of[warp] - beats_base, beats_want));
    if (written_back[warp] != base + ((cut > 3) ? 1 : 0)) fail($sformatf("cut at beat %0d: warp counted as written back", cut));
    if (cut <= 3 && !dut.complete[warp]) fail($sformatf("cut at beat %0d: warp not held full", cut));
    if (cut <= 3) begin
      // while it waits, a result for the warp is a 33rd
      threads.delete();
      threads.push_back(32 * warp + 2);
      extra_base = extra_events;
      queue_beat(threads, trace + 3, 1'b0, tag);
      wait_sent(tag);
      run(4);
      if (extra_events != extra_base + 1) fail($sformatf("cut at beat %0d: a result for the waiting warp was taken", cut));
    end
    run(20);
    rcv_up = 1'b1;
    wait_written_back(warp, base + 1);
    if (cut <= 3 && wb_beats_of[warp] - beats_base != beats_want + 4)
      fail($sformatf("cut at beat %0d: warp not read again in 4 beats", cut));
    if (cut > 3) begin
      // the result of cycle x+6 opened the next round
      for (int m = 0; m < 4; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) if (8 * m + i != 1) threads.push_back(32 * warp + 8 * m + i);
        queue_beat(threads, trace + 2, 1'b1, tag);
      end
      wait_written_back(warp, base + 2);
    end
    wait_idle();
    if (written_back[warp] != base + ((cut > 3) ? 2 : 1)) fail($sformatf("cut at beat %0d: warp read out again", cut));
    if (rcv_whole[warp] != whole_base + 1) fail($sformatf("cut at beat %0d: receiver did not get the warp whole", cut));
  endtask

  // Two warps a < b complete on the beat of cycle x: a is picked at x+3 and b
  // at x+7. With peer_up low at the pins from x+6 the logic sees it as a's
  // fourth beat reaches the output register; from x+7, as b's first does.
  task automatic cut_pair(input int a, input int b, input int down, input int trace);
    int base_a;
    int base_b;
    int beats_a;
    int beats_b;
    int x;
    int tag;
    int threads[$];
    $display("writeback link lost at cycle x+%0d of warps %0d and %0d", down, a, b);
    base_a  = written_back[a];
    base_b  = written_back[b];
    beats_a = wb_beats_of[a];
    beats_b = wb_beats_of[b];
    for (int m = 0; m < 3; m++) begin
      threads.delete();
      for (int i = 0; i < LANES; i++) threads.push_back(32 * a + 8 * m + i);
      queue_beat(threads, trace, 1'b1, tag);
      threads.delete();
      for (int i = 0; i < LANES; i++) threads.push_back(32 * b + 8 * m + i);
      queue_beat(threads, trace, 1'b1, tag);
    end
    threads.delete();
    for (int i = 0; i < 4; i++) threads.push_back(32 * a + 24 + i);
    for (int i = 4; i < 8; i++) threads.push_back(32 * b + 24 + i);
    queue_beat(threads, trace, 1'b1, tag);
    wait_sent(tag);
    run(12);
    x = cycle + 12;
    fork
      begin
        while (cycle < x + down - (DELAY - 1)) begin
          @(posedge clk);
          #0.1;
        end
        rcv_up = 1'b0;
      end
      begin
        int last[$];
        int last_tag;
        for (int i = 0; i < 4; i++) last.push_back(32 * b + 24 + i);
        for (int i = 4; i < 8; i++) last.push_back(32 * a + 24 + i);
        send_at(x, last, trace, 1'b1, last_tag);
      end
    join
    run(30);
    if (peer_fall_cycle != x + down) fail($sformatf("bench: peer_up fell at cycle %0d, meant %0d", peer_fall_cycle, x + down));
    if (wb_beats_of[a] - beats_a != ((down > 6) ? 4 : 3) || wb_beats_of[b] != beats_b)
      fail($sformatf("pair cut at x+%0d: %0d and %0d beats left", down, wb_beats_of[a] - beats_a, wb_beats_of[b] - beats_b));
    if (!dut.complete[b] || dut.complete[a] == (down > 6)) fail($sformatf("pair cut at x+%0d: warps not held full", down));
    rcv_up = 1'b1;
    wait_written_back(a, base_a + 1);
    wait_written_back(b, base_b + 1);
    if (down == 6 && wb_done_cycle[a] > wb_done_cycle[b]) fail("pair cut: warp a read again after warp b");
    wait_idle();
    if (written_back[a] != base_a + 1 || written_back[b] != base_b + 1) fail("pair cut: a warp read out twice");
  endtask

  initial begin
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_res_credits = 4'd9;
    res_valid = '0;
    res_thread = '0;
    res_data = '0;
    res_peer_up = 1'b0;
    wb_credit = 1'b0;
    wb_peer_up = 1'b0;
    sub_up = 1'b1;
    sub_hold = 1'b0;
    rcv_up = 1'b1;
    rcv_drain = 1'b1;
    rcv_stall = 1'b0;
    rcv_limit = WB_LIMIT;
    rcv_size = WB_LIMIT;
    rcv_discarded = 0;
    rcv_open_warp = -1;
    peer_pins = '0;
    up_before = 1'b0;
    peer_fall_cycle = -1;
    rcv_accepted = 0;
    res_credit_line = '0;
    res_up_line = '0;
    wb_valid_line = '0;
    wb_up_line = '0;
    wb_credit_line = '0;
    rcv_up_line = '0;
    wb_beats_seen = 0;
    open_warp = -1;
    open_beat = 0;
    open_cycle = 0;
    max_latency = 0;
    for (int t = 0; t < THREADS; t++) expected[t] = 'x;

    // the banks start unknown: write every thread once
    restart(9);
    for (int w = 0; w < WARPS; w++) queue_warp(w, 1, tag_a);
    wait_idle();
    for (int w = 0; w < WARPS; w++) if (written_back[w] != 1) fail($sformatf("warp %0d not written back once", w));

    // lone warp, conflict-free
    $display("lone warp");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    queue_warp(5, 2, tag_a);
    wait_written_back(5, wb_base[5] + 1);
    lat = wb_done_cycle[5] - sent_cycle[tag_a];
    $display("lone warp: last beat %0d cycles after the completing result", lat);
    if (lat != 8) fail($sformatf("lone warp latency %0d, expected 8", lat));
    if (lat > max_latency) max_latency = lat;
    wait_idle();

    // full rate: 128 conflict-free beats back to back
    $display("full rate");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    begin
      int first;
      for (int w = 0; w < WARPS; w++) begin
        queue_warp(w, 20, tag_a);
        if (w == 0) first = tag_a - 3;
      end
      wait_sent(tag_a);
      c0 = cycle;
      $display("full rate: 128 result beats in %0d cycles", sent_cycle[tag_a] - sent_cycle[first] + 1);
      if (sent_cycle[tag_a] - sent_cycle[first] + 1 > 130) fail("result link does not sustain a beat a cycle with 9 credits");
      wait_idle();
      for (int w = 0; w < WARPS; w++) if (written_back[w] != wb_base[w] + 1) fail("full rate: warp not written back");
    end

    // two warps completing on one beat
    $display("two warps together");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    begin
      int threads[$];
      for (int m = 0; m < 3; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) threads.push_back(32 * 3 + 8 * m + i);
        queue_beat(threads, 3, 1'b1, tag_x);
        threads.delete();
        for (int i = 0; i < LANES; i++) threads.push_back(32 * 7 + 8 * m + i);
        queue_beat(threads, 3, 1'b1, tag_x);
      end
      threads.delete();
      for (int i = 0; i < 4; i++) threads.push_back(32 * 3 + 24 + i);
      for (int i = 4; i < 8; i++) threads.push_back(32 * 7 + 24 + i);
      queue_beat(threads, 3, 1'b1, tag_x);
      threads.delete();
      for (int i = 0; i < 4; i++) threads.push_back(32 * 7 + 24 + i);
      for (int i = 4; i < 8; i++) threads.push_back(32 * 3 + 24 + i);
      queue_beat(threads, 3, 1'b1, tag_b);
    end
    wait_written_back(7, wb_base[7] + 1);
    lat     = wb_done_cycle[3] - sent_cycle[tag_b];
    lat_two = wb_done_cycle[7] - sent_cycle[tag_b];
    $display("two warps: first %0d, second %0d cycles", lat, lat_two);
    if (lat != 8 || lat_two != 12) fail("two warps completing together: latency not 8 and 12");
    if (lat_two > max_latency) max_latency = lat_two;
    wait_idle();

    // bank conflicts: every beat on one bank
    $display("conflicts");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    begin
      int threads[$];
      for (int b = 0; b < 8; b++) begin
        threads.delete();
        for (int m = 0; m < 4; m++) threads.push_back(32 * 10 + 8 * m + b);
        for (int m = 0; m < 4; m++) threads.push_back(32 * 11 + 8 * m + b);
        queue_beat(threads, 4, 1'b1, tag_x);
      end
    end
    wait_written_back(11, wb_base[11] + 1);
    wait_written_back(10, wb_base[10] + 1);
    wait_idle();

    // 33rd result: the warp stays full while the writeback link is down
    $display("33rd result");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    rcv_up = 1'b0;
    run(2 * DELAY + 6);
    begin
      int threads[$];
      for (int m = 0; m < 3; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) threads.push_back(32 * 20 + 8 * m + i);
        queue_beat(threads, 5, 1'b1, tag_x);
      end
      threads.delete();
      for (int i = 0; i < 6; i++) threads.push_back(32 * 20 + 24 + i);
      queue_beat(threads, 5, 1'b1, tag_x);
      // lanes 0 and 1 are the 31st and 32nd, lanes 2 and 3 repeat threads and are dropped
      threads.delete();
      threads.push_back(32 * 20 + 30);
      threads.push_back(32 * 20 + 31);
      threads.push_back(32 * 20 + 5);
      threads.push_back(32 * 20 + 17);
      queue_beat(threads, 6, 1'b0, tag_x);
      expected[32 * 20 + 30] = send_queue[$].data[0];
      expected[32 * 20 + 31] = send_queue[$].data[1];
    end
    wait_sent(tag_x);
    run(4);
    if (extra_events != 1 || extra_cycle != sent_cycle[tag_x] + 2) fail("33rd result in lane order not flagged once");
    if (busy_events != 0) fail("33rd result flagged busy");
    if (dut.complete[20] != 1'b1) fail("warp 20 not complete");
    begin
      int threads[$];
      threads.push_back(32 * 20 + 9);
      queue_beat(threads, 7, 1'b0, tag_x);
    end
    wait_sent(tag_x);
    run(4);
    if (extra_events != 2) fail("lone 33rd result not flagged");
    if (written_back[20] != wb_base[20]) fail("warp 20 read out while the writeback link was down");
    rcv_up = 1'b1;
    wait_written_back(20, wb_base[20] + 1);
    wait_idle();

    // results around the readout of a lone warp: the readout starts 3 cycles
    // after the completing beat, the warp reads for the 3 cycles after that
    $display("results during readout");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    queue_warp(21, 8, tag_a);
    wait_sent(tag_a);
    c0 = sent_cycle[tag_a];
    begin
      int threads[$];
      threads.push_back(32 * 21 + 0);
      send_at(c0 + 2, threads, 9, 1'b0, tag_x);
      threads.delete();
      threads.push_back(32 * 21 + 1);
      send_at(c0 + 3, threads, 9, 1'b0, tag_x);
      threads.delete();
      threads.push_back(32 * 21 + 2);
      send_at(c0 + 4, threads, 9, 1'b0, tag_x);
      threads.delete();
      threads.push_back(32 * 21 + 3);
      send_at(c0 + 5, threads, 9, 1'b0, tag_x);
      // the first result after the fourth read starts the next trace
      threads.delete();
      threads.push_back(32 * 21 + 4);
      send_at(c0 + 6, threads, 10, 1'b1, tag_x);
    end
    run(4);
    if (extra_events != 3) fail($sformatf("result before the readout start: %0d flagged as 33rd, expected 3 in all", extra_events));
    if (busy_events != 3) fail($sformatf("results during readout: %0d flagged busy, expected 3", busy_events));
    wait_written_back(21, wb_base[21] + 1);
    begin
      int threads[$];
      for (int m = 0; m < 4; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) if (8 * m + i != 4) threads.push_back(32 * 21 + 8 * m + i);
        queue_beat(threads, 10, 1'b1, tag_x);
      end
    end
    wait_written_back(21, wb_base[21] + 2);
    if (busy_events != 3 || extra_events != 3) fail("new trace after readout flagged");
    wait_idle();

    // a repeated thread: the later result wins, and the lane left out keeps
    // the value of the earlier trace
    $display("repeated thread");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    begin
      int threads[$];
      for (int m = 0; m < 4; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) begin
          if (m == 0 && i == 1) threads.push_back(32 * 23 + 0);
          else threads.push_back(32 * 23 + 8 * m + i);
        end
        queue_beat(threads, 15, 1'b1, tag_x);
      end
    end
    wait_written_back(23, wb_base[23] + 1);
    if (expected[32 * 23 + 1][63:48] == 16'd15) fail("left-out lane was given a new value by the bench");
    wait_idle();

    // completing result stuck behind queued writes on its bank
    $display("completing result behind queued writes");
    for (int w = 0; w < WARPS; w++) wb_base[w] = written_back[w];
    begin
      int threads[$];
      for (int m = 0; m < 4; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) if (!(m == 3 && i == 3)) threads.push_back(32 * 25 + 8 * m + i);
        queue_beat(threads, 13, 1'b1, tag_x);
      end
      // 32 writes on bank 3 for warps 8 to 15
      for (int k = 0; k < 4; k++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) threads.push_back(32 * (8 + i) + 8 * k + 3);
        queue_beat(threads, 13, 1'b1, tag_x);
      end
      threads.delete();
      threads.push_back(-1);
      threads.push_back(-1);
      threads.push_back(-1);
      threads.push_back(32 * 25 + 27);
      queue_beat(threads, 13, 1'b1, tag_b);
    end
    wait_written_back(25, wb_base[25] + 1);
    lat = wb_done_cycle[25] - sent_cycle[tag_b];
    $display("warp behind queued writes: %0d cycles", lat);
    if (lat <= 32) fail("warp behind queued writes left before its last result could be written");
    wait_idle();
    for (int w = 8; w < 16; w++) begin
      int threads[$];
      for (int m = 0; m < 4; m++) begin
        threads.delete();
        for (int i = 0; i < LANES; i++) if (i != 3) threads.push_back(32 * w + 8 * m + i);
        queue_beat(threads, 14, 1'b1, tag_x);
      end
    end
    wait_idle();
    for (int w = 8; w < 16; w++) if (written_back[w] != wb_base[w] + 1) fail("warps behind the stuck result not written back");

    // random traffic at full credits
    $display("random traffic");
    c0 = cycle;
    random_traffic(96, 100, 100);
    $display("random traffic: %0d warps in %0d cycles", 96, cycle - c0);
    $display("FIGURE restore_cycles_per_warp %0d", (cycle - c0) / 96);
    if (sub_outstanding_max > 9) fail($sformatf("result link gave %0d credits against a limit of 9", sub_outstanding_max));

    // limit 3, then a value above 9
    $display("credit limit 3");
    restart(3);
    for (int w = 0; w < WARPS; w++) queue_warp(w, 200, tag_a);
    wait_idle();
    random_traffic(32, 300, 60);
    $display("limit 3: at most %0d credits outstanding", sub_outstanding_max);
    if (sub_outstanding_max > 3) fail("result link exceeded a limit of 3");
    if (sub_outstanding_max < 3) fail("result link never reached its limit of 3");
    cfg_res_credits = 4'd12;
    sub_outstanding_max = 0;
    random_traffic(32, 400, 100);
    $display("limit 12: at most %0d credits outstanding", sub_outstanding_max);
    if (sub_outstanding_max != 9) fail("a limit above 9 does not act as 9");
    cfg_res_credits = 4'd9;

    // result link: sub-core goes down in mid-traffic and loses its queue
    $display("result link down and up");
    begin
      int first_tag [8];
      for (int w = 0; w < 8; w++) begin
        queue_warp(w, 500, tag_a);
        first_tag[w] = tag_a - 3;
      end
      run(6);
      sub_up = 1'b0;
      run(2 * DELAY + 4);
      if (res_credit) fail("credit returned while the sub-core was down");
      if (dut.u_res_credit.given != 0) fail("given credits kept while the result link was down");
      // a beat at the pins while the link is down is discarded
      @(negedge clk);
      force res_valid = 8'hff;
      force res_thread = {8{10'(32 * 30 + 1)}};
      @(negedge clk);
      release res_valid;
      release res_thread;
      run(4);
      if (dut.accepted[30] != 0) fail("a beat on a link that was down was counted");
      send_queue.delete();
      run(40);
      sub_up = 1'b1;
      run(2 * DELAY + 12);
      if (sub_count == 0) fail("no fresh credits after the result link came back");
      // the beats that never left are sent again
      for (int w = 0; w < 8; w++) begin
        for (int m = 0; m < 4; m++) begin
          if (!sent_cycle.exists(first_tag[w] + m)) begin
            int threads[$];
            threads.delete();
            for (int i = 0; i < LANES; i++) threads.push_back(32 * w + 8 * m + i);
            queue_beat(threads, 501, 1'b1, tag_x);
          end
        end
      end
      wait_idle();
      for (int w = 0; w < 8; w++) if (dut.accepted[w] != 0) fail("warp count left over after the result link came back");
    end

    // writeback link: receiver down while warps are complete
    $display("writeback link down and up");
    rcv_up = 1'b0;
    run(2 * DELAY + 6);
    begin
      int base_count;
      int base [4];
      base_count = wb_beats_seen;
      for (int w = 0; w < 4; w++) begin
        base[w] = written_back[w];
        queue_warp(w, 800, tag_a);
      end
      run(60);
      if (wb_beats_seen != base_count) fail("writeback beats sent while the receiver was down");
      if (dut.complete[3:0] != 4'hf) fail("warps not held complete while the writeback link was down");
      rcv_up = 1'b1;
      for (int w = 0; w < 4; w++) wait_one_more(w, base[w]);
    end
    wait_idle();
    // receiver goes down in the middle of a readout
    for (int w = 0; w < 4; w++) queue_warp(w, 900, tag_a);
    wait_sent(tag_a);
    while (!wb_valid) @(negedge clk);
    rcv_up = 1'b0;
    run(60);
    rcv_up = 1'b1;
    run(80);
    wait_idle();
    if (dut.complete != '0) fail("warp left complete after the writeback link came back");
    if (rcv_discarded == 0) fail("no beat arrived at the receiver while it was down");
    // a receiver with 3 credits holds every warp back; at 4 the warp leaves
    rcv_up = 1'b0;
    rcv_limit = 3;
    run(2 * DELAY + 6);
    rcv_up = 1'b1;
    run(2 * DELAY + 10);
    begin
      int base_count;
      base_count = wb_beats_seen;
      queue_warp(6, 950, tag_a);
      run(60);
      if (wb_beats_seen != base_count) fail("readout started with fewer than 4 writeback credits");
      rcv_limit = 4;
      run(2 * DELAY + 20);
      if (wb_beats_seen != base_count + 4) fail("readout did not start with 4 writeback credits");
    end
    rcv_limit = WB_LIMIT;
    wait_idle();

    // receiver goes down at each beat of a readout and in its read pipeline
    for (int cut = -1; cut <= 4; cut++) cut_readout(17 + cut, cut, 1300 + 10 * cut);
    cut_pair(26, 27, 6, 1400);
    cut_pair(28, 29, 7, 1410);

    // 15 writeback credits, the most that the unit counts
    $display("15 writeback credits");
    rcv_limit = CREDIT_MAX;
    rcv_size  = CREDIT_MAX;
    run(2 * DELAY + 20);
    if (dut.wb_count != 4'(CREDIT_MAX)) fail($sformatf("unit holds %0d writeback credits of 15", dut.wb_count));
    run(40);
    if (dut.wb_count != 4'(CREDIT_MAX)) fail("writeback credit count left 15 while idle");
    random_traffic(64, 1500, 100);
    rcv_limit = WB_LIMIT;
    wait_idle();

    // unit reset in mid-traffic, then a beat in the first cycle after it
    $display("unit reset");
    for (int w = 8; w < 16; w++) queue_warp(w, 1000, tag_a);
    run(7);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    @(negedge clk);
    if (res_up || wb_up) fail("up high in reset");
    if (res_credit || wb_valid) fail("credit or beat in reset");
    @(negedge clk);
    rst_n = 1'b1;
    force res_valid = 8'hff;
    force res_thread = {8{10'(32 * 31 + 2)}};
    @(negedge clk);
    release res_valid;
    release res_thread;
    if (res_up || wb_up || res_credit || wb_valid) fail("link live in the first cycle after reset");
    run(3);
    if (dut.accepted[31] != 0) fail("a beat in the first cycle after reset was counted");
    for (int w = 0; w < WARPS; w++) begin
      if (dut.accepted[w] != 0 || dut.written[w] != 0) fail("warp counts survived the reset");
    end
    send_queue.delete();
    run(10);
    cfg_valid = 1'b1;
    run(31);
    if (res_up || wb_up) fail("up rose within 32 cycles of the configuration after reset");
    run(2 * DELAY + 30);
    for (int w = 8; w < 16; w++) queue_warp(w, 1100, tag_a);
    wait_idle();
    for (int w = 8; w < 16; w++) if (written_back[w] < 1) fail("warp not written back after the unit's reset");

    $display("FIGURE restore_latency_cycles %0d", max_latency);
    $display("writeback beats %0d, receiver discarded %0d", wb_beats_seen, rcv_discarded);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
