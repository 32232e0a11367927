// Simulation model of the kit's 128 x 64 register file macro, with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // read: data after the edge, held until the next read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The macro gives no order between a read and a write of one word in one cycle.
  // The check starts at the ninth clock edge: before the design's reset has acted,
  // its enables hold their start values, which a gate-level run may set to all ones.
  /* verilator lint_off PROCASSINIT */
  int unsigned edges = 0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rclk) begin
    if (edges < 8) begin
      edges <= edges + 1;
    end
    if (edges >= 8 && ren_in && wen_in && (raddr_in == waddr_in)) begin
      $error("fakeregfile_128x64: read and write of address %0d in one cycle", raddr_in);
    end
  end

endmodule
