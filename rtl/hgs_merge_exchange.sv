// Compare-exchange of two sort keys
module hgs_merge_exchange
  import hgs_pkg::*;
(
  input  logic [KEY_WIDTH-1:0] first_in,
  input  logic [KEY_WIDTH-1:0] second_in,
  input  logic                 descending,
  output logic [KEY_WIDTH-1:0] first_out,
  output logic [KEY_WIDTH-1:0] second_out
);

  logic swap;

  assign swap = (first_in > second_in) ^ descending;
  assign first_out = swap ? second_in : first_in;
  assign second_out = swap ? first_in : second_in;

endmodule
