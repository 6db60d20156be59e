// =============================================================================
// slot_latency_tb.sv : slot_sync to header latency at the lane pins
// =============================================================================

module slot_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real TX_PERIOD_NS   = 1.204703;

  localparam int  SLOT_WORDS     = 36;
  localparam int  SENT_WORDS     = 34;
  localparam int  LANES          = 4;
  localparam int  CALENDAR_WORDS = 256;
  localparam int  DESTINATION    = 5;
  localparam int  MESSAGES       = 3;
  localparam int  MESSAGE_BYTES  = 1024;

  // After a reset the first slot that can carry data is slot 13
  localparam int  FIRST_SLOT     = 13;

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

  function automatic void error(string message);
    $display("%10.3f ns  error: %s", $realtime, message);
    failures++;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite
  // ---------------------------------------------------------------------------

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(0.4 * HCLK_PERIOD_NS);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #(0.4 * HCLK_PERIOD_NS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    if (hresp !== 1'b0) error($sformatf("AHB write to 0x%03h answered ERROR", address));
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] message_id(int message);
    return 16'h4A00 + 16'(message);
  endfunction

  task automatic send_descriptor(input int message);
    @(posedge clk_core);
    #(0.35 * CORE_PERIOD_NS);
    desc_valid = 1'b1;
    desc_data  = '0;
    desc_data[15:0]   = message_id(message);
    desc_data[21:16]  = 6'(DESTINATION);
    desc_data[47:32]  = 16'(MESSAGE_BYTES - 1);
    desc_data[119:64] = 56'h10_0000 * (message + 1);
    @(posedge clk_core);
    while (desc_ready !== 1'b1) @(posedge clk_core);
    #(0.35 * CORE_PERIOD_NS);
    desc_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Host memory
  // ---------------------------------------------------------------------------

  // One beat every third cycle keeps the host well inside the response bound
  logic [63:0] reads [$];
  int          beat  = 0;
  int          spacing = 0;
  int          beats_returned = 0;

  always @(posedge clk_core) begin
    logic [63:0] request;
    if (rdreq_valid === 1'b1) reads.push_back(rdreq_data);
    #(0.35 * CORE_PERIOD_NS);
    rdrsp_valid = 1'b0;
    rdrsp_last  = 1'b0;
    if (spacing > 0) begin
      spacing--;
    end else if (reads.size() > 0) begin
      request     = reads[0];
      rdrsp_valid = 1'b1;
      rdrsp_tag   = request[63:58];
      rdrsp_data  = {16{request[31:0] + 32'(beat)}};
      rdrsp_last  = beat == int'(request[57:56]);
      beats_returned++;
      spacing = 2;
      if (rdrsp_last) begin
        beat = 0;
        void'(reads.pop_front());
      end else begin
        beat++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // slot_sync
  // ---------------------------------------------------------------------------

  bit sync_running = 0;
  int sync_countdown = 0;

  always @(posedge tx_clk) begin
    bit pulse;
    pulse = sync_running && sync_countdown == 0;
    if (pulse) begin
      sync_countdown = SLOT_WORDS - 1;
    end else if (sync_countdown > 0) begin
      sync_countdown--;
    end
    #(0.4 * TX_PERIOD_NS);
    slot_sync = pulse;
  end

  // ---------------------------------------------------------------------------
  // Lane pins
  // ---------------------------------------------------------------------------

  // Edges are counted from the first tx_clk rise. Pins are sampled half a
  // cycle after each edge, so a sample shows what that edge launched.
  int edge_count = 0;
  int sync_edge  = -1;
  int slot       = -1;
  int expected;
  int limit;
  int latency_seen [$];
  int slots_sent = 0;
  int valid_words [LANES];
  bit was_valid   [LANES];

  always @(posedge tx_clk) begin
    logic [63:0] lane_word;
    logic [63:0] data [LANES];
    int          latency;
    edge_count++;
    if (slot_sync === 1'b1) begin
      sync_edge = edge_count;
      slot++;
    end
    #(0.5 * TX_PERIOD_NS);
    data = '{tx_data0, tx_data1, tx_data2, tx_data3};
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(tx_valid[lane]) && slot >= 0) begin
        error($sformatf("tx_valid[%0d] unknown", lane));
      end
      if (tx_valid[lane] === 1'b1) begin
        valid_words[lane]++;
        if (!was_valid[lane]) begin
          latency   = edge_count - sync_edge;
          lane_word = data[lane];
          latency_seen.push_back(latency);
          $display("%10.3f ns  slot %0d lane %0d  header at edge %0d, slot_sync at edge %0d, latency %0d",
                   $realtime, slot, lane, edge_count, sync_edge, latency);
          if (lane_word[63:48] !== 16'(slot) || lane_word[47:42] !== 6'(DESTINATION) ||
              lane_word[31:24] !== 8'(lane) || lane_word[15:0] !== message_id(slot - FIRST_SLOT)) begin
            error($sformatf("slot %0d lane %0d header 0x%016h", slot, lane, lane_word));
          end
          if (lane == 0) slots_sent++;
        end
      end else if (was_valid[lane]) begin
        if (valid_words[lane] != SENT_WORDS) begin
          error($sformatf("slot %0d lane %0d sent %0d valid words", slot, lane, valid_words[lane]));
        end
        valid_words[lane] = 0;
      end
      was_valid[lane] = tx_valid[lane] === 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int common;

    if (!$value$plusargs("expected=%d", expected)) expected = 3;
    if (!$value$plusargs("limit=%d", limit)) limit = 4;

    // Resets of the minimum lengths, with every clock running
    fork
      #(5 * HCLK_PERIOD_NS) rst_core_n = 1'b1;
      #(7 * TX_PERIOD_NS)   tx_rst_n   = 1'b1;
      #(5 * HCLK_PERIOD_NS) hresetn    = 1'b1;
    join
    #50.0;

    // Calendar: every slot belongs to the one destination
    for (int word = 0; word < CALENDAR_WORDS; word++) begin
      ahb_write(12'(4 * word), {4{8'h80 | 8'(DESTINATION)}});
    end

    // One frame of four segments for each message, then building starts
    for (int message = 0; message < MESSAGES; message++) begin
      send_descriptor(message);
    end
    ahb_write(12'h400, 32'h1);

    wait (beats_returned == MESSAGES * MESSAGE_BYTES / 64);
    #500.0;
    $display("%10.3f ns  %0d beats returned, slot_sync starts", $realtime, beats_returned);
    sync_running = 1;

    // Run past the last slot with data and its guard words
    wait (slot == FIRST_SLOT + MESSAGES + 1);
    repeat (2 * SLOT_WORDS) @(posedge tx_clk);

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    if (slots_sent != MESSAGES) error($sformatf("%0d slots sent data, %0d expected", slots_sent, MESSAGES));
    common = -1;
    foreach (latency_seen[i]) begin
      if (common < 0) common = latency_seen[i];
      if (latency_seen[i] != common) error($sformatf("latency varies, %0d and %0d", common, latency_seen[i]));
    end
    if (common < 0) begin
      error("no header reached the pins");
    end else begin
      $display("slot_sync latency %0d tx_clk cycles (%0d headers on %0d lanes)", common,
               latency_seen.size() / LANES, LANES);
      if (common != expected) error($sformatf("latency %0d, expected %0d", common, expected));
      if (common > limit) error($sformatf("latency %0d, limit %0d", common, limit));
    end

    if (failures) begin
      $display("SLOT LATENCY FAIL, %0d errors", failures);
    end else begin
      $display("SLOT LATENCY PASS");
    end
    $finish;
  end

  // A sequence that stalls fails
  initial begin
    real timeout_ns;
    if (!$value$plusargs("timeout_ns=%f", timeout_ns)) timeout_ns = 40000.0;
    #(timeout_ns);
    $display("SLOT LATENCY FAIL, stalled at %.0f ns (slot %0d, %0d beats returned)", timeout_ns, slot,
             beats_returned);
    $finish;
  end

endmodule
