// =============================================================================
// host_memory.sv : Host read responder with latency and burst control
// =============================================================================

module host_memory (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rdreq_valid,
  output logic         rdreq_ready,
  input  logic [63:0]  rdreq_data,
  output logic         rdrsp_valid,
  output logic [511:0] rdrsp_data,
  output logic [5:0]   rdrsp_tag,
  output logic         rdrsp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_model::*;
  import txseg_scoreboard::*;

  logic [FILL_WINDOW_CYCLES-1:0] history      = '0;
  bit                            held_valid   = 0;
  real                           first_cycle  = 0.0;
  logic [63:0]                   held_data    = '0;
  int                            beats_total  = 0;
  int                            window_worst = 0;

  initial begin
    rdreq_ready = 1'b0;
    rdrsp_valid = 1'b0;
    rdrsp_data  = '0;
    rdrsp_tag   = '0;
    rdrsp_last  = 1'b0;
    host_clear();
  end

  function automatic int window_count(int cycles);
    int count;
    count = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      count += int'(history[cycle]);
    end
    return count;
  endfunction

  // Earliest deadline first, with a random pick when several are due. Inside
  // the contract a read also becomes due once the beats still owed, at the
  // window's rate, would take it past its deadline, so pauses and latency
  // settings never break the bound.
  function automatic int pick_tag(bit draining);
    int  chosen;
    real earliest;
    int  due [$];
    int  owed;
    real horizon;
    chosen   = -1;
    earliest = 1.0e18;
    owed     = 0;
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_busy[tag]) begin
        owed += tag_beats[tag] - tag_next_beat[tag];
      end
    end
    horizon = real'(owed + 8) * core_period_ns * real'(FILL_WINDOW_CYCLES) / real'(FILL_WINDOW_BEATS) + 30.0;
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_busy[tag] && (draining || (tag_ready_time[tag] <= $realtime && $realtime >= host_hold_until_ns)
                            || (host_within_contract && !tag_exempt[tag]
                                && tag_request_time[tag] + HOST_LATENCY_NS - $realtime < horizon))) begin
        due.push_back(tag);
        if (tag_request_time[tag] < earliest) begin
          earliest = tag_request_time[tag];
          chosen   = tag;
        end
      end
    end
    if (due.size() > 1 && chance(30) && $realtime - earliest < 0.6 * HOST_LATENCY_NS) begin
      chosen = due[$urandom % due.size()];
    end
    return chosen;
  endfunction

  always @(posedge clk_core) begin
    int  tag;
    bit  draining;

    // Request port
    if (held_valid && !rdreq_valid && rst_core_n) begin
      error("rdreq_valid withdrawn before rdreq_ready");
    end
    if (held_valid && rdreq_valid && rdreq_data != held_data && rst_core_n) begin
      error($sformatf("rdreq_data changed from 0x%016h while waiting for rdreq_ready", held_data));
    end
    if (rdreq_valid && !held_valid) begin
      first_cycle = $realtime - core_period_ns;
    end
    if (rdreq_valid && rdreq_ready) begin
      read_requested(rdreq_data, first_cycle);
    end
    held_valid = rdreq_valid && !rdreq_ready;
    held_data  = rdreq_data;
    if (!rst_core_n && $realtime - core_reset_time > CORE_SETTLE_CYCLES * core_period_ns && rdreq_valid) begin
      error("rdreq_valid high while rst_core_n is low");
    end

    // Response port
    if (rdrsp_valid && rdrsp_last) begin
      read_returned(int'(rdrsp_tag));
    end
    history = {history[FILL_WINDOW_CYCLES-2:0], rdrsp_valid};
    if (window_count(FILL_WINDOW_CYCLES) > window_worst) begin
      window_worst = window_count(FILL_WINDOW_CYCLES);
    end

    #(0.35 * core_period_ns);

    rdreq_ready = chance(host_ready_percent) || !rst_core_n;
    draining    = core_in_reset;
    tag         = -1;
    if (window_count(FILL_WINDOW_CYCLES - 1) < host_window_beats
        && (draining || chance(host_beat_percent))) begin
      tag = pick_tag(draining);
    end
    if (tag >= 0) begin
      rdrsp_valid = 1'b1;
      rdrsp_tag   = 6'(tag);
      rdrsp_data  = host_beat(tag_address[tag] + 56'(BEAT_BYTES * tag_next_beat[tag]));
      rdrsp_last  = tag_next_beat[tag] == tag_beats[tag] - 1;
      tag_next_beat[tag]++;
      beats_total++;
    end else begin
      rdrsp_valid = 1'b0;
      rdrsp_tag   = 6'($urandom);
      rdrsp_data  = {16{$urandom}};
      rdrsp_last  = 1'b0;
    end
  end

endmodule
