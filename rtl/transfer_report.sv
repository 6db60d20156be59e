// =============================================================================
// transfer_report.sv : frame outcomes towards the tracker
// =============================================================================

module transfer_report (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          tx_abort,
  input  logic [2:0]                    finished_count,
  input  logic [3:0]                    sent_flags,
  input  logic [2:0]                    write_pointer,
  input  logic [4*256-1:0]              stg_header,
  output logic [2:0]                    report_pointer,
  output logic                          abort_active,

  input  logic                          drop_request,
  input  txseg_pkg::header_lane_t [3:0] drop_lanes,
  output logic                          drop_grant,
  input  logic                          void_request,
  input  logic [1:0]                    void_entry,
  output logic                          void_grant,

  output logic                          trk_out_valid,
  input  logic                          trk_out_ready,
  output logic [7:0]                    trk_out_index,
  output logic [7:0]                    trk_out_segment,
  output logic                          trk_out_sent,

  output logic                          frames_sent,
  output logic                          frames_dropped,
  output logic                          frames_discarded
);

  import txseg_pkg::*;

  localparam int QUEUE_DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Staged frames
  // ---------------------------------------------------------------------------

  logic [2:0]   abort_end;
  logic [2:0]   abort_finished;
  logic [3:0]   abort_sent;
  logic [2:0]   report_limit;
  logic [1:0]   report_entry;
  logic         report_request;
  logic         report_sent;
  logic         walk_done;
  logic [2:0]   finished_ahead;
  logic [2:0]   end_ahead;
  logic         tx_decided;

  // During an abort every entry up to the old write pointer is reported, and
  // only those the transmitter had finished can carry a sent bit.
  assign report_limit   = abort_active ? abort_end : finished_count;
  assign report_entry   = report_pointer[1:0];
  assign report_request = report_pointer != report_limit;
  assign walk_done      = abort_active & (report_pointer == abort_end);

  assign finished_ahead = abort_finished - report_pointer;
  assign end_ahead      = abort_end - report_pointer;
  assign tx_decided     = (finished_ahead != 3'd0) & (finished_ahead <= end_ahead);

  always_comb begin
    if (!abort_active) begin
      report_sent = sent_flags[report_entry];
    end else begin
      report_sent = tx_decided & abort_sent[report_entry];
    end
  end

  // A second abort while the walk runs keeps the first walk's bounds.
  always_ff @(posedge clk) begin
    if (tx_abort & (~abort_active | walk_done)) begin
      abort_end      <= write_pointer;
      abort_finished <= finished_count;
      abort_sent     <= sent_flags;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision arbiter
  // ---------------------------------------------------------------------------

  logic                    queue_room;
  logic                    push_report;
  logic                    push;
  logic [1:0]              lookup_entry;
  header_lane_t [3:0]      staged_lanes;
  header_lane_t [3:0]      push_lanes;
  logic                    push_sent;

  assign push_report = report_request & queue_room;
  assign void_grant  = void_request & ~report_request & queue_room;
  assign drop_grant  = drop_request & ~report_request & ~void_request & queue_room;
  assign push        = push_report | void_grant | drop_grant;
  assign push_sent   = push_report & report_sent;

  assign lookup_entry = push_report ? report_entry : void_entry;
  assign staged_lanes = stg_header[256*lookup_entry +: 256];
  assign push_lanes   = (push_report | void_grant) ? staged_lanes : drop_lanes;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_pointer   <= '0;
      abort_active     <= 1'b0;
      frames_sent      <= 1'b0;
      frames_dropped   <= 1'b0;
      frames_discarded <= 1'b0;
    end else begin
      if (walk_done) begin
        report_pointer <= '0;
      end else if (push_report) begin
        report_pointer <= report_pointer + 3'd1;
      end
      if (tx_abort) begin
        abort_active <= 1'b1;
      end else if (walk_done) begin
        abort_active <= 1'b0;
      end
      frames_sent      <= push_report & report_sent;
      frames_discarded <= push_report & ~report_sent;
      frames_dropped   <= void_grant | drop_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision queue
  // ---------------------------------------------------------------------------

  logic       queue_sent    [QUEUE_DEPTH];
  logic [3:0] queue_pending [QUEUE_DEPTH];
  logic [7:0] queue_index   [QUEUE_DEPTH][SEGMENTS];
  logic [7:0] queue_segment [QUEUE_DEPTH][SEGMENTS];
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic [3:0] head_pending;
  logic [1:0] head_lane;
  logic [3:0] pending_next;
  logic       event_taken;
  logic       pop;

  assign queue_room = queue_count != 2'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_sent[queue_write] <= push_sent;
      for (int lane = 0; lane < SEGMENTS; lane++) begin
        queue_index[queue_write][lane]   <= push_lanes[lane].index;
        queue_segment[queue_write][lane] <= push_lanes[lane].segment;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // One event per present segment
  // ---------------------------------------------------------------------------

  assign head_pending = queue_pending[queue_read];

  always_comb begin
    head_lane = 2'd0;
    for (int lane = SEGMENTS - 1; lane >= 0; lane--) begin
      if (head_pending[lane]) begin
        head_lane = 2'(lane);
      end
    end
  end

  assign trk_out_valid   = queue_count != 2'd0;
  assign trk_out_index   = queue_index[queue_read][head_lane];
  assign trk_out_segment = queue_segment[queue_read][head_lane];
  assign trk_out_sent    = queue_sent[queue_read];

  assign event_taken  = trk_out_valid & trk_out_ready;
  assign pending_next = head_pending & ~(4'd1 << head_lane);
  assign pop          = event_taken & (pending_next == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_pending[entry] <= '0;
      end
    end else begin
      if (push) begin
        queue_write <= ~queue_write;
        for (int lane = 0; lane < SEGMENTS; lane++) begin
          queue_pending[queue_write][lane] <= push_lanes[lane].bytes != 9'd0;
        end
      end
      if (event_taken) begin
        queue_pending[queue_read] <= pending_next;
      end
      if (pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

endmodule
