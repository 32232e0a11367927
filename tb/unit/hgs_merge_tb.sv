// Unit testbench of the merge network against a cycle model of its advance rule
module hgs_merge_tb;
  import hgs_pkg::*;

  // advances from taking beat 0 to out_first, and the 709 ps clock
  localparam int LATENCY      = 33;
  localparam int LOW_TIME     = 355;
  localparam int HIGH_TIME    = 354;
  localparam int KEYS_WIDTH   = MERGE_WIDTH * KEY_WIDTH;
  localparam int MAX_CYCLES   = 200000;

  typedef logic [KEY_WIDTH-1:0] key_t;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    kb_avail = 1'b0;
  logic [KEYS_WIDTH-1:0]   kb_keys = '0;
  logic [WINDOW_WIDTH-1:0] kb_window = '0;
  logic                    hold = 1'b0;
  logic                    kb_take;
  logic                    out_valid;
  logic                    out_first;
  logic                    out_real;
  logic [WINDOW_WIDTH-1:0] out_window;
  logic [KEYS_WIDTH-1:0]   out_keys;

  hgs_merge dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .kb_avail   (kb_avail),
    .kb_keys    (kb_keys),
    .kb_window  (kb_window),
    .kb_take    (kb_take),
    .hold       (hold),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_real   (out_real),
    .out_window (out_window),
    .out_keys   (out_keys)
  );

  always begin
    #LOW_TIME clk = 1'b1;
    #HIGH_TIME clk = 1'b0;
  end

  // key buffer: closed windows, 64 keys each
  key_t                    ready_keys   [$];
  logic [WINDOW_WIDTH-1:0] ready_window [$];
  int                      head_beat;

  // cycle model
  int                      phase;
  logic                    taking;
  int                      advances;
  int                      real_pending;
  logic                    slot_real    [$];
  logic [WINDOW_WIDTH-1:0] slot_window  [$];
  key_t                    slot_keys    [$];

  // stimulus settings
  int                      hold_percent;
  logic                    avail_noise;

  // results
  int                      cycle;
  int                      windows_in;
  int                      windows_out;
  int                      empty_out;
  int                      beats_checked;
  int                      take_count;
  int                      first_take;
  int                      last_take;
  int                      real_beats;
  int                      first_real_beat;
  int                      last_real_beat;
  int                      lone_take;
  int                      lone_latency;
  logic [WINDOW_WIDTH-1:0] next_window_id;

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $fatal(1, "merge network mismatch");
  endtask

  function automatic key_t make_key(input logic empty, input int hgid, input int slot);
    return {empty, HGID_WIDTH'(hgid), SLOT_WIDTH'(slot)};
  endfunction

  // window sources
  task automatic close_window(input key_t keys [WINDOW_SLOTS]);
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      ready_keys.push_back(keys[slot]);
    end
    ready_window.push_back(next_window_id);
    next_window_id = next_window_id + 1'b1;
  endtask

  task automatic random_window(input int empty_percent, input int hgid_range);
    key_t keys [WINDOW_SLOTS];
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if ($urandom_range(99) < empty_percent) begin
        keys[slot] = make_key(1'b1, ($urandom_range(3) == 0) ? $urandom_range(65535) : 0, slot);
      end else begin
        keys[slot] = make_key(1'b0, $urandom_range(hgid_range - 1), slot);
      end
    end
    close_window(keys);
  endtask

  task automatic flushed_window(input int beats);
    key_t keys [WINDOW_SLOTS];
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (slot < beats * MERGE_WIDTH) begin
        keys[slot] = make_key(1'b0, $urandom_range(40), slot);
      end else begin
        keys[slot] = make_key(1'b1, 0, slot);
      end
    end
    close_window(keys);
  endtask

  task automatic pattern_window(input int pattern);
    key_t keys [WINDOW_SLOTS];
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      int lane = slot % MERGE_WIDTH;
      case (pattern)
        0: keys[slot] = make_key(1'b0, slot, slot);
        1: keys[slot] = make_key(1'b0, WINDOW_SLOTS - 1 - slot, slot);
        2: keys[slot] = make_key(1'b0, 'h1234, slot);
        3: keys[slot] = make_key(1'b0, (lane < 4) ? 5 : 9, slot);
        4: keys[slot] = make_key(1'b0, lane, slot);
        5: keys[slot] = make_key(slot % 2 == 0, 'hffff, slot);
        6: keys[slot] = make_key(1'b0, 1 << (slot % HGID_WIDTH), slot);
        7: keys[slot] = make_key(1'b0, (slot * 37) % 64, slot);
        8: keys[slot] = make_key(1'b1, 0, slot);
        default: keys[slot] = make_key(1'b0, 'hffff - (slot / 3), slot);
      endcase
    end
    close_window(keys);
  endtask

  // Expected window: the 64 keys in ascending order
  task automatic push_slot(input logic is_real);
    key_t keys [$];
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      keys.push_back(is_real ? ready_keys[slot] : make_key(1'b1, 0, slot));
    end
    keys.sort();
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      slot_keys.push_back(keys[slot]);
    end
    slot_real.push_back(is_real);
    slot_window.push_back(is_real ? ready_window[0] : '0);
  endtask

  task automatic model_reset();
    ready_keys.delete();
    ready_window.delete();
    slot_real.delete();
    slot_window.delete();
    slot_keys.delete();
    head_beat = 0;
    phase = 0;
    taking = 1'b0;
    advances = 0;
    real_pending = 0;
  endtask

  // drive inputs away from the rising edge
  always @(negedge clk) begin
    hold <= ($urandom_range(99) < hold_percent);
    if (phase != 0 && avail_noise) begin
      kb_avail <= $urandom_range(1) == 1;
    end else begin
      kb_avail <= ready_window.size() > 0;
    end
    if (ready_window.size() > 0) begin
      for (int lane = 0; lane < MERGE_WIDTH; lane++) begin
        kb_keys[KEY_WIDTH*lane +: KEY_WIDTH] <= ready_keys[MERGE_WIDTH*head_beat + lane];
      end
      kb_window <= ready_window[0];
    end else begin
      for (int lane = 0; lane < MERGE_WIDTH; lane++) begin
        kb_keys[KEY_WIDTH*lane +: KEY_WIDTH] <= KEY_WIDTH'($urandom);
      end
      kb_window <= WINDOW_WIDTH'($urandom);
    end
  end

  // check every cycle against the model
  always @(posedge clk) begin
    logic advance;
    logic take;
    int   position;
    int   beat;
    cycle++;
    if (cycle > MAX_CYCLES) begin
      fail("watchdog");
    end
    if (!rst_n) begin
      if (kb_take || out_valid) begin
        fail("transfer in reset");
      end
      model_reset();
    end else begin
      advance = !hold && (real_pending > 0 || phase != 0 || kb_avail);
      take = advance && (phase != 0 ? taking : kb_avail);
      if (kb_take !== take) begin
        fail($sformatf("kb_take %b, expected %b", kb_take, take));
      end
      if (out_valid !== (advance && advances >= LATENCY)) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, advance && advances >= LATENCY));
      end
      if (advance) begin
        if (phase == 0) begin
          push_slot(kb_avail);
          taking = kb_avail;
          if (kb_avail) begin
            real_pending++;
            windows_in++;
          end
        end
        if (take) begin
          take_count++;
          if (first_take < 0) begin
            first_take = cycle;
          end
          last_take = cycle;
          if (head_beat == 0 && lone_take < 0) begin
            lone_take = cycle;
          end
          head_beat++;
          if (head_beat == WINDOW_BEATS) begin
            head_beat = 0;
            ready_window.pop_front();
            for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
              ready_keys.pop_front();
            end
          end
        end
        if (advances >= LATENCY) begin
          position = advances - LATENCY;
          beat = position % WINDOW_BEATS;
          if (out_first !== (beat == 0)) begin
            fail($sformatf("out_first %b on beat %0d", out_first, beat));
          end
          if (out_real !== slot_real[0]) begin
            fail($sformatf("out_real %b, expected %b", out_real, slot_real[0]));
          end
          if (slot_real[0] && out_window !== slot_window[0]) begin
            fail($sformatf("out_window %0d, expected %0d", out_window, slot_window[0]));
          end
          for (int lane = 0; lane < MERGE_WIDTH; lane++) begin
            if (out_keys[KEY_WIDTH*lane +: KEY_WIDTH] !== slot_keys[lane]) begin
              fail($sformatf("rank %0d: key %h, expected %h", MERGE_WIDTH*beat + lane,
                             out_keys[KEY_WIDTH*lane +: KEY_WIDTH], slot_keys[lane]));
            end
          end
          beats_checked++;
          if (out_real) begin
            real_beats++;
            if (first_real_beat < 0) begin
              first_real_beat = cycle;
            end
            last_real_beat = cycle;
            if (beat == 0 && lone_take >= 0 && lone_latency < 0) begin
              lone_latency = cycle - lone_take;
            end
          end
          for (int lane = 0; lane < MERGE_WIDTH; lane++) begin
            slot_keys.pop_front();
          end
          if (beat == WINDOW_BEATS - 1) begin
            if (slot_real[0]) begin
              real_pending--;
              windows_out++;
            end else begin
              empty_out++;
            end
            slot_real.pop_front();
            slot_window.pop_front();
          end
        end
        advances++;
        phase = (phase + 1) % WINDOW_BEATS;
      end
    end
  end

  // scenarios
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    while (ready_window.size() > 0 || real_pending > 0 || phase != 0) begin
      @(posedge clk);
    end
    wait_cycles(LATENCY + 20);
  endtask

  task automatic clear_counts();
    take_count = 0;
    first_take = -1;
    last_take = -1;
    real_beats = 0;
    first_real_beat = -1;
    last_real_beat = -1;
  endtask

  task automatic apply_reset(input int count);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (count) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    int quiet_beats;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hold_percent = 0;
    avail_noise = 1'b0;
    next_window_id = '0;
    lone_take = -1;
    lone_latency = -1;
    clear_counts();
    apply_reset(4);
    wait_cycles(5);

    // lone window drains and the network stops
    random_window(0, 65536);
    drain();
    if (lone_latency != LATENCY) begin
      fail($sformatf("lone window latency %0d cycles, expected %0d", lone_latency, LATENCY));
    end
    quiet_beats = beats_checked;
    wait_cycles(100);
    if (beats_checked != quiet_beats) begin
      fail("network moved while idle");
    end
    $display("lone window: latency %0d cycles", lone_latency);

    // back-to-back windows at full rate
    clear_counts();
    for (int window = 0; window < 12; window++) begin
      random_window(10, 200);
    end
    drain();
    if (take_count != 12 * WINDOW_BEATS || last_take - first_take + 1 != take_count) begin
      fail($sformatf("back-to-back: %0d beats taken over %0d cycles", take_count, last_take - first_take + 1));
    end
    if (last_real_beat - first_real_beat + 1 != real_beats) begin
      fail($sformatf("back-to-back: %0d beats out over %0d cycles", real_beats, last_real_beat - first_real_beat + 1));
    end
    $display("back-to-back: 12 windows in %0d cycles", last_take - first_take + 1);

    // windows with empty slots
    for (int beats = 1; beats < WINDOW_BEATS; beats++) begin
      flushed_window(beats);
    end
    random_window(50, 8);
    random_window(90, 65536);
    pattern_window(8);
    drain();

    // directed key patterns
    for (int pattern = 0; pattern < 10; pattern++) begin
      pattern_window(pattern);
    end
    drain();

    // directed patterns under hold
    hold_percent = 40;
    for (int pattern = 0; pattern < 10; pattern++) begin
      pattern_window(pattern);
      wait_cycles($urandom_range(12));
    end
    drain();

    // random windows, gaps, hold and noise on kb_avail inside a window
    avail_noise = 1'b1;
    for (int window = 0; window < 1000; window++) begin
      hold_percent = $urandom_range(3) * 15;
      if ($urandom_range(3) == 0) begin
        while (ready_window.size() > 0) begin
          @(posedge clk);
        end
        wait_cycles($urandom_range(60));
      end else begin
        while (ready_window.size() > 1) begin
          @(posedge clk);
        end
      end
      random_window($urandom_range(4) * 10, (window % 2 == 0) ? 16 : 65536);
    end
    drain();

    // long hold with windows inside and waiting
    hold_percent = 0;
    for (int window = 0; window < 3; window++) begin
      random_window(0, 500);
    end
    wait_cycles(20);
    hold_percent = 100;
    wait_cycles(60);
    hold_percent = 0;
    wait_cycles(30);
    hold_percent = 100;
    wait_cycles(25);
    hold_percent = 0;
    drain();

    // reset in mid-traffic, then a window in the first cycle after it
    hold_percent = 10;
    for (int window = 0; window < 4; window++) begin
      random_window(20, 100);
    end
    wait_cycles(45);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    #(HIGH_TIME / 2);
    rst_n = 1'b1;
    random_window(0, 65536);
    random_window(30, 65536);
    drain();

    hold_percent = 0;
    wait_cycles(10);
    $display("windows in %0d, real windows out %0d, empty windows out %0d, beats checked %0d, cycles %0d",
             windows_in, windows_out, empty_out, beats_checked, cycle);
    if (windows_out == 0 || real_pending != 0) begin
      fail("real windows left inside");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
