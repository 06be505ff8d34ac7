`timescale 1ns/1ps

// Reset from an unknown start: every register and memory begins at X, both
// resets are held, and the control outputs must be known once they end.
module reset_x_tb;

  localparam time CORE_HALF = 5ns;
  localparam time FABRIC_HALF = 17ns;
  localparam int  FLIT_W = 288;
  localparam int  OUTPUTS = 5;
  localparam int  IDLE_CYCLES = 64;

  logic              clk_core = 1'b0;
  logic              clk_fabric = 1'b0;
  logic              rst_core_n = 1'b0;
  logic              rst_fabric_n = 1'b0;
  logic              mesh_rx_credit;
  logic              mesh_tx_valid;
  logic [FLIT_W-1:0] mesh_tx_flit;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = 12'h000;
  logic [1:0]        ahb_htrans = 2'b00;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic              irq;
  logic [8:0]        scan_out;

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
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  always #CORE_HALF clk_core = ~clk_core;
  always #FABRIC_HALF clk_fabric = ~clk_fabric;

  // CONTROL OUTPUTS
  // Sampled at every falling edge of either clock once checking starts.
  string names [OUTPUTS] = '{"mesh_tx_valid", "mesh_rx_credit", "ahb_hreadyout", "ahb_hresp", "irq"};
  bit    checking = 1'b0;
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  real   known_from [OUTPUTS];
  int    failed = 0;

  function automatic logic [OUTPUTS-1:0] outputs();
    return {irq, ahb_hresp, ahb_hreadyout, mesh_rx_credit, mesh_tx_valid};
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0;
      known_from[index] = -1;
    end
  end

  always @(negedge clk_core or negedge clk_fabric) begin
    logic [OUTPUTS-1:0] values;
    values = outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (values[index] !== 1'b0 && values[index] !== 1'b1) begin
        known_from[index] = -1;
        if (checking) begin
          if (unknown[index] == 0) first_unknown[index] = $realtime;
          unknown[index]++;
        end
      end else if (known_from[index] < 0) begin
        known_from[index] = $realtime;
      end
      if (checking) samples[index]++;
    end
  end

  // REGISTER READS
  int reads = 0;
  int read_failures = 0;

  task automatic read(logic [11:0] offset, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_haddr = offset;
    ahb_htrans = 2'b10;
    @(negedge clk_fabric);
    data = ahb_hrdata;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    reads++;
    if ($isunknown(data) || ((data ^ expected) & mask) != 32'h0) read_failures++;
    $display("RESETX read offset=%03h data=%h unknown=%0d expected=%h mask=%h", offset, data, $isunknown(data),
             expected, mask);
  endtask

  real release_time;

  initial begin
    int reset_cycles;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;

    // RESET
    // The count is of the slower fabric clock, so the core sees more.
    rst_core_n = reset_cycles == 0;
    rst_fabric_n = reset_cycles == 0;
    repeat (reset_cycles) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;

    // IDLE, THEN READS
    repeat (IDLE_CYCLES) @(posedge clk_core);
    read(12'h000, 32'h0000_0000, 32'hffff_ffff);
    read(12'h004, 32'h0000_0000, 32'hffff_ffff);
    read(12'h008, 32'h0000_0000, 32'hffff_ffff);
    read(12'h00c, 32'h0000_0000, 32'hffff_ffff);
    read(12'h014, 32'h0000_0000, 32'h0000_0000);
    read(12'h018, 32'h0000_0000, 32'hffff_ffff);
    read(12'h01c, 32'h0000_0000, 32'hffff_ffff);
    read(12'h020, 32'h0000_0000, 32'hffff_ffff);
    read(12'h024, 32'h484d_0600, 32'hffff_ff00);
    repeat (8) @(posedge clk_fabric);

    // RESULTS
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("RESETX output=%s samples=%0d unknown=%0d first_unknown=%0.1f known_from=%0.1f", names[index],
               samples[index], unknown[index], first_unknown[index], known_from[index]);
      if (unknown[index] != 0 || samples[index] == 0) failed++;
    end
    $display("RESETX done reset_cycles=%0d released=%0.1f outputs=%0d failed=%0d reads=%0d read_failures=%0d",
             reset_cycles, release_time, OUTPUTS, failed, reads, read_failures);
    if (failed != 0 || read_failures != 0) $error("%0d outputs unknown after reset, %0d reads failed", failed,
                                                  read_failures);
    $finish;
  end

endmodule
