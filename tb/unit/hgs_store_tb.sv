// Unit testbench for the record store, its memory wrapper and the macro model
`timescale 1ns/1ps
module hgs_store_tb;

  logic clk = 1'b0;
  always #0.3545 clk = ~clk;

  int errors = 0;

  // record store
  logic [7:0]    wr_en;
  logic [55:0]   wr_addr;
  logic [1023:0] wr_data;
  logic [7:0]    rd_en;
  logic [55:0]   rd_addr;
  logic [1023:0] rd_data;

  hgs_store dut (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // one macro alone, for the write mask
  logic        m_ren;
  logic [6:0]  m_raddr;
  logic [63:0] m_rdata;
  logic        m_wen;
  logic [6:0]  m_waddr;
  logic [63:0] m_wdata;
  logic [63:0] m_wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (m_ren),
    .raddr_in  (m_raddr),
    .rdata_out (m_rdata),
    .wclk      (clk),
    .wen_in    (m_wen),
    .waddr_in  (m_waddr),
    .wdata_in  (m_wdata),
    .wmask_in  (m_wmask)
  );

  logic [127:0] store_model [8][128];
  logic [63:0]  macro_model [128];
  logic [127:0] expect_data [8];
  logic [63:0]  expect_macro;
  bit           have_expect [8];

  initial begin
    wr_en = '0;
    rd_en = '0;
    m_ren = 1'b0;
    m_wen = 1'b0;
    wr_addr = '0;
    rd_addr = '0;
    wr_data = '0;
    m_waddr = '0;
    m_raddr = '0;
    m_wdata = '0;
    m_wmask = '0;

    // fill every word of every bank
    for (int addr = 0; addr < 128; addr++) begin
      @(negedge clk);
      for (int bank = 0; bank < 8; bank++) begin
        logic [127:0] data;
        data = {$urandom, $urandom, $urandom, $urandom};
        wr_en[bank] = 1'b1;
        wr_addr[7*bank +: 7] = 7'(addr);
        wr_data[128*bank +: 128] = data;
        store_model[bank][addr] = data;
        have_expect[bank] = 0;
      end
    end
    @(negedge clk);
    wr_en = '0;

    // random reads and writes of other addresses; data comes the cycle after a read
    // and stays until the next read of that bank
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      for (int bank = 0; bank < 8; bank++) begin
        if (have_expect[bank]) begin
          if (rd_data[128*bank +: 128] !== expect_data[bank]) begin
            $display("ERROR: bank %0d read %h, expected %h", bank, rd_data[128*bank +: 128], expect_data[bank]);
            errors++;
          end
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        int raddr;
        int waddr;
        raddr = $urandom % 128;
        waddr = (raddr + 1 + $urandom % 127) % 128;
        rd_en[bank] = ($urandom % 3) != 0;
        rd_addr[7*bank +: 7] = 7'(raddr);
        wr_en[bank] = ($urandom % 2) != 0;
        wr_addr[7*bank +: 7] = 7'(waddr);
        wr_data[128*bank +: 128] = {$urandom, $urandom, $urandom, $urandom};
        if (rd_en[bank]) begin
          expect_data[bank] = store_model[bank][raddr];
          have_expect[bank] = 1;
        end
        if (wr_en[bank]) begin
          store_model[bank][waddr] = wr_data[128*bank +: 128];
        end
      end
    end
    @(negedge clk);
    wr_en = '0;
    rd_en = '0;

    // macro: masked writes keep the unmasked bits
    for (int addr = 0; addr < 128; addr++) begin
      @(negedge clk);
      m_wen = 1'b1;
      m_waddr = 7'(addr);
      m_wdata = {$urandom, $urandom};
      m_wmask = '1;
      macro_model[addr] = m_wdata;
    end
    for (int n = 0; n < 1000; n++) begin
      @(negedge clk);
      if ((n > 0) && (m_rdata !== expect_macro)) begin
        $display("ERROR: macro read %h, expected %h", m_rdata, expect_macro);
        errors++;
      end
      m_ren = 1'b1;
      m_raddr = 7'($urandom % 128);
      m_wen = 1'b1;
      m_waddr = (m_raddr + 7'd1 + 7'($urandom % 127));
      m_wdata = {$urandom, $urandom};
      m_wmask = {$urandom, $urandom};
      expect_macro = macro_model[m_raddr];
      macro_model[m_waddr] = (macro_model[m_waddr] & ~m_wmask) | (m_wdata & m_wmask);
    end
    @(negedge clk);
    m_wen = 1'b0;
    m_ren = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
