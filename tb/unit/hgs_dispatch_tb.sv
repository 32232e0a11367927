// Unit testbench for dispatch: schedule, lane order, group starts, hold, credits and rate
`timescale 1ns/1ps
module hgs_dispatch_tb;

  localparam int LANES = 8;
  localparam int REC   = 128;

  logic clk = 1'b0;
  always #0.3545 clk = ~clk;

  int errors = 0;
  int cycle  = 0;

  logic                 rst_n;
  logic                 cfg_valid;
  logic                 in_valid;
  logic                 in_first;
  logic                 in_real;
  logic [3:0]           in_window;
  logic [183:0]         in_keys;
  logic                 hold;
  logic [7:0]           rd_en;
  logic [55:0]          rd_addr;
  logic [1023:0]        rd_data;
  logic                 win_release;
  logic [7:0]           dsp_valid;
  logic [1023:0]        dsp_rec;
  logic [7:0]           dsp_first;
  logic                 dsp_credit;
  logic                 dsp_up;
  logic                 dsp_peer_up;
  logic [3:0]           ev_rec_out;

  logic [7:0]           wr_en;
  logic [55:0]          wr_addr;
  logic [1023:0]        wr_data;

  hgs_dispatch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cfg_valid   (cfg_valid),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_real     (in_real),
    .in_window   (in_window),
    .in_keys     (in_keys),
    .hold        (hold),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .win_release (win_release),
    .dsp_valid   (dsp_valid),
    .dsp_rec     (dsp_rec),
    .dsp_first   (dsp_first),
    .dsp_credit  (dsp_credit),
    .dsp_up      (dsp_up),
    .dsp_peer_up (dsp_peer_up),
    .ev_rec_out  (ev_rec_out)
  );

  hgs_store u_store (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // a window: records by slot, sorted keys, expected beats
  typedef struct {
    int            store_window;
    bit            is_real;
    logic [127:0]  rec   [64];
    bit            valid [64];
    logic [183:0]  keys  [8];
  } window_t;

  typedef struct {
    logic [7:0]    valid;
    logic [7:0]    first;
    logic [1023:0] rec;
  } beat_t;

  window_t writing [$];
  window_t ready   [$];
  beat_t   expect_beats [$];
  int      in_store [$];
  int      next_store_window;
  int      store_used;

  // test pattern
  int pattern;
  int fill_percent;
  int groups;
  int real_percent;
  int present_percent;
  int windows_left;

  // store writer, one beat a cycle
  int write_beat;

  // merge stand-in
  bit      presenting;
  window_t current;
  int      present_beat;

  // receiver of the dispatch link
  int  credit_limit;
  int  forward_delay;
  int  back_delay;
  int  outstanding;
  int  peer_hold;
  bit  peer_up;
  bit  beat_pipe   [16];
  bit  credit_pipe [16];
  bit  up_pipe     [16];
  int  sent_records;
  int  counted_records;
  int  measured_records;
  int  measured_cycles;
  bit  measure;
  int  released;
  int  hold_cycles;

  function automatic logic [15:0] group_of(int beat, int lane);
    case (pattern)
      0: return 16'($urandom % groups);
      1: return (lane < 4) ? 16'd5 : 16'd9;
      2: return 16'(lane);
      default: return 16'(100 + ((beat + lane) % 8));
    endcase
  endfunction

  // builds a window, its sorted keys and its dispatch beats
  task automatic make_window();
    window_t w;
    int order [64];
    logic [22:0] slot_key [64];
    int count;
    int queue_len [8];
    int queue [8][8];
    int depth;
    w.is_real = 1;
    w.store_window = next_store_window;
    next_store_window = (next_store_window + 1) % 16;
    store_used++;
    count = 0;
    for (int slot = 0; slot < 64; slot++) begin
      w.valid[slot] = (($urandom % 100) < fill_percent) || (slot == 0);
      w.rec[slot] = {$urandom, $urandom, $urandom, 16'($urandom), group_of(slot / 8, slot % 8)};
    end
    // sort slots by key
    for (int slot = 0; slot < 64; slot++) begin
      order[slot] = slot;
      slot_key[slot] = {!w.valid[slot], w.valid[slot] ? w.rec[slot][15:0] : 16'h0, 6'(slot)};
    end
    for (int i = 1; i < 64; i++) begin
      for (int j = i; j > 0; j--) begin
        if (slot_key[order[j]] < slot_key[order[j-1]]) begin
          int t;
          t = order[j];
          order[j] = order[j-1];
          order[j-1] = t;
        end
      end
    end
    for (int rank = 0; rank < 64; rank++) begin
      w.keys[rank / 8][23*(rank % 8) +: 23] = slot_key[order[rank]];
    end
    // bank queues in rank order, then beats
    for (int bank = 0; bank < 8; bank++) begin
      queue_len[bank] = 0;
    end
    for (int rank = 0; rank < 64; rank++) begin
      int slot;
      int bank;
      slot = order[rank];
      if (w.valid[slot]) begin
        bank = ((slot % 8) + (slot / 8)) % 8;
        queue[bank][queue_len[bank]] = slot;
        queue_len[bank]++;
        count++;
      end
    end
    depth = 0;
    for (int bank = 0; bank < 8; bank++) begin
      if (queue_len[bank] > depth) depth = queue_len[bank];
    end
    for (int k = 0; k < depth; k++) begin
      int picked [8];
      int n;
      beat_t b;
      n = 0;
      // banks' k-th records, in ascending rank: the queues hold slots in rank order,
      // so the rank of a slot is its place in order[]
      for (int rank = 0; rank < 64; rank++) begin
        for (int bank = 0; bank < 8; bank++) begin
          if ((queue_len[bank] > k) && (queue[bank][k] == order[rank])) begin
            picked[n] = order[rank];
            n++;
          end
        end
      end
      b.valid = '0;
      b.first = '0;
      b.rec = '0;
      for (int lane = 0; lane < n; lane++) begin
        b.valid[lane] = 1'b1;
        b.rec[128*lane +: 128] = w.rec[picked[lane]];
        b.first[lane] = (lane == 0) || (w.rec[picked[lane]][15:0] != w.rec[picked[lane-1]][15:0]);
      end
      expect_beats.push_back(b);
    end
    sent_records += count;
    writing.push_back(w);
  endtask

  function automatic window_t empty_window();
    window_t w;
    w.is_real = 0;
    w.store_window = 0;
    for (int b = 0; b < 8; b++) begin
      for (int lane = 0; lane < 8; lane++) begin
        w.keys[b][23*lane +: 23] = {1'b1, 16'h0, 3'(b), 3'(lane)};
      end
    end
    return w;
  endfunction

  task automatic model_reset();
    writing.delete();
    ready.delete();
    expect_beats.delete();
    in_store.delete();
    next_store_window = 0;
    store_used = 0;
    write_beat = 0;
    presenting = 0;
    present_beat = 0;
    outstanding = 0;
    for (int i = 0; i < 16; i++) begin
      beat_pipe[i] = 0;
      credit_pipe[i] = 0;
      up_pipe[i] = 0;
    end
  endtask

  bit active;

  always @(negedge clk) begin
    if (active) begin
      work();
    end
  end

  // one cycle of the bench at the falling edge; called from one place only, so that the
  // simulator builds it once
  task automatic work();
    cycle++;

    // output beats
    if (dsp_valid != '0) begin
      if (expect_beats.size() == 0) begin
        $display("ERROR cycle %0d: unexpected beat", cycle);
        errors++;
      end else begin
        beat_t b;
        b = expect_beats.pop_front();
        if (dsp_valid !== b.valid || dsp_first !== b.first) begin
          $display("ERROR cycle %0d: valid %b first %b, expected %b %b", cycle, dsp_valid, dsp_first,
                   b.valid, b.first);
          errors++;
        end
        for (int lane = 0; lane < 8; lane++) begin
          if (b.valid[lane] && (dsp_rec[128*lane +: 128] !== b.rec[128*lane +: 128])) begin
            $display("ERROR cycle %0d: lane %0d record %h, expected %h", cycle, lane,
                     dsp_rec[128*lane +: 128], b.rec[128*lane +: 128]);
            errors++;
          end
        end
      end
    end else if (dsp_first != '0) begin
      $display("ERROR cycle %0d: first without a beat", cycle);
      errors++;
    end
    counted_records += int'(ev_rec_out);
    hold_cycles += int'(hold);
    if (measure) begin
      measured_records += int'(ev_rec_out);
      measured_cycles++;
    end

    // releases free store windows in order
    if (win_release) begin
      if (in_store.size() == 0) begin
        $display("ERROR cycle %0d: release with no window", cycle);
        errors++;
      end else begin
        void'(in_store.pop_front());
        store_used--;
        released++;
      end
    end

    // receiver: beats arrive after forward_delay, credits leave after back_delay
    for (int i = 15; i > 0; i--) begin
      beat_pipe[i] = beat_pipe[i-1];
      credit_pipe[i] = credit_pipe[i-1];
      up_pipe[i] = up_pipe[i-1];
    end
    beat_pipe[0] = dsp_valid != '0;
    up_pipe[0] = dsp_up;
    if (peer_hold > 0) begin
      peer_hold--;
      peer_up = (peer_hold == 0);
    end
    credit_pipe[0] = 0;
    if (peer_up && up_pipe[forward_delay]) begin
      if (beat_pipe[forward_delay]) begin
        outstanding--;
        if (outstanding < 0) begin
          $display("ERROR cycle %0d: beat without a credit", cycle);
          errors++;
        end
      end
      if (outstanding < credit_limit) begin
        credit_pipe[0] = 1;
        outstanding++;
      end
    end else begin
      outstanding = 0;
    end
    dsp_credit = credit_pipe[back_delay];
    dsp_peer_up = peer_up;

    // store writer
    if ((writing.size() == 0) && (windows_left > 0) && (store_used < 16)
        && (($urandom % 100) < real_percent)) begin
      make_window();
      windows_left--;
    end
    wr_en = '0;
    if (writing.size() != 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        int bank;
        int slot;
        slot = 8 * write_beat + lane;
        bank = (lane + write_beat) % 8;
        wr_en[bank] = writing[0].valid[slot];
        wr_addr[7*bank +: 7] = {4'(writing[0].store_window), 3'(write_beat)};
        wr_data[128*bank +: 128] = writing[0].rec[slot];
      end
      write_beat++;
      if (write_beat == 8) begin
        write_beat = 0;
        in_store.push_back(writing[0].store_window);
        ready.push_back(writing.pop_front());
      end
    end

    // merge stand-in: a window's beats on cycles that advance, empty windows between
    in_valid = 1'b0;
    if (!hold && rst_n && (($urandom % 100) < present_percent)) begin
      if (!presenting) begin
        presenting = 1;
        present_beat = 0;
        if (ready.size() != 0) begin
          current = ready.pop_front();
        end else begin
          current = empty_window();
        end
      end
      in_valid  = 1'b1;
      in_first  = present_beat == 0;
      in_real   = current.is_real;
      in_window = 4'(current.store_window);
      in_keys   = current.keys[present_beat];
      present_beat++;
      if (present_beat == 8) begin
        presenting = 0;
      end
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    windows_left = 0;
    present_percent = 100;
    run(600);
    if ((expect_beats.size() != 0) || (ready.size() != 0) || (writing.size() != 0)
        || (in_store.size() != 0)) begin
      $display("ERROR: %0d beats, %0d windows, %0d in store left after drain",
               expect_beats.size(), ready.size() + writing.size(), in_store.size());
      errors++;
    end
    if (sent_records != counted_records) begin
      $display("ERROR: %0d records in, %0d counted out", sent_records, counted_records);
      errors++;
    end
  endtask

  task automatic reset_dut(int cycles);
    @(posedge clk);
    active = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    wr_en = '0;
    dsp_credit = 1'b0;
    repeat (cycles) @(posedge clk);
    if ((dsp_up !== 1'b0) || (dsp_valid !== '0)) begin
      $display("ERROR: link up or beat in reset");
      errors++;
    end
    model_reset();
    sent_records = 0;
    counted_records = 0;
    rst_n = 1'b1;
    active = 1;
  endtask

  task automatic rate(string name, int limit, int forward, int back, int want);
    credit_limit = limit;
    forward_delay = forward;
    back_delay = back;
    pattern = 0;
    groups = 20;
    fill_percent = 100;
    real_percent = 100;
    present_percent = 100;
    windows_left = 60;
    run(150);
    measured_records = 0;
    measured_cycles = 0;
    measure = 1;
    run(300);
    measure = 0;
    $display("FIGURE dispatch_records_per_kcycle_%s %0d", name, 1000 * measured_records / measured_cycles);
    if (1000 * measured_records < want * measured_cycles) begin
      $display("ERROR: %s gave %0d records in %0d cycles", name, measured_records, measured_cycles);
      errors++;
    end
    drain();
  endtask

  initial begin
    rst_n = 1'b0;
    active = 0;
    cfg_valid = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_real = 1'b0;
    in_window = '0;
    in_keys = '0;
    wr_en = '0;
    wr_addr = '0;
    wr_data = '0;
    dsp_credit = 1'b0;
    dsp_peer_up = 1'b0;
    peer_up = 0;
    peer_hold = 0;
    measure = 0;
    released = 0;
    hold_cycles = 0;
    credit_limit = 9;
    forward_delay = 3;
    back_delay = 3;
    model_reset();
    reset_dut(4);
    cfg_valid = 1'b1;
    peer_hold = 5;
    run(40);
    if (dsp_up !== 1'b1) begin
      $display("ERROR: link not up");
      errors++;
    end

    // worked cases: two groups by lane half, group per lane, groups on the rotation
    credit_limit = 9;
    fill_percent = 100;
    real_percent = 100;
    present_percent = 100;
    for (int p = 1; p <= 3; p++) begin
      pattern = p;
      windows_left = 3;
      drain();
    end

    // sustained rate: 9 credits over a loop of 9 cycles, and 8 credits over 8
    rate("credits9_loop9", 9, 3, 3, 8000);
    rate("credits8_loop8", 8, 3, 2, 8000);
    rate("credits4_loop9", 4, 3, 3, 3500);
    rate("credits9_loop11", 9, 4, 4, 6500);

    // random windows, few credits, stalls and empty windows
    for (int round = 0; round < 8; round++) begin
      pattern = 0;
      groups = 1 + 7 * round;
      fill_percent = 5 + 13 * round;
      credit_limit = 1 + round;
      forward_delay = 1 + round % 4;
      back_delay = 1 + (round * 3) % 5;
      real_percent = 30 + 10 * round;
      present_percent = 20 + 10 * round;
      windows_left = 25;
      run(900);
      drain();
    end

    // the receiver resets in mid-traffic: nothing is lost at this end
    pattern = 0;
    groups = 12;
    fill_percent = 80;
    credit_limit = 9;
    forward_delay = 3;
    back_delay = 3;
    real_percent = 100;
    present_percent = 100;
    windows_left = 30;
    run(120);
    peer_up = 0;
    peer_hold = 40;
    run(200);
    drain();

    // reset in mid-traffic, then a window from the first cycle after it
    windows_left = 30;
    run(150);
    reset_dut(6);
    peer_up = 0;
    peer_hold = 3;
    windows_left = 20;
    run(100);
    drain();

    $display("FIGURE dispatch_windows_released %0d", released);
    $display("FIGURE dispatch_hold_cycles %0d", hold_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
