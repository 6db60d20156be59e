// =============================================================================
// reset_sync.sv : Reset synchronizer with scan bypass
// =============================================================================

module reset_sync #(
  parameter int STAGES   = 2,
  parameter int PIPELINE = 1
) (
  input  logic clk,
  input  logic reset_n_raw,
  input  logic test_mode,
  output logic reset
);

  logic                reset_n_synced;
  logic [PIPELINE-1:0] pipeline;

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (STAGES)
  ) sync (
    .clk      (clk),
    .data_in  (reset_n_raw),
    .data_out (reset_n_synced)
  );

  // Delay the domain reset so that peers see the raw reset first
  always_ff @(posedge clk) begin
    pipeline[0] <= ~reset_n_synced;
    for (int i = 1; i < PIPELINE; i++) begin
      pipeline[i] <= pipeline[i-1];
    end
  end

  // Scan control takes the pin directly
  assign reset = test_mode ? ~reset_n_raw : pipeline[PIPELINE-1];

endmodule
