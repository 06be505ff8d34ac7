`timescale 1ns/1ps

module hma_tb;
  import hma_pkg::*;
  import hma_tb_pkg::*;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int WAIT_LIMIT = 60000;                 // core cycles for one wait of the script
  localparam int LATENCY_BOUND = 12;
  localparam int CREDIT_WINDOW = 2;                  // O2 of the directed run

  // CLOCKS AND RESETS
  real  core_half_ns;
  real  fabric_half_ns;
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic core_reset_request;
  logic test_mode;
  logic test_mode_request;

  // MESH LINK
  logic              mesh_rx_valid;
  logic [FLIT_W-1:0] mesh_rx_flit;
  logic              mesh_rx_credit;
  logic              mesh_tx_valid;
  logic [FLIT_W-1:0] mesh_tx_flit;
  logic              mesh_tx_credit;
  logic              seen_valid;
  logic [FLIT_W-1:0] seen_flit;

  // REGISTER PORT
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [8:0]  scan_out;

  // SCRIPT
  logic [ENTRY_W-1:0] script [0:SCRIPT_DEPTH-1];
  int                 script_length;
  longint             watchdog;
  longint             cycle;
  bit                 running;

  initial begin
    real period_ns;
    errors = 0;
    running = 1'b0;
    cycle = 0;
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    rst_core_n = 1'b0;
    core_reset_request = 1'b1;
    test_mode = 1'b0;
    test_mode_request = 1'b0;
    core_half_ns = 0.357;
    fabric_half_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0) core_half_ns = period_ns / 2.0;
    fork
      forever #(core_half_ns) clk_core = ~clk_core;
      begin
        #(0.3);
        forever #(fabric_half_ns) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    rst_core_n <= !core_reset_request;
    test_mode <= test_mode_request;
  end

  // DESIGN
  hma_tile dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .mesh_rx_valid  (mesh_rx_valid),
    .mesh_rx_flit   (mesh_rx_flit),
    .mesh_rx_credit (mesh_rx_credit),
    .mesh_tx_valid  (mesh_tx_valid),
    .mesh_tx_flit   (mesh_tx_flit),
    .mesh_tx_credit (mesh_tx_credit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // ROUTER, CHECKER AND BUS MASTER
  hma_mesh_model u_mesh (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rx_valid   (mesh_rx_valid),
    .rx_flit    (mesh_rx_flit),
    .rx_credit  (mesh_rx_credit),
    .tx_valid   (mesh_tx_valid),
    .tx_flit    (mesh_tx_flit),
    .tx_credit  (mesh_tx_credit),
    .seen_valid (seen_valid),
    .seen_flit  (seen_flit)
  );

  hma_response_checker u_checker (
    .clk   (clk_core),
    .valid (seen_valid),
    .flit  (seen_flit)
  );

  hma_ahb_master u_ahb (
    .clk       (clk_fabric),
    .rst_pin_n (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp),
    .irq       (irq)
  );

  // VERDICT
  function automatic void conclude();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d checks failed", errors);
      $finish;
    end
  endfunction

  always @(posedge clk_core) begin
    if (running && cycle > watchdog) begin
      fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog));
      conclude();
    end
  end

  // SCRIPT STEPS
  task automatic wait_ahb();
    int cycles;
    cycles = 0;
    while (u_ahb.busy()) begin
      @(posedge clk_fabric);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail("register port operation did not complete");
        return;
      end
    end
  endtask

  task automatic wait_responses(int count);
    int cycles;
    cycles = 0;
    while (!u_checker.done_below(count)) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail($sformatf("response %0d of the script never arrived (%0d flits still to send)",
                       u_checker.first_open(), u_mesh.pending()));
        errors = errors + MAX_ERRORS;
        return;
      end
    end
  endtask

  task automatic wait_sent();
    int cycles;
    cycles = 0;
    while (u_mesh.pending() > 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        fail("the router could not send: the tile returns no credits");
        errors = errors + MAX_ERRORS;
        return;
      end
    end
  endtask

  function automatic ahb_op_t register_op(int kind, logic [FLIT_W-1:0] data, logic [23:0] arg);
    ahb_op_t op;
    op.kind = kind;
    op.data = data[31:0];
    op.mask = data[63:32];
    op.addr = data[75:64];
    op.size = data[78:76];
    op.trans = data[81:80];
    op.select = data[84];
    op.count = int'(data[126:96]);
    op.hold = data[127];
    op.pipelined = arg[0];
    return op;
  endfunction

  function automatic void report_window(logic [23:0] arg);
    real rx;
    real tx;
    rx = u_mesh.rx_rate();
    tx = u_mesh.tx_rate();
    $display("NOTE window %0d: %0d flits in %0d cycles received, %0d flits in %0d cycles sent, %0d credits in %0d cycles returned",
             arg[7:0], u_mesh.rx_count, u_mesh.rx_last - u_mesh.rx_first + 1,
             u_mesh.tx_count, u_mesh.tx_last - u_mesh.tx_first + 1,
             u_mesh.credit_count, u_mesh.credit_last - u_mesh.credit_first + 1);
    if (arg[9]) begin
      $display("FIGURE spm_rx_flits_per_cycle %0.4f", rx);
      $display("FIGURE spm_tx_flits_per_cycle %0.4f", tx);
    end
    if (arg[8] && (rx < 1.0 || tx < 1.0)) begin
      fail($sformatf("window %0d moved %0.4f flits per cycle into the tile and %0.4f out, expected 1.0 on both",
                     arg[7:0], rx, tx));
    end

    // Receive credits in O2
    // The write lines of O2 meet the reads' bank and wait in the write buffer, and the write
    // engine must still take a data flit in every cycle, so the credits come back without a gap.
    // A stall costs one credit cycle, which the router's spare credits can hide from the flit rates.
    if (arg[8] && arg[7:0] == CREDIT_WINDOW && u_mesh.credit_rate() < 1.0) begin
      fail($sformatf("window %0d returned %0.4f receive credits per cycle, expected 1.0 while the writes meet the reads' bank",
                     arg[7:0], u_mesh.credit_rate()));
    end
  endfunction

  function automatic string text(logic [FLIT_W-1:0] data);
    string result;
    result = "";
    for (int i = FLIT_W / 8 - 1; i >= 0; i--) begin
      if (data[8 * i +: 8] != 8'h00) result = {result, string'(data[8 * i +: 8])};
    end
    return result;
  endfunction

  // SCRIPT
  initial begin
    string test;
    string folder;
    int seed;
    ahb_op_t op;
    logic [7:0] command;
    logic [23:0] arg;
    logic [FLIT_W-1:0] data;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    folder = test == "random" ? $sformatf("tests/cases/random_seed%0d", seed) : {"tests/cases/", test};
    $display("NOTE run %s from %s", test, folder);

    script_length = 0;
    $readmemh({folder, "/script.hex"}, script);
    script_length = int'(script[0][31:0]);
    watchdog = longint'(script[0][63:32]);
    if (script_length <= 0 || script_length >= SCRIPT_DEPTH) begin
      fail($sformatf("%s/script.hex holds no usable script", folder));
      conclude();
    end
    u_checker.load({folder, "/expect.hex"});

    // Both resets from time zero, longer than four cycles of either clock
    repeat (16) @(posedge clk_fabric);
    core_reset_request = 1'b0;
    op.kind = AHB_RESET_RELEASE;
    u_ahb.push(op);
    running = 1'b1;

    for (int pc = 1; pc <= script_length && errors < MAX_ERRORS; pc++) begin
      command = script[pc][ENTRY_W-1 -: 8];
      arg = script[pc][FLIT_W +: 24];
      data = script[pc][FLIT_W-1:0];
      case (command)
        CMD_END: break;
        CMD_SEND: u_mesh.push(data, int'(arg[15:0]), arg[16]);
        CMD_WAIT_SENT: wait_sent();
        CMD_WAIT_RESP: wait_responses(int'(data[31:0]));
        CMD_IDLE: repeat (int'(arg)) @(posedge clk_core);
        CMD_TX_MODE: u_mesh.set_drain(int'(arg[1:0]), int'(arg[15:8]));
        CMD_AHB_WRITE, CMD_AHB_READ, CMD_AHB_POLL: begin
          op = register_op(command == CMD_AHB_WRITE ? AHB_WRITE : command == CMD_AHB_READ ? AHB_READ : AHB_POLL,
                           data, arg);
          u_ahb.push(op);
          if (!op.pipelined) wait_ahb();
        end
        CMD_AHB_IDLE: begin
          op.kind = AHB_IDLE;
          op.count = int'(arg);
          u_ahb.push(op);
          wait_ahb();
        end
        CMD_WAIT_IRQ: begin
          op.kind = AHB_WAIT_IRQ;
          op.data = {31'd0, arg[0]};
          op.count = int'(data[30:0]);
          op.hold = data[31];
          u_ahb.push(op);
          wait_ahb();
        end
        CMD_CORE_RESET_ASSERT: begin
          core_reset_request = 1'b1;
          @(posedge clk_core);
          while (rst_core_n !== 1'b0) @(posedge clk_core);
          u_mesh.flush();
          u_checker.purge(int'(data[31:0]));
        end
        CMD_CORE_RESET_RELEASE: begin
          core_reset_request = 1'b0;
          @(posedge clk_core);
          while (rst_core_n !== 1'b1) @(posedge clk_core);
        end
        CMD_FABRIC_RESET_ASSERT: begin
          op.kind = AHB_RESET_ASSERT;
          u_ahb.push(op);
          wait_ahb();
        end
        CMD_FABRIC_RESET_RELEASE: begin
          op.kind = AHB_RESET_RELEASE;
          u_ahb.push(op);
        end
        CMD_MEASURE_BEGIN: u_mesh.measure_begin();
        CMD_MEASURE_END: begin
          u_mesh.measure_end();
          report_window(arg);
        end
        CMD_LATENCY_REPORT: begin
          if (u_mesh.latency < 0) fail("the latency probe saw no response");
          else if (arg[0]) $display("FIGURE spm_read_latency_cycles %0d", u_mesh.latency);
          if (u_mesh.latency > LATENCY_BOUND) begin
            fail($sformatf("read latency %0d cycles, over the bound of %0d", u_mesh.latency, LATENCY_BOUND));
          end
        end
        CMD_TEST_MODE: begin
          test_mode_request = arg[0];
          repeat (2) @(posedge clk_core);
        end
        CMD_NOTE: $display("NOTE %0t step: %s", $realtime, text(data));
        default: fail($sformatf("unknown script command %h at line %0d", command, pc));
      endcase
    end

    if (errors == 0 && u_checker.first_open() < u_checker.total) begin
      fail($sformatf("the script ended with response %0d still open", u_checker.first_open()));
    end
    conclude();
  end

endmodule
