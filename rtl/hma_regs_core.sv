// Core-domain copy of the committed registers and the status sent back to the register port.
module hma_regs_core
  import hma_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,       // synchronized

  // PUSH FROM THE FABRIC DOMAIN
  input  logic                      push_req,         // fabric domain
  input  logic                      hold_acc_enable,  // fabric domain, held while push_req is high
  input  logic [$bits(shape_t)-1:0] hold_shape,
  output logic                      push_ack,

  // CORE COPY
  output logic                      acc_enable,
  output logic [$bits(shape_t)-1:0] shape,
  output logic                      loaded,

  // STATUS
  input  logic                      flit_dropped,
  input  logic                      run_done,
  output logic [15:0]               dropped_gray,
  output logic                      done_toggle
);

  // HANDSHAKE
  // The request synchronizer and the acknowledge run on through a core reset, so the
  // acknowledge never falls while the request is still high. A handshake that meets a
  // core reset then completes without a load, and the core is left unloaded, which
  // makes the fabric side push again.
  logic req_sync;
  logic load;

  hma_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (push_req),
    .q     (req_sync)
  );

  assign load = req_sync & ~push_ack;

  always_ff @(posedge clk_core) begin
    push_ack <= req_sync;
  end

  // Scratchpad mode and not loaded after a core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acc_enable <= 1'b0;
      shape <= '0;
      loaded <= 1'b0;
    end else if (load) begin
      acc_enable <= hold_acc_enable;
      shape <= hold_shape;
      loaded <= 1'b1;
    end
  end

  // DROPPED COUNT
  // The drop flag comes from deep framing logic, so it is registered before
  // the 16-bit increment.
  logic        drop_seen;
  logic [15:0] dropped_count;
  logic [15:0] dropped_next;

  assign dropped_next = dropped_count + 16'(drop_seen);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      drop_seen <= 1'b0;
      dropped_count <= '0;
      dropped_gray <= '0;
    end else begin
      drop_seen <= flit_dropped;
      dropped_count <= dropped_next;
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

  // RUN DONE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      done_toggle <= 1'b0;
    end else if (run_done) begin
      done_toggle <= ~done_toggle;
    end
  end

endmodule
