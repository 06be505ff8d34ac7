module hma_ahb_master
  import hma_tb_pkg::*;
(
  input  logic        clk,
  output logic        rst_pin_n,                     // fabric reset pin
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,                     // the slave's own
  output logic        hready,                        // hreadyout, or low for another slave's wait states
  input  logic [31:0] hrdata,
  input  logic        hresp,
  input  logic        irq
);

  ahb_op_t queue[$];
  ahb_op_t address_op;
  ahb_op_t data_op;
  bit      address_busy;
  bit      data_busy;
  int      reset_cycles;
  bit      ready_seen;
  longint  transfers;
  logic    other_wait;                               // a deselected transfer's slave holds hready low
  int      wait_left;

  initial begin
    rst_pin_n = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    address_busy = 1'b0;
    data_busy = 1'b0;
    reset_cycles = 0;
    ready_seen = 1'b0;
    transfers = 0;
    other_wait = 1'b0;
    wait_left = 0;
  end

  assign hready = hreadyout & ~other_wait;

  // SCRIPT INTERFACE
  function automatic void push(ahb_op_t op);
    queue.push_back(op);
  endfunction

  function automatic bit busy();
    return queue.size() > 0 || address_busy || data_busy;
  endfunction

  function automatic bit is_transfer(ahb_op_t op);
    return (op.kind == AHB_WRITE || op.kind == AHB_READ || op.kind == AHB_POLL);
  endfunction

  // DATA PHASE
  function automatic void complete(ahb_op_t op);
    if (hresp !== 1'b0) fail($sformatf("hresp is not OKAY at offset %h", op.addr));
    if (op.kind == AHB_READ && ((hrdata ^ op.data) & op.mask) !== 32'h0) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", op.addr, hrdata, op.data, op.mask));
    end
    if (op.kind == AHB_POLL && ((hrdata ^ op.data) & op.mask) !== 32'h0) begin
      if (op.count == 0) begin
        fail($sformatf("register %h still reads %h after polling, expected %h under mask %h", op.addr,
                       hrdata, op.data, op.mask));
      end else begin
        op.count--;
        queue.push_front(op);
      end
    end
  endfunction

  always @(posedge clk) begin
    ahb_op_t op;
    bit issued;

    // Ready while the register block is in reset
    if (!rst_pin_n) begin
      reset_cycles++;
      ready_seen = 1'b0;
      if (reset_cycles > 3 && hreadyout !== 1'b0) fail("hreadyout is not low while the register block is in reset");
    end else begin
      reset_cycles = 0;
      if (hreadyout === 1'b1) ready_seen = 1'b1;
      else if (ready_seen) fail("hreadyout fell outside a fabric reset");
    end

    if (hready === 1'b1) begin
      if (data_busy) begin
        if (data_op.select) complete(data_op);
        data_busy = 1'b0;
      end
      if (address_busy) begin
        if (address_op.trans[1] && (address_op.select || address_op.count > 0)) begin
          data_op = address_op;
          data_busy = 1'b1;
          hwdata <= address_op.kind == AHB_WRITE ? address_op.data : 32'h0;
          transfers++;
        end
        // Another slave answers a deselected transfer after count wait states
        if (!address_op.select && address_op.trans[1] && address_op.count > 0) begin
          wait_left = int'(address_op.count);
          other_wait <= 1'b1;
        end
        address_busy = 1'b0;
      end
    end else if (other_wait) begin
      wait_left--;
      if (wait_left == 0) other_wait <= 1'b0;
    end

    // Next address phase, or a bench operation once the bus is quiet
    issued = 1'b0;
    for (int step = 0; step < 2 && !issued && queue.size() > 0; step++) begin
      op = queue[0];
      if (address_busy || (data_busy && !data_op.pipelined)) break;
      if (is_transfer(op)) begin
        void'(queue.pop_front());
        address_op = op;
        address_busy = 1'b1;
        issued = 1'b1;
        hsel <= op.select;
        haddr <= op.addr;
        htrans <= op.trans;
        hwrite <= op.kind == AHB_WRITE;
        hsize <= op.size;
        hburst <= op.trans == 2'b11 ? 3'd1 : 3'd0;
      end else if (!data_busy) begin
        case (op.kind)
          AHB_RESET_ASSERT: begin
            void'(queue.pop_front());
            rst_pin_n <= 1'b0;
            break;
          end
          AHB_RESET_RELEASE: begin
            void'(queue.pop_front());
            rst_pin_n <= 1'b1;
          end
          AHB_IDLE: begin
            if (queue[0].count == 0) void'(queue.pop_front());
            else queue[0].count--;
            break;
          end
          AHB_WAIT_IRQ: begin
            if (op.hold) begin
              if (irq !== op.data[0]) fail($sformatf("irq left %0d", op.data[0]));
              if (queue[0].count == 0) void'(queue.pop_front());
              else queue[0].count--;
            end else if (irq === op.data[0]) begin
              void'(queue.pop_front());
            end else if (queue[0].count == 0) begin
              fail($sformatf("irq did not reach %0d", op.data[0]));
              void'(queue.pop_front());
            end else begin
              queue[0].count--;
            end
            break;
          end
          default: begin
            fail($sformatf("unknown register port operation %0d", op.kind));
            void'(queue.pop_front());
          end
        endcase
      end else begin
        break;
      end
    end
    if (!address_busy) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
    end
  end

endmodule
