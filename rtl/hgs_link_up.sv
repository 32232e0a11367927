// Link-up hold after reset and configuration
module hgs_link_up
  import hgs_pkg::LINK_HOLD_CYCLES;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_valid,
  output logic up
);

  // The hold counts from the first cycle with a configuration copy, so it
  // covers both the 32 cycles after reset and the wait for the copy.
  localparam int HOLD_WIDTH = 6;
  localparam logic [HOLD_WIDTH-1:0] HOLD_LAST = HOLD_WIDTH'(LINK_HOLD_CYCLES);

  logic [HOLD_WIDTH-1:0] hold_count;
  logic                  hold_done;
  logic                  hold_step;

  assign hold_done = (hold_count == HOLD_LAST);
  assign hold_step = (cfg_valid || (hold_count != '0)) && !hold_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      up         <= 1'b0;
    end else begin
      if (hold_step) begin
        hold_count <= hold_count + 1'b1;
      end
      if (hold_done) begin
        up <= 1'b1;
      end
    end
  end

endmodule
