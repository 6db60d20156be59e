// =============================================================================
// frames.sv : payload frame pool and frame metadata
// =============================================================================

module frames (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          tx_peer_reset,

  output logic                          frame_free_valid,
  output logic [3:0]                    frame_free_index,

  input  logic                          build_start,
  input  logic [3:0]                    build_start_frame,
  input  logic [15:0]                   build_start_slot,
  input  logic [5:0]                    build_start_destination,
  input  logic                          build_seg,
  input  logic [3:0]                    build_seg_frame,
  input  logic [1:0]                    build_seg_segment,
  input  txseg_pkg::header_lane_t       build_seg_lane,
  input  logic                          build_done,
  input  logic [3:0]                    build_done_frame,
  input  logic [2:0]                    build_done_segments,

  input  logic                          returned_valid,
  input  logic [3:0]                    returned_frame,
  input  logic [1:0]                    returned_segment,

  input  logic                          head_pop,
  input  logic                          head_moved,
  input  logic                          move_release,
  input  logic [3:0]                    move_release_frame,

  output logic                          head_valid,
  output logic [3:0]                    head_frame,
  output logic [15:0]                   head_slot,
  output txseg_pkg::header_lane_t [3:0] head_lanes,
  output logic [2:0]                    head_segments,
  output logic                          head_closed,
  output logic [3:0]                    head_returned,
  output logic                          head_void,

  output logic                          drop_valid,
  output txseg_pkg::header_lane_t [3:0] drop_lanes,
  input  logic                          drop_taken
);

  import txseg_pkg::*;

  logic [15:0]  allocated;
  logic [15:0]  allocated_next;
  logic [15:0]  closed;
  logic [15:0]  dropped;
  logic [15:0]  voided;
  logic [3:0]   returned [FRAMES];
  logic [2:0]   segments [FRAMES];

  logic [15:0]  start_mask;
  logic [15:0]  done_mask;
  logic [15:0]  drop_mask;
  logic [15:0]  release_mask;
  logic [15:0]  drained;
  logic [15:0]  report_ready;
  logic [3:0]   drop_frame;
  logic [3:0]   drop_frame_next;
  logic [3:0]   return_mask [FRAMES];
  logic [3:0]   present [FRAMES];
  logic [3:0]   free_index_next;

  logic [15:0]  frame_slot [FRAMES];
  logic [5:0]   frame_destination [FRAMES];
  header_lane_t frame_lane [FRAMES][SEGMENTS];
  header_lane_t lane_body;

  logic [3:0]   order [FRAMES];
  logic [3:0]   order_write;
  logic [3:0]   order_read;
  logic [4:0]   order_count;
  logic [3:0]   head_index;
  logic         head_index_valid;

  header_lane_t head_body [SEGMENTS];
  logic [5:0]   head_destination;

  // ---------------------------------------------------------------------------
  // Frame events
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      start_mask[frame] = build_start & (build_start_frame == 4'(frame));
      done_mask[frame]  = build_done & (build_done_frame == 4'(frame));
      drop_mask[frame]  = head_pop & ~head_moved & (head_frame == 4'(frame));
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        return_mask[frame][segment] = returned_valid
                                    & (returned_frame == 4'(frame))
                                    & (returned_segment == 2'(segment));
        present[frame][segment]     = 3'(segment) < segments[frame];
      end
    end
  end

  // A dropped frame waits for the last beat of every read it issued, so a late
  // response never lands in a frame that was handed out again. Its outcome is
  // reported only then, because the messages in it must not complete while a
  // read of theirs is outstanding.
  always_comb begin
    for (int frame = 0; frame < FRAMES; frame++) begin
      drained[frame]      = allocated[frame] & dropped[frame] & (&(returned[frame] | ~present[frame]));
      report_ready[frame] = drained[frame] & (segments[frame] != 3'd0)
                          & ~(drop_taken & (drop_frame == 4'(frame)));
      release_mask[frame] = (move_release & (move_release_frame == 4'(frame)))
                          | (drained[frame] & (segments[frame] == 3'd0))
                          | (drop_taken & (drop_frame == 4'(frame)));
    end
  end

  assign allocated_next = (allocated | start_mask) & ~release_mask;

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      closed    <= '0;
      dropped   <= '0;
      voided    <= '0;
      for (int frame = 0; frame < FRAMES; frame++) begin
        returned[frame] <= '0;
        segments[frame] <= '0;
      end
    end else begin
      allocated <= allocated_next;
      for (int frame = 0; frame < FRAMES; frame++) begin
        if (start_mask[frame]) begin
          closed[frame]   <= 1'b0;
          dropped[frame]  <= 1'b0;
          voided[frame]   <= tx_peer_reset;
          returned[frame] <= '0;
          segments[frame] <= '0;
        end else begin
          if (done_mask[frame]) begin
            closed[frame]   <= 1'b1;
            segments[frame] <= build_done_segments;
          end
          if (drop_mask[frame]) begin
            dropped[frame] <= 1'b1;
          end
          if (tx_peer_reset & allocated[frame]) begin
            voided[frame] <= 1'b1;
          end
          returned[frame] <= returned[frame] | return_mask[frame];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped frame reports
  // ---------------------------------------------------------------------------

  always_comb begin
    drop_frame_next = '0;
    for (int frame = FRAMES - 1; frame >= 0; frame--) begin
      if (report_ready[frame]) begin
        drop_frame_next = 4'(frame);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
      drop_frame <= '0;
    end else begin
      drop_valid <= |report_ready;
      drop_frame <= drop_frame_next;
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : drop_merge
    assign drop_lanes[segment] = (3'(segment) < segments[drop_frame]) ? frame_lane[drop_frame][segment] : '0;
  end

  // ---------------------------------------------------------------------------
  // Free frame offer
  // ---------------------------------------------------------------------------

  always_comb begin
    free_index_next = '0;
    for (int frame = FRAMES - 1; frame >= 0; frame--) begin
      if (!allocated_next[frame]) begin
        free_index_next = 4'(frame);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_free_valid <= 1'b0;
      frame_free_index <= '0;
    end else begin
      frame_free_valid <= ~&allocated_next;
      frame_free_index <= free_index_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Metadata
  // ---------------------------------------------------------------------------

  // Slot and destination are kept once per frame and merged into each lane on
  // the way out, so they are cleared here to let synthesis drop those flops.
  always_comb begin
    lane_body             = build_seg_lane;
    lane_body.slot        = '0;
    lane_body.destination = '0;
  end

  for (genvar frame = 0; frame < FRAMES; frame++) begin : frame_store
    logic        frame_clock;
    logic [15:0] slot_value;
    logic [5:0]  destination_value;

    clock_gate frame_gate (
      .clk         (clk),
      .enable      (start_mask[frame]),
      .test_enable (scan_en),
      .gated_clk   (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
      slot_value        <= build_start_slot;
      destination_value <= build_start_destination;
    end

    assign frame_slot[frame]        = slot_value;
    assign frame_destination[frame] = destination_value;

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : lane_store
      logic         lane_clock;
      logic         lane_enable;
      header_lane_t lane_value;

      assign lane_enable = build_seg
                         & (build_seg_frame == 4'(frame))
                         & (build_seg_segment == 2'(segment));

      clock_gate lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        lane_value <= lane_body;
      end

      assign frame_lane[frame][segment] = lane_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Build order
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (build_start) begin
      order[order_write] <= build_start_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (build_start) begin
        order_write <= order_write + 4'd1;
      end
      if (head_pop) begin
        order_read <= order_read + 4'd1;
      end
      order_count <= order_count + 5'(build_start) - 5'(head_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head snapshot
  // ---------------------------------------------------------------------------

  // The oldest frame is looked up in two registered steps, so a pop leaves the
  // head invalid for two cycles while the next one is fetched.
  always_ff @(posedge clk) begin
    head_index <= order[order_read];
  end

  always_ff @(posedge clk) begin
    head_frame       <= head_index;
    head_slot        <= frame_slot[head_index];
    head_destination <= frame_destination[head_index];
    head_segments    <= segments[head_index];
    head_closed      <= closed[head_index];
    head_returned    <= returned[head_index];
    head_void        <= voided[head_index];
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      head_body[segment] <= frame_lane[head_index][segment];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_index_valid <= 1'b0;
      head_valid       <= 1'b0;
    end else begin
      head_index_valid <= (order_count != 5'd0) & ~head_pop;
      head_valid       <= head_index_valid & ~head_pop;
    end
  end

  // Absent lanes go out as zeros
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : head_merge
    header_lane_t merged;

    always_comb begin
      merged             = head_body[segment];
      merged.slot        = head_slot;
      merged.destination = head_destination;
    end

    assign head_lanes[segment] = (3'(segment) < head_segments) ? merged : '0;
  end

endmodule
