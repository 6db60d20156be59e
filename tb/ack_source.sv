// =============================================================================
// ack_source.sv : Acknowledgment driver with delay and resend
// =============================================================================

module ack_source (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        ack_valid,
  input  logic        ack_ready,
  output logic [31:0] ack_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_scoreboard::*;

  ack_item_t current;
  bit        offered     = 0;
  real       next_resend = 0.0;

  initial begin
    ack_valid = 1'b0;
    ack_data  = 32'h0;
  end

  always @(posedge clk_core) begin
    if (ack_valid && ack_ready) begin
      ack_accepted(current);
      offered = 0;
    end

    #(0.35 * core_period_ns);

    if ($realtime >= next_resend) begin
      next_resend = $realtime + ack_resend_ns;
      if (!acks_paused) begin
        resend_acks();
      end
    end
    if (!offered && ack_queue.size() > 0 && ack_queue[0].release_time <= $realtime) begin
      current = ack_queue.pop_front();
      offered = 1;
    end
    ack_valid = offered;
    ack_data  = offered ? current.data : $urandom;
  end

endmodule
