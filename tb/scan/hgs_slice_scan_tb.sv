// Scan shift of the slice's stitched netlist at the shift clock of 10 ns
`timescale 1ns/1ps

module hgs_slice_scan_tb;

  localparam real SHIFT_NS = 10.0;

  logic          core_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          done;
  logic          passed;

  // Functional inputs are held low and functional outputs are left open.
  hgs_slice dut (
    .core_clk         (core_clk),
    .rst_n            (1'b1),
    .trv_valid        ('0),
    .trv_rec          ('0),
    .trv_ready        (),
    .dsp_valid        (),
    .dsp_rec          (),
    .dsp_first        (),
    .dsp_credit       (1'b0),
    .dsp_up           (),
    .dsp_peer_up      (1'b0),
    .res_valid        ('0),
    .res_thread       ('0),
    .res_data         ('0),
    .res_credit       (),
    .res_up           (),
    .res_peer_up      (1'b0),
    .wb_valid         (),
    .wb_warp          (),
    .wb_beat          (),
    .wb_data          (),
    .wb_credit        (1'b0),
    .wb_up            (),
    .wb_peer_up       (1'b0),
    .cfg_valid        (1'b0),
    .cfg_enable       (1'b0),
    .cfg_flush_cycles ('0),
    .cfg_res_credits  ('0),
    .ev_rec_in        (),
    .ev_rec_out       (),
    .ev_wb_warp       (),
    .ev_err_extra     (),
    .ev_err_busy      (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  hgs_scan_shift #(.CHAINS(8)) u_shift (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
  );

  always #(SHIFT_NS / 2.0) core_clk = ~core_clk;

  initial begin
    wait (done);
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
