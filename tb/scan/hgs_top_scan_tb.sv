// Scan shift of the top's stitched netlist with its slices, both clocks at the shift clock of 10 ns
`timescale 1ns/1ps

module hgs_top_scan_tb;

  localparam real SHIFT_NS = 10.0;

  logic          shift_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [41:0]   scan_in;
  logic [41:0]   scan_out;
  logic          done;
  logic          passed;

  // Functional inputs are held low and functional outputs are left open.
  `define SLICE_PORTS(s) \
    .trv``s``_valid   ('0), \
    .trv``s``_rec     ('0), \
    .trv``s``_ready   (), \
    .dsp``s``_valid   (), \
    .dsp``s``_rec     (), \
    .dsp``s``_first   (), \
    .dsp``s``_credit  (1'b0), \
    .dsp``s``_up      (), \
    .dsp``s``_peer_up (1'b0), \
    .res``s``_valid   ('0), \
    .res``s``_thread  ('0), \
    .res``s``_data    ('0), \
    .res``s``_credit  (), \
    .res``s``_up      (), \
    .res``s``_peer_up (1'b0), \
    .wb``s``_valid    (), \
    .wb``s``_warp     (), \
    .wb``s``_beat     (), \
    .wb``s``_data     (), \
    .wb``s``_credit   (1'b0), \
    .wb``s``_up       (), \
    .wb``s``_peer_up  (1'b0),

  hgs_top dut (
    `SLICE_PORTS(0)
    `SLICE_PORTS(1)
    `SLICE_PORTS(2)
    `SLICE_PORTS(3)
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .hclk          (shift_clk),
    .hresetn       (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  hgs_scan_shift #(.CHAINS(42)) u_shift (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
  );

  always #(SHIFT_NS / 2.0) shift_clk = ~shift_clk;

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
