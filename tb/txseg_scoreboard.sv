// =============================================================================
// txseg_scoreboard.sv : Shared bench state, port checks and scoreboard
// =============================================================================

package txseg_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import txseg_pkg::*;
  import txseg_model::*;

  // ---------------------------------------------------------------------------
  // Host contract and reset lengths
  // ---------------------------------------------------------------------------

  localparam real HOST_LATENCY_NS      = 431.0;
  localparam int  FILL_WINDOW_CYCLES   = 146;
  localparam int  FILL_WINDOW_BEATS    = 50;

  // The last read of frame f is presented within this many clk_core cycles
  // of the start of slot f-13 at the pins. +build_cycles=N overrides it.
  localparam real BUILD_CYCLES         = 28.0;

  localparam real HCLK_PERIOD_NS       = 2.5;
  localparam real TX_PERIOD_NS         = 1.204703;
  // Minimum lengths, in whole cycles of the slowest clock each reaches
  localparam real CORE_RESET_NS        = 5 * HCLK_PERIOD_NS;
  localparam int  TX_RESET_CYCLES      = 7;
  localparam real TX_RESET_NS          = TX_RESET_CYCLES * TX_PERIOD_NS;
  localparam real HOST_RESET_NS        = 5 * HCLK_PERIOD_NS;
  localparam real ALL_RESET_NS         = 5 * HCLK_PERIOD_NS;

  // Cycles of a domain's own clock from its reset pin to its ports, and
  // hclk cycles for the AHB slave to see the core flag
  localparam int  CORE_SETTLE_CYCLES   = 11;
  localparam int  TX_SETTLE_CYCLES     = 5;
  localparam int  HOST_SETTLE_CYCLES   = 5;
  localparam int  CORE_FLAG_HCLK       = 5;

  localparam int  SLOT_SYNC_LATENCY_LIMIT = 4;
  localparam int  SLOT_SYNC_WINDOW        = 8;
  localparam int  LEAD_FIRST_SLOT         = LEAD_MIN - 1;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_DROPPED
  } ahb_result_t;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  real   core_period_ns        = 0.888889;

  // Host memory
  real   host_latency_min_ns   = 20.0;
  real   host_latency_max_ns   = 200.0;
  int    host_window_beats     = FILL_WINDOW_BEATS;
  int    host_beat_percent     = 100;
  int    host_ready_percent    = 100;
  real   host_ready_hold_ns    = 0.0;
  real   host_hold_until_ns    = 0.0;
  bit    host_within_contract  = 1;

  // Tags of beats sent one a cycle from the given time, ahead of every other
  // setting. A negative entry leaves its cycle to the other settings.
  int    host_script [$];
  real   host_script_from_ns   = 0.0;

  // Receiver acknowledgments
  real   ack_delay_min_ns      = 30.0;
  real   ack_delay_max_ns      = 80.0;
  int    ack_duplicate_percent = 10;
  int    ack_drop_percent      = 0;
  real   ack_resend_ns         = 250.0;
  bit    acks_paused           = 0;

  // Completion sink
  int    cpl_ready_percent     = 100;
  real   cpl_stall_until_ns    = 0.0;

  // Outcomes allowed in this phase
  bit    frames_lost_allowed   = 0;
  int    full_first            = 1 << 30;
  int    full_last             = -1;

  // ---------------------------------------------------------------------------
  // Errors and verdict
  // ---------------------------------------------------------------------------

  bit    trace       = 0;
  int    errors      = 0;
  int    error_limit = 12;
  bit    stop_now    = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    end
    if (errors >= error_limit) begin
      stop_now = 1;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom % 10001) / 10000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset state seen at the pins
  // ---------------------------------------------------------------------------

  int    epoch                 = 0;
  bit    core_in_reset         = 0;
  real   core_reset_time       = -1.0e9;
  real   core_release_time     = -1.0e9;
  bit    tx_in_reset           = 0;
  real   tx_reset_time         = -1.0e9;
  real   tx_release_time       = -1.0e9;
  int    tx_resets             = 0;
  int    core_resets           = 0;

  // ---------------------------------------------------------------------------
  // Messages
  // ---------------------------------------------------------------------------

  message       descriptor_queue [$];
  message       live_by_id [int];
  message       live_by_index [int];
  message       lost_by_id [int];
  message       by_region [int];
  message       by_serial [int];
  int           pending_cut [DESTINATIONS_MAX];
  int           outstanding   = 0;
  int           posted        = 0;
  int           region_count  = 0;
  logic [15:0]  next_id       = 16'h0100;
  logic [15:0]  address_top   = 16'h00A5;

  // Counts since the last core reset
  int           ok_count        = 0;
  int           aborted_count   = 0;
  int           trailers        = 0;
  real          last_completion_time = 0.0;
  int           ok_total        = 0;
  int           aborted_total   = 0;

  function automatic int region_of(logic [55:0] address);
    return int'(address[39:17]);
  endfunction

  function automatic bit id_in_use(logic [15:0] id);
    if (live_by_id.exists(int'(id))) begin
      return 1;
    end
    foreach (descriptor_queue[position]) begin
      if (descriptor_queue[position].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // New message with its own host region; id below 0 takes the next free one
  function automatic message make_message(int destination, int length, int id = -1);
    message      created;
    logic [55:0] address;
    logic [16:0] offset;
    logic [15:0] chosen;
    region_count++;
    offset  = 17'($urandom % ((131072 - length) / 64 + 1)) << 6;
    address = {address_top ^ 16'($urandom % 4), 23'(region_count), 17'b0} + 56'(offset);
    if (id < 0) begin
      while (id_in_use(next_id)) begin
        next_id++;
      end
      chosen = next_id;
      next_id++;
    end else begin
      chosen = 16'(id);
    end
    created = new(chosen, 6'(destination), address, length);
    created.serial = posted;
    return created;
  endfunction

  // Every so many messages get one acknowledgment only, with no resend, sent
  // this long after the trailer of the frame that completes the message
  int  single_ack_period = 0;
  real single_ack_min_ns = 70.0;
  real single_ack_max_ns = 140.0;

  function automatic void post(message item);
    if (single_ack_period > 0 && item.serial % single_ack_period == 0) begin
      item.single_ack = 1;
    end
    descriptor_queue.push_back(item);
    by_serial[item.serial] = item;
    by_region[region_of(item.address)] = item;
    posted++;
    outstanding++;
    if (int'(item.destination) < destinations) begin
      pending_cut[item.destination]++;
    end
  endfunction

  function automatic void stop_counting(message item);
    if (item.reads < item.segments() && !item.lost && item.outcome == OUTCOME_NONE) begin
      if (int'(item.destination) < destinations) begin
        pending_cut[item.destination]--;
      end
    end
  endfunction

  // Descriptor accepted at the port
  function automatic void descriptor_accepted(message item);
    item.accept_time = $realtime;
    item.epoch       = epoch;
    if (core_in_reset) begin
      if (core_ports_closed()) begin
        error($sformatf("descriptor %s accepted while rst_core_n is low", item.describe()));
      end
      lose(item);
      return;
    end
    if (live_by_id.exists(int'(item.id))) begin
      error($sformatf("bench posted id 0x%04h twice", item.id));
    end
    live_by_id[int'(item.id)] = item;
    if (trace) begin
      note($sformatf("descriptor %s, intake %0d", item.describe(), intake_count));
    end
    item.intake = intake_count;
    intake_count++;
  endfunction

  // After rst_core_n the pool hands out 0 to 255, then entries in the order freed
  int intake_count = 0;
  int freed_order [$];

  // Tracker index that the free pool owes a message, -1 while not known
  function automatic int index_due(message item);
    if (item.intake >= 0 && item.intake < TRACKER_ENTRIES) begin
      return item.intake;
    end
    if (item.intake >= TRACKER_ENTRIES && freed_order.size() > item.intake - TRACKER_ENTRIES) begin
      return freed_order[item.intake - TRACKER_ENTRIES];
    end
    return -1;
  endfunction

  function automatic void index_learned(message item, int index, string where);
    int expected;
    expected = index_due(item);
    if (expected >= 0 && expected != index) begin
      error($sformatf("%s: %s took tracker index %0d, the free pool's next entry was %0d", where, item.describe(),
                      index, expected));
    end
    if (live_by_index.exists(index)) begin
      error($sformatf("%s: tracker index %0d already held by %s", where, index, live_by_index[index].describe()));
    end
    item.index = index;
    live_by_index[index] = item;
  endfunction

  function automatic void lose(message item);
    stop_counting(item);
    item.lost      = 1;
    item.lost_time = $realtime;
    lost_by_id[int'(item.id)] = item;
    outstanding--;
  endfunction

  // ---------------------------------------------------------------------------
  // Host memory state
  // ---------------------------------------------------------------------------

  bit           tag_busy [64];
  message       tag_owner [64];
  int           tag_segment [64];
  logic [55:0]  tag_address [64];
  int           tag_beats [64];
  int           tag_next_beat [64];
  real          tag_request_time [64];
  real          tag_ready_time [64];
  bit           tag_exempt [64];
  int           reads_outstanding = 0;
  int           reads_total       = 0;
  real          worst_read_ns     = 0.0;

  // Last read of one message, returned no earlier than a set time
  int           held_serial       = -1;
  real          held_until_ns     = 0.0;

  // Every read of the first frame built after a tx reset, held for a
  // script that returns it at the end of the read bound
  bit           hold_first_frame   = 0;
  int           first_frame_serial = -1;

  function automatic void host_clear();
    for (int tag = 0; tag < 64; tag++) begin
      tag_busy[tag]  = 0;
      tag_owner[tag] = null;
    end
    reads_outstanding = 0;
  endfunction

  // The clk_core handshake ports are closed at every edge that finds
  // rst_core_n low, from the first edge of the power-up reset on. An edge in
  // the very time step of the fall is left unjudged, since its order against
  // the pin is not defined.
  function automatic bit core_ports_closed();
    return core_in_reset && $realtime > core_reset_time;
  endfunction

  // A read request accepted at the port
  function automatic void read_requested(logic [63:0] data, real first_cycle);
    read_request_t request;
    message        owner;
    int            segment;
    logic [55:0]   offset;
    int            tag;
    request = read_request_t'(data);
    tag     = int'(request.tag);
    owner   = null;
    segment = -1;
    if (core_ports_closed()) begin
      error($sformatf("read request 0x%016h accepted while rst_core_n is low", data));
      return;
    end
    if (tag_busy[tag]) begin
      error($sformatf("read request names tag %0d, which is still outstanding", tag));
    end
    if (request.address[5:0] != 6'b0) begin
      error($sformatf("read address 0x%014h is not 64-byte aligned", request.address));
    end
    if (by_region.exists(region_of(request.address))) begin
      owner = by_region[region_of(request.address)];
    end
    if (owner == null || !owner.holds_address(request.address)) begin
      error($sformatf("read of 0x%014h matches no posted message", request.address));
      owner = null;
    end else begin
      offset  = request.address - owner.address;
      segment = int'(offset >> 8);
      if (offset[7:0] != 8'b0) begin
        error($sformatf("read of 0x%014h is not on a segment boundary of %s", request.address, owner.describe()));
      end else if (int'(owner.destination) >= destinations) begin
        error($sformatf("read of segment %0d of %s, whose destination is out of range", segment, owner.describe()));
      end else if (owner.outcome != OUTCOME_NONE) begin
        error($sformatf("read of segment %0d after the completion of %s", segment, owner.describe()));
      end else if (owner.lost) begin
        if (!core_in_reset && owner.lost_time < core_release_time) begin
          error($sformatf("read of segment %0d of %s, lost in the core reset", segment, owner.describe()));
        end
      end else if (owner.accept_time < 0.0) begin
        error($sformatf("read for %s before its descriptor was accepted", owner.describe()));
      end else if (segment != owner.reads) begin
        error($sformatf("read of segment %0d, expected segment %0d of %s", segment, owner.reads, owner.describe()));
      end else if (int'(request.beats_m1) + 1 != owner.segment_beats(segment)) begin
        error($sformatf("read of segment %0d asks %0d beats, expected %0d (%s)", segment,
                        int'(request.beats_m1) + 1, owner.segment_beats(segment), owner.describe()));
      end
      if (!host_within_contract) begin
        owner.abort_allowed = 1;
        owner.abort_cause   = "read issued beyond the host bound";
      end

      // Reads of frames built before a tx reset can still leave just after it
      if (tx_in_reset || $realtime - tx_release_time < 40.0) begin
        owner.abort_allowed = 1;
        owner.abort_cause   = "tx reset";
      end
      if (owner.outcome == OUTCOME_NONE && !owner.lost && segment == owner.reads) begin
        if (owner.reads == 0) begin
          owner.first_read_time = $realtime;
        end
        owner.reads++;
        owner.last_read_time = $realtime;
        if (owner.reads == owner.segments() && int'(owner.destination) < destinations) begin
          pending_cut[owner.destination]--;
        end
      end
    end
    if (trace) begin
      note($sformatf("read 0x%016h tag %0d segment %0d of %s", data, tag, segment, owner == null ? "none" : owner.describe()));
    end
    tag_busy[tag]         = 1;
    tag_owner[tag]        = owner;
    tag_segment[tag]      = segment;
    tag_address[tag]      = request.address;
    tag_beats[tag]        = int'(request.beats_m1) + 1;
    tag_next_beat[tag]    = 0;
    tag_request_time[tag] = first_cycle;
    tag_ready_time[tag]   = first_cycle + uniform(host_latency_min_ns, host_latency_max_ns);
    tag_exempt[tag]       = !host_within_contract;
    if (owner != null && owner.serial == held_serial && segment == owner.segments() - 1) begin
      tag_ready_time[tag] = held_until_ns;
      tag_exempt[tag]     = 1;
    end
    if (hold_first_frame && owner != null && !tx_in_reset && first_cycle > tx_release_time) begin
      first_frame_serial = owner.serial;
      hold_first_frame   = 0;
    end
    if (owner != null && owner.serial == first_frame_serial) begin
      tag_ready_time[tag] = 1.0e18;
      tag_exempt[tag]     = 1;
    end
    reads_outstanding++;
    reads_total++;
    if (owner != null && segment >= 0) begin
      owner_tag_note(owner, segment, tag);
      read_time_of[owner.serial * 256 + segment] = first_cycle;
    end
  endfunction

  // Tag of each read, by message serial and segment
  int tag_of_read [int];

  function automatic void owner_tag_note(message owner, int segment, int tag);
    tag_of_read[owner.serial * 256 + segment] = tag;
  endfunction

  // Last beat of a tag sampled at the port
  function automatic void read_returned(int tag);
    real elapsed;
    elapsed = $realtime - tag_request_time[tag];
    if (elapsed > worst_read_ns) begin
      worst_read_ns = elapsed;
    end
    if (host_within_contract && !tag_exempt[tag] && !core_in_reset && elapsed > HOST_LATENCY_NS) begin
      error($sformatf("host model returned tag %0d after %0.1f ns, beyond its own budget", tag, elapsed));
    end
    if (tag_owner[tag] != null && tag_segment[tag] >= 0) begin
      returned_time_of[tag_owner[tag].serial * 256 + tag_segment[tag]] = $realtime;
    end
    tag_busy[tag]  = 0;
    tag_owner[tag] = null;
    reads_outstanding--;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame builds
  // ---------------------------------------------------------------------------

  // First cycle and last beat of each read, by message serial and segment,
  // and the last slot that carried each message
  real read_time_of [int];
  real returned_time_of [int];
  int  sent_slot_of [int];

  real build_cycles     = BUILD_CYCLES;
  real build_worst      = -1.0e9;
  int  build_frames     = 0;
  int  build_late       = 0;
  int  build_worst_slot = -1;
  real build_worst_ns   = 0.0;

  // Figure of each judged frame by slot number, cleared by tx_rst_n
  real build_figure_of [int];

  // Reads leave in cutting order, but the latest read of the frame is taken
  // all the same. A frame whose slot f-13 has no known start is not judged.
  function automatic void build_check(int slot_number, slot_frame frame, real latest_build_ns);
    real last_read_ns;
    int  key;
    last_read_ns = -1.0;
    for (int lane = 0; lane < SEGMENTS; lane++) begin
      if (frame.carried[lane] == null || frame.carried[lane].lost) begin
        continue;
      end
      key = frame.carried[lane].serial * 256 + frame.segment[lane];
      sent_slot_of[frame.carried[lane].serial] = slot_number;
      if (read_time_of.exists(key) && read_time_of[key] > last_read_ns) begin
        last_read_ns = read_time_of[key];
      end
    end
    build_judge(slot_number, last_read_ns, latest_build_ns);
  endfunction

  function automatic void build_judge(int slot_number, real last_read_ns, real latest_build_ns);
    real cycles;
    if (last_read_ns < 0.0 || latest_build_ns < 0.0) begin
      return;
    end
    cycles = (last_read_ns - latest_build_ns) / core_period_ns;
    build_frames++;
    build_figure_of[slot_number] = cycles;
    if (cycles > build_worst) begin
      build_worst      = cycles;
      build_worst_slot = slot_number;
      build_worst_ns   = last_read_ns;
    end
    if (cycles > build_cycles) begin
      build_late++;
      error($sformatf("slot %0d: last read presented at %0.3f ns, %0.1f clk_core cycles after slot %0d started at the pins, limit %0.1f",
                      slot_number, last_read_ns, cycles, slot_number - LEAD_FIRST_SLOT, build_cycles));
    end
  endfunction

  function automatic void build_summary(string run);
    if (build_frames == 0) begin
      error("build: no frame with a known slot start was judged");
      return;
    end
    note($sformatf("build: worst last read at t(f-%0d) + %0.1f cycles over %0d frames (frame %0d of run %s, read at %0.3f ns), %0d beyond %0.1f",
                   LEAD_FIRST_SLOT, build_worst, build_frames, build_worst_slot, run, build_worst_ns, build_late,
                   build_cycles));
  endfunction

  // ---------------------------------------------------------------------------
  // Calendar copy
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [7:0] value;
    real        held_until;
  } calendar_past_t;

  logic [7:0]     calendar [CALENDAR_SLOTS];
  bit             calendar_known [CALENDAR_SLOTS];
  calendar_past_t calendar_history [CALENDAR_SLOTS][$];
  real            calendar_settle_ns = 1200.0;

  function automatic void calendar_clear();
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar[slot]       = 8'h00;
      calendar_known[slot] = 0;
      calendar_history[slot].delete();
    end
  endfunction

  // Values an entry held within the settle window still explain a slot
  function automatic void calendar_set(int entry, logic [7:0] value, real start_time);
    calendar_past_t past;
    if (calendar_known[entry] && calendar[entry] != value) begin
      past.value = calendar[entry];
      past.held_until = $realtime;
      calendar_history[entry].push_back(past);
      while (calendar_history[entry].size() > 0 && calendar_history[entry][0].held_until < $realtime - calendar_settle_ns) begin
        void'(calendar_history[entry].pop_front());
      end
    end
    calendar[entry]       = value;
    calendar_known[entry] = 1;
  endfunction

  // Drops the values that no slot can still be built from
  function automatic void calendar_settled();
    for (int entry = 0; entry < CALENDAR_SLOTS; entry++) begin
      while (calendar_history[entry].size() > 0 && calendar_history[entry][0].held_until < $realtime - calendar_settle_ns) begin
        void'(calendar_history[entry].pop_front());
      end
    end
  endfunction

  function automatic bit calendar_held(int entry, logic [7:0] value);
    if (!calendar_known[entry]) begin
      return 0;
    end
    if (calendar[entry] == value) begin
      return 1;
    end
    foreach (calendar_history[entry][position]) begin
      if (calendar_history[entry][position].value == value
          && calendar_history[entry][position].held_until > $realtime - calendar_settle_ns) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A calendar word write that the slave answered OKAY
  function automatic void calendar_written(logic [11:0] address, logic [2:0] size, logic [31:0] data, real start_time);
    logic [31:0] word;
    logic [31:0] merged;
    int          base;
    base = int'(address[9:2]) * 4;
    for (int entry = 0; entry < 4; entry++) begin
      word[8*entry +: 8] = calendar[base + entry];
    end
    merged = calendar_merge(word, address[1:0], size, data);
    for (int entry = 0; entry < 4; entry++) begin
      if (size == 3'd2 || (size == 3'd1 && entry[1] == address[1]) || (size == 3'd0 && entry == int'(address[1:0]))
          || calendar_known[base + entry]) begin
        calendar_set(base + entry, merged[8*entry +: 8], start_time);
      end
    end
  endfunction

  function automatic logic [31:0] calendar_word(int word_index);
    logic [31:0] word;
    for (int entry = 0; entry < 4; entry++) begin
      word[8*entry +: 8] = calendar[4*word_index + entry];
    end
    return word;
  endfunction

  function automatic bit calendar_names(int slot, logic [5:0] destination);
    return calendar_held(slot % CALENDAR_SLOTS, {2'b10, destination});
  endfunction

  // ---------------------------------------------------------------------------
  // Slots at the pins
  // ---------------------------------------------------------------------------

  int    slots_seen         = 0;
  int    slots_empty        = 0;
  int    slots_full         = 0;
  int    slots_truncated    = 0;
  int    worst_latency      = -1;
  int    measure_first      = -1;
  int    measure_last       = -1;
  int    measure_slots      = 0;
  int    measure_full       = 0;
  int    must_carry_slot    = -1;
  string must_carry_reason  = "";

  // Slots whose frame may be lost while every other slot must be full
  bit    slot_excused [int];

  // Slots before this one started with a lead below 14 once building began
  int    silent_before      = LEAD_MIN - 1;

  // A destination was ready for slot p when a message of it, accepted before
  // the build window opened and free of any abort cause, was first read only
  // after the window closed, or not at all.
  real slot_period_ns = SLOT_WORDS * TX_PERIOD_NS;
  real enable_time    = 1.0e18;

  function automatic message ready_message(int slot, real slot_time);
    logic [7:0] entry;
    real        opens;
    real        closes;
    entry  = calendar[slot % CALENDAR_SLOTS];
    opens  = slot_time - (LEAD_MAX + 1) * slot_period_ns;
    closes = slot_time - (LEAD_MIN - 2) * slot_period_ns;
    if (!calendar_known[slot % CALENDAR_SLOTS] || !entry[7] || calendar_history[slot % CALENDAR_SLOTS].size() > 0
        || int'(entry[5:0]) >= destinations) begin
      return null;
    end
    if (tx_release_time + 20.0 > opens) begin
      opens = tx_release_time + 20.0;
    end
    if (enable_time > opens) begin
      opens = enable_time;
    end
    if (closes - opens < slot_period_ns) begin
      return null;
    end
    foreach (live_by_id[id]) begin
      if (live_by_id[id].destination == entry[5:0] && live_by_id[id].accept_time >= 0.0
          && live_by_id[id].accept_time < opens - 20.0 && !live_by_id[id].abort_allowed && !live_by_id[id].gap
          && (live_by_id[id].reads == 0 || live_by_id[id].first_read_time > closes
              || (live_by_id[id].first_read_time > opens && live_by_id[id].wire_last < 0))) begin
        if (trace) begin
          note($sformatf("slot %0d at %0.1f ns: window %0.1f to %0.1f ns, accepted %0.1f ns", slot, slot_time, opens,
                         closes, live_by_id[id].accept_time));
        end
        return live_by_id[id];
      end
    end
    return null;
  endfunction

  function automatic message find_on_wire(logic [15:0] id, real header_time, real lost_window_ns);
    if (lost_by_id.exists(int'(id))) begin
      if (header_time < lost_by_id[int'(id)].lost_time + lost_window_ns) begin
        return lost_by_id[int'(id)];
      end
    end
    if (live_by_id.exists(int'(id))) begin
      return live_by_id[int'(id)];
    end
    return null;
  endfunction

  // Slot number counted since tx_rst_n, with the words of a slot that kept
  // valid high through its trailer.
  function automatic void slot_received(int slot_number, stream_word_t words [VALID_WORDS], real header_time,
                                        real sync_time, real latest_build_ns, real lost_window_ns);
    slot_frame    frame;
    logic [63:0]  lane_word;
    logic [15:0]  id;
    int           segment;
    int           bytes;
    bit           absent_seen;
    bit           lane_bad [SEGMENTS];
    message       item;
    message       acked [$];
    stream_word_t expected;
    stream_word_t received [SEGMENT_WORDS];
    logic [31:0]  crc;
    int           mismatches;
    string        where;

    frame       = new(16'(slot_number));
    absent_seen = 0;
    slots_seen++;
    where = $sformatf("slot %0d", slot_number);

    // Header lanes
    for (int lane = 0; lane < SEGMENTS; lane++) begin
      lane_word      = words[HEADER_WORD][64*lane +: 64];
      bytes          = int'(lane_word[40:32]);
      lane_bad[lane] = 0;
      if (bytes == 0) begin
        absent_seen = 1;
        if (lane_word != 64'h0) begin
          error($sformatf("%s lane %0d: absent segment with header 0x%016h", where, lane, lane_word));
        end
        continue;
      end
      if (absent_seen) begin
        error($sformatf("%s lane %0d: segment present after an absent lane", where, lane));
      end
      if (lane_word[63:48] != 16'(slot_number)) begin
        error($sformatf("%s lane %0d: header slot field %0d", where, lane, lane_word[63:48]));
      end
      if (int'(lane_word[47:42]) >= destinations) begin
        error($sformatf("%s lane %0d: destination %0d is beyond the %0d of the build", where, lane, lane_word[47:42],
                        destinations));
      end
      if (!calendar_names(slot_number, lane_word[47:42])) begin
        error($sformatf("%s lane %0d: destination %0d, calendar entry %0d holds 0x%02h", where, lane,
                        lane_word[47:42], slot_number % CALENDAR_SLOTS, calendar[slot_number % CALENDAR_SLOTS]));
      end
      id      = lane_word[15:0];
      segment = int'(lane_word[31:24]);
      item    = find_on_wire(id, header_time, lost_window_ns);
      if (item == null) begin
        error($sformatf("%s lane %0d: message id 0x%04h is not live", where, lane, id));
        lane_bad[lane] = 1;
        continue;
      end
      if (item.destination != lane_word[47:42]) begin
        error($sformatf("%s lane %0d: destination %0d for %s", where, lane, lane_word[47:42], item.describe()));
      end
      if (item.index < 0 && !item.lost) begin
        index_learned(item, int'(lane_word[23:16]), $sformatf("%s lane %0d", where, lane));
      end else if (item.index >= 0 && item.index != int'(lane_word[23:16])) begin
        error($sformatf("%s lane %0d: tracker index %0d for %s", where, lane, lane_word[23:16], item.describe()));
      end
      if (segment >= item.segments()) begin
        error($sformatf("%s lane %0d: segment %0d beyond %s", where, lane, segment, item.describe()));
        lane_bad[lane] = 1;
        continue;
      end
      if (bytes != item.segment_bytes(segment) || lane_word[41] != (segment == item.segments() - 1)) begin
        error($sformatf("%s lane %0d: segment %0d byte count %0d last %0d, expected %0d (%s)", where, lane, segment,
                        bytes, lane_word[41], item.segment_bytes(segment), item.describe()));
      end
      if (segment <= item.wire_last) begin
        error($sformatf("%s lane %0d: segment %0d after segment %0d of %s", where, lane, segment, item.wire_last,
                        item.describe()));
        lane_bad[lane] = 1;
      end else if (segment != item.wire_last + 1) begin
        item.gap = 1;
        if (!frames_lost_allowed && !item.abort_allowed && !item.lost) begin
          error($sformatf("%s lane %0d: segment %0d follows segment %0d of %s", where, lane, segment, item.wire_last,
                          item.describe()));
        end
      end
      if (segment >= item.reads) begin
        error($sformatf("%s lane %0d: segment %0d was never read (%s)", where, lane, segment, item.describe()));
        lane_bad[lane] = 1;
      end else if (tag_of_read.exists(item.serial * 256 + segment)
                   && tag_of_read[item.serial * 256 + segment] % 4 != lane) begin
        error($sformatf("%s lane %0d: segment %0d was read with tag %0d", where, lane, segment,
                        tag_of_read[item.serial * 256 + segment]));
      end
      if (item.outcome != OUTCOME_NONE && header_time > item.completion_time) begin
        error($sformatf("%s lane %0d: segment %0d after the completion of %s", where, lane, segment, item.describe()));
      end
      if (item.lost && header_time >= item.lost_time + lost_window_ns) begin
        error($sformatf("%s lane %0d: %s sent after the core reset", where, lane, item.describe()));
      end
      if (segment > item.wire_last) begin
        item.wire_last = segment;
      end
      if (!lane_bad[lane]) begin
        frame.carried[lane] = item;
        frame.segment[lane] = segment;
      end
    end

    build_check(slot_number, frame, latest_build_ns);

    // Payload, zeros and trailer
    for (int position = 1; position < VALID_WORDS; position++) begin
      expected = frame.word(position);
      if (words[position] != expected) begin
        for (int lane = 0; lane < SEGMENTS; lane++) begin
          if (words[position][64*lane +: 64] != expected[64*lane +: 64]) begin
            if (position < TRAILER_WORD) begin
              lane_bad[(position - 1) / SEGMENT_WORDS] = 1;
            end else begin
              lane_bad[lane] = 1;
            end
            error($sformatf("%s word %0d lane %0d: expected 0x%016h, seen 0x%016h", where, position, lane,
                            expected[64*lane +: 64], words[position][64*lane +: 64]));
          end
        end
      end
    end
    for (int lane = 0; lane < SEGMENTS; lane++) begin
      for (int word = 0; word < SEGMENT_WORDS; word++) begin
        received[word] = words[1 + SEGMENT_WORDS * lane + word];
      end
      crc = crc_of_words(received);
      if (words[TRAILER_WORD][64*lane +: 64] != {32'h0, crc}) begin
        lane_bad[lane] = 1;
        error($sformatf("%s trailer lane %0d: 0x%016h, CRC-32 of the segment sent is 0x%08h", where, lane,
                        words[TRAILER_WORD][64*lane +: 64], crc));
      end
    end

    // Delivery and acknowledgments
    if (trace) begin
      note($sformatf("%s: %0d segments, first %s", where, frame.present(),
                     frame.carried[0] == null ? "none" : frame.carried[0].describe()));
    end
    trailers++;
    if (frame.present() > 0 && slot_number < silent_before) begin
      error($sformatf("%s carries data, but its lead was below %0d when building began", where, LEAD_MIN));
    end
    if (frame.present() == SEGMENTS) begin
      slots_full++;
    end
    if (slot_number >= measure_first && slot_number <= measure_last) begin
      measure_slots++;
      if (frame.present() == SEGMENTS) begin
        measure_full++;
      end
    end
    if (slot_number >= full_first && slot_number <= full_last && frame.present() != SEGMENTS
        && !slot_excused.exists(slot_number)) begin
      item = ready_message(slot_number, sync_time);
      if (item != null) begin
        error($sformatf("%s left with %0d segments while %s was waiting", where, frame.present(), item.describe()));
      end
    end
    if (must_carry_slot >= 0 && slot_number >= must_carry_slot) begin
      must_carry_slot = -1;
    end
    for (int lane = 0; lane < SEGMENTS; lane++) begin
      item = frame.carried[lane];
      if (item == null || lane_bad[lane] || item.lost) begin
        continue;
      end
      if (!item.gap && frame.segment[lane] == item.delivered) begin
        item.delivered++;
        item.delivered_time = $realtime;
      end
      if (!(item inside {acked})) begin
        acked.push_back(item);
      end
    end
    foreach (acked[position]) begin
      item = acked[position];
      if (item.single_ack) begin
        if (item.delivered == item.segments() && !item.single_ack_sent) begin
          item.single_ack_sent = 1;
          ack_push($realtime + uniform(single_ack_min_ns, single_ack_max_ns), item.acknowledgment(item.segments() - 1),
                   item.serial, 0);
        end
      end else if (item.delivered > 0 && !item.acks_withheld) begin
        schedule_ack(item, item.delivered - 1, 1);
      end
    end
  endfunction

  // Until the first header after tx_rst_n the slot number can be up to
  // spread too high, because the transmitter may have ignored the pulses
  // that came while it left reset. A miss counts only if every candidate
  // number had a message waiting and was due.
  function automatic void slot_empty(int slot_number, real sync_time, int spread);
    message item;
    message found;
    bit     full_due;
    bit     carry_due;
    slots_seen++;
    slots_empty++;
    if (slot_number >= measure_first && slot_number <= measure_last) begin
      measure_slots++;
    end
    item      = null;
    full_due  = 1;
    carry_due = must_carry_slot >= 0;
    for (int candidate = slot_number - spread; candidate <= slot_number; candidate++) begin
      if (candidate < 0) begin
        return;
      end
      found = ready_message(candidate, sync_time);
      if (found == null) begin
        return;
      end
      item      = found;
      full_due  &= candidate >= full_first && candidate <= full_last && !slot_excused.exists(candidate);
      carry_due &= candidate >= must_carry_slot;
    end
    if (full_due) begin
      error($sformatf("slot %0d left empty while %s was waiting", slot_number, item.describe()));
    end else if (carry_due) begin
      error($sformatf("slot %0d left empty after %s while %s was waiting", slot_number, must_carry_reason,
                      item.describe()));
      must_carry_slot = -1;
    end
  endfunction

  // A slot cut short by a reset
  function automatic void slot_truncated(int slot_number, int words_seen, stream_word_t header, real header_time,
                                         real lost_window_ns);
    message item;
    slots_seen++;
    slots_truncated++;
    for (int lane = 0; lane < SEGMENTS; lane++) begin
      if (header[64*lane + 32 +: 9] != 9'd0) begin
        item = find_on_wire(header[64*lane +: 16], header_time, lost_window_ns);
        if (item != null) begin
          item.abort_allowed = 1;
          if (int'(header[64*lane + 24 +: 8]) > item.wire_last) begin
            item.wire_last = int'(header[64*lane + 24 +: 8]);
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Acknowledgments
  // ---------------------------------------------------------------------------

  typedef struct {
    real         release_time;
    logic [31:0] data;
    int          serial;
    bit          legitimate;
  } ack_item_t;

  ack_item_t  ack_queue [$];
  int         acks_sent = 0;

  function automatic void ack_push(real release_time, logic [31:0] data, int serial, bit legitimate);
    ack_item_t item;
    int        position;
    item.release_time = release_time;
    item.data         = data;
    item.serial       = serial;
    item.legitimate   = legitimate;
    position = ack_queue.size();
    while (position > 0 && ack_queue[position - 1].release_time > release_time) begin
      position--;
    end
    ack_queue.insert(position, item);
  endfunction

  function automatic void schedule_ack(message item, int segment, bit legitimate);
    real release_time;
    by_serial[item.serial] = item;
    if (legitimate && chance(ack_drop_percent)) begin
      return;
    end
    release_time = $realtime + uniform(ack_delay_min_ns, ack_delay_max_ns);
    ack_push(release_time, item.acknowledgment(segment), item.serial, legitimate);
    if (chance(ack_duplicate_percent)) begin
      ack_push(release_time + uniform(0.0, ack_delay_max_ns), item.acknowledgment(segment), item.serial, legitimate);
    end
  endfunction

  // Every message delivered in part and not completed is acknowledged again
  function automatic void resend_acks();
    foreach (live_by_id[id]) begin
      if (live_by_id[id].delivered > 0 && !live_by_id[id].acks_withheld && !live_by_id[id].single_ack) begin
        schedule_ack(live_by_id[id], live_by_id[id].delivered - 1, 1);
      end
    end
  endfunction

  // An acknowledgment counts for the bench when it names the message's own
  // entry and every segment was delivered, whatever the reason it was sent.
  function automatic void ack_accepted(ack_item_t accepted);
    message item;
    int     segment;
    acks_sent++;
    if (core_ports_closed()) begin
      error($sformatf("acknowledgment 0x%08h accepted while rst_core_n is low", accepted.data));
    end
    if (!by_serial.exists(accepted.serial)) begin
      return;
    end
    item    = by_serial[accepted.serial];
    segment = int'(accepted.data[7:0]);
    if (item.lost || item.outcome != OUTCOME_NONE || core_in_reset || item.index < 0
        || accepted.data[15:8] != 8'(item.index) || accepted.data[31:16] != item.id) begin
      return;
    end
    if (segment > item.acked && segment < item.delivered) begin
      item.acked = segment;
    end
    if (segment == item.segments() - 1 && item.delivered == item.segments() && item.final_ack_time < 0.0) begin
      item.final_ack_time = $realtime;
    end
  endfunction

  // Acknowledgment of a segment whose header is on the wire and whose trailer is not
  int early_serial  = -1;
  int early_segment = -1;

  function automatic void header_seen(stream_word_t header);
    message item;
    if (early_serial < 0 || !by_serial.exists(early_serial)) begin
      return;
    end
    item = by_serial[early_serial];
    for (int lane = 0; lane < SEGMENTS; lane++) begin
      if (header[64*lane +: 16] == item.id && int'(header[64*lane + 24 +: 8]) == early_segment
          && header[64*lane + 32 +: 9] != 9'd0) begin
        ack_push($realtime, {item.id, header[64*lane + 16 +: 8], 8'(early_segment)}, early_serial, 0);
        early_serial = -1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  function automatic void completion_received(logic [63:0] data);
    completion_t fields;
    message      item;
    outcome_t    result;
    string       problem;
    fields = completion_t'(data);
    result = fields.status == STATUS_ABORTED ? OUTCOME_ABORTED : OUTCOME_OK;
    if (core_ports_closed()) begin
      error($sformatf("completion 0x%016h handed over while rst_core_n is low", data));
      return;
    end
    if (fields.zero_high != 0 || fields.zero_mid != 0 || fields.zero_low != 0) begin
      error($sformatf("completion 0x%016h has reserved bits set", data));
    end
    if (!live_by_id.exists(int'(fields.id))) begin
      error($sformatf("completion 0x%016h (id 0x%04h, status %0d) names no live message", data, fields.id,
                      fields.status));
      return;
    end
    item = live_by_id[int'(fields.id)];
    if (item.index < 0) begin
      index_learned(item, int'(fields.index), "completion");
    end
    if (data != item.completion(result)) begin
      error($sformatf("completion 0x%016h, expected 0x%016h for %s", data, item.completion(result), item.describe()));
    end
    if (frames_lost_allowed && result == OUTCOME_ABORTED) begin
      item.abort_allowed = 1;
    end
    problem = item.completion_error(result, $realtime);
    if (problem != "") begin
      error($sformatf("completion of %s: %s", item.describe(), problem));
    end

    // No read of the message may still be outstanding
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_busy[tag] && tag_owner[tag] == item) begin
        error($sformatf("completion of %s while its read of segment %0d (tag %0d) is outstanding", item.describe(),
                        tag_segment[tag], tag));
      end
    end

    // A tx reset aborts a message once the frames that it voided are
    // reported, within the host latency, and no segment is cut after that
    if (result == OUTCOME_ABORTED && item.abort_cause == "tx reset" && !item.abort_expected && host_within_contract
        && item.last_read_time > tx_reset_time + HOST_LATENCY_NS + 4.0 * slot_period_ns) begin
      error($sformatf("%s read at %0.1f ns, after the tx reset at %0.1f ns had aborted it", item.describe(),
                      item.last_read_time, tx_reset_time));
    end

    stop_counting(item);
    item.outcome         = result;
    item.completion_time = $realtime;
    outstanding--;
    live_by_id.delete(int'(fields.id));
    if (live_by_index.exists(item.index) && live_by_index[item.index] == item) begin
      live_by_index.delete(item.index);
    end
    freed_order.push_back(item.index);
    last_completion_time = $realtime;
    if (result == OUTCOME_OK) begin
      ok_count++;
      ok_total++;
    end else begin
      aborted_count++;
      aborted_total++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets and exposure to aborts
  // ---------------------------------------------------------------------------

  function automatic void expose_live(string cause);
    foreach (live_by_id[id]) begin
      live_by_id[id].abort_allowed = 1;
      live_by_id[id].abort_cause   = cause;
    end
  endfunction

  function automatic void core_reset_asserted();
    message victims [$];
    core_in_reset   = 1;
    core_reset_time = $realtime;
    enable_time     = 1.0e18;
    core_resets++;
    epoch++;
    foreach (live_by_id[id]) begin
      victims.push_back(live_by_id[id]);
    end
    foreach (victims[position]) begin
      lose(victims[position]);
    end
    live_by_id.delete();
    live_by_index.delete();
    intake_count = 0;
    freed_order.delete();
    ok_count      = 0;
    aborted_count = 0;
  endfunction

  function automatic void core_reset_released();
    core_in_reset     = 0;
    core_release_time = $realtime;
    trailers          = 0;
  endfunction

  // Messages already cut lose their frames in a tx reset, queued ones stay
  function automatic void tx_reset_asserted();
    tx_in_reset   = 1;
    tx_reset_time = $realtime;
    tx_resets++;
    build_figure_of.delete();
    foreach (live_by_id[id]) begin
      if (live_by_id[id].reads > 0) begin
        live_by_id[id].abort_allowed = 1;
        live_by_id[id].abort_cause   = "tx reset";
      end
    end
  endfunction

  function automatic void tx_reset_released();
    tx_in_reset     = 0;
    tx_release_time = $realtime;
    silent_before   = LEAD_MIN - 1;
    foreach (live_by_id[id]) begin
      if (live_by_id[id].reads > 0) begin
        live_by_id[id].abort_allowed = 1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  function automatic int live_count();
    return live_by_id.size();
  endfunction

  function automatic void report_stuck();
    int shown;
    shown = 0;
    foreach (live_by_id[id]) begin
      if (shown < 6) begin
        error($sformatf("no completion for %s", live_by_id[id].describe()));
      end
      shown++;
    end
    if (shown > 6) begin
      note($sformatf("%0d more messages without completion", shown - 6));
    end
  endfunction

endpackage
