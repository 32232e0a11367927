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

  // A beat needs a live link and a credit, and the count must not wrap.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!send || (live && (count != '0)))
        else $error("credit_tx: beat sent without a credit");
      assert (!(live && credit && !send && (count == '1)))
        else $error("credit_tx: credit count overflow");
    end
  end

endmodule
