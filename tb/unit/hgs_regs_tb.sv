// Unit testbench of the register file and its core-domain copy
`timescale 1ps/1ps
module hgs_regs_tb;

  localparam int SLICES = 4;

  // register map
  localparam logic [11:0] STATUS      = 12'h000;
  localparam logic [11:0] CTRL        = 12'h100;
  localparam logic [11:0] FLUSH       = 12'h104;
  localparam logic [11:0] RES_CREDITS = 12'h108;
  localparam logic [11:0] ERROR       = 12'h10C;
  localparam logic [11:0] REC_IN      = 12'h110;
  localparam logic [11:0] REC_OUT     = 12'h114;
  localparam logic [11:0] WB_WARPS    = 12'h118;

  localparam int AGE_LIMIT = 40;

  // clocks: 709 ps and 2.5 ns, with a phase that never lines up the edges
  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  always #354.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #1250 hclk = ~hclk;
  end

  logic          hresetn;
  logic          core_rst_n;

  logic          hsel;
  logic [11:0]   haddr;
  logic [1:0]    htrans;
  logic          hwrite;
  logic [2:0]    hsize;
  logic [31:0]   hwdata;
  logic          hready;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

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

  logic          cfg_valid;
  logic [3:0]    cfg_enable;
  logic [63:0]   cfg_flush_cycles;
  logic [15:0]   cfg_res_credits;
  logic [15:0]   ev_rec_in;
  logic [15:0]   ev_rec_out;
  logic [3:0]    ev_wb_warp;
  logic [3:0]    ev_err_extra;
  logic [3:0]    ev_err_busy;

  hgs_regs u_regs (
    .clk               (hclk),
    .rst_n             (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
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
    .rst_n             (core_rst_n),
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

  int errors = 0;

  task automatic mismatch(input string what);
    errors++;
    $display("MISMATCH at %0t ps: %s", $time, what);
  endtask

  // core side: events and the model of the counters

  logic        traffic_on = 1'b0;
  logic        traffic_full = 1'b0;

  // Counter carry test: slice 0's REC_IN is brought to 2^N - 8 modulo 2^N and then
  // passes 2^N in the cycle before a capture, while its carries are still on their way.
  logic        wrap_test = 1'b0;
  logic        wrap_armed = 1'b0;
  logic        wrap_done = 1'b0;
  int unsigned wrap_mask;
  int unsigned wrap_floor;

  function automatic int unsigned wrap_distance();
    return ((wrap_mask - 32'd7) - (total_rec_in[0] & wrap_mask)) & wrap_mask;
  endfunction
  int unsigned total_rec_in [SLICES];
  int unsigned total_rec_out [SLICES];
  int unsigned total_wb_warps [SLICES];

  // error injection, one-shot: 0 none, 1 now, 2 the cycle before a clear arrives,
  // 3 the cycle it arrives, 4 the cycle after
  int          inject_mode = 0;
  int          inject_slice = 0;
  int          inject_bit = 0;
  logic        inject_done = 1'b0;
  logic        arrival_seen = 1'b0;

  // the core's synchronizer of copy_req, repeated here to find the capture cycle
  logic        req_seen_1 = 1'b0;
  logic        req_seen_2 = 1'b0;
  logic        capture_was = 1'b0;

  always @(posedge core_clk) begin
    req_seen_1  <= copy_req;
    req_seen_2  <= req_seen_1;
    capture_was <= req_seen_2 & ~copy_ack;
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        total_rec_in[s]   = 0;
        total_rec_out[s]  = 0;
        total_wb_warps[s] = 0;
      end else begin
        total_rec_in[s]   += 32'(ev_rec_in[4*s +: 4]);
        total_rec_out[s]  += 32'(ev_rec_out[4*s +: 4]);
        total_wb_warps[s] += 32'(ev_wb_warp[s]);
      end
    end
  end

  always @(negedge core_clk) begin
    logic capture_now;
    logic clear_in_copy;
    logic fire;

    if (traffic_full) begin
      ev_rec_in  = {SLICES{4'd8}};
      ev_rec_out = {SLICES{4'd8}};
      ev_wb_warp = '1;
    end else if (traffic_on) begin
      for (int s = 0; s < SLICES; s++) begin
        ev_rec_in[4*s +: 4]  = 4'($urandom % 9);
        ev_rec_out[4*s +: 4] = 4'($urandom % 9);
      end
      ev_wb_warp = 4'($urandom);
    end else begin
      ev_rec_in  = '0;
      ev_rec_out = '0;
      ev_wb_warp = '0;
    end
    if (wrap_test && !wrap_done) begin
      if (wrap_distance() != 0) begin
        ev_rec_in[3:0] = (wrap_distance() >= 8) ? 4'd8 : 4'(wrap_distance());
      end else if (wrap_armed && req_seen_1 && !req_seen_2) begin
        ev_rec_in[3:0] = 4'd8;
        wrap_floor     = total_rec_in[0];
        wrap_done      = 1'b1;
      end else begin
        ev_rec_in[3:0] = 4'd0;
      end
    end

    capture_now   = req_seen_2 & ~copy_ack;
    clear_in_copy = copy_error_clear[2*inject_slice + inject_bit];
    case (inject_mode)
      1: fire = 1'b1;
      2: fire = req_seen_1 & ~req_seen_2 & ~copy_ack & clear_in_copy;
      3: fire = capture_now & clear_in_copy;
      4: fire = capture_was & ~capture_now & clear_in_copy;
      default: fire = 1'b0;
    endcase
    if (capture_now && clear_in_copy) begin
      arrival_seen = 1'b1;
    end

    ev_err_extra = '0;
    ev_err_busy  = '0;
    if (fire && !inject_done) begin
      inject_done = 1'b1;
      if (inject_bit == 0) begin
        ev_err_extra[inject_slice] = 1'b1;
      end else begin
        ev_err_busy[inject_slice] = 1'b1;
      end
    end
  end

  task automatic inject(input int mode, input int slice, input int bit_index);
    inject_slice = slice;
    inject_bit   = bit_index;
    inject_done  = 1'b0;
    arrival_seen = 1'b0;
    inject_mode  = mode;
  endtask

  // history of the counter totals, one entry an hclk cycle, for the snapshot age check
  int unsigned history_rec_in [SLICES][AGE_LIMIT + 1];
  int          hclk_cycle = 0;

  always @(posedge hclk) begin
    hclk_cycle++;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = AGE_LIMIT; k > 0; k--) begin
        history_rec_in[s][k] = history_rec_in[s][k - 1];
      end
      history_rec_in[s][0] = total_rec_in[s];
    end
  end

  // AHB-Lite master: a sequence of pipelined transfers. Signals change 100 ps after
  // the rising edge and read data is taken at the falling edge of the data phase.

  logic [11:0] seq_addr [16];
  logic        seq_write [16];
  logic [2:0]  seq_size [16];
  logic [31:0] seq_wdata [16];
  logic [31:0] seq_rdata [16];
  int          seq_read_cycle [16];

  task automatic ahb_run(input int count);
    for (int i = 0; i <= count; i++) begin
      @(posedge hclk);
      #100;
      if (i < count) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = seq_addr[i];
        hwrite = seq_write[i];
        hsize  = seq_size[i];
        seq_read_cycle[i] = hclk_cycle;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = 12'hFFC;
        hwrite = 1'b0;
        hsize  = 3'b010;
      end
      if (i > 0) begin
        hwdata = seq_write[i - 1] ? seq_wdata[i - 1] : 32'hBAD0_F00D;
      end
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        mismatch("hreadyout low or hresp high");
      end
      if (i > 0 && !seq_write[i - 1]) begin
        seq_rdata[i - 1] = hrdata;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'b010);
    seq_addr[0]  = addr;
    seq_write[0] = 1'b1;
    seq_size[0]  = size;
    seq_wdata[0] = data;
    ahb_run(1);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'b010);
    seq_addr[0]  = addr;
    seq_write[0] = 1'b0;
    seq_size[0]  = size;
    ahb_run(1);
    data = seq_rdata[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) begin
      mismatch($sformatf("%s: read %h at %h, expected %h", what, data, addr, expected));
    end
  endtask

  // back-to-back reads of one register, the result of each in seq_rdata
  task automatic read_run(input logic [11:0] addr, input int count);
    for (int i = 0; i < count; i++) begin
      seq_addr[i]  = addr;
      seq_write[i] = 1'b0;
      seq_size[i]  = 3'b010;
    end
    ahb_run(count);
  endtask

  // After a W1C an error bit reads 0 until a later error sets it, and then stays 1.
  task automatic watch_cleared_bit(input int slice, input int bit_index, input logic expect_set, input string what);
    logic seen_set = 1'b0;
    for (int run = 0; run < 4; run++) begin
      read_run(slice_reg(ERROR, slice), 16);
      for (int i = 0; i < 16; i++) begin
        if (seq_rdata[i][bit_index] === 1'b1) begin
          seen_set = 1'b1;
        end else if (seen_set) begin
          mismatch($sformatf("%s: error bit fell again", what));
        end
        if (seq_rdata[i][bit_index] === 1'b1 && !expect_set) begin
          mismatch($sformatf("%s: cleared error bit read 1", what));
        end
      end
    end
    if (seen_set !== expect_set) begin
      mismatch($sformatf("%s: error bit ended %b, expected %b", what, seen_set, expect_set));
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic logic [11:0] slice_reg(input logic [11:0] base, input int slice);
    return base + 12'(slice * 12'h100);
  endfunction

  // the core copy must equal these within AGE_LIMIT hclk cycles of the last write
  logic [3:0]  expect_enable;
  logic [63:0] expect_flush;
  logic [15:0] expect_credits;
  int          worst_write_latency = 0;

  task automatic check_core_copy(input string what);
    int waited = 0;
    while (waited <= AGE_LIMIT &&
           !(cfg_valid && cfg_enable == expect_enable && cfg_flush_cycles == expect_flush &&
             cfg_res_credits == expect_credits)) begin
      @(posedge hclk);
      waited++;
    end
    if (waited > AGE_LIMIT) begin
      mismatch($sformatf("%s: core copy %b %h %h, expected %b %h %h", what, cfg_enable,
                         cfg_flush_cycles, cfg_res_credits, expect_enable, expect_flush, expect_credits));
    end
    if (waited > worst_write_latency) begin
      worst_write_latency = waited;
    end
  endtask

  task automatic set_defaults();
    expect_enable  = 4'hF;
    expect_flush   = {4{16'h0040}};
    expect_credits = {4{4'd9}};
  endtask

  task automatic check_counters_quiet(input string what);
    traffic_on = 1'b0;
    wait_hclk(AGE_LIMIT + 2);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(slice_reg(REC_IN, s), total_rec_in[s], $sformatf("%s REC_IN %0d", what, s));
      expect_read(slice_reg(REC_OUT, s), total_rec_out[s], $sformatf("%s REC_OUT %0d", what, s));
      expect_read(slice_reg(WB_WARPS, s), total_wb_warps[s], $sformatf("%s WB_WARPS %0d", what, s));
    end
  endtask

  task automatic wait_error_shown(input int slice, input int bit_index, input string what);
    logic [31:0] data;
    int          tries = 0;
    data = '0;
    while (tries < AGE_LIMIT && data[bit_index] !== 1'b1) begin
      ahb_read(slice_reg(ERROR, slice), data);
      tries++;
    end
    if (data[bit_index] !== 1'b1) begin
      mismatch($sformatf("%s: error bit %0d of slice %0d never shown", what, bit_index, slice));
    end
  endtask

  // W1C while an error is injected relative to the clear's arrival
  task automatic clear_test(input int mode, input int slice, input int bit_index, input logic expect_set);
    logic [31:0] data;
    int          waited = 0;

    inject(1, slice, bit_index);
    wait_error_shown(slice, bit_index, "error before clear");

    inject(mode, slice, bit_index);
    ahb_write(slice_reg(ERROR, slice), 32'(1 << bit_index));
    expect_read(slice_reg(ERROR, slice), 32'h0, "read right after W1C");
    while (!(inject_done && arrival_seen) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (!inject_done || !arrival_seen) begin
      mismatch($sformatf("clear mode %0d: clear never arrived", mode));
    end
    inject_mode = 0;
    watch_cleared_bit(slice, bit_index, expect_set, $sformatf("clear mode %0d", mode));
    ahb_read(slice_reg(ERROR, slice), data);
    if (data[bit_index] !== expect_set) begin
      mismatch($sformatf("clear mode %0d: error bit read %b, expected %b", mode, data[bit_index], expect_set));
    end
    if (expect_set) begin
      ahb_write(slice_reg(ERROR, slice), 32'(1 << bit_index));
      wait_hclk(AGE_LIMIT + 2);
      expect_read(slice_reg(ERROR, slice), 32'h0, "final clear");
    end
  endtask

  task automatic carry_test(input int bits);
    traffic_on   = 1'b0;
    traffic_full = 1'b1;
    wrap_mask    = (32'd1 << bits) - 32'd1;
    wrap_armed   = 1'b0;
    wrap_done    = 1'b0;
    wrap_test    = 1'b1;
    while (wrap_distance() != 0) begin
      @(posedge core_clk);
    end
    traffic_full = 1'b0;
    wait_hclk(AGE_LIMIT + 2);
    wrap_armed = 1'b1;
    while (!wrap_done) begin
      @(posedge core_clk);
    end
    for (int run = 0; run < 2; run++) begin
      read_run(slice_reg(REC_IN, 0), 16);
      for (int i = 0; i < 16; i++) begin
        if (seq_rdata[i] < wrap_floor) begin
          mismatch($sformatf("REC_IN %h after a carry at 2^%0d, below %h", seq_rdata[i], bits, wrap_floor));
        end
      end
    end
    wrap_test = 1'b0;
    check_counters_quiet($sformatf("counters after the carry at 2^%0d", bits));
  endtask

  // reads while traffic runs must give a snapshot at most AGE_LIMIT hclk cycles old
  task automatic age_test(input int reads);
    logic [31:0] data;
    int          slice;
    int          cycle;
    int unsigned newest;
    int unsigned oldest;

    traffic_on = 1'b1;
    wait_hclk(AGE_LIMIT + 5);
    for (int i = 0; i < reads; i++) begin
      slice = i % SLICES;
      ahb_read(slice_reg(REC_IN, slice), data);
      cycle  = hclk_cycle - seq_read_cycle[0];
      newest = history_rec_in[slice][cycle];
      oldest = history_rec_in[slice][cycle + AGE_LIMIT > AGE_LIMIT ? AGE_LIMIT : cycle + AGE_LIMIT];
      if (data > newest || data < oldest) begin
        mismatch($sformatf("snapshot age: REC_IN %0d read %0d, allowed %0d to %0d", slice, data, oldest, newest));
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    int          waited;

    void'($urandom(5));
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'b010;
    hwdata       = '0;
    hready       = 1'b1;

    // both resets at power-up, core released first
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    wait_hclk(6);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    wait_hclk(3);
    #100;
    hresetn = 1'b1;

    // reset values, unused addresses, fresh copy
    set_defaults();
    check_core_copy("copy after power-up");
    expect_read(STATUS, 32'h0, "STATUS");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(slice_reg(CTRL, s), 32'h1, "CTRL reset");
      expect_read(slice_reg(FLUSH, s), 32'h40, "FLUSH reset");
      expect_read(slice_reg(RES_CREDITS, s), 32'h9, "RES_CREDITS reset");
      expect_read(slice_reg(ERROR, s), 32'h0, "ERROR reset");
      expect_read(slice_reg(REC_IN, s), 32'h0, "REC_IN reset");
      expect_read(slice_reg(REC_OUT, s), 32'h0, "REC_OUT reset");
      expect_read(slice_reg(WB_WARPS, s), 32'h0, "WB_WARPS reset");
    end
    expect_read(12'h004, 32'h0, "unused 0x004");
    expect_read(12'h0FC, 32'h0, "unused 0x0FC");
    expect_read(12'h11C, 32'h0, "unused 0x11C");
    expect_read(12'h1F8, 32'h0, "unused 0x1F8");
    expect_read(12'h500, 32'h0, "unused 0x500");
    expect_read(12'hFFC, 32'h0, "unused 0xFFC");

    // writes, field widths, clamping and ignored writes
    ahb_write(slice_reg(CTRL, 2), 32'hFFFF_FFFE);
    ahb_write(slice_reg(FLUSH, 1), 32'hFFFF_1234);
    ahb_write(slice_reg(RES_CREDITS, 3), 32'h0000_000F);
    ahb_write(slice_reg(RES_CREDITS, 0), 32'h0000_0005);
    ahb_write(slice_reg(RES_CREDITS, 1), 32'hFFFF_FFF3);
    ahb_write(slice_reg(CTRL, 1), 32'h0, 3'b000);
    ahb_write(slice_reg(CTRL, 3), 32'h0, 3'b001);
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(slice_reg(REC_IN, 0), 32'h1234_5678);
    ahb_write(12'h11C, 32'hFFFF_FFFF);
    ahb_write(12'h800, 32'hFFFF_FFFF);
    expect_read(slice_reg(CTRL, 2), 32'h0, "CTRL write");
    expect_read(slice_reg(FLUSH, 1), 32'h1234, "FLUSH write");
    expect_read(slice_reg(RES_CREDITS, 3), 32'h9, "RES_CREDITS clamp");
    expect_read(slice_reg(RES_CREDITS, 0), 32'h5, "RES_CREDITS write");
    expect_read(slice_reg(RES_CREDITS, 1), 32'h3, "RES_CREDITS low bits");
    expect_read(slice_reg(CTRL, 1), 32'h1, "byte write ignored");
    expect_read(slice_reg(CTRL, 3), 32'h1, "halfword write ignored");
    expect_read(STATUS, 32'h0, "STATUS write ignored");
    expect_read(slice_reg(REC_IN, 0), 32'h0, "REC_IN write ignored");
    expect_read(12'h11C, 32'h0, "unused write ignored");
    expect_read(12'h800, 32'h0, "unused write ignored");
    ahb_read(slice_reg(FLUSH, 1), data, 3'b000);
    if (data !== 32'h1234) begin
      mismatch("byte read does not return the word");
    end
    expect_enable  = 4'b1011;
    expect_flush   = {16'h0040, 16'h0040, 16'h1234, 16'h0040};
    expect_credits = {4'd9, 4'd9, 4'd3, 4'd5};
    check_core_copy("copy after writes");

    // back-to-back transfers: write then read of one register, read-write-read
    seq_addr[0] = slice_reg(FLUSH, 3);  seq_write[0] = 1'b1; seq_size[0] = 3'b010; seq_wdata[0] = 32'h0000_0BCD;
    seq_addr[1] = slice_reg(FLUSH, 3);  seq_write[1] = 1'b0; seq_size[1] = 3'b010;
    seq_addr[2] = slice_reg(RES_CREDITS, 2); seq_write[2] = 1'b1; seq_size[2] = 3'b010; seq_wdata[2] = 32'hC;
    seq_addr[3] = slice_reg(RES_CREDITS, 2); seq_write[3] = 1'b0; seq_size[3] = 3'b010;
    seq_addr[4] = slice_reg(CTRL, 0);   seq_write[4] = 1'b1; seq_size[4] = 3'b010; seq_wdata[4] = 32'h0;
    seq_addr[5] = slice_reg(CTRL, 0);   seq_write[5] = 1'b0; seq_size[5] = 3'b010;
    seq_addr[6] = slice_reg(CTRL, 0);   seq_write[6] = 1'b1; seq_size[6] = 3'b010; seq_wdata[6] = 32'h1;
    seq_addr[7] = slice_reg(FLUSH, 3);  seq_write[7] = 1'b0; seq_size[7] = 3'b010;
    seq_addr[8] = slice_reg(CTRL, 0);   seq_write[8] = 1'b0; seq_size[8] = 3'b010;
    ahb_run(9);
    if (seq_rdata[1] !== 32'h0BCD || seq_rdata[3] !== 32'h9 || seq_rdata[5] !== 32'h0 ||
        seq_rdata[7] !== 32'h0BCD || seq_rdata[8] !== 32'h1) begin
      mismatch($sformatf("back-to-back reads %h %h %h %h %h", seq_rdata[1], seq_rdata[3], seq_rdata[5],
                         seq_rdata[7], seq_rdata[8]));
    end
    expect_flush[63:48]   = 16'h0BCD;
    expect_credits[11:8]  = 4'd9;
    check_core_copy("copy after back-to-back writes");

    // transfers that are not taken: hready low, IDLE and BUSY
    @(posedge hclk);
    #100;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = slice_reg(FLUSH, 0);
    hwrite = 1'b1;
    hready = 1'b0;
    @(posedge hclk);
    #100;
    hwdata = 32'h7777;
    htrans = 2'b01;
    hready = 1'b1;
    @(posedge hclk);
    #100;
    htrans = 2'b00;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    expect_read(slice_reg(FLUSH, 0), 32'h40, "transfer with hready low, IDLE or BUSY taken");

    // counters
    traffic_on = 1'b1;
    wait_core(500);
    check_counters_quiet("counters");
    age_test(40);
    check_counters_quiet("counters after age test");

    // carries between the counter parts at 2^10 and 2^20, the other counters at full rate
    carry_test(10);
    carry_test(20);
    $display("REC_IN of slice 0 at %h, REC_OUT of slice 3 at %h", total_rec_in[0], total_rec_out[3]);
    age_test(20);
    check_counters_quiet("counters after the carry tests");

    // error bits, set, W1C, and errors around the clear's arrival
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 2; b++) begin
        inject(1, s, b);
        wait_error_shown(s, b, "error");
        ahb_write(slice_reg(ERROR, s), 32'(1 << b));
        watch_cleared_bit(s, b, 1'b0, "W1C");
      end
    end
    inject(1, 0, 0);
    wait_error_shown(0, 0, "error before back-to-back W1C");
    seq_addr[0] = slice_reg(ERROR, 0); seq_write[0] = 1'b1; seq_size[0] = 3'b010; seq_wdata[0] = 32'h1;
    seq_addr[1] = slice_reg(ERROR, 0); seq_write[1] = 1'b0; seq_size[1] = 3'b010;
    ahb_run(2);
    if (seq_rdata[1] !== 32'h0) begin
      mismatch("read right after a back-to-back W1C");
    end
    inject(1, 2, 0);
    wait_error_shown(2, 0, "extra");
    inject(1, 2, 1);
    wait_error_shown(2, 1, "busy");
    ahb_write(slice_reg(ERROR, 2), 32'h1);
    expect_read(slice_reg(ERROR, 2), 32'h2, "W1C of one bit");
    wait_hclk(AGE_LIMIT + 2);
    expect_read(slice_reg(ERROR, 2), 32'h2, "W1C of one bit later");
    ahb_write(slice_reg(ERROR, 2), 32'h2);
    wait_hclk(AGE_LIMIT + 2);
    expect_read(slice_reg(ERROR, 2), 32'h0, "W1C of the other bit");

    clear_test(2, 1, 0, 1'b0);
    clear_test(3, 1, 0, 1'b1);
    clear_test(4, 1, 0, 1'b1);
    clear_test(3, 3, 1, 1'b1);
    clear_test(2, 3, 1, 1'b0);

    // hresetn alone in mid-traffic, with a transfer in reset and one in the first cycle after
    ahb_write(slice_reg(CTRL, 0), 32'h0);
    ahb_write(slice_reg(FLUSH, 1), 32'h0007);
    ahb_write(slice_reg(RES_CREDITS, 2), 32'h3);
    expect_enable  = 4'b1010;
    expect_flush   = {16'h0BCD, 16'h0040, 16'h0007, 16'h0040};
    expect_credits = {4'd9, 4'd3, 4'd3, 4'd5};
    check_core_copy("copy before hresetn");
    inject(1, 0, 1);
    wait_error_shown(0, 1, "error before hresetn");
    traffic_on = 1'b1;
    wait_core(50);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    hsel    = 1'b1;
    htrans  = 2'b10;
    haddr   = slice_reg(FLUSH, 3);
    hwrite  = 1'b1;
    hsize   = 3'b010;
    for (int i = 0; i < 3; i++) begin
      @(posedge hclk);
      #100;
      hwdata = 32'h0055;
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        mismatch("hreadyout low in hresetn");
      end
      if (!cfg_valid || cfg_enable[0] !== 1'b0) begin
        mismatch("core copy changed in hresetn");
      end
    end
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    hsel    = 1'b0;
    htrans  = 2'b00;
    seq_addr[0] = slice_reg(CTRL, 3);  seq_write[0] = 1'b1; seq_size[0] = 3'b010; seq_wdata[0] = 32'h0;
    seq_addr[1] = slice_reg(FLUSH, 1); seq_write[1] = 1'b0; seq_size[1] = 3'b010;
    seq_addr[2] = slice_reg(CTRL, 3);  seq_write[2] = 1'b0; seq_size[2] = 3'b010;
    seq_addr[3] = slice_reg(FLUSH, 3); seq_write[3] = 1'b0; seq_size[3] = 3'b010;
    seq_addr[4] = slice_reg(CTRL, 0);  seq_write[4] = 1'b0; seq_size[4] = 3'b010;
    // the first address phase is in this cycle, the one after hresetn rises
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = seq_addr[0];
    hwrite = 1'b1;
    hsize  = 3'b010;
    @(negedge hclk);
    for (int i = 1; i <= 5; i++) begin
      @(posedge hclk);
      #100;
      if (i < 5) begin
        haddr  = seq_addr[i];
        hwrite = seq_write[i];
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
      end
      hwdata = seq_write[i - 1] ? seq_wdata[i - 1] : 32'hBAD0_F00D;
      @(negedge hclk);
      seq_rdata[i - 1] = hrdata;
    end
    if (seq_rdata[1] !== 32'h40 || seq_rdata[2] !== 32'h0 || seq_rdata[3] !== 32'h40 || seq_rdata[4] !== 32'h1) begin
      mismatch($sformatf("after hresetn: reads %h %h %h %h", seq_rdata[1], seq_rdata[2], seq_rdata[3], seq_rdata[4]));
    end
    set_defaults();
    expect_enable[3] = 1'b0;
    check_core_copy("copy after hresetn");
    wait_error_shown(0, 1, "core error kept through hresetn");
    check_counters_quiet("counters through hresetn");

    // core reset alone in mid-traffic, with reads and a write during it
    ahb_write(slice_reg(FLUSH, 2), 32'h0099);
    expect_flush[47:32] = 16'h0099;
    check_core_copy("copy before core reset");
    inject(1, 1, 0);
    wait_error_shown(1, 0, "error before core reset");
    traffic_on = 1'b1;
    wait_core(100);
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    if (cfg_valid !== 1'b0 || cfg_enable !== 4'hF || cfg_flush_cycles !== {4{16'h0040}} ||
        cfg_res_credits !== {4{4'd9}}) begin
      mismatch("core copy not at reset values in core reset");
    end
    // STATUS and REC_IN back to back: once CORE_RESET reads 1 the counter reads 0
    for (int i = 0; i < 16; i += 2) begin
      seq_addr[i]     = STATUS;
      seq_addr[i + 1] = slice_reg(REC_IN, 0);
      seq_write[i]     = 1'b0;
      seq_write[i + 1] = 1'b0;
      seq_size[i]      = 3'b010;
      seq_size[i + 1]  = 3'b010;
    end
    ahb_run(16);
    data = '0;
    for (int i = 0; i < 16; i += 2) begin
      if (seq_rdata[i] === 32'h1) begin
        data = 32'h1;
        if (seq_rdata[i + 1] !== 32'h0) begin
          mismatch($sformatf("REC_IN read %h right after CORE_RESET", seq_rdata[i + 1]));
        end
      end
    end
    if (data !== 32'h1) begin
      mismatch("STATUS.CORE_RESET not seen");
    end
    expect_read(slice_reg(REC_IN, 0), 32'h0, "REC_IN in core reset");
    expect_read(slice_reg(WB_WARPS, 3), 32'h0, "WB_WARPS in core reset");
    expect_read(slice_reg(ERROR, 1), 32'h0, "ERROR in core reset");
    expect_read(slice_reg(FLUSH, 2), 32'h99, "FLUSH in core reset");
    ahb_write(slice_reg(CTRL, 1), 32'h0);
    expect_enable[1] = 1'b0;
    wait_hclk(10);
    if (cfg_valid !== 1'b0) begin
      mismatch("cfg_valid in core reset");
    end
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    waited = 0;
    while (!cfg_valid) begin
      @(posedge core_clk);
      if (!cfg_valid && (cfg_enable !== 4'hF || cfg_flush_cycles !== {4{16'h0040}})) begin
        mismatch("core copy not at reset values before the fresh copy");
      end
      waited++;
    end
    $display("fresh copy %0d core cycles after core reset", waited);
    check_core_copy("fresh copy after core reset");
    wait_hclk(4);
    expect_read(STATUS, 32'h0, "STATUS after core reset");
    expect_read(slice_reg(ERROR, 1), 32'h0, "ERROR after core reset");
    check_counters_quiet("counters after core reset");

    // one-cycle core reset, then traffic again
    traffic_on = 1'b1;
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
    wait_core(200);
    check_core_copy("copy after one-cycle core reset");
    check_counters_quiet("counters after one-cycle core reset");

    $display("worst write-to-core latency %0d hclk cycles", worst_write_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
