// Reset synchronizer: both edges of the pin reset pass through two flip-flops.
module hma_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronous too, because every register behind this resets
  // synchronously and needs the clock running anyway. A raw asynchronous
  // assertion would reach their D inputs at any time within the cycle. Scan
  // needs no bypass: a synchronous reset acts only through the functional D
  // input, which shift does not use, and capture loads these two flops.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
