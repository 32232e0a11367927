// Ingress: traversal port registers, windows, record store writes and the key buffer.
// Every beat that reaches the port registers is taken. Beat b of the open window
// writes lane l to bank (l+b) mod 8 at address {window, b} and puts its 8 keys into
// a key buffer of 24 beats. A window closes after its eighth beat or after
// FLUSH_CYCLES idle cycles, and the merge network reads a closed window from the
// buffer as 8 beats, where we fill the beats that a flushed window lacks with empty
// keys.
module hgs_ingress
  import hgs_pkg::MERGE_WIDTH;
  import hgs_pkg::RECORD_WIDTH;
  import hgs_pkg::HGID_WIDTH;
  import hgs_pkg::KEY_WIDTH;
  import hgs_pkg::WINDOW_BEATS;
  import hgs_pkg::WINDOWS;
  import hgs_pkg::WINDOW_WIDTH;
  import hgs_pkg::FLUSH_WIDTH;
  import hgs_pkg::KEY_BUFFER_BEATS;
  import hgs_pkg::TRV_INFLIGHT_BEATS;
  import hgs_pkg::BANKS;
  import hgs_pkg::BANK_ADDR_WIDTH;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,

  // traversal
  input  logic [MERGE_WIDTH-1:0]              trv_valid,
  input  logic [MERGE_WIDTH*RECORD_WIDTH-1:0] trv_rec,
  output logic                                trv_ready,

  // configuration
  input  logic                                cfg_valid,
  input  logic                                cfg_enable,
  input  logic [FLUSH_WIDTH-1:0]              cfg_flush_cycles,

  // record store writes
  output logic [BANKS-1:0]                    wr_en,
  output logic [BANKS*BANK_ADDR_WIDTH-1:0]    wr_addr,
  output logic [BANKS*RECORD_WIDTH-1:0]       wr_data,

  // key buffer head
  output logic                                kb_avail,
  output logic [MERGE_WIDTH*KEY_WIDTH-1:0]    kb_keys,
  output logic [WINDOW_WIDTH-1:0]             kb_window,
  input  logic                                kb_take,

  // the oldest window has been read out
  input  logic                                win_release,

  output logic [3:0]                          ev_rec_in
);

  localparam int LANES        = MERGE_WIDTH;
  localparam int LANE_WIDTH   = $clog2(LANES);
  localparam int BEAT_WIDTH   = $clog2(WINDOW_BEATS);
  localparam int USED_WIDTH   = $clog2(WINDOWS + 1);
  localparam int KB_PTR_WIDTH = $clog2(KEY_BUFFER_BEATS);
  localparam int KB_CNT_WIDTH = $clog2(KEY_BUFFER_BEATS + 1);

  // A ready decision made now is first seen at the pins next cycle, so besides the
  // beats that follow its fall, the beats at the pins in this cycle and the next can
  // still arrive. With one idle cycle between beats closing a window, those 8 beats
  // can open up to 4 windows.
  localparam int ROOM_BEATS   = TRV_INFLIGHT_BEATS + 2;
  localparam int ROOM_WINDOWS = (ROOM_BEATS + 1) / 2;
  localparam logic [KB_CNT_WIDTH-1:0] KB_READY_MAX   = KB_CNT_WIDTH'(KEY_BUFFER_BEATS - ROOM_BEATS);
  localparam logic [USED_WIDTH-1:0]   USED_READY_MAX = USED_WIDTH'(WINDOWS - ROOM_WINDOWS);
  localparam logic [KB_PTR_WIDTH-1:0] KB_LAST        = KB_PTR_WIDTH'(KEY_BUFFER_BEATS - 1);
  localparam logic [BEAT_WIDTH-1:0]   BEAT_LAST      = BEAT_WIDTH'(WINDOW_BEATS - 1);

  // traversal port registers
  logic [LANES-1:0]        beat_valid;
  logic [RECORD_WIDTH-1:0] beat_rec [LANES];
  logic [LANES-1:0]        rec_clk;
  logic                    beat;

  // The valid bits take the reset from the pin, not through the slice's reset
  // register: trv_ready still stands high in the first cycle after a one-cycle reset,
  // and a beat sent then lands here for the logic, out of reset by the next cycle.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= trv_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    hgs_clock_gate u_rec_gate (
      .clk         (clk),
      .enable      (trv_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (rec_clk[lane])
    );

    logic [RECORD_WIDTH-1:0] rec;

    always_ff @(posedge rec_clk[lane]) begin
      rec <= trv_rec[RECORD_WIDTH*lane +: RECORD_WIDTH];
    end

    assign beat_rec[lane] = rec;
  end

  assign beat = |beat_valid;

  always_comb begin
    ev_rec_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_rec_in = ev_rec_in + 4'(beat_valid[lane]);
    end
  end

  // flush limit
  logic [FLUSH_WIDTH-1:0] flush_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_last <= '0;
    end else if (cfg_flush_cycles == '0) begin
      flush_last <= '0;
    end else begin
      flush_last <= cfg_flush_cycles - 1'b1;
    end
  end

  // open window
  logic                    window_open;
  logic [BEAT_WIDTH-1:0]   beat_index;
  logic [WINDOW_WIDTH-1:0] open_window;
  logic [FLUSH_WIDTH-1:0]  idle_count;
  logic [USED_WIDTH-1:0]   windows_used;
  logic [USED_WIDTH-1:0]   windows_used_next;
  logic                    opening;
  logic                    close_full;
  logic                    close_flush;
  logic                    closing;

  assign opening     = beat && !window_open;
  assign close_full  = beat && (beat_index == BEAT_LAST);
  assign close_flush = !beat && window_open && (idle_count >= flush_last);
  assign closing     = close_full || close_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      beat_index  <= '0;
      open_window <= '0;
      idle_count  <= '0;
    end else begin
      window_open <= (window_open || beat) && !closing;
      if (closing) begin
        beat_index  <= '0;
        open_window <= open_window + 1'b1;
      end else if (beat) begin
        beat_index  <= beat_index + 1'b1;
      end
      if (beat || closing) begin
        idle_count <= '0;
      end else if (window_open) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  // windows in use, allocated at the first beat and freed in order by dispatch
  assign windows_used_next = windows_used + USED_WIDTH'(opening) - USED_WIDTH'(win_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_used <= '0;
    end else begin
      windows_used <= windows_used_next;
    end
  end

  // The beat number fans out to the select of every record bit, so the rotation
  // takes it from a copy of its own.
  logic [BEAT_WIDTH-1:0] rotate_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_index <= '0;
    end else if (closing) begin
      rotate_index <= '0;
    end else if (beat) begin
      rotate_index <= rotate_index + 1'b1;
    end
  end

  // record store writes
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0]           data_clk;
  logic [BANK_ADDR_WIDTH-1:0] write_addr;
  logic [RECORD_WIDTH-1:0]    write_data [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = beat_valid[LANE_WIDTH'(bank) - rotate_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      wr_en <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      write_addr <= {open_window, beat_index};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hgs_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[bank])
    );

    logic [RECORD_WIDTH-1:0] data;

    always_ff @(posedge data_clk[bank]) begin
      data <= beat_rec[LANE_WIDTH'(bank) - rotate_index];
    end

    assign write_data[bank] = data;

    assign wr_addr[BANK_ADDR_WIDTH*bank +: BANK_ADDR_WIDTH] = write_addr;
    assign wr_data[RECORD_WIDTH*bank +: RECORD_WIDTH]       = write_data[bank];
  end

  // key buffer entries
  logic [LANES-1:0]                 entry_valid [KEY_BUFFER_BEATS];
  logic [LANES*HGID_WIDTH-1:0]      entry_hgid  [KEY_BUFFER_BEATS];
  logic [KEY_BUFFER_BEATS-1:0]      entry_start;
  logic [KEY_BUFFER_BEATS-1:0]      entry_clk;
  logic [LANES*HGID_WIDTH-1:0]      beat_hgid;
  logic [KB_PTR_WIDTH-1:0]          kb_tail;
  logic [KEY_BUFFER_BEATS-1:0]      kb_head;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_hgid[HGID_WIDTH*lane +: HGID_WIDTH] = beat_rec[lane][HGID_WIDTH-1:0];
    end
  end

  for (genvar entry = 0; entry < KEY_BUFFER_BEATS; entry++) begin : g_entry
    hgs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat && (kb_tail == KB_PTR_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [LANES-1:0]            valid;
    logic [LANES*HGID_WIDTH-1:0] hgid;
    logic                        start;

    always_ff @(posedge entry_clk[entry]) begin
      valid <= beat_valid;
      hgid  <= beat_hgid;
      start <= beat_index == '0;
    end

    assign entry_valid[entry] = valid;
    assign entry_hgid[entry]  = hgid;
    assign entry_start[entry] = start;
  end

  // key buffer head
  logic [KB_CNT_WIDTH-1:0] kb_count;
  logic [KB_CNT_WIDTH-1:0] kb_count_next;
  logic [USED_WIDTH-1:0]   closed_windows;
  logic [BEAT_WIDTH-1:0]   take_beat;
  logic                    head_belongs;
  logic                    pop;
  logic                    take_last;
  logic [LANES-1:0]        head_valid;
  logic [LANES*HGID_WIDTH-1:0] head_hgid;
  logic                    head_start;

  // The head pointer is one-hot, so the read is a plain AND-OR on the way to the
  // merge network's input register.
  always_comb begin
    head_valid = '0;
    head_hgid  = '0;
    head_start = 1'b0;
    for (int entry = 0; entry < KEY_BUFFER_BEATS; entry++) begin
      if (kb_head[entry]) begin
        head_valid = head_valid | entry_valid[entry];
        head_hgid  = head_hgid | entry_hgid[entry];
        head_start = head_start | entry_start[entry];
      end
    end
  end

  // The head entry is beat take_beat of the head window unless it starts the next one.
  assign head_belongs = (kb_count != '0) && ((take_beat == '0) || !head_start);
  assign pop          = kb_take && head_belongs;
  assign take_last    = kb_take && (take_beat == BEAT_LAST);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    logic present;
    assign present = head_belongs && head_valid[lane];
    assign kb_keys[KEY_WIDTH*lane +: KEY_WIDTH] = {
      !present,
      present ? head_hgid[HGID_WIDTH*lane +: HGID_WIDTH] : {HGID_WIDTH{1'b0}},
      take_beat,
      LANE_WIDTH'(lane)
    };
  end

  assign kb_count_next = kb_count + KB_CNT_WIDTH'(beat) - KB_CNT_WIDTH'(pop);
  assign kb_avail      = closed_windows != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kb_tail        <= '0;
      kb_head        <= KEY_BUFFER_BEATS'(1);
      kb_count       <= '0;
      closed_windows <= '0;
      take_beat      <= '0;
      kb_window      <= '0;
    end else begin
      if (beat) begin
        kb_tail <= (kb_tail == KB_LAST) ? '0 : kb_tail + 1'b1;
      end
      if (pop) begin
        kb_head <= {kb_head[KEY_BUFFER_BEATS-2:0], kb_head[KEY_BUFFER_BEATS-1]};
      end
      kb_count       <= kb_count_next;
      if (closing && !take_last) begin
        closed_windows <= closed_windows + 1'b1;
      end else if (take_last && !closing) begin
        closed_windows <= closed_windows - 1'b1;
      end
      if (kb_take) begin
        take_beat <= take_beat + 1'b1;
      end
      if (take_last) begin
        kb_window <= kb_window + 1'b1;
      end
    end
  end

  // ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trv_ready <= 1'b0;
    end else begin
      trv_ready <= cfg_valid && cfg_enable
                && (kb_count_next <= KB_READY_MAX)
                && (windows_used_next <= USED_READY_MAX);
    end
  end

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

  // room checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(beat && !pop && (kb_count == KB_CNT_WIDTH'(KEY_BUFFER_BEATS))))
        else $error("ingress: key buffer overflow");
      assert (!(opening && !win_release && (windows_used == USED_WIDTH'(WINDOWS))))
        else $error("ingress: no free store window");
      assert (!(win_release && (windows_used == '0)))
        else $error("ingress: release without a window in use");
      assert (!(kb_take && (closed_windows == '0)))
        else $error("ingress: key buffer read with no closed window");
    end
  end
`endif

endmodule
