`timescale 1ns/1ps

// Scan shift of the slice netlist: test mode, enable held, every chain flushed.
module slice_flush_tb;
  import scan_chains_pkg::*;

  localparam time HALF = 5ns;

  logic       clk_core = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       shifting = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int         failed;

  hma_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .xbar_wr_valid  (1'b0),
    .xbar_wr_bank   (1'b0),
    .xbar_wr_row    (8'h00),
    .xbar_wr_mask   ('0),
    .xbar_wr_data   ('0),
    .xbar_rd_valid  (1'b0),
    .xbar_rd_bank   (1'b0),
    .xbar_rd_row    (8'h00),
    .xbar_rd_data   (),
    .acc_start      (1'b0),
    .acc_shape      ('0),
    .acc_done       (),
    .acc_busy       (),
    .acc_mac_active ()
  );

  scan_flush_checker u_checker (
    .clk_core   (clk_core),
    .clk_fabric (1'b0),
    .shifting   (shifting),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .failed     (failed)
  );

  task automatic pulse(int count);
    repeat (count) begin
      #HALF clk_core = 1'b1;
      #HALF clk_core = 1'b0;
    end
  endtask

  initial begin
    if (CHAINS != 8) $fatal(1, "the slice has 8 chains, the package %0d", CHAINS);

    // RESET, THEN SHIFT
    pulse(8);
    rst_core_n = 1'b1;
    pulse(4);
    scan_en = 1'b1;
    #HALF;
    shifting = 1'b1;
    #HALF;
    pulse(u_checker.cycles(1'b0));
    shifting = 1'b0;

    u_checker.report();
    $display("SCAN done chains=%0d failed=%0d", CHAINS, failed);
    if (failed != 0) $error("%0d chains failed", failed);
    $finish;
  end

endmodule
