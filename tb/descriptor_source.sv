// =============================================================================
// descriptor_source.sv : Descriptor driver from the bench queue
// =============================================================================

module descriptor_source (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_model::*;
  import txseg_scoreboard::*;

  int  valid_percent = 100;
  int  accepted      = 0;
  bit  offered       = 0;

  initial begin
    desc_valid = 1'b0;
    desc_data  = '0;
  end

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      descriptor_accepted(descriptor_queue.pop_front());
      accepted++;
      offered = 0;
    end

    // Drive 35% into the cycle, inside the 45% input budget
    #(0.35 * core_period_ns);

    if (!offered && descriptor_queue.size() > 0 && chance(valid_percent)) begin
      offered = 1;
    end
    desc_valid = offered;
    if (offered) begin
      desc_data = descriptor_queue[0].descriptor();
    end else begin
      desc_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
