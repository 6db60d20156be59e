// =============================================================================
// txseg_tb.sv : Self-checking top-level testbench of JAMBU-TXSEG
// =============================================================================

module txseg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_pkg::*;
  import txseg_model::*;
  import txseg_scoreboard::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic tx_clk     = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic tx_rst_n   = 1'b0;

  real  period_ns  = 0.888889;
  bit   clocks_set = 0;

  // Each clock starts at its own offset, so no edges are in a fixed phase.
  task automatic run_clock(ref logic clock, input real period, input real offset);
    real next_edge;
    next_edge = offset;
    forever begin
      #(next_edge - $realtime);
      clock     = ~clock;
      next_edge = next_edge + period / 2.0;
    end
  endtask

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    core_period_ns = period_ns;
    clocks_set     = 1;
    fork
      run_clock(clk_core, period_ns, 0.313);
      run_clock(hclk, HCLK_PERIOD_NS, 1.071);
      run_clock(tx_clk, TX_PERIOD_NS, 0.587);
    join_none
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [63:0]  rdreq_data;
  logic         rdrsp_valid;
  logic [511:0] rdrsp_data;
  logic [5:0]   rdrsp_tag;
  logic         rdrsp_last;
  logic         ack_valid;
  logic         ack_ready;
  logic [31:0]  ack_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         slot_sync = 1'b0;
  logic [63:0]  tx_data0;
  logic [63:0]  tx_data1;
  logic [63:0]  tx_data2;
  logic [63:0]  tx_data3;
  logic [3:0]   tx_valid;
  logic [3:0]   tx_fclk;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = 8'h00;
  logic [7:0]   scan_out;

  txseg dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_data  (rdreq_data),
    .rdrsp_valid (rdrsp_valid),
    .rdrsp_data  (rdrsp_data),
    .rdrsp_tag   (rdrsp_tag),
    .rdrsp_last  (rdrsp_last),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (ack_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hmastlock   (hmastlock),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .slot_sync   (slot_sync),
    .tx_data0    (tx_data0),
    .tx_data1    (tx_data1),
    .tx_data2    (tx_data2),
    .tx_data3    (tx_data3),
    .tx_valid    (tx_valid),
    .tx_fclk     (tx_fclk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench components
  // ---------------------------------------------------------------------------

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  descriptor_source descriptors (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  host_memory host (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_data  (rdreq_data),
    .rdrsp_valid (rdrsp_valid),
    .rdrsp_data  (rdrsp_data),
    .rdrsp_tag   (rdrsp_tag),
    .rdrsp_last  (rdrsp_last)
  );

  ack_source acks (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data)
  );

  completion_sink completions (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  lane_receiver receiver (
    .tx_clk    (tx_clk),
    .tx_rst_n  (tx_rst_n),
    .slot_sync (slot_sync),
    .tx_data0  (tx_data0),
    .tx_data1  (tx_data1),
    .tx_data2  (tx_data2),
    .tx_data3  (tx_data3),
    .tx_valid  (tx_valid),
    .tx_fclk   (tx_fclk)
  );

  // ---------------------------------------------------------------------------
  // slot_sync
  // ---------------------------------------------------------------------------

  bit  sync_enable     = 0;
  int  sync_interval   = SLOT_WORDS;
  int  sync_extra_max  = 0;
  int  sync_countdown  = 0;
  bit  sync_now        = 0;

  // The fabric's pulses run on through tx_rst_n, so the block loses no slot
  // start to its own reset unless one falls inside it.
  always @(posedge tx_clk) begin
    bit pulse;
    pulse = 0;
    if (sync_now && tx_rst_n) begin
      pulse          = 1;
      sync_now       = 0;
      sync_countdown = sync_interval - 1 + int'($urandom % (sync_extra_max + 1));
    end else if (sync_enable) begin
      if (sync_countdown == 0) begin
        pulse          = 1;
        sync_countdown = sync_interval - 1 + int'($urandom % (sync_extra_max + 1));
      end else begin
        sync_countdown--;
      end
    end

    // 40% into the cycle, inside the 45% input budget
    if (pulse != slot_sync) begin
      #(0.4 * TX_PERIOD_NS);
      slot_sync = pulse;
    end
  end

  function automatic int slot_now();
    return receiver.pulse_count - receiver.offset;
  endfunction

  task automatic wait_slot(input int slot);
    while (slot_now() < slot && !stop_now) begin
      @(posedge tx_clk);
    end
  endtask

  task automatic wait_slots(input int count);
    wait_slot(slot_now() + count);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Last clk_core edge, for runs that step through the phases of hclk
  real core_edge_ns = 0.0;

  always @(posedge clk_core) begin
    core_edge_ns = $realtime;
  end

  // Waits for an hclk edge whose delay after the last clk_core edge falls in
  // the given sixteenth of the clk_core period
  task automatic hclk_phase(input int sixteenth);
    for (int cycle = 0; cycle < 64 && !stop_now; cycle++) begin
      @(posedge hclk);
      if (int'($floor(16.0 * ($realtime - core_edge_ns) / period_ns)) == sixteenth) begin
        return;
      end
    end
    error($sformatf("no hclk edge in phase %0d/16 of clk_core", sixteenth));
  endtask

  // ---------------------------------------------------------------------------
  // Waits sized from the calendar
  // ---------------------------------------------------------------------------

  // Acknowledgment round trip, resends and completion back-pressure after a
  // message's last slot
  localparam real COMPLETION_ALLOWANCE_NS = 2000.0;

  // Frames that a destination's messages still need, one for every four
  // segments not yet delivered of each message, as if no frame were shared
  function automatic int frames_owed(int destination);
    int frames;
    frames = 0;
    foreach (live_by_id[id]) begin
      if (live_by_id[id].destination == destination) begin
        frames += (live_by_id[id].segments() - live_by_id[id].delivered + SEGMENTS - 1) / SEGMENTS;
      end
    end
    foreach (descriptor_queue[position]) begin
      if (descriptor_queue[position].destination == destination) begin
        frames += (descriptor_queue[position].segments() + SEGMENTS - 1) / SEGMENTS;
      end
    end
    return frames;
  endfunction

  // Time to the slot that can carry the last of those frames. Counting
  // starts beyond the build window, because a calendar entry written now can
  // miss the slots inside it. A destination that the calendar names too
  // seldom gives zero, so its wait fails.
  function automatic real calendar_wait_ns(int destination, int frames);
    int slot;
    int found;
    slot  = slot_now() + LEAD_MAX + 1;
    found = 0;
    for (int step = 0; step < 2 * CALENDAR_SLOTS && found < frames; step++) begin
      if (calendar[slot % CALENDAR_SLOTS] == calendar_entry(1, destination)) begin
        found++;
      end
      slot++;
    end
    if (found < frames) begin
      return 0.0;
    end
    return real'(slot - slot_now()) * real'(SLOT_WORDS + sync_extra_max) * TX_PERIOD_NS;
  endfunction

  function automatic real drain_wait_ns();
    real longest;
    real wait_ns;
    longest = 0.0;
    for (int destination = 0; destination < destinations; destination++) begin
      wait_ns = calendar_wait_ns(destination, frames_owed(destination));
      if (wait_ns > longest) begin
        longest = wait_ns;
      end
    end
    return longest + COMPLETION_ALLOWANCE_NS;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  typedef enum int {
    LENGTH_KILOBYTES,
    LENGTH_ONE_SLOT,
    LENGTH_SHORT,
    LENGTH_ANY
  } length_kind_t;

  bit           traffic_on        = 0;
  bit           traffic_active [DESTINATIONS_MAX];
  int           backlog_depth     = 1;
  int           backlog_special [DESTINATIONS_MAX];
  length_kind_t length_kind       = LENGTH_KILOBYTES;
  int           outstanding_limit = 200;
  int           traffic_start     = 0;

  function automatic int pick_length();
    int boundary [12] = '{1, 63, 64, 65, 255, 256, 257, 511, 513, 700, 1023, 1025};
    case (length_kind)
      LENGTH_ONE_SLOT: return 1024;
      LENGTH_SHORT:    return chance(50) ? boundary[$urandom % 12] : 1 + int'($urandom % 1100);
      LENGTH_ANY:      return chance(5) ? 1 + int'($urandom % 16384) : 1 + int'($urandom % 3000);
      default:         return 1024 * (1 + int'($urandom % 2));
    endcase
  endfunction

  function automatic void traffic_all(bit on);
    for (int destination = 0; destination < DESTINATIONS_MAX; destination++) begin
      traffic_active[destination]  = on && destination < destinations;
      backlog_special[destination] = 0;
    end
  endfunction

  // Now and then a descriptor names a destination beyond the build's count
  // in place of the one due
  int out_of_range_percent = 0;

  function automatic int out_of_range_destination();
    return destinations + int'($urandom % (DESTINATIONS_MAX - destinations));
  endfunction

  always @(posedge clk_core) begin
    int destination;
    int depth;
    int chosen;
    if (traffic_on && descriptor_queue.size() < 4 && outstanding < outstanding_limit) begin
      for (int step = 0; step < destinations; step++) begin
        destination = (traffic_start + step) % destinations;
        depth       = backlog_special[destination] > 0 ? backlog_special[destination] : backlog_depth;
        if (traffic_active[destination] && pending_cut[destination] < depth) begin
          chosen = destination;
          if (out_of_range_percent > 0 && destinations < DESTINATIONS_MAX && chance(out_of_range_percent)) begin
            chosen = out_of_range_destination();
          end
          post(make_message(chosen, pick_length()));
          traffic_start = destination + 1;
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Calendar
  // ---------------------------------------------------------------------------

  typedef enum int {
    PATTERN_ALL,
    PATTERN_FEW,
    PATTERN_RUN,
    PATTERN_RANDOM,
    PATTERN_NONE
  } pattern_t;

  int run_destination = 5;
  int run_first       = 100;
  int run_length      = 64;
  int few_count       = 4;
  int random_count    = 4;
  int random_set [$];

  function automatic logic [7:0] pattern_entry(pattern_t pattern, int slot);
    int spread;
    spread = (slot * 29 + (slot / destinations) * 3) % destinations;
    case (pattern)
      PATTERN_FEW:    return calendar_entry(1, slot % few_count);
      PATTERN_RUN:    return calendar_entry(1, slot >= run_first && slot < run_first + run_length ? run_destination : spread);
      PATTERN_RANDOM: return calendar_entry(chance(85), destinations < DESTINATIONS_MAX && chance(5)
                                                        ? out_of_range_destination()
                                                        : random_set[$urandom % random_set.size()]);
      PATTERN_NONE:   return 8'h00;
      default:        return calendar_entry(1, spread);
    endcase
  endfunction

  // Word writes queued back to back
  task automatic calendar_load(input pattern_t pattern, input int first_word = 0, input int words = 256);
    int          numbers [$];
    logic [31:0] value;
    logic [31:0] data;
    real         start;
    ahb_result_t result;
    start = $realtime;
    for (int word = first_word; word < first_word + words; word++) begin
      for (int entry = 0; entry < 4; entry++) begin
        value[8*entry +: 8] = pattern_entry(pattern, 4 * word + entry);
      end
      numbers.push_back(ahb.queue_transfer(1'b1, 12'(4 * word), 3'd2, value));
      calendar_written(12'(4 * word), 3'd2, value, start);
    end
    foreach (numbers[position]) begin
      ahb.wait_response(numbers[position], result, data);
      if (result != AHB_OKAY) begin
        error($sformatf("calendar word %0d write answered %s", first_word + position, result.name()));
      end
    end
  endtask

  task automatic calendar_check(input int first_word, input int words);
    logic [31:0] data;
    for (int word = first_word; word < first_word + words; word++) begin
      ahb.read_register(12'(4 * word), data);
      if (data != calendar_word(word)) begin
        error($sformatf("calendar word %0d reads 0x%08h, expected 0x%08h", word, data, calendar_word(word)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  int frames_dropped_seen   = 0;
  int frames_discarded_seen = 0;

  task automatic enable();
    silent_before = slot_now() - (receiver.resolved ? 0 : receiver.uncertain) + LEAD_MIN - 1;
    ahb.write_register(ADDR_CONTROL, 32'h1);
    enable_time = $realtime;
    ahb.expect_register(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
  endtask

  // Counters against the bench after a drain; lost frames only where allowed
  task automatic counters_check(input bit lost_frames_allowed, input int sent_tolerance = 0);
    logic [31:0] data;
    int          sent;
    ahb.read_register(ADDR_MESSAGES_COMPLETED, data);
    if (data != 32'(ok_count)) begin
      error($sformatf("MESSAGES_COMPLETED reads %0d, bench counted %0d OK completions", data, ok_count));
    end
    ahb.read_register(ADDR_MESSAGES_ABORTED, data);
    if (data != 32'(aborted_count)) begin
      error($sformatf("MESSAGES_ABORTED reads %0d, bench counted %0d ABORTED completions", data, aborted_count));
    end
    ahb.read_register(ADDR_FRAMES_SENT, data);
    sent = int'(data);
    if (sent > trailers + sent_tolerance || sent < trailers - sent_tolerance) begin
      error($sformatf("FRAMES_SENT reads %0d, bench saw %0d trailers", sent, trailers));
    end
    ahb.read_register(ADDR_FRAMES_DROPPED, data);
    frames_dropped_seen = int'(data);
    ahb.read_register(ADDR_FRAMES_DISCARDED, data);
    frames_discarded_seen = int'(data);
    if (!lost_frames_allowed && frames_dropped_seen + frames_discarded_seen != 0) begin
      error($sformatf("%0d frames dropped and %0d discarded with the host inside its contract",
                      frames_dropped_seen, frames_discarded_seen));
    end
    ahb.read_register(ADDR_STATUS, data);
    if (data[24:16] != 9'd256 && live_count() == 0) begin
      error($sformatf("STATUS shows %0d free tracker entries with no message outstanding", data[24:16]));
    end
    if (data[0] != 1'b0) begin
      error("STATUS shows the tx domain in reset");
    end
    if (int'(data[14:8]) != destinations) begin
      error($sformatf("STATUS.DESTINATIONS reads %0d, %0d after power-up", data[14:8], destinations));
    end
    ahb.expect_register(ADDR_ABORT, 32'h0, 32'hFFFFFFFF, "ABORT");
    note($sformatf("counters: %0d OK, %0d ABORTED, %0d frames sent, %0d dropped, %0d discarded",
                   ok_count, aborted_count, sent, frames_dropped_seen, frames_discarded_seen));
  endtask

  // The build's destination count, read once after power-up
  task automatic destinations_read();
    logic [31:0] data;
    ahb.read_register(ADDR_STATUS, data);
    if (int'(data[14:8]) < DESTINATIONS_MIN || int'(data[14:8]) > DESTINATIONS_MAX) begin
      error($sformatf("STATUS.DESTINATIONS reads %0d, outside %0d to %0d", data[14:8], DESTINATIONS_MIN,
                      DESTINATIONS_MAX));
      stop_now = 1;
      return;
    end
    destinations = int'(data[14:8]);
    note($sformatf("%0d destinations", destinations));
  endtask

  task automatic map_check();
    ahb.expect_register(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after reset");
    ahb.expect_register(ADDR_ABORT, 32'h0, 32'hFFFFFFFF, "ABORT");
    ahb.expect_error(1'b0, 12'h420, "unmapped");
    ahb.expect_error(1'b1, 12'h7FC, "unmapped");
    ahb.expect_error(1'b0, 12'hFFC, "unmapped");
    ahb.expect_error_sized(1'b0, ADDR_STATUS, 3'd0, "byte read of a register");
    ahb.expect_error_sized(1'b1, ADDR_CONTROL + 12'h2, 3'd1, "halfword write of a register");
    ahb.expect_error_sized(1'b1, 12'h012, 3'd2, "misaligned word");
    ahb.expect_error_sized(1'b0, 12'h021, 3'd1, "misaligned halfword");
    ahb.write_register(ADDR_FRAMES_SENT, 32'hFFFFFFFF);
    ahb.expect_register(ADDR_FRAMES_SENT, 32'h0, 32'hFFFFFFFF, "FRAMES_SENT after a write");
    ahb.expect_register(ADDR_STATUS, {7'd0, 9'd256, 1'b0, 7'(destinations), 8'd0}, 32'hFFFF_FFFF,
                        "STATUS after power-up");
    ahb.write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    ahb.expect_register(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL with ENABLE clear");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Power-up with the scan bypass of the reset synchronizers, then the
  // functional path filling before release
  bit power_up_in_test_mode = 0;

  task automatic power_up();
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    tx_rst_n   = 1'b0;
    core_in_reset   = 1;
    core_reset_time = 0.0;
    tx_in_reset     = 1;
    tx_reset_time   = 0.0;
    test_mode       = power_up_in_test_mode;
    #(ALL_RESET_NS + uniform(0.0, 3.7));
    if (test_mode) begin
      test_mode = 1'b0;
      #(ALL_RESET_NS + uniform(0.0, 3.7));
    end
    hresetn = 1'b1;
    #(1.9);
    rst_core_n = 1'b1;
    core_reset_released();
    #(2.3);
    tx_rst_n = 1'b1;
    tx_reset_released();
    repeat (HOST_SETTLE_CYCLES + 2) @(posedge hclk);
  endtask

  // Core reset; the host returns every outstanding read before release
  task automatic core_reset(input real length_ns = CORE_RESET_NS, input bit check_slave = 1);
    logic [31:0] data;
    ahb_result_t result;
    int          probe;
    #(uniform(0.0, period_ns));
    rst_core_n = 1'b0;
    core_reset_asserted();
    full_slots_clear();
    fork
      #(length_ns);
      if (check_slave) begin
        repeat (CORE_FLAG_HCLK) @(posedge hclk);
        ahb.expect_error(1'b0, ADDR_CONTROL, "core in reset");
      end
    join
    while (reads_outstanding > 0) begin
      @(posedge clk_core);
    end
    #(uniform(0.0, period_ns));
    rst_core_n = 1'b1;
    core_reset_released();

    // An access in the first hclk cycle after release
    @(posedge hclk);
    probe = ahb.queue_transfer(1'b0, ADDR_CONTROL, 3'd2, 32'h0);
    ahb.wait_response(probe, result, data);
    if (result == AHB_OKAY && data[0] != 1'b0) begin
      error($sformatf("CONTROL reads 0x%08h right after rst_core_n", data));
    end
    if (result == AHB_DROPPED) begin
      error("AHB read after rst_core_n was dropped");
    end
  endtask

  task automatic tx_reset(input real length_ns = TX_RESET_NS, input bit first_cycle_pulse = 0);
    tx_rst_n = 1'b0;
    tx_reset_asserted();
    full_slots_clear();
    #(length_ns);
    tx_rst_n = 1'b1;
    tx_reset_released();
    if (first_cycle_pulse) begin
      sync_now = 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  function automatic void full_slots_from(int slot);
    full_first = slot;
    full_last  = 1 << 30;
  endfunction

  function automatic void full_slots_clear();
    full_first = 1 << 30;
    full_last  = -1;
  endfunction

  function automatic void must_carry(int slot, string reason);
    must_carry_slot   = slot;
    must_carry_reason = reason;
  endfunction

  // After ENABLE lands at slot count s, frames from slot s + LEAD_MIN on can be built in time
  // ENABLE lands just after a slot with an odd number starts, where the low
  // bit of the core's slot count decides the first slot built
  task automatic enable_after_reset(input string reason, input bit full);
    int slot;
    while (slot_now() % 2 == 0 && !stop_now) begin
      @(posedge tx_clk);
    end
    enable();
    slot = slot_now() + LEAD_MIN;
    must_carry(slot, reason);
    if (full) begin
      full_slots_from(slot);
    end
  endtask

  task automatic drain(input real limit_ns);
    real deadline;
    real wait_ns;
    traffic_on = 0;
    full_slots_clear();
    wait_ns  = drain_wait_ns();
    deadline = $realtime + (wait_ns > limit_ns ? wait_ns : limit_ns);
    while ((live_count() > 0 || descriptor_queue.size() > 0) && $realtime < deadline && !stop_now) begin
      @(posedge clk_core);
    end
    if (live_count() > 0 || descriptor_queue.size() > 0) begin
      report_stuck();
    end
    full_slots_clear();
  endtask

  task automatic settings_normal();
    host_latency_min_ns   = 20.0;
    host_latency_max_ns   = 120.0;
    host_window_beats     = FILL_WINDOW_BEATS;
    host_beat_percent     = 90;
    host_ready_percent    = 100;
    host_hold_until_ns    = 0.0;
    host_within_contract  = 1;
    ack_delay_min_ns      = 30.0;
    ack_delay_max_ns      = 100.0;
    ack_duplicate_percent = 10;
    ack_drop_percent      = 5;
    ack_resend_ns         = 200.0;
    cpl_ready_percent     = 85;
    frames_lost_allowed   = 0;
  endtask

  task automatic start_traffic(input pattern_t pattern, input int active = -1);
    settings_normal();
    power_up();
    destinations_read();
    map_check();
    while (pattern == PATTERN_RANDOM && random_set.size() < random_count) begin
      random_set.push_back(int'($urandom % destinations));
    end
    calendar_load(pattern);
    for (int destination = 0; destination < DESTINATIONS_MAX; destination++) begin
      traffic_active[destination]  = destination < (active < 0 ? destinations : active);
      backlog_special[destination] = 0;
    end
    traffic_on = 1;
    core_cycles(200);
    enable();
    must_carry(LEAD_FIRST_SLOT, "power-up");
    sync_enable = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Sustained load on every destination
  task automatic run_workload();
    logic [31:0] data;
    int          measured;
    start_traffic(PATTERN_ALL);
    measured      = 200;
    backlog_depth = 2;

    // One message in six gets its last acknowledgment once, so none may be lost
    single_ack_period = 6;
    full_slots_from(16);
    measure_first = 16;
    measure_last  = 16 + measured - 1;
    while (slot_now() <= measure_last + 1 && !stop_now) begin
      ahb.read_register(ADDR_STATUS, data);
      ahb.read_register(ADDR_FRAMES_SENT, data);
      calendar_load(PATTERN_ALL, int'($urandom % 256), 1);

      // No message holds an ID below 0x0100, so the ABORT is ignored
      ahb.write_register(ADDR_ABORT, {16'($urandom % 256), 8'h0, 8'($urandom)});
      core_cycles(100);
    end
    drain(10000.0);
    counters_check(0);
    if (measure_full > 0) begin
      $display("FIGURE slot_cycles %0.3f", real'(receiver.measure_cycles) / real'(measure_full));
    end else begin
      error("no full slot in the measured window");
    end
    note($sformatf("measured %0d slots, %0d full, %0d tx_clk cycles", measure_slots, measure_full,
                   receiver.measure_cycles));
  endtask

  // rst_core_n alone, in mid-traffic
  task automatic run_reset_core();
    start_traffic(PATTERN_ALL);
    full_slots_from(16);
    wait_slot(28);
    for (int round = 0; round < 3; round++) begin
      acks_paused = round == 1;
      core_reset(CORE_RESET_NS + 10.0 * round);
      acks_paused = 0;
      enable_after_reset("rst_core_n", 1);
      wait_slot(must_carry_slot + 8);
    end
    drain(10000.0);
    counters_check(0, 1);
    second_look_reset();
  endtask

  // tx_rst_n stays high at least this long between two assertions, by the
  // specification's reset rate rule. +reset_spacing=SLOTS overrides it, and
  // at 32 slots (52 on average with the slots added below) the host's bound
  // checker fails.
  localparam int TX_RESET_SPACING_SLOTS = 80;

  // tx_rst_n at each word of a slot
  task automatic run_reset_tx();
    logic [31:0] data;
    real         header;
    real         spacing_ns;
    real         gap_ns;
    int          spacing;
    spacing = TX_RESET_SPACING_SLOTS;
    void'($value$plusargs("reset_spacing=%d", spacing));
    spacing_ns = real'(spacing * SLOT_WORDS) * TX_PERIOD_NS;
    watchdog_ns += SLOT_WORDS * (spacing_ns + 40.0 * SLOT_WORDS * TX_PERIOD_NS);
    start_traffic(PATTERN_ALL);

    // Each reset makes three frames buildable at once and voids the frames
    // built ahead, so reads come faster than one frame a slot for a while.
    // The host returns them at once, which is the best a host can do for the
    // latency budget under the fill window.
    host_latency_min_ns = 2.0;
    host_latency_max_ns = 20.0;
    host_beat_percent   = 100;
    full_slots_from(16);
    wait_slot(18);
    for (int word = 0; word < SLOT_WORDS; word++) begin

      // Up to 40 slots more, so that the frames voided come from every part
      // of the calendar, which restarts at slot 0 with each reset
      gap_ns = spacing_ns + real'(($urandom % 40) * SLOT_WORDS) * TX_PERIOD_NS;
      while ($realtime - tx_release_time < gap_ns && !stop_now) begin
        @(posedge tx_clk);
      end
      header = receiver.header_time;
      while (receiver.header_time == header) begin
        @(posedge tx_clk);
      end
      repeat (word) @(posedge tx_clk);
      #(uniform(0.1, 0.6) * TX_PERIOD_NS);
      fork
        tx_reset(word == 3 ? 150.0 : TX_RESET_NS, word % 6 == 5);
        if (word == 3) begin
          repeat (CORE_SETTLE_CYCLES) @(posedge hclk);
          ahb.expect_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS tx domain in reset");
        end
      join
      if (word % 6 == 5) begin
        must_carry(LEAD_FIRST_SLOT + 1, "tx_rst_n");
        full_slots_from(LEAD_FIRST_SLOT + 1);
      end else begin
        must_carry(LEAD_FIRST_SLOT, "tx_rst_n");
        full_slots_from(LEAD_FIRST_SLOT);
      end
    end
    drain(10000.0);
    counters_check(1, SLOT_WORDS);
    voided_then_held(spacing_ns);
    latest_after_tx_reset(spacing_ns);
  endtask

  // hresetn across a calendar write; core and tx go on
  task automatic run_reset_host();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [31:0] merged;
    logic [31:0] merged_seen;
    logic [2:0]  size;
    logic [11:0] address;
    int          number;
    int          taken;
    ahb_result_t result;
    start_traffic(PATTERN_ALL);
    full_slots_from(16);
    wait_slot(20);
    for (int round = 0; round < 12; round++) begin
      address = 12'(4 * (16 + round) + (round % 4));
      size    = round % 3 == 0 ? 3'd2 : 3'(round % 2);
      if (size == 3'd2) begin
        address[1:0] = 2'b00;
      end
      if (size == 3'd1) begin
        address[0] = 1'b0;
      end
      ahb.read_register({address[11:2], 2'b00}, old_word);
      for (int entry = 0; entry < 4; entry++) begin
        value[8*entry +: 8] = calendar_entry(1, int'($urandom % destinations));
      end
      merged = calendar_merge(old_word, address[1:0], size, ahb.lane_data_value(address, size, value));
      number = ahb.queue_transfer(1'b1, address, size, value);
      repeat (round) @(posedge hclk);
      #(uniform(0.1, 0.9) * HCLK_PERIOD_NS);
      hresetn = 1'b0;
      #(HOST_RESET_NS);
      @(posedge hclk);
      #(uniform(0.1, 0.3) * HCLK_PERIOD_NS);
      hresetn = 1'b1;

      // An access in the first cycle after release, then the same read again
      ahb.wait_response(number, result, new_word);
      ahb.read_register({address[11:2], 2'b00}, new_word);
      ahb.read_register({address[11:2], 2'b00}, merged_seen);
      if (merged_seen != new_word) begin
        error($sformatf("calendar word 0x%03h reads 0x%08h in the first access after hresetn, then 0x%08h", address,
                        new_word, merged_seen));
        new_word = merged_seen;
      end
      if (new_word != old_word && new_word != merged) begin
        error($sformatf("calendar word 0x%03h reads 0x%08h after hresetn, neither 0x%08h nor 0x%08h", address,
                        new_word, old_word, merged));
      end
      calendar_written({address[11:2], 2'b00}, 3'd2, new_word, $realtime - 200.0);
      ahb.expect_register(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after hresetn");
      wait_slots(2);
    end

    // hresetn falls just before the fourth hclk edge of a word write, after
    // the slave's data phase but while the core can still take the request,
    // and the master's hwdata clears with it. The write starts once in each
    // phase of hclk against clk_core.
    taken = 0;
    for (int phase = 0; phase < 16 && !stop_now; phase++) begin
      address = 12'(4 * (32 + phase));
      ahb.read_register(address, old_word);
      for (int entry = 0; entry < 4; entry++) begin
        value[8*entry +: 8] = calendar_entry(1, int'($urandom % destinations));
      end
      repeat (4) @(posedge hclk);
      hclk_phase(phase);
      number = ahb.queue_transfer(1'b1, address, 3'd2, value);
      repeat (2) @(posedge hclk);
      #(HCLK_PERIOD_NS - 0.1);
      hresetn = 1'b0;
      #(HOST_RESET_NS);
      @(posedge hclk);
      #(uniform(0.1, 0.3) * HCLK_PERIOD_NS);
      hresetn = 1'b1;
      ahb.wait_response(number, result, new_word);
      ahb.read_register(address, new_word);
      if (new_word != old_word && new_word != value) begin
        error($sformatf("calendar word 0x%03h reads 0x%08h after hresetn in its write's wait state, neither 0x%08h nor 0x%08h",
                        address, new_word, old_word, value));
      end
      calendar_written(address, 3'd2, new_word, $realtime - 200.0);
      taken += new_word == value && new_word != old_word;
    end
    note($sformatf("hresetn in the wait state: %0d of 16 word writes taken by the core", taken));
    drain(10000.0);
    counters_check(0);
  endtask

  // Resets at their minimum length, alone, together, and across an AHB crossing
  task automatic run_reset_all();
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    int          number;
    ahb_result_t result;
    power_up_in_test_mode = 1;
    start_traffic(PATTERN_ALL);
    full_slots_from(16);
    wait_slot(18);

    // Each alone, then all three together
    for (int round = 0; round < 4; round++) begin
      wait_slots(1 + int'($urandom % 3));
      core_cycles(int'($urandom % 48));
      case (round)
        0: begin
          core_reset();
          enable_after_reset("rst_core_n", 1);
        end
        1: begin
          tx_reset();
          must_carry(LEAD_FIRST_SLOT, "tx_rst_n");
          full_slots_from(LEAD_FIRST_SLOT);
        end
        2: begin
          hresetn = 1'b0;
          #(HOST_RESET_NS);
          hresetn = 1'b1;
          ahb.expect_register(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after hresetn");
        end
        default: begin
          fork
            core_reset(ALL_RESET_NS, 0);
            tx_reset(ALL_RESET_NS);
            begin
              hresetn = 1'b0;
              #(ALL_RESET_NS);
              hresetn = 1'b1;
            end
          join
          full_slots_clear();
          enable();
          must_carry(LEAD_FIRST_SLOT, "all three resets");
          full_slots_from(LEAD_FIRST_SLOT);
        end
      endcase
      wait_slot(must_carry_slot >= 0 ? must_carry_slot + 2 : slot_now() + 3);
    end

    // Core or host reset in each hclk cycle of a calendar write crossing. A
    // negative delay starts the write in the cycles just after rst_core_n
    // falls, before the slave has seen the core flag.
    for (int which = 0; which < 2; which++) begin
      for (int delay = which == 0 ? -3 : 0; delay < 10; delay++) begin
        ahb.read_register(12'(4 * (40 + delay)), old_word);
        value  = {calendar_entry(1, int'($urandom % 64)), calendar_entry(1, int'($urandom % 64)),
                  calendar_entry(1, int'($urandom % 64)), calendar_entry(1, int'($urandom % 64))};
        if (delay < 0) begin
          fork
            core_reset(CORE_RESET_NS, 0);
            begin
              repeat (4 + delay) @(posedge hclk);
              number = ahb.queue_transfer(1'b1, 12'(4 * (40 + delay)), 3'd2, value);
              ahb.wait_response(number, result, new_word);
            end
          join
        end else begin
          number = ahb.queue_transfer(1'b1, 12'(4 * (40 + delay)), 3'd2, value);
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #(0.3 * HCLK_PERIOD_NS);
          if (which == 0) begin
            fork
              core_reset(CORE_RESET_NS, 0);
              ahb.wait_response(number, result, new_word);
            join
          end else begin
            hresetn = 1'b0;
            #(HOST_RESET_NS);
            hresetn = 1'b1;
            ahb.wait_response(number, result, new_word);
          end
        end
        ahb.read_register(12'(4 * (40 + delay)), new_word);
        if (new_word != old_word && new_word != value) begin
          error($sformatf("calendar word %0d reads 0x%08h after a reset in cycle %0d of its write", 40 + delay,
                          new_word, delay));
        end
        calendar_written(12'(4 * (40 + delay)), 3'd2, new_word, $realtime - 200.0);
        if (which == 0) begin
          full_slots_clear();
          enable_after_reset("rst_core_n", 0);
        end
      end
    end
    full_slots_from(slot_now() + LEAD_MIN + 1);
    wait_slots(LEAD_MIN + 6);
    drain(10000.0);
    counters_check(0, 1);
  endtask

  // Host pauses and bursts, at the bound and beyond it
  task automatic run_burst();
    int first;
    start_traffic(PATTERN_ALL);
    full_slots_from(16);
    wait_slot(18);

    // Constant latency at the budget, less room for queueing behind the window bound
    host_latency_min_ns = HOST_LATENCY_NS - 40.0;
    host_latency_max_ns = HOST_LATENCY_NS - 40.0;
    host_beat_percent   = 100;
    wait_slots(30);

    // Pauses of one window, each followed by 50 beats back to back
    host_latency_min_ns = 10.0;
    host_latency_max_ns = 40.0;
    wait_slots(12);
    for (int round = 0; round < 6; round++) begin
      host_hold_until_ns = $realtime + FILL_WINDOW_CYCLES * period_ns;
      wait_slots(8);
    end

    // Beyond the bound: a pause of twice the budget, then a beat every cycle
    full_slots_clear();
    frames_lost_allowed  = 1;
    host_within_contract = 0;
    expose_live("host burst beyond its bound");
    host_window_beats    = FILL_WINDOW_CYCLES;
    host_hold_until_ns   = $realtime + 2.0 * HOST_LATENCY_NS;
    while ($realtime < host_hold_until_ns + 400.0 && !stop_now) begin
      expose_live("host burst beyond its bound");
      core_cycles(20);
    end
    host_window_beats    = FILL_WINDOW_BEATS;
    host_hurry();
    first = slot_now() + LEAD_MAX + 4;
    while (slot_now() < first && !stop_now) begin
      expose_live("host burst beyond its bound");
      core_cycles(20);
    end
    expose_live("host burst beyond its bound");
    frames_lost_allowed = 0;
    full_slots_from(first + LEAD_MAX);
    wait_slot(first + LEAD_MAX + 10);
    drain(10000.0);
    counters_check(1);
    if (frames_dropped_seen + frames_discarded_seen == 0 || aborted_count == 0) begin
      error($sformatf("a pause beyond the host bound lost no frame (%0d dropped, %0d discarded, %0d ABORTED)",
                      frames_dropped_seen, frames_discarded_seen, aborted_count));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Acknowledgment cases
  // ---------------------------------------------------------------------------

  task automatic wait_message(input message item, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (item.outcome == OUTCOME_NONE && $realtime < deadline && !stop_now) begin
      @(posedge clk_core);
    end
    if (item.outcome == OUTCOME_NONE) begin
      error($sformatf("no completion for %s", item.describe()));
    end
  endtask

  task automatic wait_delivered(input message item, input int segments, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (item.delivered < segments && $realtime < deadline && !stop_now) begin
      @(posedge clk_core);
    end
    if (item.delivered < segments) begin
      error($sformatf("%0d segments not delivered in time for %s", segments, item.describe()));
    end
  endtask

  task automatic send_ack(input message item, input int segment, input int copies = 1);
    for (int copy = 0; copy < copies; copy++) begin
      ack_push($realtime, {item.id, 8'(item.index), 8'(segment)}, item.serial, 0);
    end
  endtask

  task automatic expect_live(input message item, input string why);
    if (item.outcome != OUTCOME_NONE) begin
      error($sformatf("%s completed after %s", item.describe(), why));
    end
  endtask

  function automatic bit acks_in_flight(logic [15:0] id);
    foreach (ack_queue[position]) begin
      if (ack_queue[position].data[31:16] == id) begin
        return 1;
      end
    end
    return acks.offered && acks.current.data[31:16] == id;
  endfunction

  // Two fully sent messages are aborted while five completions wait behind a
  // stalled cpl_ready. The first write is answered once the tracker holds it,
  // and since that ABORT then waits for room, the second write must stay in
  // its data phase with hreadyout low until cpl_ready rises.
  localparam int ABORT_HOLD_HCLK = 60;

  task automatic abort_behind_full_queue();
    message      victims [2];
    message      fillers [5];
    int          writes [2];
    int          held;
    ahb_result_t result;
    logic [31:0] data;
    int          received;
    real         deadline;
    real         opened_ns;
    real         answered_ns;

    foreach (victims[number]) begin
      victims[number] = make_message(1, 1024);
      victims[number].acks_withheld = 1;
      post(victims[number]);
    end
    foreach (victims[number]) begin
      wait_delivered(victims[number], victims[number].segments(), 4000.0);
    end

    // Five completions waiting, four in the queue and one on the port
    cpl_ready_percent = 0;
    core_cycles(2);
    received = completions.received;
    foreach (fillers[number]) begin
      fillers[number] = make_message(2, 256);
      post(fillers[number]);
    end
    deadline = $realtime + 6000.0;
    do begin
      core_cycles(40);
      ahb.read_register(ADDR_STATUS, data);
    end while (int'(data[24:16]) != TRACKER_ENTRIES - 2 && $realtime < deadline && !stop_now);
    if (int'(data[24:16]) != TRACKER_ENTRIES - 2 || completions.received != received) begin
      error($sformatf("five completions did not come to wait behind cpl_ready (%0d free tracker entries)",
                      data[24:16]));
    end

    // Both ABORTs queued back to back
    foreach (victims[number]) begin
      victims[number].abort_expected = 1;
      victims[number].abort_cause    = "ABORT register";
      writes[number] = ahb.queue_transfer(1'b1, ADDR_ABORT, 3'd2,
                                          {victims[number].id, 8'h0, 8'(victims[number].index)});
    end
    ahb.wait_response(writes[0], result, data);
    if (result != AHB_OKAY || completions.received != received) begin
      error($sformatf("first ABORT answered %s after %0d completions left, expected OKAY with none", result.name(),
                      completions.received - received));
    end

    // The second write's data phase, hreadyout low throughout
    held = 0;
    for (int cycle = 0; cycle < ABORT_HOLD_HCLK + 4 && held < ABORT_HOLD_HCLK && !stop_now; cycle++) begin
      @(posedge hclk);
      if (ahb.responses.exists(writes[1])) begin
        error($sformatf("second ABORT answered after %0d hclk cycles in its data phase, while the first waited for completion-queue room",
                        held));
        break;
      end
      held += int'(ahb.data_busy && ahb.data_phase.number == writes[1]);
    end
    if (held < ABORT_HOLD_HCLK && !ahb.responses.exists(writes[1])) begin
      error("second ABORT never reached its data phase");
    end

    // Room opens
    opened_ns         = $realtime;
    cpl_ready_percent = 100;
    ahb.wait_response(writes[1], result, data);
    answered_ns = $realtime;
    if (result != AHB_OKAY) begin
      error($sformatf("second ABORT answered %s once completion-queue room opened", result.name()));
    end
    foreach (victims[number]) begin
      wait_message(victims[number], 2000.0);
      if (victims[number].outcome != OUTCOME_ABORTED) begin
        error($sformatf("%s not ABORTED by its ABORT write", victims[number].describe()));
      end
    end
    foreach (fillers[number]) begin
      wait_message(fillers[number], 2000.0);
    end
    note($sformatf("second ABORT held %0d hclk cycles, answered %0.1f ns after cpl_ready rose", held,
                   answered_ns - opened_ns));
  endtask

  task automatic run_acks();
    message      early;
    message      held [$];
    message      parked;
    message      waiting;
    message      next;
    message      first;
    message      repost;
    message      aborted;
    message      equal;
    message      cut;
    message      leading;
    message      trailing;
    bit          split;
    logic [31:0] data;
    int          reused;

    few_count = 4;
    start_traffic(PATTERN_FEW, few_count);
    traffic_active[0] = 0;
    ack_duplicate_percent = 50;

    // Early and beyond-sent acknowledgments
    early = make_message(0, 40 * SEGMENT_BYTES);
    early.acks_withheld = 1;
    post(early);
    early_serial  = early.serial;
    early_segment = early.segments() - 1;
    wait_delivered(early, 1, 3000.0);
    send_ack(early, early.segments() - 1, 3);
    send_ack(early, early.reads + 20, 1);
    if (early.reads < early.segments() - 8) begin
      ahb.write_register(ADDR_ABORT, {early.id, 8'h0, 8'(early.index)});
    end
    wait_delivered(early, early.segments(), 8000.0);
    send_ack(early, early.segments(), 2);
    send_ack(early, 255, 1);
    core_cycles(300);
    expect_live(early, "acknowledgments beyond the last segment");
    early.acks_withheld = 0;
    schedule_ack(early, early.segments() - 1, 1);
    wait_message(early, 3000.0);

    // Stale acknowledgments to entries that are free or reused
    for (int round = 0; round < 4; round++) begin
      send_ack(early, early.segments() - 1, 2);
      core_cycles(50);
    end

    // ABORT of a fully sent message whose acknowledgments stopped
    aborted = make_message(1, 2048);
    aborted.acks_withheld = 1;
    post(aborted);
    wait_delivered(aborted, aborted.segments(), 3000.0);
    ahb.write_register(ADDR_ABORT, {aborted.id ^ 16'h0001, 8'h0, 8'(aborted.index)});
    core_cycles(200);
    expect_live(aborted, "an ABORT naming another message ID");
    aborted.abort_expected = 1;
    aborted.abort_cause    = "ABORT register";
    ahb.write_register(ADDR_ABORT, {aborted.id, 8'h0, 8'(aborted.index)});
    wait_message(aborted, 2000.0);
    if (aborted.outcome != OUTCOME_ABORTED) begin
      error("ABORT register did not abort its message");
    end

    // ABORT of a fully cut message whose last frames are still ahead of the
    // wire; the segments already in frames are still sent
    cut = make_message(1, 2048);
    cut.acks_withheld = 1;
    post(cut);
    while (cut.reads < cut.segments() && !stop_now) begin
      @(posedge clk_core);
    end
    if (cut.delivered == cut.segments() || index_due(cut) < 0) begin
      error($sformatf("%s was sent before its ABORT could be tried", cut.describe()));
    end
    cut.abort_expected = 1;
    cut.abort_cause    = "ABORT register";
    ahb.write_register(ADDR_ABORT, {cut.id, 8'h0, 8'(index_due(cut))});
    wait_message(cut, 3000.0);
    if (cut.outcome != OUTCOME_ABORTED || cut.delivered != cut.segments()) begin
      error($sformatf("ABORT of %s, fully cut, did not let its frames go out and then abort it", cut.describe()));
    end

    // An acknowledgment one beyond the highest segment sent changes nothing,
    // here for the last segment of a message whose first segment shares a
    // frame with the three of the message before it
    for (int attempt = 0; attempt < 3 && !split; attempt++) begin
      leading = make_message(0, 3 * SEGMENT_BYTES);
      post(leading);
      trailing = make_message(0, 2 * SEGMENT_BYTES);
      trailing.acks_withheld = 1;
      post(trailing);
      wait_delivered(trailing, 1, 3000.0);
      core_cycles(40);
      split = trailing.delivered == 1;
      if (split) begin
        send_ack(trailing, 1, 2);
        core_cycles(100);
        expect_live(trailing, "an acknowledgment one beyond the highest segment sent");
      end
      trailing.acks_withheld = 0;
      schedule_ack(trailing, 1, 1);
      wait_message(trailing, 3000.0);
    end
    if (!split) begin
      error("no frame ended after the first segment of a two-segment message");
    end

    // Equal message ID on another destination, once no acknowledgment can arrive
    while (acks_in_flight(aborted.id)) begin
      @(posedge clk_core);
    end
    core_cycles(100);
    equal = make_message(2, 1500, int'(aborted.id));
    post(equal);
    wait_message(equal, 4000.0);

    // ABORT held behind an earlier one that waits for room
    drain(10000.0);
    abort_behind_full_queue();

    // Tracker full: parked messages on destinations with no slot, and
    // messages sent with their acknowledgments held
    drain(10000.0);
    for (int destination = few_count; destination < destinations; destination++) begin
      for (int entry = 0; entry < RING_ENTRIES; entry++) begin
        parked = make_message(destination, 512);
        post(parked);
      end
    end
    for (int count = 0; count < TRACKER_ENTRIES - (destinations - few_count) * RING_ENTRIES; count++) begin
      held.push_back(make_message(count % few_count, 1024));
      held[count].acks_withheld = 1;
      post(held[count]);
    end
    waiting = make_message(0, 1024);
    post(waiting);
    next    = make_message(1, 1024);
    post(next);
    foreach (held[position]) begin
      wait_delivered(held[position], held[position].segments(), 8000.0);
    end
    core_cycles(100);
    if (waiting.accept_time < 0.0 || next.accept_time >= 0.0) begin
      error("with every tracker entry in use, the held descriptor did not hold the descriptor port");
    end
    ahb.read_register(ADDR_STATUS, data);
    if (data[24:16] != 9'd0) begin
      error($sformatf("STATUS shows %0d free tracker entries, expected none", data[24:16]));
    end

    // Free one entry while its duplicate acknowledgments keep arriving, and
    // acknowledge the new message on that entry in the cycles around its intake
    first  = held[0];
    reused = first.index;
    first.acks_withheld = 0;
    schedule_ack(first, first.segments() - 1, 1);
    for (int cycle = 0; cycle < 300 && waiting.index < 0 && !stop_now; cycle++) begin
      send_ack(first, first.segments() - 1, 1);
      ack_push($realtime, {waiting.id, 8'(reused), 8'd0}, waiting.serial, 0);
      @(posedge clk_core);
    end
    wait_message(waiting, 4000.0);
    if (waiting.index != reused) begin
      error($sformatf("the only free tracker entry was %0d, the next message took %0d", reused, waiting.index));
    end

    // rst_core_n clears the parked messages; a re-post follows with
    // acknowledgments from before the reset still arriving
    foreach (held[position]) begin
      held[position].acks_withheld = 0;
    end
    core_reset();
    enable();
    first = make_message(1, 2048, 16'h0777);
    first.acks_withheld = 1;
    post(first);
    wait_delivered(first, first.segments(), 4000.0);
    ack_push($realtime + 150.0, first.acknowledgment(first.segments() - 1), first.serial, 0);
    ack_push($realtime + 160.0, first.acknowledgment(first.segments() - 1), first.serial, 0);
    core_cycles(60);
    acks_paused = 1;
    core_reset();
    repost = make_message(1, 2048, 16'h0777);
    post(repost);
    for (int copy = 0; copy < 6; copy++) begin
      ack_push($realtime + 10.0 * copy, first.acknowledgment(first.segments() - 1), first.serial, 0);
    end
    core_cycles(40);
    acks_paused = 0;
    enable();
    expect_live(repost, "acknowledgments from before rst_core_n");
    wait_message(repost, 4000.0);
    drain(10000.0);
    counters_check(0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure and rings
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    message      blocked [$];
    message      fifth;
    message      sixth;
    int          moved [$];
    int          aborts [2];
    ahb_result_t result;
    logic [31:0] data;

    watchdog_ns    += 40000.0;
    run_destination = 5;
    run_first       = 64;
    run_length      = 48;
    start_traffic(PATTERN_RUN);
    backlog_special[run_destination] = RING_ENTRIES;
    full_slots_from(16);

    // Completion back-pressure, light and then a long stall
    cpl_ready_percent = 10;
    wait_slot(40);
    cpl_stall_until_ns = $realtime + 1500.0;

    // Two ABORTs that name no message, late in the stall, when the completion
    // queue is full. The first is held for room, so the second must wait in
    // its data phase until the stall ends.
    fork
      begin
        while ($realtime < cpl_stall_until_ns - 500.0 && !stop_now) begin
          @(posedge clk_core);
        end
        aborts[0] = ahb.queue_transfer(1'b1, ADDR_ABORT, 3'd2, {16'h0042, 8'h0, 8'h17});
        aborts[1] = ahb.queue_transfer(1'b1, ADDR_ABORT, 3'd2, {16'h0043, 8'h0, 8'h18});
        foreach (aborts[position]) begin
          ahb.wait_response(aborts[position], result, data);
          if (result != AHB_OKAY) begin
            error($sformatf("ABORT during completion back-pressure answered %s", result.name()));
          end
        end
      end
    join_none
    wait_slot(60);
    cpl_ready_percent = 85;

    // One destination holds a run of consecutive slots with one-slot messages
    length_kind   = LENGTH_ONE_SLOT;
    measure_first = run_first;
    measure_last  = run_first + run_length - 1;
    wait_slot(run_first + run_length + 1);
    if (measure_full != run_length) begin
      error($sformatf("%0d of %0d consecutive slots of destination %0d left full", measure_full, run_length,
                      run_destination));
    end
    note($sformatf("consecutive slots of one destination: %0d of %0d full", measure_full, run_length));

    // Outside its run the destination has few slots, so its backlog returns
    // to normal to keep the drain short
    backlog_special[run_destination] = 0;

    // One ring full while the others flow
    length_kind = LENGTH_KILOBYTES;
    traffic_active[destinations - 1] = 0;
    while (pending_cut[destinations - 1] > 0 && !stop_now) begin
      @(posedge clk_core);
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      if (calendar[slot] == calendar_entry(1, destinations - 1)) begin
        moved.push_back(slot);
        ahb.write_register(12'(slot), 32'(calendar_entry(1, destinations - 2)), 3'd0);
      end
    end
    wait_slots(LEAD_MAX + 2);
    for (int entry = 0; entry < RING_ENTRIES; entry++) begin
      blocked.push_back(make_message(destinations - 1, 1024));
      post(blocked[entry]);
    end
    fifth = make_message(destinations - 1, 1024);
    post(fifth);
    sixth = make_message(0, 1024);
    post(sixth);
    traffic_on = 0;
    wait_slots(6);
    if (fifth.accept_time < 0.0 || sixth.accept_time >= 0.0) begin
      error("a descriptor for a full ring did not hold the descriptor port");
    end
    foreach (moved[position]) begin
      ahb.write_register(12'(moved[position]), 32'(calendar_entry(1, destinations - 1)), 3'd0);
    end
    traffic_on = 1;
    full_slots_clear();
    wait_message(fifth, calendar_wait_ns(fifth.destination, frames_owed(fifth.destination))
                        + COMPLETION_ALLOWANCE_NS);
    traffic_active[destinations - 1] = 1;
    full_slots_from(slot_now() + LEAD_MAX + 2);
    wait_slots(LEAD_MAX + 8);
    drain(10000.0);
    counters_check(0);

    // tx_rst_n while cpl_ready is held low, one destination in every slot
    few_count = 1;
    calendar_load(PATTERN_FEW);
    #(calendar_settle_ns);
    calendar_settled();
    held_port_slots();
    held_port_acks();
    counters_check(1, 3);
  endtask

  // Messages of one slot each for destination 0, posted at once
  task automatic held_port_post(input int count, input bit single, ref message items [$]);
    message item;
    for (int number = 0; number < count; number++) begin
      item = make_message(0, 1024);
      item.single_ack = single;
      post(item);
      items.push_back(item);
    end
  endtask

  function automatic int held_port_sent(ref message items [$]);
    int sent;
    sent = 0;
    foreach (items[position]) begin
      sent += int'(items[position].delivered == items[position].segments());
    end
    return sent;
  endfunction

  // The frames built before the reset are voided, and the ABORTED
  // completions of their messages wait for completion-queue room. Every slot
  // from LEAD_FIRST_SLOT on must still carry its frame.
  task automatic held_port_slots();
    message items [$];
    cpl_ready_percent = 0;
    held_port_post(50, 0, items);
    while (held_port_sent(items) < 8 && !stop_now) begin
      @(posedge clk_core);
    end
    tx_reset();
    must_carry(LEAD_FIRST_SLOT, "tx_rst_n with cpl_ready low");
    full_slots_from(LEAD_FIRST_SLOT);
    wait_slot(30);
    cpl_ready_percent = 100;
    drain(10000.0);
  endtask

  // Each message gets one acknowledgment, 40 to 80 clk_core cycles after its
  // last trailer, while the voided frames' completions wait for room. Each must
  // complete OK from that one acknowledgment and free its tracker entry. The
  // lengths of the stalls are drawn afresh in each round.
  task automatic held_port_acks();
    message      items [$];
    logic [31:0] data;
    int          sent;
    int          stall [3];
    single_ack_min_ns = 40.0 * period_ns;
    single_ack_max_ns = 80.0 * period_ns;
    for (int round = 0; round < 2 && !stop_now; round++) begin
      items.delete();
      cpl_ready_percent = 0;
      held_port_post(40, 1, items);
      sent = 4 + int'($urandom % 7);
      while (held_port_sent(items) < sent && !stop_now) begin
        @(posedge clk_core);
      end
      tx_reset();
      must_carry(LEAD_FIRST_SLOT, "tx_rst_n with cpl_ready low");
      full_slots_from(LEAD_FIRST_SLOT);

      // Stall, a short opening, stall again, then open for good
      stall = '{200 + int'($urandom % 2801), int'($urandom % 301), 200 + int'($urandom % 2801)};
      core_cycles(stall[0]);
      cpl_ready_percent = 100;
      core_cycles(stall[1]);
      cpl_ready_percent = 0;
      core_cycles(stall[2]);
      cpl_ready_percent = 100;
      drain(10000.0);
      ahb.read_register(ADDR_STATUS, data);
      if (data[24:16] != 9'd256) begin
        error($sformatf("STATUS.FREE_ENTRIES reads %0d after every message was acknowledged once", data[24:16]));
      end
      note($sformatf("single acknowledgments, cpl_ready low: tx reset after %0d of 40 frames, cpl_ready low %0d, high %0d, low %0d cycles",
                     sent, stall[0], stall[1], stall[2]));
    end
    single_ack_min_ns = 70.0;
    single_ack_max_ns = 140.0;
  endtask

  // ---------------------------------------------------------------------------
  // Calendar writes while the timeline scans
  // ---------------------------------------------------------------------------

  task automatic run_calendar();
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] value;
    int          slot;
    int          word;
    start_traffic(PATTERN_ALL);
    out_of_range_percent = 5;
    host_ready_percent   = 60;
    full_slots_from(16);
    wait_slot(18);
    for (int round = 0; round < 60 && !stop_now; round++) begin
      slot    = (slot_now() + 4 + int'($urandom % 24)) % 256;
      size    = 3'($urandom % 3);
      address = 12'(slot);
      if (size == 3'd1) begin
        address[0] = 1'b0;
      end
      if (size == 3'd2) begin
        address[1:0] = 2'b00;
      end
      word  = int'(address[9:2]);
      value = calendar_word(word);
      if (round % 5 == 4 && destinations < DESTINATIONS_MAX) begin
        value[8*address[1:0] +: 8] = calendar_entry(1, out_of_range_destination());
      end else if (round % 3 != 0) begin
        value[8*address[1:0] +: 8] = calendar_entry(1, int'($urandom % destinations));
      end
      ahb.write_register(address, size == 3'd0 ? value >> (8 * address[1:0]) :
                                  size == 3'd1 ? value >> (16 * address[1]) : value, size);
      if (round % 4 == 0) begin
        calendar_check(word, 1);
      end
    end
    calendar_check(0, 64);
    drain(10000.0);
    counters_check(0);
    latest_after_enable();
    descriptor_join();
    drain(10000.0);
    counters_check(0);
  endtask

  // ---------------------------------------------------------------------------
  // Lost frames, fast host, short messages, tx reset with queued messages
  // ---------------------------------------------------------------------------

  // Return every late read now, and treat reads queued behind them as late too
  task automatic host_hurry();
    bit late;
    bit waiting [64];
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_busy[tag]) begin
        tag_ready_time[tag] = $realtime;
      end
    end
    host_within_contract = 0;
    for (int tag = 0; tag < 64; tag++) begin
      waiting[tag] = tag_busy[tag] && tag_exempt[tag];
    end
    late = 1;
    while (late && !stop_now) begin
      late = 0;
      for (int tag = 0; tag < 64; tag++) begin
        waiting[tag] &= tag_busy[tag];
        late |= waiting[tag];
      end
      @(posedge clk_core);
    end
    while (reads_outstanding > 8 && !stop_now) begin
      @(posedge clk_core);
    end
    repeat (FILL_WINDOW_CYCLES) @(posedge clk_core);
    host_within_contract = 1;
  endtask

  task automatic run_drops();
    message queued [$];
    int     first;
    int     slots;
    start_traffic(PATTERN_ALL);
    full_slots_from(16);
    wait_slot(18);

    // Every read late beyond the lookahead, for more than 16 frames
    full_slots_clear();
    frames_lost_allowed  = 1;
    host_within_contract = 0;
    host_latency_min_ns  = 2.2 * HOST_LATENCY_NS;
    host_latency_max_ns  = 2.2 * HOST_LATENCY_NS;
    first = slot_now();
    while (slot_now() < first + 40 && !stop_now) begin
      expose_live("host latency beyond its budget");
      core_cycles(20);
    end
    settings_normal();
    frames_lost_allowed = 1;
    host_hurry();
    settings_normal();
    frames_lost_allowed = 1;
    expose_live("host latency beyond its budget");
    wait_slots(LEAD_MAX + 2);
    expose_live("host latency beyond its budget");
    frames_lost_allowed = 0;

    // Full throughput again, with a host a few cycles away
    host_latency_min_ns = 2.0;
    host_latency_max_ns = 6.0;
    host_beat_percent   = 100;
    host_ready_percent  = 100;
    full_slots_from(slot_now() + LEAD_MAX + 1);
    wait_slots(LEAD_MAX + 24);

    // Short messages and part-filled slots
    full_slots_clear();
    settings_normal();
    length_kind = LENGTH_SHORT;
    wait_slots(40);

    // Late reads again, so that part-filled frames are dropped
    frames_lost_allowed  = 1;
    host_within_contract = 0;
    host_latency_min_ns  = 2.2 * HOST_LATENCY_NS;
    host_latency_max_ns  = 2.2 * HOST_LATENCY_NS;
    first = slot_now();
    while (slot_now() < first + 40 && !stop_now) begin
      expose_live("host latency beyond its budget");
      core_cycles(20);
    end
    settings_normal();
    frames_lost_allowed = 1;
    host_hurry();
    settings_normal();
    frames_lost_allowed = 1;
    expose_live("host latency beyond its budget");
    wait_slots(LEAD_MAX + 2);
    expose_live("host latency beyond its budget");
    frames_lost_allowed = 0;
    wait_slots(20);

    // tx reset with messages queued on a destination that has no slot yet
    traffic_active[destinations - 1] = 0;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      if (calendar[slot] == calendar_entry(1, destinations - 1)) begin
        ahb.write_register(12'(slot), 32'(calendar_entry(0, 0)), 3'd0);
      end
    end
    wait_slots(LEAD_MAX + 2);
    for (int entry = 0; entry < RING_ENTRIES; entry++) begin
      queued.push_back(make_message(destinations - 1, 700 + 300 * entry));
      post(queued[entry]);
    end
    core_cycles(100);
    tx_reset();

    // One slot for each frame the messages need unshared, and one more in
    // case the first write lands after its slot's build window
    slots = frames_owed(destinations - 1) + 1;
    for (int count = 0; count < slots; count++) begin
      ahb.write_register(12'(LEAD_FIRST_SLOT + 4 + 9 * count), 32'(calendar_entry(1, destinations - 1)), 3'd0);
    end
    wait_slots(40);
    foreach (queued[position]) begin
      wait_message(queued[position], calendar_wait_ns(destinations - 1, frames_owed(destinations - 1))
                                     + COMPLETION_ALLOWANCE_NS);
      if (queued[position].outcome != OUTCOME_OK) begin
        error($sformatf("%s queued during tx_rst_n ended ABORTED", queued[position].describe()));
      end
    end
    drain(10000.0);
    counters_check(1, 1);
    if (frames_dropped_seen + frames_discarded_seen <= FRAMES) begin
      error($sformatf("only %0d frames lost, more than %0d were due", frames_dropped_seen + frames_discarded_seen,
                      FRAMES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Late frame at the read-ahead point
  // ---------------------------------------------------------------------------

  // With no other tracker update waiting, a discard's completion is sampled
  // REPORT_CORE_CYCLES clk_core edges after the first one that follows the
  // move of the finished count, which comes REPORT_TX_CYCLES after the decision.
  localparam int  REPORT_TX_CYCLES   = 3;
  localparam int  REPORT_CORE_CYCLES = 18;
  localparam real EDGE_MARGIN_NS     = 0.1;

  // Header at the pins after its slot_sync sample, in tx_clk cycles
  localparam int  SLOT_SYNC_LATENCY  = 3;

  // Fill beats behind the first late move, cycles from its last beat to its
  // slot start at the pins, and frames of the filler message. The frame's
  // reads count as returned 120 to 121 cycles before its slot start, 2 to 3
  // cycles ahead of the earliest read deadline, so it is moved. About 77 fill
  // beats in a row, beyond B in W, then carry the move past the read-ahead
  // point, and about 126 carry it on into the slot_sync cycle of the next
  // slot, where the frame is a whole slot late.
  localparam int  MOVE_FILL_FIRST    = 71;
  localparam int  MOVE_FILL_ROUNDS   = 58;
  localparam int  MOVE_BEAT_LEAD     = 124;
  localparam int  FILLER_FRAMES      = 8;

  real    sync_edge_ns [$];
  message late_item;
  real    late_seen_ns = 0.0;
  real    late_sync_ns [$];

  always @(posedge tx_clk) begin
    if (slot_sync) begin
      sync_edge_ns.push_back($realtime);
      if (sync_edge_ns.size() > 4) begin
        void'(sync_edge_ns.pop_front());
      end
    end
  end

  always @(posedge clk_core) begin
    completion_t fields;
    fields = completion_t'(cpl_data);
    if (cpl_valid && cpl_ready && late_item != null && fields.id == late_item.id) begin
      late_seen_ns = $realtime;
      late_sync_ns = sync_edge_ns;
    end
  end

  // With no other tracker update waiting, a discard's completion places its
  // decision within one clk_core period, k tx_clk edges after the last
  // slot_sync sample. The transmitter judges no staged frame in the cycle in
  // which it registers slot_sync, so k is never 1.
  task automatic decision_check(input message item, input real seen_ns, output int edges);
    real decided_ns;
    real sync_ns;
    real after;
    real rest;
    decided_ns = seen_ns - REPORT_TX_CYCLES * TX_PERIOD_NS - REPORT_CORE_CYCLES * period_ns;
    sync_ns    = -1.0;
    foreach (late_sync_ns[position]) begin
      if (late_sync_ns[position] < decided_ns + EDGE_MARGIN_NS) begin
        sync_ns = late_sync_ns[position];
      end
    end
    after = decided_ns - sync_ns;
    edges = int'($floor((after + EDGE_MARGIN_NS) / TX_PERIOD_NS));
    rest  = after - real'(edges) * TX_PERIOD_NS;
    if (sync_ns < 0.0 || rest > period_ns + EDGE_MARGIN_NS) begin
      error($sformatf("ABORTED completion of %s at %0.3f ns left later than its discard allows", item.describe(),
                      seen_ns));
    end else if (edges == 1) begin
      error($sformatf("%s discarded in the cycle of the slot_sync sampled at %0.3f ns (ABORTED at %0.3f ns)",
                      item.describe(), sync_ns, seen_ns));
    end
  endtask

  // One frame in LATE_PERIOD has the last read of its message held to a set
  // point around its own slot start at the pins, from 70 clk_core cycles
  // before it to 30 after. Each such frame is lost, and every other frame,
  // the one right after it included, must be sent.
  localparam int LATE_PERIOD = 30;

  int late_offsets [9] = '{-70, -50, -35, -21, -10, 0, 10, 18, 30};

  task automatic late_frames();
    message held;
    int     slot;
    int     lost;
    real    sync_ns;
    few_count = 1;
    start_traffic(PATTERN_FEW, 1);
    length_kind                = LENGTH_ONE_SLOT;
    backlog_special[0]         = RING_ENTRIES;
    host_latency_min_ns        = 2.0;
    host_latency_max_ns        = 9.0;
    host_beat_percent          = 100;
    full_slots_from(16);
    wait_slot(20);

    foreach (late_offsets[round]) begin

      // The next message cut fills the frame built at the next slot start,
      // for the slot LEAD_MAX - 1 beyond the count at its first read
      held = null;
      foreach (live_by_id[id]) begin
        if (live_by_id[id].reads == 0 && (held == null || live_by_id[id].serial < held.serial)) begin
          held = live_by_id[id];
        end
      end
      if (held == null) begin
        error($sformatf("round %0d: no message waiting to be cut", round));
        break;
      end
      while (held.reads == 0 && !stop_now) begin
        @(posedge clk_core);
      end
      slot    = slot_now() + LEAD_MAX - 1;
      sync_ns = sync_edge_ns[$] + real'(slot - slot_now() + 1) * SLOT_WORDS * TX_PERIOD_NS;
      held_until_ns      = sync_ns + SLOT_SYNC_LATENCY * TX_PERIOD_NS + real'(late_offsets[round]) * period_ns;
      held_serial        = held.serial;
      held.abort_allowed = 1;
      held.abort_cause   = $sformatf("last read held to %0d cycles from the start of slot %0d", late_offsets[round],
                                     slot);
      slot_excused[slot] = 1;
      wait_slot(slot + LATE_PERIOD - LEAD_MAX);
    end

    drain(10000.0);
    counters_check(1);
    lost = frames_dropped_seen + frames_discarded_seen;
    if (lost != $size(late_offsets)) begin
      error($sformatf("%0d frames lost (%0d dropped, %0d discarded) for %0d late frames", lost, frames_dropped_seen,
                      frames_discarded_seen, $size(late_offsets)));
    end
    note($sformatf("late frames: %0d held, %0d dropped, %0d discarded", $size(late_offsets), frames_dropped_seen,
                   frames_discarded_seen));
  endtask

  // Each round stages one frame whose last read returns just before its read
  // deadline, so it is moved, and whose move then waits behind fill beats of
  // a later message. The fill grows by one beat a round, so the frame reaches
  // the transmitter one clk_core cycle later each time and crosses the
  // slot_sync of its own slot, where it is first taken and then discarded.
  task automatic late_moves();
    message      filler;
    int          slot;
    real         sync_ns;
    real         deadline;
    logic [31:0] data;
    int          discarded;
    int          dropped;
    int          sent;
    int          checked;
    int          reached;
    int          edges;
    int          fill_first;
    int          fill_rounds;
    int          beat_lead;
    watchdog_ns          += 100000.0;
    ack_duplicate_percent = 0;
    ack_drop_percent      = 0;
    cpl_ready_percent     = 100;
    frames_lost_allowed   = 1;
    full_slots_clear();
    slot_excused.delete();
    calendar_load(PATTERN_NONE);
    ahb.read_register(ADDR_FRAMES_DISCARDED, data);
    discarded = int'(data);
    ahb.read_register(ADDR_FRAMES_DROPPED, data);
    dropped = int'(data);
    sent    = 0;
    checked = 0;
    reached = 0;
    fill_first  = MOVE_FILL_FIRST;
    fill_rounds = MOVE_FILL_ROUNDS;
    void'($value$plusargs("fill_first=%d", fill_first));
    void'($value$plusargs("fill_rounds=%d", fill_rounds));
    beat_lead = MOVE_BEAT_LEAD;
    void'($value$plusargs("beat_lead=%d", beat_lead));

    for (int fill = fill_first; fill < fill_first + fill_rounds && !stop_now; fill++) begin
      slot = slot_now() + LEAD_MAX + 8;
      ahb.write_register(12'(slot % CALENDAR_SLOTS), 32'(calendar_entry(1, 0)), 3'd0);
      for (int frame = 4; frame < 4 + FILLER_FRAMES; frame++) begin
        ahb.write_register(12'((slot + frame) % CALENDAR_SLOTS), 32'(calendar_entry(1, 1)), 3'd0);
      end
      host_within_contract = 0;
      host_hold_until_ns   = 1.0e18;
      late_seen_ns         = 0.0;
      late_sync_ns         = {};
      late_item            = make_message(0, 1024);
      post(late_item);
      filler = make_message(1, FILLER_FRAMES * 1024);
      post(filler);
      deadline = $realtime + real'(LEAD_MAX + 8) * SLOT_WORDS * TX_PERIOD_NS;
      while ((late_item.reads < 4 || filler.reads < 4 * FILLER_FRAMES) && $realtime < deadline && !stop_now) begin
        @(posedge clk_core);
      end
      if (late_item.reads < 4 || filler.reads < 4 * FILLER_FRAMES) begin
        error($sformatf("fill %0d: reads of slots %0d and %0d to %0d not issued", fill, slot, slot + 4,
                        slot + 3 + FILLER_FRAMES));
        break;
      end

      // Last beat beat_lead - 1 to beat_lead cycles before the slot starts at
      // the pins, then the fill back to back
      wait_slot(slot - 3);
      do begin
        @(posedge tx_clk);
      end while (!slot_sync && !stop_now);
      sync_ns = $realtime + real'(3 * SLOT_WORDS + SLOT_SYNC_LATENCY) * TX_PERIOD_NS;
      while ($realtime + real'(beat_lead + 16) * period_ns <= sync_ns && !stop_now) begin
        @(posedge clk_core);
      end
      for (int segment = 0; segment < 4; segment++) begin
        repeat (tag_beats[tag_of_read[late_item.serial * 256 + segment]]) begin
          host_script.push_back(tag_of_read[late_item.serial * 256 + segment]);
        end
      end
      for (int beat = 0; beat < fill; beat++) begin
        host_script.push_back(tag_of_read[filler.serial * 256 + beat / 4]);
      end
      host_script_from_ns = $realtime;
      while (host_script.size() > 0 && !stop_now) begin
        @(posedge clk_core);
      end
      host_hold_until_ns = $realtime + 80.0 * period_ns;

      deadline = $realtime + 16.0 * SLOT_WORDS * TX_PERIOD_NS + COMPLETION_ALLOWANCE_NS;
      while ((late_item.outcome == OUTCOME_NONE || filler.outcome == OUTCOME_NONE) && $realtime < deadline
             && !stop_now) begin
        @(posedge clk_core);
      end
      if (late_item.outcome == OUTCOME_NONE || filler.outcome != OUTCOME_OK) begin
        error($sformatf("fill %0d: %s and %s did not complete as due", fill, late_item.describe(), filler.describe()));
        break;
      end
      ahb.read_register(ADDR_FRAMES_DROPPED, data);
      if (int'(data) != dropped) begin
        error($sformatf("fill %0d: %s, whose reads returned before its read deadline, was dropped", fill,
                        late_item.describe()));
      end
      dropped = int'(data);
      ahb.read_register(ADDR_FRAMES_DISCARDED, data);
      if (late_item.outcome == OUTCOME_OK) begin
        sent++;
        if (int'(data) != discarded) begin
          error($sformatf("fill %0d: FRAMES_DISCARDED reads %0d after %s was sent", fill, data, late_item.describe()));
        end
      end else if (int'(data) == discarded + 1) begin
        decision_check(late_item, late_seen_ns, edges);
        checked++;
        reached += int'(edges == 2);
      end else begin
        error($sformatf("fill %0d: FRAMES_DISCARDED reads %0d, %0d before %s ended ABORTED", fill, data, discarded,
                        late_item.describe()));
      end
      discarded = int'(data);
      if (trace) begin
        note($sformatf("fill %0d: %s", fill, late_item.describe()));
      end

      // Clear the round's slots. A sweep longer than the calendar would
      // otherwise meet them again, cut the next filler into a stale slot whose
      // reads the host holds, and lose that frame at its read deadline.
      ahb.write_register(12'(slot % CALENDAR_SLOTS), 32'(calendar_entry(0, 0)), 3'd0);
      for (int frame = 4; frame < 4 + FILLER_FRAMES; frame++) begin
        ahb.write_register(12'((slot + frame) % CALENDAR_SLOTS), 32'(calendar_entry(0, 0)), 3'd0);
      end
    end
    late_item            = null;
    host_within_contract = 1;
    host_hold_until_ns   = 0.0;
    drain(10000.0);
    note($sformatf("moves behind fill: %0d sent, %0d discarded, %0d decided two tx_clk edges after slot_sync", sent,
                   checked, reached));
    if (sent == 0 || checked == 0) begin
      error($sformatf("fill of %0d to %0d beats gave %0d frames sent and %0d discarded, so it missed the read-ahead point",
                      fill_first, fill_first + fill_rounds - 1, sent, checked));
    end
    if (reached == 0) begin
      error("no late frame was decided two tx_clk edges after a slot_sync sample");
    end
  endtask

  // Each round drops two or three frames of four one-segment messages each,
  // whose last reads return around the time at which the next slot's frame,
  // sent, reaches the tracker. Every not-sent outcome ahead of it finishes its
  // message, so each takes a free-list link as well, and the sent outcome is
  // recorded late. The sent message gets one acknowledgment, a set number of
  // cycles after its trailer has left the pins, and must complete OK from it.
  localparam int AHEAD_OFFSET_FIRST = -4;
  localparam int AHEAD_OFFSET_LAST  = 12;
  localparam int AHEAD_ACK_FIRST    = 32;
  localparam int AHEAD_ACK_LAST     = 44;
  localparam int AHEAD_ACK_STEP     = 4;

  // Three dropped frames, the last read of all DEEP_OFFSET_FIRST to
  // DEEP_OFFSET_LAST cycles from the sent trailer. At about -10 cycles the
  // sent frame is reported while the last segment of the first dropped frame
  // waits in the tracker's holding register and the other two fill the
  // decision queue, nine not-sent segments ahead of its first.
  localparam int DEEP_OFFSET_FIRST  = -18;
  localparam int DEEP_OFFSET_LAST   = -6;
  localparam int DEEP_ACK           = 32;

  int ahead_destinations [3] = '{0, 2, 3};
  int ahead_rounds           = 0;
  int ahead_lost             = 0;
  int ahead_frames_dropped   = 0;

  task automatic ahead_round(input int frames, input int offset, input int ack_cycles, output bit done);
    message      dropped [$];
    message      sent;
    int          slot;
    int          tag;
    int          issued;
    real         deadline;
    real         trailer_ns;
    real         returned_ns;
    real         acked_ns;
    logic [31:0] data;
    done = 0;

    // Dropped frames on destinations 0, 2 and 3, then the sent one on 1
    slot = slot_now() + LEAD_MAX + 8;
    for (int frame = 0; frame < frames; frame++) begin
      ahb.write_register(12'((slot + frame) % CALENDAR_SLOTS), 32'(calendar_entry(1, ahead_destinations[frame])),
                         3'd0);
      slot_excused[slot + frame] = 1;
    end
    ahb.write_register(12'((slot + frames) % CALENDAR_SLOTS), 32'(calendar_entry(1, 1)), 3'd0);
    host_within_contract = 0;
    host_hold_until_ns   = 1.0e18;
    for (int number = 0; number < 4 * frames; number++) begin
      dropped.push_back(make_message(ahead_destinations[number / 4], SEGMENT_BYTES));
      dropped[number].abort_expected = 1;
      dropped[number].abort_cause    = $sformatf("frame of slot %0d held past its read deadline", slot + number / 4);
      post(dropped[number]);
    end
    sent = make_message(1, 4 * SEGMENT_BYTES);
    sent.acks_withheld = 1;
    post(sent);
    deadline = $realtime + real'(LEAD_MAX + 8) * SLOT_WORDS * TX_PERIOD_NS;
    do begin
      @(posedge clk_core);
      issued = sent.reads;
      foreach (dropped[number]) begin
        issued += dropped[number].reads;
      end
    end while (issued < 4 * frames + 4 && $realtime < deadline && !stop_now);
    if (issued < 4 * frames + 4) begin
      error($sformatf("offset %0d: reads of slots %0d to %0d not issued", offset, slot, slot + frames));
      return;
    end

    // Every read back at once except the last of each dropped frame
    for (int segment = 0; segment < 4; segment++) begin
      tag = tag_of_read[sent.serial * 256 + segment];
      repeat (tag_beats[tag]) host_script.push_back(tag);
    end
    foreach (dropped[number]) begin
      tag = tag_of_read[dropped[number].serial * 256];
      if (number % 4 != 3) begin
        repeat (tag_beats[tag]) host_script.push_back(tag);
      end
    end
    host_script_from_ns = $realtime;
    while (host_script.size() > 0 && !stop_now) begin
      @(posedge clk_core);
    end

    // Last beats of the dropped frames interleaved, the last of all offset
    // cycles after the sent trailer leaves the pins
    wait_slot(slot + frames - 3);
    trailer_ns = sync_edge_ns[$] + real'(slot + frames - slot_now() + 1) * SLOT_WORDS * TX_PERIOD_NS
                 + real'(SLOT_SYNC_LATENCY + VALID_WORDS) * TX_PERIOD_NS;
    for (int beat = 0; beat < 4; beat++) begin
      for (int frame = 0; frame < frames; frame++) begin
        host_script.push_back(tag_of_read[dropped[4 * frame + 3].serial * 256]);
      end
    end
    host_script_from_ns = trailer_ns + real'(offset - host_script.size()) * period_ns;
    tag = tag_of_read[dropped[4 * frames - 1].serial * 256];
    while (tag_busy[tag] && !stop_now) begin
      @(posedge clk_core);
    end
    returned_ns = $realtime;

    // One acknowledgment of the last segment, and no resend
    deadline = $realtime + 200.0 * period_ns;
    while (sent.delivered < 4 && $realtime < deadline && !stop_now) begin
      @(posedge clk_core);
    end
    if (sent.delivered < 4) begin
      error($sformatf("offset %0d: %s not sent in slot %0d", offset, sent.describe(), slot + frames));
      return;
    end
    trailer_ns = sent.delivered_time + 0.5 * TX_PERIOD_NS;
    acked_ns   = trailer_ns + (real'(ack_cycles) - 0.65) * period_ns;
    ack_push(acked_ns, sent.acknowledgment(3), sent.serial, 0);
    deadline = acked_ns + 400.0 * period_ns;
    while (sent.outcome == OUTCOME_NONE && $realtime < deadline && !stop_now) begin
      @(posedge clk_core);
    end
    if (sent.outcome != OUTCOME_OK) begin
      error($sformatf("%s, acknowledged once %0d cycles after its trailer, with the last read of %0d dropped frames returned %0.1f cycles from that trailer, did not complete OK",
                      sent.describe(), ack_cycles, frames, (returned_ns - trailer_ns) / period_ns));
      ahead_lost++;
      sent.acks_withheld = 0;
      schedule_ack(sent, 3, 1);
    end
    foreach (dropped[number]) begin
      wait_message(dropped[number], 2000.0);
    end
    wait_message(sent, 2000.0);
    ahb.read_register(ADDR_FRAMES_DROPPED, data);
    if (int'(data) != ahead_frames_dropped + frames) begin
      error($sformatf("offset %0d: FRAMES_DROPPED reads %0d, expected %0d after slots %0d to %0d", offset, data,
                      ahead_frames_dropped + frames, slot, slot + frames - 1));
    end
    ahead_frames_dropped = int'(data);
    ahead_rounds++;
    if (trace) begin
      note($sformatf("%0d frames, offset %0d: last read %0.1f cycles from the trailer at %0.3f ns, acknowledged after %0d",
                     frames, offset, (returned_ns - trailer_ns) / period_ns, trailer_ns, ack_cycles));
    end

    for (int frame = 0; frame <= frames; frame++) begin
      ahb.write_register(12'((slot + frame) % CALENDAR_SLOTS), 32'(calendar_entry(0, 0)), 3'd0);
    end
    done = 1;
  endtask

  task automatic dropped_ahead();
    int          offset_first;
    int          offset_last;
    int          ack_first;
    int          ack_last;
    int          ack_step;
    int          deep_first;
    int          deep_last;
    bit          done;
    logic [31:0] data;
    watchdog_ns          += 150000.0;
    ack_duplicate_percent = 0;
    ack_drop_percent      = 0;
    cpl_ready_percent     = 100;
    frames_lost_allowed   = 1;
    full_slots_clear();
    calendar_load(PATTERN_NONE);
    ahb.read_register(ADDR_FRAMES_DROPPED, data);
    ahead_frames_dropped = int'(data);
    offset_first = AHEAD_OFFSET_FIRST;
    offset_last  = AHEAD_OFFSET_LAST;
    ack_first    = AHEAD_ACK_FIRST;
    ack_last     = AHEAD_ACK_LAST;
    ack_step     = AHEAD_ACK_STEP;
    deep_first   = DEEP_OFFSET_FIRST;
    deep_last    = DEEP_OFFSET_LAST;
    void'($value$plusargs("ahead_first=%d", offset_first));
    void'($value$plusargs("ahead_last=%d", offset_last));
    void'($value$plusargs("ahead_ack_first=%d", ack_first));
    void'($value$plusargs("ahead_ack_last=%d", ack_last));
    void'($value$plusargs("ahead_ack_step=%d", ack_step));
    void'($value$plusargs("deep_first=%d", deep_first));
    void'($value$plusargs("deep_last=%d", deep_last));

    // Two dropped frames, the acknowledgment swept
    done = 1;
    for (int offset = offset_first; offset <= offset_last && done && !stop_now; offset++) begin
      for (int ack_cycles = ack_first; ack_cycles <= ack_last && done && !stop_now; ack_cycles += ack_step) begin
        ahead_round(2, offset, ack_cycles, done);
      end
    end

    // Three dropped frames, the acknowledgment 32 cycles after the trailer
    for (int offset = deep_first; offset <= deep_last && done && !stop_now; offset++) begin
      ahead_round(3, offset, DEEP_ACK, done);
    end

    host_within_contract = 1;
    host_hold_until_ns   = 0.0;
    drain(10000.0);
    note($sformatf("dropped frames ahead of a sent one: %0d rounds, %0d single acknowledgments lost", ahead_rounds,
                   ahead_lost));
  endtask

  task automatic run_late();
    late_frames();
    late_moves();
    dropped_ahead();
  endtask

  // ---------------------------------------------------------------------------
  // Second looks across rst_core_n
  // ---------------------------------------------------------------------------

  // The message in each listed entry has its frame dropped while five
  // completions wait behind cpl_ready, so it waits for its second look. The
  // first one is still waiting when rst_core_n falls, which leaves its
  // tracker word as it was, and the pool then hands out the same entries
  // again. Every message left must complete once cpl_ready rises.
  localparam int SECOND_LOOK_MESSAGES    = 12;
  localparam int SECOND_LOOK_LATE_CYCLES = 40;

  int second_look_entries [2] = '{8, 10};

  task automatic second_look_reset();
    message      items [$];
    message      late;
    logic [31:0] data;
    int          slot;
    int          waiting;
    int          tag;
    real         deadline;
    real         sync_ns;
    watchdog_ns += 30000.0;
    few_count = 1;
    calendar_load(PATTERN_FEW);
    #(calendar_settle_ns);
    calendar_settled();
    host_latency_min_ns   = 2.0;
    host_latency_max_ns   = 6.0;
    host_beat_percent     = 100;
    ack_duplicate_percent = 0;
    ack_drop_percent      = 0;
    single_ack_min_ns     = 40.0 * period_ns;
    single_ack_max_ns     = 80.0 * period_ns;
    core_reset();

    foreach (second_look_entries[round]) begin
      enable();
      cpl_ready_percent = 0;
      items.delete();
      for (int number = 0; number < SECOND_LOOK_MESSAGES; number++) begin
        items.push_back(make_message(0, 1024));
        items[number].single_ack = 1;
        post(items[number]);
      end

      // Last read of the chosen entry held past its read deadline
      late = items[second_look_entries[round]];
      late.abort_expected = 1;
      late.abort_cause    = "last read held past its read deadline";
      held_serial   = late.serial;
      held_until_ns = 1.0e18;
      deadline      = $realtime + real'(LEAD_MAX + 2 * SECOND_LOOK_MESSAGES) * slot_period_ns;
      while (late.reads == 0 && $realtime < deadline && !stop_now) begin
        @(posedge clk_core);
      end
      slot          = slot_now() + LEAD_MAX - 1;
      sync_ns       = sync_edge_ns[$] + real'(slot - slot_now() + 1) * SLOT_WORDS * TX_PERIOD_NS;
      held_until_ns = sync_ns + SLOT_SYNC_LATENCY * TX_PERIOD_NS + real'(SECOND_LOOK_LATE_CYCLES) * period_ns;
      slot_excused[slot] = 1;
      while (late.reads < late.segments() && $realtime < deadline && !stop_now) begin
        @(posedge clk_core);
      end
      if (late.reads < late.segments()) begin
        error($sformatf("entry %0d: %s not cut in time", second_look_entries[round], late.describe()));
        break;
      end
      tag = tag_of_read[late.serial * 256 + late.segments() - 1];
      tag_ready_time[tag] = held_until_ns;
      while (tag_busy[tag] && !stop_now) begin
        @(posedge clk_core);
      end
      held_serial = -1;
      core_cycles(100);

      // Dropped with five completions waiting
      waiting = 0;
      foreach (items[number]) begin
        waiting += int'(items[number].final_ack_time >= 0.0);
      end
      ahb.read_register(ADDR_FRAMES_DROPPED, data);
      if (waiting < 5 || data != 32'd1) begin
        error($sformatf("entry %0d: FRAMES_DROPPED reads %0d with %0d last acknowledgments taken, expected 1 with five or more",
                        second_look_entries[round], data, waiting));
      end
      note($sformatf("entry %0d: frame of slot %0d dropped with %0d last acknowledgments taken",
                     second_look_entries[round], slot, waiting));

      // rst_core_n with cpl_ready still low
      if (round == 0) begin
        core_reset();
      end
    end

    cpl_ready_percent = 100;
    drain(10000.0);
    if (late.outcome != OUTCOME_ABORTED) begin
      error($sformatf("entry %0d: %s did not complete ABORTED once cpl_ready rose", second_look_entries[1],
                      late.describe()));
    end
    ahb.read_register(ADDR_STATUS, data);
    if (data[24:16] != 9'd256) begin
      error($sformatf("STATUS.FREE_ENTRIES reads %0d after every second look", data[24:16]));
    end
    single_ack_min_ns = 70.0;
    single_ack_max_ns = 140.0;
    counters_check(1, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Builds behind voided frames
  // ---------------------------------------------------------------------------

  // Frames built and read but not yet sent are voided by tx_rst_n, and 16
  // descriptors follow at once. The tracker then takes the voided frames'
  // outcomes and the new descriptors while slots 13 to 15 are built. The
  // reset is timed so that slot 0 starts on the first pulse that the tx
  // domain can count, which leaves the builds the least time. The host
  // returns every read of the first frame built as late as its read bound
  // allows, so the frame is sent in its slot only if its build met the
  // working figure.
  localparam int VOIDED_ROUNDS   = 6;
  localparam int VOIDED_FIRST    = 8;
  localparam int VOIDED_RANGE    = 5;
  localparam int REFILL_MESSAGES = 16;

  // slot_sync countdown at which tx_rst_n falls, so that the sixth tx_clk
  // edge after it rises samples the next pulse
  localparam int EARLIEST_PULSE_COUNT = TX_RESET_CYCLES + 4;

  task automatic voided_then_held(input real spacing_ns);
    message      voided [$];
    message      refill [$];
    message      first;
    logic [31:0] data;
    int          count;
    int          sent;
    int          lost_before;
    int          lost_after;
    int          tag;
    int          last_tag;
    real         pop_ns [SEGMENTS];
    real         deadline;
    real         slot_zero_ns;
    int          key;
    watchdog_ns += VOIDED_ROUNDS * 2.0 * spacing_ns;
    few_count = 4;
    calendar_load(PATTERN_FEW);
    #(calendar_settle_ns);
    calendar_settled();
    host_latency_min_ns = 2.0;
    host_latency_max_ns = 6.0;
    host_beat_percent   = 100;

    for (int round = 0; round < VOIDED_ROUNDS && !stop_now; round++) begin
      while ($realtime - tx_release_time < spacing_ns && !stop_now) begin
        @(posedge tx_clk);
      end
      full_slots_clear();
      ahb.read_register(ADDR_FRAMES_DROPPED, data);
      lost_before = int'(data);
      ahb.read_register(ADDR_FRAMES_DISCARDED, data);
      lost_before += int'(data);

      // Frames built and read, none sent
      count = VOIDED_FIRST + round % VOIDED_RANGE;
      voided.delete();
      for (int number = 0; number < count; number++) begin
        voided.push_back(make_message(number % few_count, 1024));
        post(voided[number]);
      end
      deadline = $realtime + real'(LEAD_MAX + 4) * slot_period_ns;
      do begin
        @(posedge clk_core);
        sent = 0;
        foreach (voided[number]) begin
          sent += int'(voided[number].reads == voided[number].segments());
        end
      end while ((sent < count || reads_outstanding > 0) && $realtime < deadline && !stop_now);
      sent = 0;
      foreach (voided[number]) begin
        sent += int'(voided[number].wire_last >= 0);
      end
      if (reads_outstanding > 0 || sent > 0) begin
        error($sformatf("tx reset %0d: %0d reads outstanding and %0d of %0d frames sent before the reset, expected none",
                        round, reads_outstanding, sent, count));
        break;
      end

      // tx_rst_n and the descriptors at once
      do begin
        @(posedge tx_clk);
      end while (sync_countdown != EARLIEST_PULSE_COUNT && !stop_now);
      #(0.3 * TX_PERIOD_NS);
      hold_first_frame = 1;
      refill.delete();
      fork
        tx_reset();
        for (int number = 0; number < REFILL_MESSAGES; number++) begin
          refill.push_back(make_message(number % few_count, 1024));
          post(refill[number]);
        end
      join
      must_carry(LEAD_FIRST_SLOT, "tx_rst_n with voided frames");
      full_slots_from(LEAD_FIRST_SLOT);

      // First frame built after the reset, every read presented
      deadline = $realtime + real'(LEAD_MAX + 4) * slot_period_ns;
      while (first_frame_serial < 0 && $realtime < deadline && !stop_now) begin
        @(posedge clk_core);
      end
      if (first_frame_serial < 0) begin
        error($sformatf("tx reset %0d: no read after the reset", round));
        break;
      end
      first = by_serial[first_frame_serial];
      while (first.reads < first.segments() && $realtime < deadline && !stop_now) begin
        @(posedge clk_core);
      end
      if (first.reads < first.segments()) begin
        error($sformatf("tx reset %0d: %s not cut in time", round, first.describe()));
        break;
      end

      // Each read's beats as late as the port allows, the last on the last
      // clk_core edge within T of the read's first cycle, working back from
      // the last read
      for (int segment = first.segments() - 1; segment >= 0; segment--) begin
        tag = tag_of_read[first.serial * 256 + segment];
        pop_ns[segment] = read_time_of[first.serial * 256 + segment]
                        + real'(int'($floor(HOST_LATENCY_NS / period_ns)) - tag_beats[tag]) * period_ns;
        if (segment < first.segments() - 1 && pop_ns[segment] > pop_ns[segment + 1] - real'(tag_beats[tag]) * period_ns) begin
          pop_ns[segment] = pop_ns[segment + 1] - real'(tag_beats[tag]) * period_ns;
        end
      end
      for (int segment = 0; segment < first.segments(); segment++) begin
        tag = tag_of_read[first.serial * 256 + segment];
        if (segment > 0) begin
          repeat (int'($floor((pop_ns[segment] - pop_ns[segment - 1]) / period_ns + 0.5)) - tag_beats[last_tag]) begin
            host_script.push_back(-1);
          end
        end
        repeat (tag_beats[tag]) host_script.push_back(tag);
        last_tag = tag;
      end
      host_script_from_ns = pop_ns[0] + 0.1 * period_ns;
      while (tag_busy[tag] && !stop_now) begin
        @(posedge clk_core);
      end
      first_frame_serial = -1;
      for (int segment = 0; segment < first.segments(); segment++) begin
        key = first.serial * 256 + segment;
        if (returned_time_of[key] - read_time_of[key] > HOST_LATENCY_NS) begin
          error($sformatf("tx reset %0d: host returned segment %0d of %s %0.1f ns after its request", round, segment,
                          first.describe(), returned_time_of[key] - read_time_of[key]));
        end
      end

      // Sent in slot 13, and the figures for the record
      wait_message(first, COMPLETION_ALLOWANCE_NS + real'(LEAD_MAX) * slot_period_ns);
      slot_zero_ns = receiver.sync_time_of.exists(receiver.offset)
                     ? receiver.sync_time_of[receiver.offset] + SLOT_SYNC_LATENCY * TX_PERIOD_NS : -1.0;
      note($sformatf("tx reset %0d: %0d frames voided, last read of the first frame after it at t(0) + %0.1f cycles and returned %0.1f cycles after its first cycle, %s, %s",
                     round, count, (read_time_of[key] - slot_zero_ns) / period_ns,
                     (returned_time_of[key] - read_time_of[key]) / period_ns, first.outcome.name(),
                     sent_slot_of.exists(first.serial) ? $sformatf("sent in slot %0d", sent_slot_of[first.serial])
                                                       : "not sent"));
      if (first.outcome != OUTCOME_OK) begin
        error($sformatf("tx reset %0d: %s, the first frame built after the reset, ended %s with its reads returned within the bound",
                        round, first.describe(), first.outcome.name()));
        build_judge(LEAD_FIRST_SLOT, read_time_of[key], slot_zero_ns);
      end else if (sent_slot_of[first.serial] != LEAD_FIRST_SLOT) begin
        error($sformatf("tx reset %0d: the first frame built after the reset was sent in slot %0d, with descriptors waiting for slot %0d",
                        round, sent_slot_of[first.serial], LEAD_FIRST_SLOT));
      end

      drain(10000.0);
      if (host.window_worst > FILL_WINDOW_BEATS) begin
        error($sformatf("tx reset %0d: host returned %0d beats in a fill window", round, host.window_worst));
      end
      ahb.read_register(ADDR_FRAMES_DROPPED, data);
      lost_after = int'(data);
      ahb.read_register(ADDR_FRAMES_DISCARDED, data);
      lost_after += int'(data);
      if (lost_after - lost_before != count) begin
        error($sformatf("tx reset %0d: %0d frames dropped or discarded for %0d voided", round, lost_after - lost_before,
                        count));
      end
    end
    counters_check(1, SLOT_WORDS);
  endtask

  // ---------------------------------------------------------------------------
  // Longest builds at their latest
  // ---------------------------------------------------------------------------

  // Each of the four destinations of the calendar holds four single-segment
  // messages when building starts, so every first frame is a build of four
  // messages of which the first is not yet loaded.
  localparam int SHORT_DESTINATIONS = 4;
  localparam int SHORT_MESSAGES     = RING_ENTRIES * SHORT_DESTINATIONS;

  task automatic short_messages_post(ref message items [$]);
    real deadline;
    for (int number = 0; number < SHORT_MESSAGES; number++) begin
      items.push_back(make_message(number % SHORT_DESTINATIONS, 1 + int'($urandom % SEGMENT_BYTES)));
      post(items[$]);
    end
    deadline = $realtime + 200.0 * period_ns;
    while (descriptor_queue.size() > 0 && $realtime < deadline && !stop_now) begin
      @(posedge clk_core);
    end
    if (descriptor_queue.size() > 0) begin
      error($sformatf("%0d short messages not taken in time", descriptor_queue.size()));
    end
  endtask

  function automatic int first_slot_sent(ref message items [$]);
    int first;
    first = 1 << 30;
    foreach (items[position]) begin
      if (sent_slot_of.exists(items[position].serial) && sent_slot_of[items[position].serial] < first) begin
        first = sent_slot_of[items[position].serial];
      end
    end
    return first;
  endfunction

  task automatic short_messages_check(ref message items [$], input string where);
    foreach (items[position]) begin
      if (items[position].outcome != OUTCOME_OK) begin
        error($sformatf("%s: %s ended %s", where, items[position].describe(), items[position].outcome.name()));
      end
    end
  endtask

  // The first pulse after tx_rst_n comes one tx_clk cycle later each round,
  // from two cycles before the earliest that the tx domain can count. The
  // calendar names the four destinations only in its first 64 entries, so
  // messages posted once the scan has passed them wait for slots 13 to 16.
  localparam int LATEST_RESET_ROUNDS = 7;
  localparam int LATEST_SHIFT_FIRST  = -2;
  localparam int SHORT_WORDS         = 16;

  task automatic latest_after_tx_reset(input real spacing_ns);
    message items [$];
    int     shift;
    int     slot;
    real    worst;
    int     worst_shift;
    watchdog_ns += LATEST_RESET_ROUNDS * 2.0 * spacing_ns;
    few_count = SHORT_DESTINATIONS;
    calendar_load(PATTERN_FEW, 0, SHORT_WORDS);
    calendar_load(PATTERN_NONE, SHORT_WORDS, 256 - SHORT_WORDS);
    #(calendar_settle_ns);
    calendar_settled();
    worst       = -1.0e9;
    worst_shift = 0;

    for (int round = 0; round < LATEST_RESET_ROUNDS && !stop_now; round++) begin
      shift = LATEST_SHIFT_FIRST + round;
      wait_slot(4 * SHORT_WORDS);
      items.delete();
      short_messages_post(items);
      while ($realtime - tx_release_time < spacing_ns && !stop_now) begin
        @(posedge tx_clk);
      end

      // tx_rst_n against the pulse countdown
      do begin
        @(posedge tx_clk);
      end while (sync_countdown != EARLIEST_PULSE_COUNT + shift && !stop_now);
      #(0.3 * TX_PERIOD_NS);
      tx_reset();
      must_carry(LEAD_FIRST_SLOT, "tx_rst_n with short messages queued");
      full_slots_from(LEAD_FIRST_SLOT);

      foreach (items[position]) begin
        wait_message(items[position], COMPLETION_ALLOWANCE_NS + real'(LEAD_MAX + 4) * slot_period_ns);
      end
      full_slots_clear();
      short_messages_check(items, $sformatf("tx reset with pulse shift %0d", shift));
      slot = first_slot_sent(items);
      if (slot != LEAD_FIRST_SLOT || !build_figure_of.exists(slot)) begin
        error($sformatf("tx reset with pulse shift %0d: first short frame in slot %0d, expected slot %0d", shift, slot,
                        LEAD_FIRST_SLOT));
        continue;
      end
      note($sformatf("tx reset with pulse shift %0d: last read of slot %0d at t(0) + %0.1f cycles", shift, slot,
                     build_figure_of[slot]));
      if (build_figure_of[slot] > worst) begin
        worst       = build_figure_of[slot];
        worst_shift = shift;
      end
    end
    drain(10000.0);
    counters_check(1, SLOT_WORDS);
    note($sformatf("longest builds after tx_rst_n: worst last read at t(f-13) + %0.1f cycles, pulse shift %0d",
                   worst, worst_shift));
  endtask

  // ENABLE is written at an hclk edge that comes one clk_core period
  // further ahead of a slot_sync pulse each round, across a whole slot, and
  // then in finer steps across the point at which the first frame moves to
  // the next slot. Each round races a slot just after the previous round's
  // frames, so that their outcomes reach the tracker while the first frame
  // is cut.
  localparam int ENABLE_COARSE_ROUNDS = 49;
  localparam int ENABLE_FINE_ROUNDS   = 16;

  real    hclk_edge_ns = 0.0;
  message enable_items [$];
  int     enable_raced [$];
  int     enable_silent [$];
  real    enable_lead_ns [$];
  int     enable_previous;

  always @(posedge hclk) begin
    hclk_edge_ns = $realtime;
  end

  task automatic enable_round(input real target_ns);
    int  round;
    int  slot;
    int  reads;
    real sync_ns;
    real write_ns;
    real edge_ns;
    real best_ns;
    real best_miss;
    real lead_ns;
    real miss;
    real deadline;
    round = enable_raced.size();
    ahb.write_register(ADDR_CONTROL, 32'h0);
    short_messages_post(enable_items);

    // The edge, among four slot starts, whose lead comes nearest the target
    wait_slot(enable_previous + LEAD_MIN - 1);
    @(negedge tx_clk);
    best_miss = 1.0e9;
    best_ns   = -1.0;
    for (int ahead = LEAD_MIN; ahead <= LEAD_MIN + 3; ahead++) begin
      sync_ns  = sync_edge_ns[$] + real'(enable_previous + ahead - slot_now() + 1) * slot_period_ns;
      write_ns = sync_ns - target_ns;
      edge_ns  = hclk_edge_ns + HCLK_PERIOD_NS * $floor((write_ns - hclk_edge_ns) / HCLK_PERIOD_NS + 0.5);
      miss     = edge_ns > write_ns ? edge_ns - write_ns : write_ns - edge_ns;
      if (miss < best_miss && edge_ns > $realtime + HCLK_PERIOD_NS) begin
        best_miss = miss;
        best_ns   = edge_ns;
        slot      = enable_previous + ahead;
        lead_ns   = sync_ns - edge_ns;
      end
    end
    if (best_ns < 0.0) begin
      error($sformatf("enable round %0d: no hclk edge ahead of slot %0d", round, enable_previous + LEAD_MIN));
      return;
    end
    #(best_ns - $realtime - 0.5 * HCLK_PERIOD_NS);
    @(posedge hclk);

    // The frames of the round before are still on their way to the pins,
    // so the lead rule is checked at the end rather than through enable().
    enable_raced.push_back(slot);
    enable_silent.push_back(slot_now() + LEAD_MIN - 1);
    enable_lead_ns.push_back(lead_ns);
    ahb.write_register(ADDR_CONTROL, 32'h1);
    enable_time     = $realtime;
    enable_previous = slot;

    // Every read issued before ENABLE falls again
    deadline = $realtime + real'(LEAD_MIN) * slot_period_ns;
    do begin
      @(posedge clk_core);
      reads = 0;
      for (int position = SHORT_MESSAGES * round; position < enable_items.size(); position++) begin
        reads += enable_items[position].reads;
      end
    end while (reads < SHORT_MESSAGES && $realtime < deadline && !stop_now);
    if (reads < SHORT_MESSAGES) begin
      error($sformatf("enable round %0d: %0d of %0d short messages read", round, reads, SHORT_MESSAGES));
    end
  endtask

  function automatic int enable_first_slot(int round);
    message chosen [$];
    for (int position = SHORT_MESSAGES * round; position < SHORT_MESSAGES * (round + 1); position++) begin
      chosen.push_back(enable_items[position]);
    end
    return first_slot_sent(chosen);
  endfunction

  task automatic latest_after_enable();
    int  slot;
    int  worst_round;
    real worst;
    real below_ns;
    real above_ns;
    watchdog_ns += real'((ENABLE_COARSE_ROUNDS + ENABLE_FINE_ROUNDS) * 20) * slot_period_ns;
    few_count = SHORT_DESTINATIONS;
    calendar_load(PATTERN_FEW);
    #(calendar_settle_ns);
    calendar_settled();
    host_latency_min_ns = 2.0;
    host_latency_max_ns = 6.0;
    host_beat_percent   = 100;
    enable_previous     = slot_now();

    // Whole slot
    for (int round = 0; round < ENABLE_COARSE_ROUNDS && !stop_now; round++) begin
      enable_round(real'(round) * period_ns);
    end
    drain(10000.0);

    // Finer steps across the coarse leads at which the first frame moves
    // from slot s + 14 to slot s + 13, s being the raced slot
    below_ns = -1.0;
    above_ns = -1.0;
    for (int round = 0; round < ENABLE_COARSE_ROUNDS; round++) begin
      slot = enable_first_slot(round);
      if (slot == enable_raced[round] + LEAD_MIN - 1 && above_ns < 0.0) begin
        above_ns = enable_lead_ns[round];
      end else if (slot != enable_raced[round] + LEAD_MIN - 1 && above_ns < 0.0) begin
        below_ns = enable_lead_ns[round];
      end
    end
    enable_previous = slot_now();
    if (below_ns < 0.0 || above_ns < 0.0) begin
      error($sformatf("enable sweep: no coarse round on each side of the last decision, leads %0.2f and %0.2f ns",
                      below_ns, above_ns));
    end else begin
      for (int round = 0; round < ENABLE_FINE_ROUNDS && !stop_now; round++) begin
        enable_round(below_ns + (above_ns - below_ns) * real'(round) / real'(ENABLE_FINE_ROUNDS - 1));
      end
      drain(10000.0);
    end

    worst       = -1.0e9;
    worst_round = -1;
    short_messages_check(enable_items, "enable sweep");
    for (int round = 0; round < enable_raced.size(); round++) begin
      slot = enable_first_slot(round);
      if (!build_figure_of.exists(slot)) begin
        error($sformatf("enable round %0d: no judged frame in slot %0d", round, slot));
        continue;
      end
      if (slot < enable_silent[round]) begin
        error($sformatf("enable round %0d: first frame in slot %0d, whose lead was below %0d at the write", round, slot,
                        LEAD_MIN));
      end
      note($sformatf("enable round %0d: write %0.2f ns ahead of the slot_sync of slot %0d, first frame in slot %0d, last read at t(f-13) + %0.1f cycles",
                     round, enable_lead_ns[round], enable_raced[round], slot, build_figure_of[slot]));
      if (build_figure_of[slot] > worst) begin
        worst       = build_figure_of[slot];
        worst_round = round;
      end
    end
    note($sformatf("longest builds after ENABLE: worst last read at t(f-13) + %0.1f cycles, round %0d", worst,
                   worst_round));
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor taken as the cursor needs it
  // ---------------------------------------------------------------------------

  // Destination 0 holds a single short message when its frame is built, and
  // a second one is posted half a clk_core cycle later each round, across
  // the build. A second descriptor taken just before the cursor looks for the
  // next message is initialized in the tracker while its first cut is
  // already held, whenever frame outcomes keep the tracker port busy. The
  // other three destinations keep their slots full for that reason.
  localparam int JOIN_OFFSET_FIRST = -8;
  localparam int JOIN_OFFSET_LAST  = 27;
  localparam int JOIN_ROUNDS       = 2 * (JOIN_OFFSET_LAST - JOIN_OFFSET_FIRST) + 1;
  localparam int JOIN_SLOTS        = 2 * SHORT_DESTINATIONS;

  task automatic descriptor_join();
    message first [$];
    message second [$];
    int     slots [$];
    real    offsets [$];
    int     slot;
    int     joined;
    real    joined_first;
    real    joined_last;
    real    post_ns;
    watchdog_ns += real'((JOIN_ROUNDS + 4) * JOIN_SLOTS) * slot_period_ns;
    traffic_all(0);
    for (int destination = 1; destination < SHORT_DESTINATIONS; destination++) begin
      traffic_active[destination] = 1;
    end
    length_kind   = LENGTH_KILOBYTES;
    backlog_depth = 2;
    traffic_on    = 1;
    slot = (slot_now() + 2 * LEAD_MAX + SHORT_DESTINATIONS - 1) / SHORT_DESTINATIONS * SHORT_DESTINATIONS;

    for (int round = 0; round < JOIN_ROUNDS && !stop_now; round++) begin
      wait_slot(slot - LEAD_MAX - 2);
      first.push_back(make_message(0, 1 + int'($urandom % SEGMENT_BYTES)));
      post(first[$]);

      // The frame of the slot is built once the core sees slot - 16 start
      wait_slot(slot - LEAD_MAX);
      @(negedge tx_clk);
      offsets.push_back(real'(JOIN_OFFSET_FIRST) + 0.5 * real'(round));
      post_ns = sync_edge_ns[$] + slot_period_ns + offsets[$] * period_ns;
      #(post_ns - $realtime);
      second.push_back(make_message(0, 1 + int'($urandom % SEGMENT_BYTES)));
      post(second[$]);
      slots.push_back(slot);
      slot += JOIN_SLOTS;
    end
    traffic_on = 0;
    drain(10000.0);

    joined       = 0;
    joined_first = 1.0e9;
    joined_last  = -1.0e9;
    short_messages_check(first, "descriptor join");
    foreach (first[round]) begin
      if (!sent_slot_of.exists(first[round].serial) || sent_slot_of[first[round].serial] != slots[round]) begin
        error($sformatf("descriptor join at offset %0.1f: %s not sent in slot %0d", offsets[round],
                        first[round].describe(), slots[round]));
      end else if (sent_slot_of.exists(second[round].serial) && sent_slot_of[second[round].serial] == slots[round]) begin
        joined++;
        joined_first = offsets[round] < joined_first ? offsets[round] : joined_first;
        joined_last  = offsets[round] > joined_last ? offsets[round] : joined_last;
      end
    end
    short_messages_check(second, "descriptor join");
    note($sformatf("descriptor join: second message in the first one's frame in %0d of %0d rounds, offsets %0.1f to %0.1f cycles",
                   joined, first.size(), joined_first, joined_last));
    if (joined == 0 || joined == first.size()) begin
      error("descriptor join: the sweep does not cross the moment the cursor looks for the next message");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Seeded mix
  // ---------------------------------------------------------------------------

  task automatic run_random();
    random_count = 4 + int'($urandom % 13);
    start_traffic(PATTERN_RANDOM, 0);
    foreach (random_set[position]) begin
      traffic_active[random_set[position]] = 1;
    end
    out_of_range_percent  = 5;
    length_kind           = LENGTH_ANY;
    sync_extra_max        = 4;
    host_latency_min_ns   = uniform(2.0, 60.0);
    host_latency_max_ns   = host_latency_min_ns + uniform(0.0, 80.0);
    host_beat_percent     = 50 + int'($urandom % 51);
    host_ready_percent    = 50 + int'($urandom % 51);
    ack_delay_max_ns      = uniform(40.0, 300.0);
    ack_duplicate_percent = int'($urandom % 40);
    ack_drop_percent      = int'($urandom % 30);
    cpl_ready_percent     = 20 + int'($urandom % 81);
    backlog_depth         = 1 + int'($urandom % 3);
    note($sformatf("random: %0d destinations, host %0.0f to %0.0f ns, ready %0d%%, acks up to %0.0f ns, %0d%% duplicated, %0d%% dropped",
                   random_count, host_latency_min_ns, host_latency_max_ns, host_ready_percent, ack_delay_max_ns,
                   ack_duplicate_percent, ack_drop_percent));
    full_slots_from(16);

    // Now and then rdreq_ready stays low long enough to fill the issue queue
    while (slot_now() < 150 && !stop_now) begin
      wait_slots(20);
      host_ready_hold_ns = $realtime + 60.0 * period_ns;
    end
    drain(12000.0);
    counters_check(0);
  endtask

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  string test_name     = "workload";
  int    seed          = 1;
  real   watchdog_ns   = 60000.0;
  bit    finished      = 0;

  task automatic finish_run(input string why);
    if (finished) begin
      return;
    end
    finished = 1;
    if (why != "") begin
      error(why);
    end
    if (worst_latency >= 0) begin
      $display("FIGURE slot_sync_latency_cycles %0d", worst_latency);
    end
    note($sformatf("%s: %0d messages, %0d OK and %0d ABORTED, %0d slots (%0d full, %0d empty, %0d cut short), %0d reads",
                   test_name, posted, ok_total, aborted_total, slots_seen, slots_full, slots_empty, slots_truncated,
                   reads_total));
    note($sformatf("worst read %0.1f ns, worst fill window %0d beats, worst slot_sync latency %0d",
                   worst_read_ns, host.window_worst, worst_latency));
    build_summary(test_name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    int model_errors;
    traffic_all(0);
    calendar_clear();
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("build_cycles=%f", build_cycles));
    void'($value$plusargs("errors=%d", error_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_errors = self_check();
    if (model_errors > 0) begin
      error($sformatf("reference model fails %0d of its own checks", model_errors));
    end
    wait (clocks_set);
    case (test_name)
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_tx":     run_reset_tx();
      "reset_host":   run_reset_host();
      "reset_all":    run_reset_all();
      "burst":        run_burst();
      "acks":         run_acks();
      "backpressure": run_backpressure();
      "calendar":     run_calendar();
      "drops":        run_drops();
      "random":       run_random();
      "late":         run_late();
      default:        error($sformatf("unknown run %s", test_name));
    endcase
    finish_run("");
  end

  // Watchdog and early stop
  initial begin
    real value;
    if ($value$plusargs("watchdog_ns=%f", value)) begin
      watchdog_ns = value;
    end
    while ($realtime < watchdog_ns && !stop_now) begin
      #(100.0);
    end
    finish_run(stop_now ? "" : $sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
  end

endmodule
