// Register file macro for scan shift: its pins alone, with unknown read data
module fakeregfile_128x64 (
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0] rdata_out
);

  // No chain passes through a macro, so unknown read data must not reach a chain in shift.
  assign rdata_out = 'x;

endmodule
