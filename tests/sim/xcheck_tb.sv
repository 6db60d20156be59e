// =============================================================================
// xcheck_tb.sv : Unknown values at the outputs after reset
// =============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.888889;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real TX_PERIOD_NS   = 1.204703;

  // Minimum reset lengths, and the cycles in which each domain leaves reset
  localparam real CORE_RESET_NS  = 5 * HCLK_PERIOD_NS;
  localparam real TX_RESET_NS    = 7 * TX_PERIOD_NS;
  localparam real HOST_RESET_NS  = 5 * HCLK_PERIOD_NS;
  localparam int  CORE_SETTLE    = 12;
  localparam int  TX_SETTLE      = 6;
  localparam int  HOST_SETTLE    = 5;
  localparam int  SLOT_WORDS     = 36;

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic tx_clk     = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic tx_rst_n   = 1'b0;

  // Offsets keep the three clocks out of a fixed phase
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

  initial begin
    fork
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(TX_RESET_NS)   tx_rst_n   = 1'b1;
      #(HOST_RESET_NS) hresetn    = 1'b1;
    join_none
  end

  // Checks start once each domain has left reset
  localparam real CORE_CHECK_NS = CORE_RESET_NS + CORE_SETTLE * CORE_PERIOD_NS;
  localparam real TX_CHECK_NS   = TX_RESET_NS + TX_SETTLE * TX_PERIOD_NS;
  localparam real HOST_CHECK_NS = HOST_RESET_NS + HOST_SETTLE * HCLK_PERIOD_NS;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         desc_valid  = 1'b0;
  logic         ack_valid   = 1'b0;
  logic         hsel        = 1'b0;
  logic [1:0]   htrans      = 2'b00;
  logic         slot_sync   = 1'b0;
  logic         desc_ready;
  logic         rdreq_valid;
  logic [63:0]  rdreq_data;
  logic         ack_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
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
    .desc_data   (128'b0),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (1'b1),
    .rdreq_data  (rdreq_data),
    .rdrsp_valid (1'b0),
    .rdrsp_data  (512'b0),
    .rdrsp_tag   (6'b0),
    .rdrsp_last  (1'b0),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_data    (32'b0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b1),
    .cpl_data    (cpl_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (12'h400),
    .htrans      (htrans),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hburst      (3'd0),
    .hprot       (4'b0011),
    .hmastlock   (1'b0),
    .hwdata      (32'b0),
    .hready      (1'b1),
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

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // The fabric keeps slot_sync running while the block idles, so empty slots
  // pass through the transmitter.
  int tx_cycle = 0;

  always @(posedge tx_clk) begin
    tx_cycle++;
    #(0.4 * TX_PERIOD_NS);
    slot_sync = tx_rst_n && $realtime > TX_CHECK_NS && tx_cycle % SLOT_WORDS == 0;
  end

  // An unknown input for one cycle, to show that the check sees it
  string inject_port;
  real   inject_ns;

  initial begin
    if (!$value$plusargs("inject=%s", inject_port)) inject_port = "";
    if (!$value$plusargs("inject_ns=%f", inject_ns)) inject_ns = 1000.0;
    if (inject_port != "") begin
      #(inject_ns);
      if (inject_port == "tx_rst_n") begin
        @(posedge tx_clk) #(0.4 * TX_PERIOD_NS) tx_rst_n = 1'bx;
        @(posedge tx_clk) #(0.4 * TX_PERIOD_NS) tx_rst_n = 1'b1;
      end else if (inject_port == "desc_valid") begin
        @(posedge clk_core) #(0.35 * CORE_PERIOD_NS) desc_valid = 1'bx;
        @(posedge clk_core) #(0.35 * CORE_PERIOD_NS) desc_valid = 1'b0;
      end else if (inject_port == "ack_valid") begin
        @(posedge clk_core) #(0.35 * CORE_PERIOD_NS) ack_valid = 1'bx;
        @(posedge clk_core) #(0.35 * CORE_PERIOD_NS) ack_valid = 1'b0;
      end else if (inject_port == "hsel") begin
        @(posedge hclk) #(0.4 * HCLK_PERIOD_NS) hsel = 1'bx;
        htrans = 2'b10;
        @(posedge hclk) #(0.4 * HCLK_PERIOD_NS) hsel = 1'b0;
        htrans = 2'b00;
      end else begin
        $display("FOUR-STATE FAIL no injection on '%s'", inject_port);
        $finish;
      end
      $display("injected an unknown on %s at %.3f ns", inject_port, inject_ns);
    end
  end

  // ---------------------------------------------------------------------------
  // Observation
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 16;
  localparam int DATA     = 7;

  string control_name [CONTROLS];
  string control_clock [CONTROLS];
  real   control_from [CONTROLS];
  int    samples [CONTROLS];
  int    unknown [CONTROLS];
  real   first_unknown [CONTROLS];
  real   last_unknown [CONTROLS];

  string data_name [DATA];
  int    data_samples [DATA];
  int    idle_unknown [DATA];
  int    valid_unknown [DATA];

  initial begin
    control_name = '{"desc_ready", "rdreq_valid", "ack_ready", "cpl_valid", "scan_out[0]",
                     "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
                     "hreadyout", "hresp", "scan_out[6]", "tx_valid[3:0]", "tx_fclk[3:0]",
                     "scan_out[7]"};
    data_name    = '{"rdreq_data", "cpl_data", "hrdata", "tx_data0", "tx_data1", "tx_data2",
                     "tx_data3"};
    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1.0;
      last_unknown[i]  = -1.0;
      control_from[i]  = i < 10 ? CORE_CHECK_NS : i < 13 ? HOST_CHECK_NS : TX_CHECK_NS;
    end
  end

  // Each output is sampled at every rising edge of its own clock
  function automatic void observe(int id, logic [3:0] value, real from_ns);
    if ($isunknown(value)) last_unknown[id] = $realtime;
    if ($realtime < from_ns) return;
    samples[id]++;
    if ($isunknown(value)) begin
      unknown[id]++;
      if (first_unknown[id] < 0.0) first_unknown[id] = $realtime;
    end
  endfunction

  function automatic void observe_data(int id, logic [63:0] value, logic valid, real from_ns);
    if ($realtime < from_ns) return;
    data_samples[id]++;
    if ($isunknown(value)) begin
      if (valid === 1'b1) begin
        valid_unknown[id]++;
      end else begin
        idle_unknown[id]++;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    observe(0, desc_ready, CORE_CHECK_NS);
    observe(1, rdreq_valid, CORE_CHECK_NS);
    observe(2, ack_ready, CORE_CHECK_NS);
    observe(3, cpl_valid, CORE_CHECK_NS);
    for (int i = 0; i < 6; i++) begin
      observe(4 + i, scan_out[i], CORE_CHECK_NS);
    end
    observe_data(0, rdreq_data, rdreq_valid, CORE_CHECK_NS);
    observe_data(1, cpl_data, cpl_valid, CORE_CHECK_NS);
  end

  // No read completes on an idle bus, so hrdata is never valid here
  always @(posedge hclk) begin
    observe(10, hreadyout, HOST_CHECK_NS);
    observe(11, hresp, HOST_CHECK_NS);
    observe(12, scan_out[6], HOST_CHECK_NS);
    observe_data(2, hrdata, 1'b0, HOST_CHECK_NS);
  end

  always @(posedge tx_clk) begin
    observe(13, tx_valid, TX_CHECK_NS);
    observe(14, tx_fclk, TX_CHECK_NS);
    observe(15, scan_out[7], TX_CHECK_NS);
    observe_data(3, tx_data0, tx_valid[0], TX_CHECK_NS);
    observe_data(4, tx_data1, tx_valid[1], TX_CHECK_NS);
    observe_data(5, tx_data2, tx_valid[2], TX_CHECK_NS);
    observe_data(6, tx_data3, tx_valid[3], TX_CHECK_NS);
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  real run_ns;
  int  failures;

  initial begin
    string result;
    string first;
    string last;
    if (!$value$plusargs("run_ns=%f", run_ns)) run_ns = 4000.0;
    #(run_ns);

    failures = 0;
    $display("%-16s %8s %9s %8s %11s %11s  %s", "control output", "samples", "unknown", "from ns",
             "first X ns", "last X ns", "result");
    for (int i = 0; i < CONTROLS; i++) begin
      result = "PASS";
      if (unknown[i] > 0 || samples[i] == 0) begin
        result = "FAIL";
        failures++;
      end
      first = "-";
      last  = "-";
      if (first_unknown[i] >= 0.0) first = $sformatf("%.2f", first_unknown[i]);
      if (last_unknown[i] >= 0.0) last = $sformatf("%.2f", last_unknown[i]);
      $display("%-16s %8d %9d %8.2f %11s %11s  %s", control_name[i], samples[i], unknown[i],
               control_from[i], first, last, result);
    end

    // Unknown data under a low valid is reported only
    $display("%-16s %8s %9s %9s  %s", "data output", "samples", "X, idle", "X, valid", "result");
    for (int i = 0; i < DATA; i++) begin
      result = "PASS";
      if (valid_unknown[i] > 0) begin
        result = "FAIL";
        failures++;
      end else if (idle_unknown[i] > 0) begin
        result = "note";
      end
      $display("%-16s %8d %9d %9d  %s", data_name[i], data_samples[i], idle_unknown[i],
               valid_unknown[i], result);
    end

    if (failures) begin
      $display("FOUR-STATE FAIL, %0d outputs, %.0f ns after power-up", failures, run_ns);
    end else begin
      $display("FOUR-STATE PASS, %.0f ns after power-up", run_ns);
    end
    $finish;
  end

endmodule
