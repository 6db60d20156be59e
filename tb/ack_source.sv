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
  ack_item_t stray;
  bit        offered     = 0;
  bit        in_reset    = 1;
  real       next_resend = 0.0;

  // While rst_core_n is low the source offers an acknowledgment of its own,
  // for an ID below any that the bench posts, which the block must not take.
  function automatic ack_item_t reset_ack();
    ack_item_t item;
    item.release_time = $realtime;
    item.data         = {16'($urandom % 256), 16'($urandom)};
    item.serial       = -1;
    item.legitimate   = 0;
    return item;
  endfunction

  // Idle data often carries the next acknowledgment before it is due, which
  // the block must ignore while ack_valid is low.
  function automatic logic [31:0] idle_data();
    if (ack_queue.size() > 0 && chance(50)) begin
      return ack_queue[0].data;
    end
    return $urandom;
  endfunction

  initial begin
    stray     = reset_ack();
    ack_valid = 1'b1;
    ack_data  = stray.data;
  end

  always @(posedge clk_core) begin
    if (ack_valid && ack_ready) begin
      if (in_reset) begin
        ack_accepted(stray);
      end else begin
        ack_accepted(current);
        offered = 0;
      end
    end

    #(0.35 * core_period_ns);

    in_reset = !rst_core_n;
    if (in_reset) begin
      stray     = reset_ack();
      ack_valid = 1'b1;
      ack_data  = stray.data;
    end else begin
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
      ack_data  = offered ? current.data : idle_data();
    end
  end

endmodule
