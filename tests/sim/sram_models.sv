// =============================================================================
// sram_models.sv : Four-state simulation views of the kit SRAMs
// =============================================================================

// The kit's own views do not compile in Icarus, and they merge a write into
// the stored word by OR, so these take their place in simulation. Contents
// power up unknown, and a cycle without an enable leaves rd_out unknown, as in
// the kit's views. With +sram_fill_seed=N they power up pseudo-random instead.

module fakeram_single_port #(
  parameter int BITS  = 32,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic [BITS-1:0]          wd_in,
  output logic [BITS-1:0]          rd_out
);

  logic [BITS-1:0] memory [DEPTH];

  // Power-up contents
  // An unknown word can reach a gate netlist's registers through logic that
  // cancels it, which Icarus cannot see. +sram_fill_seed therefore gives every
  // word not yet loaded a pseudo-random value, as a real array holds.
  initial begin
    integer           seed;
    logic [BITS+31:0] word;
    if ($value$plusargs("sram_fill_seed=%d", seed)) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int bit_index = 0; bit_index < BITS; bit_index += 32) begin
          word[bit_index +: 32] = $random(seed);
        end
        if ($isunknown(memory[i])) memory[i] = word[BITS-1:0];
      end
    end
  end

  // An unknown write enable or address spoils the whole array
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (int i = 0; i < DEPTH; i++) begin
          memory[i] <= 'x;
        end
      end
      rd_out <= $isunknown(addr_in) ? 'x : memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  fakeram_single_port #(.BITS(256), .DEPTH(256)) ram (.*);
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  fakeram_single_port #(.BITS(128), .DEPTH(256)) ram (.*);
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  fakeram_single_port #(.BITS(32), .DEPTH(256)) ram (.*);
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  fakeram_single_port #(.BITS(64), .DEPTH(256)) ram (.*);
endmodule
