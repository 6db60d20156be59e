// =============================================================================
// fill.sv : host response capture and payload SRAM port
// =============================================================================

module fill (
  input  logic         clk,
  input  logic         reset,

  input  logic         rdrsp_valid,
  input  logic [511:0] rdrsp_data,
  input  logic [5:0]   rdrsp_tag,
  input  logic         rdrsp_last,

  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic         fill_busy,

  output logic         returned_valid,
  output logic [3:0]   returned_frame,
  output logic [1:0]   returned_segment,

  output logic         payload_enable,
  output logic         payload_write,
  output logic [7:0]   payload_address,
  output logic [255:0] payload_a_data,
  output logic [255:0] payload_b_data
);

  import txseg_pkg::*;

  logic         response_valid;
  logic [511:0] response_data;
  tag_t         response_tag;
  logic         response_last;

  logic [1:0]   beat_count [64];
  logic [1:0]   beat;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Every port bit is captured each cycle with no enable or reset, because the
  // port leaves only a buffer's delay ahead of these flops. The host must send
  // no response while the core is in reset.
  always_ff @(posedge clk) begin
    response_valid <= rdrsp_valid;
    response_data  <= rdrsp_data;
    response_tag   <= rdrsp_tag;
    response_last  <= rdrsp_last;
  end

  // ---------------------------------------------------------------------------
  // Beat counters, one per tag
  // ---------------------------------------------------------------------------

  assign beat = beat_count[response_tag];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int tag = 0; tag < 64; tag++) begin
        beat_count[tag] <= 2'd0;
      end
    end else if (response_valid) begin
      if (response_last) begin
        beat_count[response_tag] <= 2'd0;
      end else begin
        beat_count[response_tag] <= beat + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Payload SRAM port
  // ---------------------------------------------------------------------------

  // Fill always wins; transfer only asks when fill_busy is low.
  assign fill_busy       = response_valid;
  assign payload_enable  = response_valid | read_enable;
  assign payload_write   = response_valid;
  assign payload_address = response_valid ? {response_tag, beat} : read_address;

  // Lanes 0 and 1 of both stream words
  assign payload_a_data  = {response_data[383:256], response_data[127:0]};

  // Lanes 2 and 3 of both stream words
  assign payload_b_data  = {response_data[511:384], response_data[255:128]};

  // ---------------------------------------------------------------------------
  // Segment returned
  // ---------------------------------------------------------------------------

  assign returned_valid   = response_valid & response_last;
  assign returned_frame   = response_tag.frame;
  assign returned_segment = response_tag.segment;

endmodule
