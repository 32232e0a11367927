// AHB-Lite register file on hclk
//
// Every transfer completes in its data phase with OKAY. Reads are registered at the
// end of the address phase from the next-state values, so a read right after a write
// returns the written value. A continuous request/acknowledge handshake sends a copy of
// the control registers and the pending error clears to the core domain and brings back
// a snapshot of its counters and error bits.
module hgs_regs (
  input  logic         clk,
  input  logic         rst_n,

  // AHB-Lite slave. Only word addresses, htrans[1] and the low 16 write bits are read.
  input  logic         hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // configuration copy to the core domain
  output logic         copy_req,
  input  logic         copy_ack,
  output logic [3:0]   copy_enable,
  output logic [63:0]  copy_flush_cycles,
  output logic [15:0]  copy_res_credits,
  output logic [7:0]   copy_error_clear,

  // snapshot from the core domain
  input  logic [127:0] hold_rec_in,
  input  logic [127:0] hold_rec_out,
  input  logic [127:0] hold_wb_warps,
  input  logic [7:0]   hold_error,
  input  logic         core_in_reset
);

  localparam int SLICES = 4;

  localparam logic [15:0] FLUSH_RESET       = 16'h0040;
  localparam logic [3:0]  RES_CREDITS_RESET = 4'd9;
  localparam logic [3:0]  RES_CREDITS_MAX   = 4'd9;

  // word offsets in a slice block
  localparam logic [5:0] WORD_CTRL        = 6'h00;
  localparam logic [5:0] WORD_FLUSH       = 6'h01;
  localparam logic [5:0] WORD_RES_CREDITS = 6'h02;
  localparam logic [5:0] WORD_ERROR       = 6'h03;
  localparam logic [5:0] WORD_REC_IN      = 6'h04;
  localparam logic [5:0] WORD_REC_OUT     = 6'h05;
  localparam logic [5:0] WORD_WB_WARPS    = 6'h06;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic                   ack_sync;
  logic                   core_reset_sync;

  logic                   read_start;
  logic                   write_start;
  logic                   write_active;
  logic [9:0]             write_index;
  logic [31:0]            read_data;

  logic                   start_copy;
  logic                   take_snapshot;

  logic [SLICES-1:0]      enable_q;
  logic [SLICES-1:0][15:0] flush_q;
  logic [SLICES-1:0][3:0] res_credits_q;
  logic [SLICES-1:0][1:0] clear_pending_q;
  logic [SLICES-1:0][1:0] clear_sent_q;

  logic [SLICES-1:0]      enable_next;
  logic [SLICES-1:0][15:0] flush_next;
  logic [SLICES-1:0][3:0] res_credits_next;
  logic [SLICES-1:0][1:0] clear_write;
  logic [SLICES-1:0][1:0] clear_pending_next;
  logic [SLICES-1:0][1:0] clear_sent_next;

  logic [SLICES-1:0][31:0] snapshot_rec_in;
  logic [SLICES-1:0][31:0] snapshot_rec_out;
  logic [SLICES-1:0][31:0] snapshot_wb_warps;
  logic [SLICES-1:0][1:0]  snapshot_error;

  // The core sends its acknowledge through this synchronizer (2 stages). It resets to 1,
  // so that after hresetn the handshake waits for a low acknowledge sampled after the
  // reset, by which time the core has dropped any acknowledge of a request that the
  // reset cut short.
  hgs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (copy_ack),
    .q     (ack_sync)
  );

  // The core-in-reset flag crosses through this synchronizer (2 stages). It has no reset
  // because it must keep following the core while hresetn is low.
  hgs_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  // address phase
  assign read_start  = hsel & htrans[1] & hready & ~hwrite;
  assign write_start = hsel & htrans[1] & hready & hwrite & (hsize == SIZE_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else begin
      write_active <= write_start;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_index <= haddr[11:2];
    end
  end

  // handshake with the core domain
  assign start_copy    = ~copy_req & ~ack_sync;
  assign take_snapshot = copy_req & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_req <= 1'b0;
    end else if (start_copy) begin
      copy_req <= 1'b1;
    end else if (take_snapshot) begin
      copy_req <= 1'b0;
    end
  end

  // Send copy, held stable while copy_req is high. The core loads it qualified by its
  // synchronized copy_req.
  always_ff @(posedge clk) begin
    if (start_copy) begin
      copy_enable       <= enable_q;
      copy_flush_cycles <= flush_q;
      copy_res_credits  <= res_credits_q;
      copy_error_clear  <= clear_pending_q;
    end
  end

  // Snapshot of the core's hold register, qualified by the synchronized copy_ack. It is
  // cleared while the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || core_reset_sync) begin
      snapshot_rec_in   <= '0;
      snapshot_rec_out  <= '0;
      snapshot_wb_warps <= '0;
      snapshot_error    <= '0;
    end else if (take_snapshot) begin
      snapshot_rec_in   <= hold_rec_in;
      snapshot_rec_out  <= hold_rec_out;
      snapshot_wb_warps <= hold_wb_warps;
      snapshot_error    <= hold_error;
    end
  end

  // data phase writes
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      enable_next[s]      = enable_q[s];
      flush_next[s]       = flush_q[s];
      res_credits_next[s] = res_credits_q[s];
      clear_write[s]      = 2'b00;

      if (write_active && write_index[9:6] == 4'(s + 1)) begin
        case (write_index[5:0])
          WORD_CTRL: begin
            enable_next[s] = hwdata[0];
          end
          WORD_FLUSH: begin
            flush_next[s] = hwdata[15:0];
          end
          WORD_RES_CREDITS: begin
            if (hwdata[3:0] > RES_CREDITS_MAX) begin
              res_credits_next[s] = RES_CREDITS_MAX;
            end else begin
              res_credits_next[s] = hwdata[3:0];
            end
          end
          WORD_ERROR: begin
            clear_write[s] = hwdata[1:0];
          end
          default: begin
          end
        endcase
      end

      // A clear is pending until a copy takes it and sent until the snapshot that
      // follows that copy arrives.
      if (start_copy) begin
        clear_pending_next[s] = clear_write[s];
        clear_sent_next[s]    = clear_pending_q[s];
      end else if (take_snapshot) begin
        clear_pending_next[s] = clear_pending_q[s] | clear_write[s];
        clear_sent_next[s]    = 2'b00;
      end else begin
        clear_pending_next[s] = clear_pending_q[s] | clear_write[s];
        clear_sent_next[s]    = clear_sent_q[s];
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q        <= '1;
      flush_q         <= {SLICES{FLUSH_RESET}};
      res_credits_q   <= {SLICES{RES_CREDITS_RESET}};
      clear_pending_q <= '0;
      clear_sent_q    <= '0;
    end else begin
      enable_q        <= enable_next;
      flush_q         <= flush_next;
      res_credits_q   <= res_credits_next;
      clear_pending_q <= clear_pending_next;
      clear_sent_q    <= clear_sent_next;
    end
  end

  // read data
  always_comb begin
    read_data = '0;

    if (haddr[11:2] == 10'h000) begin
      read_data[0] = core_reset_sync;
    end

    for (int s = 0; s < SLICES; s++) begin
      if (haddr[11:8] == 4'(s + 1)) begin
        case (haddr[7:2])
          WORD_CTRL: begin
            read_data[0] = enable_next[s];
          end
          WORD_FLUSH: begin
            read_data[15:0] = flush_next[s];
          end
          WORD_RES_CREDITS: begin
            read_data[3:0] = res_credits_next[s];
          end
          WORD_ERROR: begin
            if (!core_reset_sync) begin
              read_data[1:0] = snapshot_error[s] & ~(clear_pending_q[s] | clear_sent_q[s] | clear_write[s]);
            end
          end
          WORD_REC_IN: begin
            if (!core_reset_sync) begin
              read_data = snapshot_rec_in[s];
            end
          end
          WORD_REC_OUT: begin
            if (!core_reset_sync) begin
              read_data = snapshot_rec_out[s];
            end
          end
          WORD_WB_WARPS: begin
            if (!core_reset_sync) begin
              read_data = snapshot_wb_warps[s];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (read_start) begin
      hrdata <= read_data;
    end
  end

  // zero wait states, OKAY only
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

endmodule
