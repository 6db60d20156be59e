// =============================================================================
// launch_flop.sv : Output launch flop of a transmit lane, one cell a bit
// =============================================================================

// The lane pins are driven straight from the inverting output of one flop each,
// so that every lane keeps launch and toggle flops of its own: synthesis merges
// equal registers, and would otherwise share one valid flop among the lanes.
// The cell captures the complement of d_n, so q follows d_n inverted.
module launch_flop (
  input  logic clk,
  input  logic d_n,
  output logic q
);

  DFFHQNx2_ASAP7_75t_L flop (
    .CLK (clk),
    .D   (d_n),
    .QN  (q)
  );

endmodule
