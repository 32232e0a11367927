// One register stage of a spine path
module hgs_station #(
  parameter int DATA_WIDTH    = 1024,
  parameter int LANES         = 8,
  parameter int CONTROL_WIDTH = 9,
  parameter bit RESET_STAGE   = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic [LANES-1:0]         load,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [DATA_WIDTH-1:0]    data_out,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  output logic [CONTROL_WIDTH-1:0] control_out
);

  localparam int LANE_WIDTH = DATA_WIDTH / LANES;

  // Reset of the control registers. A port station takes its reset through a register
  // of its own, because the stations on the die edges lie too far from the reset's
  // source for one cycle.
  logic control_rst_n;

  if (RESET_STAGE) begin : g_reset_stage
    logic rst_n_q;

    always_ff @(posedge clk) begin
      rst_n_q <= rst_n;
    end

    assign control_rst_n = rst_n_q;
  end else begin : g_reset_direct
    assign control_rst_n = rst_n;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // data registers, one clock gate a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  lane_clk;
    logic [LANE_WIDTH-1:0] lane_data;

    hgs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[lane]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= data_in[LANE_WIDTH*lane +: LANE_WIDTH];
    end

    assign data_out[LANE_WIDTH*lane +: LANE_WIDTH] = lane_data;
  end

endmodule
