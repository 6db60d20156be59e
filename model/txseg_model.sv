// =============================================================================
// txseg_model.sv : Reference model of messages, segments and slots
// =============================================================================

package txseg_model;

  import txseg_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int DESTINATIONS_MIN = 40;
  localparam int DESTINATIONS_MAX = 64;
  localparam int WORD_BYTES       = 32;
  localparam int SEGMENT_WORDS    = 8;
  localparam int HEADER_WORD      = 0;
  localparam int TRAILER_WORD     = 33;
  localparam int VALID_WORDS      = 34;
  localparam int BEAT_BYTES       = 64;
  localparam int MESSAGE_BYTES    = 65536;

  // Destinations of the build, from STATUS once the bench has read it
  int destinations = DESTINATIONS_MAX;

  typedef logic [255:0] stream_word_t;
  typedef logic [511:0] beat_t;

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_OK,
    OUTCOME_ABORTED
  } outcome_t;

  // ---------------------------------------------------------------------------
  // CRC-32, byte at a time
  // ---------------------------------------------------------------------------

  // The polynomial is reflected here from its normal form, so the model shares
  // no constant with the design package.
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;

  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void crc_table_build();
    logic [31:0] reflected;
    logic [31:0] entry;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reflected[bit_index] = CRC_POLYNOMIAL[31 - bit_index];
    end
    for (int value = 0; value < 256; value++) begin
      entry = value;
      for (int step = 0; step < 8; step++) begin
        entry = entry[0] ? (entry >> 1) ^ reflected : entry >> 1;
      end
      crc_table[value] = entry;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] data);
    logic [7:0] position;
    if (!crc_table_ready) begin
      crc_table_build();
    end
    position = state[7:0] ^ data;
    return (state >> 8) ^ crc_table[position];
  endfunction

  function automatic logic [31:0] crc_of_words(stream_word_t words [SEGMENT_WORDS]);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      for (int byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin
        state = crc_byte(state, words[word][8*byte_index +: 8]);
      end
    end
    return ~state;
  endfunction

  function automatic logic [31:0] crc_of_string(string text);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int position = 0; position < text.len(); position++) begin
      state = crc_byte(state, text[position]);
    end
    return ~state;
  endfunction

  // ---------------------------------------------------------------------------
  // Host memory
  // ---------------------------------------------------------------------------

  // Every aligned 8-byte word of host memory holds a 64-bit mix of its own
  // address, so no memory array is kept and any misplaced byte shows.
  function automatic logic [63:0] host_chunk(logic [55:0] address);
    logic [63:0] mixed;
    mixed = {11'b0, address[55:3]} + 64'h9E3779B97F4A7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [7:0] host_byte(logic [55:0] address);
    logic [63:0] chunk;
    chunk = host_chunk(address);
    return chunk[8*address[2:0] +: 8];
  endfunction

  function automatic beat_t host_beat(logic [55:0] address);
    beat_t beat;
    for (int chunk = 0; chunk < 8; chunk++) begin
      beat[64*chunk +: 64] = host_chunk({address[55:6], chunk[2:0], 3'b000});
    end
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Message
  // ---------------------------------------------------------------------------

  class message;

    // Descriptor
    logic [15:0] id;
    logic [5:0]  destination;
    logic [55:0] address;
    int          length;

    // Progress seen at the ports
    int          serial          = 0;
    int          epoch           = 0;
    int          index           = -1;
    int          intake          = -1;
    real         accept_time     = -1.0;
    int          reads           = 0;
    real         first_read_time = -1.0;
    real         last_read_time  = -1.0;
    int          wire_last       = -1;
    int          delivered       = 0;
    real         delivered_time  = -1.0;
    bit          gap             = 0;
    int          acked           = -1;
    real         final_ack_time  = -1.0;
    real         wire_free_time  = -1.0;
    bit          acks_withheld   = 0;
    bit          single_ack      = 0;
    bit          single_ack_sent = 0;
    bit          lost            = 0;
    real         lost_time       = -1.0;

    // Abort causes
    bit          abort_expected  = 0;
    bit          abort_allowed   = 0;
    string       abort_cause     = "";

    // Outcome
    outcome_t    outcome         = OUTCOME_NONE;
    real         completion_time = -1.0;

    function new(logic [15:0] id, logic [5:0] destination, logic [55:0] address, int length);
      this.id          = id;
      this.destination = destination;
      this.address     = {address[55:6], 6'b0};
      this.length      = length;
      if (int'(destination) >= destinations) begin
        abort_expected = 1;
        abort_cause    = "destination out of range";
      end
    endfunction

    // Segments
    function int segments();
      return (length + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
    endfunction

    function int segment_bytes(int segment);
      int rest;
      rest = length - SEGMENT_BYTES * segment;
      return rest > SEGMENT_BYTES ? SEGMENT_BYTES : rest;
    endfunction

    function int segment_beats(int segment);
      return (segment_bytes(segment) + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function logic [55:0] segment_address(int segment);
      return address + 56'(SEGMENT_BYTES * segment);
    endfunction

    function bit holds_address(logic [55:0] host_address);
      return host_address >= address && host_address < address + 56'(length);
    endfunction

    // Stream word of segment, bytes beyond the length sent as zeros
    function stream_word_t stream_word(int segment, int word);
      stream_word_t data;
      int           offset;
      data = '0;
      for (int byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin
        offset = WORD_BYTES * word + byte_index;
        if (offset < segment_bytes(segment)) begin
          data[8*byte_index +: 8] = host_byte(segment_address(segment) + 56'(offset));
        end
      end
      return data;
    endfunction

    function logic [31:0] segment_crc(int segment);
      stream_word_t words [SEGMENT_WORDS];
      for (int word = 0; word < SEGMENT_WORDS; word++) begin
        words[word] = stream_word(segment, word);
      end
      return crc_of_words(words);
    endfunction

    // Port formats
    function logic [127:0] descriptor();
      logic [127:0] data;
      data          = '0;
      data[15:0]    = id;
      data[21:16]   = destination;
      data[47:32]   = 16'(length - 1);
      data[119:64]  = address;
      return data;
    endfunction

    function logic [63:0] read_request(int segment, logic [5:0] tag);
      logic [63:0] data;
      data          = '0;
      data[55:0]    = segment_address(segment);
      data[57:56]   = 2'(segment_beats(segment) - 1);
      data[63:58]   = tag;
      return data;
    endfunction

    function logic [63:0] header_lane(int segment, logic [15:0] slot);
      logic [63:0] data;
      data          = '0;
      data[15:0]    = id;
      data[23:16]   = 8'(index);
      data[31:24]   = 8'(segment);
      data[40:32]   = 9'(segment_bytes(segment));
      data[41]      = segment == segments() - 1;
      data[47:42]   = destination;
      data[63:48]   = slot;
      return data;
    endfunction

    function logic [31:0] acknowledgment(int segment);
      return {id, 8'(index), 8'(segment)};
    endfunction

    function logic [63:0] completion(outcome_t result);
      logic [63:0] data;
      data          = '0;
      data[15:0]    = id;
      data[21:16]   = destination;
      data[39:24]   = 16'(length - 1);
      data[40]      = result == OUTCOME_ABORTED;
      data[55:48]   = 8'(index);
      return data;
    endfunction

    // Completion rules, empty when the outcome is allowed at time now
    function string completion_error(outcome_t result, real now);
      if (result == OUTCOME_OK) begin
        if (abort_expected) begin
          return $sformatf("OK, but ABORTED was due (%s)", abort_cause);
        end
        if (gap) begin
          return "OK, but a segment never reached the wire in order";
        end
        if (delivered != segments()) begin
          return $sformatf("OK after %0d of %0d segments delivered", delivered, segments());
        end
        if (final_ack_time < 0.0) begin
          return $sformatf("OK before the acknowledgment of segment %0d", segments() - 1);
        end
        if (final_ack_time >= now) begin
          return "OK in the cycle of its last acknowledgment";
        end
        return "";
      end
      if (abort_expected || abort_allowed || gap) begin
        return "";
      end
      return "ABORTED with no cause";
    endfunction

    function string describe();
      return $sformatf("message id 0x%04h dest %0d len %0d index %0d (segments %0d, read %0d, delivered %0d, acked %0d)",
                       id, destination, length, index, segments(), reads, delivered, acked);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Slot
  // ---------------------------------------------------------------------------

  class slot_frame;

    logic [15:0] slot;
    message      carried [SEGMENTS];
    int          segment [SEGMENTS];

    function new(logic [15:0] slot);
      this.slot = slot;
      for (int lane = 0; lane < SEGMENTS; lane++) begin
        carried[lane] = null;
        segment[lane] = 0;
      end
    endfunction

    function int present();
      int count;
      count = 0;
      for (int lane = 0; lane < SEGMENTS; lane++) begin
        if (carried[lane] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    function logic [31:0] lane_crc(int lane);
      stream_word_t zeros [SEGMENT_WORDS];
      if (carried[lane] != null) begin
        return carried[lane].segment_crc(segment[lane]);
      end
      for (int word = 0; word < SEGMENT_WORDS; word++) begin
        zeros[word] = '0;
      end
      return crc_of_words(zeros);
    endfunction

    // Word 0 header, 1..32 segments, 33 trailer, 34 and 35 guard
    function stream_word_t word(int position);
      stream_word_t data;
      int           lane;
      data = '0;
      if (position == HEADER_WORD) begin
        for (lane = 0; lane < SEGMENTS; lane++) begin
          if (carried[lane] != null) begin
            data[64*lane +: 64] = carried[lane].header_lane(segment[lane], slot);
          end
        end
      end else if (position == TRAILER_WORD) begin
        for (lane = 0; lane < SEGMENTS; lane++) begin
          data[64*lane +: 32] = lane_crc(lane);
        end
      end else if (position < TRAILER_WORD) begin
        lane = (position - 1) / SEGMENT_WORDS;
        if (carried[lane] != null) begin
          data = carried[lane].stream_word(segment[lane], (position - 1) % SEGMENT_WORDS);
        end
      end
      return data;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Calendar
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] calendar_entry(bit valid, int destination);
    return {valid, 1'b0, 6'(destination)};
  endfunction

  function automatic logic [31:0] calendar_merge(logic [31:0] word, logic [1:0] offset, logic [2:0] size, logic [31:0] data);
    logic [31:0] merged;
    merged = word;
    case (size)
      3'd0:    merged[8*offset +: 8]          = data[8*offset +: 8];
      3'd1:    merged[16*offset[1] +: 16]     = data[16*offset[1] +: 16];
      default: merged                         = data;
    endcase
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Self-check of the model
  // ---------------------------------------------------------------------------

  function automatic int self_check();
    int           errors;
    stream_word_t words [SEGMENT_WORDS];
    logic [31:0]  package_crc;
    logic [31:0]  model_crc;
    message       probe;
    header_lane_t lane;
    descriptor_t  descriptor_fields;
    completion_t  completion_fields;
    read_request_t request_fields;
    beat_t        beat;

    errors = 0;

    // Known vectors
    if (crc_of_string("123456789") != 32'hCBF43926) begin
      $display("BENCH ERROR model: CRC-32 of \"123456789\" is 0x%08h", crc_of_string("123456789"));
      errors++;
    end
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      words[word] = '0;
    end
    if (crc_of_words(words) != 32'h0D968558) begin
      $display("BENCH ERROR model: CRC-32 of 256 zero bytes is 0x%08h", crc_of_words(words));
      errors++;
    end
    for (int word = 0; word < SEGMENT_WORDS; word++) begin
      for (int byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin
        words[word][8*byte_index +: 8] = 8'(WORD_BYTES * word + byte_index);
      end
    end
    if (crc_of_words(words) != 32'h29058C73) begin
      $display("BENCH ERROR model: CRC-32 of bytes 0..255 is 0x%08h", crc_of_words(words));
      errors++;
    end

    // Design package word CRC against the byte model
    probe = new(16'hBEEF, 6'd5, 56'h00_1234_5678_9AC0, 700);
    for (int segment = 0; segment < probe.segments(); segment++) begin
      package_crc = CRC_INIT;
      for (int word = 0; word < SEGMENT_WORDS; word++) begin
        package_crc = crc32_word(package_crc, probe.stream_word(segment, word));
      end
      model_crc = probe.segment_crc(segment);
      if (~package_crc != model_crc) begin
        $display("BENCH ERROR model: segment %0d CRC 0x%08h, package word CRC gives 0x%08h",
                 segment, model_crc, ~package_crc);
        errors++;
      end
    end

    // Short segment and host memory
    if (probe.segment_bytes(2) != 188 || probe.segment_beats(2) != 3 || probe.segments() != 3) begin
      $display("BENCH ERROR model: a 700-byte message is not 256, 256, 188 bytes");
      errors++;
    end
    if (probe.stream_word(2, 5)[255:224] != '0 || probe.stream_word(2, 5)[223:0] == '0) begin
      $display("BENCH ERROR model: bytes 188..191 of the short segment are not zero");
      errors++;
    end
    beat = host_beat(probe.segment_address(1));
    for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
      if (beat[8*byte_index +: 8] != host_byte(probe.segment_address(1) + 56'(byte_index))) begin
        errors++;
      end
    end
    if (probe.stream_word(1, 0) != beat[255:0] || probe.stream_word(1, 1) != beat[511:256]) begin
      $display("BENCH ERROR model: stream words 0 and 1 are not the halves of beat 0");
      errors++;
    end

    // Field positions against the design package
    probe.index = 8'h5A;
    lane = header_lane_t'(probe.header_lane(2, 16'h0123));
    if (lane.id != 16'hBEEF || lane.index != 8'h5A || lane.segment != 8'd2 || lane.bytes != 9'd188
        || lane.last != 1'b1 || lane.destination != 6'd5 || lane.slot != 16'h0123) begin
      $display("BENCH ERROR model: header lane fields disagree with header_lane_t");
      errors++;
    end
    descriptor_fields = descriptor_t'(probe.descriptor());
    if (descriptor_fields.id != 16'hBEEF || descriptor_fields.destination != 6'd5
        || descriptor_fields.length_m1 != 16'd699 || descriptor_fields.address != probe.address) begin
      $display("BENCH ERROR model: descriptor fields disagree with descriptor_t");
      errors++;
    end
    completion_fields = completion_t'(probe.completion(OUTCOME_ABORTED));
    if (completion_fields.id != 16'hBEEF || completion_fields.destination != 6'd5
        || completion_fields.length_m1 != 16'd699 || completion_fields.status != STATUS_ABORTED
        || completion_fields.index != 8'h5A) begin
      $display("BENCH ERROR model: completion fields disagree with completion_t");
      errors++;
    end
    request_fields = read_request_t'(probe.read_request(2, 6'h2B));
    if (request_fields.tag != 6'h2B || request_fields.beats_m1 != 2'd2
        || request_fields.address != probe.segment_address(2)) begin
      $display("BENCH ERROR model: read request fields disagree with read_request_t");
      errors++;
    end
    if (ack_t'(probe.acknowledgment(7)) != ack_t'({16'hBEEF, 8'h5A, 8'd7})) begin
      errors++;
    end
    if (calendar_merge(32'h11223344, 2'd2, 3'd0, 32'hAABBCCDD) != 32'h11BB3344
        || calendar_merge(32'h11223344, 2'd2, 3'd1, 32'hAABBCCDD) != 32'hAABB3344) begin
      $display("BENCH ERROR model: calendar merge");
      errors++;
    end

    return errors;
  endfunction

endpackage
