// =============================================================================
// datapath.sv : payload buffer, frame pool and staging transfer
// =============================================================================

module datapath (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    tx_peer_reset,

  // Host read response
  input  logic                    rdrsp_valid,
  input  logic [511:0]            rdrsp_data,
  input  logic [5:0]              rdrsp_tag,
  input  logic                    rdrsp_last,

  // Frame pool and timeline
  output logic                    frame_free_valid,
  output logic [3:0]              frame_free_index,
  input  logic                    build_start,
  input  logic [3:0]              build_start_frame,
  input  logic [15:0]             build_start_slot,
  input  logic [5:0]              build_start_destination,
  input  logic                    build_seg,
  input  logic [3:0]              build_seg_frame,
  input  logic [1:0]              build_seg_segment,
  input  txseg_pkg::header_lane_t build_seg_lane,
  input  logic                    build_done,
  input  logic [3:0]              build_done_frame,
  input  logic [2:0]              build_done_segments,
  output logic [15:0]             slots_started,
  output logic                    tx_in_reset,

  // Tracker
  output logic                    trk_out_valid,
  input  logic                    trk_out_ready,
  output logic [7:0]              trk_out_index,
  output logic [7:0]              trk_out_segment,
  output logic                    trk_out_sent,

  // Staging write port
  output logic                    stg_write_enable,
  output logic [6:0]              stg_write_address,
  output logic [63:0]             stg_write_data0,
  output logic [63:0]             stg_write_data1,
  output logic [63:0]             stg_write_data2,
  output logic [63:0]             stg_write_data3,

  // Staging metadata and crossing
  output logic [4*256-1:0]        stg_header,
  output logic [4*128-1:0]        stg_crc,
  output logic [2:0]              stg_wptr_gray,
  input  logic [2:0]              tx_finished_gray,
  input  logic [15:0]             tx_slot_gray,
  input  logic [3:0]              tx_sent,

  // Counter events
  output logic                    frames_sent,
  output logic                    frames_dropped,
  output logic                    frames_discarded
);

  import txseg_pkg::*;

  logic               fill_busy;
  logic               read_enable;
  logic [7:0]         read_address;
  logic               returned_valid;
  logic [3:0]         returned_frame;
  logic [1:0]         returned_segment;

  logic               payload_enable;
  logic               payload_write;
  logic [7:0]         payload_address;
  logic [255:0]       payload_a_data;
  logic [255:0]       payload_b_data;
  logic [255:0]       payload_a_read;
  logic [255:0]       payload_b_read;

  logic               head_valid;
  logic [3:0]         head_frame;
  logic [15:0]        head_slot;
  header_lane_t [3:0] head_lanes;
  logic [2:0]         head_segments;
  logic               head_closed;
  logic [3:0]         head_returned;
  logic               head_void;
  header_lane_t [3:0] drop_lanes;
  logic               head_pop;
  logic               head_moved;
  logic               move_release;
  logic [3:0]         move_release_frame;

  logic [2:0]         finished_count;
  logic [3:0]         sent_flags;
  logic               tx_abort;
  logic [2:0]         write_pointer;
  logic [2:0]         report_pointer;
  logic               abort_active;

  logic               drop_request;
  logic               drop_grant;
  logic               void_request;
  logic [1:0]         void_entry;
  logic               void_grant;

  logic               header_write;
  logic [1:0]         header_entry;
  logic [255:0]       header_data;
  logic               crc_write;
  logic [1:0]         crc_entry;
  logic [1:0]         crc_lane;
  logic [31:0]        crc_data;
  logic               publish;
  logic [255:0]       stg_write_data;

  // ---------------------------------------------------------------------------
  // Fill and payload SRAMs
  // ---------------------------------------------------------------------------

  fill response_fill (
    .clk              (clk),
    .reset            (reset),
    .rdrsp_valid      (rdrsp_valid),
    .rdrsp_data       (rdrsp_data),
    .rdrsp_tag        (rdrsp_tag),
    .rdrsp_last       (rdrsp_last),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .fill_busy        (fill_busy),
    .returned_valid   (returned_valid),
    .returned_frame   (returned_frame),
    .returned_segment (returned_segment),
    .payload_enable   (payload_enable),
    .payload_write    (payload_write),
    .payload_address  (payload_address),
    .payload_a_data   (payload_a_data),
    .payload_b_data   (payload_b_data)
  );

  sram_payload payload_a (
    .clk        (clk),
    .enable     (payload_enable),
    .write      (payload_write),
    .address    (payload_address),
    .write_data (payload_a_data),
    .read_data  (payload_a_read)
  );

  sram_payload payload_b (
    .clk        (clk),
    .enable     (payload_enable),
    .write      (payload_write),
    .address    (payload_address),
    .write_data (payload_b_data),
    .read_data  (payload_b_read)
  );

  // ---------------------------------------------------------------------------
  // Frame pool
  // ---------------------------------------------------------------------------

  frames frame_pool (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .tx_peer_reset           (tx_peer_reset),
    .frame_free_valid        (frame_free_valid),
    .frame_free_index        (frame_free_index),
    .build_start             (build_start),
    .build_start_frame       (build_start_frame),
    .build_start_slot        (build_start_slot),
    .build_start_destination (build_start_destination),
    .build_seg               (build_seg),
    .build_seg_frame         (build_seg_frame),
    .build_seg_segment       (build_seg_segment),
    .build_seg_lane          (build_seg_lane),
    .build_done              (build_done),
    .build_done_frame        (build_done_frame),
    .build_done_segments     (build_done_segments),
    .returned_valid          (returned_valid),
    .returned_frame          (returned_frame),
    .returned_segment        (returned_segment),
    .head_pop                (head_pop),
    .head_moved              (head_moved),
    .move_release            (move_release),
    .move_release_frame      (move_release_frame),
    .head_valid              (head_valid),
    .head_frame              (head_frame),
    .head_slot               (head_slot),
    .head_lanes              (head_lanes),
    .head_segments           (head_segments),
    .head_closed             (head_closed),
    .head_returned           (head_returned),
    .head_void               (head_void),
    .drop_valid              (drop_request),
    .drop_lanes              (drop_lanes),
    .drop_taken              (drop_grant)
  );

  // ---------------------------------------------------------------------------
  // Transmitter counts
  // ---------------------------------------------------------------------------

  stage_sync_core stage_sync (
    .clk              (clk),
    .reset            (reset),
    .tx_peer_reset    (tx_peer_reset),
    .tx_finished_gray (tx_finished_gray),
    .tx_slot_gray     (tx_slot_gray),
    .tx_sent          (tx_sent),
    .slots_started    (slots_started),
    .tx_in_reset      (tx_in_reset),
    .finished_count   (finished_count),
    .sent_flags       (sent_flags),
    .tx_abort         (tx_abort)
  );

  // ---------------------------------------------------------------------------
  // Transfer
  // ---------------------------------------------------------------------------

  transfer frame_transfer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .tx_peer_reset      (tx_peer_reset),
    .head_valid         (head_valid),
    .head_frame         (head_frame),
    .head_slot          (head_slot),
    .head_lanes         (head_lanes),
    .head_segments      (head_segments),
    .head_closed        (head_closed),
    .head_returned      (head_returned),
    .head_void          (head_void),
    .head_pop           (head_pop),
    .head_moved         (head_moved),
    .move_release       (move_release),
    .move_release_frame (move_release_frame),
    .slots_started      (slots_started),
    .write_pointer      (write_pointer),
    .report_pointer     (report_pointer),
    .abort_active       (abort_active),
    .void_request       (void_request),
    .void_entry         (void_entry),
    .void_grant         (void_grant),
    .fill_busy          (fill_busy),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .payload_a_read     (payload_a_read),
    .payload_b_read     (payload_b_read),
    .header_write       (header_write),
    .header_entry       (header_entry),
    .header_data        (header_data),
    .crc_write          (crc_write),
    .crc_entry          (crc_entry),
    .crc_lane           (crc_lane),
    .crc_data           (crc_data),
    .publish            (publish),
    .stg_write_enable   (stg_write_enable),
    .stg_write_address  (stg_write_address),
    .stg_write_data     (stg_write_data)
  );

  assign stg_write_data0 = stg_write_data[63:0];
  assign stg_write_data1 = stg_write_data[127:64];
  assign stg_write_data2 = stg_write_data[191:128];
  assign stg_write_data3 = stg_write_data[255:192];

  transfer_staging staging_metadata (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .header_write  (header_write),
    .header_entry  (header_entry),
    .header_data   (header_data),
    .crc_write     (crc_write),
    .crc_entry     (crc_entry),
    .crc_lane      (crc_lane),
    .crc_data      (crc_data),
    .publish       (publish),
    .tx_abort      (tx_abort),
    .write_pointer (write_pointer),
    .stg_wptr_gray (stg_wptr_gray),
    .stg_header    (stg_header),
    .stg_crc       (stg_crc)
  );

  transfer_report frame_report (
    .clk              (clk),
    .reset            (reset),
    .tx_abort         (tx_abort),
    .finished_count   (finished_count),
    .sent_flags       (sent_flags),
    .write_pointer    (write_pointer),
    .stg_header       (stg_header),
    .report_pointer   (report_pointer),
    .abort_active     (abort_active),
    .drop_request     (drop_request),
    .drop_lanes       (drop_lanes),
    .drop_grant       (drop_grant),
    .void_request     (void_request),
    .void_entry       (void_entry),
    .void_grant       (void_grant),
    .trk_out_valid    (trk_out_valid),
    .trk_out_ready    (trk_out_ready),
    .trk_out_index    (trk_out_index),
    .trk_out_segment  (trk_out_segment),
    .trk_out_sent     (trk_out_sent),
    .frames_sent      (frames_sent),
    .frames_dropped   (frames_dropped),
    .frames_discarded (frames_discarded)
  );

endmodule
