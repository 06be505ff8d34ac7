// Drives every chain with its pattern and compares what leaves it.
module scan_flush_checker
  import scan_chains_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_fabric,
  input  logic              shifting,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output int                failed
);

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first      [CHAINS];

  function automatic logic pattern_bit(int chain, int index);
    if (index < PATTERN) return BITS[chain][index];
    return (index % 4) >= 2;
  endfunction

  // Rising edges while shifting; scan_out after edge n carries the bit that
  // entered at edge n - LENGTH + 1, so bit n - LENGTH of the pattern.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clk = FABRIC[chain] ? clk_fabric : clk_core;
    int  edges = 0;

    initial begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
      scan_in[chain] = pattern_bit(chain, 0);
    end

    always @(posedge clk) if (shifting) edges++;

    always @(negedge clk) begin
      if (shifting) begin
        if (edges >= LENGTH[chain] && edges < LENGTH[chain] + PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (BITS[chain][edges - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
            if (first[chain] < 0) first[chain] = edges;
          end
        end
        scan_in[chain] <= pattern_bit(chain, edges);
      end
    end
  end

  // RESULTS
  function automatic void report();
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain=%0d length=%0d invert=%0d compared=%0d mismatches=%0d unknown=%0d first=%0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain], unknown[chain],
               first[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN) failed++;
    end
  endfunction

  // The longest chain of a clock sets the shift cycles of its phase.
  function automatic int cycles(bit fabric);
    int longest = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (FABRIC[chain] == fabric && LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest < 0 ? 0 : longest + PATTERN;
  endfunction

endmodule
