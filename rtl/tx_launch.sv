// =============================================================================
// tx_launch.sv : Launch flops and forwarded clock of one lane
// =============================================================================

module tx_launch (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] word_data,
  input  logic        word_valid,
  output logic [63:0] tx_data,
  output logic        tx_valid,
  output logic        tx_fclk
);

  // Data flops carry no reset, since the word stage feeds them zeros in reset
  always_ff @(posedge clk) begin
    tx_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= word_valid;
    end
  end

  // Forwarded clock, tx_clk divided by 2, held low in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_fclk <= 1'b0;
    end else begin
      tx_fclk <= ~tx_fclk;
    end
  end

endmodule
