`timescale 1ns/1ps

// Shifts a pseudo-random stream into every chain and expects it back at
// scan_out after exactly the chain's length, in the polarity of the chain.
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 200
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int matched [CHAINS];
  int early [CHAINS];
  int wrong [CHAINS];
  int first_known [CHAINS];
  int cycles;
  int errors;
  logic [31:0] lfsr [CHAINS];

  initial begin
    int chains;
    int value;
    string name;

    done = 1'b0;
    scan_in = 'x;
    errors = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan: the bench has %0d chains, the netlist trace gives %0d", CHAINS, chains);
      $display("SCAN FAIL");
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $error("scan: no length for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $error("scan: no polarity for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      inverted[chain] = value[0];
      cycles = length[chain] + MARGIN > cycles ? length[chain] + MARGIN : cycles;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      matched[chain] = 0;
      early[chain] = 0;
      wrong[chain] = 0;
      first_known[chain] = -1;
    end

    // Each bit goes in at a falling edge. After shift n, sampled at the
    // next falling edge, chain c must show bit n - length[c].
    for (int shift = 0; shift <= cycles; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift > 0) begin
          if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
            first_known[chain] = shift;
          end
          if (shift < length[chain]) begin
            if (!$isunknown(scan_out[chain])) begin
              early[chain]++;
            end
          end else if (scan_out[chain] === (sent[chain][shift - length[chain]] ^ inverted[chain])) begin
            matched[chain]++;
          end else begin
            wrong[chain]++;
          end
        end
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'hedb8_8320 : 32'h0);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: length %0d, %s, first known bit after %0d shifts, %0d of %0d bits matched, %0d early, %0d wrong",
               chain, length[chain], inverted[chain] ? "inverted" : "same polarity", first_known[chain],
               matched[chain], cycles - length[chain] + 1, early[chain], wrong[chain]);
      if (first_known[chain] != length[chain] || early[chain] != 0 || wrong[chain] != 0
          || matched[chain] != cycles - length[chain] + 1) begin
        $error("scan: chain %0d does not shift as a chain of %0d flops", chain, length[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    done = 1'b1;
    $finish;
  end

endmodule
