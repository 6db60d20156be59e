// =============================================================================
// cdc_sync.sv : Multi-flop level synchronizer
// =============================================================================

module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  // No reset, so nothing but the chain touches the first stage
  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
