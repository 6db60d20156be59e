// =============================================================================
// txseg.sv : JAMBU-TXSEG transmit segmenter top level
// =============================================================================

module txseg
  import txseg_pkg::*;
#(
  parameter int DESTINATIONS = 40
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // Host read request and response
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_data,
  input  logic         rdrsp_valid,
  input  logic [511:0] rdrsp_data,
  input  logic [5:0]   rdrsp_tag,
  input  logic         rdrsp_last,

  // Acknowledgments and completions
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [31:0]  ack_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Lanes
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         slot_sync,
  output logic [63:0]  tx_data0,
  output logic [63:0]  tx_data1,
  output logic [63:0]  tx_data2,
  output logic [63:0]  tx_data3,
  output logic [3:0]   tx_valid,
  output logic [3:0]   tx_fclk,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Each domain holds its own reset back until its peers have seen the raw
  // pin, so no pointer of the domain moves before the peer flags are up.
  logic core_reset;
  logic tx_reset;
  logic hclk_reset;
  logic core_reset_n_at_tx;
  logic core_reset_n_at_hclk;
  logic tx_reset_n_at_core;
  logic hclk_reset_n_at_core;
  logic hclk_released;
  logic core_in_reset_tx;
  logic core_in_reset_hclk;
  logic tx_in_reset_core;
  logic hclk_in_reset_core;

  reset_sync #(
    .STAGES   (2),
    .PIPELINE (8)
  ) core_reset_sync (
    .clk         (clk_core),
    .reset_n_raw (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_reset)
  );

  reset_sync #(
    .STAGES   (2),
    .PIPELINE (2)
  ) tx_reset_sync (
    .clk         (tx_clk),
    .reset_n_raw (tx_rst_n),
    .test_mode   (test_mode),
    .reset       (tx_reset)
  );

  reset_sync #(
    .STAGES   (2),
    .PIPELINE (1)
  ) hclk_reset_sync (
    .clk         (hclk),
    .reset_n_raw (hresetn),
    .test_mode   (test_mode),
    .reset       (hclk_reset)
  );

  // Peer flags
  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) core_flag_tx (
    .clk      (tx_clk),
    .data_in  (rst_core_n),
    .data_out (core_reset_n_at_tx)
  );

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) core_flag_hclk (
    .clk      (hclk),
    .data_in  (rst_core_n),
    .data_out (core_reset_n_at_hclk)
  );

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) tx_flag_core (
    .clk      (clk_core),
    .data_in  (tx_rst_n),
    .data_out (tx_reset_n_at_core)
  );

  // hresetn level in its own domain, ahead of the domain reset
  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) hclk_release_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (hclk_released)
  );

  cdc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) hclk_flag_core (
    .clk      (clk_core),
    .data_in  (hresetn),
    .data_out (hclk_reset_n_at_core)
  );

  assign core_in_reset_tx   = ~core_reset_n_at_tx;
  assign core_in_reset_hclk = ~core_reset_n_at_hclk;
  assign tx_in_reset_core   = ~tx_reset_n_at_core;
  assign hclk_in_reset_core = ~hclk_reset_n_at_core;

  // ===========================================================================
  // Scheduler
  // ===========================================================================

  logic         frame_free_valid;
  logic [3:0]   frame_free_index;
  logic         build_start_valid;
  logic [3:0]   build_start_frame;
  logic [15:0]  build_start_slot;
  logic [5:0]   build_start_destination;
  logic         build_seg_valid;
  logic [3:0]   build_seg_frame;
  logic [1:0]   build_seg_segment;
  logic [15:0]  build_seg_id;
  logic [7:0]   build_seg_index;
  logic [7:0]   build_seg_number;
  logic [8:0]   build_seg_bytes;
  logic         build_seg_last;
  logic         build_done_valid;
  logic [3:0]   build_done_frame;
  logic [2:0]   build_done_segments;
  logic [15:0]  slots_started;
  logic         tx_in_reset;

  logic         trk_free_valid;
  logic [7:0]   trk_free_index;
  logic [8:0]   trk_free_count;
  logic         trk_init_valid;
  logic [7:0]   trk_init_index;
  logic [15:0]  trk_init_id;
  logic [5:0]   trk_init_destination;
  logic [15:0]  trk_init_length_m1;
  logic         trk_init_abort_now;
  logic         trk_cut_valid;
  logic         trk_cut_ready;
  logic [7:0]   trk_cut_index;
  logic [7:0]   trk_cut_number;
  logic         trk_cut_last;
  logic         trk_cut_continues;
  logic         trk_stop_valid;
  logic [7:0]   trk_stop_index;
  logic         trk_abort_valid;
  logic         trk_abort_ready;
  logic [7:0]   trk_abort_index;
  logic [15:0]  trk_abort_id;
  logic         trk_out_valid;
  logic         trk_out_ready;
  logic [7:0]   trk_out_index;
  logic [7:0]   trk_out_segment;
  logic         trk_out_sent;

  logic         frames_sent;
  logic         frames_dropped;
  logic         frames_discarded;
  logic         messages_completed;
  logic         messages_aborted;

  logic         csr_req_valid;
  logic [11:0]  csr_req_addr;
  logic         csr_req_write;
  logic [2:0]   csr_req_size;
  logic [31:0]  csr_req_wdata;
  logic         csr_rsp_valid;
  logic [31:0]  csr_rsp_rdata;
  logic         csr_rsp_error;

  // The clk_core handshake ports are closed while the rst_core_n pin is low.
  // At power-up the domain reset passes its synchronizer and pipeline only
  // some cycles after the first clk_core edge, and until then the core runs
  // from its power-up state. Each valid and ready that the block drives on
  // these ports is gated with the pin, and so is the matching one that it
  // takes, so that the core and its peer agree that nothing passed.
  logic desc_valid_open;
  logic desc_ready_core;
  logic rdreq_valid_core;
  logic rdreq_ready_open;
  logic ack_valid_open;
  logic ack_ready_core;
  logic cpl_valid_core;
  logic cpl_ready_open;

  assign desc_valid_open  = desc_valid & rst_core_n;
  assign desc_ready       = desc_ready_core & rst_core_n;
  assign rdreq_valid      = rdreq_valid_core & rst_core_n;
  assign rdreq_ready_open = rdreq_ready & rst_core_n;
  assign ack_valid_open   = ack_valid & rst_core_n;
  assign ack_ready        = ack_ready_core & rst_core_n;
  assign cpl_valid        = cpl_valid_core & rst_core_n;
  assign cpl_ready_open   = cpl_ready & rst_core_n;

  scheduler #(
    .DESTINATIONS (DESTINATIONS)
  ) scheduler (
    .clk                     (clk_core),
    .rst                     (core_reset),
    .scan_en                 (scan_en),
    .desc_valid              (desc_valid_open),
    .desc_ready              (desc_ready_core),
    .desc_data               (desc_data),
    .rdreq_valid             (rdreq_valid_core),
    .rdreq_ready             (rdreq_ready_open),
    .rdreq_data              (rdreq_data),
    .frame_free_valid        (frame_free_valid),
    .frame_free_index        (frame_free_index),
    .build_start_valid       (build_start_valid),
    .build_start_frame       (build_start_frame),
    .build_start_slot        (build_start_slot),
    .build_start_destination (build_start_destination),
    .build_seg_valid         (build_seg_valid),
    .build_seg_frame         (build_seg_frame),
    .build_seg_segment       (build_seg_segment),
    .build_seg_id            (build_seg_id),
    .build_seg_index         (build_seg_index),
    .build_seg_number        (build_seg_number),
    .build_seg_bytes         (build_seg_bytes),
    .build_seg_last          (build_seg_last),
    .build_done_valid        (build_done_valid),
    .build_done_frame        (build_done_frame),
    .build_done_segments     (build_done_segments),
    .slots_started           (slots_started),
    .tx_in_reset             (tx_in_reset),
    .trk_free_valid          (trk_free_valid),
    .trk_free_index          (trk_free_index),
    .trk_free_count          (trk_free_count),
    .trk_init_valid          (trk_init_valid),
    .trk_init_index          (trk_init_index),
    .trk_init_id             (trk_init_id),
    .trk_init_destination    (trk_init_destination),
    .trk_init_length_m1      (trk_init_length_m1),
    .trk_init_abort_now      (trk_init_abort_now),
    .trk_cut_valid           (trk_cut_valid),
    .trk_cut_ready           (trk_cut_ready),
    .trk_cut_index           (trk_cut_index),
    .trk_cut_number          (trk_cut_number),
    .trk_cut_last            (trk_cut_last),
    .trk_cut_continues       (trk_cut_continues),
    .trk_stop_valid          (trk_stop_valid),
    .trk_stop_index          (trk_stop_index),
    .trk_abort_valid         (trk_abort_valid),
    .trk_abort_ready         (trk_abort_ready),
    .trk_abort_index         (trk_abort_index),
    .trk_abort_id            (trk_abort_id),
    .frame_sent              (frames_sent),
    .frame_dropped           (frames_dropped),
    .frame_discarded         (frames_discarded),
    .message_completed       (messages_completed),
    .message_aborted         (messages_aborted),
    .csr_req_valid           (csr_req_valid),
    .csr_req_addr            (csr_req_addr),
    .csr_req_write           (csr_req_write),
    .csr_req_size            (csr_req_size),
    .csr_req_wdata           (csr_req_wdata),
    .csr_rsp_valid           (csr_rsp_valid),
    .csr_rsp_rdata           (csr_rsp_rdata),
    .csr_rsp_error           (csr_rsp_error)
  );

  // ===========================================================================
  // Datapath
  // ===========================================================================

  // Slot and destination are filled in by the frame pool
  header_lane_t build_seg_lane;

  always_comb begin
    build_seg_lane         = '0;
    build_seg_lane.id      = build_seg_id;
    build_seg_lane.index   = build_seg_index;
    build_seg_lane.segment = build_seg_number;
    build_seg_lane.bytes   = build_seg_bytes;
    build_seg_lane.last    = build_seg_last;
  end

  logic             stg_write_enable;
  logic [6:0]       stg_write_address;
  logic [63:0]      stg_write_data [LANES];
  logic [4*256-1:0] stg_header;
  logic [4*128-1:0] stg_crc;
  logic [2:0]       stg_wptr_gray;
  logic [2:0]       tx_finished_gray;
  logic [15:0]      tx_slot_gray;
  logic [3:0]       tx_sent;

  datapath datapath (
    .clk                     (clk_core),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .tx_peer_reset           (tx_in_reset_core),
    .rdrsp_valid             (rdrsp_valid),
    .rdrsp_data              (rdrsp_data),
    .rdrsp_tag               (rdrsp_tag),
    .rdrsp_last              (rdrsp_last),
    .frame_free_valid        (frame_free_valid),
    .frame_free_index        (frame_free_index),
    .build_start             (build_start_valid),
    .build_start_frame       (build_start_frame),
    .build_start_slot        (build_start_slot),
    .build_start_destination (build_start_destination),
    .build_seg               (build_seg_valid),
    .build_seg_frame         (build_seg_frame),
    .build_seg_segment       (build_seg_segment),
    .build_seg_lane          (build_seg_lane),
    .build_done              (build_done_valid),
    .build_done_frame        (build_done_frame),
    .build_done_segments     (build_done_segments),
    .slots_started           (slots_started),
    .tx_in_reset             (tx_in_reset),
    .trk_out_valid           (trk_out_valid),
    .trk_out_ready           (trk_out_ready),
    .trk_out_index           (trk_out_index),
    .trk_out_segment         (trk_out_segment),
    .trk_out_sent            (trk_out_sent),
    .stg_write_enable        (stg_write_enable),
    .stg_write_address       (stg_write_address),
    .stg_write_data0         (stg_write_data[0]),
    .stg_write_data1         (stg_write_data[1]),
    .stg_write_data2         (stg_write_data[2]),
    .stg_write_data3         (stg_write_data[3]),
    .stg_header              (stg_header),
    .stg_crc                 (stg_crc),
    .stg_wptr_gray           (stg_wptr_gray),
    .tx_finished_gray        (tx_finished_gray),
    .tx_slot_gray            (tx_slot_gray),
    .tx_sent                 (tx_sent),
    .frames_sent             (frames_sent),
    .frames_dropped          (frames_dropped),
    .frames_discarded        (frames_discarded)
  );

  // ===========================================================================
  // Tracker
  // ===========================================================================

  logic        tracker_ram_enable;
  logic        tracker_ram_write;
  logic [7:0]  tracker_ram_address;
  logic [63:0] tracker_ram_write_data;
  logic [63:0] tracker_ram_read_data;

  tracker tracker (
    .clk                      (clk_core),
    .reset                    (core_reset),
    .trk_free_valid           (trk_free_valid),
    .trk_free_index           (trk_free_index),
    .trk_init_valid           (trk_init_valid),
    .trk_init_index           (trk_init_index),
    .trk_init_id              (trk_init_id),
    .trk_init_destination     (trk_init_destination),
    .trk_init_length_m1       (trk_init_length_m1),
    .trk_init_abort_now       (trk_init_abort_now),
    .trk_cut_valid            (trk_cut_valid),
    .trk_cut_ready            (trk_cut_ready),
    .trk_cut_index            (trk_cut_index),
    .trk_cut_segment          (trk_cut_number),
    .trk_cut_last             (trk_cut_last),
    .trk_cut_continues        (trk_cut_continues),
    .trk_stop_valid           (trk_stop_valid),
    .trk_stop_index           (trk_stop_index),
    .trk_out_valid            (trk_out_valid),
    .trk_out_ready            (trk_out_ready),
    .trk_out_index            (trk_out_index),
    .trk_out_segment          (trk_out_segment),
    .trk_out_sent             (trk_out_sent),
    .trk_abort_valid          (trk_abort_valid),
    .trk_abort_ready          (trk_abort_ready),
    .trk_abort_index          (trk_abort_index),
    .trk_abort_id             (trk_abort_id),
    .ack_valid                (ack_valid_open),
    .ack_ready                (ack_ready_core),
    .ack_data                 (ack_data),
    .cpl_valid                (cpl_valid_core),
    .cpl_ready                (cpl_ready_open),
    .cpl_data                 (cpl_data),
    .messages_completed_pulse (messages_completed),
    .messages_aborted_pulse   (messages_aborted),
    .free_entries             (trk_free_count),
    .ram_enable               (tracker_ram_enable),
    .ram_write                (tracker_ram_write),
    .ram_address              (tracker_ram_address),
    .ram_write_data           (tracker_ram_write_data),
    .ram_read_data            (tracker_ram_read_data)
  );

  sram_tracker tracker_sram (
    .clk        (clk_core),
    .enable     (tracker_ram_enable),
    .write      (tracker_ram_write),
    .address    (tracker_ram_address),
    .write_data (tracker_ram_write_data),
    .read_data  (tracker_ram_read_data)
  );

  // ===========================================================================
  // Lane staging and transmitter
  // ===========================================================================

  logic        stg_read_enable;
  logic [6:0]  stg_read_address;
  logic [63:0] stg_read_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging
    sram_staging staging_sram (
      .write_clk     (clk_core),
      .write_enable  (stg_write_enable),
      .write_address (stg_write_address),
      .write_data    (stg_write_data[lane]),
      .read_clk      (tx_clk),
      .read_enable   (stg_read_enable),
      .read_address  (stg_read_address),
      .read_data     (stg_read_data[lane])
    );
  end

  tx_transmitter transmitter (
    .clk              (tx_clk),
    .reset            (tx_reset),
    .core_in_reset    (core_in_reset_tx),
    .scan_en          (scan_en),
    .slot_sync        (slot_sync),
    .stg_wptr_gray    (stg_wptr_gray),
    .stg_header       (stg_header),
    .stg_crc          (stg_crc),
    .stg_read_enable  (stg_read_enable),
    .stg_read_address (stg_read_address),
    .stg_read_data0   (stg_read_data[0]),
    .stg_read_data1   (stg_read_data[1]),
    .stg_read_data2   (stg_read_data[2]),
    .stg_read_data3   (stg_read_data[3]),
    .tx_finished_gray (tx_finished_gray),
    .tx_slot_gray     (tx_slot_gray),
    .tx_sent          (tx_sent),
    .tx_data0         (tx_data0),
    .tx_data1         (tx_data1),
    .tx_data2         (tx_data2),
    .tx_data3         (tx_data3),
    .tx_valid         (tx_valid),
    .tx_fclk          (tx_fclk)
  );

  // ===========================================================================
  // Host register interface
  // ===========================================================================

  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  ahb_slave ahb_slave (
    .clk            (hclk),
    .reset          (hclk_reset),
    .released       (hclk_released),
    .core_in_reset  (core_in_reset_hclk),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  ahb_core_port ahb_core_port (
    .clk            (clk_core),
    .reset          (core_reset),
    .hclk_in_reset  (hclk_in_reset_core),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .csr_req_valid  (csr_req_valid),
    .csr_req_addr   (csr_req_addr),
    .csr_req_write  (csr_req_write),
    .csr_req_size   (csr_req_size),
    .csr_req_wdata  (csr_req_wdata),
    .csr_rsp_valid  (csr_rsp_valid),
    .csr_rsp_rdata  (csr_rsp_rdata),
    .csr_rsp_error  (csr_rsp_error)
  );

endmodule
