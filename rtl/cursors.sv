// =============================================================================
// cursors.sv : per-destination cursors and the segment cut loop
// =============================================================================

module cursors
  import txseg_pkg::*;
#(
  parameter int DESTINATIONS = 40
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Cut command from the timeline
  input  logic                    cut_start,
  input  logic [5:0]              cut_destination,
  input  logic [3:0]              cut_frame,
  output logic                    cut_done,

  // Ring queues
  input  logic [DESTINATIONS-1:0] backlogged,
  output logic                    load_reserved,
  output logic                    load_valid,
  output logic [5:0]              load_destination,
  input  logic [127:0]            load_data,
  output logic [DESTINATIONS-1:0] release_entry,

  // Tracker
  output logic                    trk_cut_valid,
  input  logic                    trk_cut_ready,
  output logic [7:0]              trk_cut_index,
  output logic [7:0]              trk_cut_number,
  output logic                    trk_cut_last,
  output logic                    trk_cut_continues,
  input  logic                    trk_stop_valid,
  input  logic [7:0]              trk_stop_index,

  // Issue queue
  input  logic                    issue_space,
  output logic                    issue_push,
  output logic                    issue_close,
  output logic [3:0]              issue_frame,
  output logic [1:0]              issue_position,
  output logic [2:0]              issue_segments,
  output logic [49:0]             issue_address,
  output logic [1:0]              issue_beats_m1,
  output logic [15:0]             issue_id,
  output logic [7:0]              issue_index,
  output logic [7:0]              issue_number,
  output logic [8:0]              issue_bytes,
  output logic                    issue_last
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    ADVANCE,
    LOAD_ISSUE,
    LOAD_PORT,
    LOAD_DATA,
    CLOSE
  } state_t;

  state_t                  state;
  logic [5:0]              destination;
  logic [DESTINATIONS-1:0] destination_select;
  logic                    destination_backlogged;
  logic [3:0]              frame;
  logic [2:0]              cut_count;

  // Stop event, one cycle late
  logic                    stop_valid;
  logic [7:0]              stop_index;

  // Entries
  logic [DESTINATIONS-1:0] entry_write;
  logic [DESTINATIONS-1:0] entry_valid;
  logic [DESTINATIONS-1:0] entry_stop_match;
  logic [49:0]             entry_address      [DESTINATIONS];
  logic [15:0]             entry_remaining_m1 [DESTINATIONS];
  logic [7:0]              entry_number       [DESTINATIONS];
  logic [7:0]              entry_index        [DESTINATIONS];
  logic [15:0]             entry_id           [DESTINATIONS];

  // Selected entry
  logic                    read_valid;
  logic [49:0]             read_address;
  logic [15:0]             read_remaining_m1;
  logic [7:0]              read_number;
  logic [7:0]              read_index;
  logic [15:0]             read_id;

  // Working cursor
  logic                    working_valid;
  logic                    continuing;
  logic [49:0]             working_address;
  logic [15:0]             working_remaining_m1;
  logic [7:0]              working_number;
  logic [7:0]              working_index;
  logic [15:0]             working_id;

  // Advance
  descriptor_t             loaded;
  logic                    last;
  logic [7:0]              bytes_m1;
  logic                    stop_now;
  logic                    stop_before;
  logic                    cut_live;
  logic                    cut_accept;
  logic                    close_push;
  logic [15:0]             next_remaining_m1;
  logic [7:0]              next_number;

  // ---------------------------------------------------------------------------
  // Entry array
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_valid <= 1'b0;
    end else begin
      stop_valid <= trk_stop_valid;
    end
  end

  always_ff @(posedge clk) begin
    stop_index <= trk_stop_index;
  end

  for (genvar entry = 0; entry < DESTINATIONS; entry++) begin : g_entry
    assign entry_write[entry] = cut_accept & destination_select[entry];

    cursor_entry cursor (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .write_enable       (entry_write[entry]),
      .write_valid        (!last),
      .write_address      (working_address),
      .write_remaining_m1 (next_remaining_m1),
      .write_number       (next_number),
      .write_index        (working_index),
      .write_id           (working_id),
      .stop_valid         (stop_valid),
      .stop_index         (stop_index),
      .stop_match         (entry_stop_match[entry]),
      .valid              (entry_valid[entry]),
      .address            (entry_address[entry]),
      .remaining_m1       (entry_remaining_m1[entry]),
      .number             (entry_number[entry]),
      .index              (entry_index[entry]),
      .id                 (entry_id[entry])
    );

    assign release_entry[entry] = (cut_accept & last & destination_select[entry])
                                | entry_stop_match[entry];
  end

  // ---------------------------------------------------------------------------
  // Entry select
  // ---------------------------------------------------------------------------

  // A stop that matches in the read cycle clears the entry at the same edge,
  // so the copy taken here is masked by it.
  always_comb begin
    read_valid             = 1'b0;
    read_address           = '0;
    read_remaining_m1      = '0;
    read_number            = '0;
    read_index             = '0;
    read_id                = '0;
    destination_backlogged = 1'b0;
    for (int entry = 0; entry < DESTINATIONS; entry++) begin
      read_valid             = read_valid             | (destination_select[entry] & entry_valid[entry] & !entry_stop_match[entry]);
      read_address           = read_address           | ({50{destination_select[entry]}} & entry_address[entry]);
      read_remaining_m1      = read_remaining_m1      | ({16{destination_select[entry]}} & entry_remaining_m1[entry]);
      read_number            = read_number            | ({8{destination_select[entry]}} & entry_number[entry]);
      read_index             = read_index             | ({8{destination_select[entry]}} & entry_index[entry]);
      read_id                = read_id                | ({16{destination_select[entry]}} & entry_id[entry]);
      destination_backlogged = destination_backlogged | (destination_select[entry] & backlogged[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Advance
  // ---------------------------------------------------------------------------

  assign last              = working_remaining_m1[15:8] == 8'd0;
  assign bytes_m1          = last ? working_remaining_m1[7:0] : 8'hFF;
  assign next_remaining_m1 = {working_remaining_m1[15:8] - 8'd1, working_remaining_m1[7:0]};
  assign next_number       = working_number + 8'd1;

  // A stop seen now or one cycle ago may name the working copy while the
  // entry itself is being cleared. The copy is then dropped uncut, so no
  // segment of a stopped message is offered from the cycle of trk_stop_valid on.
  assign stop_now    = trk_stop_valid & (trk_stop_index == working_index);
  assign stop_before = stop_valid & (stop_index == working_index);
  assign cut_live    = working_valid & !stop_now & !stop_before;

  assign trk_cut_valid  = (state == ADVANCE) & cut_live & issue_space;
  assign trk_cut_index  = working_index;
  assign trk_cut_number = working_number;
  assign trk_cut_last   = last;
  assign trk_cut_continues = continuing;
  assign cut_accept     = trk_cut_valid & trk_cut_ready;

  // ---------------------------------------------------------------------------
  // Issue queue entry
  // ---------------------------------------------------------------------------

  assign close_push     = (state == CLOSE) & issue_space;
  assign issue_push     = cut_accept | close_push;
  assign issue_close    = state == CLOSE;
  assign issue_frame    = frame;
  assign issue_position = cut_count[1:0];
  assign issue_segments = cut_count;
  assign issue_address  = working_address;
  assign issue_beats_m1 = bytes_m1[7:6];
  assign issue_id       = working_id;
  assign issue_index    = working_index;
  assign issue_number   = working_number;
  assign issue_bytes    = {1'b0, bytes_m1} + 9'd1;
  assign issue_last     = last;

  // ---------------------------------------------------------------------------
  // Descriptor load
  // ---------------------------------------------------------------------------

  assign load_reserved    = state == LOAD_ISSUE;
  assign load_valid       = load_reserved & destination_backlogged;
  assign load_destination = destination;
  assign loaded           = load_data;

  // ---------------------------------------------------------------------------
  // Cut loop
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == IDLE && cut_start) begin
      destination <= cut_destination;
      frame       <= cut_frame;
      cut_count   <= 3'd0;
      for (int entry = 0; entry < DESTINATIONS; entry++) begin
        destination_select[entry] <= cut_destination == 6'(entry);
      end
    end else if (cut_accept) begin
      cut_count <= cut_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      working_address      <= read_address;
      working_remaining_m1 <= read_remaining_m1;
      working_number       <= read_number;
      working_index        <= read_index;
      working_id           <= read_id;
    end else if (state == LOAD_DATA) begin
      working_address      <= loaded.address[55:6];
      working_remaining_m1 <= loaded.length_m1;
      working_number       <= 8'd0;
      working_index        <= load_data[127:120];
      working_id           <= loaded.id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      working_valid <= 1'b0;
      continuing    <= 1'b0;
      cut_done      <= 1'b0;
    end else begin
      cut_done <= close_push;

      // Next cut of the same message in this frame
      if (state == IDLE || state == LOAD_DATA || (state == ADVANCE && !cut_live)) begin
        continuing <= 1'b0;
      end else if (cut_accept) begin
        continuing <= !last;
      end

      case (state)
        IDLE: begin
          if (cut_start) begin
            state <= READ;
          end
        end
        READ: begin
          working_valid <= read_valid;
          state         <= ADVANCE;
        end
        ADVANCE: begin
          if (!working_valid) begin
            state <= LOAD_ISSUE;
          end else if (!cut_live) begin
            working_valid <= 1'b0;
            state         <= READ;
          end else if (cut_accept) begin
            if (cut_count == 3'd3) begin
              state <= CLOSE;
            end else if (last) begin
              state <= LOAD_ISSUE;
            end else begin
              state <= READ;
            end
          end
        end
        LOAD_ISSUE: begin
          if (destination_backlogged) begin
            state <= LOAD_PORT;
          end else begin
            state <= CLOSE;
          end
        end
        LOAD_PORT: begin
          state <= LOAD_DATA;
        end
        LOAD_DATA: begin
          working_valid <= 1'b1;
          state         <= ADVANCE;
        end
        CLOSE: begin
          if (issue_space) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
