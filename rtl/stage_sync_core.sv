// =============================================================================
// stage_sync_core.sv : core copies of the transmitter's counts
// =============================================================================

module stage_sync_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        tx_peer_reset,

  input  logic [2:0]  tx_finished_gray,
  input  logic [15:0] tx_slot_gray,
  input  logic [3:0]  tx_sent,

  output logic [15:0] slots_started,
  output logic        tx_in_reset,
  output logic [2:0]  finished_count,
  output logic [3:0]  sent_flags,
  output logic        tx_abort
);

  logic [2:0]  finished_gray;
  logic [15:0] slot_gray;
  logic [3:0]  sent_synced;
  logic        peer_reset_previous;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int index = 0; index < 16; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  cdc_sync #(.WIDTH(3)) finished_sync (
    .clk      (clk),
    .data_in  (tx_finished_gray),
    .data_out (finished_gray)
  );

  cdc_sync #(.WIDTH(16)) slot_sync (
    .clk      (clk),
    .data_in  (tx_slot_gray),
    .data_out (slot_gray)
  );

  // The transmitter writes an entry's sent bit a tx_clk cycle before its
  // finished count passes the entry, so both arrive here in order.
  cdc_sync #(.WIDTH(4)) sent_sync (
    .clk      (clk),
    .data_in  (tx_sent),
    .data_out (sent_synced)
  );

  // ---------------------------------------------------------------------------
  // Transmitter reset
  // ---------------------------------------------------------------------------

  // Starts at 1 so that a transmitter already in reset when the core leaves
  // reset raises no abort, since nothing is held yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      peer_reset_previous <= 1'b1;
    end else begin
      peer_reset_previous <= tx_peer_reset;
    end
  end

  assign tx_abort    = tx_peer_reset & ~peer_reset_previous;
  assign tx_in_reset = tx_peer_reset;

  // ---------------------------------------------------------------------------
  // Core copies
  // ---------------------------------------------------------------------------

  // The peer reset flag arrives before any transmitter count can restart, so
  // the copies hold their last good values for the abort and then clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      slots_started  <= '0;
      finished_count <= '0;
      sent_flags     <= '0;
    end else if (tx_abort) begin
      slots_started  <= '0;
      finished_count <= '0;
    end else if (!tx_peer_reset) begin
      slots_started  <= gray_to_binary(slot_gray);
      finished_count <= 3'(gray_to_binary({13'd0, finished_gray}));
      sent_flags     <= sent_synced;
    end
  end

endmodule
