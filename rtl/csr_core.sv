// =============================================================================
// csr_core.sv : register file, counters and calendar port
// =============================================================================

module csr_core
  import txseg_pkg::*;
#(
  parameter int DESTINATIONS = 40
)
(
  input  logic        clk,
  input  logic        rst,

  // Requests from the host interface
  input  logic        csr_req_valid,
  input  logic [11:0] csr_req_addr,
  input  logic        csr_req_write,
  input  logic [2:0]  csr_req_size,
  input  logic [31:0] csr_req_wdata,
  output logic        csr_rsp_valid,
  output logic [31:0] csr_rsp_rdata,
  output logic        csr_rsp_error,

  // Calendar SRAM
  output logic        calendar_enable,
  output logic        calendar_write,
  output logic [7:0]  calendar_address,
  output logic [31:0] calendar_write_data,
  input  logic [31:0] calendar_read_data,

  // Timeline reads
  input  logic        timeline_read,
  input  logic [7:0]  timeline_address,
  output logic        timeline_grant,

  // Control and status
  output logic        control_enable,
  input  logic        tx_in_reset,
  input  logic [8:0]  trk_free_count,

  // Abort request
  output logic        trk_abort_valid,
  input  logic        trk_abort_ready,
  output logic [7:0]  trk_abort_index,
  output logic [15:0] trk_abort_id,

  // Counter events
  input  logic        frame_sent,
  input  logic        frame_dropped,
  input  logic        frame_discarded,
  input  logic        message_completed,
  input  logic        message_aborted
);

  typedef enum logic [2:0] {
    IDLE,
    DISPATCH,
    CAL_READ,
    CAL_PORT,
    CAL_CAPTURE,
    CAL_WRITE,
    ABORT
  } state_t;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  state_t      state;
  logic [11:0] request_address;
  logic        request_write;
  logic [2:0]  request_size;
  logic [31:0] request_data;

  // Decode
  logic        is_calendar;
  logic        is_register;
  logic        aligned;
  logic        calendar_ok;
  logic        register_ok;
  logic [2:0]  register_select;
  logic [3:0]  lanes;
  logic [31:0] lane_mask;
  logic [31:0] register_data;

  // Calendar port
  logic        busy;
  logic [31:0] calendar_word;
  logic [31:0] merged;

  // Status and counters
  logic        tx_in_reset_q;
  logic [4:0]  events;
  logic [31:0] frames_sent;
  logic [31:0] frames_dropped;
  logic [31:0] frames_discarded;
  logic [31:0] messages_aborted;
  logic [31:0] messages_completed;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  assign is_calendar     = request_address[11:10] == 2'b00;
  assign is_register     = request_address[11:5] == ADDR_CONTROL[11:5];
  assign register_select = request_address[4:2];

  assign aligned = (request_size == SIZE_BYTE)
                 | ((request_size == SIZE_HALF) & !request_address[0])
                 | ((request_size == SIZE_WORD) & (request_address[1:0] == 2'b00));

  assign calendar_ok = is_calendar & aligned;
  assign register_ok = is_register & (request_size == SIZE_WORD) & (request_address[1:0] == 2'b00);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [1:0] LANE = 2'(lane);

    assign lanes[lane] = (request_size == SIZE_WORD)
                       | ((request_size == SIZE_HALF) & (request_address[1] == LANE[1]))
                       | ((request_size == SIZE_BYTE) & (request_address[1:0] == LANE));
    assign lane_mask[8 * lane +: 8] = {8{lanes[lane]}};
  end

  always_comb begin
    case (register_select)
      ADDR_CONTROL[4:2]:            register_data = {31'd0, control_enable};
      ADDR_STATUS[4:2]:             register_data = {7'd0, trk_free_count, 1'b0, 7'(DESTINATIONS), 7'd0, tx_in_reset_q};
      ADDR_FRAMES_SENT[4:2]:        register_data = frames_sent;
      ADDR_FRAMES_DROPPED[4:2]:     register_data = frames_dropped;
      ADDR_FRAMES_DISCARDED[4:2]:   register_data = frames_discarded;
      ADDR_MESSAGES_ABORTED[4:2]:   register_data = messages_aborted;
      ADDR_MESSAGES_COMPLETED[4:2]: register_data = messages_completed;
      default:                      register_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Calendar port
  // ---------------------------------------------------------------------------

  // The port stays with the host from its read to its write, so a part-word
  // write is never split by a timeline read. The timeline loses at most four
  // cycles to it.
  assign busy           = (state == CAL_READ) | (state == CAL_PORT) | (state == CAL_CAPTURE) | (state == CAL_WRITE);
  assign timeline_grant = !busy;
  assign merged         = (calendar_word & ~lane_mask) | (request_data & lane_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      calendar_enable <= 1'b0;
      calendar_write  <= 1'b0;
    end else begin
      calendar_enable <= (state == CAL_READ) | (state == CAL_WRITE) | (timeline_read & !busy);
      calendar_write  <= state == CAL_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    calendar_write_data <= merged;
    if (busy) begin
      calendar_address <= request_address[9:2];
    end else begin
      calendar_address <= timeline_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Request sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == IDLE && csr_req_valid) begin
      request_address <= csr_req_addr;
      request_write   <= csr_req_write;
      request_size    <= csr_req_size;
      request_data    <= csr_req_wdata;
    end
    if (state == CAL_CAPTURE) begin
      calendar_word <= calendar_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      control_enable <= 1'b0;
      csr_rsp_valid  <= 1'b0;
      csr_rsp_error  <= 1'b0;
    end else begin
      csr_rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (csr_req_valid) begin
            state <= DISPATCH;
          end
        end
        DISPATCH: begin
          if (calendar_ok) begin
            if (request_write && request_size == SIZE_WORD) begin
              state <= CAL_WRITE;
            end else begin
              state <= CAL_READ;
            end
          end else if (register_ok && request_write && register_select == ADDR_ABORT[4:2]) begin
            state <= ABORT;
          end else begin
            if (register_ok && request_write && register_select == ADDR_CONTROL[4:2]) begin
              control_enable <= request_data[0];
            end
            csr_rsp_valid <= 1'b1;
            csr_rsp_rdata <= request_write ? 32'd0 : register_data;
            csr_rsp_error <= !register_ok;
            state         <= IDLE;
          end
        end
        CAL_READ: begin
          state <= CAL_PORT;
        end
        CAL_PORT: begin
          state <= CAL_CAPTURE;
        end
        CAL_CAPTURE: begin
          if (request_write) begin
            state <= CAL_WRITE;
          end else begin
            csr_rsp_valid <= 1'b1;
            csr_rsp_rdata <= calendar_read_data;
            csr_rsp_error <= 1'b0;
            state         <= IDLE;
          end
        end
        CAL_WRITE: begin
          csr_rsp_valid <= 1'b1;
          csr_rsp_rdata <= 32'd0;
          csr_rsp_error <= 1'b0;
          state         <= IDLE;
        end
        ABORT: begin
          if (trk_abort_ready) begin
            csr_rsp_valid <= 1'b1;
            csr_rsp_rdata <= 32'd0;
            csr_rsp_error <= 1'b0;
            state         <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Abort request
  // ---------------------------------------------------------------------------

  assign trk_abort_valid = state == ABORT;
  assign trk_abort_index = request_data[7:0];
  assign trk_abort_id    = request_data[31:16];

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_in_reset_q      <= 1'b1;
      events             <= 5'd0;
      frames_sent        <= 32'd0;
      frames_dropped     <= 32'd0;
      frames_discarded   <= 32'd0;
      messages_aborted   <= 32'd0;
      messages_completed <= 32'd0;
    end else begin
      tx_in_reset_q      <= tx_in_reset;
      events             <= {message_completed, message_aborted, frame_discarded, frame_dropped, frame_sent};
      frames_sent        <= frames_sent + 32'(events[0]);
      frames_dropped     <= frames_dropped + 32'(events[1]);
      frames_discarded   <= frames_discarded + 32'(events[2]);
      messages_aborted   <= messages_aborted + 32'(events[3]);
      messages_completed <= messages_completed + 32'(events[4]);
    end
  end

endmodule
