// =============================================================================
// slot_latency_tb.sv : slot_sync to header latency at the lane pins
// =============================================================================

module slot_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real TX_PERIOD_NS   = 1.204703;

  localparam int  SLOT_WORDS       = 36;
  localparam int  SENT_WORDS       = 34;
  localparam int  LANES            = 4;
  localparam int  LEAD_SLOTS       = 13;
  localparam int  CALENDAR_WORDS   = 256;
  localparam int  DESTINATION      = 5;
  localparam int  IDLE_DESTINATION = 6;
  localparam int  MESSAGE_BYTES    = 65536;

  // Host bound, tx reset length and spacing, tx domain release
  localparam real HOST_LATENCY_NS  = 431.0;
  localparam int  WINDOW_BEATS     = 50;
  localparam int  WINDOW_CYCLES    = 146;
  localparam int  TX_RESET_CYCLES  = 7;
  localparam int  TX_RESET_SPACING = 2880;
  localparam int  TX_RELEASE_EDGES = 6;

  // Slot plan after each tx reset, by slot number. A phase run has only
  // its first PHASE_SLOTS slots and no tx reset in traffic.
  localparam int  FULL_LAST        = 40;
  localparam int  HOLES_LAST       = 56;
  localparam int  SPACED_LAST      = 66;
  localparam int  SLOTS_FIRST      = 78;
  localparam int  SLOTS_SECOND     = 17;
  localparam int  PHASE_SLOTS      = 45;

  // slot_sync arrives early or late in its budget of 45% of the tx_clk period
  localparam real EARLY_ARRIVAL    = 0.02;
  localparam real LATE_ARRIVAL     = 0.45;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic tx_clk     = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic tx_rst_n   = 1'b0;

  real core_edge = 0.313;
  real hclk_edge = 1.071;
  real tx_edge   = 0.587;
  real tx_offset_ps;

  initial begin
    if (!$value$plusargs("tx_offset_ps=%f", tx_offset_ps)) tx_offset_ps = 0.0;
    tx_edge = tx_edge + tx_offset_ps / 1000.0;
  end

  always begin
    #(core_edge - $realtime);
    clk_core  = ~clk_core;
    core_edge = core_edge + CORE_PERIOD_NS / 2.0;
  end

  always begin
    #(hclk_edge - $realtime);
    hclk      = ~hclk;
    hclk_edge = hclk_edge + HCLK_PERIOD_NS / 2.0;
  end

  always begin
    #(tx_edge - $realtime);
    tx_clk  = ~tx_clk;
    tx_edge = tx_edge + TX_PERIOD_NS / 2.0;
  end

  // The port budgets count from each clock's mean arrival at its registers,
  // so every port is driven and sampled from copies of the clocks delayed by
  // that much (zero for the RTL and a zero-delay netlist).
  real  core_reference_ps;
  real  tx_reference_ps;
  real  hclk_reference_ps;
  logic core_reference = 1'b0;
  logic tx_reference   = 1'b0;
  logic hclk_reference = 1'b0;

  initial begin
    if (!$value$plusargs("core_reference_ps=%f", core_reference_ps)) core_reference_ps = 0.0;
    if (!$value$plusargs("tx_reference_ps=%f", tx_reference_ps)) tx_reference_ps = 0.0;
    if (!$value$plusargs("hclk_reference_ps=%f", hclk_reference_ps)) hclk_reference_ps = 0.0;
  end

  always @(clk_core) begin
    if (core_reference_ps == 0.0) core_reference = clk_core;
    else core_reference <= #(core_reference_ps / 1000.0) clk_core;
  end

  always @(tx_clk) begin
    if (tx_reference_ps == 0.0) tx_reference = tx_clk;
    else tx_reference <= #(tx_reference_ps / 1000.0) tx_clk;
  end

  always @(hclk) begin
    if (hclk_reference_ps == 0.0) hclk_reference = hclk;
    else hclk_reference <= #(hclk_reference_ps / 1000.0) hclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         desc_valid = 1'b0;
  logic [127:0] desc_data  = '0;
  logic         desc_ready;
  logic         rdreq_valid;
  logic [63:0]  rdreq_data;
  logic         rdrsp_valid = 1'b0;
  logic [511:0] rdrsp_data  = '0;
  logic [5:0]   rdrsp_tag   = '0;
  logic         rdrsp_last  = 1'b0;
  logic         ack_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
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
  logic [7:0]   scan_out;

  txseg dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (1'b1),
    .rdreq_data  (rdreq_data),
    .rdrsp_valid (rdrsp_valid),
    .rdrsp_data  (rdrsp_data),
    .rdrsp_tag   (rdrsp_tag),
    .rdrsp_last  (rdrsp_last),
    .ack_valid   (1'b0),
    .ack_ready   (ack_ready),
    .ack_data    (32'b0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b1),
    .cpl_data    (cpl_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'd2),
    .hburst      (3'd0),
    .hprot       (4'b0011),
    .hmastlock   (1'b0),
    .hwdata      (hwdata),
    .hready      (hreadyout),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  int failures = 0;
  int limit;

  function automatic void error(string message);
    $display("%10.3f ns  error: %s", $realtime, message);
    failures++;
  endfunction

  // ---------------------------------------------------------------------------
  // Calendar
  // ---------------------------------------------------------------------------

  // Slots past FULL_LAST alternate owned, unowned, idle-destination and
  // out-of-range entries, so that slots with nothing staged sit between
  // slots with data.
  function automatic logic [7:0] calendar_entry(int slot);
    if (slot % 1024 <= FULL_LAST || slot % 1024 > HOLES_LAST) return 8'h80 | 8'(DESTINATION);
    case (slot % 4)
      0:       return 8'h80 | 8'(DESTINATION);
      1:       return 8'h00 | 8'(DESTINATION);
      2:       return 8'h80 | 8'(IDLE_DESTINATION);
      default: return 8'h80 | 8'd63;
    endcase
  endfunction

  function automatic bit slot_has_data(int slot);
    logic [7:0] entry;
    entry = calendar_entry(slot);
    return slot >= LEAD_SLOTS && entry[7] && entry[5:0] == 6'(DESTINATION);
  endfunction

  function automatic string empty_reason(int slot);
    logic [7:0] entry;
    entry = calendar_entry(slot);
    if (slot < LEAD_SLOTS) return "lead";
    if (!entry[7]) return "unowned";
    if (entry[5:0] == 6'(IDLE_DESTINATION)) return "idle";
    return "range";
  endfunction

  // 256 AHB writes take about 5.5 us, so the calendar is loaded straight into
  // the SRAM model before the clocks start. CALENDAR names its array.
  initial begin
    for (int word = 0; word < CALENDAR_WORDS; word++) begin
      `CALENDAR[word] = {calendar_entry(4 * word + 3), calendar_entry(4 * word + 2),
                         calendar_entry(4 * word + 1), calendar_entry(4 * word)};
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite
  // ---------------------------------------------------------------------------

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk_reference);
    #(0.4 * HCLK_PERIOD_NS);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk_reference);
    while (hreadyout !== 1'b1) @(posedge hclk_reference);
    #(0.4 * HCLK_PERIOD_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk_reference);
    while (hreadyout !== 1'b1) @(posedge hclk_reference);
    if (hresp !== 1'b0) error($sformatf("AHB write to 0x%03h answered ERROR", address));
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  // A descriptor is always on offer, so the destination never runs dry
  int messages_taken = 0;

  initial begin
    wait (rst_core_n === 1'b1);
    @(posedge core_reference);
    forever begin
      #(0.35 * CORE_PERIOD_NS);
      desc_valid = 1'b1;
      desc_data  = '0;
      desc_data[15:0]   = 16'h1000 + 16'(messages_taken);
      desc_data[21:16]  = 6'(DESTINATION);
      desc_data[47:32]  = 16'(MESSAGE_BYTES - 1);
      desc_data[119:64] = 56'h100_0000 + 56'(MESSAGE_BYTES) * 56'(messages_taken);
      do @(posedge core_reference); while (desc_ready !== 1'b1);
      messages_taken++;
    end
  end

  // ---------------------------------------------------------------------------
  // Host memory
  // ---------------------------------------------------------------------------

  // Reads return in order, each beat as soon as the window allows, so the
  // host runs at the bound's full rate B in W whenever reads are waiting.
  // The payload is zero, which leaves the wide datapath quiet and the gate
  // level runs short.
  logic [63:0]                reads      [$];
  real                        read_times [$];
  logic [WINDOW_CYCLES-2:0]   history    = '0;
  int                         beat       = 0;
  int                         host_worst_beats = 0;
  real                        host_worst_ns    = 0.0;

  always @(posedge core_reference) begin
    logic [63:0] request;
    int          recent;
    real         latency_ns;
    if (rdreq_valid === 1'b1) begin
      reads.push_back(rdreq_data);
      read_times.push_back($realtime - CORE_PERIOD_NS);
    end
    recent = $countones(history);
    #(0.35 * CORE_PERIOD_NS);
    rdrsp_valid = 1'b0;
    rdrsp_last  = 1'b0;
    if (reads.size() > 0 && recent < WINDOW_BEATS) begin
      request     = reads[0];
      rdrsp_valid = 1'b1;
      rdrsp_tag   = request[63:58];
      rdrsp_last  = beat == int'(request[57:56]);
      if (recent + 1 > host_worst_beats) host_worst_beats = recent + 1;
      if (rdrsp_last) begin
        latency_ns = $realtime - read_times[0];
        if (latency_ns > host_worst_ns) host_worst_ns = latency_ns;
        if (latency_ns > HOST_LATENCY_NS) error($sformatf("host returned a read after %.1f ns", latency_ns));
        beat = 0;
        void'(reads.pop_front());
        void'(read_times.pop_front());
      end else begin
        beat++;
      end
    end
    history = {history[WINDOW_CYCLES-3:0], rdrsp_valid};
  end

  // ---------------------------------------------------------------------------
  // Phase against clk_core
  // ---------------------------------------------------------------------------

  real core_rise = 0.0;

  always @(posedge core_reference) core_rise = $realtime;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // Edges are counted on the copy of tx_clk. The edge that samples slot_sync
  // high is the slot's edge, and the latency runs from it to the last edge
  // before tx_valid rises at the pins.
  int    edge_count    = 0;
  real   edge_time     = 0.0;
  bit    in_reset      = 1;
  int    epoch         = 0;
  int    slot          = -1;
  int    slot_edge     = 0;
  int    slot_gap      = 0;
  real   slot_phase    = 0.0;
  string slot_arrival  = "";
  bit    slot_data     = 0;
  bit    slot_cut      = 0;
  bit    slot_settled  = 1;
  bit    previous_data = 0;
  int    next_gap      = 0;
  string next_arrival  = "";
  int    header_edge   [LANES];
  real   header_delay  [LANES];
  logic  [3:0] lanes_risen   = '0;
  logic  [3:0] lanes_checked = '0;
  int    valid_words   = 0;

  int    slots_started = 0;
  int    headers_seen  = 0;
  int    empty_slots   = 0;
  int    zero_words    = 0;

  function automatic string condition();
    if (slot == LEAD_SLOTS) return "tx_reset";
    if (slot_gap > SLOT_WORDS) return "spaced";
    if (!previous_data) return "after_empty";
    return "full_load";
  endfunction

  // A slot is settled when the next one starts or its words have passed
  task automatic settle_slot();
    if (slot < 0 || slot_settled) return;
    slot_settled = 1;
    if (slot_cut) return;
    if (slot_data && lanes_risen == '0) begin
      error($sformatf("epoch %0d slot %0d: header never reached the pins", epoch, slot));
    end else if (slot_data && lanes_risen != 4'hF) begin
      error($sformatf("epoch %0d slot %0d: header on lanes 0b%04b only", epoch, slot, lanes_risen));
    end else if (!slot_data) begin
      empty_slots++;
      $display("EMPTY epoch %0d slot %0d reason %s", epoch, slot, empty_reason(slot));
    end
  endtask

  always @(posedge tx_reference) begin
    edge_count++;
    edge_time = $realtime;
    if (!in_reset && slot_sync === 1'b1) begin
      settle_slot();
      previous_data = slot >= 0 && slot_data;
      slot++;
      slot_gap      = next_gap;
      slot_edge     = edge_count;
      slot_phase    = 1000.0 * ($realtime - core_rise);
      slot_arrival  = next_arrival;
      slot_data     = slot_has_data(slot);
      slot_cut      = 0;
      slot_settled  = 0;
      lanes_risen   = '0;
      lanes_checked = '0;
      slots_started++;
    end
  end

  // The slot's figures, once every lane has shown its header
  task automatic report_slot();
    int  latency;
    real delay_ps;
    latency  = header_edge[0] - slot_edge;
    delay_ps = header_delay[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (header_edge[lane] != header_edge[0]) begin
        error($sformatf("epoch %0d slot %0d: lanes 0 and %0d rose %0d edges apart", epoch, slot, lane,
                        header_edge[lane] - header_edge[0]));
      end
      if (header_edge[lane] - slot_edge > latency) latency = header_edge[lane] - slot_edge;
      if (header_delay[lane] > delay_ps) delay_ps = header_delay[lane];
    end
    headers_seen++;
    $display("HEADER epoch %0d slot %0d condition %s phase %.1f arrival %s latency %0d delay %.1f", epoch,
             slot, condition(), slot_phase, slot_arrival, latency, delay_ps);
    if (latency > limit) error($sformatf("epoch %0d slot %0d: latency %0d, limit %0d", epoch, slot, latency, limit));
  endtask

  // Header on each lane, checked half a cycle after tx_valid rises
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge tx_valid[lane]) begin
      int          owner;
      logic [63:0] word;
      if (!in_reset && slot >= 0 && !slot_cut) begin
        owner = slot;
        if (!slot_data) begin
          error($sformatf("epoch %0d slot %0d lane %0d: a frame in a slot with nothing staged", epoch, owner, lane));
        end else if (lanes_risen[lane]) begin
          error($sformatf("epoch %0d slot %0d lane %0d: tx_valid rose twice", epoch, owner, lane));
        end else begin
          header_edge[lane]  = edge_count;
          header_delay[lane] = 1000.0 * ($realtime - edge_time);
          if (edge_time == $realtime) begin
            error($sformatf("epoch %0d slot %0d lane %0d: tx_valid rose with a tx_clk edge", epoch, owner, lane));
          end
          lanes_risen[lane]  = 1'b1;
          #(0.5 * TX_PERIOD_NS);
          word = lane == 0 ? tx_data0 : lane == 1 ? tx_data1 : lane == 2 ? tx_data2 : tx_data3;
          if (owner == slot && !slot_cut) begin
            if (lane == 0 && word === '0) begin
              error($sformatf("epoch %0d slot %0d: no segment on lane 0", epoch, owner));
            end
            if (word !== '0 && (word[63:48] !== 16'(owner) || word[47:42] !== 6'(DESTINATION))) begin
              error($sformatf("epoch %0d slot %0d lane %0d: header 0x%016h", epoch, owner, lane, word));
            end
            lanes_checked[lane] = 1'b1;
            if (lanes_checked == 4'hF) report_slot();
          end
        end
      end
    end
  end

  // Words half a cycle after each edge: 34 valid words a slot, all lanes
  // alike, and zero data whenever tx_valid is low
  always @(posedge tx_reference) begin
    logic [3:0] valid;
    #(0.5 * TX_PERIOD_NS);
    valid = tx_valid;
    if (in_reset || slot < 0 || slot_cut) begin
      valid_words = 0;
    end else if (valid !== 4'h0 && valid !== 4'hF) begin
      error($sformatf("epoch %0d slot %0d: tx_valid 0b%04b", epoch, slot, valid));
    end else if (valid === 4'hF) begin
      valid_words++;
    end else begin
      if (valid_words != 0 && valid_words != SENT_WORDS) begin
        error($sformatf("epoch %0d slot %0d: %0d valid words", epoch, slot, valid_words));
      end
      valid_words = 0;
      if ({tx_data3, tx_data2, tx_data1, tx_data0} !== '0) begin
        error($sformatf("epoch %0d slot %0d: data with tx_valid low", epoch, slot));
      end
      zero_words++;
    end
    if (!slot_settled && edge_count - slot_edge >= SLOT_WORDS) settle_slot();
  end

  // ---------------------------------------------------------------------------
  // slot_sync
  // ---------------------------------------------------------------------------

  // One pulse, driven after one edge and sampled by the next
  task automatic pulse(input int gap);
    real arrival;
    arrival      = $urandom_range(1) ? LATE_ARRIVAL : EARLY_ARRIVAL;
    next_gap     = gap;
    next_arrival = arrival == LATE_ARRIVAL ? "late" : "early";
    repeat (gap - 1) @(posedge tx_reference);
    #(arrival * TX_PERIOD_NS);
    slot_sync = 1'b1;
    @(posedge tx_reference);
    #(arrival * TX_PERIOD_NS);
    slot_sync = 1'b0;
  endtask

  task automatic run_epoch(input int slots);
    for (int index = 0; index < slots; index++) begin
      if (index == 0) begin
        pulse(1);
      end else if (slot + 1 > HOLES_LAST && slot + 1 <= SPACED_LAST) begin
        pulse($urandom_range(SLOT_WORDS + 44, SLOT_WORDS + 1));
      end else begin
        pulse(SLOT_WORDS);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // tx resets
  // ---------------------------------------------------------------------------

  int release_edge = 0;

  // Released at a random point of a cycle. A pulse before the sixth edge
  // after the release may be ignored, so none comes earlier.
  task automatic release_tx_reset();
    #($urandom_range(900, 100) / 1000.0 * TX_PERIOD_NS);
    tx_rst_n     = 1'b1;
    release_edge = edge_count;
    repeat (TX_RELEASE_EDGES - 1) @(posedge tx_reference);
    in_reset     = 0;
    epoch++;
    slot         = -1;
    slot_settled = 1;
  endtask

  // Asserted while a slot with data is on the wire, for the minimum length
  task automatic tx_reset_in_traffic();
    while (edge_count - release_edge < TX_RESET_SPACING || !slot_data) @(posedge tx_reference);
    repeat ($urandom_range(30, 2)) @(posedge tx_reference);
    #($urandom_range(900, 100) / 1000.0 * TX_PERIOD_NS);
    tx_rst_n = 1'b0;
    slot_cut = 1;
    in_reset = 1;
    $display("%10.3f ns  tx reset in epoch %0d slot %0d, word %0d", $realtime, epoch, slot, edge_count - slot_edge);
    #(TX_RESET_CYCLES * TX_PERIOD_NS);
    release_tx_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    bit phase_run;
    if (!$value$plusargs("limit=%d", limit)) limit = 4;
    phase_run = $test$plusargs("phase_run");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // All three resets at power-up, each for its minimum length
    fork
      #(5 * HCLK_PERIOD_NS) rst_core_n = 1'b1;
      #(5 * HCLK_PERIOD_NS) hresetn    = 1'b1;
      begin
        #(TX_RESET_CYCLES * TX_PERIOD_NS);
        release_tx_reset();
      end
    join
    #100.0;
    ahb_write(12'h400, 32'h1);
    $display("%10.3f ns  ENABLE set, slot_sync starts", $realtime);

    if (phase_run) begin
      run_epoch(PHASE_SLOTS);
    end else begin
      run_epoch(SLOTS_FIRST);
      tx_reset_in_traffic();
      run_epoch(SLOTS_SECOND);
    end
    repeat (SLOT_WORDS) @(posedge tx_reference);
    settle_slot();

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    $display("RUN slots %0d headers %0d empty %0d zero_words %0d messages %0d host_window %0d host_latency %.1f",
             slots_started, headers_seen, empty_slots, zero_words, messages_taken, host_worst_beats, host_worst_ns);
    if (host_worst_beats > WINDOW_BEATS) error($sformatf("host sent %0d beats in a window", host_worst_beats));
    if (failures) begin
      $display("SLOT LATENCY RUN FAIL, %0d errors", failures);
    end else begin
      $display("SLOT LATENCY RUN PASS");
    end
    $finish;
  end

  // A sequence that stalls fails
  initial begin
    real timeout_ns;
    if (!$value$plusargs("timeout_ns=%f", timeout_ns)) timeout_ns = 20000.0;
    #(timeout_ns);
    $display("SLOT LATENCY RUN FAIL, stalled at %.0f ns in epoch %0d slot %0d", timeout_ns, epoch, slot);
    $finish;
  end

endmodule
