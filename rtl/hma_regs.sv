// AHB-Lite register port, committed set and the handshake that moves it into the core domain.
module hma_regs
  import hma_pkg::*;
(
  input  logic                      clk_fabric,
  input  logic                      rst_fabric_n,     // synchronized

  // AHB-LITE SLAVE
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic                      irq,

  // PUSH TO THE CORE DOMAIN
  output logic                      push_req,
  output logic                      hold_acc_enable,
  output logic [$bits(shape_t)-1:0] hold_shape,
  input  logic                      push_ack,         // core domain

  // STATUS FROM THE CORE DOMAIN
  input  logic                      core_in_reset,    // core domain
  input  logic                      core_loaded,      // core domain
  input  logic                      core_acc_busy,    // core domain
  input  logic                      core_done_toggle, // core domain
  input  logic [15:0]               core_dropped_gray // core domain
);

  localparam logic [9:0] ADDR_MODE       = 10'h000;
  localparam logic [9:0] ADDR_SHAPE      = 10'h001;
  localparam logic [9:0] ADDR_BASE_A     = 10'h002;
  localparam logic [9:0] ADDR_BASE_O     = 10'h003;
  localparam logic [9:0] ADDR_COMMIT     = 10'h004;
  localparam logic [9:0] ADDR_STATUS     = 10'h005;
  localparam logic [9:0] ADDR_DROPPED    = 10'h006;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h007;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h008;
  localparam logic [9:0] ADDR_ID         = 10'h009;

  localparam logic [15:0] ID_CODE = 16'h484D;

  // BUS SIDE
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_addr;
  logic       word_write;

  // No transfer is accepted while the block is in reset
  assign ahb_hreadyout = rst_fabric_n;
  assign ahb_hresp = 1'b0;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      data_write <= 1'b0;
      data_addr <= '0;
    end else if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      data_write <= ahb_hwrite & (ahb_hsize == 3'd2);
      data_addr <= ahb_haddr[11:2];
    end
  end

  assign word_write = data_phase & data_write;

  // STAGED REGISTERS
  logic       staged_acc_enable;
  shape_t     staged_shape;
  logic       irq_enable;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      staged_acc_enable <= 1'b0;
      staged_shape <= '0;
      irq_enable <= 1'b0;
    end else if (word_write) begin
      case (data_addr)
        ADDR_MODE: begin
          staged_acc_enable <= ahb_hwdata[0];
        end
        ADDR_SHAPE: begin
          staged_shape.width_blocks <= ahb_hwdata[3:0];
          staged_shape.height <= ahb_hwdata[15:8];
          staged_shape.in_channels <= ahb_hwdata[19:16];
          staged_shape.out_channels <= ahb_hwdata[23:20];
        end
        ADDR_BASE_A: begin
          staged_shape.act_base <= ahb_hwdata[8:0];
          staged_shape.weight_base <= ahb_hwdata[24:16];
        end
        ADDR_BASE_O: begin
          staged_shape.out_base <= ahb_hwdata[8:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= ahb_hwdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS SYNCHRONIZERS
  logic        in_reset_sync;
  logic        loaded_sync;
  logic        busy_sync;
  logic        ack_sync;
  logic        done_sync;
  logic        done_late;
  logic        done_seen;
  logic        done_event;
  logic [2:0]  reset_quiet;
  logic [15:0] dropped_sync;
  logic [15:0] dropped_count;

  hma_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_in_reset (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (core_in_reset),
    .q     (in_reset_sync)
  );

  hma_sync #(
    .WIDTH (3)
  ) u_sync_levels (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     ({core_loaded, core_acc_busy, push_ack}),
    .q     ({loaded_sync, busy_sync, ack_sync})
  );

  hma_sync #(
    .WIDTH (16)
  ) u_sync_dropped (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (core_dropped_gray),
    .q     (dropped_sync)
  );

  // The toggle path has no reset, so a fabric reset cannot make a false run-done edge
  hma_sync #(
    .WIDTH (1)
  ) u_sync_done (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (core_done_toggle),
    .q     (done_sync)
  );

  always_ff @(posedge clk_fabric) begin
    done_late <= done_sync;
    done_seen <= done_late;
  end

  // A core reset clears the toggle. Edges are ignored while the core is seen in reset
  // and for three cycles after, and the toggle takes one stage more than the reset
  // status, so that clearing never sets IRQ_STATUS.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      reset_quiet <= '1;
    end else begin
      reset_quiet <= {reset_quiet[1:0], in_reset_sync};
    end
  end

  assign done_event = (done_late != done_seen) & ~in_reset_sync & ~(|reset_quiet);

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped_count[i] = ^(dropped_sync >> i);
    end
  end

  // COMMIT AND HANDSHAKE
  logic   committed_acc_enable;
  shape_t committed_shape;
  logic   dirty;
  logic   commit_write;
  logic   repush;
  logic   push_start;

  assign commit_write = word_write & (data_addr == ADDR_COMMIT) & ahb_hwdata[0];
  assign push_start = dirty & ~push_req & ~ack_sync;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      committed_acc_enable <= 1'b0;
      committed_shape <= '0;
    end else if (commit_write) begin
      committed_acc_enable <= staged_acc_enable;
      committed_shape <= staged_shape;
    end
  end

  // The reset set is pushed once released, and the set again after every core reset.
  // A core reset too short for the status synchronizer to see still leaves the core
  // unloaded, so an idle handshake with an unloaded core pushes again as well.
  assign repush = (reset_quiet[0] & ~in_reset_sync) | (~dirty & ~push_req & ~ack_sync & ~loaded_sync);

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      dirty <= 1'b1;
    end else if (commit_write || repush) begin
      dirty <= 1'b1;
    end else if (push_start) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      push_req <= 1'b0;
    end else if (push_start) begin
      push_req <= 1'b1;
    end else if (ack_sync) begin
      push_req <= 1'b0;
    end
  end

  // Held from the rise of push_req until the acknowledge has fallen again
  always_ff @(posedge clk_fabric) begin
    if (push_start) begin
      hold_acc_enable <= committed_acc_enable;
      hold_shape <= committed_shape;
    end
  end

  // INTERRUPT
  logic irq_status;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      irq_status <= 1'b0;
    end else if (done_event) begin
      irq_status <= 1'b1;
    end else if (word_write && data_addr == ADDR_IRQ_STATUS && ahb_hwdata[0]) begin
      irq_status <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_status & irq_enable;
    end
  end

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    case (data_addr)
      ADDR_MODE: begin
        ahb_hrdata[0] = staged_acc_enable;
      end
      ADDR_SHAPE: begin
        ahb_hrdata[3:0] = staged_shape.width_blocks;
        ahb_hrdata[15:8] = staged_shape.height;
        ahb_hrdata[19:16] = staged_shape.in_channels;
        ahb_hrdata[23:20] = staged_shape.out_channels;
      end
      ADDR_BASE_A: begin
        ahb_hrdata[8:0] = staged_shape.act_base;
        ahb_hrdata[24:16] = staged_shape.weight_base;
      end
      ADDR_BASE_O: begin
        ahb_hrdata[8:0] = staged_shape.out_base;
      end
      ADDR_STATUS: begin
        ahb_hrdata[0] = dirty | push_req | ack_sync;
        ahb_hrdata[1] = in_reset_sync;
        ahb_hrdata[2] = loaded_sync;
        ahb_hrdata[3] = busy_sync;
      end
      ADDR_DROPPED: begin
        ahb_hrdata[15:0] = dropped_count;
      end
      ADDR_IRQ_STATUS: begin
        ahb_hrdata[0] = irq_status;
      end
      ADDR_IRQ_ENABLE: begin
        ahb_hrdata[0] = irq_enable;
      end
      ADDR_ID: begin
        ahb_hrdata[7:0] = 8'(COLUMNS);
        ahb_hrdata[15:8] = 8'(SLICES);
        ahb_hrdata[31:16] = ID_CODE;
      end
      default: begin
      end
    endcase
  end

endmodule
