// Four-state reset check of the top level: no control output is unknown once reset has acted
`timescale 1ns/1ps

module hgs_top_xcheck_tb;

  localparam real CORE_NS = 0.709;
  localparam real HCLK_NS = 2.5;

  // The core reset passes the top's reset register and then the port stations' control
  // registers, which drive every core output, so core outputs are checked from the
  // third rising edge of the reset on. The register file resets in one hclk edge, and
  // its outputs are checked from the second. The core reset outlasts hresetn, so that the
  // first reads meet a core in reset.
  localparam int CORE_RESET_CYCLES = 48;
  localparam int CORE_RESET_DEPTH  = 3;
  localparam int HCLK_RESET_CYCLES = 6;
  localparam int HCLK_RESET_DEPTH  = 2;
  localparam int IDLE_CYCLES       = 400;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  `define SLICE_SIGNALS(s) \
    logic [7:0]    trv``s``_valid; \
    logic [1023:0] trv``s``_rec; \
    logic          trv``s``_ready; \
    logic [7:0]    dsp``s``_valid; \
    logic [1023:0] dsp``s``_rec; \
    logic [7:0]    dsp``s``_first; \
    logic          dsp``s``_credit; \
    logic          dsp``s``_up; \
    logic          dsp``s``_peer_up; \
    logic [7:0]    res``s``_valid; \
    logic [79:0]   res``s``_thread; \
    logic [511:0]  res``s``_data; \
    logic          res``s``_credit; \
    logic          res``s``_up; \
    logic          res``s``_peer_up; \
    logic          wb``s``_valid; \
    logic [4:0]    wb``s``_warp; \
    logic [1:0]    wb``s``_beat; \
    logic [511:0]  wb``s``_data; \
    logic          wb``s``_credit; \
    logic          wb``s``_up; \
    logic          wb``s``_peer_up;

  `SLICE_SIGNALS(0)
  `SLICE_SIGNALS(1)
  `SLICE_SIGNALS(2)
  `SLICE_SIGNALS(3)

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          scan_en = 1'b0;
  logic [41:0]   scan_in;
  logic [41:0]   scan_out;

  `define SLICE_PORTS(s) \
    .trv``s``_valid   (trv``s``_valid), \
    .trv``s``_rec     (trv``s``_rec), \
    .trv``s``_ready   (trv``s``_ready), \
    .dsp``s``_valid   (dsp``s``_valid), \
    .dsp``s``_rec     (dsp``s``_rec), \
    .dsp``s``_first   (dsp``s``_first), \
    .dsp``s``_credit  (dsp``s``_credit), \
    .dsp``s``_up      (dsp``s``_up), \
    .dsp``s``_peer_up (dsp``s``_peer_up), \
    .res``s``_valid   (res``s``_valid), \
    .res``s``_thread  (res``s``_thread), \
    .res``s``_data    (res``s``_data), \
    .res``s``_credit  (res``s``_credit), \
    .res``s``_up      (res``s``_up), \
    .res``s``_peer_up (res``s``_peer_up), \
    .wb``s``_valid    (wb``s``_valid), \
    .wb``s``_warp     (wb``s``_warp), \
    .wb``s``_beat     (wb``s``_beat), \
    .wb``s``_data     (wb``s``_data), \
    .wb``s``_credit   (wb``s``_credit), \
    .wb``s``_up       (wb``s``_up), \
    .wb``s``_peer_up  (wb``s``_peer_up),

  hgs_top dut (
    `SLICE_PORTS(0)
    `SLICE_PORTS(1)
    `SLICE_PORTS(2)
    `SLICE_PORTS(3)
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(HCLK_NS / 2.0) hclk = ~hclk;

  // checks
  int  core_cycle = 0;
  int  hclk_cycle = 0;
  int  unknown_cycles = 0;
  int  unknown_reads = 0;
  int  reads = 0;
  int  reported = 0;
  int  unknown_first[string];
  int  unknown_count[string];
  int  core_checked = 0;
  int  hclk_checked = 0;
  int  up_seen = 0;
  bit  core_checking = 1'b0;
  bit  hclk_checking = 1'b0;
  bit  bad;

  `define XCHECK(signal, cycle) \
    if ($isunknown(signal)) begin \
      bad = 1'b1; \
      if (!unknown_count.exists(`"signal`")) begin \
        unknown_first[`"signal`"] = cycle; \
        unknown_count[`"signal`"] = 0; \
      end \
      unknown_count[`"signal`"]++; \
      if (reported < 20) begin \
        $display("XCHECK at cycle %0d: %s = %b", cycle, `"signal`", signal); \
        reported++; \
      end \
    end

  `define XCHECK_SLICE(s) \
    `XCHECK(trv``s``_ready, core_cycle) \
    `XCHECK(dsp``s``_valid, core_cycle) \
    `XCHECK(dsp``s``_first, core_cycle) \
    `XCHECK(dsp``s``_up, core_cycle) \
    `XCHECK(res``s``_credit, core_cycle) \
    `XCHECK(res``s``_up, core_cycle) \
    `XCHECK(wb``s``_valid, core_cycle) \
    `XCHECK(wb``s``_warp, core_cycle) \
    `XCHECK(wb``s``_beat, core_cycle) \
    `XCHECK(wb``s``_up, core_cycle) \
    if (dsp``s``_up === 1'b1 && res``s``_up === 1'b1 && wb``s``_up === 1'b1) up_seen |= 1 << s;

  // Core outputs are read at the falling edge of core_clk, and the AHB outputs at the
  // falling edge of hclk, half a cycle from either rising edge.
  always @(negedge core_clk) begin
    if (core_checking) begin
      bad = 1'b0;
      `XCHECK_SLICE(0)
      `XCHECK_SLICE(1)
      `XCHECK_SLICE(2)
      `XCHECK_SLICE(3)
      core_checked++;
      if (bad) unknown_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_checking) begin
      bad = 1'b0;
      `XCHECK(ahb_hreadyout, hclk_cycle)
      `XCHECK(ahb_hresp, hclk_cycle)
      hclk_checked++;
      if (bad) unknown_cycles++;
    end
  end

  always @(posedge core_clk) core_cycle++;
  always @(posedge hclk) hclk_cycle++;

  // core inputs: unknown in reset, idle after it with the data still unknown
  `define SLICE_INPUTS(s, valid, credit, peer) \
    trv``s``_valid   = valid; \
    trv``s``_rec     = 'x; \
    dsp``s``_credit  = credit; \
    dsp``s``_peer_up = peer; \
    res``s``_valid   = valid; \
    res``s``_thread  = 'x; \
    res``s``_data    = 'x; \
    res``s``_peer_up = peer; \
    wb``s``_credit   = credit; \
    wb``s``_peer_up  = peer;

  task automatic core_inputs_unknown();
    `SLICE_INPUTS(0, 'x, 'x, 'x)
    `SLICE_INPUTS(1, 'x, 'x, 'x)
    `SLICE_INPUTS(2, 'x, 'x, 'x)
    `SLICE_INPUTS(3, 'x, 'x, 'x)
    scan_in = 'x;
  endtask

  task automatic core_inputs_idle();
    `SLICE_INPUTS(0, '0, 1'b0, 1'b1)
    `SLICE_INPUTS(1, '0, 1'b0, 1'b1)
    `SLICE_INPUTS(2, '0, 1'b0, 1'b1)
    `SLICE_INPUTS(3, '0, 1'b0, 1'b1)
    scan_in = 'x;
  endtask

  // AHB: no transfer, with select and address-phase fields unknown. HTRANS is IDLE in
  // reset, as AHB asks of the master.
  task automatic ahb_idle(logic select);
    ahb_hsel   = select;
    ahb_haddr  = 'x;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 'x;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
    ahb_hwdata = 'x;
  endtask

  // One word read: address phase, then hrdata is checked in the data phase.
  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(negedge hclk);
    ahb_idle(1'b0);
    reads++;
    if ($isunknown(ahb_hrdata)) begin
      unknown_reads++;
      $display("XCHECK read of 0x%03h at hclk cycle %0d gives ahb_hrdata = %h", address, hclk_cycle, ahb_hrdata);
    end
  endtask

  task automatic read_all();
    ahb_read(12'h000);
    for (int s = 0; s < 4; s++) begin
      for (int word = 0; word < 7; word++) begin
        ahb_read(12'(12'h100 + 12'h100 * s + 4 * word));
      end
    end
    ahb_read(12'h800);
  endtask

  // core domain
  initial begin
    core_inputs_unknown();
    repeat (CORE_RESET_DEPTH) @(posedge core_clk);
    @(negedge core_clk);
    core_checking = 1'b1;
    repeat (CORE_RESET_CYCLES - CORE_RESET_DEPTH) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_inputs_idle();
  end

  // register file domain
  initial begin
    ahb_idle(1'bx);
    repeat (HCLK_RESET_DEPTH) @(posedge hclk);
    @(negedge hclk);
    hclk_checking = 1'b1;
    repeat (HCLK_RESET_CYCLES - HCLK_RESET_DEPTH) @(negedge hclk);
    hresetn = 1'b1;
    ahb_idle(1'b0);

    // Reads from the first cycle after hresetn, while the core is still in reset, and
    // again once the configuration copy and the snapshots have arrived.
    read_all();
    wait (core_cycle >= CORE_RESET_CYCLES + IDLE_CYCLES);
    read_all();
    @(negedge hclk);

    $display("XCHECK checked %0d core and %0d hclk cycles and %0d reads, %0d cycles and %0d reads unknown",
             core_checked, hclk_checked, reads, unknown_cycles, unknown_reads);
    foreach (unknown_count[name]) begin
      $display("XCHECK unknown: %s from cycle %0d, in %0d cycles", name, unknown_first[name], unknown_count[name]);
    end
    $display("XCHECK slices with every link up: %b", up_seen[3:0]);
    if (unknown_cycles > 0 || unknown_reads > 0) begin
      $error("XCHECK FAIL: unknown control outputs");
    end else if (up_seen != 4'b1111) begin
      $error("XCHECK FAIL: a slice's links did not come up, so its outputs were not seen live");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
