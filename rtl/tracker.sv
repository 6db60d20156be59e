// =============================================================================
// tracker.sv : Outstanding message tracker and completion source
// =============================================================================

module tracker
  import txseg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Free pool head
  output logic        trk_free_valid,
  output logic [7:0]  trk_free_index,

  // Intake
  input  logic        trk_init_valid,
  input  logic [7:0]  trk_init_index,
  input  logic [15:0] trk_init_id,
  input  logic [5:0]  trk_init_destination,
  input  logic [15:0] trk_init_length_m1,
  input  logic        trk_init_abort_now,

  // Cursors
  input  logic        trk_cut_valid,
  output logic        trk_cut_ready,
  input  logic [7:0]  trk_cut_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  trk_cut_segment,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        trk_cut_last,
  input  logic        trk_cut_continues,
  output logic        trk_stop_valid,
  output logic [7:0]  trk_stop_index,

  // Frame outcomes
  input  logic        trk_out_valid,
  output logic        trk_out_ready,
  input  logic [7:0]  trk_out_index,
  input  logic [7:0]  trk_out_segment,
  input  logic        trk_out_sent,

  // ABORT register
  input  logic        trk_abort_valid,
  output logic        trk_abort_ready,
  input  logic [7:0]  trk_abort_index,
  input  logic [15:0] trk_abort_id,

  // Acknowledgment port
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [31:0] ack_data,

  // Completion port
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,

  // Status and counters
  output logic        messages_completed_pulse,
  output logic        messages_aborted_pulse,
  output logic [8:0]  free_entries,

  // Tracker SRAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  // ---------------------------------------------------------------------------
  // Entry format
  // ---------------------------------------------------------------------------

  // A free entry keeps the index of the next free entry in the low bits of id.
  typedef struct packed {
    logic [4:0]  zero;
    logic        look;
    logic [7:0]  outstanding;
    logic [7:0]  highest_sent;
    logic        sent_any;
    logic        aborted;
    logic        all_cut;
    logic [15:0] length_m1;
    logic [5:0]  destination;
    logic [15:0] id;
    logic        valid;
  } entry_t;

  typedef enum logic [2:0] {
    OP_INIT,
    OP_CUT,
    OP_OUT,
    OP_ABORT,
    OP_ACK,
    OP_CHECK
  } operation_t;

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH + 1);

  // Completion fields kept in the queue
  typedef struct packed {
    logic [7:0]  index;
    logic        status;
    logic [15:0] length_m1;
    logic [5:0]  destination;
    logic [15:0] id;
  } result_t;

  // ---------------------------------------------------------------------------
  // Request holding registers
  // ---------------------------------------------------------------------------

  logic        init_held;
  logic [7:0]  init_index;
  logic [15:0] init_id;
  logic [5:0]  init_destination;
  logic [15:0] init_length_m1;
  logic        init_abort_now;
  logic        init_loads_head;

  logic        cut_held;
  logic        cut_accept;
  logic        cut_taken;
  logic [7:0]  cut_index;
  logic [2:0]  cut_count;
  logic        cut_last;
  logic        init_blocks_cut;

  logic        out_held;
  logic [7:0]  out_index;
  logic [7:0]  out_segment;
  logic        out_sent;

  logic        abort_held;
  logic [7:0]  abort_index;
  logic [15:0] abort_id;

  logic        ack_held;
  ack_t        ack_request;

  logic grant_link;
  logic grant_check;
  logic grant_init;
  logic grant_cut;
  logic grant_out;
  logic grant_abort;
  logic grant_ack;

  // The cuts of one message in one frame gather in the holding register,
  // so a build never waits for the port within a message.
  assign trk_cut_ready   = ~cut_held | trk_cut_continues;
  assign cut_accept      = trk_cut_valid & trk_cut_ready;
  assign trk_out_ready   = ~out_held;
  assign trk_abort_ready = ~abort_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_held  <= 1'b0;
      cut_held   <= 1'b0;
      out_held   <= 1'b0;
      abort_held <= 1'b0;
      ack_held   <= 1'b0;
      ack_ready  <= 1'b0;
    end else begin
      init_held  <= trk_init_valid | (init_held & ~grant_init);
      cut_held   <= cut_accept | (cut_held & ~cut_taken);
      out_held   <= (trk_out_valid & ~out_held) | (out_held & ~grant_out);
      abort_held <= (trk_abort_valid & ~abort_held) | (abort_held & ~grant_abort);
      ack_held   <= (ack_valid & ack_ready) | (ack_held & ~grant_ack);
      ack_ready  <= ~((ack_valid & ack_ready) | (ack_held & ~grant_ack));
    end
  end

  // Payloads
  always_ff @(posedge clk) begin
    if (trk_init_valid) begin
      init_index       <= trk_init_index;
      init_id          <= trk_init_id;
      init_destination <= trk_init_destination;
      init_length_m1   <= trk_init_length_m1;
      init_abort_now   <= trk_init_abort_now;
    end
    if (cut_accept)
      cut_index <= trk_cut_index;

    // Count and last flag are reset because their next state reads their
    // own value, which a four-state netlist simulation cannot resolve.
    if (reset) begin
      cut_count <= 3'd0;
      cut_last  <= 1'b0;
    end else if (cut_accept) begin
      if (cut_held & ~cut_taken) begin
        cut_count <= cut_count + 3'd1;
        cut_last  <= cut_last | trk_cut_last;
      end else begin
        cut_count <= 3'd1;
        cut_last  <= trk_cut_last;
      end
    end
    init_blocks_cut <= (trk_init_valid ? trk_init_index : init_index) == (cut_accept ? trk_cut_index : cut_index);
    if (trk_out_valid & ~out_held) begin
      out_index   <= trk_out_index;
      out_segment <= trk_out_segment;
      out_sent    <= trk_out_sent;
    end
    if (trk_abort_valid & ~abort_held) begin
      abort_index <= trk_abort_index;
      abort_id    <= trk_abort_id;
    end
    if (ack_valid & ack_ready) begin
      ack_request <= ack_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Free pool
  // ---------------------------------------------------------------------------

  // Entries never used since reset come first, then the list in the SRAM,
  // and freed entries join the list through a short spill queue.
  logic [8:0]  fresh_next;
  logic        fresh_available;
  logic [7:0]  list_head;
  logic [7:0]  list_tail;
  logic [8:0]  list_count;
  logic        head_known;
  logic        pop;
  logic        pop_list;
  logic        adopt;
  logic        load_head;
  logic [7:0]  loaded_head;
  logic        push;
  logic [7:0]  pushed_index;
  logic [7:0]  spill_head;
  logic [2:0]  spill_count;
  logic        spill_pop;

  assign fresh_available = ~fresh_next[8];
  assign pop             = trk_init_valid;
  assign pop_list        = trk_init_valid & ~fresh_available;
  assign adopt           = (spill_count != 3'd0) & (list_count == 9'd0);
  assign spill_pop       = adopt | grant_link;

  assign trk_free_valid = ~init_held & (fresh_available | ((list_count != 9'd0) & head_known));
  assign trk_free_index = fresh_available ? fresh_next[7:0] : list_head;

  tracker_fifo #(
    .WIDTH (8),
    .DEPTH (QUEUE_DEPTH)
  ) spill (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data (pushed_index),
    .pop       (spill_pop),
    .head      (spill_head),
    .count     (spill_count)
  );

  // An aborted message that is still being cut, or whose finish found no
  // room in the completion queue, finishes only through a second look. Its
  // request is a bit in its own tracker entry, so any number of messages can
  // wait for room without holding up the ops behind them. While any bit is
  // set and the queue has room, a walk reads the used entries in index order
  // in the port's spare cycles. Cuts rank above the walk, and the cursor
  // offers no cut of a message once trk_stop names it, so every cut made
  // before the stop is counted before the walk can reach the entry.
  logic [8:0] look_count;
  logic [7:0] look_index;
  logic       look_set;
  logic       look_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_count <= '0;
      look_index <= '0;
    end else begin
      case ({look_set, look_clear})
        2'b10:   look_count <= look_count + 9'd1;
        2'b01:   look_count <= look_count - 9'd1;
        default: look_count <= look_count;
      endcase
      if (grant_check) begin
        look_index <= ({1'b0, look_index} + 9'd1 == fresh_next) ? 8'd0 : look_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_next   <= '0;
      list_count   <= '0;
      head_known   <= 1'b1;
      free_entries <= 9'd256;
    end else begin
      if (pop & fresh_available) begin
        fresh_next <= fresh_next + 9'd1;
      end

      // List length
      case ({pop_list, adopt | grant_link})
        2'b10:   list_count <= list_count - 9'd1;
        2'b01:   list_count <= list_count + 9'd1;
        default: list_count <= list_count;
      endcase

      // Head pointer, read from the popped entry unless a link supplies it
      if (pop_list & grant_link & (list_count == 9'd1)) begin
        list_head  <= spill_head;
        head_known <= 1'b1;
      end else if (pop_list & (list_count != 9'd1)) begin
        head_known <= 1'b0;
      end else if (load_head) begin
        list_head  <= loaded_head;
        head_known <= 1'b1;
      end else if (adopt) begin
        list_head <= spill_head;
      end

      if (adopt | grant_link) begin
        list_tail <= spill_head;
      end

      case ({pop, push})
        2'b10:   free_entries <= free_entries - 9'd1;
        2'b01:   free_entries <= free_entries + 9'd1;
        default: free_entries <= free_entries;
      endcase
    end
  end

  // Only a pop that leaves the head unknown waits for the entry's next index
  always_ff @(posedge clk) begin
    if (trk_init_valid) begin
      init_loads_head <= pop_list & (list_count != 9'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue: one SRAM access a cycle
  // ---------------------------------------------------------------------------

  logic        u_valid;
  operation_t  u_operation;
  logic [7:0]  u_index;
  logic        u_initialised;
  logic        u_loads_head;
  logic [15:0] u_id;
  logic [5:0]  u_destination;
  logic [15:0] u_length_m1;
  logic [7:0]  u_segment;
  logic        u_flag;
  logic [2:0]  u_cuts;
  logic        u_cut_last;
  logic        u_room;

  logic        w_valid;
  logic        w_write;
  logic [7:0]  w_index;
  entry_t      w_entry;

  logic [QUEUE_BITS-1:0] queue_count;
  logic                  port_free;
  logic                  room;
  logic                  issue;
  operation_t            issue_operation;
  logic [7:0]            issue_index;

  // A write-back owns the port, and every op that can finish a message
  // needs space reserved in both queues for it and the ops ahead of it. An
  // initialization that cannot finish and every frame outcome go ahead without
  // that space, so a stalled completion port holds up neither intake nor
  // frames. A message that an outcome would finish without that space is
  // flagged for a second look instead.
  //
  // Outcomes take turns with cuts, links and initializations, in that order,
  // so that both a sent segment and a frame's reads go out within a fixed
  // time however busy the other requests are. While the held cut belongs to
  // the message whose initialization is held, the initialization takes the
  // cut's place and writes its count, so no cut reaches an entry before its
  // initialization. An acknowledgment also waits until no outcome is held or
  // queued, so that it never overtakes the sent outcome of a frame that is
  // reported behind dropped ones.
  logic out_last;
  logic out_go;
  logic cut_go;
  logic init_go;
  logic init_first;
  logic link_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else if (grant_out) begin
      out_last <= 1'b1;
    end else if (grant_cut | grant_init | grant_link) begin
      out_last <= 1'b0;
    end
  end

  assign init_go    = init_held & (room | ~init_abort_now);
  assign cut_go     = cut_held & ~(init_held & init_blocks_cut);
  assign init_first = init_go & cut_held & init_blocks_cut;
  assign link_go    = (spill_count != 3'd0) & (list_count != 9'd0);
  assign out_go     = out_held & ~(out_last & (cut_go | init_go | link_go));
  assign cut_taken  = grant_cut | (grant_init & init_first);

  assign port_free    = ~(w_valid & w_write);
  assign room         = ({1'b0, queue_count} + {2'b0, u_valid} + {2'b0, w_valid} < (QUEUE_BITS + 1)'(QUEUE_DEPTH))
                      & ({1'b0, spill_count} + {2'b0, u_valid} + {2'b0, w_valid} < 4'(QUEUE_DEPTH));

  always_comb begin
    grant_link  = 1'b0;
    grant_check = 1'b0;
    grant_init  = 1'b0;
    grant_cut   = 1'b0;
    grant_out   = 1'b0;
    grant_abort = 1'b0;
    grant_ack   = 1'b0;
    if (port_free) begin
      if (out_go) begin
        grant_out = 1'b1;
      end else if (cut_go) begin
        grant_cut = 1'b1;
      end else if (init_first) begin
        grant_init = 1'b1;
      end else if (link_go) begin
        grant_link = 1'b1;
      end else if (init_go) begin
        grant_init = 1'b1;
      end else if (abort_held & room) begin
        grant_abort = 1'b1;
      end else if (ack_held & room & ~out_held & ~trk_out_valid) begin
        grant_ack = 1'b1;
      end else if ((look_count != 9'd0) & room) begin
        grant_check = 1'b1;
      end
    end
  end

  assign issue = grant_init | grant_cut | grant_check | grant_out | grant_abort | grant_ack;

  always_comb begin
    issue_operation = OP_ACK;
    issue_index     = ack_request.index;
    if (grant_init) begin
      issue_operation = OP_INIT;
      issue_index     = init_index;
    end else if (grant_cut) begin
      issue_operation = OP_CUT;
      issue_index     = cut_index;
    end else if (grant_check) begin
      issue_operation = OP_CHECK;
      issue_index     = look_index;
    end else if (grant_out) begin
      issue_operation = OP_OUT;
      issue_index     = out_index;
    end else if (grant_abort) begin
      issue_operation = OP_ABORT;
      issue_index     = abort_index;
    end
  end

  // Link writes the next pointer into the list tail
  entry_t link_entry;

  always_comb begin
    link_entry         = '0;
    link_entry.id[7:0] = spill_head;
  end

  assign ram_enable     = issue | grant_link | (w_valid & w_write);
  assign ram_write      = grant_link | (w_valid & w_write);
  assign ram_address    = (w_valid & w_write) ? w_index : (grant_link ? list_tail : issue_index);
  assign ram_write_data = (w_valid & w_write) ? w_entry : link_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      u_operation   <= issue_operation;
      u_index       <= issue_index;
      u_initialised <= {1'b0, issue_index} < fresh_next;
      u_loads_head   <= init_loads_head;
      u_id          <= init_id;
      u_destination <= init_destination;
      u_length_m1   <= init_length_m1;
      u_segment     <= ack_request.segment;
      u_flag        <= init_abort_now;
      u_room        <= room;
      u_cuts        <= cut_taken ? cut_count : 3'd0;
      u_cut_last    <= cut_taken & cut_last;
      if (grant_out) begin
        u_segment <= out_segment;
        u_flag    <= out_sent;
      end
      if (grant_abort) begin
        u_id <= abort_id;
      end
      if (grant_ack) begin
        u_id <= ack_request.id;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Update
  // ---------------------------------------------------------------------------

  entry_t current;
  entry_t updated;
  logic   live;
  logic   write_back;
  logic   finish;
  logic   finish_status;
  logic   stop;
  logic   look_now;
  logic   last_segment;
  logic   acknowledged;

  // The write-back of the op one cycle ahead has not reached the SRAM yet
  assign current = (w_valid & w_write & (w_index == u_index)) ? w_entry : entry_t'(ram_read_data);

  assign live         = current.valid & u_initialised;
  // The look bit of a free entry is left over from before rst_core_n or from
  // power-up and was never counted, so an initialization does not uncount it.
  assign look_now     = current.look & u_initialised & (u_operation != OP_INIT);
  assign last_segment = u_segment == current.length_m1[15:8];
  assign acknowledged = current.sent_any & (u_segment <= current.highest_sent);

  always_comb begin
    updated       = current;
    write_back    = 1'b0;
    finish        = 1'b0;
    finish_status = STATUS_OK;
    stop          = 1'b0;

    case (u_operation)
      OP_INIT: begin
        updated             = '0;
        updated.valid       = 1'b1;
        updated.id          = u_id;
        updated.destination = u_destination;
        updated.length_m1   = u_length_m1;
        updated.outstanding = {5'd0, u_cuts};
        updated.all_cut     = u_cut_last;
        write_back          = 1'b1;
        if (u_flag) begin
          updated.valid = 1'b0;
          finish        = 1'b1;
          finish_status = STATUS_ABORTED;
        end
      end

      OP_CUT: begin
        if (live) begin
          updated.outstanding = current.outstanding + {5'd0, u_cuts};
          updated.all_cut     = current.all_cut | u_cut_last;
          write_back          = 1'b1;
        end
      end

      OP_OUT: begin
        if (live) begin
          write_back = 1'b1;
          if (current.outstanding != 8'd0) begin
            updated.outstanding = current.outstanding - 8'd1;
          end
          if (u_flag) begin
            updated.sent_any = 1'b1;
            if (~current.sent_any | (u_segment > current.highest_sent)) begin
              updated.highest_sent = u_segment;
            end
          end else if (~current.aborted) begin
            updated.aborted = 1'b1;
            stop            = ~current.all_cut;
          end
          if (updated.aborted & (updated.outstanding == 8'd0)) begin
            if (current.all_cut & u_room) begin
              updated.valid = 1'b0;
              finish        = 1'b1;
              finish_status = STATUS_ABORTED;
            end else begin
              updated.look = 1'b1;
            end
          end
        end
      end

      OP_CHECK: begin
        if (live & current.look) begin
          updated.look = 1'b0;
          write_back   = 1'b1;
          if (current.aborted & (current.outstanding == 8'd0)) begin
            updated.valid = 1'b0;
            finish        = 1'b1;
            finish_status = STATUS_ABORTED;
          end
        end
      end

      OP_ABORT: begin
        if (live & (current.id == u_id) & current.all_cut & ~current.aborted) begin
          updated.aborted = 1'b1;
          write_back      = 1'b1;
          if (current.outstanding == 8'd0) begin
            updated.valid = 1'b0;
            finish        = 1'b1;
            finish_status = STATUS_ABORTED;
          end
        end
      end

      OP_ACK: begin
        if (live & (current.id == u_id) & ~current.aborted & current.all_cut & acknowledged & last_segment) begin
          updated.valid = 1'b0;
          write_back    = 1'b1;
          finish        = 1'b1;
        end
      end

      default: begin
      end
    endcase

    if (~updated.valid) begin
      updated.look = 1'b0;
    end
  end

  assign look_set   = u_valid & write_back & updated.look & ~look_now;
  assign look_clear = u_valid & write_back & ~updated.look & look_now;

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------

  logic    w_finish;
  logic    w_loads_head;
  logic    w_stop;
  result_t w_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
    end else begin
      w_valid <= u_valid;
      w_write <= u_valid & write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      w_index              <= u_index;
      w_entry              <= updated;
      w_finish             <= finish;
      w_stop               <= stop;
      w_loads_head          <= (u_operation == OP_INIT) & u_loads_head;
      w_result.index       <= u_index;
      w_result.status      <= finish_status;
      w_result.length_m1   <= updated.length_m1;
      w_result.destination <= updated.destination;
      w_result.id          <= updated.id;
    end
  end

  // The popped entry still holds the next free index
  always_ff @(posedge clk) begin
    if (u_valid) begin
      loaded_head <= current.id[7:0];
    end
  end

  assign load_head    = w_valid & w_loads_head;
  assign push         = w_valid & w_finish;
  assign pushed_index = w_index;

  assign trk_stop_valid = w_valid & w_stop;
  assign trk_stop_index = w_index;

  // ---------------------------------------------------------------------------
  // Completion port
  // ---------------------------------------------------------------------------

  result_t queue_head;
  logic    queue_pop;
  result_t port_result;

  tracker_fifo #(
    .WIDTH ($bits(result_t)),
    .DEPTH (QUEUE_DEPTH)
  ) completions (
    .clk       (clk),
    .reset     (reset),
    .push      (push),
    .push_data (w_result),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign queue_pop = (queue_count != '0) & (~cpl_valid | cpl_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
    end else if (~cpl_valid | cpl_ready) begin
      cpl_valid <= queue_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      port_result <= queue_head;
    end
  end

  always_comb begin
    cpl_data                = '0;
    cpl_data[15:0]          = port_result.id;
    cpl_data[21:16]         = port_result.destination;
    cpl_data[39:24]         = port_result.length_m1;
    cpl_data[40]            = port_result.status;
    cpl_data[55:48]         = port_result.index;
  end

  // Counter pulses on the port handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      messages_completed_pulse <= 1'b0;
      messages_aborted_pulse   <= 1'b0;
    end else begin
      messages_completed_pulse <= cpl_valid & cpl_ready & (port_result.status == STATUS_OK);
      messages_aborted_pulse   <= cpl_valid & cpl_ready & (port_result.status == STATUS_ABORTED);
    end
  end

endmodule
