// Reset synchronizer: both edges of the pin reset pass through two flip-flops.
module hma_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronous too, because every register behind this resets
  // synchronously and needs the clock running anyway. A raw asynchronous
  // assertion would reach their D inputs at any time within the cycle.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Scan controls the reset from the pin
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
