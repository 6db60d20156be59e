// =============================================================================
// intake.sv : descriptor port and tracker entry allocation
// =============================================================================

module intake
  import txseg_pkg::*;
#(
  parameter int DESTINATIONS = 40
) (
  input  logic         clk,
  input  logic         rst,

  // Descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Tracker free pool
  input  logic         trk_free_valid,
  input  logic [7:0]   trk_free_index,
  output logic         trk_init_valid,
  output logic [7:0]   trk_init_index,
  output logic [15:0]  trk_init_id,
  output logic [5:0]   trk_init_destination,
  output logic [15:0]  trk_init_length_m1,
  output logic         trk_init_abort_now,

  // Ring queues
  output logic [5:0]   queue_destination,
  input  logic         queue_room,
  input  logic         queue_port_reserved,
  output logic         queue_write_valid,
  output logic [127:0] queue_write_data
);

  descriptor_t held;
  logic        held_valid;
  logic        held_next;
  logic        out_of_range;
  logic        take;
  logic        init_settling;
  logic        ready;

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  // The free pool is read again no sooner than two cycles after
  // trk_init_valid, which leaves the tracker a spare cycle to advance it.
  assign out_of_range = 32'(held.destination) >= DESTINATIONS;
  assign take         = held_valid
                      & trk_free_valid
                      & !init_settling
                      & (out_of_range | (queue_room & !queue_port_reserved));
  assign held_next    = (desc_valid & desc_ready) | (held_valid & !take);

  // rst also masks the registered ready, so no descriptor is taken at the
  // first edge of a reset.
  assign desc_ready = ready & !rst;

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      held <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid     <= 1'b0;
      ready          <= 1'b0;
      trk_init_valid <= 1'b0;
      init_settling  <= 1'b0;
    end else begin
      held_valid     <= held_next;
      ready          <= !held_next;
      trk_init_valid <= take;
      init_settling  <= trk_init_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker initialisation
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take) begin
      trk_init_index       <= trk_free_index;
      trk_init_id          <= held.id;
      trk_init_destination <= held.destination;
      trk_init_length_m1   <= held.length_m1;
      trk_init_abort_now   <= out_of_range;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring write
  // ---------------------------------------------------------------------------

  // The tracker index is kept in the descriptor's top byte, which the format
  // leaves zero, so the cursor gets it with the rest of the ring entry.
  assign queue_destination = held.destination;
  assign queue_write_valid = take & !out_of_range;
  assign queue_write_data  = {trk_free_index, held[119:0]};

endmodule
