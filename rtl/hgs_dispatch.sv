// Dispatch: queues each sorted window by bank and reads it out in hit-group order.
// A sorted beat lands in an input register, and its non-empty keys go on into 8 bank
// queues in rank order, one half of each queue per window; the first beat of a window
// waits there while neither half is free, and hold stops the merge network behind
// it. Once a window is queued, beat k reads the k-th record of every bank that
// has one, and the records of a beat go out in lanes 0 to n-1 in ascending rank. The
// lane order is worked out while the store reads, so the read data passes only a
// registered select on its way to the output register. The output register and the
// store's held read data buffer up to two beats, so that reads run ahead of the
// credits and a returned credit sends a beat in the next cycle.
module hgs_dispatch
  import hgs_pkg::MERGE_WIDTH;
  import hgs_pkg::RECORD_WIDTH;
  import hgs_pkg::HGID_WIDTH;
  import hgs_pkg::KEY_WIDTH;
  import hgs_pkg::SLOT_WIDTH;
  import hgs_pkg::WINDOW_BEATS;
  import hgs_pkg::WINDOW_WIDTH;
  import hgs_pkg::BANKS;
  import hgs_pkg::BANK_ADDR_WIDTH;
  import hgs_pkg::DSP_CREDIT_WIDTH;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_valid,

  // sorted beats from the merge network
  input  logic                                in_valid,
  input  logic                                in_first,
  input  logic                                in_real,
  input  logic [WINDOW_WIDTH-1:0]             in_window,
  input  logic [MERGE_WIDTH*KEY_WIDTH-1:0]    in_keys,
  output logic                                hold,

  // record store reads
  output logic [BANKS-1:0]                    rd_en,
  output logic [BANKS*BANK_ADDR_WIDTH-1:0]    rd_addr,
  input  logic [BANKS*RECORD_WIDTH-1:0]       rd_data,
  output logic                                win_release,

  // dispatch link
  output logic [MERGE_WIDTH-1:0]              dsp_valid,
  output logic [MERGE_WIDTH*RECORD_WIDTH-1:0] dsp_rec,
  output logic [MERGE_WIDTH-1:0]              dsp_first,
  input  logic                                dsp_credit,
  output logic                                dsp_up,
  input  logic                                dsp_peer_up,

  output logic [3:0]                          ev_rec_out
);

  localparam int LANES      = MERGE_WIDTH;
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int BEAT_WIDTH = $clog2(WINDOW_BEATS);
  localparam int DEPTH      = WINDOW_BEATS;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int RANK_WIDTH = SLOT_WIDTH;
  localparam int ENTRY_WIDTH = RANK_WIDTH + BEAT_WIDTH;
  localparam logic [BEAT_WIDTH-1:0] BEAT_LAST = BEAT_WIDTH'(WINDOW_BEATS - 1);

  // Input register, one sorted beat. The bank of each key is worked out on the way
  // in, so the queue fill starts from a register.
  logic                    take;
  logic [BEAT_WIDTH-1:0]   take_beat;
  logic [LANES-1:0]        take_match [BANKS];
  logic [BEAT_WIDTH-1:0]   take_slot_beat [LANES];
  logic                    beat_clk;
  logic                    beat_valid;
  logic                    beat_real;
  logic [BEAT_WIDTH-1:0]   beat_index;
  logic [WINDOW_WIDTH-1:0] beat_window;
  logic [LANES-1:0]        bank_match [BANKS];
  logic [BEAT_WIDTH-1:0]   key_beat [LANES];
  logic                    beat_wait;
  logic                    beat_wait_next;
  logic                    beat_write;

  assign take = in_valid && !hold;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [KEY_WIDTH-1:0]  key;
      logic [BANK_WIDTH-1:0] bank;
      key = in_keys[KEY_WIDTH*lane +: KEY_WIDTH];
      bank = key[LANE_WIDTH-1:0] + key[SLOT_WIDTH-1 -: BEAT_WIDTH];
      take_slot_beat[lane] = key[SLOT_WIDTH-1 -: BEAT_WIDTH];
      for (int b = 0; b < BANKS; b++) begin
        take_match[b][lane] = in_real && !key[KEY_WIDTH-1] && (bank == BANK_WIDTH'(b));
      end
    end
  end

  hgs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_real   <= in_real;
    beat_index  <= take_beat;
    beat_window <= in_window;
    bank_match  <= take_match;
    key_beat    <= take_slot_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      take_beat  <= '0;
    end else begin
      if (take) begin
        beat_valid <= 1'b1;
        take_beat  <= take_beat + 1'b1;
      end else if (!beat_wait) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // queue fill from the input register
  logic fill_half;
  logic fill_half_next;
  logic fill_done;

  assign beat_write     = beat_valid && !beat_wait;
  assign fill_done      = beat_write && beat_real && (beat_index == BEAT_LAST);
  assign fill_half_next = fill_done ? !fill_half : fill_half;

  // Entry e of a bank takes the lane whose earlier matches in this beat, added to
  // the bank's count so far, come to e. The count side is worked out from registers
  // as e minus the count, so the keys pass only the match count and one compare.
  logic [LANE_WIDTH-1:0]  bank_prefix [BANKS][LANES];
  logic [COUNT_WIDTH-1:0] bank_add [BANKS];
  logic [COUNT_WIDTH-1:0] bank_base [BANKS];
  logic [COUNT_WIDTH-1:0] bank_count [2][BANKS];
  logic [LANE_WIDTH-1:0]  entry_gap [BANKS][DEPTH];
  logic [LANES-1:0]       entry_lane [BANKS][DEPTH];
  logic [DEPTH-1:0]       entry_write [BANKS];
  logic [ENTRY_WIDTH-1:0] entry_data [BANKS][DEPTH];
  logic [BANKS-1:0]       bank_written;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_base[bank] = (beat_index == '0) ? '0 : bank_count[fill_half][bank];
      for (int lane = 0; lane < LANES; lane++) begin
        bank_prefix[bank][lane] = LANE_WIDTH'($countones(bank_match[bank] & LANES'((1 << lane) - 1)));
      end
      bank_add[bank] = COUNT_WIDTH'($countones(bank_match[bank]));
      bank_written[bank] = beat_write && (bank_match[bank] != '0);
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_gap[bank][entry] = LANE_WIDTH'(entry) - bank_base[bank][LANE_WIDTH-1:0];
        entry_data[bank][entry] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          entry_lane[bank][entry][lane] = bank_match[bank][lane]
                                       && (bank_prefix[bank][lane] == entry_gap[bank][entry]);
          if (entry_lane[bank][entry][lane]) begin
            entry_data[bank][entry] = entry_data[bank][entry] | {beat_index, LANE_WIDTH'(lane), key_beat[lane]};
          end
        end
        entry_write[bank][entry] = |entry_lane[bank][entry];
      end
    end
  end

  // bank queues, one half per window
  logic [ENTRY_WIDTH-1:0]  queue [2][BANKS][DEPTH];
  logic [WINDOW_WIDTH-1:0] half_window [2];
  logic [1:0]              half_full;
  logic [1:0]              half_full_next;
  logic [BANKS-1:0]        queue_clk [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      hgs_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (bank_written[bank] && (fill_half == 1'(half))),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[half][bank])
      );

      logic [ENTRY_WIDTH-1:0] entries [DEPTH];

      always_ff @(posedge queue_clk[half][bank]) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (entry_write[bank][entry]) begin
            entries[entry] <= entry_data[bank][entry];
          end
        end
      end

      assign queue[half][bank] = entries;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write && beat_real && (beat_index == '0)) begin
      half_window[fill_half] <= beat_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_count[half][bank] <= '0;
        end
      end
    end else begin
      fill_half <= fill_half_next;
      if (beat_write && beat_real) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_count[fill_half][bank] <= bank_base[bank] + bank_add[bank];
        end
      end
    end
  end

  // schedule: beat k of the queued window takes the k-th record of every bank
  logic                   read_half;
  logic [BEAT_WIDTH-1:0]  read_beat;
  logic [BANKS-1:0]       read_has;
  logic                   read_last;
  logic [ENTRY_WIDTH-1:0] read_entry [BANKS];
  logic                   issue;
  logic                   room;

  always_comb begin
    read_last = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_has[bank]   = bank_count[read_half][bank] > COUNT_WIDTH'(read_beat);
      read_entry[bank] = queue[read_half][bank][read_beat];
      if (bank_count[read_half][bank] > COUNT_WIDTH'(read_beat) + 1'b1) begin
        read_last = 1'b0;
      end
    end
  end

  assign issue = half_full[read_half] && room;

  always_comb begin
    half_full_next = half_full;
    if (issue && read_last) begin
      half_full_next[read_half] = 1'b0;
    end
    if (fill_done) begin
      half_full_next[fill_half] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
      read_half <= 1'b0;
      read_beat <= '0;
    end else begin
      half_full <= half_full_next;
      if (issue && read_last) begin
        read_half <= !read_half;
        read_beat <= '0;
      end else if (issue) begin
        read_beat <= read_beat + 1'b1;
      end
    end
  end

  // A window starts only in a free half. Its first beat waits in the input register
  // while the half is still queued, and hold, which foresees the wait, stops the
  // merge network for exactly those cycles.
  assign beat_wait = beat_valid && beat_real && (beat_index == '0) && half_full[fill_half];
  assign beat_wait_next = (take ? (in_real && in_first) : beat_wait) && half_full_next[fill_half_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= beat_wait_next;
    end
  end

  // store read
  logic                  read_valid;
  logic                  read_final;
  logic [BANKS-1:0]      entry_lower [BANKS];
  logic [BANKS-1:0]      read_lower [BANKS];

  // ranks of the other banks' entries below each bank's, compared before the read
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        entry_lower[bank][other] = (other != bank)
          && (read_entry[other][ENTRY_WIDTH-1 -: RANK_WIDTH] < read_entry[bank][ENTRY_WIDTH-1 -: RANK_WIDTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_final <= 1'b0;
      rd_en      <= '0;
    end else begin
      read_valid <= issue;
      read_final <= issue && read_last;
      rd_en      <= issue ? read_has : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        rd_addr[BANK_ADDR_WIDTH*bank +: BANK_ADDR_WIDTH] <= {half_window[read_half], read_entry[bank][BEAT_WIDTH-1:0]};
        read_lower[bank] <= entry_lower[bank];
      end
    end
  end


  // lane order of the beat being read: a bank's lane is the number of lower ranks
  logic [LANE_WIDTH-1:0] rank_place [BANKS];
  logic [BANKS-1:0]      order_select [LANES];
  logic [LANES-1:0]      order_lanes;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      rank_place[bank] = '0;
      for (int other = 0; other < BANKS; other++) begin
        rank_place[bank] = rank_place[bank] + LANE_WIDTH'(rd_en[other] && read_lower[bank][other]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        order_select[lane][bank] = rd_en[bank] && (rank_place[bank] == LANE_WIDTH'(lane));
      end
      order_lanes[lane] = |order_select[lane];
    end
  end

  // read data held in the store and in the output register
  logic                     data_held;
  logic                     data_held_next;
  logic                     out_held;
  logic                     out_held_next;
  logic [BANKS-1:0]         data_select [LANES];
  logic [LANES-1:0]         data_lanes;
  logic [LANES-1:0]         out_lanes;
  logic [LANES-1:0]         out_first;
  logic                     out_load;
  logic                     out_clk;
  logic                     send;
  logic                     live;
  logic [DSP_CREDIT_WIDTH-1:0] credit_count;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_select <= order_select;
      data_lanes  <= order_lanes;
    end
  end

  // The window's last read has passed the store, so its slots are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_release <= 1'b0;
    end else begin
      win_release <= read_final;
    end
  end

  assign send           = live && (credit_count != '0) && (out_held || data_held);
  assign out_load       = data_held && !out_held;
  assign out_held_next  = (out_held || data_held) && !send;
  assign data_held_next = read_valid || (data_held && out_held);

  // A read may start only if its data will find the store's output free.
  assign room = !(data_held_next && out_held_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_held <= 1'b0;
      out_held  <= 1'b0;
    end else begin
      data_held <= data_held_next;
      out_held  <= out_held_next;
    end
  end

  // crossbar and group starts
  logic [RECORD_WIDTH-1:0] lane_rec [LANES];
  logic [LANES-1:0]        lane_first;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rec[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (data_select[lane][bank]) begin
          lane_rec[lane] = lane_rec[lane] | rd_data[RECORD_WIDTH*bank +: RECORD_WIDTH];
        end
      end
    end
    lane_first[0] = data_lanes[0];
    for (int lane = 1; lane < LANES; lane++) begin
      lane_first[lane] = data_lanes[lane]
                      && (lane_rec[lane][HGID_WIDTH-1:0] != lane_rec[lane-1][HGID_WIDTH-1:0]);
    end
  end

  // dispatch output registers
  hgs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      dsp_rec[RECORD_WIDTH*lane +: RECORD_WIDTH] <= lane_rec[lane];
    end
    out_lanes <= data_lanes;
    out_first <= lane_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
      dsp_first <= '0;
    end else if (!send) begin
      dsp_valid <= '0;
      dsp_first <= '0;
    end else if (out_held) begin
      dsp_valid <= out_lanes;
      dsp_first <= out_first;
    end else begin
      dsp_valid <= data_lanes;
      dsp_first <= lane_first;
    end
  end

  always_comb begin
    ev_rec_out = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ev_rec_out = ev_rec_out + 4'(dsp_valid[lane]);
    end
  end

  // dispatch link
  logic credit_q;
  logic peer_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= 1'b0;
      peer_up_q <= 1'b0;
    end else begin
      credit_q  <= dsp_credit;
      peer_up_q <= dsp_peer_up;
    end
  end

  hgs_link_up u_link_up (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid),
    .up        (dsp_up)
  );

  hgs_credit_tx #(
    .COUNT_WIDTH (DSP_CREDIT_WIDTH)
  ) u_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .up      (dsp_up),
    .peer_up (peer_up_q),
    .credit  (credit_q),
    .send    (send),
    .live    (live),
    .count   (credit_count)
  );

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

  // stream and queue checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!take || (in_first == (take_beat == '0)))
        else $error("dispatch: window beats out of step");
      assert (hold == beat_wait)
        else $error("dispatch: hold does not match the waiting first beat");
      assert (!(beat_write && beat_real && half_full[fill_half]))
        else $error("dispatch: window fills a queued half");
    end
  end
`endif

endmodule
