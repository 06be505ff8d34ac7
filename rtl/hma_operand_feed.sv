// Operand feed: activation vectors and weight chunks for the columns, from the words read.
module hma_operand_feed
  import hma_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SLOT AT ISSUE
  input  logic                        slot_weight,
  input  logic [2:0]                  slot_column,
  input  logic [3:0]                  slot_chunk,
  input  logic [2:0]                  slot_shift,
  input  logic                        slot_tap,
  input  logic                        slot_padding,
  input  logic [1:0]                  slot_kx,
  input  logic [6:0]                  slot_tap_index,
  input  logic                        slot_last,
  input  logic [1:0]                  slot_lane,

  // LINE READ THREE CYCLES AFTER ISSUE
  input  logic [LANES*WORD_W-1:0]     read_line,

  // TO THE COLUMNS
  output logic [MACS*8-1:0]           activations,
  output logic [71:0]                 tap_select,       // one-hot
  output logic                        multiply_valid,
  output logic                        accumulate_clear,
  output logic                        accumulate_last,
  output logic [WORD_W-1:0]           chunk_data,
  output logic [COLUMNS-1:0]          chunk_column,    // one-hot
  output logic [8:0]                  chunk_index      // one-hot
);

  // SLOT PIPELINE
  logic [3:1]       weight_q;
  logic [2:0]       column_q [1:3];
  logic [3:0]       chunk_q [1:3];
  logic [2:0]       shift_q [1:3];
  logic [1:0]       lane_q [1:3];
  logic [3:1]       padding_q;
  logic [5:1]       tap_q;
  logic [1:0]       kx_q [1:4];
  logic [6:0]       tap_index_q [1:3];
  logic [6:1]       last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_q <= '0;
      tap_q <= '0;
      last_q <= '0;
      accumulate_clear <= 1'b1;
    end else begin
      weight_q <= {weight_q[2:1], slot_weight};
      tap_q <= {tap_q[4:1], slot_tap};
      last_q <= {last_q[5:1], slot_last};
      accumulate_clear <= !tap_q[5] || last_q[5];
    end
  end

  always_ff @(posedge clk) begin
    column_q[1] <= slot_column;
    chunk_q[1] <= slot_chunk;
    shift_q[1] <= slot_shift;
    lane_q[1] <= slot_lane;
    padding_q[1] <= slot_padding;
    kx_q[1] <= slot_kx;
    tap_index_q[1] <= slot_tap_index;
    for (int stage = 2; stage <= 3; stage++) begin
      column_q[stage] <= column_q[stage-1];
      chunk_q[stage] <= chunk_q[stage-1];
      shift_q[stage] <= shift_q[stage-1];
      lane_q[stage] <= lane_q[stage-1];
      padding_q[stage] <= padding_q[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      kx_q[stage] <= kx_q[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      tap_index_q[stage] <= tap_index_q[stage-1];
    end
  end

  // WORD CAPTURE
  logic [WORD_W-1:0] word_in;
  logic [7:0]        left_byte;              // byte 7 of the left neighbour
  logic [WORD_W-1:0] held_word;              // centre word, or the previous weight word
  logic [7:0]        right_byte;             // byte 0 of the right neighbour

  assign word_in = padding_q[3] ? '0 : read_line[lane_q[3]*WORD_W +: WORD_W];

  always_ff @(posedge clk) begin
    if (tap_q[3] && kx_q[3] == 2'd0) begin
      left_byte <= word_in[63:56];
    end
    if ((tap_q[3] && kx_q[3] == 2'd1) || weight_q[3]) begin
      held_word <= word_in;
    end
    if (tap_q[3] && kx_q[3] == 2'd2) begin
      right_byte <= word_in[7:0];
    end
  end

  // WEIGHT CHUNKS
  // Chunk m of a column is the eight bytes from its first weight byte plus 8m.
  logic [2*WORD_W-1:0] weight_pair;

  assign weight_pair = {word_in, held_word};

  always_ff @(posedge clk) begin
    chunk_data <= weight_pair[shift_q[3]*8 +: WORD_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_column <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        chunk_column[column] <= weight_q[3] && chunk_q[3] != 4'd0 && column_q[3] == 3'(column);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      chunk_index[index] <= (chunk_q[3] == 4'(index + 1));
    end
  end

  // ACTIVATION VECTOR
  // Tap kx uses pixels 8xb+kx-1 to 8xb+kx+6. The centre word is on the read
  // port in the cycle that forms the kx = 0 vector.
  logic [MACS*8-1:0] vector;

  always_comb begin
    case (kx_q[4])
      2'd0: vector = {word_in[55:0], left_byte};
      2'd1: vector = held_word;
      default: vector = {right_byte, held_word[63:8]};
    endcase
  end

  always_ff @(posedge clk) begin
    activations <= tap_q[4] ? vector : '0;
  end

  // The tap goes to the columns one-hot, which spreads its fan-out over 72
  // lines of 8 readers per column.
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 72; tap++) begin
      tap_select[tap] <= (tap_index_q[3] == 7'(tap));
    end
  end

  assign multiply_valid = tap_q[5];
  assign accumulate_last = last_q[6];

endmodule
