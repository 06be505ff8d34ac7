`timescale 1ns/1ps

module booth_exhaustive_tb;
  import hma_pkg::*;

  localparam int OFFSET = 512 * 85;          // the bias of every Booth product

  logic                    clk = 1'b0;
  logic [MACS*8-1:0]       activations;
  logic [71:0]             tap_select;
  logic                    accumulate_clear;
  logic [31:0]             accumulate_start;
  logic                    accumulate_last;
  logic [WORD_W-1:0]       chunk_data;
  logic                    chunk_column;
  logic [8:0]              chunk_index;
  logic [LANES*WORD_W-1:0] result_line;

  int unsigned compared = 0;
  int unsigned mismatched = 0;

  hma_mac_column dut (
    .clk              (clk),
    .test_mode        (1'b0),
    .activations      (activations),
    .tap_select       (tap_select),
    .accumulate_clear (accumulate_clear),
    .accumulate_start (accumulate_start),
    .accumulate_last  (accumulate_last),
    .chunk_data       (chunk_data),
    .chunk_column     (chunk_column),
    .chunk_index      (chunk_index),
    .result_line      (result_line)
  );

  always #1 clk = ~clk;

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  // Every cycle clears the accumulator to minus the bias and writes the
  // result, so each result is one product on its own.
  initial begin
    activations = '0;
    tap_select = 72'd1;
    accumulate_clear = 1'b1;
    accumulate_start = -32'(OFFSET);
    accumulate_last = 1'b1;
    chunk_data = '0;
    chunk_column = 1'b0;
    chunk_index = '0;
    step(1);

    for (int weight = -128; weight < 128; weight++) begin
      chunk_data = {8{8'(weight)}};
      chunk_column = 1'b1;
      chunk_index = 9'd1;
      step(1);
      chunk_column = 1'b0;
      chunk_index = '0;

      // Each multiplier starts at its own place in the activation range, so
      // every one of them sees every pair.
      for (int index = 0; index < 256; index++) begin
        for (int mac = 0; mac < MACS; mac++) begin
          activations[mac*8 +: 8] = 8'(index + mac * 256 / MACS);
        end
        step(3);

        for (int mac = 0; mac < MACS; mac++) begin
          int activation;
          int expected;
          int seen;
          activation = int'($signed(activations[mac*8 +: 8]));
          expected = weight * activation;
          seen = int'(result_line[mac*32 +: 32]);
          compared++;
          if (seen !== expected) begin
            mismatched++;
            if (mismatched <= 10) begin
              $display("ERROR multiplier %0d, weight %0d, activation %0d: expected %0d, seen %0d",
                       mac, weight, activation, expected, seen);
            end
          end
        end
      end
    end

    $display("BOOTH %0d products compared, 65536 pairs in each of %0d multipliers, %0d mismatched",
             compared, MACS, mismatched);
    if (compared == 65536 * MACS && mismatched == 0) begin
      $display("BOOTH PASS");
    end else begin
      $display("BOOTH FAIL");
      $error("the Booth products differ from the exact products");
    end
    $finish;
  end

endmodule
