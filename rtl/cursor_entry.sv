// =============================================================================
// cursor_entry.sv : one destination's segment cursor
// =============================================================================

module cursor_entry (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Write-back
  input  logic        write_enable,
  input  logic        write_valid,
  input  logic [49:0] write_address,
  input  logic [15:0] write_remaining_m1,
  input  logic [7:0]  write_number,
  input  logic [7:0]  write_index,
  input  logic [15:0] write_id,

  // Stop by tracker index
  input  logic        stop_valid,
  input  logic [7:0]  stop_index,
  output logic        stop_match,

  // Contents
  output logic        valid,
  output logic [49:0] address,
  output logic [15:0] remaining_m1,
  output logic [7:0]  number,
  output logic [7:0]  index,
  output logic [15:0] id
);

  logic gated_clock;

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    address      <= write_address;
    remaining_m1 <= write_remaining_m1;
    number       <= write_number;
    index        <= write_index;
    id           <= write_id;
  end

  // ---------------------------------------------------------------------------
  // Valid
  // ---------------------------------------------------------------------------

  assign stop_match = stop_valid & valid & (index == stop_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (stop_match) begin
      valid <= 1'b0;
    end else if (write_enable) begin
      valid <= write_valid;
    end
  end

endmodule
