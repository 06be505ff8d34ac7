// Output packer: moves finished result lines word by word into the SRAMs.
module hma_output_packer
  import hma_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // RUN
  input  logic                               line_init,
  input  logic [LINE_W-1:0]                  out_base,
  input  logic [LINE_W-1:0]                  image_blocks,     // modulo the slice lines
  input  logic [3:0]                         out_channels,
  input  logic                               block_done,
  input  logic [COLUMNS-1:0][LANES*WORD_W-1:0] result_lines,
  output logic                               idle,

  // WRITES, one per SRAM
  output logic [SRAMS-1:0]                   write_valid,
  output logic [SRAMS-1:0][7:0]              write_row,
  output logic [SRAMS-1:0][WORD_W-1:0]       write_data,
  input  logic [SRAMS-1:0]                   write_grant
);

  // At one input channel every column finishes a line each nine cycles, and
  // the feed may read one SRAM four times in that window. Words that lose
  // their SRAM to the feed wait in a few slots per SRAM. One slot is enough
  // up to 6 columns, 7 columns need two and 8 need three, or the columns
  // would have to stall.
  localparam int SLOTS = (COLUMNS > 6) ? COLUMNS - 5 : 1;

  // LINE OF EACH COLUMN
  logic [COLUMNS-1:0][LINE_W-1:0] line;

  always_ff @(posedge clk) begin
    if (line_init) begin
      line[0] <= out_base - LINE_W'(1);
      for (int column = 1; column < COLUMNS; column++) begin
        line[column] <= line[column-1] + image_blocks;
      end
    end else if (block_done) begin
      for (int column = 0; column < COLUMNS; column++) begin
        line[column] <= line[column] + LINE_W'(1);
      end
    end
  end

  // SLOT BOOKKEEPING
  logic [SRAMS-1:0][SLOTS-1:0] slot_valid;
  logic [SRAMS-1:0][SLOTS-1:0] slot_pop;
  logic [SRAMS-1:0][SLOTS-1:0] slot_push;
  logic [SRAMS-1:0][SLOTS-1:0] slot_free;
  logic [SRAMS-1:0]            space;

  // Slots hold words of different rows, so their order is free
  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic found;
      found = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_pop[sram][slot] = write_grant[sram] && slot_valid[sram][slot] && !found;
        found = found || slot_valid[sram][slot];
      end
      slot_free[sram] = ~slot_valid[sram] | slot_pop[sram];
      space[sram] = |slot_free[sram];
    end
  end

  // LANE ARBITERS
  logic [COLUMNS-1:0][LANES-1:0] pending;
  logic [COLUMNS-1:0][LANES-1:0] taken;
  logic [LANES-1:0][WORD_W-1:0]  lane_data;
  logic [LANES-1:0][7:0]         lane_row;
  logic [SRAMS-1:0]              push;

  // Lowest column first, then an AND-OR select of its word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic found;
      found = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        taken[column][lane] = !found && pending[column][lane] && space[line[column][0]*LANES + lane];
        found = found || taken[column][lane];
      end
    end
  end

  always_comb begin
    lane_data = '0;
    lane_row = '0;
    push = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        lane_data[lane] = lane_data[lane] | ({WORD_W{taken[column][lane]}} & result_lines[column][lane*WORD_W +: WORD_W]);
        lane_row[lane] = lane_row[lane] | ({8{taken[column][lane]}} & line[column][LINE_W-1:1]);
        push[line[column][0]*LANES + lane] = push[line[column][0]*LANES + lane] | taken[column][lane];
      end
    end
  end

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic found;
      found = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_push[sram][slot] = push[sram] && slot_free[sram][slot] && !found;
        found = found || slot_free[sram][slot];
      end
    end
  end

  // PENDING WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (block_done && column < out_channels) begin
          pending[column] <= '1;
        end else begin
          pending[column] <= pending[column] & ~taken[column];
        end
      end
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_pop) | slot_push;
    end
  end

  logic [SRAMS-1:0][SLOTS-1:0][7:0]        slot_row;
  logic [SRAMS-1:0][SLOTS-1:0][WORD_W-1:0] slot_data;

  // A free slot takes the lane word in every cycle and becomes valid only on
  // a push, so its clock gate needs no arbitration result.
  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic              slot_clk;
      logic [7:0]        row;
      logic [WORD_W-1:0] data;

      hma_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_free[sram][slot]),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        row <= lane_row[sram % LANES];
        data <= lane_data[sram % LANES];
      end

      assign slot_row[sram][slot] = row;
      assign slot_data[sram][slot] = data;
    end
  end

  // FIRST VALID SLOT TO THE BANK CONTROL
  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      logic found;
      found = 1'b0;
      write_row[sram] = slot_row[sram][0];
      write_data[sram] = slot_data[sram][0];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!found && slot_valid[sram][slot]) begin
          found = 1'b1;
          write_row[sram] = slot_row[sram][slot];
          write_data[sram] = slot_data[sram][slot];
        end
      end
      write_valid[sram] = |slot_valid[sram];
    end
  end

  assign idle = !(|pending) && !(|slot_valid);

endmodule
