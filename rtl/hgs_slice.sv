// Slice of the hit-group sort and restore unit: the hardened partition, one per sub-core
module hgs_slice
  import hgs_pkg::MERGE_WIDTH;
  import hgs_pkg::RECORD_WIDTH;
  import hgs_pkg::THREAD_WIDTH;
  import hgs_pkg::RESULT_WIDTH;
  import hgs_pkg::KEY_WIDTH;
  import hgs_pkg::WINDOW_WIDTH;
  import hgs_pkg::FLUSH_WIDTH;
  import hgs_pkg::BANKS;
  import hgs_pkg::BANK_ADDR_WIDTH;
  import hgs_pkg::WARP_WIDTH;
  import hgs_pkg::SCAN_CHAINS;
(
  input  logic                                core_clk,
  input  logic                                rst_n,

  // traversal
  input  logic [MERGE_WIDTH-1:0]              trv_valid,
  input  logic [MERGE_WIDTH*RECORD_WIDTH-1:0] trv_rec,
  output logic                                trv_ready,

  // dispatch
  output logic [MERGE_WIDTH-1:0]              dsp_valid,
  output logic [MERGE_WIDTH*RECORD_WIDTH-1:0] dsp_rec,
  output logic [MERGE_WIDTH-1:0]              dsp_first,
  input  logic                                dsp_credit,
  output logic                                dsp_up,
  input  logic                                dsp_peer_up,

  // results
  input  logic [MERGE_WIDTH-1:0]              res_valid,
  input  logic [MERGE_WIDTH*THREAD_WIDTH-1:0] res_thread,
  input  logic [MERGE_WIDTH*RESULT_WIDTH-1:0] res_data,
  output logic                                res_credit,
  output logic                                res_up,
  input  logic                                res_peer_up,

  // writeback
  output logic                                wb_valid,
  output logic [WARP_WIDTH-1:0]               wb_warp,
  output logic [1:0]                          wb_beat,
  output logic [BANKS*RESULT_WIDTH-1:0]       wb_data,
  input  logic                                wb_credit,
  output logic                                wb_up,
  input  logic                                wb_peer_up,

  // configuration
  input  logic                                cfg_valid,
  input  logic                                cfg_enable,
  input  logic [FLUSH_WIDTH-1:0]              cfg_flush_cycles,
  input  logic [3:0]                          cfg_res_credits,

  // events
  output logic [3:0]                          ev_rec_in,
  output logic [3:0]                          ev_rec_out,
  output logic                                ev_wb_warp,
  output logic                                ev_err_extra,
  output logic                                ev_err_busy,

  // scan
  input  logic                                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after placement, so the RTL leaves scan_in open.
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  localparam logic [FLUSH_WIDTH-1:0] FLUSH_DEFAULT = FLUSH_WIDTH'(16'h0040);

  assign scan_out = '0;

  // reset, one register from the pin to every unit
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // configuration port registers, at the register defaults until the copy arrives
  logic                   cfg_valid_q;
  logic                   cfg_enable_q;
  logic [FLUSH_WIDTH-1:0] cfg_flush_q;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      cfg_valid_q  <= 1'b0;
      cfg_enable_q <= 1'b1;
      cfg_flush_q  <= FLUSH_DEFAULT;
    end else begin
      cfg_valid_q  <= cfg_valid;
      cfg_enable_q <= cfg_enable;
      cfg_flush_q  <= cfg_flush_cycles;
    end
  end

  // ingress
  logic [BANKS-1:0]                 wr_en;
  logic [BANKS*BANK_ADDR_WIDTH-1:0] wr_addr;
  logic [BANKS*RECORD_WIDTH-1:0]    wr_data;
  logic                             kb_avail;
  logic [MERGE_WIDTH*KEY_WIDTH-1:0] kb_keys;
  logic [WINDOW_WIDTH-1:0]          kb_window;
  logic                             kb_take;
  logic                             win_release;
  logic [3:0]                       rec_in;

  hgs_ingress u_ingress (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .trv_valid        (trv_valid),
    .trv_rec          (trv_rec),
    .trv_ready        (trv_ready),
    .cfg_valid        (cfg_valid_q),
    .cfg_enable       (cfg_enable_q),
    .cfg_flush_cycles (cfg_flush_q),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .kb_avail         (kb_avail),
    .kb_keys          (kb_keys),
    .kb_window        (kb_window),
    .kb_take          (kb_take),
    .win_release      (win_release),
    .ev_rec_in        (rec_in)
  );

  // merge network
  logic                             hold;
  logic                             sorted_valid;
  logic                             sorted_first;
  logic                             sorted_real;
  logic [WINDOW_WIDTH-1:0]          sorted_window;
  logic [MERGE_WIDTH*KEY_WIDTH-1:0] sorted_keys;

  hgs_merge u_merge (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .kb_avail   (kb_avail),
    .kb_keys    (kb_keys),
    .kb_window  (kb_window),
    .kb_take    (kb_take),
    .hold       (hold),
    .out_valid  (sorted_valid),
    .out_first  (sorted_first),
    .out_real   (sorted_real),
    .out_window (sorted_window),
    .out_keys   (sorted_keys)
  );

  // record store
  logic [BANKS-1:0]                 rd_en;
  logic [BANKS*BANK_ADDR_WIDTH-1:0] rd_addr;
  logic [BANKS*RECORD_WIDTH-1:0]    rd_data;

  hgs_store u_store (
    .clk     (core_clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // dispatch
  logic [3:0] rec_out;

  hgs_dispatch u_dispatch (
    .clk         (core_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid_q),
    .in_valid    (sorted_valid),
    .in_first    (sorted_first),
    .in_real     (sorted_real),
    .in_window   (sorted_window),
    .in_keys     (sorted_keys),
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
    .ev_rec_out  (rec_out)
  );

  // Restore registers its own result, writeback and credit-limit ports, and drives
  // its events from registers.
  hgs_restore u_restore (
    .clk             (core_clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid_q),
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

  // event port registers
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      ev_rec_in  <= '0;
      ev_rec_out <= '0;
    end else begin
      ev_rec_in  <= rec_in;
      ev_rec_out <= rec_out;
    end
  end

endmodule
