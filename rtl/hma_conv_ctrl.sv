// Run sequencer of the convolution array, from the shape snapshot to the last result.
module hma_conv_ctrl
  import hma_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        acc_start,
  input  logic [$bits(shape_t)-1:0]   acc_shape,
  input  logic                        packer_idle,
  output logic                        acc_busy,
  output logic                        acc_done,

  // READ SLOT
  output logic [SRAMS-1:0]            read_sram,        // one-hot
  output logic [7:0]                  read_row,
  output logic [1:0]                  slot_lane,
  output logic                        slot_weight,      // weight word of the load
  output logic [2:0]                  slot_column,
  output logic [3:0]                  slot_chunk,
  output logic [2:0]                  slot_shift,
  output logic                        slot_tap,         // activation tap
  output logic                        slot_padding,     // tap word outside the image
  output logic [1:0]                  slot_kx,
  output logic [6:0]                  slot_tap_index,
  output logic                        slot_last,

  // RESULT LINES
  output logic                        line_init,
  output logic [LINE_W-1:0]           out_base,
  output logic [LINE_W-1:0]           image_blocks,     // modulo the slice lines
  output logic [3:0]                  out_channels,
  output logic [31:0]                 accumulate_start
);

  localparam int ADDRESS_W = LINE_W + 2;

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    PREP  = 3'd1,
    LOAD  = 3'd2,
    MAC   = 3'd3,
    DRAIN = 3'd4
  } phase_e;

  phase_e phase;
  shape_t shape;

  // DERIVED SIZES
  logic [ADDRESS_W-1:0] blocks;              // height * width_blocks
  logic [6:0]           taps;                // 9 * in_channels
  logic [6:0]           tap_last;
  logic [3:0]           row_step;            // next kernel row, back to the left word
  logic [ADDRESS_W-1:0] channel_step;        // next channel, back to the top kernel row
  logic [13:0]          start_units;

  always_ff @(posedge clk) begin
    blocks <= ADDRESS_W'(shape.height * shape.width_blocks);
    taps <= 7'(shape.in_channels * 9);
    tap_last <= taps - 7'd1;
    row_step <= shape.width_blocks - 4'd2;
    channel_step <= blocks - ADDRESS_W'({shape.width_blocks, 1'b0}) - ADDRESS_W'(2);
    start_units <= 14'd0 - 14'(taps * 85);
  end

  // Each product reaches the accumulator 85 * 512 too large (the row offset
  // of the column multipliers), so a block starts that many times its tap
  // count below zero.
  assign accumulate_start = 32'(signed'(start_units)) << 9;

  // LOOP STATE
  logic [ADDRESS_W-1:0] word;                // word of the current slot
  logic [ADDRESS_W-1:0] block_word;          // left word of the top row, channel 0
  logic [13:0]          weight_byte;         // first weight byte of the current column
  logic [2:0]           column;
  logic [3:0]           chunk;
  logic [1:0]           kx;
  logic [1:0]           ky;
  logic [6:0]           tap_index;
  logic [2:0]           block_x;
  logic [7:0]           block_y;
  logic                 x_first;
  logic                 x_last;
  logic                 y_first;
  logic                 y_last;
  logic [2:0]           drain_count;
  logic                 done;

  logic [13:0]          next_weight_byte;
  logic                 column_end;
  logic                 tap_end;
  logic                 run_end;
  logic                 row_inside;
  logic                 column_inside;
  logic [ADDRESS_W-1:0] word_step;
  logic [ADDRESS_W-1:0] first_word;

  assign next_weight_byte = weight_byte + 14'(taps);
  assign column_end = (chunk == shape.in_channels + 4'd1);
  assign tap_end = (tap_index == tap_last);
  assign run_end = tap_end && x_last && y_last;
  assign row_inside = !(y_first && ky == 2'd0) && !(y_last && ky == 2'd2);
  assign column_inside = !(x_first && kx == 2'd0) && !(x_last && kx == 2'd2);
  assign first_word = {shape.act_base, 2'b00} - ADDRESS_W'(shape.width_blocks) - ADDRESS_W'(1);

  // Address step to the next tap of the same block
  always_comb begin
    if (kx != 2'd2) begin
      word_step = ADDRESS_W'(1);
    end else if (ky != 2'd2) begin
      word_step = ADDRESS_W'(signed'(row_step));
    end else begin
      word_step = channel_step;
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      acc_busy <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (acc_start) begin
            phase <= PREP;
            acc_busy <= 1'b1;
          end else begin
            acc_busy <= 1'b0;
          end
        end
        PREP: begin
          phase <= LOAD;
        end
        LOAD: begin
          if (column_end && column == 3'(shape.out_channels - 4'd1)) begin
            phase <= MAC;
          end
        end
        MAC: begin
          if (run_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 3'd7 && packer_idle) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // SHAPE SNAPSHOT
  // The snapshot follows the port while idle and holds from the start on, so
  // the start pulse does not fan out to every bit.
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      shape <= shape_t'(acc_shape);
    end
  end

  // WEIGHT LOAD AND TAP LOOPS
  always_ff @(posedge clk) begin
    case (phase)
      PREP: begin
        weight_byte <= {shape.weight_base, 5'd0};
        word <= {shape.weight_base, 2'b00};
        column <= 3'd0;
        chunk <= 4'd0;
      end
      LOAD: begin
        if (column_end && column == 3'(shape.out_channels - 4'd1)) begin
          word <= first_word;
          block_word <= first_word;
          kx <= 2'd0;
          ky <= 2'd0;
          tap_index <= 7'd0;
          block_x <= 3'd0;
          block_y <= 8'd0;
          x_first <= 1'b1;
          x_last <= (shape.width_blocks == 4'd1);
          y_first <= 1'b1;
          y_last <= (shape.height == 8'd1);
        end else if (column_end) begin
          weight_byte <= next_weight_byte;
          word <= next_weight_byte[13:3];
          column <= column + 3'd1;
          chunk <= 4'd0;
        end else begin
          word <= word + ADDRESS_W'(1);
          chunk <= chunk + 4'd1;
        end
      end
      MAC: begin
        if (tap_end) begin
          word <= block_word + ADDRESS_W'(1);
          block_word <= block_word + ADDRESS_W'(1);
          kx <= 2'd0;
          ky <= 2'd0;
          tap_index <= 7'd0;
          if (x_last) begin
            block_x <= 3'd0;
            block_y <= block_y + 8'd1;
            x_first <= 1'b1;
            x_last <= (shape.width_blocks == 4'd1);
            y_first <= 1'b0;
            y_last <= (block_y + 8'd2 == shape.height);
          end else begin
            block_x <= block_x + 3'd1;
            x_first <= 1'b0;
            x_last <= (4'(block_x) + 4'd2 == shape.width_blocks);
          end
        end else begin
          word <= word + word_step;
          tap_index <= tap_index + 7'd1;
          if (kx == 2'd2) begin
            kx <= 2'd0;
            ky <= (ky == 2'd2) ? 2'd0 : ky + 2'd1;
          end else begin
            kx <= kx + 2'd1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // The last results reach the packer eight cycles after the last tap
  always_ff @(posedge clk) begin
    if (phase == DRAIN) begin
      if (drain_count != 3'd7) begin
        drain_count <= drain_count + 3'd1;
      end
    end else begin
      drain_count <= 3'd0;
    end
  end

  // ISSUE REGISTER
  logic slot_inside;

  assign slot_inside = row_inside && column_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sram <= '0;
      slot_weight <= 1'b0;
      slot_tap <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        read_sram[sram] <= ((phase == LOAD) || (phase == MAC && slot_inside)) && word[2:0] == 3'(sram);
      end
      slot_weight <= (phase == LOAD);
      slot_tap <= (phase == MAC);
      slot_last <= (phase == MAC) && tap_end;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= word[LINE_W+1:3];
    slot_lane <= word[1:0];
    slot_column <= column;
    slot_chunk <= chunk;
    slot_shift <= weight_byte[2:0];
    slot_padding <= (phase == MAC) && !slot_inside;
    slot_kx <= kx;
    slot_tap_index <= tap_index;
  end

  assign acc_done = done;
  assign line_init = (phase == LOAD);
  assign out_base = shape.out_base;
  assign image_blocks = blocks[LINE_W-1:0];
  assign out_channels = shape.out_channels;

endmodule
