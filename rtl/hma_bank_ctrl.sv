// Bank control: crossbar and array access to the eight SRAMs, read return path.
module hma_bank_ctrl
  import hma_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // CROSSBAR
  input  logic                          xbar_wr_valid,
  input  logic                          xbar_wr_bank,
  input  logic [7:0]                    xbar_wr_row,
  input  logic [LANES-1:0]              xbar_wr_mask,
  input  logic [PAYLOAD_W-1:0]          xbar_wr_data,
  input  logic                          xbar_rd_valid,
  input  logic                          xbar_rd_bank,
  input  logic [7:0]                    xbar_rd_row,
  output logic [PAYLOAD_W-1:0]          xbar_rd_data,

  // ARRAY
  input  logic [SRAMS-1:0]              array_read_sram,  // one-hot
  input  logic [7:0]                    array_read_row,
  input  logic [SRAMS-1:0]              array_write_valid,
  input  logic [SRAMS-1:0][7:0]         array_write_row,
  input  logic [SRAMS-1:0][WORD_W-1:0]  array_write_data,
  output logic [SRAMS-1:0]              array_write_grant,
  output logic [PAYLOAD_W-1:0]          read_line,

  // SRAM PINS
  output logic [SRAMS-1:0]              sram_enable,
  output logic [SRAMS-1:0]              sram_write,
  output logic [SRAMS-1:0][7:0]         sram_address,
  output logic [SRAMS-1:0][WORD_W-1:0]  sram_write_data,
  input  logic [SRAMS-1:0][WORD_W-1:0]  sram_read_data
);

  // INPUT REGISTERS
  logic                 wr_valid;
  logic                 wr_bank;
  logic [7:0]           wr_row;
  logic [LANES-1:0]     wr_mask;
  logic [PAYLOAD_W-1:0] wr_data;
  logic                 rd_valid;
  logic                 rd_bank;
  logic [7:0]           rd_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      wr_valid <= xbar_wr_valid;
      rd_valid <= xbar_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= xbar_wr_bank;
    wr_row <= xbar_wr_row;
    wr_mask <= xbar_wr_mask;
    wr_data <= xbar_wr_data;
    rd_bank <= xbar_rd_bank;
    rd_row <= xbar_rd_row;
  end

  // ARBITRATION PER SRAM
  // A crossbar read beats a crossbar write of the same bank. During a run the
  // feed's read beats the packer's write, which waits in its slot.
  logic [SRAMS-1:0] xbar_read;
  logic [SRAMS-1:0] xbar_write;
  logic [SRAMS-1:0] array_read;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      xbar_read[sram] = rd_valid && rd_bank == 1'(sram / LANES);
      xbar_write[sram] = wr_valid && wr_bank == 1'(sram / LANES) && wr_mask[sram % LANES];
      array_read[sram] = array_read_sram[sram];
      array_write_grant[sram] = array_write_valid[sram] && !xbar_read[sram] && !xbar_write[sram] && !array_read[sram];
    end
  end

  // SRAM PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      sram_enable <= xbar_read | xbar_write | array_read | array_write_grant;
      sram_write <= (xbar_write & ~xbar_read) | array_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (xbar_read[sram]) begin
        sram_address[sram] <= rd_row;
      end else if (xbar_write[sram]) begin
        sram_address[sram] <= wr_row;
      end else if (array_read[sram]) begin
        sram_address[sram] <= array_read_row;
      end else begin
        sram_address[sram] <= array_write_row[sram];
      end
      if (xbar_write[sram]) begin
        sram_write_data[sram] <= wr_data[(sram % LANES)*WORD_W +: WORD_W];
      end else begin
        sram_write_data[sram] <= array_write_data[sram];
      end
    end
  end

  // READ RETURN
  // Bank of the read in flight, one stage per SRAM cycle
  logic                 read_bank_pins;
  logic                 read_bank_sram;
  logic [PAYLOAD_W-1:0] read_register;

  always_ff @(posedge clk) begin
    read_bank_pins <= rd_valid ? rd_bank : |array_read_sram[SRAMS-1:LANES];
    read_bank_sram <= read_bank_pins;
  end

  always_ff @(posedge clk) begin
    if (read_bank_sram) begin
      read_register <= {sram_read_data[7], sram_read_data[6], sram_read_data[5], sram_read_data[4]};
    end else begin
      read_register <= {sram_read_data[3], sram_read_data[2], sram_read_data[1], sram_read_data[0]};
    end
  end

  assign read_line = read_register;

  // The output register only takes crossbar reads, so feed reads during a
  // run do not toggle the long return wires.
  logic [2:0] xbar_read_stage;
  logic       out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_read_stage <= '0;
    end else begin
      xbar_read_stage <= {xbar_read_stage[1:0], rd_valid};
    end
  end

  hma_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (xbar_read_stage[2]),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    xbar_rd_data <= read_register;
  end

endmodule
