// Crossbar hub: write broadcast and read return between the scheduler and the six slices.
module hma_xbar
  import hma_pkg::*;
#(
  parameter int INFO_W = 1                            // slot fields carried for the transmit side
) (
  input  logic                          clk_core,
  input  logic                          rst_core_n,   // synchronized

  // WRITE LINE
  input  logic                          wr_valid,
  input  logic [2:0]                    wr_slice,
  input  logic                          wr_bank,
  input  logic [7:0]                    wr_row,
  input  logic [LANES-1:0]              wr_mask,
  input  logic [PAYLOAD_W-1:0]          wr_data,

  // RESPONSE SLOT, a data line reads the slice
  input  logic                          slot_valid,
  input  logic                          slot_line,
  input  logic [2:0]                    slot_slice,
  input  logic                          slot_bank,
  input  logic [7:0]                    slot_row,
  input  logic [LANES-1:0]              slot_mask,
  input  logic [INFO_W-1:0]             slot_info,

  // RETURNED SLOT
  output logic                          ret_valid,
  output logic                          ret_line,
  output logic [LANES-1:0]              ret_mask,
  output logic [INFO_W-1:0]             ret_info,
  output logic [PAYLOAD_W-1:0]          ret_data,
  output logic                          busy,         // a slot is in flight

  // SLICE PORTS
  output logic [SLICES-1:0]             xbar_wr_valid,
  output logic                          xbar_wr_bank [SLICE_ROWS],
  output logic [7:0]                    xbar_wr_row [SLICE_ROWS],
  output logic [LANES-1:0]              xbar_wr_mask [SLICE_ROWS],
  output logic [PAYLOAD_W-1:0]          xbar_wr_data [SLICE_ROWS],
  output logic [SLICES-1:0]             xbar_rd_valid,
  output logic                          xbar_rd_bank [SLICE_ROWS],
  output logic [7:0]                    xbar_rd_row [SLICE_ROWS],
  input  logic [PAYLOAD_W-1:0]          xbar_rd_data [SLICES]
);

  localparam int STAGES = SLICE_READ_LATENCY + 3;    // hub register to hub return register, inclusive

  // WRITE HUB REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      xbar_wr_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        xbar_wr_valid[s] <= wr_valid & (wr_slice == 3'(s));
      end
    end
  end

  // The slices take the line only with their valid, so the line register has
  // no enable. Each row of two slices has its own copy, placed at the row's
  // height in the hub: one register driving all six slices needed 570 ps of
  // wire and buffers.
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < SLICE_ROWS; r++) begin
      xbar_wr_bank[r] <= wr_bank;
      xbar_wr_row[r] <= wr_row;
      xbar_wr_mask[r] <= wr_mask;
      xbar_wr_data[r] <= wr_data;
    end
  end

  // READ HUB REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      xbar_rd_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        xbar_rd_valid[s] <= slot_valid & slot_line & (slot_slice == 3'(s));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_valid && slot_line) begin
      for (int r = 0; r < SLICE_ROWS; r++) begin
        xbar_rd_bank[r] <= slot_bank;
        xbar_rd_row[r] <= slot_row;
      end
    end
  end

  // SLOT PIPELINE, in step with the slice read latency
  logic [STAGES-1:0]   stage_valid;
  logic [SLICES-1:0]   stage_select [STAGES];        // one-hot slice of a data line
  logic [LANES-1:0]    stage_mask [STAGES];
  logic [STAGES-1:0]   stage_line;
  logic [INFO_W-1:0]   stage_info [STAGES];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], slot_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      stage_select[0][s] <= slot_line & (slot_slice == 3'(s));
    end
    stage_mask[0] <= slot_mask;
    stage_line[0] <= slot_line;
    stage_info[0] <= slot_info;
    for (int k = 1; k < STAGES; k++) begin
      stage_select[k] <= stage_select[k - 1];
      stage_mask[k] <= stage_mask[k - 1];
      stage_line[k] <= stage_line[k - 1];
      stage_info[k] <= stage_info[k - 1];
    end
  end

  // ROW RETURN REGISTERS
  // The slice's read data is undefined outside its read cycle, so only the slice
  // that was read is passed, and lanes outside the mask are cleared on the way.
  // Each row of two slices is gathered into a register at the row's height in
  // the hub, because the wire from the farthest slice to one hub register took
  // 500 ps. The lane enables are registered a cycle ahead, four copies per lane,
  // so no enable flop drives more than 16 gates.
  localparam int COPIES = 4;
  localparam int SPAN = WORD_W / COPIES;

  logic [COPIES-1:0]    lane_enable [SLICES][LANES];
  logic [PAYLOAD_W-1:0] row_gather [SLICE_ROWS];
  logic [PAYLOAD_W-1:0] row_data [SLICE_ROWS];

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < LANES; i++) begin
        lane_enable[s][i] <= {COPIES{stage_mask[STAGES-4][i] & stage_select[STAGES-4][s]}};
      end
    end
  end

  always_comb begin
    for (int r = 0; r < SLICE_ROWS; r++) begin
      row_gather[r] = '0;
      for (int s = 2 * r; s < 2 * r + 2; s++) begin
        for (int i = 0; i < LANES; i++) begin
          for (int c = 0; c < COPIES; c++) begin
            row_gather[r][WORD_W*i + SPAN*c +: SPAN] = row_gather[r][WORD_W*i + SPAN*c +: SPAN]
                                                     | (xbar_rd_data[s][WORD_W*i + SPAN*c +: SPAN] & {SPAN{lane_enable[s][i][c]}});
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < SLICE_ROWS; r++) begin
      row_data[r] <= row_gather[r];
    end
  end

  // HUB RETURN REGISTER
  // Rows that were not read hold zero, so the rows are simply ORed.
  always_ff @(posedge clk_core) begin
    ret_data <= row_data[0] | row_data[1] | row_data[2];
  end

  assign ret_valid = stage_valid[STAGES-1];
  assign ret_line = stage_line[STAGES-1];
  assign ret_mask = stage_mask[STAGES-1];
  assign ret_info = stage_info[STAGES-1];
  assign busy = |stage_valid;

endmodule
