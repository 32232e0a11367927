// Restore: scatters shader results into eight banks by thread and writes each
// warp back in thread order. A result beat goes straight from its port register
// to the per-bank write registers when the buffer is empty and no two lanes share
// a bank; otherwise it waits in a nine-beat buffer (a head register and an
// eight-entry queue) whose space is given out as result credits. Each warp counts
// accepted results before the write and written results at the write, and a warp
// whose 32 results are all written is read from all eight banks in four beats, bank
// l to lane l, complete warps taken in turn from the one after the last read. A
// readout that loses the writeback link sends nothing more and leaves its warp full,
// to be read again from beat 0.
module hgs_restore
  import hgs_pkg::MERGE_WIDTH;
  import hgs_pkg::THREAD_WIDTH;
  import hgs_pkg::RESULT_WIDTH;
  import hgs_pkg::BANKS;
  import hgs_pkg::BANK_ADDR_WIDTH;
  import hgs_pkg::WARPS;
  import hgs_pkg::WARP_WIDTH;
  import hgs_pkg::RESULT_BEATS;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_valid,
  input  logic [3:0]                          cfg_res_credits,

  input  logic [MERGE_WIDTH-1:0]              res_valid,
  input  logic [MERGE_WIDTH*THREAD_WIDTH-1:0] res_thread,
  input  logic [MERGE_WIDTH*RESULT_WIDTH-1:0] res_data,
  output logic                                res_credit,
  output logic                                res_up,
  input  logic                                res_peer_up,

  output logic                                wb_valid,
  output logic [WARP_WIDTH-1:0]               wb_warp,
  output logic [1:0]                          wb_beat,
  output logic [BANKS*RESULT_WIDTH-1:0]       wb_data,
  input  logic                                wb_credit,
  output logic                                wb_up,
  input  logic                                wb_peer_up,

  output logic                                ev_wb_warp,
  output logic                                ev_err_extra,
  output logic                                ev_err_busy
);

  localparam int LANES       = MERGE_WIDTH;
  localparam int BANK_WIDTH  = 3;
  localparam int COUNT_WIDTH = 6;
  localparam int WARP_RESULTS = 32;
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(WARP_RESULTS);
  localparam logic [3:0] BUFFER_BEATS = 4'(RESULT_BEATS);

  // input port registers
  logic [LANES-1:0]              in_valid;
  logic [LANES*THREAD_WIDTH-1:0] in_thread;
  logic [LANES*RESULT_WIDTH-1:0] in_data;
  logic                          res_peer_up_q;
  logic                          wb_peer_up_q;
  logic                          wb_credit_q;
  logic                          cfg_valid_q;
  logic [3:0]                    cfg_res_credits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid          <= '0;
      res_peer_up_q     <= 1'b0;
      wb_peer_up_q      <= 1'b0;
      wb_credit_q       <= 1'b0;
      cfg_valid_q       <= 1'b0;
      cfg_res_credits_q <= '0;
    end else begin
      in_valid          <= res_valid;
      res_peer_up_q     <= res_peer_up;
      wb_peer_up_q      <= wb_peer_up;
      wb_credit_q       <= wb_credit;
      cfg_valid_q       <= cfg_valid;
      cfg_res_credits_q <= cfg_res_credits;
    end
  end

  always_ff @(posedge clk) begin
    in_thread <= res_thread;
    in_data   <= res_data;
  end

  // result link
  logic [3:0] res_limit;
  logic [3:0] buffer_count_next;
  logic       res_live;
  logic       res_accept;
  logic       res_credit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_limit <= '0;
    end else if (cfg_res_credits_q > BUFFER_BEATS) begin
      res_limit <= BUFFER_BEATS;
    end else begin
      res_limit <= cfg_res_credits_q;
    end
  end

  hgs_link_up u_res_link_up (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid_q),
    .up        (res_up)
  );

  hgs_credit_rx u_res_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .up        (res_up),
    .peer_up   (res_peer_up_q),
    .limit     (res_limit),
    .occupancy (buffer_count_next),
    .beat      (|in_valid),
    .live      (res_live),
    .accept    (res_accept),
    .credit    (res_credit_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= res_credit_next;
    end
  end

  // lane fields of the arriving beat
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [LANES-1:0]           lanes_in;
  logic [BANK_WIDTH-1:0]      in_bank [LANES];
  logic [BANK_ADDR_WIDTH-1:0] in_addr [LANES];
  logic [WARP_WIDTH-1:0]      in_warp [LANES];
  logic [WARPS-1:0]           in_warp_hot [LANES];
  logic [RESULT_WIDTH-1:0]    in_result [LANES];
  logic [PAIRS-1:0]           in_same_bank;
  logic [PAIRS-1:0]           in_same_warp;

  assign lanes_in = in_valid & {LANES{res_live}};

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_bank[i]   = in_thread[THREAD_WIDTH*i +: BANK_WIDTH];
      in_addr[i]   = in_thread[THREAD_WIDTH*i + BANK_WIDTH +: BANK_ADDR_WIDTH];
      in_warp[i]   = in_thread[THREAD_WIDTH*i + THREAD_WIDTH - WARP_WIDTH +: WARP_WIDTH];
      in_result[i] = in_data[RESULT_WIDTH*i +: RESULT_WIDTH];
      for (int w = 0; w < WARPS; w++) begin
        in_warp_hot[i][w] = (in_warp[i] == WARP_WIDTH'(w));
      end
    end
  end

  always_comb begin
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        in_same_bank[pair(i, j)] = (in_bank[i] == in_bank[j]);
        in_same_warp[pair(i, j)] = (in_warp[i] == in_warp[j]);
      end
    end
  end

  // readout state, used by the count check
  logic                  wb_live;
  logic                  reading;
  logic [WARP_WIDTH-1:0] read_warp;
  logic [1:0]            read_beat;
  logic                  readout_done;
  logic                  readout_release;
  logic                  final_issue;
  logic                  final_cut;
  logic [WARPS-1:0]      read_warp_hot;
  logic [WARPS-1:0]      refill_hot;
  logic [WARPS-1:0]      blocked_hot;

  assign readout_done    = reading && (read_beat == 2'd3);
  assign readout_release = readout_done && wb_live;

  // The warp is released at its fourth read, a cycle before its fourth beat
  // passes the link check at the output register. If that check fails, the
  // warp goes back to full, and its results in this cycle are dropped as 33rd.
  assign final_cut = final_issue && !wb_live;

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic match;
      match = (read_warp == WARP_WIDTH'(w));
      read_warp_hot[w] = reading && match;
      refill_hot[w]    = final_cut && match;
    end
    blocked_hot = read_warp_hot | refill_hot;
  end

  // count check in lane order
  logic [COUNT_WIDTH-1:0] accepted [WARPS];
  logic [COUNT_WIDTH-1:0] accepted_next [WARPS];
  logic [LANES-1:0]       keep;
  logic [LANES-1:0]       extra;
  logic [LANES-1:0]       busy;

  // A lane is kept while its warp's count plus the lanes of that warp ahead
  // of it in the beat stays below 32. Counts of 24 to 31 compare only their
  // low three bits with the rank, which keeps the check shallow.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0]             rank;
      logic [COUNT_WIDTH-1:0] count;
      logic                   room;
      rank = '0;
      for (int j = 0; j < i; j++) begin
        rank = rank + 3'(lanes_in[j] && in_same_warp[pair(i, j)]);
      end
      count = '0;
      for (int w = 0; w < WARPS; w++) begin
        count = count | ({COUNT_WIDTH{in_warp_hot[i][w]}} & accepted[w]);
      end
      room = !count[5] && (!(count[4] && count[3]) || (rank <= ~count[2:0]));
      busy[i]  = lanes_in[i] && ((in_warp_hot[i] & read_warp_hot) != '0);
      keep[i]  = lanes_in[i] && ((in_warp_hot[i] & blocked_hot) == '0) && room;
      extra[i] = lanes_in[i] && !busy[i] && !keep[i];
    end
  end

  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      logic [3:0] arrivals;
      logic [6:0] total;
      arrivals = '0;
      for (int i = 0; i < LANES; i++) begin
        arrivals = arrivals + 4'(lanes_in[i] && in_warp_hot[i][w]);
      end
      total = {1'b0, accepted[w]} + 7'(arrivals);
      if (readout_release && read_warp_hot[w]) begin
        accepted_next[w] = '0;
      end else if (blocked_hot[w]) begin
        accepted_next[w] = accepted[w] | {refill_hot[w], {(COUNT_WIDTH-1){1'b0}}};
      end else if (total > 7'(WARP_RESULTS)) begin
        accepted_next[w] = FULL_COUNT;
      end else begin
        accepted_next[w] = total[COUNT_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WARPS; w++) begin
        accepted[w] <= '0;
      end
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        accepted[w] <= accepted_next[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_err_extra <= 1'b0;
      ev_err_busy  <= 1'b0;
    end else begin
      ev_err_extra <= |extra;
      ev_err_busy  <= |busy;
    end
  end

  // result buffer: a head register in front of an eight-entry queue
  localparam int QUEUE_DEPTH = RESULT_BEATS - 1;

  logic                          head_valid;
  logic [LANES-1:0]              head_left;
  logic [LANES-1:0]              head_keep;
  logic [PAIRS-1:0]              head_same_bank;
  logic [LANES*THREAD_WIDTH-1:0] head_thread;
  logic [LANES*RESULT_WIDTH-1:0] head_data;

  logic [LANES*THREAD_WIDTH-1:0] queue_thread [QUEUE_DEPTH];
  logic [LANES*RESULT_WIDTH-1:0] queue_data [QUEUE_DEPTH];
  logic [LANES-1:0]              queue_valid [QUEUE_DEPTH];
  logic [LANES-1:0]              queue_keep [QUEUE_DEPTH];
  logic [PAIRS-1:0]              queue_same_bank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]        queue_read;
  logic [QUEUE_DEPTH-1:0]        queue_write;
  logic [3:0]                    queue_count;
  logic                          queue_empty;

  logic bypass;
  logic conflict;
  logic head_conflict;
  logic pop;
  logic dequeue;
  logic to_head;
  logic to_queue;

  assign bypass      = !head_valid;
  assign queue_empty = (queue_count == 4'd0);

  // scatter select: on each bank the lowest candidate lane
  logic [LANES-1:0]           candidate;
  logic [PAIRS-1:0]           candidate_same_bank;
  logic [BANK_WIDTH-1:0]      candidate_bank [LANES];
  logic [BANK_ADDR_WIDTH-1:0] candidate_addr [LANES];
  logic [WARPS-1:0]           candidate_warp_hot [LANES];
  logic [RESULT_WIDTH-1:0]    candidate_result [LANES];
  logic [LANES-1:0]           candidate_keep;
  logic [LANES-1:0]           granted;
  logic [LANES-1:0]           grant [BANKS];
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0]           bank_keep;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [WARP_WIDTH-1:0] head_warp;
      head_warp = head_thread[THREAD_WIDTH*i + THREAD_WIDTH - WARP_WIDTH +: WARP_WIDTH];
      if (bypass) begin
        candidate[i]          = lanes_in[i];
        candidate_bank[i]     = in_bank[i];
        candidate_addr[i]     = in_addr[i];
        candidate_warp_hot[i] = in_warp_hot[i];
        candidate_result[i]   = in_result[i];
        candidate_keep[i]     = keep[i];
      end else begin
        candidate[i]      = head_left[i];
        candidate_bank[i] = head_thread[THREAD_WIDTH*i +: BANK_WIDTH];
        candidate_addr[i] = head_thread[THREAD_WIDTH*i + BANK_WIDTH +: BANK_ADDR_WIDTH];
        for (int w = 0; w < WARPS; w++) begin
          candidate_warp_hot[i][w] = (head_warp == WARP_WIDTH'(w));
        end
        candidate_result[i] = head_data[RESULT_WIDTH*i +: RESULT_WIDTH];
        candidate_keep[i]   = head_keep[i];
      end
    end
    candidate_same_bank = bypass ? in_same_bank : head_same_bank;
  end

  // The scatter works on valid lanes and the count check only gates the bank
  // writes, so a dropped lane still takes its bank for a cycle. This keeps the
  // check off the grants, the buffer masks and the load enables.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic behind;
      behind = 1'b0;
      for (int j = 0; j < i; j++) begin
        behind = behind || (candidate[j] && candidate_same_bank[pair(i, j)]);
      end
      granted[i] = candidate[i] && !behind;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        grant[b][i] = granted[i] && (candidate_bank[i] == BANK_WIDTH'(b));
      end
      bank_write[b] = (grant[b] != '0);
      bank_keep[b]  = ((grant[b] & candidate_keep) != '0);
    end
  end

  always_comb begin
    conflict      = 1'b0;
    head_conflict = 1'b0;
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        conflict      = conflict || (lanes_in[i] && lanes_in[j] && in_same_bank[pair(i, j)]);
        head_conflict = head_conflict || (head_left[i] && head_left[j] && head_same_bank[pair(i, j)]);
      end
    end
  end

  // A beat goes to the head when it cannot be written at once and nothing is
  // ahead of it, else to the queue.
  assign pop      = head_valid && !head_conflict;
  assign dequeue  = pop && !queue_empty;
  assign to_head  = res_accept && (bypass ? conflict : (pop && queue_empty));
  assign to_queue = res_accept && !bypass && !(pop && queue_empty);

  assign buffer_count_next = 4'(head_valid && !pop) + 4'(to_head || dequeue)
                           + queue_count + 4'(to_queue) - 4'(dequeue);

  // head
  logic                          head_clk;
  logic                          head_load;
  logic                          head_from_input;
  logic [LANES*THREAD_WIDTH-1:0] queue_head_thread;
  logic [LANES*RESULT_WIDTH-1:0] queue_head_data;
  logic [LANES-1:0]              queue_head_valid;
  logic [LANES-1:0]              queue_head_keep;
  logic [PAIRS-1:0]              queue_head_same_bank;

  always_comb begin
    queue_head_thread    = '0;
    queue_head_data      = '0;
    queue_head_valid     = '0;
    queue_head_keep      = '0;
    queue_head_same_bank = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      queue_head_thread    = queue_head_thread | ({LANES*THREAD_WIDTH{queue_read[k]}} & queue_thread[k]);
      queue_head_data      = queue_head_data | ({LANES*RESULT_WIDTH{queue_read[k]}} & queue_data[k]);
      queue_head_valid     = queue_head_valid | ({LANES{queue_read[k]}} & queue_valid[k]);
      queue_head_keep      = queue_head_keep | ({LANES{queue_read[k]}} & queue_keep[k]);
      queue_head_same_bank = queue_head_same_bank | ({PAIRS{queue_read[k]}} & queue_same_bank[k]);
    end
  end

  // An empty head loads every arriving beat; only a beat with a conflict
  // makes it valid.
  assign head_load       = (res_accept && bypass) || pop;
  assign head_from_input = bypass || queue_empty;

  hgs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_thread    <= head_from_input ? in_thread : queue_head_thread;
    head_data      <= head_from_input ? in_data : queue_head_data;
    head_same_bank <= head_from_input ? in_same_bank : queue_head_same_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_left  <= '0;
      head_keep  <= '0;
    end else if (bypass) begin
      head_valid <= to_head;
      head_left  <= lanes_in & ~granted;
      head_keep  <= keep;
    end else if (dequeue) begin
      head_left  <= queue_head_valid;
      head_keep  <= queue_head_keep;
    end else if (pop) begin
      head_valid <= to_head;
      head_left  <= lanes_in;
      head_keep  <= keep;
    end else begin
      head_left  <= head_left & ~granted;
    end
  end

  // queue, written at every accepted beat and advanced only for a real entry
  logic [QUEUE_DEPTH-1:0] queue_clk;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic [LANES*THREAD_WIDTH-1:0] stored_thread;
    logic [LANES*RESULT_WIDTH-1:0] stored_data;
    logic [PAIRS-1:0]              stored_same_bank;

    assign queue_thread[k]    = stored_thread;
    assign queue_data[k]      = stored_data;
    assign queue_same_bank[k] = stored_same_bank;

    hgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_accept && queue_write[k]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[k])
    );

    always_ff @(posedge queue_clk[k]) begin
      stored_thread    <= in_thread;
      stored_data      <= in_data;
      stored_same_bank <= in_same_bank;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[k] <= '0;
        queue_keep[k]  <= '0;
      end else if (res_accept && queue_write[k]) begin
        queue_valid[k] <= lanes_in;
        queue_keep[k]  <= keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= QUEUE_DEPTH'(1);
      queue_write <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (dequeue) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      if (to_queue) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 4'(to_queue) - 4'(dequeue);
    end
  end

  // per-bank write registers
  logic [BANKS-1:0]           write_en;
  logic [BANK_ADDR_WIDTH-1:0] write_addr [BANKS];
  logic [RESULT_WIDTH-1:0]    write_data [BANKS];
  logic [WARPS-1:0]           write_warp_hot [BANKS];
  logic [BANKS-1:0]           bank_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    logic [BANK_ADDR_WIDTH-1:0] select_addr;
    logic [RESULT_WIDTH-1:0]    select_data;
    logic [WARPS-1:0]           select_warp_hot;
    logic [BANK_ADDR_WIDTH-1:0] stored_addr;
    logic [RESULT_WIDTH-1:0]    stored_data;
    logic [WARPS-1:0]           stored_warp_hot;

    always_comb begin
      select_addr     = '0;
      select_data     = '0;
      select_warp_hot = '0;
      for (int i = 0; i < LANES; i++) begin
        select_addr     = select_addr | ({BANK_ADDR_WIDTH{grant[b][i]}} & candidate_addr[i]);
        select_data     = select_data | ({RESULT_WIDTH{grant[b][i]}} & candidate_result[i]);
        select_warp_hot = select_warp_hot | ({WARPS{grant[b][i]}} & candidate_warp_hot[i]);
      end
    end

    hgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      stored_addr     <= select_addr;
      stored_data     <= select_data;
      stored_warp_hot <= select_warp_hot;
    end

    assign write_addr[b]     = stored_addr;
    assign write_data[b]     = stored_data;
    assign write_warp_hot[b] = stored_warp_hot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_en[b] <= 1'b0;
      end else begin
        write_en[b] <= bank_write[b] && bank_keep[b];
      end
    end
  end

  // written count, advanced at the write
  logic [COUNT_WIDTH-1:0] written [WARPS];
  logic [WARPS-1:0]       complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WARPS; w++) begin
        written[w] <= '0;
      end
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        logic [3:0] writes;
        writes = '0;
        for (int b = 0; b < BANKS; b++) begin
          writes = writes + 4'(write_en[b] && write_warp_hot[b][w]);
        end
        if (readout_release && read_warp_hot[w]) begin
          written[w] <= '0;
        end else if (refill_hot[w]) begin
          written[w] <= FULL_COUNT;
        end else begin
          written[w] <= written[w] + COUNT_WIDTH'(writes);
        end
      end
    end
  end

  // A warp never has more than 32 written, so bit 5 alone marks it complete.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      complete[w] = written[w][COUNT_WIDTH-1];
    end
  end

  // writeback link
  logic [3:0] wb_count;
  logic       wb_send;

  hgs_link_up u_wb_link_up (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_valid (cfg_valid_q),
    .up        (wb_up)
  );

  hgs_credit_tx #(
    .COUNT_WIDTH (4)
  ) u_wb_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .up      (wb_up),
    .peer_up (wb_peer_up_q),
    .credit  (wb_credit_q),
    .send    (wb_send),
    .live    (wb_live),
    .count   (wb_count)
  );

  // readout select: round robin from the warp after the last one read
  logic                       readout_start;
  logic [WARP_WIDTH-1:0]      select_warp;
  logic                       read_en;
  logic [BANK_ADDR_WIDTH-1:0] read_addr;
  logic [WARPS-1:0]           after_last;
  logic [WARPS-1:0]           after_previous;
  logic [WARPS-1:0]           complete_after;

  // after_last marks the warps above the last one read, so that a full warp waits for at
  // most 31 other readouts. A readout cut at its fourth beat, after the release, puts the
  // mark back, so that every readout the link cuts leaves it as it was.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last     <= '1;
      after_previous <= '1;
    end else if (readout_release) begin
      after_previous <= after_last;
      for (int w = 0; w < WARPS; w++) begin
        after_last[w] <= (WARP_WIDTH'(w) > read_warp);
      end
    end else if (final_cut) begin
      after_last <= after_previous;
    end
  end

  assign complete_after = complete & after_last;

  always_comb begin
    select_warp = '0;
    for (int w = WARPS - 1; w >= 0; w--) begin
      if (complete_after != '0 ? complete_after[w] : complete[w]) begin
        select_warp = WARP_WIDTH'(w);
      end
    end
  end

  // A readout stops in the first cycle that the link is down, and the warp
  // stays full.
  assign readout_start = !reading && (complete != '0) && wb_live && (wb_count >= 4'd4);
  assign read_en       = readout_start || (reading && wb_live);
  assign read_addr     = reading ? {read_warp, read_beat} : {select_warp, 2'b00};
  assign wb_send       = read_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_warp   <= '0;
      read_beat   <= '0;
      final_issue <= 1'b0;
    end else begin
      final_issue <= readout_release;
      if (readout_start) begin
        reading   <= 1'b1;
        read_warp <= select_warp;
        read_beat <= 2'd1;
      end else if (reading) begin
        reading   <= !readout_done && wb_live;
        read_beat <= read_beat + 2'd1;
      end
    end
  end

  // banks
  logic [RESULT_WIDTH-1:0] read_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hgs_ram_1r1w_128x64 u_ram (
      .clk     (clk),
      .wr_en   (write_en[b]),
      .wr_addr (write_addr[b]),
      .wr_data (write_data[b]),
      .rd_en   (read_en),
      .rd_addr (read_addr),
      .rd_data (read_data[b])
    );
  end

  // writeback pipeline and output port registers, where a beat that meets a
  // link that is down is dropped with the rest of its readout
  logic                  issue_valid;
  logic [WARP_WIDTH-1:0] issue_warp;
  logic [1:0]            issue_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_warp  <= '0;
      issue_beat  <= '0;
      wb_valid    <= 1'b0;
      wb_warp     <= '0;
      wb_beat     <= '0;
      ev_wb_warp  <= 1'b0;
    end else begin
      issue_valid <= wb_send;
      issue_warp  <= read_addr[BANK_ADDR_WIDTH-1 -: WARP_WIDTH];
      issue_beat  <= read_addr[1:0];
      wb_valid    <= issue_valid && wb_live;
      wb_warp     <= issue_warp;
      wb_beat     <= issue_beat;
      ev_wb_warp  <= issue_valid && wb_live && (issue_beat == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      wb_data[RESULT_WIDTH*b +: RESULT_WIDTH] <= read_data[b];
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

  // buffer bounds and counts
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(to_queue && !dequeue && (queue_count == 4'(QUEUE_DEPTH))))
        else $error("restore: result buffer overflow");
      for (int w = 0; w < WARPS; w++) begin
        assert (written[w] <= accepted[w])
          else $error("restore: warp %0d written more often than accepted", w);
      end
    end
  end
`endif

endmodule
