// Credit return at the receiving end of a credit link
module hgs_credit_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       up,
  input  logic       peer_up,
  input  logic [3:0] limit,
  input  logic [3:0] occupancy,
  input  logic       beat,
  output logic       live,
  output logic       accept,
  output logic       credit
);

  logic [3:0] given;
  logic [3:0] given_left;
  logic [4:0] committed;

  assign live       = up & peer_up;
  assign accept     = beat & live;
  assign given_left = given - 4'(accept);
  assign committed  = {1'b0, given_left} + {1'b0, occupancy};
  assign credit     = live && (committed < {1'b0, limit});

  // credits given and not yet used, taken as zero while the link is down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      given <= '0;
    end else if (!live) begin
      given <= '0;
    end else begin
      given <= given_left + 4'(credit);
    end
  end

  // The checks below start at the first reset. A gate-level run of the top begins from any state,
  // and the reset reaches a slice through registers some cycles after the bench gives it, so
  // until then the unit's state means nothing (Top, first whole sign-off run, gatesim).
  // Simulation only, as are the checks: synthesis reads none of it.
`ifndef SYNTHESIS
  /* verilator lint_off PROCASSINIT */
  bit checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // A beat on a live link must have been given a credit.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!accept || (given != '0))
        else $error("credit_rx: beat received without a credit");
    end
  end
`endif

endmodule
