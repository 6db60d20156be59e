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

  // Each pin is the inverting output of its own launch flop, so each flop
  // captures the complement of the value that the pin is to carry.
  logic [63:0] data_n;
  logic        valid_n;
  logic        fclk_n;

  // Data flops carry no reset, since the word stage feeds them zeros in reset
  assign data_n  = ~word_data;
  assign valid_n = ~word_valid | reset;

  // Forwarded clock, tx_clk divided by 2, held low in reset
  assign fclk_n  = tx_fclk | reset;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    launch_flop data_flop (
      .clk (clk),
      .d_n (data_n[bit_index]),
      .q   (tx_data[bit_index])
    );
  end

  launch_flop valid_flop (
    .clk (clk),
    .d_n (valid_n),
    .q   (tx_valid)
  );

  launch_flop toggle_flop (
    .clk (clk),
    .d_n (fclk_n),
    .q   (tx_fclk)
  );

endmodule
