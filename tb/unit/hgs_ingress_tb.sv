// Unit testbench for ingress: windows, store writes, key buffer, ready and room
`timescale 1ns/1ps
module hgs_ingress_tb;

  localparam int LANES = 8;
  localparam int REC   = 128;

  logic clk = 1'b0;
  always #0.3545 clk = ~clk;

  int errors = 0;
  int cycle  = 0;

  logic                  rst_n;
  logic [LANES-1:0]      trv_valid;
  logic [LANES*REC-1:0]  trv_rec;
  logic                  trv_ready;
  logic                  cfg_valid;
  logic                  cfg_enable;
  logic [15:0]           cfg_flush_cycles;
  logic [7:0]            wr_en;
  logic [55:0]           wr_addr;
  logic [1023:0]         wr_data;
  logic                  kb_avail;
  logic [183:0]          kb_keys;
  logic [3:0]            kb_window;
  logic                  kb_take;
  logic                  win_release;
  logic [3:0]            ev_rec_in;

  hgs_ingress dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (rst_n),
    .scan_en          (1'b0),
    .trv_valid        (trv_valid),
    .trv_rec          (trv_rec),
    .trv_ready        (trv_ready),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_flush_cycles (cfg_flush_cycles),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .kb_avail         (kb_avail),
    .kb_keys          (kb_keys),
    .kb_window        (kb_window),
    .kb_take          (kb_take),
    .win_release      (win_release),
    .ev_rec_in        (ev_rec_in)
  );

  // expected store writes, one entry a beat
  typedef struct {
    logic [7:0]    banks;
    logic [6:0]    addr;
    logic [1023:0] data;
  } write_t;

  // expected key beats of a closed window
  typedef struct {
    int            window;
    logic [183:0]  keys [8];
  } window_t;

  write_t  writes [$];
  window_t closed [$];
  int      taken  [$];
  int      release_at [$];

  // window former, at the pins
  int           open_beats;
  int           idle;
  int           window_count;
  logic [183:0] open_keys [8];

  // sender: a beat may come while ready was high in any of the last 7 cycles
  logic [6:0] ready_seen;
  int         send_percent;
  int         lane_percent;
  int         sent_records;
  int         counted_records;
  int         ready_low_cycles;
  bit         measure;

  // merge network stand-in
  int  advance_percent;
  int  phase;
  bit  taking;
  int  take_beat;
  int  release_delay;

  function automatic logic [183:0] pad_keys(int beat);
    logic [183:0] keys;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[23*lane +: 23] = {1'b1, 16'h0, 3'(beat), 3'(lane)};
    end
    return keys;
  endfunction

  task automatic close_window();
    window_t w;
    w.window = window_count % 16;
    for (int b = 0; b < 8; b++) begin
      w.keys[b] = (b < open_beats) ? open_keys[b] : pad_keys(b);
    end
    closed.push_back(w);
    window_count++;
    open_beats = 0;
    idle = 0;
  endtask

  task automatic model_reset();
    writes.delete();
    closed.delete();
    taken.delete();
    release_at.delete();
    open_beats = 0;
    idle = 0;
    window_count = 0;
    ready_seen = '0;
    phase = 0;
    taking = 0;
    take_beat = 0;
  endtask

  // one cycle of the bench, driven and checked at the falling edge
  task automatic step();
    int flush;
    @(negedge clk);
    cycle++;
    flush = (cfg_flush_cycles == 0) ? 1 : int'(cfg_flush_cycles);

    // store writes of beats two cycles ago
    if (wr_en != '0) begin
      if (writes.size() == 0) begin
        $display("ERROR cycle %0d: unexpected store write", cycle);
        errors++;
      end else begin
        write_t w;
        w = writes.pop_front();
        if (wr_en !== w.banks) begin
          $display("ERROR cycle %0d: write banks %b, expected %b", cycle, wr_en, w.banks);
          errors++;
        end
        for (int bank = 0; bank < 8; bank++) begin
          if (w.banks[bank] && ((wr_addr[7*bank +: 7] !== w.addr)
                                || (wr_data[128*bank +: 128] !== w.data[128*bank +: 128]))) begin
            $display("ERROR cycle %0d: bank %0d write %h at %h, expected %h at %h", cycle, bank,
                     wr_data[128*bank +: 128], wr_addr[7*bank +: 7], w.data[128*bank +: 128], w.addr);
            errors++;
          end
        end
      end
    end
    counted_records += int'(ev_rec_in);

    // merge stand-in: takes 8 beats of a window on advancing cycles from a window slot
    kb_take = 1'b0;
    if (rst_n && (($urandom % 100) < advance_percent)) begin
      if (phase == 0) begin
        taking = kb_avail;
      end
      if (taking) begin
        kb_take = 1'b1;
        if (closed.size() == 0) begin
          $display("ERROR cycle %0d: take with no closed window", cycle);
          errors++;
        end else if ((kb_window !== 4'(closed[0].window))
                     || (kb_keys !== closed[0].keys[take_beat])) begin
          $display("ERROR cycle %0d: window %0d beat %0d keys %h, expected window %0d keys %h",
                   cycle, kb_window, take_beat, kb_keys, closed[0].window, closed[0].keys[take_beat]);
          errors++;
        end
        take_beat++;
        if (take_beat == 8) begin
          take_beat = 0;
          taken.push_back(closed[0].window);
          release_at.push_back(cycle + release_delay);
          void'(closed.pop_front());
        end
      end
      phase = (phase + 1) % 8;
    end

    // dispatch stand-in: frees windows in order after their delay
    win_release = 1'b0;
    if ((release_at.size() != 0) && (cycle >= release_at[0])) begin
      win_release = 1'b1;
      void'(release_at.pop_front());
      void'(taken.pop_front());
    end

    // traversal sender
    ready_seen = {ready_seen[5:0], trv_ready};
    if (measure && !trv_ready) begin
      ready_low_cycles++;
    end
    trv_valid = '0;
    if (rst_n && ((ready_seen != '0) || trv_ready) && (($urandom % 100) < send_percent)) begin
      while (trv_valid == '0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          trv_valid[lane] = ($urandom % 100) < lane_percent;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      trv_rec[REC*lane +: REC] = {$urandom, $urandom, $urandom, 16'($urandom % 6), 16'($urandom)};
      if (!trv_valid[lane]) begin
        trv_rec[REC*lane +: REC] = {4{32'hdead_beef}};
      end
    end

    // window former at the pins
    if (trv_valid != '0) begin
      write_t w;
      logic [183:0] keys;
      w.banks = '0;
      w.addr  = {4'(window_count % 16), 3'(open_beats)};
      w.data  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        bank = (lane + open_beats) % 8;
        w.banks[bank] = trv_valid[lane];
        w.data[128*bank +: 128] = trv_valid[lane] ? trv_rec[REC*lane +: REC] : '0;
        keys[23*lane +: 23] = trv_valid[lane] ? {1'b0, trv_rec[REC*lane +: 16], 3'(open_beats), 3'(lane)}
                                              : {1'b1, 16'h0, 3'(open_beats), 3'(lane)};
        sent_records += int'(trv_valid[lane]);
      end
      writes.push_back(w);
      open_keys[open_beats] = keys;
      open_beats++;
      idle = 0;
      if (open_beats == 8) begin
        close_window();
      end
    end else if (open_beats != 0) begin
      idle++;
      if (idle >= flush) begin
        close_window();
      end
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  task automatic drain();
    int saved;
    saved = send_percent;
    send_percent = 0;
    advance_percent = 100;
    release_delay = 3;
    run(400);
    send_percent = saved;
    if ((closed.size() != 0) || (writes.size() != 0) || (release_at.size() != 0)) begin
      $display("ERROR: %0d windows, %0d writes, %0d releases left after drain",
               closed.size(), writes.size(), release_at.size());
      errors++;
    end
  endtask

  task automatic check_records(string name);
    if (sent_records != counted_records) begin
      $display("ERROR %s: %0d records sent, %0d counted", name, sent_records, counted_records);
      errors++;
    end
  endtask

  task automatic reset_dut(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    trv_valid = '0;
    kb_take = 1'b0;
    win_release = 1'b0;
    repeat (cycles) @(negedge clk);
    if (trv_ready !== 1'b0) begin
      $display("ERROR: ready high in reset");
      errors++;
    end
    model_reset();
    sent_records = 0;
    counted_records = 0;
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n = 1'b0;
    trv_valid = '0;
    trv_rec = '0;
    cfg_valid = 1'b0;
    cfg_enable = 1'b1;
    cfg_flush_cycles = 16'd3;
    kb_take = 1'b0;
    win_release = 1'b0;
    measure = 0;
    sent_records = 0;
    counted_records = 0;
    ready_low_cycles = 0;
    model_reset();
    reset_dut(4);

    // ready waits for the configuration copy
    send_percent = 100;
    lane_percent = 100;
    advance_percent = 100;
    release_delay = 40;
    run(20);
    if (trv_ready !== 1'b0) begin
      $display("ERROR: ready high before the configuration copy");
      errors++;
    end
    cfg_valid = 1'b1;
    run(2);
    if (trv_ready !== 1'b1) begin
      $display("ERROR: ready low after the configuration copy");
      errors++;
    end

    // full rate with a merge network that never stops
    run(100);
    measure = 1;
    run(800);
    measure = 0;
    $display("FIGURE ingress_ready_low_cycles_full_rate %0d", ready_low_cycles);
    if (ready_low_cycles != 0) begin
      $display("ERROR: ready fell %0d times at full rate", ready_low_cycles);
      errors++;
    end
    drain();
    check_records("full rate");

    // random traffic, stalls and late releases against the room rule
    for (int round = 0; round < 6; round++) begin
      cfg_flush_cycles = 16'(round % 3);
      send_percent = 30 + 14 * round;
      lane_percent = 20 + 15 * round;
      advance_percent = 25 + 15 * round;
      release_delay = 20 + 40 * (round % 3);
      run(1500);
      drain();
    end
    check_records("random");

    // full rate into a stopped merge network: ready must fall in time
    send_percent = 100;
    lane_percent = 100;
    advance_percent = 0;
    release_delay = 200;
    run(300);
    if (trv_ready !== 1'b0) begin
      $display("ERROR: ready high with the key buffer full");
      errors++;
    end
    drain();

    // single beats with one idle cycle between, so that every beat opens a window
    cfg_flush_cycles = 16'd0;
    for (int n = 0; n < 200; n++) begin
      send_percent = (n % 2 == 0) ? 100 : 0;
      lane_percent = 40;
      advance_percent = 10;
      release_delay = 300;
      step();
    end
    drain();
    check_records("single beats");

    // a shorter flush timeout while a window idles closes it at once
    cfg_flush_cycles = 16'd200;
    send_percent = 100;
    lane_percent = 50;
    advance_percent = 100;
    release_delay = 10;
    run(3);
    send_percent = 0;
    run(12);
    cfg_flush_cycles = 16'd4;
    run(2);
    if (closed.size() != 1) begin
      $display("ERROR: %0d windows closed after the timeout was shortened", closed.size());
      errors++;
    end
    run(30);
    if (kb_avail || (closed.size() != 0)) begin
      $display("ERROR: window not closed after the timeout was shortened");
      errors++;
    end
    drain();
    check_records("flush change");

    // enable clear
    cfg_enable = 1'b0;
    run(3);
    if (trv_ready !== 1'b0) begin
      $display("ERROR: ready high with enable clear");
      errors++;
    end
    cfg_enable = 1'b1;
    run(3);

    // reset in mid-traffic, then traffic from the first cycle after it
    cfg_flush_cycles = 16'd2;
    send_percent = 80;
    lane_percent = 70;
    advance_percent = 60;
    release_delay = 50;
    run(300);
    reset_dut(8);
    run(400);
    drain();
    check_records("after reset");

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
