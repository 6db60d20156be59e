// =============================================================================
// transfer.sv : frame decision and move into lane staging
// =============================================================================

module transfer (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          tx_peer_reset,

  input  logic                          head_valid,
  input  logic [3:0]                    head_frame,
  input  logic [15:0]                   head_slot,
  input  txseg_pkg::header_lane_t [3:0] head_lanes,
  input  logic [2:0]                    head_segments,
  input  logic                          head_closed,
  input  logic [3:0]                    head_returned,
  input  logic                          head_void,
  output logic                          head_pop,
  output logic                          head_moved,
  output logic                          move_release,
  output logic [3:0]                    move_release_frame,

  input  logic [15:0]                   slots_started,
  input  logic [2:0]                    write_pointer,
  input  logic [2:0]                    report_pointer,
  input  logic                          abort_active,

  output logic                          void_request,
  output logic [1:0]                    void_entry,
  input  logic                          void_grant,

  input  logic                          fill_busy,
  output logic                          read_enable,
  output logic [7:0]                    read_address,
  input  logic [255:0]                  payload_a_read,
  input  logic [255:0]                  payload_b_read,

  output logic                          header_write,
  output logic [1:0]                    header_entry,
  output logic [255:0]                  header_data,
  output logic                          crc_write,
  output logic [1:0]                    crc_entry,
  output logic [1:0]                    crc_lane,
  output logic [31:0]                   crc_data,
  output logic                          publish,

  output logic                          stg_write_enable,
  output logic [6:0]                    stg_write_address,
  output logic [255:0]                  stg_write_data
);

  import txseg_pkg::*;

  // ---------------------------------------------------------------------------
  // Frame decision
  // ---------------------------------------------------------------------------

  logic [15:0] slot_lead;
  logic        slot_started;
  logic        read_deadline;
  logic        all_returned;
  logic        staging_room;
  logic        decidable;
  logic        empty_frame;
  logic        late;
  logic        move_start;
  logic        move_busy;
  logic        draining;
  logic        drain_void;
  logic [1:0]  start_entry;

  // The slot has started once the core's count has passed it, modulo 2^16.
  assign slot_lead    = head_slot - slots_started;
  assign slot_started = slot_lead[15];

  // Cycles since the count last stepped, saturating
  logic [15:0] slots_previous;
  logic [5:0]  slot_age;
  logic        slot_aged;

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_previous <= '0;
      slot_age       <= '0;
    end else begin
      slots_previous <= slots_started;
      if (slots_started != slots_previous) begin
        slot_age <= 6'd1;
      end else if (slot_age != 6'h3F) begin
        slot_age <= slot_age + 6'd1;
      end
    end
  end

  // The read deadline falls READ_DEADLINE_CYCLES after the core sees the
  // start of slot f-3, just after the latest cycle in which a frame whose
  // host keeps the read bound can have all its reads. A later deadline would
  // let a late frame start its move after any such frame, and take slack
  // from the moves behind it.
  localparam logic [5:0] READ_DEADLINE_CYCLES = 6'd29;

  assign slot_aged     = (slots_started == slots_previous) & (slot_age >= READ_DEADLINE_CYCLES);
  assign read_deadline = slot_lead[15] | (slot_lead[14:1] == 14'd0) | ((slot_lead[14:0] == 15'd2) & slot_aged);

  always_comb begin
    all_returned = 1'b1;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if ((3'(segment) < head_segments) && !head_returned[segment]) begin
        all_returned = 1'b0;
      end
    end
  end

  // A move still draining its pipeline holds the entry at the write pointer
  assign start_entry  = write_pointer[1:0] + 2'(draining);
  assign staging_room = (write_pointer - report_pointer + 3'(draining)) != 3'd4;
  assign decidable    = head_valid & head_closed;
  assign empty_frame  = head_segments == 3'd0;
  // A frame is late once its own slot has started, or when its reads have not
  // all returned by the read deadline. Either way it is dropped without a
  // move, so complete frames behind it move in time for their own slots.
  assign late         = slot_started | head_void | (read_deadline & ~all_returned);

  assign move_start   = decidable & ~empty_frame & ~late & all_returned
                      & staging_room & ~tx_peer_reset & ~abort_active & ~move_busy
                      & ~(draining & drain_void);

  // A late frame leaves the head at once and is reported by the frame pool
  // when its reads have returned. A closed frame with no segment is handed
  // back without a report.
  assign head_pop     = move_start | (decidable & (late | empty_frame));
  assign head_moved   = move_start;

  // ---------------------------------------------------------------------------
  // Move state
  // ---------------------------------------------------------------------------

  logic [3:0]  move_frame;
  logic [1:0]  move_entry;
  logic [8:0]  move_bytes [SEGMENTS];
  logic        move_void;
  logic        move_finishing;
  logic [4:0]  issue_count;
  logic        issue_previous;
  logic        issue_last;
  logic        move_done;
  logic [1:0]  drain_entry;
  logic [3:0]  crc_target;
  logic        crc_valid;

  assign move_done = move_finishing & (publish | void_grant);

  always_ff @(posedge clk) begin
    if (move_start) begin
      move_frame <= head_frame;
      move_entry <= start_entry;
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        move_bytes[segment] <= head_lanes[segment].bytes;
      end
    end
  end

  // The next move starts issuing while the last one drains its pipeline, so
  // back-to-back moves cost only their staging writes.
  always_ff @(posedge clk) begin
    if (issue_last) begin
      drain_entry <= move_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      move_busy      <= 1'b0;
      move_void      <= 1'b0;
      draining       <= 1'b0;
      drain_void     <= 1'b0;
      move_finishing <= 1'b0;
    end else begin
      if (move_start) begin
        move_busy <= 1'b1;
        move_void <= 1'b0;
      end else begin
        if (issue_last) begin
          move_busy <= 1'b0;
        end
        if (tx_peer_reset) begin
          move_void <= 1'b1;
        end
      end

      if (issue_last) begin
        draining   <= 1'b1;
        drain_void <= move_void | tx_peer_reset;
      end else begin
        if (move_done) begin
          draining <= 1'b0;
        end
        if (tx_peer_reset) begin
          drain_void <= 1'b1;
        end
      end

      if (move_done) begin
        move_finishing <= 1'b0;
      end else if (crc_valid & (crc_target[1:0] == 2'd3)) begin
        move_finishing <= 1'b1;
      end
    end
  end

  // A move that saw the transmitter in reset is reported as dropped instead of
  // published, since its slot number no longer means anything.
  assign publish      = move_finishing & ~drain_void & ~tx_peer_reset;
  assign void_request = move_finishing & (drain_void | tx_peer_reset);
  assign void_entry   = drain_entry;

  // ---------------------------------------------------------------------------
  // Beat issue
  // ---------------------------------------------------------------------------

  logic [1:0]  issue_segment;
  logic [1:0]  issue_beat;
  logic [8:0]  issue_bytes;
  logic [8:0]  issue_offset;
  logic [8:0]  issue_left;
  logic [6:0]  issue_remaining;
  logic        issue_needed;
  logic        issue;

  assign issue_segment = issue_count[3:2];
  assign issue_beat    = issue_count[1:0];
  assign issue_bytes   = move_bytes[issue_segment];
  assign issue_offset  = {1'b0, issue_beat, 6'd0};
  assign issue_left    = issue_bytes - issue_offset;

  // Bytes of this beat that carry data, 0 to 64
  always_comb begin
    if (issue_bytes <= issue_offset) begin
      issue_remaining = 7'd0;
    end else if (issue_left >= 9'd64) begin
      issue_remaining = 7'd64;
    end else begin
      issue_remaining = issue_left[6:0];
    end
  end

  // A beat with no data needs no payload read and does not wait for fill.
  // Issue also holds while a finished move waits to be voided, to keep its
  // entry until the report takes it.
  assign issue_needed = issue_remaining != 7'd0;
  assign issue        = move_busy & ~issue_count[4] & ~issue_previous & (~fill_busy | ~issue_needed)
                      & ~(move_finishing & ~publish);
  assign issue_last   = issue & (issue_count == 5'd15);
  assign read_enable  = issue & issue_needed;
  assign read_address = {move_frame, issue_segment, issue_beat};

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count    <= '0;
      issue_previous <= 1'b0;
      move_release   <= 1'b0;
    end else begin
      if (move_start) begin
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 5'd1;
      end
      issue_previous <= issue;
      move_release   <= issue_last;
    end
  end

  assign move_release_frame = move_frame;

  // ---------------------------------------------------------------------------
  // Header
  // ---------------------------------------------------------------------------

  assign header_write = move_start;
  assign header_entry = start_entry;
  assign header_data  = head_lanes;

  // ---------------------------------------------------------------------------
  // Beat pipeline control
  // ---------------------------------------------------------------------------

  logic        access_valid;
  logic        access_needed;
  logic [1:0]  access_entry;
  logic [1:0]  access_segment;
  logic [1:0]  access_beat;
  logic [6:0]  access_remaining;
  logic        mask_valid;
  logic        mask_odd;
  logic [1:0]  mask_entry;
  logic [1:0]  mask_segment;
  logic [1:0]  mask_beat;
  logic [6:0]  mask_remaining;
  logic        even_valid;
  logic        odd_valid;
  logic [1:0]  word_entry;
  logic [1:0]  word_segment;
  logic [1:0]  word_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid  <= 1'b0;
      access_needed <= 1'b0;
      mask_valid    <= 1'b0;
      mask_odd      <= 1'b0;
      even_valid    <= 1'b0;
      odd_valid     <= 1'b0;
    end else begin
      access_valid  <= issue;
      access_needed <= read_enable;
      mask_valid    <= access_valid;
      mask_odd      <= mask_valid;
      even_valid    <= mask_valid;
      odd_valid     <= mask_odd;
    end
  end

  always_ff @(posedge clk) begin
    access_entry     <= move_entry;
    access_segment   <= issue_segment;
    access_beat      <= issue_beat;
    access_remaining <= issue_remaining;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      mask_entry     <= access_entry;
      mask_segment   <= access_segment;
      mask_beat      <= access_beat;
      mask_remaining <= access_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_valid) begin
      word_entry   <= mask_entry;
      word_segment <= mask_segment;
      word_beat    <= mask_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload face register
  // ---------------------------------------------------------------------------

  logic         face_clock;
  logic [511:0] face_data;

  clock_gate face_gate (
    .clk         (clk),
    .enable      (access_needed),
    .test_enable (scan_en),
    .gated_clk   (face_clock)
  );

  always_ff @(posedge face_clock) begin
    face_data <= {payload_b_read, payload_a_read};
  end

  // ---------------------------------------------------------------------------
  // Mid-die register with zero fill
  // ---------------------------------------------------------------------------

  logic         middle_clock;
  logic [255:0] face_word;
  logic [6:0]   word_remaining;
  logic [255:0] word_masked;
  logic [255:0] middle_word;

  // Stream word 2b is lanes 0 and 1 from SRAM A and lanes 2 and 3 from SRAM B,
  // word 2b+1 the upper halves of both. The face register holds for both.
  always_comb begin
    if (mask_odd) begin
      face_word = {face_data[511:384], face_data[255:128]};
    end else begin
      face_word = {face_data[383:256], face_data[127:0]};
    end
  end

  always_comb begin
    if (!mask_odd) begin
      word_remaining = mask_remaining;
    end else if (mask_remaining > 7'd32) begin
      word_remaining = mask_remaining - 7'd32;
    end else begin
      word_remaining = 7'd0;
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      word_masked[8*byte_index +: 8] = (7'(byte_index) < word_remaining)
                                     ? face_word[8*byte_index +: 8] : 8'd0;
    end
  end

  clock_gate middle_gate (
    .clk         (clk),
    .enable      (mask_valid | mask_odd),
    .test_enable (scan_en),
    .gated_clk   (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_word <= word_masked;
  end

  // ---------------------------------------------------------------------------
  // Staging face register
  // ---------------------------------------------------------------------------

  logic stage_clock;
  logic word_first;
  logic word_last;

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (even_valid | odd_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stg_write_data <= middle_word;
  end

  always_ff @(posedge clk) begin
    stg_write_address <= {word_entry, word_segment, word_beat, odd_valid};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stg_write_enable <= 1'b0;
      word_first       <= 1'b0;
      word_last        <= 1'b0;
    end else begin
      stg_write_enable <= even_valid | odd_valid;
      word_first       <= even_valid & (word_beat == 2'd0);
      word_last        <= odd_valid & (word_beat == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Segment CRC
  // ---------------------------------------------------------------------------

  crc32_stream segment_crc (
    .clk        (clk),
    .reset      (reset),
    .word_valid (stg_write_enable),
    .word_first (word_first),
    .word_last  (word_last),
    .word       (stg_write_data),
    .crc_valid  (crc_valid),
    .crc        (crc_data)
  );

  // Entry and segment of the CRC in flight, taken from its last staging write
  always_ff @(posedge clk) begin
    if (stg_write_enable & word_last) begin
      crc_target <= stg_write_address[6:3];
    end
  end

  assign crc_write = crc_valid;
  assign crc_entry = crc_target[3:2];
  assign crc_lane  = crc_target[1:0];

endmodule
