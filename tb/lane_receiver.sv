// =============================================================================
// lane_receiver.sv : Receiver of the four transmit lanes
// =============================================================================

module lane_receiver (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        slot_sync,
  input  logic [63:0] tx_data0,
  input  logic [63:0] tx_data1,
  input  logic [63:0] tx_data2,
  input  logic [63:0] tx_data3,
  input  logic [3:0]  tx_valid,
  input  logic [3:0]  tx_fclk
);

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_pkg::*;
  import txseg_model::*;
  import txseg_scoreboard::*;

  typedef enum int {
    LINE_IDLE,
    LINE_SLOT,
    LINE_GUARD
  } line_state_t;

  typedef struct {
    longint cycle;
    int     number;
    bit     numbered;
    bit     before_reset;
    real    time_ns;
  } pulse_t;

  // A slot of the core reset in flight may still leave
  localparam real LOST_WINDOW_NS = 3.0 * SLOT_WORDS * TX_PERIOD_NS;

  longint       cycle             = 0;
  longint       last_pulse_cycle  = 0;
  real          edge_time         = -1.0;
  int           reset_cycles      = 0;
  // At power-up the lane outputs are undefined until the tx domain is in
  // reset, which tx_rst_n reaches within its minimum length, so they are
  // judged from the first sample after that length.
  bit           powered_up        = 0;
  int           release_cycles    = 0;
  bit           in_reset          = 0;
  pulse_t       pulses [$];
  int           pulse_count       = 0;
  int           uncertain         = 0;
  bit           resolved          = 1;
  int           offset            = 0;
  line_state_t  state             = LINE_IDLE;
  int           position          = 0;
  stream_word_t words [VALID_WORDS];
  real          header_time       = 0.0;
  pulse_t       owner;
  int           owner_slot        = -1;
  int           owner_latency     = 0;
  real          sync_time_of [int];
  logic [3:0]   fclk_before       = '0;
  bit           fclk_running      = 0;
  int           samples           = 0;

  // Slot period measurement
  longint       measure_start     = -1;
  longint       measure_cycles    = 0;

  stream_word_t sample;

  assign sample = {tx_data3, tx_data2, tx_data1, tx_data0};

  // ---------------------------------------------------------------------------
  // Launch edge, slot_sync and resets
  // ---------------------------------------------------------------------------

  always @(posedge tx_clk) begin
    pulse_t pulse;
    cycle++;
    edge_time = $realtime;
    if (!tx_rst_n) begin
      reset_cycles++;
      release_cycles = 0;
      if (reset_cycles >= TX_RESET_CYCLES) begin
        powered_up = 1;
      end
      // The pin reaches the transmitter through its reset synchronizer, so a
      // slot of the old count can still leave for TX_SETTLE_CYCLES. Queued
      // pulses keep their slot numbers until then.
      if (!in_reset) begin
        foreach (pulses[index]) begin
          pulses[index].number       = pulses[index].numbered || resolved ? number_of(pulses[index]) : -1;
          pulses[index].before_reset = 1;
        end
        pulse_count  = 0;
        sync_time_of.delete();
        uncertain    = 0;
        resolved     = 1;
        offset       = 0;
        fclk_running = 0;
      end
      in_reset = 1;
      if (slot_sync && reset_cycles <= TX_SETTLE_CYCLES) begin
        pulse.cycle        = cycle;
        pulse.time_ns      = $realtime;
        pulse.number       = -1;
        pulse.numbered     = 1;
        pulse.before_reset = 1;
        pulses.push_back(pulse);
      end
    end else begin
      powered_up   = 1;
      in_reset     = 0;
      reset_cycles = 0;
      release_cycles++;
      if (slot_sync) begin
        pulse.cycle        = cycle;
        pulse.time_ns      = $realtime;
        pulse.number       = pulse_count;
        pulse.numbered     = resolved;
        pulse.before_reset = 0;
        if (release_cycles <= TX_SETTLE_CYCLES) begin
          uncertain++;
          resolved       = 0;
          pulse.numbered = 0;
        end
        if (pulses.size() == 0 && pulse_count > 0 && last_pulse_cycle > 0) begin
          slot_period_ns = real'(cycle - last_pulse_cycle) * TX_PERIOD_NS;
        end
        last_pulse_cycle = cycle;
        sync_time_of[pulse_count] = $realtime;
        pulse_count++;
        pulses.push_back(pulse);
        if (pulse.number == measure_first) begin
          measure_start = cycle;
        end
        if (pulse.number == measure_last + 1 && measure_start >= 0) begin
          measure_cycles = cycle - measure_start;
        end
      end
    end
  end

  // Data, valid and forwarded clocks change only on a tx_clk rising edge
  always @(sample or tx_valid or tx_fclk) begin
    if ($realtime > 0.0 && $realtime != edge_time) begin
      error($sformatf("lane outputs changed %0.3f ns after the tx_clk edge", $realtime - edge_time));
    end
  end

  // ---------------------------------------------------------------------------
  // Sampling, half a cycle after launch
  // ---------------------------------------------------------------------------

  function automatic int number_of(pulse_t pulse);
    return pulse.before_reset ? pulse.number : pulse.number - offset;
  endfunction

  // Start of slot f-13 at the pins, taken with the header latency of slot f,
  // or negative when not known. The pulse count runs from the tx reset
  // whatever the offset, so slot f-13 is 13 pulses before slot f.
  function automatic real latest_build_time();
    int number;
    number = owner.number - LEAD_FIRST_SLOT;
    if (owner.before_reset || owner.number < 0 || !sync_time_of.exists(number)) begin
      return -1.0;
    end
    return sync_time_of[number] + real'(owner_latency) * TX_PERIOD_NS;
  endfunction

  function automatic void pulses_expire();
    while (pulses.size() > 0 && cycle - pulses[0].cycle > SLOT_SYNC_WINDOW) begin
      if (!pulses[0].before_reset) begin
        slot_empty(number_of(pulses[0]), pulses[0].time_ns, pulses[0].numbered || resolved ? 0 : uncertain);
      end
      void'(pulses.pop_front());
    end
  endfunction

  always @(negedge tx_clk) begin
    int  latency;
    bit  recent_reset;

    samples++;
    recent_reset = !tx_rst_n || ($realtime - tx_reset_time < 64 * TX_PERIOD_NS)
                   || ($realtime - core_reset_time < LOST_WINDOW_NS);

    if (powered_up) begin

    // Forwarded clocks
    if (!tx_rst_n) begin
      fclk_running = 0;
    end else begin
      if (fclk_running && (tx_fclk ^ fclk_before) != 4'b1111) begin
        error($sformatf("tx_fclk 0x%h after 0x%h: a lane clock missed its toggle", tx_fclk, fclk_before));
      end
      if ((tx_fclk ^ fclk_before) == 4'b1111 && release_cycles > 1) begin
        fclk_running = 1;
      end
    end
    fclk_before = tx_fclk;

    if (tx_valid != 4'b0000 && tx_valid != 4'b1111) begin
      error($sformatf("tx_valid 0x%h differs between lanes", tx_valid));
    end
    if (!tx_rst_n && reset_cycles > TX_SETTLE_CYCLES && (tx_valid != 4'b0000 || tx_fclk != 4'b0000 || sample != '0)) begin
      error($sformatf("lane outputs not held low while tx_rst_n is low (valid 0x%h, fclk 0x%h)", tx_valid, tx_fclk));
    end

    case (state)

      LINE_IDLE: begin
        if (tx_valid[0]) begin
          if (pulses.size() == 0 || cycle - pulses[0].cycle > SLOT_SYNC_WINDOW) begin
            error("a slot header left with no slot_sync before it");
            owner.number   = -1;
            owner.numbered = 0;
            owner.cycle    = cycle;
            owner_slot     = -1;
          end else begin
            owner = pulses.pop_front();
            if (!owner.numbered && !resolved && !owner.before_reset) begin
              if (int'(sample[63:48]) > owner.number || owner.number - int'(sample[63:48]) > uncertain) begin
                error($sformatf("first slot after tx_rst_n numbered %0d, after %0d pulses", sample[63:48],
                                owner.number + 1));
              end else begin
                offset   = owner.number - int'(sample[63:48]);
                resolved = 1;
              end
            end
            owner_slot    = owner.number < 0 ? -1 : number_of(owner);
            latency       = int'(cycle - owner.cycle);
            owner_latency = latency;
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
            if (latency > SLOT_SYNC_LATENCY_LIMIT) begin
              error($sformatf("slot %0d header %0d tx_clk cycles after slot_sync, limit %0d", owner_slot,
                              latency, SLOT_SYNC_LATENCY_LIMIT));
            end
          end
          if (trace) begin
            note($sformatf("slot %0d header from the pulse at %0.3f ns, slot field %0d", owner_slot, owner.time_ns,
                           sample[63:48]));
          end
          header_time = $realtime;
          words[0]    = sample;
          header_seen(sample);
          position    = 1;
          state       = LINE_SLOT;
        end else if (sample != '0 && (tx_rst_n || reset_cycles > TX_SETTLE_CYCLES)) begin
          // Entering reset, valid falls a cycle before the data pins clear
          error($sformatf("lane data 0x%064h with tx_valid low", sample));
        end
      end

      LINE_SLOT: begin
        if (tx_valid[0]) begin
          words[position] = sample;
          position++;
          if (position == VALID_WORDS) begin
            if (owner_slot >= 0) begin
              slot_received(owner_slot, words, header_time, owner.time_ns, latest_build_time(), LOST_WINDOW_NS);
            end
            position = 0;
            state    = LINE_GUARD;
          end
        end else begin
          if (!recent_reset) begin
            error($sformatf("slot %0d: tx_valid fell at word %0d", owner_slot, position));
          end
          if (owner_slot >= 0) begin
            slot_truncated(owner_slot, position, words[0], header_time, LOST_WINDOW_NS);
          end
          position = 0;
          state    = LINE_IDLE;
        end
      end

      LINE_GUARD: begin
        if (tx_valid[0]) begin
          error($sformatf("slot %0d: guard word %0d has tx_valid high", owner_slot, 34 + position));
        end else if (sample != '0) begin
          error($sformatf("slot %0d: guard word %0d carries data", owner_slot, 34 + position));
        end
        position++;
        if (position == 2) begin
          state = LINE_IDLE;
        end
      end

    endcase

    end

    if (!tx_rst_n && reset_cycles > TX_SETTLE_CYCLES) begin
      pulses.delete();
    end
    pulses_expire();
  end

endmodule
