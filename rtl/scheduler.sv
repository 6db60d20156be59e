// =============================================================================
// scheduler.sv : intake, timeline, cursors, read issue and registers
// =============================================================================

module scheduler
  import txseg_pkg::*;
#(
  parameter int DESTINATIONS = 40
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Host read request port
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_data,

  // Frame pool
  input  logic         frame_free_valid,
  input  logic [3:0]   frame_free_index,
  output logic         build_start_valid,
  output logic [3:0]   build_start_frame,
  output logic [15:0]  build_start_slot,
  output logic [5:0]   build_start_destination,
  output logic         build_seg_valid,
  output logic [3:0]   build_seg_frame,
  output logic [1:0]   build_seg_segment,
  output logic [15:0]  build_seg_id,
  output logic [7:0]   build_seg_index,
  output logic [7:0]   build_seg_number,
  output logic [8:0]   build_seg_bytes,
  output logic         build_seg_last,
  output logic         build_done_valid,
  output logic [3:0]   build_done_frame,
  output logic [2:0]   build_done_segments,
  input  logic [15:0]  slots_started,
  input  logic         tx_in_reset,

  // Tracker
  input  logic         trk_free_valid,
  input  logic [7:0]   trk_free_index,
  input  logic [8:0]   trk_free_count,
  output logic         trk_init_valid,
  output logic [7:0]   trk_init_index,
  output logic [15:0]  trk_init_id,
  output logic [5:0]   trk_init_destination,
  output logic [15:0]  trk_init_length_m1,
  output logic         trk_init_abort_now,
  output logic         trk_cut_valid,
  input  logic         trk_cut_ready,
  output logic [7:0]   trk_cut_index,
  output logic [7:0]   trk_cut_number,
  output logic         trk_cut_last,
  output logic         trk_cut_continues,
  input  logic         trk_stop_valid,
  input  logic [7:0]   trk_stop_index,
  output logic         trk_abort_valid,
  input  logic         trk_abort_ready,
  output logic [7:0]   trk_abort_index,
  output logic [15:0]  trk_abort_id,

  // Counter events
  input  logic         frame_sent,
  input  logic         frame_dropped,
  input  logic         frame_discarded,
  input  logic         message_completed,
  input  logic         message_aborted,

  // Register requests
  input  logic         csr_req_valid,
  input  logic [11:0]  csr_req_addr,
  input  logic         csr_req_write,
  input  logic [2:0]   csr_req_size,
  input  logic [31:0]  csr_req_wdata,
  output logic         csr_rsp_valid,
  output logic [31:0]  csr_rsp_rdata,
  output logic         csr_rsp_error
);

  // Intake to rings
  logic [5:0]              queue_destination;
  logic                    queue_room;
  logic                    queue_write_valid;
  logic [127:0]            queue_write_data;

  // Cursors to rings
  logic                    load_reserved;
  logic                    load_valid;
  logic [5:0]              load_destination;
  logic [DESTINATIONS-1:0] release_entry;
  logic [DESTINATIONS-1:0] backlogged;

  // Descriptor SRAM
  logic                    descriptor_enable;
  logic                    descriptor_write;
  logic [7:0]              descriptor_address;
  logic [127:0]            descriptor_write_data;
  logic [127:0]            descriptor_read_data;

  // Calendar SRAM
  logic                    calendar_enable;
  logic                    calendar_write;
  logic [7:0]              calendar_address;
  logic [31:0]             calendar_write_data;
  logic [31:0]             calendar_read_data;
  logic                    timeline_read;
  logic [7:0]              timeline_address;
  logic                    timeline_grant;
  logic                    control_enable;

  // Cut loop
  logic                    cut_done;

  // Issue queue
  logic                    issue_space;
  logic                    issue_push;
  logic                    issue_close;
  logic [3:0]              issue_frame;
  logic [1:0]              issue_position;
  logic [2:0]              issue_segments;
  logic [49:0]             issue_address;
  logic [1:0]              issue_beats_m1;
  logic [15:0]             issue_id;
  logic [7:0]              issue_index;
  logic [7:0]              issue_number;
  logic [8:0]              issue_bytes;
  logic                    issue_last;

  // ---------------------------------------------------------------------------
  // Intake and descriptor rings
  // ---------------------------------------------------------------------------

  intake #(
    .DESTINATIONS (DESTINATIONS)
  ) intake_unit (
    .clk                  (clk),
    .rst                  (rst),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_data            (desc_data),
    .trk_free_valid       (trk_free_valid),
    .trk_free_index       (trk_free_index),
    .trk_init_valid       (trk_init_valid),
    .trk_init_index       (trk_init_index),
    .trk_init_id          (trk_init_id),
    .trk_init_destination (trk_init_destination),
    .trk_init_length_m1   (trk_init_length_m1),
    .trk_init_abort_now   (trk_init_abort_now),
    .queue_destination    (queue_destination),
    .queue_room           (queue_room),
    .queue_port_reserved  (load_reserved),
    .queue_write_valid    (queue_write_valid),
    .queue_write_data     (queue_write_data)
  );

  desc_queue #(
    .DESTINATIONS (DESTINATIONS)
  ) rings (
    .clk                (clk),
    .rst                (rst),
    .intake_destination (queue_destination),
    .intake_room        (queue_room),
    .write_valid        (queue_write_valid),
    .write_data         (queue_write_data),
    .load_valid         (load_valid),
    .load_destination   (load_destination),
    .release_entry      (release_entry),
    .backlogged         (backlogged),
    .sram_enable        (descriptor_enable),
    .sram_write         (descriptor_write),
    .sram_address       (descriptor_address),
    .sram_write_data    (descriptor_write_data)
  );

  sram_descriptor descriptor_sram (
    .clk        (clk),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_read_data)
  );

  // ---------------------------------------------------------------------------
  // Timeline and cursors
  // ---------------------------------------------------------------------------

  timeline #(
    .DESTINATIONS (DESTINATIONS)
  ) timeline_unit (
    .clk                     (clk),
    .rst                     (rst),
    .control_enable          (control_enable),
    .tx_in_reset             (tx_in_reset),
    .slots_started           (slots_started),
    .calendar_read           (timeline_read),
    .calendar_address        (timeline_address),
    .calendar_grant          (timeline_grant),
    .calendar_data           (calendar_read_data),
    .backlogged              (backlogged),
    .frame_free_valid        (frame_free_valid),
    .frame_free_index        (frame_free_index),
    .build_start_valid       (build_start_valid),
    .build_start_frame       (build_start_frame),
    .build_start_slot        (build_start_slot),
    .build_start_destination (build_start_destination),
    .cut_done                (cut_done)
  );

  cursors #(
    .DESTINATIONS (DESTINATIONS)
  ) cursor_unit (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cut_start        (build_start_valid),
    .cut_destination  (build_start_destination),
    .cut_frame        (build_start_frame),
    .cut_done         (cut_done),
    .backlogged       (backlogged),
    .load_reserved    (load_reserved),
    .load_valid       (load_valid),
    .load_destination (load_destination),
    .load_data        (descriptor_read_data),
    .release_entry    (release_entry),
    .trk_cut_valid    (trk_cut_valid),
    .trk_cut_ready    (trk_cut_ready),
    .trk_cut_index    (trk_cut_index),
    .trk_cut_number   (trk_cut_number),
    .trk_cut_last     (trk_cut_last),
    .trk_cut_continues (trk_cut_continues),
    .trk_stop_valid   (trk_stop_valid),
    .trk_stop_index   (trk_stop_index),
    .issue_space      (issue_space),
    .issue_push       (issue_push),
    .issue_close      (issue_close),
    .issue_frame      (issue_frame),
    .issue_position   (issue_position),
    .issue_segments   (issue_segments),
    .issue_address    (issue_address),
    .issue_beats_m1   (issue_beats_m1),
    .issue_id         (issue_id),
    .issue_index      (issue_index),
    .issue_number     (issue_number),
    .issue_bytes      (issue_bytes),
    .issue_last       (issue_last)
  );

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  issue issue_unit (
    .clk                 (clk),
    .rst                 (rst),
    .space               (issue_space),
    .push                (issue_push),
    .push_close          (issue_close),
    .push_frame          (issue_frame),
    .push_position       (issue_position),
    .push_segments       (issue_segments),
    .push_address        (issue_address),
    .push_beats_m1       (issue_beats_m1),
    .push_id             (issue_id),
    .push_index          (issue_index),
    .push_number         (issue_number),
    .push_bytes          (issue_bytes),
    .push_last           (issue_last),
    .rdreq_valid         (rdreq_valid),
    .rdreq_ready         (rdreq_ready),
    .rdreq_data          (rdreq_data),
    .build_seg_valid     (build_seg_valid),
    .build_seg_frame     (build_seg_frame),
    .build_seg_segment   (build_seg_segment),
    .build_seg_id        (build_seg_id),
    .build_seg_index     (build_seg_index),
    .build_seg_number    (build_seg_number),
    .build_seg_bytes     (build_seg_bytes),
    .build_seg_last      (build_seg_last),
    .build_done_valid    (build_done_valid),
    .build_done_frame    (build_done_frame),
    .build_done_segments (build_done_segments)
  );

  // ---------------------------------------------------------------------------
  // Registers and calendar
  // ---------------------------------------------------------------------------

  csr_core #(
    .DESTINATIONS (DESTINATIONS)
  ) registers (
    .clk                 (clk),
    .rst                 (rst),
    .csr_req_valid       (csr_req_valid),
    .csr_req_addr        (csr_req_addr),
    .csr_req_write       (csr_req_write),
    .csr_req_size        (csr_req_size),
    .csr_req_wdata       (csr_req_wdata),
    .csr_rsp_valid       (csr_rsp_valid),
    .csr_rsp_rdata       (csr_rsp_rdata),
    .csr_rsp_error       (csr_rsp_error),
    .calendar_enable     (calendar_enable),
    .calendar_write      (calendar_write),
    .calendar_address    (calendar_address),
    .calendar_write_data (calendar_write_data),
    .calendar_read_data  (calendar_read_data),
    .timeline_read       (timeline_read),
    .timeline_address    (timeline_address),
    .timeline_grant      (timeline_grant),
    .control_enable      (control_enable),
    .tx_in_reset         (tx_in_reset),
    .trk_free_count      (trk_free_count),
    .trk_abort_valid     (trk_abort_valid),
    .trk_abort_ready     (trk_abort_ready),
    .trk_abort_index     (trk_abort_index),
    .trk_abort_id        (trk_abort_id),
    .frame_sent          (frame_sent),
    .frame_dropped       (frame_dropped),
    .frame_discarded     (frame_discarded),
    .message_completed   (message_completed),
    .message_aborted     (message_aborted)
  );

  sram_calendar calendar_sram (
    .clk        (clk),
    .enable     (calendar_enable),
    .write      (calendar_write),
    .address    (calendar_address),
    .write_data (calendar_write_data),
    .read_data  (calendar_read_data)
  );

endmodule
