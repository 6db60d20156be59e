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
  int                            window_beats = 0;

  initial begin
    rdreq_ready = 1'b1;
    rdrsp_valid = 1'b0;
    rdrsp_data  = '0;
    rdrsp_tag   = '0;
    rdrsp_last  = 1'b0;
    host_clear();
  end

  // Beats in the last cycles, FILL_WINDOW_CYCLES or one fewer
  function automatic int window_count(int cycles);
    return cycles == FILL_WINDOW_CYCLES ? window_beats : window_beats - int'(history[FILL_WINDOW_CYCLES-1]);
  endfunction

  // Cycles to the last of a run of beats sent at the window's full rate
  function automatic int window_cycles(int beats);
    return ((beats - 1) / FILL_WINDOW_BEATS) * FILL_WINDOW_CYCLES + (beats - 1) % FILL_WINDOW_BEATS + 1;
  endfunction

  // Every read has the same budget, so deadlines fall in request order. The
  // oldest read gets the beat, whatever the latency, pause and beat-rate
  // settings say, once the beats owed to it and to every older read, sent at
  // the window's full rate behind the window's beats and one more beat for a
  // younger read, would end within URGENT_MARGIN_CYCLES of its deadline.
  localparam int URGENT_MARGIN_CYCLES = 4;

  function automatic int urgent_tag();
    int order [$];
    int owed;
    int recent;
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_busy[tag] && !tag_exempt[tag]) begin
        order.push_back(tag);
      end
    end
    order.sort(tag) with (tag_request_time[tag]);
    recent = window_count(FILL_WINDOW_CYCLES - 1);
    owed   = 0;
    foreach (order[position]) begin
      owed += tag_beats[order[position]] - tag_next_beat[order[position]];
      if ($realtime + real'(window_cycles(recent + 1 + owed) + URGENT_MARGIN_CYCLES) * core_period_ns
          >= tag_request_time[order[position]] + HOST_LATENCY_NS) begin
        return order[0];
      end
    end
    return -1;
  endfunction

  // A host within its bound counts the scripted beats of the next window
  // against the fill of a beat sent now, so that they find room when due.
  function automatic int script_ahead();
    int cycles;
    int beats;
    if (!host_within_contract || host_script.size() == 0) begin
      return 0;
    end
    beats  = 0;
    cycles = FILL_WINDOW_CYCLES;
    if (host_script_from_ns > $realtime) begin
      cycles -= int'($floor((host_script_from_ns - $realtime) / core_period_ns));
    end
    for (int position = 0; position < cycles && position < host_script.size(); position++) begin
      beats += int'(host_script[position] >= 0);
    end
    return beats;
  endfunction

  // Earliest deadline first among the reads due, with a random pick at times
  function automatic int pick_tag(bit draining);
    int  chosen;
    real earliest;
    int  due [$];
    chosen   = -1;
    earliest = 1.0e18;
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_busy[tag] && (draining || (tag_ready_time[tag] <= $realtime && $realtime >= host_hold_until_ns))) begin
        due.push_back(tag);
        if (tag_request_time[tag] < earliest) begin
          earliest = tag_request_time[tag];
          chosen   = tag;
        end
      end
    end
    if (due.size() > 1 && chance(30) && (!host_within_contract || $realtime - earliest < 0.6 * HOST_LATENCY_NS)) begin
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
    if (core_ports_closed() && rdreq_valid) begin
      error("rdreq_valid high while rst_core_n is low");
    end

    // Response port
    if (rdrsp_valid && rdrsp_last) begin
      read_returned(int'(rdrsp_tag));
    end
    window_beats += int'(rdrsp_valid) - int'(history[FILL_WINDOW_CYCLES-1]);
    history       = {history[FILL_WINDOW_CYCLES-2:0], rdrsp_valid};
    if (window_count(FILL_WINDOW_CYCLES) > window_worst) begin
      window_worst = window_count(FILL_WINDOW_CYCLES);
    end

    #(0.35 * core_period_ns);

    rdreq_ready = ($realtime >= host_ready_hold_ns && chance(host_ready_percent)) || !rst_core_n;
    draining    = core_in_reset;
    tag         = -1;
    if (host_script.size() > 0 && $realtime >= host_script_from_ns && !draining) begin
      tag = host_script.pop_front();
    end
    if (tag < 0 && window_count(FILL_WINDOW_CYCLES - 1) + script_ahead() < host_window_beats) begin
      if (host_within_contract && !draining) begin
        tag = urgent_tag();
      end
      if (tag < 0 && (draining || chance(host_beat_percent))) begin
        tag = pick_tag(draining);
      end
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
