// Core-domain copy of the register file, counters and error bits
//
// Each rise of the synchronized copy_req is one capture: the configuration copy is
// loaded, the error clears in that copy are applied, the counters and error bits are
// put into the hold register, and copy_ack rises. copy_ack follows copy_req through
// the synchronizer and is not reset, so a core reset never cuts a handshake short and
// the hold register only changes while hclk is not sampling it. After a core reset the
// configuration returns to its reset values and cfg_valid stays low until the next
// capture.
module hgs_csr_core (
  input  logic         clk,
  input  logic         rst_n,

  // configuration copy from hclk
  input  logic         copy_req,
  output logic         copy_ack,
  input  logic [3:0]   copy_enable,
  input  logic [63:0]  copy_flush_cycles,
  input  logic [15:0]  copy_res_credits,
  input  logic [7:0]   copy_error_clear,

  // snapshot to hclk
  output logic [127:0] hold_rec_in,
  output logic [127:0] hold_rec_out,
  output logic [127:0] hold_wb_warps,
  output logic [7:0]   hold_error,
  output logic         core_in_reset,
  output logic         cfg_reset,

  // configuration of the slices
  output logic         cfg_valid,
  output logic [3:0]   cfg_enable,
  output logic [63:0]  cfg_flush_cycles,
  output logic [15:0]  cfg_res_credits,

  // slice events
  input  logic [15:0]  ev_rec_in,
  input  logic [15:0]  ev_rec_out,
  input  logic [3:0]   ev_wb_warp,
  input  logic [3:0]   ev_err_extra,
  input  logic [3:0]   ev_err_busy
);

  localparam int SLICES = 4;

  // counters REC_IN, REC_OUT and WB_WARPS of each slice, counter 3*s + kind
  localparam int COUNTERS = 3 * SLICES;
  localparam int REC_IN   = 0;
  localparam int REC_OUT  = 1;
  localparam int WB_WARPS = 2;

  localparam logic [15:0] FLUSH_RESET       = 16'h0040;
  localparam logic [3:0]  RES_CREDITS_RESET = 4'd9;
  localparam int          RESET_STRETCH     = 8;

  logic                      req_sync;
  logic [3:0]                reset_stretch;
  logic                      carry_pending;
  logic                      capture;

  logic [COUNTERS-1:0][3:0]  count_event;
  logic [COUNTERS-1:0][9:0]  count_low_q;
  logic [COUNTERS-1:0][9:0]  count_mid_q;
  logic [COUNTERS-1:0][11:0] count_high_q;
  logic [COUNTERS-1:0]       carry_low_q;
  logic [COUNTERS-1:0]       carry_mid_q;

  logic [SLICES-1:0][1:0]    error_q;
  logic [SLICES-1:0][1:0]    clear_arrived;
  logic [SLICES-1:0][1:0]    error_next;

  // copy_req from hclk crosses through this synchronizer (2 stages). It has no reset so
  // that the handshake keeps running through a core reset.
  hgs_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (copy_req),
    .q     (req_sync)
  );

  // A capture waits while a counter has a carry between its parts, so that the hold
  // register takes whole counts. A carry is pending for one cycle at a time, at most
  // once in 128 cycles for each counter.
  assign carry_pending = (|carry_low_q) | (|carry_mid_q);
  assign capture       = req_sync & ~copy_ack & ~carry_pending;

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      copy_ack <= 1'b0;
    end else if (capture) begin
      copy_ack <= 1'b1;
    end
  end

  // core-in-reset flags
  //
  // The flag for hclk stays high for RESET_STRETCH cycles after the reset ends. A core
  // reset can be 3 cycles (2.1 ns) long, shorter than an hclk period, and the
  // synchronizer would miss it. 8 cycles more make at least 7.8 ns at 1.41 GHz, over
  // three periods of hclk at 400 MHz, so STATUS and the snapshot clear see every reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_stretch <= 4'(RESET_STRETCH);
    end else if (reset_stretch != '0) begin
      reset_stretch <= reset_stretch - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    cfg_reset     <= ~rst_n;
    core_in_reset <= ~rst_n | (reset_stretch != '0);
  end

  // Configuration copy: the copy_* inputs are held on hclk while copy_req is high, and
  // are loaded here qualified by the synchronized copy_req (capture).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid        <= 1'b0;
      cfg_enable       <= '1;
      cfg_flush_cycles <= {SLICES{FLUSH_RESET}};
      cfg_res_credits  <= {SLICES{RES_CREDITS_RESET}};
    end else if (capture) begin
      cfg_valid        <= 1'b1;
      cfg_enable       <= copy_enable;
      cfg_flush_cycles <= copy_flush_cycles;
      cfg_res_credits  <= copy_res_credits;
    end
  end

  // Counters in three parts of 10, 10 and 12 bits, with the carries between the parts
  // registered, so that no adder is longer than 12 bits.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      count_event[3*s + REC_IN]   = ev_rec_in[4*s +: 4];
      count_event[3*s + REC_OUT]  = ev_rec_out[4*s +: 4];
      count_event[3*s + WB_WARPS] = {3'b000, ev_wb_warp[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low_q  <= '0;
      count_mid_q  <= '0;
      count_high_q <= '0;
      carry_low_q  <= '0;
      carry_mid_q  <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        {carry_low_q[c], count_low_q[c]} <= 11'(count_low_q[c]) + 11'(count_event[c]);
        {carry_mid_q[c], count_mid_q[c]} <= 11'(count_mid_q[c]) + 11'(carry_low_q[c]);
        count_high_q[c]                  <= count_high_q[c] + 12'(carry_mid_q[c]);
      end
    end
  end

  // Error bits: copy_error_clear is applied qualified by capture, and an error in the
  // same cycle leaves its bit set.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      clear_arrived[s] = copy_error_clear[2*s +: 2] & {2{capture}};
      error_next[s]    = (error_q[s] & ~clear_arrived[s]) | {ev_err_busy[s], ev_err_extra[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error_next;
    end
  end

  // Hold register, sampled on hclk qualified by the synchronized copy_ack. It takes the
  // error bits after this cycle's clear and events, so that the snapshot shows the clear.
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int s = 0; s < SLICES; s++) begin
        hold_rec_in[32*s +: 32]   <= {count_high_q[3*s + REC_IN], count_mid_q[3*s + REC_IN],
                                      count_low_q[3*s + REC_IN]};
        hold_rec_out[32*s +: 32]  <= {count_high_q[3*s + REC_OUT], count_mid_q[3*s + REC_OUT],
                                      count_low_q[3*s + REC_OUT]};
        hold_wb_warps[32*s +: 32] <= {count_high_q[3*s + WB_WARPS], count_mid_q[3*s + WB_WARPS],
                                      count_low_q[3*s + WB_WARPS]};
      end
      hold_error <= error_next;
    end
  end

endmodule
