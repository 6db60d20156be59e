// =============================================================================
// scan_shift_tb.sv : Shift test of every scan chain
// =============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  MAX_CHAINS = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam real PERIOD_NS  = 5.0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         hclk       = 1'b0;
  logic         tx_clk     = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         hresetn    = 1'b1;
  logic         tx_rst_n   = 1'b1;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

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

  txseg dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (128'b0),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (1'b0),
    .rdreq_data  (rdreq_data),
    .rdrsp_valid (1'b0),
    .rdrsp_data  (512'b0),
    .rdrsp_tag   (6'b0),
    .rdrsp_last  (1'b0),
    .ack_valid   (1'b0),
    .ack_ready   (ack_ready),
    .ack_data    (32'b0),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (1'b0),
    .cpl_data    (cpl_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (12'b0),
    .htrans      (2'b0),
    .hwrite      (1'b0),
    .hsize       (3'b0),
    .hburst      (3'b0),
    .hprot       (4'b0),
    .hmastlock   (1'b0),
    .hwdata      (32'b0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .slot_sync   (1'b0),
    .tx_data0    (tx_data0),
    .tx_data1    (tx_data1),
    .tx_data2    (tx_data2),
    .tx_data3    (tx_data3),
    .tx_valid    (tx_valid),
    .tx_fclk     (tx_fclk),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  int chains;
  int length      [MAX_CHAINS];
  int invert      [MAX_CHAINS];
  int known_at    [MAX_CHAINS];
  int compared    [MAX_CHAINS];
  int unknown     [MAX_CHAINS];
  int wrong       [MAX_CHAINS];
  int first_wrong [MAX_CHAINS];
  bit pattern     [MAX_CHAINS][MAX_CYCLES];
  int cycles;
  int extra;
  int longest;
  int failures;

  // Each chain gets its own sequence of runs of 1 to 32 equal bits. Runs
  // rather than independent bits keep the switching in the functional logic
  // low, which sets the simulation time of the netlist.
  int run_left [MAX_CHAINS];
  bit level    [MAX_CHAINS];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state [MAX_CHAINS];
    logic      observed;
    int        value;
    int        parity;
    logic      expected;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("FAIL no chain count in the plusargs");
      $finish;
    end
    longest = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), parity)) begin
        $display("FAIL no length or inversion for chain %0d", i);
        $finish;
      end
      length[i] = value;
      invert[i] = parity;
      if (length[i] > longest) longest = length[i];
      state[i]       = 32'h1234_5679 * (i + 1) + 32'h9E37_79B9;
      known_at[i]    = -1;
      run_left[i]    = 0;
      level[i]       = i[0];
      first_wrong[i] = -1;
    end

    // Every bit of the pattern passes every flop of its chain
    if (!$value$plusargs("extra=%d", extra)) extra = 64;
    cycles = longest + extra;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops are longer than the testbench holds", longest);
      $finish;
    end

    // Resets are held asserted on request, to show that shifting ignores them
    if ($test$plusargs("resets_asserted")) begin
      rst_core_n = 1'b0;
      hresetn    = 1'b0;
      tx_rst_n   = 1'b0;
    end
    #(PERIOD_NS);

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // scan_out is sampled at the falling edge, and scan_in changes right
    // after it. The bit driven in cycle k leaves a chain of n flops in cycle
    // k + n, inverted once for each stage and each inverter on the path.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < chains; i++) begin
        observed = scan_out[i];
        if (known_at[i] < 0 && !$isunknown(observed)) known_at[i] = cycle;
        if (cycle >= length[i]) begin
          expected = pattern[i][cycle - length[i]] ^ invert[i][0];
          compared[i]++;
          if ($isunknown(observed)) begin
            unknown[i]++;
          end else if (observed !== expected) begin
            wrong[i]++;
          end
          if (observed !== expected && first_wrong[i] < 0) first_wrong[i] = cycle;
        end
        if (run_left[i] == 0) begin
          state[i]    = next_state(state[i]);
          level[i]    = ~level[i];
          run_left[i] = 1 + state[i][8:4];
        end
        run_left[i]--;
        pattern[i][cycle] = level[i];
        scan_in[i]        = level[i];
      end
      #(PERIOD_NS / 2.0);
      clk_core = 1'b1;
      hclk     = 1'b1;
      tx_clk   = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      hclk     = 1'b0;
      tx_clk   = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    failures = 0;
    $display("%-5s %7s %8s %9s %8s %8s %8s  %s", "chain", "length", "measured", "inversion",
             "compared", "unknown", "wrong", "result");
    for (int i = 0; i < chains; i++) begin
      bit    passed;
      string result;
      string parity;
      passed = known_at[i] == length[i] && unknown[i] == 0 && wrong[i] == 0 && compared[i] >= extra;
      if (!passed) failures++;
      result = "PASS";
      if (!passed) result = $sformatf("FAIL from cycle %0d", first_wrong[i]);
      parity = "even";
      if (invert[i]) parity = "odd";
      $display("%-5d %7d %8d %9s %8d %8d %8d  %s", i, length[i], known_at[i], parity,
               compared[i], unknown[i], wrong[i], result);
    end
    if (failures) begin
      $display("SCAN SHIFT FAIL, %0d of %0d chains, %0d shift cycles at %.1f ns", failures, chains,
               cycles, PERIOD_NS);
    end else begin
      $display("SCAN SHIFT PASS, %0d chains, %0d shift cycles at %.1f ns", chains, cycles, PERIOD_NS);
    end
    $finish;
  end

endmodule
