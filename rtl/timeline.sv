// =============================================================================
// timeline.sv : calendar scan and frame build scheduling
// =============================================================================

module timeline
  import txseg_pkg::*;
#(
  parameter int DESTINATIONS = 40
) (
  input  logic                    clk,
  input  logic                    rst,

  // Control and slot count
  input  logic                    control_enable,
  input  logic                    tx_in_reset,
  input  logic [15:0]             slots_started,

  // Calendar reads
  output logic                    calendar_read,
  output logic [7:0]              calendar_address,
  input  logic                    calendar_grant,
  input  logic [31:0]             calendar_data,

  // Ring queues
  input  logic [DESTINATIONS-1:0] backlogged,

  // Frame pool and build start
  input  logic                    frame_free_valid,
  input  logic [3:0]              frame_free_index,
  output logic                    build_start_valid,
  output logic [3:0]              build_start_frame,
  output logic [15:0]             build_start_slot,
  output logic [5:0]              build_start_destination,

  // Cut loop
  input  logic                    cut_done
);

  typedef enum logic [2:0] {
    SCAN,
    PORT,
    DATA,
    DECIDE,
    BUILD
  } state_t;

  localparam logic [15:0] DISTANCE_MIN = 16'(LEAD_MIN - 1);
  localparam logic [15:0] DISTANCE_MAX = 16'(LEAD_MAX - 1);

  state_t          state;
  logic [15:0]     slot;
  logic [15:0]     slots_started_q;
  logic            tx_in_reset_q;
  logic            restart;
  calendar_entry_t entry;
  logic [63:0]     backlogged_all;
  logic [15:0]     distance;
  logic [15:0]     pass_slot;
  logic            behind;
  logic            ahead;
  logic            may_build;
  logic            buildable;
  logic            build_now;

  // ---------------------------------------------------------------------------
  // Build window
  // ---------------------------------------------------------------------------

  // Both inputs are registered in the same stage, so a slot count that drops
  // to 0 as tx_in_reset falls is never seen against a stale reset flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_in_reset_q <= 1'b1;
    end else begin
      tx_in_reset_q <= tx_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    slots_started_q <= slots_started;
  end

  // A tx reset seen while a slot is being built must still restart the slot
  // count once the FSM is back in SCAN, however short the reset was.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b1;
    end else if (tx_in_reset_q) begin
      restart <= 1'b1;
    end else if (state == SCAN) begin
      restart <= 1'b0;
    end
  end

  // Slot p may be built while 13 <= p - slots_started <= 15, that is, with a
  // lead of LEAD_MIN to LEAD_MAX slot starts. A slot behind the window is
  // passed by moving straight to the first slot still inside it.
  assign distance  = slot - slots_started_q;
  assign behind    = $signed(distance) < $signed(DISTANCE_MIN);
  assign ahead     = $signed(distance) > $signed(DISTANCE_MAX);
  assign pass_slot = slots_started_q + DISTANCE_MIN;
  assign may_build = control_enable & !tx_in_reset_q;

  // ---------------------------------------------------------------------------
  // Slot decision
  // ---------------------------------------------------------------------------

  assign backlogged_all = 64'(backlogged);
  assign buildable      = entry.valid & backlogged_all[entry.destination];
  assign build_now      = (state == DECIDE) & may_build & !behind & buildable & frame_free_valid;

  assign calendar_read    = (state == SCAN) & may_build & !restart & !behind & !ahead;
  assign calendar_address = slot[9:2];

  always_ff @(posedge clk) begin
    if (state == DATA) begin
      entry <= calendar_data[{slot[1:0], 3'b000} +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SCAN;
      slot  <= 16'd0;
    end else begin
      case (state)
        SCAN: begin
          if (tx_in_reset_q || restart) begin
            slot <= 16'd0;
          end else if (behind) begin
            slot <= pass_slot;
          end else if (calendar_read && calendar_grant) begin
            state <= PORT;
          end
        end
        PORT: begin
          state <= DATA;
        end
        DATA: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (!may_build) begin
            state <= SCAN;
          end else if (behind) begin
            slot  <= pass_slot;
            state <= SCAN;
          end else if (!buildable) begin
            slot  <= slot + 16'd1;
            state <= SCAN;
          end else if (frame_free_valid) begin
            state <= BUILD;
          end
        end
        BUILD: begin
          if (cut_done) begin
            slot  <= slot + 16'd1;
            state <= SCAN;
          end
        end
        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Build start
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      build_start_valid <= 1'b0;
    end else begin
      build_start_valid <= build_now;
    end
  end

  always_ff @(posedge clk) begin
    if (build_now) begin
      build_start_frame       <= frame_free_index;
      build_start_slot        <= slot;
      build_start_destination <= entry.destination;
    end
  end

endmodule
