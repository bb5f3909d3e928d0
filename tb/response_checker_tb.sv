`timescale 1ns / 1ps

module response_checker_tb;

  import checker_model_pkg::*;

  localparam bit [1:0] RESPONSE_OKAY = 2'd0;
  localparam bit [1:0] RESPONSE_SLVERR = 2'd2;
  localparam bit [1:0] RESPONSE_DECERR = 2'd3;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0004;
  localparam bit [15:0] ADDRESS_SCRATCH = 16'h0008;
  localparam bit [15:0] ADDRESS_INGRESS_BEATS = 16'h0100;
  localparam bit [15:0] ADDRESS_EVENT_WORDS = 16'h0104;
  localparam bit [15:0] ENGINE = 16'h1000;
  localparam bit [15:0] ADDRESS_TPL_DATA = ENGINE + 16'h000;
  localparam bit [15:0] ADDRESS_TPL_FLAGS_LO = ENGINE + 16'h020;
  localparam bit [15:0] ADDRESS_TPL_FLAGS_HI = ENGINE + 16'h024;
  localparam bit [15:0] ADDRESS_TPL_WRITE = ENGINE + 16'h028;
  localparam bit [15:0] ADDRESS_STEP_LO = ENGINE + 16'h030;
  localparam bit [15:0] ADDRESS_STEP_HI = ENGINE + 16'h034;
  localparam bit [15:0] ADDRESS_STEP_WRITE = ENGINE + 16'h038;
  localparam bit [15:0] ADDRESS_START_STEP = ENGINE + 16'h040;
  localparam bit [15:0] ADDRESS_START_PAYLOAD = ENGINE + 16'h044;
  localparam bit [15:0] ADDRESS_START_CONN = ENGINE + 16'h048;
  localparam bit [15:0] ADDRESS_VERDICTS_PASS = ENGINE + 16'h080;
  localparam bit [15:0] ADDRESS_VERDICTS_FAIL = ENGINE + 16'h084;
  localparam bit [15:0] ADDRESS_TX_REQUESTS = ENGINE + 16'h088;
  localparam bit [15:0] ADDRESS_WINDOWS = ENGINE + 16'h08C;
  localparam bit [15:0] LANE_BEATS = 16'h000;
  localparam bit [15:0] LANE_SEGMENTS = 16'h004;
  localparam bit [15:0] LANE_VERDICTS = 16'h008;
  localparam bit [15:0] LANE_UNEXPECTED = 16'h00C;
  localparam bit [15:0] LANE_CAPTURES = 16'h010;
  localparam bit [15:0] LANE_EVENTS = 16'h014;
  localparam bit [15:0] LANE_WINDOW_WAIT = 16'h018;
  localparam bit [15:0] LANE_COMPARE_CONTROL = 16'h01C;
  localparam bit [15:0] LANE_MAX_WINDOW_LATENCY = 16'h020;
  localparam bit [15:0] LANE_MAX_CONTEXT_LOOP = 16'h024;
  localparam bit [31:0] ID_VALUE = 32'h5052_4301;

  localparam int TEMPLATE_WRITE_BOUND = 520;
  localparam int TEMPLATE_WRITE_IDLE_BOUND = 24;
  localparam int CLEAR_CYCLES = 260;
  localparam int CLEAR_BOUND = 400;
  // a start command gets its transmit request about 10 cycles after the access begins, so
  // this bound only tells a slow answer from none
  localparam int START_TRANSMIT_BOUND = 200;
  // a lane that a malformed beat holds up shows as a drain that takes longer than this
  localparam int RUNNING_DRAIN_BOUND = 600;
  localparam int WINDOW_LATENCY_LIMIT = 12;
  localparam int WINDOW_LATENCY_ALONE = 7;
  localparam int WINDOW_LATENCY_LOADING_BOUND = 23;
  localparam int CONTEXT_LOOP_LIMIT = 6;
  localparam real GOAL_GBPS = 217.0;
  localparam int ALTERNATE_RESPONSES = 14;
  localparam int HEADER_NAME = 50;
  localparam int EXACT_LEAD_FIRST = 8;
  localparam int EXACT_LEAD_LAST = 20;

  // ports
  logic clk;
  logic rst_n;
  logic axi_rst_n;
  logic seg_valid;
  logic seg_ready;
  logic [255:0] seg_data;
  logic [31:0] seg_side;
  logic ev_valid;
  logic ev_ready;
  logic [63:0] ev_data;
  logic tx_valid;
  logic tx_ready;
  logic [63:0] tx_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_clk_phase;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  response_checker dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .seg_side      (seg_side),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_clk_phase (axi_clk_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  real period_ns;
  real drive_delay_ns;
  string test_name;
  int unsigned random_state;
  int unsigned junk_state;
  longint watchdog_cycles;

  // scoreboard
  response_model model;
  int errors;
  int notes_printed;
  longint cycle;
  bit judging;
  bit core_flush;
  bit phase_checking;
  logic previous_phase;

  // core reset observation
  longint core_assert_cycle;
  longint core_release_cycle;
  bit core_clearing;
  longint last_clear_cycles;

  // axi reset observation
  longint axi_assert_edge;
  bit axi_in_reset;

  // ingress and output statistics
  bit beat_taken;
  longint beats_in;
  longint bytes_in;
  longint events_out;
  longint transmits_out;
  longint window_start;
  longint window_end;
  longint window_beats;
  longint window_bytes;
  longint window_offered;
  longint window_events;
  longint segment_count;
  longint segment_switches;
  longint segment_returns_after_one;
  longint segment_returns_after_two;
  int recent_connections [LANES][$];
  longint start_tx_cycle [CONNECTIONS];
  longint last_event_cycle;
  int last_event_lane;
  longint merge_switches;
  bit seg_ready_dropped;

  // axi observation at each axi_clk edge
  bit last_edge_axi;
  longint axi_edges;
  longint aligned_cycle;
  bit aw_handshake;
  bit w_handshake;
  bit b_handshake;
  bit ar_handshake;
  bit r_handshake;
  bit [1:0] edge_bresp;
  bit [31:0] edge_rdata;
  bit [1:0] edge_rresp;
  bit holding_b;
  bit [1:0] held_bresp;
  bit holding_r;
  bit [31:0] held_rdata;
  bit [1:0] held_rresp;
  longint write_accept_cycle;
  longint write_response_cycle;
  longint read_response_cycle;
  longint access_start_cycle;
  bit [31:0] start_step_written;
  bit [31:0] start_payload_written;
  bit start_registers_known;

  // traffic
  bit ingress_enabled;
  int rotation;
  bit [7:0] pending_bytes [CONNECTIONS][$];
  int pending_segments [CONNECTIONS][$];
  int ready_list [LANES][$];
  bit listed [CONNECTIONS];

  // connections served as a group, one segment of each member in turn
  int group_leader [CONNECTIONS];
  int group_members [CONNECTIONS][$];
  int group_queued [CONNECTIONS];
  int group_order [LANES][$];
  bit [255:0] lane_beat_data [LANES][$];
  bit [31:0] lane_beat_side [LANES][$];
  bit [255:0] direct_data [$];
  bit [31:0] direct_side [$];
  bit offer_direct;
  int direct_outstanding;
  bit timed_waiting;
  bit timed_offered;
  bit timed_phase;
  bit [255:0] timed_data;
  bit [31:0] timed_side;
  bit auto_respond [CONNECTIONS];
  int responses_left [CONNECTIONS];
  bit owed_response [CONNECTIONS];
  bit [63:0] owed_request [CONNECTIONS];
  int back_to_back_percent;

  // beats that break the segment rules, each group sent whole between two segments of its lane
  bit [255:0] stray_data [LANES][$];
  bit [31:0] stray_side [LANES][$];
  int stray_beats [LANES][$];
  int stray_percent;

  // connections whose own event words and transmit requests are not judged, and what they made
  bit unjudged [CONNECTIONS];
  longint unsigned unjudged_events [LANES];
  longint unsigned unjudged_verdicts [LANES];
  longint unsigned unjudged_passes;
  longint unsigned unjudged_fails;
  longint unsigned unjudged_transmits;

  // per lane, the connection whose first beat without the end flag is still open, or -1, and
  // the beats of judged connections that ended such a segment of an unjudged one
  int open_first [LANES];
  longint interruptions;

  // response policy
  int field_min;
  int field_max;
  bit pad_to_beats;
  int segment_bytes;
  bit segment_any_length;
  int segment_plan [$];
  int field_plan [$];
  bit field_by_response;
  int response_number;
  int mismatch_percent;
  int too_long_percent;
  int empty_field_percent;
  int trailing_bytes;
  int case_percent;
  longint case_changes;
  longint header_corruptions;

  // event words of each connection, kept for the directed header-name phases
  bit keep_events;
  bit [63:0] seen_events [CONNECTIONS][$];

  // COMPARE_CONTROL.EXACT_CASE of each lane by the writes that the interface says take effect
  bit exact_set [LANES];

  // templates and steps waiting to be loaded
  int load_lines [$];
  int load_steps [$];

  // helpers

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // values for AXI lines whose valid is low, drawn apart from the traffic
  function automatic bit [31:0] junk_word();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (notes_printed < 40) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
      notes_printed++;
    end
  endfunction

  function automatic bit [31:0] side_word(int connection, int count, bit first, bit last);
    bit [31:0] side;
    side = 32'd0;
    side[10:0] = connection[10:0];
    side[16:11] = count[5:0];
    side[17] = first;
    side[18] = last;
    return side;
  endfunction

  function automatic bit [15:0] lane_address(int lane, bit [15:0] offset);
    return 16'h2000 + 16'(lane) * 16'h1000 + offset;
  endfunction

  // observation at every clk edge

  always @(posedge clk) begin
    cycle++;
    observe();
  end

  function automatic void observe();
    last_edge_axi = (axi_clk_phase === 1'b1);
    beat_taken = (seg_valid === 1'b1) && (seg_ready === 1'b1);
    if (judging) begin
      if (cycle - core_release_cycle > 4) begin
        check_known();
      end
      check_phase();
      check_core_reset();
    end
    if (judging && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      observe_event();
    end
    if (beat_taken) begin
      observe_beat();
    end
    if (judging && tx_valid === 1'b1 && tx_ready === 1'b1) begin
      observe_transmit();
    end
    if (judging && seg_ready !== 1'b1 && !core_flush && !core_clearing) begin
      seg_ready_dropped = 1'b1;
    end
    if (last_edge_axi) begin
      observe_axi();
    end
    if (cycle >= window_start && cycle < window_end) begin
      if (seg_valid === 1'b1) begin
        window_offered++;
      end
      if (beat_taken) begin
        window_beats++;
        window_bytes += seg_side[16:11];
      end
      if (ev_valid === 1'b1 && ev_ready === 1'b1) begin
        window_events++;
      end
    end
  endfunction

  function automatic void check_known();
    if ($isunknown({seg_ready, ev_valid, tx_valid, axi_clk_phase})) begin
      fail($sformatf("unknown control output: seg_ready %b ev_valid %b tx_valid %b axi_clk_phase %b",
                     seg_ready, ev_valid, tx_valid, axi_clk_phase));
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("unknown AXI handshake output");
    end
    if (ev_valid === 1'b1 && $isunknown(ev_data)) begin
      fail("unknown bits in a valid event word");
    end
    if (tx_valid === 1'b1 && $isunknown(tx_data)) begin
      fail("unknown bits in a valid transmit request");
    end
  endfunction

  // axi_clk rises on every second clk edge; a core reset may set its phase anew
  function automatic void check_phase();
    if (!rst_n || cycle - core_release_cycle < 4) begin
      phase_checking = 1'b0;
      return;
    end
    if (phase_checking && axi_clk_phase === previous_phase) begin
      fail("axi_clk_phase does not alternate");
    end
    previous_phase = axi_clk_phase;
    phase_checking = 1'b1;
  endfunction

  function automatic void check_core_reset();
    longint since;
    if (!rst_n) begin
      since = cycle - core_assert_cycle;
      if (since > 4 && seg_ready === 1'b1) begin
        fail("seg_ready high while the core is in reset");
      end
      if (since > 6 && (ev_valid === 1'b1 || tx_valid === 1'b1)) begin
        fail("ev_valid or tx_valid high while the core is in reset");
      end
    end else if (core_clearing) begin
      since = cycle - core_release_cycle;
      if (seg_ready === 1'b1) begin
        core_clearing = 1'b0;
        last_clear_cycles = since;
        if (since < CLEAR_CYCLES) begin
          fail($sformatf("seg_ready rose %0d cycles after rst_n release, before the context clear can end", since));
        end
      end else if (since > CLEAR_BOUND) begin
        fail($sformatf("seg_ready still low %0d cycles after rst_n release", since));
        core_clearing = 1'b0;
      end
    end
  endfunction

  function automatic void observe_event();
    bit [63:0] word;
    string message;
    int lane;
    word = ev_data;
    events_out++;
    if (core_flush) begin
      return;
    end
    lane = int'(word[51:50]);
    if (last_event_cycle == cycle - 1 && lane != last_event_lane) begin
      merge_switches++;
    end
    last_event_cycle = cycle;
    last_event_lane = lane;
    if (unjudged[int'(word[60:50])]) begin
      unjudged_events[lane]++;
      if (word[63:61] == EVENT_VERDICT) begin
        unjudged_verdicts[lane]++;
        if (word[40:38] == 3'd0) begin
          unjudged_passes++;
        end else begin
          unjudged_fails++;
        end
      end
      return;
    end
    message = model.check_event(word);
    if (message != "") begin
      fail(message);
    end
    if (keep_events) begin
      seen_events[int'(word[60:50])].push_back(word);
    end
  endfunction

  function automatic void observe_beat();
    int connection;
    int lane;
    bit continues;
    string message;
    connection = int'(seg_side[10:0]);
    beats_in++;
    bytes_in += seg_side[16:11];
    if (offer_direct) begin
      direct_outstanding--;
    end
    if (timed_offered) begin
      timed_offered = 1'b0;
      if (last_edge_axi != timed_phase) begin
        fail("bench: timed beat taken in the other axi_clk phase");
      end
    end
    if (core_flush) begin
      return;
    end
    lane = connection % LANES;
    continues = !seg_side[17] && open_first[lane] == connection;
    if (open_first[lane] >= 0 && !continues && unjudged[open_first[lane]] && !unjudged[connection]) begin
      interruptions++;
    end
    open_first[lane] = (continues || seg_side[18]) ? -1 : connection;

    // counted as taken, and SEGMENTS counts its start flags, but kept from the model's segments
    if (unjudged[connection]) begin
      model.ingress_beats++;
      model.lane_beats[connection % LANES]++;
      model.lane_segments[connection % LANES] += seg_side[17];
      return;
    end
    message = model.beat(connection, int'(seg_side[16:11]), seg_side[17], seg_side[18], seg_data);
    if (message != "") begin
      fail({"bench: ", message});
    end
    if (seg_side[18]) begin
      try_respond(connection);
    end
  endfunction

  function automatic void observe_transmit();
    bit [63:0] word;
    int connection;
    string message;
    word = tx_data;
    connection = int'(word[63:53]);
    transmits_out++;
    if (start_tx_cycle[connection] < 0) begin
      start_tx_cycle[connection] = cycle;
    end
    if (core_flush) begin
      return;
    end

    // still numbered with every other request
    if (unjudged[connection]) begin
      unjudged_transmits++;
      if (word[34:28] != 7'(model.tx_sequence)) begin
        fail($sformatf("transmit request %016h carries sequence number %0d, expected %0d", word, word[34:28],
                       model.tx_sequence));
      end
      model.tx_sequence = (model.tx_sequence + 1) % 128;
      return;
    end
    message = model.transfer_tx(word);
    if (message != "") begin
      fail(message);
      return;
    end
    owed_response[connection] = 1'b1;
    owed_request[connection] = word;
    try_respond(connection);
  endfunction

  function automatic void observe_axi();
    axi_edges++;
    aw_handshake = (s_axi_awvalid === 1'b1) && (s_axi_awready === 1'b1);
    w_handshake = (s_axi_wvalid === 1'b1) && (s_axi_wready === 1'b1);
    b_handshake = (s_axi_bvalid === 1'b1) && (s_axi_bready === 1'b1);
    ar_handshake = (s_axi_arvalid === 1'b1) && (s_axi_arready === 1'b1);
    r_handshake = (s_axi_rvalid === 1'b1) && (s_axi_rready === 1'b1);
    edge_bresp = s_axi_bresp;
    edge_rdata = s_axi_rdata;
    edge_rresp = s_axi_rresp;
    if (!judging) begin
      return;
    end

    // a response, once offered, stays until taken
    if (axi_rst_n && holding_b && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp)) begin
      fail("write response withdrawn or changed before it was taken");
    end
    if (axi_rst_n && holding_r && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp)) begin
      fail("read response withdrawn or changed before it was taken");
    end
    holding_b = axi_rst_n && (s_axi_bvalid === 1'b1) && (s_axi_bready !== 1'b1);
    held_bresp = s_axi_bresp;
    holding_r = axi_rst_n && (s_axi_rvalid === 1'b1) && (s_axi_rready !== 1'b1);
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;

    if (axi_in_reset && axi_edges - axi_assert_edge > 3) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0) begin
        fail("AXI slave handshake outputs not low in axi_rst_n");
      end
    end
  endfunction

  // traffic

  function automatic void list_connection(int connection, bit at_front);
    int lane;
    lane = connection % LANES;
    if (listed[connection]) begin
      return;
    end
    listed[connection] = 1'b1;
    if (at_front) begin
      ready_list[lane].push_front(connection);
    end else begin
      ready_list[lane].push_back(connection);
    end
  endfunction

  function automatic void queue_segment(int connection, bit [7:0] bytes [$], int length);
    for (int index = 0; index < length; index++) begin
      pending_bytes[connection].push_back(bytes[index]);
    end
    pending_segments[connection].push_back(length);
  endfunction

  function automatic void queue_response(int connection, bit [7:0] bytes [$], int lengths [$]);
    int offset;
    offset = 0;
    foreach (lengths[index]) begin
      for (int count = 0; count < lengths[index]; count++) begin
        pending_bytes[connection].push_back(bytes[offset + count]);
      end
      pending_segments[connection].push_back(lengths[index]);
      offset += lengths[index];
    end
    offer_connection(connection);
  endfunction

  function automatic void form_group(int members [$]);
    foreach (members[index]) begin
      group_leader[members[index]] = members[0];
      if (members[index] % LANES != members[0] % LANES) begin
        fail($sformatf("bench: group of connection %0d spans two lanes", members[0]));
      end
    end
    group_members[members[0]] = members;
  endfunction

  function automatic void offer_connection(int connection);
    if (group_leader[connection] < 0) begin
      list_connection(connection, 1'b0);
    end else begin
      release_group(group_leader[connection]);
    end
  endfunction

  // a group enters its lane once every member has a response waiting
  function automatic void release_group(int leader);
    int rounds;
    if (group_queued[leader] > 0) begin
      return;
    end
    rounds = 0;
    foreach (group_members[leader][index]) begin
      int waiting;
      waiting = pending_segments[group_members[leader][index]].size();
      if (waiting == 0) begin
        return;
      end
      if (waiting > rounds) begin
        rounds = waiting;
      end
    end
    for (int round = 0; round < rounds; round++) begin
      foreach (group_members[leader][index]) begin
        int member;
        member = group_members[leader][index];
        if (round < pending_segments[member].size()) begin
          group_order[leader % LANES].push_back(member);
          group_queued[leader]++;
        end
      end
    end
  endfunction

  function automatic void try_respond(int connection);
    bit [7:0] bytes [$];
    int lengths [$];
    if (!owed_response[connection] || !auto_respond[connection] || responses_left[connection] == 0) begin
      return;
    end
    if (model.waiting_for_tx(connection) || model.connection_state(connection) != STATE_ACTIVE) begin
      return;
    end
    if (model.current[connection % LANES] != null && model.current[connection % LANES].connection == connection) begin
      return;
    end
    owed_response[connection] = 1'b0;
    if (responses_left[connection] > 0) begin
      responses_left[connection]--;
    end
    response_number = responses_left[connection];
    build_response(int'(owed_request[connection][43:36]), bytes, lengths);
    queue_response(connection, bytes, lengths);
  endfunction

  function automatic bit [7:0] plain_byte();
    return (random_below(4) == 0) ? 8'(8'h30 + random_below(10)) : 8'(8'h41 + random_below(26));
  endfunction

  function automatic bit [7:0] field_byte();
    return 8'(8'h61 + random_below(26));
  endfunction

  function automatic bit ascii_letter(bit [7:0] value);
    return (value >= 8'h41 && value <= 8'h5A) || (value >= 8'h61 && value <= 8'h7A);
  endfunction

  // equality of a received byte with a template byte, header_name being bit 50 of its line
  function automatic bit template_equal(bit header_name, bit [7:0] value, bit [7:0] expected);
    if (value == expected) begin
      return 1'b1;
    end
    return header_name && ascii_letter(expected) && (value ^ expected) == 8'h20;
  endfunction

  // walks the template from byte 0 of its line and answers it, with the policy's faults
  function automatic void build_response(int line, output bit [7:0] bytes [$], output int lengths [$]);
    int template_length;
    int field_count;
    int field_lengths [$];
    int corrupt_at;
    int long_field;
    int at_line;
    int at_position;
    int offset;
    int total;
    int field_index;
    bit done;
    bytes.delete();
    lengths.delete();

    // measure the template
    template_length = 0;
    field_count = 0;
    at_line = line;
    at_position = 0;
    done = 1'b0;
    while (!done) begin
      bit [63:0] flags;
      flags = model.store.flags[at_line];
      template_length++;
      if (capture_mark(flags, at_position)) begin
        field_count++;
      end
      if (end_mark(flags, at_position) || template_length > 2048) begin
        done = 1'b1;
      end else if (at_position == 31) begin
        at_position = 0;
        at_line = (at_line + 1) % LINES;
      end else begin
        at_position++;
      end
    end

    // field lengths
    for (int attempt = 0; attempt < 40; attempt++) begin
      field_lengths.delete();
      total = template_length;
      for (int field = 0; field < field_count; field++) begin
        int length;
        length = random_range(field_min, field_max);
        if (random_below(100) < empty_field_percent) begin
          length = 0;
        end
        field_lengths.push_back(length);
        total += length;
      end
      if (!pad_to_beats || field_count == 0) begin
        break;
      end
      begin
        int last;
        last = field_lengths[field_count - 1];
        total -= last;
        last = (32 - (total % 32)) % 32;
        if (last >= 1 && last <= field_max) begin
          field_lengths[field_count - 1] = last;
          break;
        end
      end
    end
    foreach (field_plan[index]) begin
      if (index < field_count) begin
        field_lengths[index] = field_plan[index];
      end
    end
    if (field_by_response && field_count > 0) begin
      field_lengths[0] = response_number % 8;
    end
    long_field = -1;
    if (field_count > 0 && random_below(100) < too_long_percent) begin
      long_field = random_below(field_count);
      field_lengths[long_field] = random_range(17, 26);
    end
    corrupt_at = (random_below(100) < mismatch_percent) ? random_below(template_length) : -1;

    // bytes
    at_line = line;
    at_position = 0;
    offset = 0;
    field_index = 0;
    done = 1'b0;
    while (!done) begin
      bit [63:0] flags;
      bit [7:0] expected;
      flags = model.store.flags[at_line];
      expected = model.store.data[at_line][at_position];
      if (capture_mark(flags, at_position)) begin
        for (int count = 0; count < field_lengths[field_index]; count++) begin
          bit [7:0] value;
          value = field_byte();
          if (template_equal(flags[HEADER_NAME], value, expected)) begin
            value = 8'h7E;
          end
          bytes.push_back(value);
        end
        field_index++;
        bytes.push_back(expected);
      end else if (!flags[at_position]) begin
        bytes.push_back(8'(8'h20 + random_below(95)));
      end else if (offset == corrupt_at) begin
        // a letter with bit 5 flipped still matches in a header-name line, so those lines flip bit 0
        if (flags[HEADER_NAME]) begin
          bytes.push_back(expected ^ 8'h01);
          header_corruptions++;
        end else begin
          bytes.push_back(expected ^ 8'h20);
        end
      end else if (flags[HEADER_NAME] && ascii_letter(expected)) begin
        // no random draw outside header-name lines, so the other runs keep their traffic
        if (random_below(100) < case_percent) begin
          bytes.push_back(expected ^ 8'h20);
          case_changes++;
        end else begin
          bytes.push_back(expected);
        end
      end else begin
        bytes.push_back(expected);
      end
      offset++;
      if (end_mark(flags, at_position) || offset > 2048) begin
        done = 1'b1;
      end else if (at_position == 31) begin
        at_position = 0;
        at_line = (at_line + 1) % LINES;
      end else begin
        at_position++;
      end
    end

    // segments
    total = bytes.size();
    offset = 0;
    foreach (segment_plan[index]) begin
      if (offset < total) begin
        int length;
        length = (segment_plan[index] < total - offset) ? segment_plan[index] : total - offset;
        lengths.push_back(length);
        offset += length;
      end
    end
    while (offset < total) begin
      int length;
      if (segment_any_length) begin
        length = random_range(1, 64);
      end else begin
        length = (segment_bytes == 0) ? 16 * random_range(1, 4) : segment_bytes;
      end
      if (length > total - offset) begin
        length = total - offset;
      end
      lengths.push_back(length);
      offset += length;
    end
    if (trailing_bytes > 0 && lengths[lengths.size() - 1] + trailing_bytes <= 64) begin
      for (int count = 0; count < trailing_bytes; count++) begin
        bytes.push_back(plain_byte());
      end
      lengths[lengths.size() - 1] += trailing_bytes;
    end
  endfunction

  // ingress driver

  function automatic void fill_lane(int lane);
    int connection;
    int length;
    bit grouped;
    bit [7:0] bytes [$];
    if (stray_beats[lane].size() > 0) begin
      if (random_below(100) < stray_percent) begin
        repeat (stray_beats[lane].pop_front()) begin
          lane_beat_data[lane].push_back(stray_data[lane].pop_front());
          lane_beat_side[lane].push_back(stray_side[lane].pop_front());
        end
        return;
      end
    end
    if (group_order[lane].size() > 0) begin
      connection = group_order[lane].pop_front();
      grouped = 1'b1;
    end else if (ready_list[lane].size() > 0) begin
      connection = ready_list[lane].pop_front();
      listed[connection] = 1'b0;
      grouped = 1'b0;
    end else begin
      return;
    end
    length = pending_segments[connection].pop_front();
    for (int index = 0; index < length; index++) begin
      bytes.push_back(pending_bytes[connection].pop_front());
    end
    split_segment(connection, bytes, lane_beat_data[lane], lane_beat_side[lane]);
    count_segment(lane, connection);
    if (grouped) begin
      group_queued[group_leader[connection]]--;
      release_group(group_leader[connection]);
    end else if (pending_segments[connection].size() > 0) begin
      list_connection(connection, random_below(100) < back_to_back_percent);
    end
  endfunction

  // switches, and returns after one (A, B, A) and two (A, B, C, A) other connections
  function automatic void count_segment(int lane, int connection);
    int recent [$];
    recent = recent_connections[lane];
    segment_count++;
    if (recent.size() == 0 || recent[0] != connection) begin
      segment_switches++;
      if (recent.size() > 1 && recent[1] == connection) begin
        segment_returns_after_one++;
      end else if (recent.size() > 2 && recent[1] != connection && recent[2] == connection) begin
        segment_returns_after_two++;
      end
    end
    recent_connections[lane].push_front(connection);
    if (recent_connections[lane].size() > 3) begin
      void'(recent_connections[lane].pop_back());
    end
  endfunction

  function automatic void split_segment(int connection, bit [7:0] bytes [$],
                                        ref bit [255:0] data_queue [$], ref bit [31:0] side_queue [$]);
    int length;
    int first_count;
    bit [255:0] data;
    length = bytes.size();
    first_count = (length > 32) ? 32 : length;
    data = 256'd0;
    for (int index = 0; index < first_count; index++) begin
      data[8 * index +: 8] = bytes[index];
    end
    data_queue.push_back(data);
    side_queue.push_back(side_word(connection, first_count, 1'b1, length <= 32));
    if (length > 32) begin
      data = 256'd0;
      for (int index = 32; index < length; index++) begin
        data[8 * (index - 32) +: 8] = bytes[index];
      end
      data_queue.push_back(data);
      side_queue.push_back(side_word(connection, length - 32, 1'b0, 1'b1));
    end
  endfunction

  function automatic void clear_unjudged_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      unjudged_events[lane] = 0;
      unjudged_verdicts[lane] = 0;
    end
    unjudged_passes = 0;
    unjudged_fails = 0;
    unjudged_transmits = 0;
  endfunction

  function automatic void clear_traffic();
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      pending_bytes[connection].delete();
      pending_segments[connection].delete();
      listed[connection] = 1'b0;
      owed_response[connection] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ready_list[lane].delete();
      group_order[lane].delete();
      lane_beat_data[lane].delete();
      lane_beat_side[lane].delete();
      recent_connections[lane].delete();
      open_first[lane] = -1;
      stray_data[lane].delete();
      stray_side[lane].delete();
      stray_beats[lane].delete();
    end
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      group_queued[connection] = 0;
    end
    direct_data.delete();
    direct_side.delete();
    direct_outstanding = 0;
    offer_direct = 1'b0;
    timed_waiting = 1'b0;
    timed_offered = 1'b0;
  endfunction

  function automatic bit traffic_idle();
    if (seg_valid || direct_data.size() > 0 || timed_waiting) begin
      return 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_list[lane].size() > 0 || group_order[lane].size() > 0 || lane_beat_data[lane].size() > 0
          || stray_beats[lane].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void drive_ingress();
    if (seg_valid && beat_taken) begin
      seg_valid = 1'b0;
    end
    if (!rst_n || core_flush) begin
      seg_valid = 1'b0;
      offer_direct = 1'b0;
      return;
    end
    if (seg_valid) begin
      return;
    end

    // taken at the next edge, whose phase is the opposite of this one
    if (timed_waiting) begin
      if (last_edge_axi != timed_phase) begin
        seg_data = timed_data;
        seg_side = timed_side;
        seg_valid = 1'b1;
        offer_direct = 1'b0;
        timed_waiting = 1'b0;
        timed_offered = 1'b1;
      end
      return;
    end

    if (direct_data.size() > 0) begin
      seg_data = direct_data.pop_front();
      seg_side = direct_side.pop_front();
      seg_valid = 1'b1;
      offer_direct = 1'b1;
      return;
    end
    offer_direct = 1'b0;
    if (!ingress_enabled) begin
      return;
    end
    for (int step = 0; step < LANES; step++) begin
      int lane;
      lane = (rotation + step) % LANES;
      if (lane_beat_data[lane].size() == 0) begin
        fill_lane(lane);
      end
      if (lane_beat_data[lane].size() > 0) begin
        seg_data = lane_beat_data[lane].pop_front();
        seg_side = lane_beat_side[lane].pop_front();
        seg_valid = 1'b1;
        rotation = (lane + 1) % LANES;
        return;
      end
    end
  endfunction

  initial begin : ingress_driver
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      drive_ingress();
    end
  end

  // cycle helpers

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(drive_delay_ns);
  endtask

  task automatic wait_drain(int limit);
    longint deadline;
    deadline = cycle + limit;
    while (cycle < deadline) begin
      if (traffic_idle() && model.events_outstanding() == 0 && model.tx_outstanding() == 0) begin
        break;
      end
      wait_cycles(1);
    end
    if (!traffic_idle() || model.events_outstanding() != 0 || model.tx_outstanding() != 0) begin
      fail($sformatf("no drain after %0d cycles: %0d event words and %0d transmit requests still expected",
                     limit, model.events_outstanding(), model.tx_outstanding()));
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.expected_events[lane].size() > 0) begin
          fail($sformatf("lane %0d next expected event %s", lane, event_text(model.expected_events[lane][0].word)));
        end
      end
    end
  endtask

  task automatic stop_responding();
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      auto_respond[connection] = 1'b0;
    end
  endtask

  task automatic begin_window(int length);
    window_start = cycle + 1;
    window_end = cycle + 1 + length;
    window_beats = 0;
    window_bytes = 0;
    window_offered = 0;
    window_events = 0;
  endtask

  task automatic end_window(string label, output real gbps, output real beat_rate);
    while (cycle < window_end) begin
      wait_cycles(1);
    end
    gbps = real'(window_bytes) * 8.0 / (real'(window_end - window_start) * period_ns);
    beat_rate = (window_offered == 0) ? 0.0 : real'(window_beats) / real'(window_offered);
    $display("%s: %0d beats and %0d bytes in cycles %0d to %0d, %0d cycles with a beat offered, %0d event words, %.4f beats taken an offered cycle, %.2f Gb/s",
             label, window_beats, window_bytes, window_start, window_end, window_offered, window_events, beat_rate, gbps);
  endtask

  // axi master

  task automatic axi_edge();
    do begin
      @(posedge clk);
      #(drive_delay_ns);
    end while (!last_edge_axi);
    aligned_cycle = cycle;
  endtask

  task automatic axi_align();
    if (aligned_cycle != cycle) begin
      axi_edge();
    end
  endtask

  task automatic axi_idle_signals();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int address_lag, input int data_lag, input int ready_lag,
                           output bit [1:0] response, output bit completed);
    int edges;
    bit address_done;
    bit data_done;
    response = RESPONSE_OKAY;
    completed = 1'b0;
    edges = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    write_accept_cycle = 0;
    while (!axi_rst_n) begin
      axi_edge();
    end
    axi_align();
    access_start_cycle = cycle;
    s_axi_awaddr = 16'(junk_word());
    s_axi_wdata = junk_word();
    s_axi_wstrb = 4'(junk_word());
    forever begin
      if (!address_done && edges >= address_lag) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!data_done && edges >= data_lag) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      s_axi_bready = (edges >= ready_lag);
      axi_edge();
      edges++;
      if (!axi_rst_n) begin
        axi_idle_signals();
        return;
      end
      if (aw_handshake) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 16'(junk_word());
      end
      if (w_handshake) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = junk_word();
        s_axi_wstrb = 4'(junk_word());
      end
      if (address_done && data_done && write_accept_cycle == 0) begin
        write_accept_cycle = cycle;
      end
      if (b_handshake) begin
        if (!address_done || !data_done) begin
          fail($sformatf("write response to %04h before its address and data were taken", address));
        end
        response = edge_bresp;
        completed = 1'b1;
        write_response_cycle = cycle;
        s_axi_bready = 1'b0;
        return;
      end
      if (edges > 4000) begin
        fail($sformatf("write to %04h got no response", address));
        axi_idle_signals();
        return;
      end
    end
  endtask

  task automatic axi_read(input bit [15:0] address, input int ready_lag,
                          output bit [31:0] data, output bit [1:0] response, output bit completed);
    int edges;
    bit address_done;
    response = RESPONSE_OKAY;
    data = 32'd0;
    completed = 1'b0;
    edges = 0;
    address_done = 1'b0;
    while (!axi_rst_n) begin
      axi_edge();
    end
    axi_align();
    access_start_cycle = cycle;
    forever begin
      if (!address_done) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
      end
      s_axi_rready = (edges >= ready_lag);
      axi_edge();
      edges++;
      if (!axi_rst_n) begin
        axi_idle_signals();
        return;
      end
      if (ar_handshake) begin
        address_done = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 16'(junk_word());
      end
      if (r_handshake) begin
        data = edge_rdata;
        response = edge_rresp;
        completed = 1'b1;
        read_response_cycle = cycle;
        s_axi_rready = 1'b0;
        return;
      end
      if (edges > 4000) begin
        fail($sformatf("read of %04h got no response", address));
        axi_idle_signals();
        return;
      end
    end
  endtask

  task automatic write_expect(bit [15:0] address, bit [31:0] data, bit [1:0] expected);
    bit [1:0] response;
    bit completed;
    axi_write(address, data, 4'hF, 0, 0, 0, response, completed);
    if (completed && response !== expected) begin
      fail($sformatf("write %08h to %04h answered %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    write_expect(address, data, RESPONSE_OKAY);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit completed;
    axi_read(address, 0, data, response, completed);
    if (completed && response !== RESPONSE_OKAY) begin
      fail($sformatf("read of %04h answered %0d", address, response));
    end
  endtask

  task automatic read_expect(bit [15:0] address, bit [31:0] expected, bit [1:0] expected_response);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    axi_read(address, 0, data, response, completed);
    if (!completed) begin
      return;
    end
    if (response !== expected_response) begin
      fail($sformatf("read of %04h answered %0d, expected %0d", address, response, expected_response));
    end else if (data !== expected) begin
      fail($sformatf("read of %04h gave %08h, expected %08h", address, data, expected));
    end
  endtask

  // templates, steps and connections

  function automatic bit [7:0] delimiter(int index);
    case (index % 4)
      0: return 8'h3B;
      1: return 8'h2C;
      2: return 8'h7C;
      default: return 8'h0D;
    endcase
  endfunction

  // a template of length bytes from byte 0 of first_line; masked lists offsets that are not compared
  function automatic void define_template(int first_line, int length, int captures [$], int masked [$]);
    int lines;
    lines = (length + 31) / 32;
    for (int count = 0; count < lines; count++) begin
      int line;
      bit [255:0] data;
      bit [31:0] mask;
      int marks [$];
      line = (first_line + count) % LINES;
      mask = 32'hFFFF_FFFF;
      for (int position = 0; position < 32; position++) begin
        data[8 * position +: 8] = plain_byte();
      end
      foreach (captures[index]) begin
        if (captures[index] / 32 == count) begin
          marks.push_back(captures[index] % 32);
          data[8 * (captures[index] % 32) +: 8] = delimiter(index);
        end
      end
      foreach (masked[index]) begin
        if (masked[index] / 32 == count) begin
          mask[masked[index] % 32] = 1'b0;
        end
      end
      if (marks.size() > 2) begin
        $display("ERROR: bench template at line %0d has more than two capture marks", line);
        errors++;
      end
      while (marks.size() < 2) begin
        marks.push_back(-1);
      end
      model.write_line(line, data, flags_word(mask, marks[0], marks[1], (count == lines - 1) ? (length - 1) % 32 : -1));
      load_lines.push_back(line);
    end
  endfunction

  function automatic void define_step(int step, int pass_step, int pass_line, int fail_step, int fail_line,
                                      bit pass_end, bit fail_end, bit [27:0] payload);
    model.write_step(step, step_record(pass_step, pass_line, fail_step, fail_line, pass_end, fail_end, payload));
    load_steps.push_back(step);
  endfunction

  task automatic load_line(int line, output int write_cycles);
    bit [255:0] data;
    bit [63:0] flags;
    for (int position = 0; position < 32; position++) begin
      data[8 * position +: 8] = model.store.data[line][position];
    end
    flags = model.store.flags[line];
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDRESS_TPL_DATA + 16'(4 * word), data[32 * word +: 32]);
    end
    reg_write(ADDRESS_TPL_FLAGS_LO, flags[31:0]);
    reg_write(ADDRESS_TPL_FLAGS_HI, flags[63:32]);
    reg_write(ADDRESS_TPL_WRITE, 32'(line));
    write_cycles = int'(write_response_cycle - write_accept_cycle);
    if (write_cycles > TEMPLATE_WRITE_BOUND) begin
      fail($sformatf("TPL_WRITE of line %0d took %0d clk cycles", line, write_cycles));
    end
  endtask

  task automatic load_step(int step);
    bit [63:0] record;
    record = model.store.steps[step];
    reg_write(ADDRESS_STEP_LO, record[31:0]);
    reg_write(ADDRESS_STEP_HI, record[63:32]);
    reg_write(ADDRESS_STEP_WRITE, 32'(step));
  endtask

  // with no window waiting, a template write takes the next fetch slot
  task automatic load_all();
    int write_cycles;
    bit idle;
    while (load_lines.size() > 0) begin
      idle = traffic_idle() && model.events_outstanding() == 0;
      load_line(load_lines.pop_front(), write_cycles);
      if (idle && write_cycles > TEMPLATE_WRITE_IDLE_BOUND) begin
        fail($sformatf("TPL_WRITE with no window waiting took %0d clk cycles", write_cycles));
      end
    end
    while (load_steps.size() > 0) begin
      load_step(load_steps.pop_front());
    end
  endtask

  task automatic start_connection(int connection, int step, int line, bit [27:0] payload, int responses);
    bit [31:0] step_value;
    bit [1:0] response;
    bit completed;
    step_value = 32'd0;
    step_value[8:0] = step[8:0];
    step_value[23:16] = line[7:0];
    if (!start_registers_known || start_step_written != step_value) begin
      reg_write(ADDRESS_START_STEP, step_value);
      start_step_written = step_value;
    end
    if (!start_registers_known || start_payload_written != 32'(payload)) begin
      reg_write(ADDRESS_START_PAYLOAD, 32'(payload));
      start_payload_written = 32'(payload);
    end
    start_registers_known = 1'b1;
    auto_respond[connection] = (responses != 0);
    responses_left[connection] = responses;
    model.expect_start(connection, step, line, payload);
    start_tx_cycle[connection] = -1;
    axi_write(ADDRESS_START_CONN, 32'(connection), 4'hF, 0, 0, 0, response, completed);
    if (!completed) begin
      return;
    end
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("START_CONN of connection %0d answered %0d", connection, response));
    end else if (start_tx_cycle[connection] < 0 || start_tx_cycle[connection] >= write_response_cycle) begin
      fail($sformatf("START_CONN of connection %0d answered before its transmit request", connection));
    end
  endtask

  // direct beats, bypassing the lane rotation
  task automatic send_direct(int connection, bit [7:0] bytes [$]);
    direct_outstanding += (bytes.size() > 32) ? 2 : 1;
    split_segment(connection, bytes, direct_data, direct_side);
  endtask

  // one beat taken at an edge where axi_clk_phase is phase, with the ingress otherwise idle
  task automatic send_timed(int connection, bit [7:0] value, bit phase);
    timed_data = 256'(value);
    timed_side = side_word(connection, 1, 1'b1, 1'b1);
    timed_phase = phase;
    timed_waiting = 1'b1;
    while (timed_waiting || seg_valid) begin
      wait_cycles(1);
    end
  endtask

  // returns just after the edge that took the last direct beat
  task automatic wait_direct_sent();
    while (direct_outstanding > 0) begin
      wait_cycles(1);
    end
  endtask

  // answer of the connection's current step, built now
  task automatic answer(int connection, output bit [7:0] bytes [$], output int lengths [$]);
    build_response(model.dialogs[connection].line, bytes, lengths);
  endtask

  // resets

  task automatic assert_core_reset(int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_flush = 1'b1;
    core_assert_cycle = cycle;
    clear_traffic();
    model.core_reset();
    clear_unjudged_counts();
    exact_set = '{default: 1'b0};
    start_registers_known = 1'b0;
    repeat (length) begin
      @(posedge clk);
    end
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_flush = 1'b0;
    core_release_cycle = cycle;
    core_clearing = 1'b1;
  endtask

  task automatic assert_axi_reset(int length);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    axi_in_reset = 1'b1;
    axi_assert_edge = axi_edges;
    repeat (length) begin
      @(posedge clk);
    end
    #(period_ns * 0.4);
    axi_rst_n = 1'b1;
    axi_in_reset = 1'b0;
  endtask

  task automatic wait_clear();
    while (core_clearing) begin
      wait_cycles(1);
    end
    wait_cycles(1);
  endtask

  // after an AXI reset: an access in the first axi_clk cycle with a ready seen high
  task automatic first_access_after_axi_reset(bit [31:0] scratch_value);
    int edges;
    edges = 0;
    do begin
      axi_edge();
      edges++;
    end while (s_axi_arready !== 1'b1 && edges < 64);
    if (s_axi_arready !== 1'b1) begin
      fail("s_axi_arready never rose after axi_rst_n release");
    end
    read_expect(ADDRESS_SCRATCH, 32'd0, RESPONSE_OKAY);
    reg_write(ADDRESS_SCRATCH, scratch_value);
    read_expect(ADDRESS_SCRATCH, scratch_value, RESPONSE_OKAY);
  endtask

  // after an AXI reset: a read of a write-only engine register in the first axi_clk cycle with a ready seen high
  task automatic core_access_after_axi_reset();
    int edges;
    edges = 0;
    do begin
      axi_edge();
      edges++;
    end while (s_axi_arready !== 1'b1 && edges < 64);
    if (s_axi_arready !== 1'b1) begin
      fail("s_axi_arready never rose after axi_rst_n release");
    end
    read_expect(ADDRESS_TPL_FLAGS_LO, 32'd0, RESPONSE_OKAY);
  endtask

  // after a core reset: STATUS is polled and a core-side access follows at once
  task automatic first_access_after_core_reset();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail("STATUS still shows the core in reset");
    end
    read_expect(lane_address(0, LANE_BEATS), 32'd0, RESPONSE_OKAY);
  endtask

  task automatic bring_up(int length);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_flush = 1'b1;
    core_assert_cycle = 0;
    repeat (length) begin
      @(posedge clk);
    end
    #(period_ns * 0.4);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;
    core_flush = 1'b0;
    judging = 1'b1;
    core_release_cycle = cycle;
    core_clearing = 1'b1;
    wait_clear();
    $display("context clear ended %0d cycles after reset release", last_clear_cycles);
    read_expect(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
    read_expect(ADDRESS_STATUS, 32'd0, RESPONSE_OKAY);
  endtask

  // registers against the model

  task automatic check_counter(bit [15:0] address, longint unsigned expected, string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
    end
  endtask

  task automatic check_counters(bit captures_exact);
    bit [31:0] data;
    check_counter(ADDRESS_INGRESS_BEATS, model.ingress_beats, "INGRESS_BEATS");
    check_counter(ADDRESS_EVENT_WORDS, model.event_words, "EVENT_WORDS");
    check_counter(ADDRESS_VERDICTS_PASS, model.verdicts_pass, "VERDICTS_PASS");
    check_counter(ADDRESS_VERDICTS_FAIL, model.verdicts_fail, "VERDICTS_FAIL");
    check_counter(ADDRESS_TX_REQUESTS, model.tx_requests, "TX_REQUESTS");
    reg_read(ADDRESS_WINDOWS, data);
    if (model.verdicts_pass + model.verdicts_fail > 0 && data == 32'd0) begin
      fail("WINDOWS reads 0 after traffic");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check_counter(lane_address(lane, LANE_BEATS), model.lane_beats[lane], $sformatf("lane %0d BEATS", lane));
      check_counter(lane_address(lane, LANE_SEGMENTS), model.lane_segments[lane], $sformatf("lane %0d SEGMENTS", lane));
      check_counter(lane_address(lane, LANE_VERDICTS), model.lane_verdicts[lane], $sformatf("lane %0d VERDICTS", lane));
      check_counter(lane_address(lane, LANE_UNEXPECTED), model.lane_unexpected[lane], $sformatf("lane %0d UNEXPECTED", lane));
      if (captures_exact) begin
        check_counter(lane_address(lane, LANE_CAPTURES), model.lane_captures[lane], $sformatf("lane %0d CAPTURES", lane));
      end
      check_counter(lane_address(lane, LANE_EVENTS), model.lane_events[lane], $sformatf("lane %0d EVENTS", lane));
    end
  endtask

  // window_bound is the limit without contention, or the bound with template writes
  task automatic read_latencies(input int window_bound, output int window_latency, output int context_loop);
    bit [31:0] data;
    window_latency = 0;
    context_loop = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(lane_address(lane, LANE_MAX_WINDOW_LATENCY), data);
      if (model.lane_segments[lane] > 0 && (data == 0 || data > window_bound)) begin
        fail($sformatf("lane %0d MAX_WINDOW_LATENCY is %0d, above %0d", lane, data, window_bound));
      end
      if (int'(data) > window_latency) begin
        window_latency = int'(data);
      end
      reg_read(lane_address(lane, LANE_MAX_CONTEXT_LOOP), data);
      if (model.lane_segments[lane] > 0 && (data == 0 || data > CONTEXT_LOOP_LIMIT)) begin
        fail($sformatf("lane %0d MAX_CONTEXT_LOOP is %0d", lane, data));
      end
      if (int'(data) > context_loop) begin
        context_loop = int'(data);
      end
    end
  endtask

  task automatic finish_run(bit counters, bit captures_exact);
    int window_latency;
    int context_loop;
    wait_drain(20000);
    wait_cycles(200);
    if (model.events_outstanding() != 0 || model.tx_outstanding() != 0) begin
      fail("expectations left at the end of the run");
    end
    if (counters) begin
      check_counters(captures_exact);
      read_latencies(WINDOW_LATENCY_LIMIT, window_latency, context_loop);
      $display("largest MAX_WINDOW_LATENCY %0d, largest MAX_CONTEXT_LOOP %0d", window_latency, context_loop);
    end
    report();
  endtask

  task automatic clear_latencies();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, LANE_MAX_WINDOW_LATENCY), 32'd0);
      reg_write(lane_address(lane, LANE_MAX_CONTEXT_LOOP), 32'd0);
    end
  endtask

  task automatic report();
    $display("cycles %0d, beats %0d, bytes %0d, segments %0d with %0d connection switches, events %0d, transmit requests %0d",
             cycle, beats_in, bytes_in, segment_count, segment_switches, events_out, transmits_out);
    $display("segments returning to a connection after one other %0d, after two others %0d",
             segment_returns_after_one, segment_returns_after_two);
    $display("verdicts: %0d pass, %0d mismatch, %0d field too long, %0d capture overflow",
             model.result_count[RESULT_PASS], model.result_count[RESULT_MISMATCH],
             model.result_count[RESULT_FIELD_TOO_LONG], model.result_count[RESULT_CAPTURE_OVERFLOW]);
    $display("capture words %0d, partial capture words %0d, unexpected-data words %0d, racing segments %0d old and %0d new step",
             model.capture_words, model.partial_words, model.unexpected_words, model.choices_old, model.choices_new);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void require(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void default_policy();
    field_min = 1;
    field_max = 8;
    pad_to_beats = 1'b0;
    segment_bytes = 64;
    segment_any_length = 1'b0;
    segment_plan.delete();
    field_plan.delete();
    field_by_response = 1'b0;
    mismatch_percent = 0;
    too_long_percent = 0;
    empty_field_percent = 0;
    trailing_bytes = 0;
    back_to_back_percent = 0;
    case_percent = 0;
  endfunction

  `include "response_checker_runs.svh"

  // clock, settings and the selected run

  // from a random start state the design's assertions see state that no reset has
  // set, so they are held off until both resets have been applied and released
  initial begin
    $assertoff;
    period_ns = 0.0;
    clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    seg_valid = 1'b0;
    seg_data = 256'd0;
    seg_side = 32'd0;
    ev_ready = 1'b1;
    tx_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'd0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 12'd0;
    errors = 0;
    notes_printed = 0;
    cycle = 0;
    judging = 1'b0;
    core_flush = 1'b1;
    phase_checking = 1'b0;
    previous_phase = 1'b0;
    core_assert_cycle = 0;
    core_release_cycle = 0;
    core_clearing = 1'b0;
    last_clear_cycles = 0;
    axi_assert_edge = 0;
    axi_in_reset = 1'b0;
    beat_taken = 1'b0;
    beats_in = 0;
    bytes_in = 0;
    events_out = 0;
    transmits_out = 0;
    window_start = -1;
    window_end = -1;
    window_beats = 0;
    window_bytes = 0;
    window_offered = 0;
    window_events = 0;
    segment_count = 0;
    segment_switches = 0;
    segment_returns_after_one = 0;
    segment_returns_after_two = 0;
    interruptions = 0;
    last_event_cycle = -10;
    last_event_lane = 0;
    merge_switches = 0;
    seg_ready_dropped = 1'b0;
    last_edge_axi = 1'b0;
    axi_edges = 0;
    aligned_cycle = -1;
    holding_b = 1'b0;
    holding_r = 1'b0;
    write_accept_cycle = 0;
    write_response_cycle = 0;
    read_response_cycle = 0;
    access_start_cycle = 0;
    stray_percent = 0;
    start_registers_known = 1'b0;
    ingress_enabled = 1'b0;
    rotation = 0;
    case_changes = 0;
    header_corruptions = 0;
    keep_events = 1'b0;
    exact_set = '{default: 1'b0};
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      start_tx_cycle[connection] = 0;
      auto_respond[connection] = 1'b0;
      responses_left[connection] = 0;
      group_leader[connection] = -1;
      unjudged[connection] = 1'b0;
    end
    clear_traffic();
    clear_unjudged_counts();
    default_policy();
    model = new();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 32'h1C0F_FEE5;
    end
    random_state = random_state ^ 32'h9E37_79B9;
    junk_state = random_state ^ 32'h5A5A_0F0F;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    drive_delay_ns = period_ns * 0.15;
    watchdog_cycles = 400000;
    $display("run %s, clk period %.3f ns", test_name, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * real'(watchdog_cycles));
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
        report();
      end
      run_selected();
    join_none
  end

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "alternate": run_alternate();
      "short": run_short();
      "captures": run_captures();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "axi": run_axi();
      "loading": run_loading();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "event_merge": run_event_merge();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        report();
      end
    endcase
  endtask

endmodule
