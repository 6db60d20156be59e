// =============================================================================
// issue.sv : host read requests and frame build reports
// =============================================================================

module issue
  import txseg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Cut segments and frame closes
  output logic         space,
  input  logic         push,
  input  logic         push_close,
  input  logic [3:0]   push_frame,
  input  logic [1:0]   push_position,
  input  logic [2:0]   push_segments,
  input  logic [49:0]  push_address,
  input  logic [1:0]   push_beats_m1,
  input  logic [15:0]  push_id,
  input  logic [7:0]   push_index,
  input  logic [7:0]   push_number,
  input  logic [8:0]   push_bytes,
  input  logic         push_last,

  // Host read request
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_data,

  // Frame build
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
  output logic [2:0]   build_done_segments
);

  typedef struct packed {
    logic        close;
    logic [3:0]  frame;
    logic [1:0]  position;
    logic [2:0]  segments;
    logic [49:0] address;
    logic [1:0]  beats_m1;
    logic [15:0] id;
    logic [7:0]  index;
    logic [7:0]  number;
    logic [8:0]  bytes;
    logic        last;
  } queue_entry_t;

  typedef struct packed {
    logic [3:0]  frame;
    logic [1:0]  segment;
    logic [15:0] id;
    logic [7:0]  index;
    logic [7:0]  number;
    logic [8:0]  bytes;
    logic        last;
  } segment_header_t;

  localparam int DEPTH = 2;

  queue_entry_t    queue [DEPTH];
  queue_entry_t    incoming;
  queue_entry_t    head;
  logic            write_pointer;
  logic            read_pointer;
  logic [1:0]      count;
  logic            head_segment;
  logic            head_close;
  logic            port_free;
  logic            load_request;
  logic            load_close;
  logic            pop;
  read_request_t   request;
  segment_header_t request_header;
  segment_header_t head_header;
  read_request_t   skid_data;
  segment_header_t skid_header;
  logic            skid_valid;
  logic [8:0]      middle_sum;
  logic [39:0]     upper;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  // The cut loop sees only the registered count, so no port input reaches it.
  assign space = count != 2'(DEPTH);

  // Segment address, message address plus 256 times the segment number. The
  // address is kept in 64-byte units, so the number adds at bit 2 and its
  // carry selects an increment of the upper 40 bits.
  assign middle_sum = {1'b0, push_address[9:2]} + {1'b0, push_number};
  assign upper      = middle_sum[8] ? push_address[49:10] + 40'd1 : push_address[49:10];

  assign incoming.close    = push_close;
  assign incoming.frame    = push_frame;
  assign incoming.position = push_position;
  assign incoming.segments = push_segments;
  assign incoming.address  = {upper, middle_sum[7:0], push_address[1:0]};
  assign incoming.beats_m1 = push_beats_m1;
  assign incoming.id       = push_id;
  assign incoming.index    = push_index;
  assign incoming.number   = push_number;
  assign incoming.bytes    = push_bytes;
  assign incoming.last     = push_last;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count + 2'(push) - 2'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head of queue
  // ---------------------------------------------------------------------------

  // A close leaves only once the request and skid registers are empty, so
  // build_done always follows the build_seg of the frame's last segment. The
  // queue pops on the registered skid state alone, so rdreq_ready reaches only
  // port_free and the enables of the request port register.
  assign head         = queue[read_pointer];
  assign head_segment = (count != 2'd0) & !head.close;
  assign head_close   = (count != 2'd0) & head.close;
  assign port_free    = !rdreq_valid | rdreq_ready;
  assign load_request = head_segment & !skid_valid;
  assign load_close   = head_close & !rdreq_valid & !skid_valid;
  assign pop          = load_request | load_close;

  assign request.tag.frame   = head.frame;
  assign request.tag.segment = head.position;
  assign request.beats_m1    = head.beats_m1;
  assign request.address     = {head.address, 6'd0};

  assign head_header.frame   = head.frame;
  assign head_header.segment = head.position;
  assign head_header.id      = head.id;
  assign head_header.index   = head.index;
  assign head_header.number  = head.number;
  assign head_header.bytes   = head.bytes;
  assign head_header.last    = head.last;

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  // Every request leaving the queue is copied here. It is held only when the
  // port register was not free in that cycle, and moves on once it is.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !port_free & (skid_valid | load_request);
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      skid_data   <= request;
      skid_header <= head_header;
    end
  end

  // ---------------------------------------------------------------------------
  // Request port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rdreq_valid <= 1'b0;
    end else begin
      rdreq_valid <= (rdreq_valid & !rdreq_ready) | skid_valid | load_request;
    end
  end

  // A free port register takes the skid register if it holds a request, else
  // the queue's head; what it takes with no request behind it is never valid.
  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        rdreq_data     <= skid_data;
        request_header <= skid_header;
      end else begin
        rdreq_data     <= request;
        request_header <= head_header;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Build reports
  // ---------------------------------------------------------------------------

  // build_seg follows the request's acceptance by one cycle. Its fields copy
  // the held header every cycle to keep rdreq_ready off their enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      build_seg_valid  <= 1'b0;
      build_done_valid <= 1'b0;
    end else begin
      build_seg_valid  <= rdreq_valid & rdreq_ready;
      build_done_valid <= load_close;
    end
  end

  always_ff @(posedge clk) begin
    build_seg_frame   <= request_header.frame;
    build_seg_segment <= request_header.segment;
    build_seg_id      <= request_header.id;
    build_seg_index   <= request_header.index;
    build_seg_number  <= request_header.number;
    build_seg_bytes   <= request_header.bytes;
    build_seg_last    <= request_header.last;
  end

  always_ff @(posedge clk) begin
    if (load_close) begin
      build_done_frame    <= head.frame;
      build_done_segments <= head.segments;
    end
  end

endmodule
