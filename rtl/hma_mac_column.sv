// One output channel: weight store and eight INT8 multiply, INT32 accumulate units.
module hma_mac_column
  import hma_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic [MACS*8-1:0]           activations,
  input  logic [71:0]                 tap_select,       // one-hot
  input  logic                        accumulate_clear,
  input  logic [31:0]                 accumulate_start,
  input  logic                        accumulate_last,
  input  logic [WORD_W-1:0]           chunk_data,
  input  logic                        chunk_column,
  input  logic [8:0]                  chunk_index,
  output logic [LANES*WORD_W-1:0]     result_line
);

  // WEIGHT STORE
  logic [WORD_W-1:0] chunk_words [9];

  for (genvar index = 0; index < 9; index++) begin : g_chunk
    logic              chunk_clk;
    logic [WORD_W-1:0] chunk;

    hma_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (chunk_column && chunk_index[index]),
      .test_enable (test_mode),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk <= chunk_data;
    end

    assign chunk_words[index] = chunk;
  end

  // WEIGHT OF THE TAP
  logic [8:0] weight;                        // two's complement with a zero below

  always_comb begin
    weight = '0;
    for (int tap = 0; tap < 72; tap++) begin
      weight[8:1] = weight[8:1] | ({8{tap_select[tap]}} & chunk_words[tap / 8][(tap % 8)*8 +: 8]);
    end
  end

  // The weight is recoded into radix-4 digits here, one stage before the
  // multipliers, because every multiplier of the column shares it.
  logic [3:0] digit_negative;
  logic [3:0] digit_one;
  logic [3:0] digit_two;

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < 4; digit++) begin
      digit_negative[digit] <= weight[2*digit+2] && !(weight[2*digit+1] && weight[2*digit]);
      digit_one[digit] <= weight[2*digit+1] ^ weight[2*digit];
      digit_two[digit] <= (weight[2*digit+2] && !weight[2*digit+1] && !weight[2*digit])
                          || (!weight[2*digit+2] && weight[2*digit+1] && weight[2*digit]);
    end
  end

  // MULTIPLY
  // The four digit rows are compressed to a sum and a carry word, and the
  // accumulate stage adds both, so no carry chain runs in this stage. Each
  // row has its sign bit inverted, which makes it positive by 512 times its
  // weight, so the words need no sign extension. Every product thus comes
  // out 512 * 85 too large, and the accumulator starts each block that many
  // times the tap count below zero. The +1 of each negative digit rides in a
  // free low bit of the next row, and that of the last digit goes on to the
  // accumulate stage as a bit of its own.
  // Carry bits 0, 1, 3 and 15 are zero by the row layout and not stored.
  logic [15:0] sum_next [MACS];
  logic [15:0] carry_next [MACS];
  logic [15:0] product_sum [MACS];
  logic [11:0] product_carry [MACS];         // carry bits 14 to 4, then bit 2
  logic        product_negative;

  always_comb begin
    for (int mac = 0; mac < MACS; mac++) begin
      logic [9:0]  magnitude;
      logic [9:0]  value;
      logic [15:0] row [4];
      logic [15:0] partial_sum;
      logic [15:0] partial_carry;
      for (int digit = 0; digit < 4; digit++) begin
        magnitude = 10'(signed'(activations[mac*8 +: 8]));
        if (digit_two[digit]) begin
          magnitude = magnitude << 1;
        end else if (!digit_one[digit]) begin
          magnitude = '0;
        end
        value = magnitude ^ {10{digit_negative[digit]}};
        row[digit] = 16'({!value[9], value[8:0]}) << (2*digit);
      end
      row[1][0] = digit_negative[0];
      row[2][2] = digit_negative[1];
      row[3][4] = digit_negative[2];

      // Two levels of full adders
      partial_sum = row[0] ^ row[1] ^ row[2];
      partial_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
      sum_next[mac] = partial_sum ^ partial_carry ^ row[3];
      carry_next[mac] = ((partial_sum & partial_carry) | (partial_sum & row[3]) | (partial_carry & row[3])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int mac = 0; mac < MACS; mac++) begin
      product_sum[mac] <= sum_next[mac];
      product_carry[mac] <= {carry_next[mac][14:4], carry_next[mac][2]};
    end
    product_negative <= digit_negative[3];
  end

  // ACCUMULATE
  // The accumulator is set to its start value after the last tap of a block
  // and in every cycle without a tap. The choice acts behind the adder, where
  // its wide fan-out costs no time.
  logic        result_clk;
  logic [31:0] sum [MACS];
  logic [31:0] accumulator [MACS];
  logic [31:0] result [MACS];

  always_comb begin
    for (int mac = 0; mac < MACS; mac++) begin
      sum[mac] = accumulator[mac]
                 + 32'(product_sum[mac])
                 + 32'({product_carry[mac][11:1], 1'b0, product_carry[mac][0], 2'b00})
                 + (32'(product_negative) << 6);
    end
  end

  always_ff @(posedge clk) begin
    for (int mac = 0; mac < MACS; mac++) begin
      accumulator[mac] <= accumulate_clear ? accumulate_start : sum[mac];
    end
  end

  hma_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (accumulate_last),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int mac = 0; mac < MACS; mac++) begin
      result[mac] <= sum[mac];
    end
  end

  // Even pixel in the low half of each word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign result_line[lane*WORD_W +: WORD_W] = {result[2*lane+1], result[2*lane]};
  end

endmodule
