`timescale 1ns/1ps

// Scan shift of the tile netlist with its slices, one clock at a time, and
// the mesh outputs held low throughout test mode.
module tile_flush_tb;
  import scan_chains_pkg::*;

  localparam time HALF = 5ns;
  localparam int  FLIT_W = 288;

  logic              clk_core = 1'b0;
  logic              clk_fabric = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_fabric_n = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b0;
  logic              shifting = 1'b0;
  logic [8:0]        scan_in;
  logic [8:0]        scan_out;
  logic              mesh_rx_credit;
  logic              mesh_tx_valid;
  logic [FLIT_W-1:0] mesh_tx_flit;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic              irq;
  int                failed;

  hma_tile dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .mesh_rx_valid  (1'b0),
    .mesh_rx_flit   ('0),
    .mesh_rx_credit (mesh_rx_credit),
    .mesh_tx_valid  (mesh_tx_valid),
    .mesh_tx_flit   (mesh_tx_flit),
    .mesh_tx_credit (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h000),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush_checker u_checker (
    .clk_core   (clk_core),
    .clk_fabric (clk_fabric),
    .shifting   (shifting),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .failed     (failed)
  );

  // MESH OUTPUTS IN TEST MODE
  // Every change and every clock edge counts, from the first step on.
  bit watching = 1'b0;
  int samples = 0;
  int changes = 0;
  int violations = 0;

  function automatic void watch();
    if (watching && test_mode === 1'b1 && (mesh_tx_valid !== 1'b0 || mesh_rx_credit !== 1'b0)) begin
      if (violations == 0) $display("mesh_tx_valid=%b mesh_rx_credit=%b at %t", mesh_tx_valid, mesh_rx_credit, $time);
      violations++;
    end
  endfunction

  always @(mesh_tx_valid or mesh_rx_credit) begin
    if (watching) changes++;
    watch();
  end

  always @(negedge clk_core or negedge clk_fabric) begin
    if (watching) samples++;
    watch();
  end

  task automatic pulse(bit core, bit fabric, int count);
    repeat (count) begin
      #HALF;
      if (core) clk_core = 1'b1;
      if (fabric) clk_fabric = 1'b1;
      #HALF;
      clk_core = 1'b0;
      clk_fabric = 1'b0;
    end
  endtask

  initial begin
    if (CHAINS != 9) $fatal(1, "the tile has 9 chains, the package %0d", CHAINS);
    #1 watching = 1'b1;
    watch();

    // RESET, THEN SHIFT
    // Both resets low for 8 cycles of both clocks, then released.
    pulse(1'b1, 1'b1, 8);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    pulse(1'b1, 1'b1, 4);
    scan_en = 1'b1;
    #HALF;
    shifting = 1'b1;
    #HALF;
    pulse(1'b1, 1'b0, u_checker.cycles(1'b0));
    pulse(1'b0, 1'b1, u_checker.cycles(1'b1));
    shifting = 1'b0;

    u_checker.report();
    $display("SCAN outputs samples=%0d changes=%0d violations=%0d", samples, changes, violations);
    $display("SCAN done chains=%0d failed=%0d", CHAINS, failed);
    if (failed != 0 || violations != 0) $error("%0d chains failed, %0d output violations", failed, violations);
    $finish;
  end

endmodule
