// =============================================================================
// txseg_pkg.sv : field formats and sizes of JAMBU-TXSEG
// =============================================================================

package txseg_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int RING_ENTRIES    = 4;
  localparam int TRACKER_ENTRIES = 256;
  localparam int FRAMES          = 16;
  localparam int SEGMENTS        = 4;
  localparam int BEATS           = 4;
  localparam int SEGMENT_BYTES   = 256;
  localparam int SLOT_WORDS      = 36;
  localparam int CALENDAR_SLOTS  = 1024;
  localparam int STAGING_ENTRIES = 4;
  localparam int LANES           = 4;
  localparam int SCAN_CHAINS     = 8;

  // Build window, in slot starts before the slot begins
  localparam int LEAD_MAX = 16;
  localparam int LEAD_MIN = 14;

  // ---------------------------------------------------------------------------
  // Descriptor
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]  zero_high;
    logic [55:0] address;
    logic [15:0] zero_mid;
    logic [15:0] length_m1;
    logic [9:0]  zero_low;
    logic [5:0]  destination;
    logic [15:0] id;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Host read request
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] frame;
    logic [1:0] segment;
  } tag_t;

  typedef struct packed {
    tag_t        tag;
    logic [1:0]  beats_m1;
    logic [55:0] address;
  } read_request_t;

  // ---------------------------------------------------------------------------
  // Acknowledgment and completion
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] id;
    logic [7:0]  index;
    logic [7:0]  segment;
  } ack_t;

  localparam logic STATUS_OK      = 1'b0;
  localparam logic STATUS_ABORTED = 1'b1;

  typedef struct packed {
    logic [7:0]  zero_high;
    logic [7:0]  index;
    logic [6:0]  zero_mid;
    logic        status;
    logic [15:0] length_m1;
    logic [1:0]  zero_low;
    logic [5:0]  destination;
    logic [15:0] id;
  } completion_t;

  // ---------------------------------------------------------------------------
  // Header lane, one per segment
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] slot;
    logic [5:0]  destination;
    logic        last;
    logic [8:0]  bytes;
    logic [7:0]  segment;
    logic [7:0]  index;
    logic [15:0] id;
  } header_lane_t;

  // ---------------------------------------------------------------------------
  // Calendar entry
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic [5:0] destination;
  } calendar_entry_t;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CALENDAR_END       = 12'h3FC;
  localparam logic [11:0] ADDR_CONTROL            = 12'h400;
  localparam logic [11:0] ADDR_STATUS             = 12'h404;
  localparam logic [11:0] ADDR_ABORT              = 12'h408;
  localparam logic [11:0] ADDR_FRAMES_SENT        = 12'h40C;
  localparam logic [11:0] ADDR_FRAMES_DROPPED     = 12'h410;
  localparam logic [11:0] ADDR_FRAMES_DISCARDED   = 12'h414;
  localparam logic [11:0] ADDR_MESSAGES_ABORTED   = 12'h418;
  localparam logic [11:0] ADDR_MESSAGES_COMPLETED = 12'h41C;

  // ---------------------------------------------------------------------------
  // CRC-32, IEEE 802.3, reflected, one 256-bit stream word per call
  // ---------------------------------------------------------------------------

  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT           = 32'hFFFFFFFF;

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [255:0] word);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      if (state[0] ^ word[bit_index]) begin
        state = (state >> 1) ^ CRC_POLY_REFLECTED;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

endpackage
