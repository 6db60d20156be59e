// =============================================================================
// tx_transmitter.sv : Slot transmitter of the lane clock domain
// =============================================================================

module tx_transmitter
  import txseg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              core_in_reset,
  input  logic              scan_en,
  input  logic              slot_sync,

  // Staging crossing
  input  logic [2:0]        stg_wptr_gray,
  input  logic [4*256-1:0]  stg_header,
  input  logic [4*128-1:0]  stg_crc,
  output logic              stg_read_enable,
  output logic [6:0]        stg_read_address,
  input  logic [63:0]       stg_read_data0,
  input  logic [63:0]       stg_read_data1,
  input  logic [63:0]       stg_read_data2,
  input  logic [63:0]       stg_read_data3,

  // Counts for the core
  output logic [2:0]        tx_finished_gray,
  output logic [15:0]       tx_slot_gray,
  output logic [3:0]        tx_sent,

  // Lanes
  output logic [63:0]       tx_data0,
  output logic [63:0]       tx_data1,
  output logic [63:0]       tx_data2,
  output logic [63:0]       tx_data3,
  output logic [3:0]        tx_valid,
  output logic [3:0]        tx_fclk
);

  localparam logic [5:0] WORD_TRAILER = 6'd33;
  localparam logic [5:0] WORD_LAST    = 6'd35;

  // ---------------------------------------------------------------------------
  // Slot pulse and write pointer
  // ---------------------------------------------------------------------------

  logic       sync_pulse;
  logic       flush;
  logic [2:0] write_gray;
  logic [2:0] write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_pulse <= 1'b0;
    end else begin
      sync_pulse <= slot_sync;
    end
  end

  cdc_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) write_sync (
    .clk      (clk),
    .data_in  (stg_wptr_gray),
    .data_out (write_gray)
  );

  assign write_pointer = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};

  // A core in reset leaves nothing staged, so nothing is reported for it
  assign flush = reset | core_in_reset;

  // ---------------------------------------------------------------------------
  // Slot sequence
  // ---------------------------------------------------------------------------

  logic        active;
  logic [5:0]  word;
  logic        has_data;
  logic [1:0]  current_entry;
  logic        current_open;
  logic [15:0] slot_count;
  logic        next_valid;
  logic [1:0]  next_entry;
  logic        registers_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      word       <= '0;
      slot_count <= '0;
    end else if (sync_pulse) begin
      active     <= 1'b1;
      word       <= '0;
      slot_count <= slot_count + 16'd1;
    end else if (active) begin
      active <= word != WORD_LAST;
      word   <= word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      has_data     <= 1'b0;
      current_open <= 1'b0;
    end else if (sync_pulse) begin
      has_data     <= next_valid;
      current_open <= next_valid;
    end else if (active & (word == WORD_LAST)) begin
      current_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_pulse) begin
      current_entry <= next_entry;
    end
  end

  // The header and trailer registers are busy until the trailer is taken
  assign registers_free = ~active | (word > WORD_TRAILER);

  // ---------------------------------------------------------------------------
  // Read-ahead decision
  // ---------------------------------------------------------------------------

  // The head staged frame is judged against the next slot (the count of
  // slots started) every cycle until that slot starts.
  logic [2:0]  decide_pointer;
  logic [2:0]  decided_once;
  logic [2:0]  decided_twice;
  logic [2:0]  finished_pointer;
  logic [1:0]  decide_entry;
  logic        frame_waiting;
  logic [15:0] frame_slot;
  logic [15:0] frame_lag;
  logic        take;
  logic        discard;
  logic        next_loaded;
  logic        load;

  assign decide_entry  = decide_pointer[1:0];
  assign frame_waiting = write_pointer != decide_pointer;
  assign frame_slot    = stg_header[256*decide_entry + 48 +: 16];
  assign frame_lag     = slot_count - frame_slot;

  assign take    = frame_waiting & ~next_valid & ~sync_pulse & (frame_lag == 16'd0);
  assign discard = frame_waiting & ~next_valid & ~sync_pulse & (frame_lag != 16'd0) & ~frame_lag[15];

  always_ff @(posedge clk) begin
    if (flush) begin
      decide_pointer <= '0;
      decided_once   <= '0;
      decided_twice  <= '0;
      next_valid     <= 1'b0;
      next_loaded    <= 1'b0;
      tx_sent        <= '0;
    end else begin
      if (take | discard) begin
        decide_pointer        <= decide_pointer + 3'd1;
        tx_sent[decide_entry] <= take;
      end
      decided_once  <= decide_pointer;
      decided_twice <= decided_once;

      if (sync_pulse) begin
        next_valid  <= 1'b0;
        next_loaded <= 1'b0;
      end else begin
        if (take) begin
          next_valid <= 1'b1;
        end
        if (load) begin
          next_loaded <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_entry <= decide_entry;
    end
  end

  assign load = next_valid & ~next_loaded & registers_free;

  // ---------------------------------------------------------------------------
  // Finished count
  // ---------------------------------------------------------------------------

  // A frame's sent bit leads its finished count by two cycles, so the core's
  // synchronizers cannot see the count pass an entry before its bit.
  logic [1:0] finished_entry;
  logic       finish;
  logic [2:0] finished_next;
  logic [15:0] slot_next;

  assign finished_entry = finished_pointer[1:0];
  assign finish         = (finished_pointer != decided_twice)
                        & ~(current_open & (finished_entry == current_entry))
                        & ~(next_valid & (finished_entry == next_entry));
  assign finished_next  = finished_pointer + (finish ? 3'd1 : 3'd0);
  assign slot_next      = sync_pulse ? slot_count + 16'd1 : slot_count;

  always_ff @(posedge clk) begin
    if (flush) begin
      finished_pointer <= '0;
      tx_finished_gray <= '0;
    end else begin
      finished_pointer <= finished_next;
      tx_finished_gray <= finished_next ^ (finished_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_slot_gray <= '0;
    end else begin
      tx_slot_gray <= slot_next ^ (slot_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Header and trailer registers
  // ---------------------------------------------------------------------------

  logic         header_clock;
  logic [255:0] header_word;
  logic [127:0] crc_values;

  clock_gate header_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_word <= stg_header[256*next_entry +: 256];
    crc_values  <= stg_crc[128*next_entry +: 128];
  end

  // ---------------------------------------------------------------------------
  // Word stage
  // ---------------------------------------------------------------------------

  logic         sending;
  logic [255:0] staged_word;
  logic [255:0] trailer_word;
  logic [255:0] word_data;
  logic         word_valid;

  assign sending = active & has_data & (word <= WORD_TRAILER) & ~core_in_reset;

  assign stg_read_enable  = active & has_data & (word < 6'd32);
  assign stg_read_address = {current_entry, word[4:0]};

  assign staged_word = {stg_read_data3, stg_read_data2, stg_read_data1, stg_read_data0};

  always_comb begin
    trailer_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      trailer_word[64*lane +: 32] = crc_values[32*lane +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (~sending | reset) begin
      word_data <= '0;
    end else if (word == 6'd0) begin
      word_data <= header_word;
    end else if (word == WORD_TRAILER) begin
      word_data <= trailer_word;
    end else begin
      word_data <= staged_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sending;
    end
  end

  // ---------------------------------------------------------------------------
  // Launch flops
  // ---------------------------------------------------------------------------

  logic [63:0] lane_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tx_launch launch (
      .clk        (clk),
      .reset      (reset),
      .word_data  (word_data[64*lane +: 64]),
      .word_valid (word_valid),
      .tx_data    (lane_data[lane]),
      .tx_valid   (tx_valid[lane]),
      .tx_fclk    (tx_fclk[lane])
    );
  end

  assign tx_data0 = lane_data[0];
  assign tx_data1 = lane_data[1];
  assign tx_data2 = lane_data[2];
  assign tx_data3 = lane_data[3];

endmodule
