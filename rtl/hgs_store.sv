// Record store: 8 banks of 128 records, each bank two 64-bit macros side by side
module hgs_store
  import hgs_pkg::BANKS;
  import hgs_pkg::BANK_ADDR_WIDTH;
  import hgs_pkg::STORE_WIDTH;
(
  input  logic                               clk,

  input  logic [BANKS-1:0]                   wr_en,
  input  logic [BANKS*BANK_ADDR_WIDTH-1:0]   wr_addr,
  input  logic [BANKS*STORE_WIDTH-1:0]       wr_data,

  input  logic [BANKS-1:0]                   rd_en,
  input  logic [BANKS*BANK_ADDR_WIDTH-1:0]   rd_addr,
  output logic [BANKS*STORE_WIDTH-1:0]       rd_data
);

  localparam int HALF_WIDTH = STORE_WIDTH / 2;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int LOW = STORE_WIDTH * bank + HALF_WIDTH * half;

      hgs_ram_1r1w_128x64 u_ram (
        .clk     (clk),
        .wr_en   (wr_en[bank]),
        .wr_addr (wr_addr[BANK_ADDR_WIDTH*bank +: BANK_ADDR_WIDTH]),
        .wr_data (wr_data[LOW +: HALF_WIDTH]),
        .rd_en   (rd_en[bank]),
        .rd_addr (rd_addr[BANK_ADDR_WIDTH*bank +: BANK_ADDR_WIDTH]),
        .rd_data (rd_data[LOW +: HALF_WIDTH])
      );
    end
  end

endmodule
