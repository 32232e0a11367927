// Scan shift driver and checker: a random pattern through every chain, compared at its length
`timescale 1ns/1ps

module hgs_scan_shift #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  // Chain lengths and polarities come from the netlist, as +lengthN and +invertingN.
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int shifts;
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];
  int unsigned seed = 1;

  initial begin
    done = 1'b0;
    passed = 1'b0;
    scan_in = '0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("inverting%0d=%%d", chain), inverting[chain]));
      if (length[chain] > longest) longest = length[chain];
    end

    // Each chain is filled with the pattern and then shifted out while more of it goes in,
    // so that every flop carries some pattern bits to the output.
    shifts = 2 * longest + 64;
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // Bit k enters at the edge after shift k and leaves the last flop at the edge
    // length cycles later, inverted at every inverting stage of the chain.
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] == 0) begin
        $display("SCAN chain %0d: no length given", chain);
        passed = 1'b0;
        continue;
      end
      for (int shift = 0; shift + length[chain] < shifts; shift++) begin
        compared[chain]++;
        if (observed[chain][shift + length[chain]] !== (pattern[chain][shift] ^ inverting[chain])) begin
          if (first_error[chain] < 0) first_error[chain] = shift;
          errors[chain]++;
        end
      end
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain, length[chain],
               compared[chain], errors[chain],
               first_error[chain] < 0 ? "" : $sformatf(", first at bit %0d", first_error[chain]));
      if (errors[chain] > 0 || compared[chain] < length[chain]) passed = 1'b0;
    end
    done = 1'b1;
  end

endmodule
