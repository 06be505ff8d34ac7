module hma_mesh_model
  import hma_pkg::*;
  import hma_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_pin_n,              // core reset pin, shared with the tile
  input  logic              test_mode,

  // TOWARDS THE TILE
  output logic              rx_valid,
  output logic [FLIT_W-1:0] rx_flit,
  input  logic              rx_credit,

  // FROM THE TILE
  input  logic              tx_valid,
  input  logic [FLIT_W-1:0] tx_flit,
  output logic              tx_credit,

  // FLITS TAKEN FROM THE TILE
  output logic              seen_valid,
  output logic [FLIT_W-1:0] seen_flit
);

  localparam int DEPTH = 8;                          // input buffer of the router
  localparam int RETURN_DELAY = 8;                   // cycles from its reset release to the first credit
  localparam int GAP_LAG = 4;                        // cycles for a returned credit to reach the tile's sender

  typedef struct {
    logic [FLIT_W-1:0] flit;
    int                gap;
    bit                probe;
  } send_t;

  send_t send_queue[$];

  // RESET, AS THE MESH SEES IT
  logic sync_1;
  logic sync_2;
  logic active;

  always @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_1 <= 1'b0;
      sync_2 <= 1'b0;
    end else begin
      sync_1 <= 1'b1;
      sync_2 <= sync_1;
    end
  end

  assign active = sync_2 && !test_mode;
  assign seen_valid = tx_valid && active;
  assign seen_flit = tx_flit;

  // STATE
  longint cycle;
  int     credits;                                   // credits held for the tile's receiver
  int     idle_cycles;
  int     buffered;
  int     returns;                                   // credits owed to the tile's transmitter
  int     return_wait;
  int     tile_credits;                              // credits the tile holds
  int     drain_mode;
  int     drain_percent;
  bit     in_packet;
  bit     pulse_line[$];
  int     lagged_pulses;
  int     received;
  longint pin_release;
  longint reset_cycles;
  bit     pin_seen_low;
  int     burst;
  longint burst_last;

  // Measurement windows and the latency probe
  bit     measuring;
  longint rx_count, rx_first, rx_last;
  longint tx_count, tx_first, tx_last;
  longint credit_count, credit_first, credit_last;
  bit     probe_armed;
  longint probe_cycle;
  longint latency;

  initial begin
    rx_valid = 1'b0;
    rx_flit = '0;
    tx_credit = 1'b0;
    cycle = 0;
    drain_mode = DRAIN_ALWAYS;
    drain_percent = 100;
    measuring = 1'b0;
    probe_armed = 1'b0;
    latency = -1;
    pin_seen_low = 1'b1;
    pin_release = 0;
    reset_cycles = 0;
    clear();
  end

  function automatic void clear();
    credits = 0;
    idle_cycles = 1000;
    buffered = 0;
    returns = DEPTH;
    return_wait = RETURN_DELAY;
    tile_credits = 0;
    in_packet = 1'b0;
    pulse_line.delete();
    for (int i = 0; i < GAP_LAG; i++) pulse_line.push_back(1'b0);
    lagged_pulses = 0;
    received = 0;
    burst = 0;
    burst_last = 0;
  endfunction

  // SCRIPT INTERFACE
  function automatic void push(logic [FLIT_W-1:0] flit, int gap, bit probe);
    send_t entry;
    entry.flit = flit;
    entry.gap = gap;
    entry.probe = probe;
    send_queue.push_back(entry);
  endfunction

  function automatic void flush();
    send_queue.delete();
  endfunction

  function automatic int pending();
    return send_queue.size();
  endfunction

  function automatic void set_drain(int mode, int percent);
    drain_mode = mode;
    drain_percent = percent;
  endfunction

  function automatic void measure_begin();
    measuring = 1'b1;
    rx_count = 0;
    tx_count = 0;
    rx_first = 0;
    rx_last = 0;
    tx_first = 0;
    tx_last = 0;
    credit_count = 0;
    credit_first = 0;
    credit_last = 0;
  endfunction

  function automatic void measure_end();
    measuring = 1'b0;
  endfunction

  function automatic real rx_rate();
    return rx_count == 0 ? 0.0 : real'(rx_count) / real'(rx_last - rx_first + 1);
  endfunction

  function automatic real tx_rate();
    return tx_count == 0 ? 0.0 : real'(tx_count) / real'(tx_last - tx_first + 1);
  endfunction

  function automatic real credit_rate();
    return credit_count == 0 ? 0.0 : real'(credit_count) / real'(credit_last - credit_first + 1);
  endfunction

  // CYCLE
  always @(posedge clk) begin
    logic [1:0] kind;
    bit pulse;
    send_t entry;

    cycle <= cycle + 1;

    // Pin history for the credit burst check
    if (!rst_pin_n) begin
      pin_seen_low = 1'b1;
      reset_cycles++;
    end else if (pin_seen_low) begin
      pin_seen_low = 1'b0;
      pin_release = cycle;
      reset_cycles = 0;
    end

    if (test_mode) begin
      if (rx_credit === 1'b1) fail("mesh_rx_credit pulsed while test_mode is 1");
      if (tx_valid === 1'b1) fail("mesh_tx_valid high while test_mode is 1");
    end

    if (!active) begin
      if (!test_mode && !rst_pin_n && reset_cycles >= 4 && rx_credit === 1'b1) begin
        fail("mesh_rx_credit pulsed while the tile is in reset");
      end
      clear();
      rx_valid <= 1'b0;
      tx_credit <= 1'b0;
    end else begin

      // RECEIVE SIDE OF THE TILE: credits back, flits in
      if (rx_credit === 1'b1) begin
        credits++;
        if (credits > RX_CREDITS) fail($sformatf("the tile returned more than %0d credits", RX_CREDITS));
        if (burst < RX_CREDITS) begin
          if (burst == 0 && (cycle - pin_release < CREDIT_DELAY || cycle - pin_release > CREDIT_DELAY + 8)) begin
            fail($sformatf("first credit %0d cycles after the core reset pin rose, expected %0d to %0d",
                           cycle - pin_release, CREDIT_DELAY, CREDIT_DELAY + 8));
          end
          if (burst > 0 && cycle != burst_last + 1) begin
            fail("the credits after reset do not come one per cycle");
          end
          burst++;
          burst_last = cycle;
        end
        if (measuring) begin
          if (credit_count == 0) credit_first = cycle;
          credit_last = cycle;
          credit_count++;
        end
      end else if (rx_credit !== 1'b0) begin
        fail("mesh_rx_credit is unknown");
      end

      rx_valid <= 1'b0;
      if (send_queue.size() > 0 && credits > 0 && idle_cycles >= send_queue[0].gap) begin
        entry = send_queue.pop_front();
        rx_valid <= 1'b1;
        rx_flit <= entry.flit;
        credits--;
        idle_cycles = 0;
        if (measuring) begin
          if (rx_count == 0) rx_first = cycle;
          rx_last = cycle;
          rx_count++;
        end
        if (entry.probe) begin
          probe_armed = 1'b1;
          probe_cycle = cycle;
        end
      end else begin
        idle_cycles++;
      end

      // TRANSMIT SIDE OF THE TILE: flits out, credits back
      if (tx_valid === 1'b1) begin
        kind = tx_flit[PAYLOAD_W + HDR_KIND_LSB +: 2];
        if (tile_credits <= 0) fail("the tile sent a flit without a credit");
        if (tx_flit[PAYLOAD_W + HDR_CLASS_BIT] !== 1'b1) fail("a response flit has class 0");
        tile_credits--;
        buffered++;
        received++;
        in_packet = (kind == KIND_HEAD) || (in_packet && kind == KIND_BODY);
        if (measuring) begin
          if (tx_count == 0) tx_first = cycle - 1;
          tx_last = cycle - 1;
          tx_count++;
        end
        if (probe_armed && (kind == KIND_HEAD || kind == KIND_SINGLE)) begin
          latency = cycle - 1 - probe_cycle;
          probe_armed = 1'b0;
        end
      end else if (tx_valid !== 1'b0) begin
        fail("mesh_tx_valid is unknown");
      end else if (in_packet && lagged_pulses - received > 0) begin
        fail("gap inside a response while the tile held a credit");
      end

      pulse = 1'b0;
      if (return_wait > 0) begin
        return_wait--;
      end else if (returns > 0) begin
        pulse = 1'b1;
        returns--;
        tile_credits++;
      end
      tx_credit <= pulse;
      pulse_line.push_back(pulse);
      if (pulse_line.pop_front()) lagged_pulses++;

      if (buffered > 0) begin
        if (drain_mode == DRAIN_ALWAYS
            || (drain_mode == DRAIN_RANDOM && $urandom_range(99) < drain_percent)) begin
          buffered--;
          returns++;
        end
      end
    end
  end

endmodule
