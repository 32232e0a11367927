// Top level of the hit-group sort and restore unit
//
// Four slices sit around the spine. Every slice path passes a port station beside the
// die pins and a slice station beside the slice's pins, so each pin and each slice port
// faces a register. core_rst_n is registered once here. The port stations take it
// through a register of their own, and each slice and its slice stations from the
// configuration stations, so every station acts on a reset two cycles after the pin
// and the slice one cycle after its stations.
// The register file runs on hclk and its copy in the core domain on core_clk.
module hgs_top (
  // slice 0: traversal
  input  logic [7:0]    trv0_valid,
  input  logic [1023:0] trv0_rec,
  output logic          trv0_ready,

  // slice 0: dispatch
  output logic [7:0]    dsp0_valid,
  output logic [1023:0] dsp0_rec,
  output logic [7:0]    dsp0_first,
  input  logic          dsp0_credit,
  output logic          dsp0_up,
  input  logic          dsp0_peer_up,

  // slice 0: results
  input  logic [7:0]    res0_valid,
  input  logic [79:0]   res0_thread,
  input  logic [511:0]  res0_data,
  output logic          res0_credit,
  output logic          res0_up,
  input  logic          res0_peer_up,

  // slice 0: writeback
  output logic          wb0_valid,
  output logic [4:0]    wb0_warp,
  output logic [1:0]    wb0_beat,
  output logic [511:0]  wb0_data,
  input  logic          wb0_credit,
  output logic          wb0_up,
  input  logic          wb0_peer_up,

  // slice 1: traversal
  input  logic [7:0]    trv1_valid,
  input  logic [1023:0] trv1_rec,
  output logic          trv1_ready,

  // slice 1: dispatch
  output logic [7:0]    dsp1_valid,
  output logic [1023:0] dsp1_rec,
  output logic [7:0]    dsp1_first,
  input  logic          dsp1_credit,
  output logic          dsp1_up,
  input  logic          dsp1_peer_up,

  // slice 1: results
  input  logic [7:0]    res1_valid,
  input  logic [79:0]   res1_thread,
  input  logic [511:0]  res1_data,
  output logic          res1_credit,
  output logic          res1_up,
  input  logic          res1_peer_up,

  // slice 1: writeback
  output logic          wb1_valid,
  output logic [4:0]    wb1_warp,
  output logic [1:0]    wb1_beat,
  output logic [511:0]  wb1_data,
  input  logic          wb1_credit,
  output logic          wb1_up,
  input  logic          wb1_peer_up,

  // slice 2: traversal
  input  logic [7:0]    trv2_valid,
  input  logic [1023:0] trv2_rec,
  output logic          trv2_ready,

  // slice 2: dispatch
  output logic [7:0]    dsp2_valid,
  output logic [1023:0] dsp2_rec,
  output logic [7:0]    dsp2_first,
  input  logic          dsp2_credit,
  output logic          dsp2_up,
  input  logic          dsp2_peer_up,

  // slice 2: results
  input  logic [7:0]    res2_valid,
  input  logic [79:0]   res2_thread,
  input  logic [511:0]  res2_data,
  output logic          res2_credit,
  output logic          res2_up,
  input  logic          res2_peer_up,

  // slice 2: writeback
  output logic          wb2_valid,
  output logic [4:0]    wb2_warp,
  output logic [1:0]    wb2_beat,
  output logic [511:0]  wb2_data,
  input  logic          wb2_credit,
  output logic          wb2_up,
  input  logic          wb2_peer_up,

  // slice 3: traversal
  input  logic [7:0]    trv3_valid,
  input  logic [1023:0] trv3_rec,
  output logic          trv3_ready,

  // slice 3: dispatch
  output logic [7:0]    dsp3_valid,
  output logic [1023:0] dsp3_rec,
  output logic [7:0]    dsp3_first,
  input  logic          dsp3_credit,
  output logic          dsp3_up,
  input  logic          dsp3_peer_up,

  // slice 3: results
  input  logic [7:0]    res3_valid,
  input  logic [79:0]   res3_thread,
  input  logic [511:0]  res3_data,
  output logic          res3_credit,
  output logic          res3_up,
  input  logic          res3_peer_up,

  // slice 3: writeback
  output logic          wb3_valid,
  output logic [4:0]    wb3_warp,
  output logic [1:0]    wb3_beat,
  output logic [511:0]  wb3_data,
  input  logic          wb3_credit,
  output logic          wb3_up,
  input  logic          wb3_peer_up,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  // Burst and protection carry nothing for a slave without wait states or protection.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // clocks, resets and scan
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,
  // Chains 32 to 41 run through registers of the top, stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [41:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [41:0]   scan_out
);

  logic          core_rst_n_pin;
  logic          core_rst_n_hold;
  logic          core_rst_n_q;

  logic          copy_req;
  logic          copy_ack;
  logic [3:0]    copy_enable;
  logic [63:0]   copy_flush_cycles;
  logic [15:0]   copy_res_credits;
  logic [7:0]    copy_error_clear;
  logic [127:0]  hold_rec_in;
  logic [127:0]  hold_rec_out;
  logic [127:0]  hold_wb_warps;
  logic [7:0]    hold_error;
  logic          core_in_reset;
  logic          cfg_reset;

  logic          cfg_valid;
  logic          cfg_load;
  logic [3:0]    cfg_enable;
  logic [63:0]   cfg_flush_cycles;
  logic [15:0]   cfg_res_credits;
  logic [15:0]   ev_rec_in;
  logic [15:0]   ev_rec_out;
  logic [3:0]    ev_wb_warp;
  logic [3:0]    ev_err_extra;
  logic [3:0]    ev_err_busy;

  // The slices' chains are joined to the top's scan ports after placement.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]   slice_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_out = '0;

  // Core reset, held for at least three cycles. A slice acts on its reset three cycles
  // after the stations (two stations and its own port register), so its outputs are still
  // live for three cycles after the stations are reset. A station reset of three cycles
  // or more drops all that the slice sends in those cycles, which a shorter reset would
  // let through to the pins.
  always_ff @(posedge core_clk) begin
    core_rst_n_pin  <= core_rst_n;
    core_rst_n_hold <= core_rst_n_pin;
    core_rst_n_q    <= core_rst_n & core_rst_n_pin & core_rst_n_hold;
  end


  // register file and its core copy
  hgs_regs u_regs (
    .clk               (hclk),
    .rst_n             (hresetn),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hreadyout         (ahb_hreadyout),
    .hrdata            (ahb_hrdata),
    .hresp             (ahb_hresp),
    .copy_req          (copy_req),
    .copy_ack          (copy_ack),
    .copy_enable       (copy_enable),
    .copy_flush_cycles (copy_flush_cycles),
    .copy_res_credits  (copy_res_credits),
    .copy_error_clear  (copy_error_clear),
    .hold_rec_in       (hold_rec_in),
    .hold_rec_out      (hold_rec_out),
    .hold_wb_warps     (hold_wb_warps),
    .hold_error        (hold_error),
    .core_in_reset     (core_in_reset)
  );

  hgs_csr_core u_csr_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n_q),
    .copy_req          (copy_req),
    .copy_ack          (copy_ack),
    .copy_enable       (copy_enable),
    .copy_flush_cycles (copy_flush_cycles),
    .copy_res_credits  (copy_res_credits),
    .copy_error_clear  (copy_error_clear),
    .hold_rec_in       (hold_rec_in),
    .hold_rec_out      (hold_rec_out),
    .hold_wb_warps     (hold_wb_warps),
    .hold_error        (hold_error),
    .core_in_reset     (core_in_reset),
    .cfg_reset         (cfg_reset),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_flush_cycles  (cfg_flush_cycles),
    .cfg_res_credits   (cfg_res_credits),
    .ev_rec_in         (ev_rec_in),
    .ev_rec_out        (ev_rec_out),
    .ev_wb_warp        (ev_wb_warp),
    .ev_err_extra      (ev_err_extra),
    .ev_err_busy       (ev_err_busy)
  );

  // The configuration stations load the copy while it is valid, and also in a core
  // reset, so that a slice sees the reset values rather than unknown data until the
  // first copy arrives.
  assign cfg_load = cfg_valid | cfg_reset;

  // slice 0

  logic [7:0]    trv0_take;
  logic [7:0]    trv0_port_valid;
  logic [1023:0] trv0_port_rec;
  logic          trv0_slice_ready;

  logic [1023:0] dsp0_slice_rec;
  logic [7:0]    dsp0_slice_valid;
  logic [7:0]    dsp0_slice_first;
  logic          dsp0_slice_up;
  logic          dsp0_port_credit;
  logic          dsp0_port_peer_up;

  logic [591:0]  res0_lanes;
  logic [591:0]  res0_port_lanes;
  logic [591:0]  res0_slice_lanes;
  logic [7:0]    res0_port_valid;
  logic          res0_port_peer_up;
  logic          res0_slice_credit;
  logic          res0_slice_up;

  logic [511:0]  wb0_slice_data;
  logic [4:0]    wb0_slice_warp;
  logic [1:0]    wb0_slice_beat;
  logic          wb0_slice_valid;
  logic          wb0_slice_up;
  logic          wb0_port_credit;
  logic          wb0_port_peer_up;

  logic [20:0]   cfg0_port_payload;
  logic          cfg0_port_load;
  logic          cfg0_port_valid;
  logic [10:0]   cfg0_port_events;
  logic [10:0]   cfg0_slice_events;
  logic          slice0_station_rst_n;

  logic          slice0_rst_n;
  logic          slice0_cfg_valid;
  logic          slice0_cfg_enable;
  logic [15:0]   slice0_cfg_flush_cycles;
  logic [3:0]    slice0_cfg_res_credits;
  logic [3:0]    slice0_ev_rec_in;
  logic [3:0]    slice0_ev_rec_out;
  logic          slice0_ev_wb_warp;
  logic          slice0_ev_err_extra;
  logic          slice0_ev_err_busy;
  logic [7:0]    slice0_trv_valid;
  logic [1023:0] slice0_trv_rec;
  logic          slice0_trv_ready;
  logic [7:0]    slice0_dsp_valid;
  logic [1023:0] slice0_dsp_rec;
  logic [7:0]    slice0_dsp_first;
  logic          slice0_dsp_credit;
  logic          slice0_dsp_up;
  logic          slice0_dsp_peer_up;
  logic [7:0]    slice0_res_valid;
  logic [79:0]   slice0_res_thread;
  logic [511:0]  slice0_res_data;
  logic          slice0_res_credit;
  logic          slice0_res_up;
  logic          slice0_res_peer_up;
  logic          slice0_wb_valid;
  logic [4:0]    slice0_wb_warp;
  logic [1:0]    slice0_wb_beat;
  logic [511:0]  slice0_wb_data;
  logic          slice0_wb_credit;
  logic          slice0_wb_up;
  logic          slice0_wb_peer_up;

  // traversal stations
  assign trv0_take = trv0_valid & {8{trv0_ready}};

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9),
    .RESET_STAGE   (1'b1)
  ) u_trv0_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (trv0_take),
    .data_in     (trv0_rec),
    .data_out    (trv0_port_rec),
    .control_in  ({trv0_slice_ready, trv0_take}),
    .control_out ({trv0_ready, trv0_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9)
  ) u_trv0_slice_station (
    .clk         (core_clk),
    .rst_n       (slice0_station_rst_n),
    .test_enable (scan_en),
    .load        (trv0_port_valid),
    .data_in     (trv0_port_rec),
    .data_out    (slice0_trv_rec),
    .control_in  ({slice0_trv_ready, trv0_port_valid}),
    .control_out ({trv0_slice_ready, slice0_trv_valid})
  );

  // dispatch stations
  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19)
  ) u_dsp0_slice_station (
    .clk         (core_clk),
    .rst_n       (slice0_station_rst_n),
    .test_enable (scan_en),
    .load        (slice0_dsp_valid),
    .data_in     (slice0_dsp_rec),
    .data_out    (dsp0_slice_rec),
    .control_in  ({dsp0_port_peer_up, dsp0_port_credit, slice0_dsp_up, slice0_dsp_first, slice0_dsp_valid}),
    .control_out ({slice0_dsp_peer_up, slice0_dsp_credit, dsp0_slice_up, dsp0_slice_first, dsp0_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19),
    .RESET_STAGE   (1'b1)
  ) u_dsp0_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (dsp0_slice_valid),
    .data_in     (dsp0_slice_rec),
    .data_out    (dsp0_rec),
    .control_in  ({dsp0_peer_up, dsp0_credit, dsp0_slice_up, dsp0_slice_first, dsp0_slice_valid}),
    .control_out ({dsp0_port_peer_up, dsp0_port_credit, dsp0_up, dsp0_first, dsp0_valid})
  );

  // result stations, a lane being its thread index and data
  for (genvar lane = 0; lane < 8; lane++) begin : g_res0_lane
    assign res0_lanes[74*lane +: 74] = {res0_thread[10*lane +: 10], res0_data[64*lane +: 64]};
    assign slice0_res_thread[10*lane +: 10] = res0_slice_lanes[74*lane+64 +: 10];
    assign slice0_res_data[64*lane +: 64] = res0_slice_lanes[74*lane +: 64];
  end

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_res0_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (res0_valid),
    .data_in     (res0_lanes),
    .data_out    (res0_port_lanes),
    .control_in  ({res0_slice_up, res0_slice_credit, res0_peer_up, res0_valid}),
    .control_out ({res0_up, res0_credit, res0_port_peer_up, res0_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11)
  ) u_res0_slice_station (
    .clk         (core_clk),
    .rst_n       (slice0_station_rst_n),
    .test_enable (scan_en),
    .load        (res0_port_valid),
    .data_in     (res0_port_lanes),
    .data_out    (res0_slice_lanes),
    .control_in  ({slice0_res_up, slice0_res_credit, res0_port_peer_up, res0_port_valid}),
    .control_out ({res0_slice_up, res0_slice_credit, slice0_res_peer_up, slice0_res_valid})
  );

  // Writeback stations. Warp and beat ride with the control bits, which reset, so
  // that they are known from reset on like every other control output.
  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (1),
    .CONTROL_WIDTH (11)
  ) u_wb0_slice_station (
    .clk         (core_clk),
    .rst_n       (slice0_station_rst_n),
    .test_enable (scan_en),
    .load        (slice0_wb_valid),
    .data_in     (slice0_wb_data),
    .data_out    (wb0_slice_data),
    .control_in  ({slice0_wb_warp, slice0_wb_beat, wb0_port_peer_up, wb0_port_credit, slice0_wb_up, slice0_wb_valid}),
    .control_out ({wb0_slice_warp, wb0_slice_beat, slice0_wb_peer_up, slice0_wb_credit, wb0_slice_up, wb0_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_wb0_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        ({8{wb0_slice_valid}}),
    .data_in     (wb0_slice_data),
    .data_out    (wb0_data),
    .control_in  ({wb0_slice_warp, wb0_slice_beat, wb0_peer_up, wb0_credit, wb0_slice_up, wb0_slice_valid}),
    .control_out ({wb0_warp, wb0_beat, wb0_port_peer_up, wb0_port_credit, wb0_up, wb0_valid})
  );

  // Configuration, events and the slice reset. The port station sits beside the core
  // copy, and the reset bit in it resets the slice stations of this slice.
  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (14)
  ) u_cfg0_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (cfg_load),
    .data_in     ({cfg_enable[0], cfg_flush_cycles[15:0], cfg_res_credits[3:0]}),
    .data_out    (cfg0_port_payload),
    .control_in  ({cfg0_slice_events, cfg_load, cfg_valid, core_rst_n_q}),
    .control_out ({cfg0_port_events, cfg0_port_load, cfg0_port_valid, slice0_station_rst_n})
  );

  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (13)
  ) u_cfg0_slice_station (
    .clk         (core_clk),
    .rst_n       (slice0_station_rst_n),
    .test_enable (scan_en),
    .load        (cfg0_port_load),
    .data_in     (cfg0_port_payload),
    .data_out    ({slice0_cfg_enable, slice0_cfg_flush_cycles, slice0_cfg_res_credits}),
    .control_in  ({slice0_ev_err_busy, slice0_ev_err_extra, slice0_ev_wb_warp, slice0_ev_rec_out, slice0_ev_rec_in, cfg0_port_valid, slice0_station_rst_n}),
    .control_out ({cfg0_slice_events, slice0_cfg_valid, slice0_rst_n})
  );

  assign ev_rec_in[3:0]  = cfg0_port_events[3:0];
  assign ev_rec_out[3:0] = cfg0_port_events[7:4];
  assign ev_wb_warp[0]   = cfg0_port_events[8];
  assign ev_err_extra[0] = cfg0_port_events[9];
  assign ev_err_busy[0]  = cfg0_port_events[10];

  hgs_slice u_slice0 (
    .core_clk         (core_clk),
    .rst_n            (slice0_rst_n),
    .trv_valid        (slice0_trv_valid),
    .trv_rec          (slice0_trv_rec),
    .trv_ready        (slice0_trv_ready),
    .dsp_valid        (slice0_dsp_valid),
    .dsp_rec          (slice0_dsp_rec),
    .dsp_first        (slice0_dsp_first),
    .dsp_credit       (slice0_dsp_credit),
    .dsp_up           (slice0_dsp_up),
    .dsp_peer_up      (slice0_dsp_peer_up),
    .res_valid        (slice0_res_valid),
    .res_thread       (slice0_res_thread),
    .res_data         (slice0_res_data),
    .res_credit       (slice0_res_credit),
    .res_up           (slice0_res_up),
    .res_peer_up      (slice0_res_peer_up),
    .wb_valid         (slice0_wb_valid),
    .wb_warp          (slice0_wb_warp),
    .wb_beat          (slice0_wb_beat),
    .wb_data          (slice0_wb_data),
    .wb_credit        (slice0_wb_credit),
    .wb_up            (slice0_wb_up),
    .wb_peer_up       (slice0_wb_peer_up),
    .cfg_valid        (slice0_cfg_valid),
    .cfg_enable       (slice0_cfg_enable),
    .cfg_flush_cycles (slice0_cfg_flush_cycles),
    .cfg_res_credits  (slice0_cfg_res_credits),
    .ev_rec_in        (slice0_ev_rec_in),
    .ev_rec_out       (slice0_ev_rec_out),
    .ev_wb_warp       (slice0_ev_wb_warp),
    .ev_err_extra     (slice0_ev_err_extra),
    .ev_err_busy      (slice0_ev_err_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (slice_scan_out[7:0])
  );

  // slice 1

  logic [7:0]    trv1_take;
  logic [7:0]    trv1_port_valid;
  logic [1023:0] trv1_port_rec;
  logic          trv1_slice_ready;

  logic [1023:0] dsp1_slice_rec;
  logic [7:0]    dsp1_slice_valid;
  logic [7:0]    dsp1_slice_first;
  logic          dsp1_slice_up;
  logic          dsp1_port_credit;
  logic          dsp1_port_peer_up;

  logic [591:0]  res1_lanes;
  logic [591:0]  res1_port_lanes;
  logic [591:0]  res1_slice_lanes;
  logic [7:0]    res1_port_valid;
  logic          res1_port_peer_up;
  logic          res1_slice_credit;
  logic          res1_slice_up;

  logic [511:0]  wb1_slice_data;
  logic [4:0]    wb1_slice_warp;
  logic [1:0]    wb1_slice_beat;
  logic          wb1_slice_valid;
  logic          wb1_slice_up;
  logic          wb1_port_credit;
  logic          wb1_port_peer_up;

  logic [20:0]   cfg1_port_payload;
  logic          cfg1_port_load;
  logic          cfg1_port_valid;
  logic [10:0]   cfg1_port_events;
  logic [10:0]   cfg1_slice_events;
  logic          slice1_station_rst_n;

  logic          slice1_rst_n;
  logic          slice1_cfg_valid;
  logic          slice1_cfg_enable;
  logic [15:0]   slice1_cfg_flush_cycles;
  logic [3:0]    slice1_cfg_res_credits;
  logic [3:0]    slice1_ev_rec_in;
  logic [3:0]    slice1_ev_rec_out;
  logic          slice1_ev_wb_warp;
  logic          slice1_ev_err_extra;
  logic          slice1_ev_err_busy;
  logic [7:0]    slice1_trv_valid;
  logic [1023:0] slice1_trv_rec;
  logic          slice1_trv_ready;
  logic [7:0]    slice1_dsp_valid;
  logic [1023:0] slice1_dsp_rec;
  logic [7:0]    slice1_dsp_first;
  logic          slice1_dsp_credit;
  logic          slice1_dsp_up;
  logic          slice1_dsp_peer_up;
  logic [7:0]    slice1_res_valid;
  logic [79:0]   slice1_res_thread;
  logic [511:0]  slice1_res_data;
  logic          slice1_res_credit;
  logic          slice1_res_up;
  logic          slice1_res_peer_up;
  logic          slice1_wb_valid;
  logic [4:0]    slice1_wb_warp;
  logic [1:0]    slice1_wb_beat;
  logic [511:0]  slice1_wb_data;
  logic          slice1_wb_credit;
  logic          slice1_wb_up;
  logic          slice1_wb_peer_up;

  // traversal stations
  assign trv1_take = trv1_valid & {8{trv1_ready}};

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9),
    .RESET_STAGE   (1'b1)
  ) u_trv1_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (trv1_take),
    .data_in     (trv1_rec),
    .data_out    (trv1_port_rec),
    .control_in  ({trv1_slice_ready, trv1_take}),
    .control_out ({trv1_ready, trv1_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9)
  ) u_trv1_slice_station (
    .clk         (core_clk),
    .rst_n       (slice1_station_rst_n),
    .test_enable (scan_en),
    .load        (trv1_port_valid),
    .data_in     (trv1_port_rec),
    .data_out    (slice1_trv_rec),
    .control_in  ({slice1_trv_ready, trv1_port_valid}),
    .control_out ({trv1_slice_ready, slice1_trv_valid})
  );

  // dispatch stations
  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19)
  ) u_dsp1_slice_station (
    .clk         (core_clk),
    .rst_n       (slice1_station_rst_n),
    .test_enable (scan_en),
    .load        (slice1_dsp_valid),
    .data_in     (slice1_dsp_rec),
    .data_out    (dsp1_slice_rec),
    .control_in  ({dsp1_port_peer_up, dsp1_port_credit, slice1_dsp_up, slice1_dsp_first, slice1_dsp_valid}),
    .control_out ({slice1_dsp_peer_up, slice1_dsp_credit, dsp1_slice_up, dsp1_slice_first, dsp1_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19),
    .RESET_STAGE   (1'b1)
  ) u_dsp1_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (dsp1_slice_valid),
    .data_in     (dsp1_slice_rec),
    .data_out    (dsp1_rec),
    .control_in  ({dsp1_peer_up, dsp1_credit, dsp1_slice_up, dsp1_slice_first, dsp1_slice_valid}),
    .control_out ({dsp1_port_peer_up, dsp1_port_credit, dsp1_up, dsp1_first, dsp1_valid})
  );

  // result stations, a lane being its thread index and data
  for (genvar lane = 0; lane < 8; lane++) begin : g_res1_lane
    assign res1_lanes[74*lane +: 74] = {res1_thread[10*lane +: 10], res1_data[64*lane +: 64]};
    assign slice1_res_thread[10*lane +: 10] = res1_slice_lanes[74*lane+64 +: 10];
    assign slice1_res_data[64*lane +: 64] = res1_slice_lanes[74*lane +: 64];
  end

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_res1_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (res1_valid),
    .data_in     (res1_lanes),
    .data_out    (res1_port_lanes),
    .control_in  ({res1_slice_up, res1_slice_credit, res1_peer_up, res1_valid}),
    .control_out ({res1_up, res1_credit, res1_port_peer_up, res1_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11)
  ) u_res1_slice_station (
    .clk         (core_clk),
    .rst_n       (slice1_station_rst_n),
    .test_enable (scan_en),
    .load        (res1_port_valid),
    .data_in     (res1_port_lanes),
    .data_out    (res1_slice_lanes),
    .control_in  ({slice1_res_up, slice1_res_credit, res1_port_peer_up, res1_port_valid}),
    .control_out ({res1_slice_up, res1_slice_credit, slice1_res_peer_up, slice1_res_valid})
  );

  // writeback stations
  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (1),
    .CONTROL_WIDTH (11)
  ) u_wb1_slice_station (
    .clk         (core_clk),
    .rst_n       (slice1_station_rst_n),
    .test_enable (scan_en),
    .load        (slice1_wb_valid),
    .data_in     (slice1_wb_data),
    .data_out    (wb1_slice_data),
    .control_in  ({slice1_wb_warp, slice1_wb_beat, wb1_port_peer_up, wb1_port_credit, slice1_wb_up, slice1_wb_valid}),
    .control_out ({wb1_slice_warp, wb1_slice_beat, slice1_wb_peer_up, slice1_wb_credit, wb1_slice_up, wb1_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_wb1_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        ({8{wb1_slice_valid}}),
    .data_in     (wb1_slice_data),
    .data_out    (wb1_data),
    .control_in  ({wb1_slice_warp, wb1_slice_beat, wb1_peer_up, wb1_credit, wb1_slice_up, wb1_slice_valid}),
    .control_out ({wb1_warp, wb1_beat, wb1_port_peer_up, wb1_port_credit, wb1_up, wb1_valid})
  );

  // Configuration, events and the slice reset. The port station sits beside the core
  // copy, and the reset bit in it resets the slice stations of this slice.
  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (14)
  ) u_cfg1_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (cfg_load),
    .data_in     ({cfg_enable[1], cfg_flush_cycles[31:16], cfg_res_credits[7:4]}),
    .data_out    (cfg1_port_payload),
    .control_in  ({cfg1_slice_events, cfg_load, cfg_valid, core_rst_n_q}),
    .control_out ({cfg1_port_events, cfg1_port_load, cfg1_port_valid, slice1_station_rst_n})
  );

  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (13)
  ) u_cfg1_slice_station (
    .clk         (core_clk),
    .rst_n       (slice1_station_rst_n),
    .test_enable (scan_en),
    .load        (cfg1_port_load),
    .data_in     (cfg1_port_payload),
    .data_out    ({slice1_cfg_enable, slice1_cfg_flush_cycles, slice1_cfg_res_credits}),
    .control_in  ({slice1_ev_err_busy, slice1_ev_err_extra, slice1_ev_wb_warp, slice1_ev_rec_out, slice1_ev_rec_in, cfg1_port_valid, slice1_station_rst_n}),
    .control_out ({cfg1_slice_events, slice1_cfg_valid, slice1_rst_n})
  );

  assign ev_rec_in[7:4]  = cfg1_port_events[3:0];
  assign ev_rec_out[7:4] = cfg1_port_events[7:4];
  assign ev_wb_warp[1]   = cfg1_port_events[8];
  assign ev_err_extra[1] = cfg1_port_events[9];
  assign ev_err_busy[1]  = cfg1_port_events[10];

  hgs_slice u_slice1 (
    .core_clk         (core_clk),
    .rst_n            (slice1_rst_n),
    .trv_valid        (slice1_trv_valid),
    .trv_rec          (slice1_trv_rec),
    .trv_ready        (slice1_trv_ready),
    .dsp_valid        (slice1_dsp_valid),
    .dsp_rec          (slice1_dsp_rec),
    .dsp_first        (slice1_dsp_first),
    .dsp_credit       (slice1_dsp_credit),
    .dsp_up           (slice1_dsp_up),
    .dsp_peer_up      (slice1_dsp_peer_up),
    .res_valid        (slice1_res_valid),
    .res_thread       (slice1_res_thread),
    .res_data         (slice1_res_data),
    .res_credit       (slice1_res_credit),
    .res_up           (slice1_res_up),
    .res_peer_up      (slice1_res_peer_up),
    .wb_valid         (slice1_wb_valid),
    .wb_warp          (slice1_wb_warp),
    .wb_beat          (slice1_wb_beat),
    .wb_data          (slice1_wb_data),
    .wb_credit        (slice1_wb_credit),
    .wb_up            (slice1_wb_up),
    .wb_peer_up       (slice1_wb_peer_up),
    .cfg_valid        (slice1_cfg_valid),
    .cfg_enable       (slice1_cfg_enable),
    .cfg_flush_cycles (slice1_cfg_flush_cycles),
    .cfg_res_credits  (slice1_cfg_res_credits),
    .ev_rec_in        (slice1_ev_rec_in),
    .ev_rec_out       (slice1_ev_rec_out),
    .ev_wb_warp       (slice1_ev_wb_warp),
    .ev_err_extra     (slice1_ev_err_extra),
    .ev_err_busy      (slice1_ev_err_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (slice_scan_out[15:8])
  );

  // slice 2

  logic [7:0]    trv2_take;
  logic [7:0]    trv2_port_valid;
  logic [1023:0] trv2_port_rec;
  logic          trv2_slice_ready;

  logic [1023:0] dsp2_slice_rec;
  logic [7:0]    dsp2_slice_valid;
  logic [7:0]    dsp2_slice_first;
  logic          dsp2_slice_up;
  logic          dsp2_port_credit;
  logic          dsp2_port_peer_up;

  logic [591:0]  res2_lanes;
  logic [591:0]  res2_port_lanes;
  logic [591:0]  res2_slice_lanes;
  logic [7:0]    res2_port_valid;
  logic          res2_port_peer_up;
  logic          res2_slice_credit;
  logic          res2_slice_up;

  logic [511:0]  wb2_slice_data;
  logic [4:0]    wb2_slice_warp;
  logic [1:0]    wb2_slice_beat;
  logic          wb2_slice_valid;
  logic          wb2_slice_up;
  logic          wb2_port_credit;
  logic          wb2_port_peer_up;

  logic [20:0]   cfg2_port_payload;
  logic          cfg2_port_load;
  logic          cfg2_port_valid;
  logic [10:0]   cfg2_port_events;
  logic [10:0]   cfg2_slice_events;
  logic          slice2_station_rst_n;

  logic          slice2_rst_n;
  logic          slice2_cfg_valid;
  logic          slice2_cfg_enable;
  logic [15:0]   slice2_cfg_flush_cycles;
  logic [3:0]    slice2_cfg_res_credits;
  logic [3:0]    slice2_ev_rec_in;
  logic [3:0]    slice2_ev_rec_out;
  logic          slice2_ev_wb_warp;
  logic          slice2_ev_err_extra;
  logic          slice2_ev_err_busy;
  logic [7:0]    slice2_trv_valid;
  logic [1023:0] slice2_trv_rec;
  logic          slice2_trv_ready;
  logic [7:0]    slice2_dsp_valid;
  logic [1023:0] slice2_dsp_rec;
  logic [7:0]    slice2_dsp_first;
  logic          slice2_dsp_credit;
  logic          slice2_dsp_up;
  logic          slice2_dsp_peer_up;
  logic [7:0]    slice2_res_valid;
  logic [79:0]   slice2_res_thread;
  logic [511:0]  slice2_res_data;
  logic          slice2_res_credit;
  logic          slice2_res_up;
  logic          slice2_res_peer_up;
  logic          slice2_wb_valid;
  logic [4:0]    slice2_wb_warp;
  logic [1:0]    slice2_wb_beat;
  logic [511:0]  slice2_wb_data;
  logic          slice2_wb_credit;
  logic          slice2_wb_up;
  logic          slice2_wb_peer_up;

  // traversal stations
  assign trv2_take = trv2_valid & {8{trv2_ready}};

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9),
    .RESET_STAGE   (1'b1)
  ) u_trv2_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (trv2_take),
    .data_in     (trv2_rec),
    .data_out    (trv2_port_rec),
    .control_in  ({trv2_slice_ready, trv2_take}),
    .control_out ({trv2_ready, trv2_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9)
  ) u_trv2_slice_station (
    .clk         (core_clk),
    .rst_n       (slice2_station_rst_n),
    .test_enable (scan_en),
    .load        (trv2_port_valid),
    .data_in     (trv2_port_rec),
    .data_out    (slice2_trv_rec),
    .control_in  ({slice2_trv_ready, trv2_port_valid}),
    .control_out ({trv2_slice_ready, slice2_trv_valid})
  );

  // dispatch stations
  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19)
  ) u_dsp2_slice_station (
    .clk         (core_clk),
    .rst_n       (slice2_station_rst_n),
    .test_enable (scan_en),
    .load        (slice2_dsp_valid),
    .data_in     (slice2_dsp_rec),
    .data_out    (dsp2_slice_rec),
    .control_in  ({dsp2_port_peer_up, dsp2_port_credit, slice2_dsp_up, slice2_dsp_first, slice2_dsp_valid}),
    .control_out ({slice2_dsp_peer_up, slice2_dsp_credit, dsp2_slice_up, dsp2_slice_first, dsp2_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19),
    .RESET_STAGE   (1'b1)
  ) u_dsp2_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (dsp2_slice_valid),
    .data_in     (dsp2_slice_rec),
    .data_out    (dsp2_rec),
    .control_in  ({dsp2_peer_up, dsp2_credit, dsp2_slice_up, dsp2_slice_first, dsp2_slice_valid}),
    .control_out ({dsp2_port_peer_up, dsp2_port_credit, dsp2_up, dsp2_first, dsp2_valid})
  );

  // result stations, a lane being its thread index and data
  for (genvar lane = 0; lane < 8; lane++) begin : g_res2_lane
    assign res2_lanes[74*lane +: 74] = {res2_thread[10*lane +: 10], res2_data[64*lane +: 64]};
    assign slice2_res_thread[10*lane +: 10] = res2_slice_lanes[74*lane+64 +: 10];
    assign slice2_res_data[64*lane +: 64] = res2_slice_lanes[74*lane +: 64];
  end

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_res2_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (res2_valid),
    .data_in     (res2_lanes),
    .data_out    (res2_port_lanes),
    .control_in  ({res2_slice_up, res2_slice_credit, res2_peer_up, res2_valid}),
    .control_out ({res2_up, res2_credit, res2_port_peer_up, res2_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11)
  ) u_res2_slice_station (
    .clk         (core_clk),
    .rst_n       (slice2_station_rst_n),
    .test_enable (scan_en),
    .load        (res2_port_valid),
    .data_in     (res2_port_lanes),
    .data_out    (res2_slice_lanes),
    .control_in  ({slice2_res_up, slice2_res_credit, res2_port_peer_up, res2_port_valid}),
    .control_out ({res2_slice_up, res2_slice_credit, slice2_res_peer_up, slice2_res_valid})
  );

  // writeback stations
  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (1),
    .CONTROL_WIDTH (11)
  ) u_wb2_slice_station (
    .clk         (core_clk),
    .rst_n       (slice2_station_rst_n),
    .test_enable (scan_en),
    .load        (slice2_wb_valid),
    .data_in     (slice2_wb_data),
    .data_out    (wb2_slice_data),
    .control_in  ({slice2_wb_warp, slice2_wb_beat, wb2_port_peer_up, wb2_port_credit, slice2_wb_up, slice2_wb_valid}),
    .control_out ({wb2_slice_warp, wb2_slice_beat, slice2_wb_peer_up, slice2_wb_credit, wb2_slice_up, wb2_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_wb2_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        ({8{wb2_slice_valid}}),
    .data_in     (wb2_slice_data),
    .data_out    (wb2_data),
    .control_in  ({wb2_slice_warp, wb2_slice_beat, wb2_peer_up, wb2_credit, wb2_slice_up, wb2_slice_valid}),
    .control_out ({wb2_warp, wb2_beat, wb2_port_peer_up, wb2_port_credit, wb2_up, wb2_valid})
  );

  // Configuration, events and the slice reset. The port station sits beside the core
  // copy, and the reset bit in it resets the slice stations of this slice.
  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (14)
  ) u_cfg2_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (cfg_load),
    .data_in     ({cfg_enable[2], cfg_flush_cycles[47:32], cfg_res_credits[11:8]}),
    .data_out    (cfg2_port_payload),
    .control_in  ({cfg2_slice_events, cfg_load, cfg_valid, core_rst_n_q}),
    .control_out ({cfg2_port_events, cfg2_port_load, cfg2_port_valid, slice2_station_rst_n})
  );

  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (13)
  ) u_cfg2_slice_station (
    .clk         (core_clk),
    .rst_n       (slice2_station_rst_n),
    .test_enable (scan_en),
    .load        (cfg2_port_load),
    .data_in     (cfg2_port_payload),
    .data_out    ({slice2_cfg_enable, slice2_cfg_flush_cycles, slice2_cfg_res_credits}),
    .control_in  ({slice2_ev_err_busy, slice2_ev_err_extra, slice2_ev_wb_warp, slice2_ev_rec_out, slice2_ev_rec_in, cfg2_port_valid, slice2_station_rst_n}),
    .control_out ({cfg2_slice_events, slice2_cfg_valid, slice2_rst_n})
  );

  assign ev_rec_in[11:8]  = cfg2_port_events[3:0];
  assign ev_rec_out[11:8] = cfg2_port_events[7:4];
  assign ev_wb_warp[2]    = cfg2_port_events[8];
  assign ev_err_extra[2]  = cfg2_port_events[9];
  assign ev_err_busy[2]   = cfg2_port_events[10];

  hgs_slice u_slice2 (
    .core_clk         (core_clk),
    .rst_n            (slice2_rst_n),
    .trv_valid        (slice2_trv_valid),
    .trv_rec          (slice2_trv_rec),
    .trv_ready        (slice2_trv_ready),
    .dsp_valid        (slice2_dsp_valid),
    .dsp_rec          (slice2_dsp_rec),
    .dsp_first        (slice2_dsp_first),
    .dsp_credit       (slice2_dsp_credit),
    .dsp_up           (slice2_dsp_up),
    .dsp_peer_up      (slice2_dsp_peer_up),
    .res_valid        (slice2_res_valid),
    .res_thread       (slice2_res_thread),
    .res_data         (slice2_res_data),
    .res_credit       (slice2_res_credit),
    .res_up           (slice2_res_up),
    .res_peer_up      (slice2_res_peer_up),
    .wb_valid         (slice2_wb_valid),
    .wb_warp          (slice2_wb_warp),
    .wb_beat          (slice2_wb_beat),
    .wb_data          (slice2_wb_data),
    .wb_credit        (slice2_wb_credit),
    .wb_up            (slice2_wb_up),
    .wb_peer_up       (slice2_wb_peer_up),
    .cfg_valid        (slice2_cfg_valid),
    .cfg_enable       (slice2_cfg_enable),
    .cfg_flush_cycles (slice2_cfg_flush_cycles),
    .cfg_res_credits  (slice2_cfg_res_credits),
    .ev_rec_in        (slice2_ev_rec_in),
    .ev_rec_out       (slice2_ev_rec_out),
    .ev_wb_warp       (slice2_ev_wb_warp),
    .ev_err_extra     (slice2_ev_err_extra),
    .ev_err_busy      (slice2_ev_err_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (slice_scan_out[23:16])
  );

  // slice 3

  logic [7:0]    trv3_take;
  logic [7:0]    trv3_port_valid;
  logic [1023:0] trv3_port_rec;
  logic          trv3_slice_ready;

  logic [1023:0] dsp3_slice_rec;
  logic [7:0]    dsp3_slice_valid;
  logic [7:0]    dsp3_slice_first;
  logic          dsp3_slice_up;
  logic          dsp3_port_credit;
  logic          dsp3_port_peer_up;

  logic [591:0]  res3_lanes;
  logic [591:0]  res3_port_lanes;
  logic [591:0]  res3_slice_lanes;
  logic [7:0]    res3_port_valid;
  logic          res3_port_peer_up;
  logic          res3_slice_credit;
  logic          res3_slice_up;

  logic [511:0]  wb3_slice_data;
  logic [4:0]    wb3_slice_warp;
  logic [1:0]    wb3_slice_beat;
  logic          wb3_slice_valid;
  logic          wb3_slice_up;
  logic          wb3_port_credit;
  logic          wb3_port_peer_up;

  logic [20:0]   cfg3_port_payload;
  logic          cfg3_port_load;
  logic          cfg3_port_valid;
  logic [10:0]   cfg3_port_events;
  logic [10:0]   cfg3_slice_events;
  logic          slice3_station_rst_n;

  logic          slice3_rst_n;
  logic          slice3_cfg_valid;
  logic          slice3_cfg_enable;
  logic [15:0]   slice3_cfg_flush_cycles;
  logic [3:0]    slice3_cfg_res_credits;
  logic [3:0]    slice3_ev_rec_in;
  logic [3:0]    slice3_ev_rec_out;
  logic          slice3_ev_wb_warp;
  logic          slice3_ev_err_extra;
  logic          slice3_ev_err_busy;
  logic [7:0]    slice3_trv_valid;
  logic [1023:0] slice3_trv_rec;
  logic          slice3_trv_ready;
  logic [7:0]    slice3_dsp_valid;
  logic [1023:0] slice3_dsp_rec;
  logic [7:0]    slice3_dsp_first;
  logic          slice3_dsp_credit;
  logic          slice3_dsp_up;
  logic          slice3_dsp_peer_up;
  logic [7:0]    slice3_res_valid;
  logic [79:0]   slice3_res_thread;
  logic [511:0]  slice3_res_data;
  logic          slice3_res_credit;
  logic          slice3_res_up;
  logic          slice3_res_peer_up;
  logic          slice3_wb_valid;
  logic [4:0]    slice3_wb_warp;
  logic [1:0]    slice3_wb_beat;
  logic [511:0]  slice3_wb_data;
  logic          slice3_wb_credit;
  logic          slice3_wb_up;
  logic          slice3_wb_peer_up;

  // traversal stations
  assign trv3_take = trv3_valid & {8{trv3_ready}};

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9),
    .RESET_STAGE   (1'b1)
  ) u_trv3_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (trv3_take),
    .data_in     (trv3_rec),
    .data_out    (trv3_port_rec),
    .control_in  ({trv3_slice_ready, trv3_take}),
    .control_out ({trv3_ready, trv3_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (9)
  ) u_trv3_slice_station (
    .clk         (core_clk),
    .rst_n       (slice3_station_rst_n),
    .test_enable (scan_en),
    .load        (trv3_port_valid),
    .data_in     (trv3_port_rec),
    .data_out    (slice3_trv_rec),
    .control_in  ({slice3_trv_ready, trv3_port_valid}),
    .control_out ({trv3_slice_ready, slice3_trv_valid})
  );

  // dispatch stations
  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19)
  ) u_dsp3_slice_station (
    .clk         (core_clk),
    .rst_n       (slice3_station_rst_n),
    .test_enable (scan_en),
    .load        (slice3_dsp_valid),
    .data_in     (slice3_dsp_rec),
    .data_out    (dsp3_slice_rec),
    .control_in  ({dsp3_port_peer_up, dsp3_port_credit, slice3_dsp_up, slice3_dsp_first, slice3_dsp_valid}),
    .control_out ({slice3_dsp_peer_up, slice3_dsp_credit, dsp3_slice_up, dsp3_slice_first, dsp3_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (1024),
    .LANES         (8),
    .CONTROL_WIDTH (19),
    .RESET_STAGE   (1'b1)
  ) u_dsp3_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (dsp3_slice_valid),
    .data_in     (dsp3_slice_rec),
    .data_out    (dsp3_rec),
    .control_in  ({dsp3_peer_up, dsp3_credit, dsp3_slice_up, dsp3_slice_first, dsp3_slice_valid}),
    .control_out ({dsp3_port_peer_up, dsp3_port_credit, dsp3_up, dsp3_first, dsp3_valid})
  );

  // result stations, a lane being its thread index and data
  for (genvar lane = 0; lane < 8; lane++) begin : g_res3_lane
    assign res3_lanes[74*lane +: 74] = {res3_thread[10*lane +: 10], res3_data[64*lane +: 64]};
    assign slice3_res_thread[10*lane +: 10] = res3_slice_lanes[74*lane+64 +: 10];
    assign slice3_res_data[64*lane +: 64] = res3_slice_lanes[74*lane +: 64];
  end

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_res3_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (res3_valid),
    .data_in     (res3_lanes),
    .data_out    (res3_port_lanes),
    .control_in  ({res3_slice_up, res3_slice_credit, res3_peer_up, res3_valid}),
    .control_out ({res3_up, res3_credit, res3_port_peer_up, res3_port_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (592),
    .LANES         (8),
    .CONTROL_WIDTH (11)
  ) u_res3_slice_station (
    .clk         (core_clk),
    .rst_n       (slice3_station_rst_n),
    .test_enable (scan_en),
    .load        (res3_port_valid),
    .data_in     (res3_port_lanes),
    .data_out    (res3_slice_lanes),
    .control_in  ({slice3_res_up, slice3_res_credit, res3_port_peer_up, res3_port_valid}),
    .control_out ({res3_slice_up, res3_slice_credit, slice3_res_peer_up, slice3_res_valid})
  );

  // writeback stations
  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (1),
    .CONTROL_WIDTH (11)
  ) u_wb3_slice_station (
    .clk         (core_clk),
    .rst_n       (slice3_station_rst_n),
    .test_enable (scan_en),
    .load        (slice3_wb_valid),
    .data_in     (slice3_wb_data),
    .data_out    (wb3_slice_data),
    .control_in  ({slice3_wb_warp, slice3_wb_beat, wb3_port_peer_up, wb3_port_credit, slice3_wb_up, slice3_wb_valid}),
    .control_out ({wb3_slice_warp, wb3_slice_beat, slice3_wb_peer_up, slice3_wb_credit, wb3_slice_up, wb3_slice_valid})
  );

  hgs_station #(
    .DATA_WIDTH    (512),
    .LANES         (8),
    .CONTROL_WIDTH (11),
    .RESET_STAGE   (1'b1)
  ) u_wb3_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        ({8{wb3_slice_valid}}),
    .data_in     (wb3_slice_data),
    .data_out    (wb3_data),
    .control_in  ({wb3_slice_warp, wb3_slice_beat, wb3_peer_up, wb3_credit, wb3_slice_up, wb3_slice_valid}),
    .control_out ({wb3_warp, wb3_beat, wb3_port_peer_up, wb3_port_credit, wb3_up, wb3_valid})
  );

  // Configuration, events and the slice reset. The port station sits beside the core
  // copy, and the reset bit in it resets the slice stations of this slice.
  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (14)
  ) u_cfg3_port_station (
    .clk         (core_clk),
    .rst_n       (core_rst_n_q),
    .test_enable (scan_en),
    .load        (cfg_load),
    .data_in     ({cfg_enable[3], cfg_flush_cycles[63:48], cfg_res_credits[15:12]}),
    .data_out    (cfg3_port_payload),
    .control_in  ({cfg3_slice_events, cfg_load, cfg_valid, core_rst_n_q}),
    .control_out ({cfg3_port_events, cfg3_port_load, cfg3_port_valid, slice3_station_rst_n})
  );

  hgs_station #(
    .DATA_WIDTH    (21),
    .LANES         (1),
    .CONTROL_WIDTH (13)
  ) u_cfg3_slice_station (
    .clk         (core_clk),
    .rst_n       (slice3_station_rst_n),
    .test_enable (scan_en),
    .load        (cfg3_port_load),
    .data_in     (cfg3_port_payload),
    .data_out    ({slice3_cfg_enable, slice3_cfg_flush_cycles, slice3_cfg_res_credits}),
    .control_in  ({slice3_ev_err_busy, slice3_ev_err_extra, slice3_ev_wb_warp, slice3_ev_rec_out, slice3_ev_rec_in, cfg3_port_valid, slice3_station_rst_n}),
    .control_out ({cfg3_slice_events, slice3_cfg_valid, slice3_rst_n})
  );

  assign ev_rec_in[15:12]  = cfg3_port_events[3:0];
  assign ev_rec_out[15:12] = cfg3_port_events[7:4];
  assign ev_wb_warp[3]     = cfg3_port_events[8];
  assign ev_err_extra[3]   = cfg3_port_events[9];
  assign ev_err_busy[3]    = cfg3_port_events[10];

  hgs_slice u_slice3 (
    .core_clk         (core_clk),
    .rst_n            (slice3_rst_n),
    .trv_valid        (slice3_trv_valid),
    .trv_rec          (slice3_trv_rec),
    .trv_ready        (slice3_trv_ready),
    .dsp_valid        (slice3_dsp_valid),
    .dsp_rec          (slice3_dsp_rec),
    .dsp_first        (slice3_dsp_first),
    .dsp_credit       (slice3_dsp_credit),
    .dsp_up           (slice3_dsp_up),
    .dsp_peer_up      (slice3_dsp_peer_up),
    .res_valid        (slice3_res_valid),
    .res_thread       (slice3_res_thread),
    .res_data         (slice3_res_data),
    .res_credit       (slice3_res_credit),
    .res_up           (slice3_res_up),
    .res_peer_up      (slice3_res_peer_up),
    .wb_valid         (slice3_wb_valid),
    .wb_warp          (slice3_wb_warp),
    .wb_beat          (slice3_wb_beat),
    .wb_data          (slice3_wb_data),
    .wb_credit        (slice3_wb_credit),
    .wb_up            (slice3_wb_up),
    .wb_peer_up       (slice3_wb_peer_up),
    .cfg_valid        (slice3_cfg_valid),
    .cfg_enable       (slice3_cfg_enable),
    .cfg_flush_cycles (slice3_cfg_flush_cycles),
    .cfg_res_credits  (slice3_cfg_res_credits),
    .ev_rec_in        (slice3_ev_rec_in),
    .ev_rec_out       (slice3_ev_rec_out),
    .ev_wb_warp       (slice3_ev_wb_warp),
    .ev_err_extra     (slice3_ev_err_extra),
    .ev_err_busy      (slice3_ev_err_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (slice_scan_out[31:24])
  );

endmodule
