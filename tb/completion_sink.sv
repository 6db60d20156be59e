// =============================================================================
// completion_sink.sv : Completion receiver with back-pressure
// =============================================================================

module completion_sink (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [63:0] cpl_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_scoreboard::*;

  bit          held_valid = 0;
  logic [63:0] held_data  = '0;
  int          received   = 0;
  int          stalled    = 0;

  initial begin
    cpl_ready = 1'b1;
  end

  always @(posedge clk_core) begin
    if (held_valid && rst_core_n && !core_in_reset) begin
      if (!cpl_valid) begin
        error("cpl_valid withdrawn before cpl_ready");
      end else if (cpl_data != held_data) begin
        error($sformatf("cpl_data changed from 0x%016h while waiting for cpl_ready", held_data));
      end
    end
    if (core_ports_closed() && cpl_valid) begin
      error("cpl_valid high while rst_core_n is low");
    end
    if (cpl_valid && cpl_ready) begin
      completion_received(cpl_data);
      received++;
    end
    if (cpl_valid && !cpl_ready) begin
      stalled++;
    end
    held_valid = cpl_valid && !cpl_ready;
    held_data  = cpl_data;

    #(0.35 * core_period_ns);

    cpl_ready = ($realtime >= cpl_stall_until_ns && chance(cpl_ready_percent)) || !rst_core_n;
  end

endmodule
