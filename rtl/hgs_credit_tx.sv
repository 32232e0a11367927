// Credit counter at the sending end of a credit link
module hgs_credit_tx #(
  parameter int COUNT_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   up,
  input  logic                   peer_up,
  input  logic                   credit,
  input  logic                   send,
  output logic                   live,
  output logic [COUNT_WIDTH-1:0] count
);

  assign live = up & peer_up;

  // count, cleared whenever the link is down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!live) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(credit) - COUNT_WIDTH'(send);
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

  // A beat needs a live link and a credit, and the count must not wrap.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!send || (live && (count != '0)))
        else $error("credit_tx: beat sent without a credit");
      assert (!(live && credit && !send && (count == '1)))
        else $error("credit_tx: credit count overflow");
    end
  end
`endif

endmodule
