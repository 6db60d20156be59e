// =============================================================================
// crc32_stream.sv : pipelined segment CRC-32 over stream words
// =============================================================================

module crc32_stream (
  input  logic         clk,
  input  logic         reset,

  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [255:0] word,

  output logic         crc_valid,
  output logic [31:0]  crc
);

  import txseg_pkg::*;

  // ---------------------------------------------------------------------------
  // Update matrices
  // ---------------------------------------------------------------------------

  // The update is linear, so crc32_word(state, word) is split into a term of
  // the word alone and a term of the state alone. Each output bit is then one
  // XOR tree over constant taps, which keeps the state loop short.
  function automatic logic [32*256-1:0] word_taps();
    logic [32*256-1:0] taps;
    logic [31:0]       column;
    taps = '0;
    for (int index = 0; index < 256; index++) begin
      column = crc32_word(32'd0, 256'd1 << index);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        taps[256*bit_index + index] = column[bit_index];
      end
    end
    return taps;
  endfunction

  function automatic logic [32*32-1:0] state_taps();
    logic [32*32-1:0] taps;
    logic [31:0]      column;
    taps = '0;
    for (int index = 0; index < 32; index++) begin
      column = crc32_word(32'd1 << index, 256'd0);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        taps[32*bit_index + index] = column[bit_index];
      end
    end
    return taps;
  endfunction

  localparam logic [32*256-1:0] WORD_TAPS  = word_taps();
  localparam logic [32*32-1:0]  STATE_TAPS = state_taps();
  localparam logic [31:0]       INIT_TERM  = crc32_word(CRC_INIT, 256'd0);

  logic [31:0] word_term_next;
  logic [31:0] word_term;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic [31:0] state_term;
  logic [31:0] state;

  // ---------------------------------------------------------------------------
  // Word term
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word_term_next[bit_index] = ^(word & WORD_TAPS[256*bit_index +: 256]);
    end
  end

  always_ff @(posedge clk) begin
    word_term <= word_term_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= word_valid;
      term_first <= word_valid & word_first;
      term_last  <= word_valid & word_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state_term[bit_index] = ^(state & STATE_TAPS[32*bit_index +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first) begin
        state <= INIT_TERM ^ word_term;
      end else begin
        state <= state_term ^ word_term;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= term_valid & term_last;
    end
  end

  assign crc = ~state;

endmodule
