// =============================================================================
// transfer_staging.sv : staging metadata registers and write pointer
// =============================================================================

module transfer_staging (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              header_write,
  input  logic [1:0]        header_entry,
  input  logic [255:0]      header_data,

  input  logic              crc_write,
  input  logic [1:0]        crc_entry,
  input  logic [1:0]        crc_lane,
  input  logic [31:0]       crc_data,

  input  logic              publish,
  input  logic              tx_abort,

  output logic [2:0]        write_pointer,
  output logic [2:0]        stg_wptr_gray,
  output logic [4*256-1:0]  stg_header,
  output logic [4*128-1:0]  stg_crc
);

  import txseg_pkg::*;

  logic [2:0] pointer_next;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  // The Gray copy is a register of its own, so the crossing sees one bit move.
  assign pointer_next = write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      stg_wptr_gray <= '0;
    end else if (tx_abort) begin
      write_pointer <= '0;
      stg_wptr_gray <= '0;
    end else if (publish) begin
      write_pointer <= pointer_next;
      stg_wptr_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Header and CRC registers
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < STAGING_ENTRIES; entry++) begin : entry_store
    logic         header_clock;
    logic [255:0] header_value;

    clock_gate header_gate (
      .clk         (clk),
      .enable      (header_write & (header_entry == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      header_value <= header_data;
    end

    assign stg_header[256*entry +: 256] = header_value;

    for (genvar lane = 0; lane < LANES; lane++) begin : crc_store
      logic        crc_clock;
      logic [31:0] crc_value;

      clock_gate crc_gate (
        .clk         (clk),
        .enable      (crc_write & (crc_entry == 2'(entry)) & (crc_lane == 2'(lane))),
        .test_enable (scan_en),
        .gated_clk   (crc_clock)
      );

      always_ff @(posedge crc_clock) begin
        crc_value <= crc_data;
      end

      assign stg_crc[128*entry + 32*lane +: 32] = crc_value;
    end
  end

endmodule
