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
  bit  in_reset      = 1;

  // While rst_core_n is low the source offers a descriptor of its own, with
  // an ID below any that the bench posts, which the block must not take.
  function automatic logic [127:0] reset_descriptor();
    message stray;
    stray = new(16'($urandom % 256), 6'($urandom % DESTINATIONS_MIN), {$urandom, $urandom}, 1 + int'($urandom % 4096));
    return stray.descriptor();
  endfunction

  initial begin
    desc_valid = 1'b1;
    desc_data  = reset_descriptor();
  end

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      if (in_reset) begin
        error($sformatf("descriptor 0x%032h, offered while rst_core_n is low, was accepted", desc_data));
      end else begin
        descriptor_accepted(descriptor_queue.pop_front());
        accepted++;
        offered = 0;
      end
    end

    // Drive 35% into the cycle, inside the 45% input budget
    #(0.35 * core_period_ns);

    in_reset = !rst_core_n;
    if (!offered && descriptor_queue.size() > 0 && chance(valid_percent)) begin
      offered = 1;
    end
    desc_valid = offered || in_reset;
    if (in_reset) begin
      desc_data = reset_descriptor();
    end else if (offered) begin
      desc_data = descriptor_queue[0].descriptor();
    end else begin
      desc_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
