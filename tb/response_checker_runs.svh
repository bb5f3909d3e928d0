  // shared dialogs

  // two 64-byte responses with one field each, in a loop of steps 10 and 11
  task automatic define_loop_dialog();
    int captures [$];
    int masked [$];
    captures = {15};
    masked = {7};
    define_template(20, 61, captures, masked);
    captures = {30};
    masked = {};
    define_template(22, 60, captures, masked);
    define_step(10, 11, 22, 11, 22, 1'b0, 1'b0, 28'h10A_0010);
    define_step(11, 10, 20, 10, 20, 1'b0, 1'b0, 28'h10A_0011);
  endtask

  task automatic start_loop_connections(int first, int count, int responses);
    for (int connection = first; connection < first + count; connection++) begin
      start_connection(connection, 10, 20, 28'h0C0_0000 + 28'(connection), responses);
    end
  endtask

  // one 64-byte segment to each connection, all of which must be idle
  task automatic probe_idle(int first, int count);
    bit [7:0] bytes [$];
    for (int connection = first; connection < first + count; connection++) begin
      bytes.delete();
      for (int index = 0; index < 64; index++) begin
        bytes.push_back(plain_byte());
      end
      if (model.connection_state(connection) != STATE_IDLE) begin
        fail($sformatf("bench: connection %0d is not idle in the model", connection));
      end
      queue_segment(connection, bytes, 64);
      list_connection(connection, 1'b0);
    end
    ingress_enabled = 1'b1;
    wait_drain(4000);
  endtask

  // workload: every connection, one beat a cycle

  task automatic run_workload();
    int captures [$];
    int masked [$];
    real gbps;
    real beat_rate;
    int window_latency;
    int context_loop;
    bring_up(10);
    captures = {20};
    masked = {3, 44};
    define_template(0, 61, captures, masked);
    captures = {37};
    masked = {};
    define_template(2, 62, captures, masked);
    captures = {12, 70};
    masked = {20};
    define_template(4, 90, captures, masked);
    define_step(0, 1, 2, 3, 0, 1'b0, 1'b1, 28'h0A0_0001);
    define_step(1, 2, 4, 3, 0, 1'b0, 1'b1, 28'h0A0_0002);
    define_step(2, 0, 0, 0, 0, 1'b1, 1'b1, 28'h0A0_0003);
    load_all();

    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    mismatch_percent = 2;
    back_to_back_percent = 10;
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      start_connection(connection, 0, 0, 28'h5A5_0000 + 28'(connection), -1);
    end

    ingress_enabled = 1'b1;
    wait_cycles(500);
    begin_window(10000);
    end_window("workload ingress", gbps, beat_rate);
    require(gbps >= GOAL_GBPS, $sformatf("workload ingress %.2f Gb/s is below %.1f Gb/s", gbps, GOAL_GBPS));

    wait_drain(20000);
    wait_cycles(200);
    check_counters(1'b1);
    read_latencies(WINDOW_LATENCY_LIMIT, window_latency, context_loop);
    $display("FIGURE ingress_gbps %.2f", gbps);
    $display("FIGURE template_latency_cycles %0d", window_latency);
    $display("FIGURE context_loop_cycles %0d", context_loop);
    require(model.result_count[RESULT_PASS] > 0 && model.result_count[RESULT_MISMATCH] > 0,
            "workload made no pass or no mismatch verdict");
    report();
  endtask

  // alternating connections in each lane

  task automatic run_alternate();
    int captures [$];
    int masked [$];
    real gbps;
    real beat_rate;
    longint segments_before;
    longint returns_before;
    bring_up(10);
    captures = {20, 60, 100, 140, 180, 215};
    masked = {33, 120};
    define_template(8, 230, captures, masked);
    define_step(4, 5, 8, 5, 8, 1'b0, 1'b0, 28'h0B0_0004);
    define_step(5, 4, 8, 4, 8, 1'b0, 1'b0, 28'h0B0_0005);
    load_all();
    default_policy();
    field_max = 4;

    // three pairs per lane, each pair alternating A, B, A, B while the others turn around
    for (int connection = 0; connection < 24; connection++) begin
      if (connection % 8 < 4) begin
        form_group({connection, connection + 4});
      end
    end
    for (int connection = 0; connection < 24; connection++) begin
      start_connection(connection, 4, 8, 28'h0B1_0000 + 28'(connection), ALTERNATE_RESPONSES);
    end
    ingress_enabled = 1'b1;
    wait_cycles(100);
    segments_before = segment_count;
    returns_before = segment_returns_after_one;
    begin_window(600);
    end_window("two connections per lane", gbps, beat_rate);
    require(window_offered * 100 >= (window_end - window_start) * 95, "two connections per lane: the ingress was not kept full");
    require(beat_rate >= GOAL_GBPS * period_ns / 256.0, $sformatf("two connections per lane: %.4f beats taken an offered cycle", beat_rate));
    require((segment_returns_after_one - returns_before) * 3 >= (segment_count - segments_before) * 2,
            "two connections per lane: too few segments follow the same connection's segment with one other between");
    wait_drain(8000);

    // two groups of three per lane, A, B, C, A
    for (int connection = 24; connection < 48; connection++) begin
      if (connection % 12 < 4) begin
        form_group({connection, connection + 4, connection + 8});
      end
    end
    for (int connection = 24; connection < 48; connection++) begin
      start_connection(connection, 4, 8, 28'h0B2_0000 + 28'(connection), ALTERNATE_RESPONSES);
    end
    wait_cycles(100);
    segments_before = segment_count;
    returns_before = segment_returns_after_two;
    begin_window(600);
    end_window("three connections per lane", gbps, beat_rate);
    require(window_offered * 100 >= (window_end - window_start) * 95, "three connections per lane: the ingress was not kept full");
    require(beat_rate >= GOAL_GBPS * period_ns / 256.0, $sformatf("three connections per lane: %.4f beats taken an offered cycle", beat_rate));
    require((segment_returns_after_two - returns_before) * 3 >= (segment_count - segments_before) * 2,
            "three connections per lane: too few segments follow the same connection's segment with two others between");
    require(segment_switches * 10 > segment_count * 8, "too few connection switches between segments");
    wait_drain(8000);
    slot_reuse_order();
    finish_run(1'b1, 1'b1);
  endtask

  // four bytes of a connection's response, sent alone into an idle lane
  task automatic send_piece(input int connection, input bit [7:0] bytes [$], inout int sent, input int gap);
    send_direct(connection, bytes[sent:sent + 3]);
    sent += 4;
    wait_direct_sent();
    wait_cycles(gap);
  endtask

  // eight connections of lane 0 take its eight slots, seven are used again, and a ninth
  // connection must take the slot of the one left out, the least recently used. each
  // segment is four bytes that lie inside the window its connection already holds, so a
  // window is requested only by a connection that lost its slot, and WINDOWS counts those
  task automatic slot_reuse_order();
    int captures [$];
    int masked [$];
    int members [$];
    bit [7:0] responses [9][$];
    int sent [9];
    int lengths [$];
    int left_out;
    int gap;
    bit [31:0] windows;
    captures = {};
    masked = {};
    define_template(80, 200, captures, masked);
    define_step(34, 34, 80, 34, 80, 1'b0, 1'b0, 28'h0B3_0022);
    load_all();
    default_policy();
    ingress_enabled = 1'b0;
    for (int round = 0; round < 8; round++) begin
      members.delete();
      for (int index = 0; index < 9; index++) begin
        members.push_back(1024 + 4 * (9 * round + index));
        start_connection(members[index], 34, 80, 28'h0B4_0000 + 28'(members[index]), 0);
        answer(members[index], responses[index], lengths);
        sent[index] = 0;
      end
      left_out = round;
      gap = 30 + 3 * round;

      // every slot taken, then every connection once more so that each holds one window
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 0; index < 8; index++) begin
          send_piece(members[index], responses[index], sent[index], gap);
        end
      end
      reg_write(ADDRESS_WINDOWS, 32'd0);

      // the ninth connection takes the slot of the one left out
      for (int index = 0; index < 8; index++) begin
        if (index != left_out) begin
          send_piece(members[index], responses[index], sent[index], gap);
        end
      end
      send_piece(members[8], responses[8], sent[8], gap);
      for (int index = 0; index < 9; index++) begin
        if (index != left_out) begin
          send_piece(members[index], responses[index], sent[index], gap);
        end
      end
      reg_read(ADDRESS_WINDOWS, windows);
      require(windows == 32'd1, $sformatf("slot reuse round %0d: %0d windows, expected 1 for the ninth connection alone",
                                          round, windows));
      send_piece(members[left_out], responses[left_out], sent[left_out], gap);
      reg_read(ADDRESS_WINDOWS, windows);
      require(windows == 32'd2, $sformatf("slot reuse round %0d: %0d windows, expected 2 once the connection left out returns",
                                          round, windows));
    end
    ingress_enabled = 1'b1;
  endtask

  // 16-byte segments in rotation

  task automatic run_short();
    int captures [$];
    int masked [$];
    real gbps;
    real beat_rate;
    bring_up(10);
    captures = {7, 40, 70};
    masked = {15};
    define_template(16, 90, captures, masked);
    define_step(6, 7, 16, 7, 16, 1'b0, 1'b0, 28'h0C0_0006);
    define_step(7, 6, 16, 6, 16, 1'b0, 1'b0, 28'h0C0_0007);
    load_all();
    default_policy();
    segment_bytes = 16;
    field_max = 4;
    for (int connection = 0; connection < 12; connection++) begin
      start_connection(connection, 6, 16, 28'h0C1_0000 + 28'(connection), 12);
    end
    ingress_enabled = 1'b1;
    wait_cycles(60);
    begin_window(500);
    end_window("short segments", gbps, beat_rate);
    require(beat_rate >= GOAL_GBPS * period_ns / 256.0,
            $sformatf("short segments: %.4f beats taken an offered cycle", beat_rate));
    wait_drain(4000);
    restarts_inside_lines();
    continued_after_idle();
    kept_windows();
    finish_run(1'b1, 1'b1);
  endtask

  // sixteen connections a lane, so that every segment finds its connection's slot reused
  // and goes on from the context at whatever byte of a line the last one stopped. the
  // lines alternate their capture marks and masked bytes, so flags of the wrong line show
  task automatic restarts_inside_lines();
    int captures [$];
    int masked [$];
    int verdicts_before;
    captures = {29, 31, 60, 62, 93, 95, 124, 126};
    masked = {26, 59, 90, 123};
    define_template(60, 128, captures, masked);
    define_step(30, 31, 60, 31, 60, 1'b0, 1'b0, 28'h0C3_001E);
    define_step(31, 30, 60, 30, 60, 1'b0, 1'b0, 28'h0C3_001F);
    load_all();
    default_policy();
    segment_any_length = 1'b1;
    field_min = 1;
    field_max = 6;
    verdicts_before = model.result_count[RESULT_PASS] + model.result_count[RESULT_CAPTURE_OVERFLOW];
    ingress_enabled = 1'b0;
    for (int connection = 400; connection < 464; connection++) begin
      start_connection(connection, 30, 60, 28'h0C4_0000 + 28'(connection), 3);
    end
    ingress_enabled = 1'b1;
    wait_drain(20000);
    require(model.result_count[RESULT_PASS] + model.result_count[RESULT_CAPTURE_OVERFLOW] - verdicts_before == 192
            && model.result_count[RESULT_MISMATCH] == 0 && model.result_count[RESULT_FIELD_TOO_LONG] == 0,
            "restarts inside lines: a response failed other than by capture overflow");
  endtask

  // a segment that stops 25 to 31 bytes into a window, with the next one sent once the
  // lane is idle, so that its first word needs a window that nothing has asked for yet
  task automatic continued_after_idle();
    int captures [$];
    int masked [$];
    bit [7:0] bytes [$];
    int lengths [$];
    int offset;
    captures = {};
    masked = {};
    define_template(70, 160, captures, masked);
    define_step(32, 32, 70, 32, 70, 1'b0, 1'b0, 28'h0C5_0020);
    load_all();
    default_policy();
    ingress_enabled = 1'b0;
    for (int stop = 25; stop <= 31; stop++) begin
      start_connection(480 + stop, 32, 70, 28'h0C6_0000 + 28'(stop), 0);
      answer(480 + stop, bytes, lengths);
      lengths = {stop, 32, 32, 32, 64 - stop};
      offset = 0;
      foreach (lengths[index]) begin
        send_direct(480 + stop, bytes[offset:offset + lengths[index] - 1]);
        wait_direct_sent();
        wait_cycles(40);
        offset += lengths[index];
      end
      wait_drain(2000);
    end
    ingress_enabled = 1'b1;
  endtask

  // a segment that goes on from its slot's kept window with 1 to 7 of its bytes left, once
  // the slot was reused in mid-line and the lane is idle, so that its first word also needs
  // the next window, which nothing has asked for yet

  // letters A to Z and on in the first line, a to z and on in the second, which ends the
  // template at byte 31 and may hold a capture mark
  function automatic void kept_window_lines(int first_line, int capture, bit header_name);
    bit [255:0] data;
    bit [63:0] flags;
    for (int position = 0; position < 32; position++) begin
      data[8 * position +: 8] = 8'(8'h41 + position % 26);
    end
    flags = flags_word(32'hFFFF_FFFF, -1, -1, -1);
    flags[50] = header_name;
    model.write_line(first_line, data, flags);
    for (int position = 0; position < 32; position++) begin
      data[8 * position +: 8] = 8'(8'h61 + position % 26);
    end
    flags = flags_word(32'hFFFF_FFFF, capture, -1, 31);
    flags[50] = header_name;
    model.write_line(first_line + 1, data, flags);
    load_lines.push_back(first_line);
    load_lines.push_back(first_line + 1);
  endfunction

  // the 64 template bytes of the step's two lines, with a one-byte field before a capture mark
  function automatic void kept_window_bytes(int step, output bit [7:0] bytes [$]);
    int line;
    bit [63:0] flags;
    line = int'(model.store.steps[step][16:9]);
    flags = model.store.flags[line + 1];
    bytes.delete();
    for (int offset = 0; offset < 64; offset++) begin
      if (flags[37] && offset == 32 + int'(flags[36:32])) begin
        bytes.push_back(8'h23);
      end
      bytes.push_back(model.store.data[line + offset / 32][offset % 32]);
    end
  endfunction

  // one case a lane: the first segment, 24 idle connections of the lane that take its
  // slots, a segment from the restart byte that leaves left bytes of the window, a pause
  // and the rest of the response
  task automatic kept_window_round(int connections [$], int steps [$], int restarts [$], int lefts [$], int pause);
    bit [7:0] bytes [$];
    foreach (connections[index]) begin
      start_connection(connections[index], steps[index], int'(model.store.steps[steps[index]][16:9]), 28'h140_0000, 0);
    end
    foreach (connections[index]) begin
      kept_window_bytes(steps[index], bytes);
      send_direct(connections[index], bytes[0:restarts[index] - 1]);
    end
    wait_drain(500);
    wait_cycles(24);

    bytes = {8'h7E, 8'h7E, 8'h7E, 8'h7E, 8'h7E};
    for (int other = 0; other < 24; other++) begin
      foreach (connections[index]) begin
        send_direct(800 + connections[index] % LANES + 4 * other, bytes);
      end
    end
    wait_drain(500);
    wait_cycles(24);

    foreach (connections[index]) begin
      kept_window_bytes(steps[index], bytes);
      send_direct(connections[index], bytes[restarts[index]:restarts[index] + 31 - lefts[index]]);
    end
    wait_direct_sent();
    wait_cycles(pause);
    foreach (connections[index]) begin
      kept_window_bytes(steps[index], bytes);
      send_direct(connections[index], bytes[restarts[index] + 32 - lefts[index]:$]);
    end
    wait_drain(500);
  endtask

  task automatic kept_windows();
    int captures [$];
    int masked [$];
    int case_steps [$];
    int case_restarts [$];
    int pauses [$];
    int connections [$];
    int steps [$];
    int restarts [$];
    int lefts [$];
    int passes_before;
    int cases;
    int lane;
    longint deadline;
    default_policy();
    ingress_enabled = 1'b0;
    passes_before = model.result_count[RESULT_PASS];
    case_steps = {61, 61, 62, 62, 60, 63, 64, 65};
    case_restarts = {8, 21, 8, 21, 8, 8, 21, 21};
    pauses = {40, 30, 50, 80};
    cases = 0;
    kept_window_lines(60, -1, 1'b0);
    define_step(60, 60, 60, 60, 60, 1'b0, 1'b0, 28'h140_003C);

    // round 0 is the plain case: lines 60 and 61, step 60, connection 403, the window
    // kept from byte 8 of line 60, one byte of it left and 40 idle cycles. round 1 adds a
    // capture mark at byte 8 of line 61 and sends '#' before it. the rounds after take 1 to 7
    // bytes left, restarts at bytes 8 and 21, the header-name flag clear and set, with and
    // without the field, in four lanes at a time
    for (int round = 0; round < 16; round++) begin
      if (round == 1) begin
        kept_window_lines(60, 8, 1'b0);
        kept_window_lines(62, -1, 1'b0);
        kept_window_lines(64, -1, 1'b1);
        kept_window_lines(66, 8, 1'b1);
        kept_window_lines(68, 21, 1'b0);
        kept_window_lines(70, 21, 1'b1);
        for (int step = 61; step <= 65; step++) begin
          define_step(step, step, 2 * step - 60, step, 2 * step - 60, 1'b0, 1'b0, 28'h140_0000 + 28'(step));
        end
        captures = {10, 35, 70};
        masked = {3, 50};
        define_template(72, 90, captures, masked);
        define_step(66, 67, 72, 67, 72, 1'b0, 1'b0, 28'h141_0042);
        define_step(67, 66, 72, 66, 72, 1'b0, 1'b0, 28'h141_0043);
      end
      load_all();
      if (round < 2) begin
        connections = {403};
        steps = {60};
        restarts = {8};
        lefts = {1};
      end else begin
        connections.delete();
        steps.delete();
        restarts.delete();
        lefts.delete();
        repeat (LANES) begin
          lane = (cases + cases / 8) % LANES;
          connections.push_back(1024 + 4 * cases + lane);
          steps.push_back(case_steps[cases % 8]);
          restarts.push_back(case_restarts[cases % 8]);
          lefts.push_back(1 + cases / 8);
          cases++;
        end
      end
      kept_window_round(connections, steps, restarts, lefts, (round < 2) ? 40 : pauses[round % 4]);
    end
    require(model.result_count[RESULT_PASS] - passes_before == 2 + cases,
            "bench: a kept-window response of template bytes does not pass in the model");

    // twelve connections a lane on the three lines from 72, so that slots are reused, with
    // segments of any length and the ingress stopped now and then until the lanes are idle
    segment_any_length = 1'b1;
    field_min = 1;
    field_max = 6;
    for (int connection = 1300; connection < 1348; connection++) begin
      start_connection(connection, 66, 72, 28'h142_0000 + 28'(connection), 3);
    end
    deadline = cycle + 20000;
    while ((!traffic_idle() || model.events_outstanding() != 0 || model.tx_outstanding() != 0) && cycle < deadline) begin
      ingress_enabled = 1'b1;
      wait_cycles(random_range(4, 40));
      ingress_enabled = 1'b0;
      wait_cycles(random_range(20, 50));
    end
    ingress_enabled = 1'b1;
    wait_drain(4000);
  endtask

  // capture fields

  task automatic run_captures();
    int captures [$];
    int masked [$];
    int overflow_before;
    bring_up(10);
    captures = {12, 44};
    masked = {5, 44};
    define_template(24, 80, captures, masked);
    captures = {30, 31, 37, 52, 64, 74};
    masked = {};
    define_template(28, 110, captures, masked);
    define_step(8, 9, 24, 9, 24, 1'b0, 1'b0, 28'h0D0_0008);
    define_step(9, 8, 24, 8, 24, 1'b0, 1'b0, 28'h0D0_0009);
    define_step(20, 20, 28, 20, 28, 1'b0, 1'b0, 28'h0D0_0014);
    load_all();

    // six connections a lane, segments ending inside fields
    default_policy();
    segment_bytes = 16;
    field_min = 6;
    field_max = 14;
    for (int connection = 0; connection < 24; connection++) begin
      start_connection(connection, 8, 24, 28'h0D1_0000 + 28'(connection), 4);
    end
    ingress_enabled = 1'b1;
    wait_drain(8000);
    require(model.partial_words > 0, "no partial capture word was made");
    require(model.result_count[RESULT_CAPTURE_OVERFLOW] == 0, "split fields gave a capture overflow");
    require(model.result_count[RESULT_PASS] == 96, "split fields did not pass every response");

    // five or more fields in one 64-byte segment
    default_policy();
    field_min = 1;
    field_max = 2;
    segment_plan = {28, 64};
    for (int connection = 24; connection < 32; connection++) begin
      start_connection(connection, 20, 28, 28'h0D2_0000 + 28'(connection), 2);
    end
    wait_drain(4000);
    overflow_before = model.result_count[RESULT_CAPTURE_OVERFLOW];
    require(overflow_before > 0, "no capture overflow verdict");

    // the same fields over two segments
    segment_plan = {40, 30};
    for (int connection = 32; connection < 40; connection++) begin
      start_connection(connection, 20, 28, 28'h0D3_0000 + 28'(connection), 2);
    end
    wait_drain(4000);

    // fields over 16 bytes, in one segment and over two
    default_policy();
    too_long_percent = 100;
    segment_bytes = 16;
    for (int connection = 40; connection < 48; connection++) begin
      start_connection(connection, 8, 24, 28'h0D4_0000 + 28'(connection), 2);
    end
    wait_drain(4000);
    segment_bytes = 64;
    for (int connection = 48; connection < 56; connection++) begin
      start_connection(connection, 8, 24, 28'h0D5_0000 + 28'(connection), 2);
    end
    wait_drain(4000);
    require(model.result_count[RESULT_FIELD_TOO_LONG] > 0, "no field too long verdict");

    // empty fields
    default_policy();
    empty_field_percent = 50;
    for (int connection = 56; connection < 64; connection++) begin
      start_connection(connection, 8, 24, 28'h0D6_0000 + 28'(connection), 3);
    end
    wait_drain(4000);

    // the fields at bytes 30 and 31 of the template, one open across received byte 32,
    // either one empty, in one segment and split at byte 32
    empty_fields_at_line_end();

    // end marks at bytes 1 to 40, reached at every alignment of the word
    end_marks_at_every_byte();

    // capture marks at bytes 1 to 31 of a line and 0 to 6 of the next
    capture_marks_at_every_byte();
    finish_run(1'b1, 1'b1);
  endtask

  task automatic empty_fields_at_line_end();
    int first_lengths [$];
    int second_lengths [$];
    int connection;
    first_lengths = {0, 1, 2, 3, 6};
    second_lengths = {0, 1, 4};
    connection = 64;
    for (int split = 0; split < 2; split++) begin
      foreach (first_lengths[first]) begin
        foreach (second_lengths[second]) begin
          default_policy();
          segment_plan = (split == 0) ? '{64, 64} : '{32, 64, 64};
          field_plan = {first_lengths[first], second_lengths[second], 0, 0, 1, 1};
          start_connection(connection, 20, 28, 28'h0D7_0000 + 28'(connection), 1);
          wait_drain(2000);
          connection++;
        end
      end
    end
    require(model.result_count[RESULT_PASS] > 0, "bench: no response with empty fields at the line end passed");
  endtask

  // a field at byte 0 of 0 to 7 bytes moves the end mark through the eight bytes of a word.
  // the lines from 100 and the steps from 302 reach the upper halves of both memories
  task automatic end_marks_at_every_byte();
    int captures [$];
    int masked [$];
    int line;
    captures = {0};
    masked = {};
    line = 100;
    for (int length = 2; length <= 41; length++) begin
      define_template(line, length, captures, masked);
      define_step(300 + length, 300 + length, line, 300 + length, line, 1'b0, 1'b0, 28'h0D8_0000 + 28'(length));
      line += (length + 31) / 32;
    end
    load_all();
    default_policy();
    field_by_response = 1'b1;
    for (int length = 2; length <= 41; length++) begin
      start_connection(100 + length, 300 + length, 100 + (length <= 32 ? length - 2 : 31 + 2 * (length - 33)),
                       28'h0D9_0000 + 28'(length), 8);
    end
    wait_drain(8000);
  endtask

  // the field at byte 0 takes 0 to 7 bytes, so each later mark is met at every byte of a word.
  // the lines from 152 and the steps from 351 follow those of the end marks
  task automatic capture_marks_at_every_byte();
    int captures [$];
    int masked [$];
    masked = {};
    for (int mark = 1; mark <= 31; mark++) begin
      captures = {0, mark, 32 + mark % 7};
      define_template(150 + 2 * mark, 48, captures, masked);
      define_step(350 + mark, 350 + mark, 150 + 2 * mark, 350 + mark, 150 + 2 * mark, 1'b0, 1'b0,
                  28'h0DA_0000 + 28'(mark));
    end
    load_all();
    default_policy();
    field_by_response = 1'b1;
    field_min = 1;
    field_max = 5;
    for (int mark = 1; mark <= 31; mark++) begin
      start_connection(200 + mark, 350 + mark, 150 + 2 * mark, 28'h0DB_0000 + 28'(mark), 8);
    end
    wait_drain(8000);
    require(model.result_count[RESULT_MISMATCH] == 0, "capture marks at every byte: a response did not match");
  endtask

  // back-pressure from ev_ready and tx_ready

  task automatic race_step(int connection, int offset, bit third, int first_other, int second_other, int last_other);
    bit [7:0] bytes [$];
    int lengths [$];
    longint sent;

    // response R1 ends while tx_ready is low
    answer(connection, bytes, lengths);
    send_direct(connection, bytes);
    wait_direct_sent();
    tx_ready = 1'b0;
    wait_cycles(30);

    // the next segments go in while the step is held
    if (offset < 0) begin
      tx_ready = 1'b1;
      wait_cycles(-offset);
    end
    if (third) begin
      answer(first_other, bytes, lengths);
      send_direct(first_other, bytes);
      answer(second_other, bytes, lengths);
      send_direct(second_other, bytes);
    end
    if (last_other >= 0) begin
      answer(last_other, bytes, lengths);
      send_direct(last_other, bytes);
    end else begin
      answer(connection, bytes, lengths);
      send_direct(connection, bytes);
    end
    sent = cycle;
    if (offset >= 0) begin
      while (cycle < sent + offset) begin
        wait_cycles(1);
      end
      tx_ready = 1'b1;
    end
    wait_drain(2000);

    // the connection must go on from its new step
    if (model.connection_state(connection) == STATE_ACTIVE) begin
      answer(connection, bytes, lengths);
      send_direct(connection, bytes);
      wait_drain(2000);
    end
    require(model.connection_state(connection) == STATE_ACTIVE,
            $sformatf("connection %0d did not reach its next step", connection));
  endtask

  task automatic run_backpressure();
    int captures [$];
    int masked [$];
    bring_up(10);
    captures = {12, 44};
    masked = {};
    define_template(24, 80, captures, masked);
    captures = {8};
    define_template(32, 24, captures, masked);
    define_step(8, 9, 24, 9, 24, 1'b0, 1'b0, 28'h0E0_0008);
    define_step(9, 8, 24, 8, 24, 1'b0, 1'b0, 28'h0E0_0009);
    define_step(12, 13, 32, 13, 32, 1'b0, 1'b0, 28'h0E0_000C);
    define_step(13, 12, 32, 12, 32, 1'b0, 1'b0, 28'h0E0_000D);
    load_all();

    // ev_ready low for 400 cycles in capture traffic
    default_policy();
    segment_bytes = 16;
    field_min = 4;
    field_max = 14;
    for (int connection = 0; connection < 12; connection++) begin
      start_connection(connection, 8, 24, 28'h0E1_0000 + 28'(connection), -1);
    end
    ingress_enabled = 1'b1;
    wait_cycles(200);
    seg_ready_dropped = 1'b0;
    ev_ready = 1'b0;
    wait_cycles(400);
    require(seg_ready_dropped, "seg_ready stayed high with ev_ready low for 400 cycles");
    ev_ready = 1'b1;
    wait_cycles(200);
    repeat (600) begin
      ev_ready = random_below(2);
      wait_cycles(1);
    end
    ev_ready = 1'b1;
    repeat (600) begin
      tx_ready = (random_below(10) >= 3);
      wait_cycles(1);
    end
    tx_ready = 1'b1;
    stop_responding();
    wait_drain(6000);
    require(model.result_count[RESULT_PASS] > 0 && model.result_count[RESULT_MISMATCH] == 0
            && model.result_count[RESULT_FIELD_TOO_LONG] == 0 && model.result_count[RESULT_CAPTURE_OVERFLOW] == 0,
            "back-pressure changed a verdict");

    // a next step racing segments of its own lane
    default_policy();
    field_min = 1;
    field_max = 7;
    ingress_enabled = 1'b0;
    start_connection(13, 12, 32, 28'h0E2_000D, 0);
    start_connection(17, 12, 32, 28'h0E2_0011, 0);
    start_connection(21, 12, 32, 28'h0E2_0015, 0);
    start_connection(25, 12, 32, 28'h0E2_0019, 0);
    for (int offset = -2; offset <= 10; offset++) begin
      race_step(13, offset, 1'b0, 0, 0, -1);
    end
    for (int offset = 0; offset <= 10; offset++) begin
      race_step(13, offset, 1'b1, 17, 21, (offset % 2 == 0) ? -1 : 25);
    end
    require(model.choices_old + model.choices_new > 0, "no segment raced its step");
    finish_run(1'b1, 1'b1);
  endtask

  // single-byte segments of four idle connections, one a lane, until the model has counted total beats
  task automatic beats_of_idle_connections(int first, longint unsigned total);
    bit [7:0] bytes [$];
    longint unsigned count;
    count = total - model.ingress_beats;
    for (longint unsigned index = 0; index < count; index++) begin
      bytes = {plain_byte()};
      queue_segment(first + int'(index % LANES), bytes, 1);
    end
    for (int connection = first; connection < first + LANES; connection++) begin
      list_connection(connection, 1'b0);
    end
    ingress_enabled = 1'b1;
    wait_drain(int'(count) + 1000);
  endtask

  // mismatches and unexpected data

  task automatic run_errors();
    int captures [$];
    int masked [$];
    bit [7:0] bytes [$];
    int lengths [$];
    int done_count;
    int window_latency;
    int context_loop;
    bring_up(10);
    captures = {20};
    masked = {0, 59};
    define_template(36, 60, captures, masked);
    captures = {};
    masked = {};
    define_template(38, 30, captures, masked);
    define_step(14, 15, 38, 16, 36, 1'b0, 1'b0, 28'h0F0_000E);
    define_step(15, 0, 0, 0, 0, 1'b1, 1'b1, 28'h0F0_000F);
    define_step(16, 14, 36, 0, 0, 1'b0, 1'b1, 28'h0F0_0010);
    load_all();

    // half the responses with a wrong byte, through both halves of each step
    default_policy();
    mismatch_percent = 50;
    segment_bytes = 0;
    for (int connection = 0; connection < 16; connection++) begin
      start_connection(connection, 14, 36, 28'h0F1_0000 + 28'(connection), 12);
    end
    ingress_enabled = 1'b1;
    wait_drain(8000);
    require(model.result_count[RESULT_MISMATCH] > 0, "no mismatch verdict");

    // bytes on finished connections and on connections never started
    done_count = 0;
    for (int connection = 0; connection < 16; connection++) begin
      if (model.connection_state(connection) == STATE_DONE) begin
        int length;
        bytes.delete();
        length = 1 + 21 * (done_count % 4);
        for (int index = 0; index < length; index++) begin
          bytes.push_back(plain_byte());
        end
        queue_segment(connection, bytes, length);
        list_connection(connection, 1'b0);
        done_count++;
      end
    end
    require(done_count > 0, "no dialog reached its end");
    for (int connection = 100; connection < 108; connection++) begin
      bytes.delete();
      for (int index = 0; index < 40; index++) begin
        bytes.push_back(plain_byte());
      end
      queue_segment(connection, bytes, 8 * (connection - 99));
    end
    for (int connection = 100; connection < 108; connection++) begin
      list_connection(connection, 1'b0);
    end
    wait_drain(4000);

    // bytes after the end of a response in the same segment
    default_policy();
    trailing_bytes = 5;
    for (int connection = 16; connection < 24; connection++) begin
      start_connection(connection, 14, 36, 28'h0F2_0000 + 28'(connection), 3);
    end
    wait_drain(4000);

    // the end byte and the bytes after it in one word, which then makes both the verdict
    // and the unexpected-data word
    captures = {};
    masked = {};
    define_template(40, 26, captures, masked);
    define_step(17, 17, 40, 17, 40, 1'b0, 1'b0, 28'h0F6_0011);
    load_all();
    for (int count = 1; count <= 6; count++) begin
      trailing_bytes = count;
      start_connection(40 + count, 17, 40, 28'h0F7_0000 + 28'(count), 2);
    end
    wait_drain(4000);

    // first and last bytes, compared and masked
    default_policy();
    ingress_enabled = 1'b0;
    start_connection(24, 15, 38, 28'h0F3_0018, 0);
    start_connection(25, 15, 38, 28'h0F3_0019, 0);
    start_connection(26, 14, 36, 28'h0F3_001A, 0);
    start_connection(27, 14, 36, 28'h0F3_001B, 0);
    answer(24, bytes, lengths);
    bytes[bytes.size() - 1] ^= 8'h01;
    send_direct(24, bytes);
    answer(25, bytes, lengths);
    bytes[0] ^= 8'h01;
    send_direct(25, bytes);
    answer(26, bytes, lengths);
    bytes[0] ^= 8'h01;
    bytes[bytes.size() - 1] ^= 8'h01;
    queue_response(26, bytes, lengths);
    ingress_enabled = 1'b1;
    wait_drain(2000);

    // a start command restarts an active dialog mid-response
    answer(27, bytes, lengths);
    send_direct(27, bytes[0:19]);
    wait_direct_sent();
    start_connection(27, 15, 38, 28'h0F4_001B, 1);
    wait_drain(2000);

    // a finished dialog started again
    start_connection(24, 14, 36, 28'h0F5_0018, 2);
    segment_plan = {1, 1, 30};
    start_connection(25, 14, 36, 28'h0F5_0019, 2);
    wait_drain(4000);
    check_counters(1'b1);
    read_latencies(WINDOW_LATENCY_LIMIT, window_latency, context_loop);

    // beats that break the segment rules, after which only the beat counters are exact
    malformed_beats();
    finish_run(1'b0, 1'b0);
  endtask

  // beats that break the segment rules, sent by idle connections whose own words are not
  // judged, between well-formed segments of other connections of their lanes

  // kinds: 0 an end without a start, 1 two starts and an end, 2 a start never ended, 3 a
  // start and end with a count above 32, 4 neither start nor end, 5 a first beat short of
  // 32 bytes, 6 a count of 0. count is that of the last beat of kinds 0, 1, 3 and 5
  function automatic void malformed_group(int connection, int kind, int count, output bit [255:0] beats [$],
                                          output bit [31:0] sides [$]);
    int counts [$];
    bit [1:0] starts_ends [$];
    case (kind)
      0: begin
        counts = {count};
        starts_ends = {2'b01};
      end
      1: begin
        counts = {32, 32, count};
        starts_ends = {2'b10, 2'b10, 2'b01};
      end
      2: begin
        counts = {32};
        starts_ends = {2'b10};
      end
      3: begin
        counts = {count};
        starts_ends = {2'b11};
      end
      4: begin
        counts = {32};
        starts_ends = {2'b00};
      end
      5: begin
        counts = {random_range(1, 31), count};
        starts_ends = {2'b10, 2'b01};
      end
      default: begin
        counts = {0};
        starts_ends = {2'b11};
      end
    endcase
    beats.delete();
    sides.delete();
    foreach (counts[index]) begin
      bit [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[32 * word +: 32] = random_word();
      end
      beats.push_back(data);
      sides.push_back(side_word(connection, counts[index], starts_ends[index][1], starts_ends[index][0]));
    end
  endfunction

  // a start command, whose transmit request must still come in time
  task automatic start_in_time(int connection, int step, bit [27:0] payload, int responses);
    start_connection(connection, step, step, payload, responses);
    if (start_tx_cycle[connection] < 0 || start_tx_cycle[connection] - access_start_cycle > START_TRANSMIT_BOUND) begin
      fail($sformatf("START_CONN of connection %0d gave no transmit request within %0d cycles", connection,
                     START_TRANSMIT_BOUND));
    end
  endtask

  // steps 70 and 71 on lines of their numbers: "ab#cd" with a field at byte 2, and a one-line
  // template with two fields
  task automatic malformed_dialogs();
    bit [255:0] data;
    int captures [$];
    int masked [$];
    for (int position = 0; position < 32; position++) begin
      data[8 * position +: 8] = 8'h2E;
    end
    data[39:0] = 40'h64_63_23_62_61;
    model.write_line(70, data, flags_word(32'hFFFF_FFFF, 2, -1, 4));
    load_lines.push_back(70);
    captures = {6, 20};
    masked = {12};
    define_template(71, 30, captures, masked);
    define_step(70, 70, 70, 70, 70, 1'b0, 1'b0, 28'h160_0046);
    define_step(71, 71, 71, 71, 71, 1'b0, 1'b0, 28'h160_0047);
    load_all();
  endtask

  // ten connections a lane on both templates, with segments of any length and pauses, and
  // groups of malformed beats of fresh connections among their segments. the start commands
  // before and after must still be served in time
  task automatic malformed_traffic();
    bit [255:0] beats [$];
    bit [31:0] sides [$];
    int x;
    int kind;
    longint deadline;
    default_policy();
    segment_any_length = 1'b1;
    field_min = 1;
    field_max = 8;
    empty_field_percent = 20;
    stray_percent = 8;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < 14; group++) begin
        x = 1664 + 4 * group + lane;
        unjudged[x] = 1'b1;
        kind = random_below(7);
        malformed_group(x, kind, (kind == 3) ? random_range(33, 63) : random_range(1, 63), beats, sides);
        foreach (beats[index]) begin
          stray_data[lane].push_back(beats[index]);
          stray_side[lane].push_back(sides[index]);
        end
        stray_beats[lane].push_back(beats.size());
      end
    end
    ingress_enabled = 1'b0;
    for (int connection = 1400; connection < 1440; connection++) begin
      start_in_time(connection, 70 + (connection / 4) % 2, 28'h164_0000 + 28'(connection), 5);
    end
    deadline = cycle + 20000;
    while ((!traffic_idle() || model.events_outstanding() != 0 || model.tx_outstanding() != 0) && cycle < deadline) begin
      ingress_enabled = 1'b1;
      wait_cycles(random_range(4, 40));
      ingress_enabled = 1'b0;
      wait_cycles(random_range(10, 40));
    end
    ingress_enabled = 1'b1;
    wait_drain(4000);
    stray_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      start_in_time(1440 + lane, 70, 28'h165_0000 + 28'(lane), 0);
    end
  endtask

  // "ab", field bytes of 'z' and "#cd"
  function automatic void field_response(int field, output bit [7:0] bytes [$]);
    bytes = {8'h61, 8'h62};
    repeat (field) begin
      bytes.push_back(8'h7A);
    end
    bytes.push_back(8'h23);
    bytes.push_back(8'h63);
    bytes.push_back(8'h64);
  endfunction

  // in each lane, connection x sends each kind once while y runs "ab#cd" and z the other
  // template, first with the next segment right behind x's beats and then 30 cycles after
  // them. every case begins with a start command that must still be served in time, and
  // the last case of each pass sends no malformed beat
  task automatic malformed_cases();
    int counts [4];
    int x;
    int y;
    int z;
    int order;
    int split;
    bit [255:0] beats [$];
    bit [31:0] sides [$];
    bit [7:0] bytes [$];
    int lengths [$];
    default_policy();
    ingress_enabled = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      start_in_time(120 + lane, 71, 28'h161_0078 + 28'(lane), 0);
    end
    counts = '{20, 3, 0, 33};
    for (int pass = 0; pass < 2; pass++) begin
      for (int kind = 0; kind <= 7; kind++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          x = 1536 + 32 * pass + 4 * kind + lane;
          y = 80 + lane;
          z = 120 + lane;
          unjudged[x] = 1'b1;
          start_in_time(y, 70, 28'h162_0000 + 28'(x), 0);

          // y's response in one or two segments, before, after or around x's beats
          field_response(random_range(0, 20), bytes);
          order = (kind + lane) % 3;
          split = (order == 2 || random_below(2) == 0) ? random_range(1, bytes.size() - 1) : 0;
          if (order != 0 && split > 0) begin
            send_direct(y, bytes[0:split - 1]);
          end
          if (order == 1) begin
            send_direct(y, bytes[split:$]);
          end
          if (kind < 7) begin
            malformed_group(x, kind, (kind == 3) ? 33 + 10 * lane : (kind < 4) ? counts[kind] : random_range(1, 32),
                            beats, sides);
            foreach (beats[index]) begin
              direct_data.push_back(beats[index]);
              direct_side.push_back(sides[index]);
              direct_outstanding++;
            end
            if (pass == 1) begin
              wait_direct_sent();
              wait_cycles(30);
            end
          end
          if (order == 0 && split > 0) begin
            send_direct(y, bytes[0:split - 1]);
          end
          if (order != 1) begin
            send_direct(y, bytes[split:$]);
          end
          answer(z, bytes, lengths);
          send_direct(z, bytes);
          wait_drain(3000);

          // and y's next response
          field_response(random_range(0, 20), bytes);
          send_direct(y, bytes);
          wait_drain(3000);
        end
      end
    end
    ingress_enabled = 1'b1;
  endtask

  // only the beat counters stay exact after malformed beats
  task automatic malformed_beats();
    malformed_dialogs();
    malformed_cases();
    malformed_traffic();
    for (int lane = 0; lane <= LANES; lane++) begin
      check_counter((lane < LANES) ? lane_address(lane, LANE_BEATS) : ADDRESS_INGRESS_BEATS,
                    (lane < LANES) ? model.lane_beats[lane] : model.ingress_beats,
                    (lane < LANES) ? $sformatf("lane %0d BEATS after malformed beats", lane) : "INGRESS_BEATS after malformed beats");
    end
  endtask

  // register access

  task automatic axi_write_and_read(bit [15:0] write_address, bit [31:0] data, bit [15:0] read_address,
                                    output bit [1:0] write_response, output bit [1:0] read_response,
                                    output bit [31:0] read_data, output longint write_cycle, output longint read_cycle);
    bit write_taken;
    bit read_taken;
    int edges;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_cycle = 0;
    read_cycle = 0;
    write_response = RESPONSE_OKAY;
    read_response = RESPONSE_OKAY;
    read_data = 32'd0;
    edges = 0;
    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while ((!write_taken || !read_taken) && edges < 400) begin
      axi_edge();
      edges++;
      if (aw_handshake) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        s_axi_wvalid = 1'b0;
      end
      if (ar_handshake) begin
        s_axi_arvalid = 1'b0;
      end
      if (b_handshake) begin
        write_taken = 1'b1;
        write_response = edge_bresp;
        write_cycle = cycle;
        s_axi_bready = 1'b0;
      end
      if (r_handshake) begin
        read_taken = 1'b1;
        read_response = edge_rresp;
        read_data = edge_rdata;
        read_cycle = cycle;
        s_axi_rready = 1'b0;
      end
    end
    axi_idle_signals();
    if (!write_taken || !read_taken) begin
      fail("write and read issued together did not both complete");
    end
  endtask

  task automatic order_check(int address_lag, int data_lag, int ready_lag, bit [31:0] value);
    bit [1:0] response;
    bit completed;
    axi_write(ADDRESS_SCRATCH, value, 4'hF, address_lag, data_lag, ready_lag, response, completed);
    require(completed && response == RESPONSE_OKAY,
            $sformatf("SCRATCH write with address lag %0d and data lag %0d failed", address_lag, data_lag));
    read_expect(ADDRESS_SCRATCH, value, RESPONSE_OKAY);
  endtask

  task automatic run_axi();
    int captures [$];
    int masked [$];
    bit [31:0] data;
    bit [1:0] response;
    bit [1:0] read_response;
    bit completed;
    longint write_cycle;
    longint read_cycle;
    bit [15:0] unused [$];
    bit [15:0] outside [$];
    bit [15:0] counters [$];
    bit [15:0] staging [$];
    bring_up(10);

    // top registers
    read_expect(ADDRESS_SCRATCH, 32'd0, RESPONSE_OKAY);
    reg_write(ADDRESS_SCRATCH, 32'hA5A5_1234);
    read_expect(ADDRESS_SCRATCH, 32'hA5A5_1234, RESPONSE_OKAY);
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDRESS_STATUS, 32'd0, RESPONSE_OKAY);

    // partial strobes
    axi_write(ADDRESS_SCRATCH, 32'h0000_0000, 4'b0011, 0, 0, 0, response, completed);
    require(response == RESPONSE_SLVERR, $sformatf("SCRATCH write with strobe 0011 answered %0d", response));
    axi_write(ADDRESS_SCRATCH, 32'h0000_0000, 4'b0000, 0, 0, 0, response, completed);
    require(response == RESPONSE_SLVERR, $sformatf("SCRATCH write with strobe 0000 answered %0d", response));
    read_expect(ADDRESS_SCRATCH, 32'hA5A5_1234, RESPONSE_OKAY);

    // unused offsets in blocks, and addresses in no block
    unused = {16'h000C, 16'h0108, 16'h102C, 16'h103C, 16'h104C, 16'h1090, 16'h1FFC,
              16'h201C, 16'h3028, 16'h4FFC, 16'h5030};
    foreach (unused[index]) begin
      write_expect(unused[index], 32'h1234_5678, RESPONSE_SLVERR);
      axi_read(unused[index], 0, data, response, completed);
      require(response == RESPONSE_SLVERR, $sformatf("read of unused offset %04h answered %0d", unused[index], response));
    end
    outside = {16'h6000, 16'h7FFC, 16'h8000, 16'hC010, 16'hFFFC};
    foreach (outside[index]) begin
      write_expect(outside[index], 32'h1234_5678, RESPONSE_DECERR);
      read_expect(outside[index], 32'd0, RESPONSE_DECERR);
    end

    // write-only registers read as 0
    staging = {ADDRESS_TPL_DATA, ADDRESS_TPL_DATA + 16'h01C, ADDRESS_TPL_FLAGS_LO, ADDRESS_TPL_FLAGS_HI,
               ADDRESS_TPL_WRITE, ADDRESS_STEP_LO, ADDRESS_STEP_HI, ADDRESS_STEP_WRITE,
               ADDRESS_START_STEP, ADDRESS_START_PAYLOAD, ADDRESS_START_CONN};
    reg_write(ADDRESS_STEP_LO, 32'h1234_5678);
    reg_write(ADDRESS_START_PAYLOAD, 32'h0765_4321);
    foreach (staging[index]) begin
      read_expect(staging[index], 32'd0, RESPONSE_OKAY);
    end

    // channel order and held responses
    order_check(0, 3, 0, 32'h0000_0001);
    order_check(3, 0, 0, 32'h0000_0002);
    order_check(0, 0, 0, 32'h0000_0003);
    order_check(1, 1, 4, 32'h0000_0004);
    axi_read(ADDRESS_SCRATCH, 5, data, response, completed);
    require(completed && data == 32'h0000_0004, "read with rready held low lost its data");

    // a write and a read waiting together
    axi_write_and_read(ADDRESS_SCRATCH, 32'h5EED_0001, ADDRESS_SCRATCH, response, read_response, data, write_cycle, read_cycle);
    require(response == RESPONSE_OKAY && read_response == RESPONSE_OKAY, "write and read together were refused");
    require(data == 32'h5EED_0001, $sformatf("read waiting with a write returned %08h, not the written value", data));
    require(read_cycle >= write_cycle, "read answered before the write that waited with it");
    axi_write_and_read(lane_address(1, LANE_BEATS), 32'd0, ADDRESS_SCRATCH, response, read_response, data, write_cycle, read_cycle);
    require(read_cycle >= write_cycle, "read answered before a core-side write that waited with it");

    // some traffic for the counters
    start_registers_known = 1'b0;
    captures = {8};
    masked = {};
    define_template(32, 24, captures, masked);
    define_step(12, 13, 32, 13, 32, 1'b0, 1'b0, 28'h110_000C);
    define_step(13, 12, 32, 12, 32, 1'b0, 1'b0, 28'h110_000D);
    load_all();
    default_policy();
    for (int connection = 0; connection < 8; connection++) begin
      start_connection(connection, 12, 32, 28'h111_0000 + 28'(connection), 3);
    end
    ingress_enabled = 1'b1;
    wait_drain(4000);
    check_counters(1'b1);

    // unused offsets at each address bit of the core blocks take no write
    unused = {16'h0108, 16'h010C, 16'h0110, 16'h0120, 16'h0140, 16'h0180,
              16'h1050, 16'h1060, 16'h1090, 16'h10A0, 16'h10C0, 16'h1100, 16'h1200, 16'h1400, 16'h1800,
              16'h201C, 16'h2028, 16'h2040, 16'h2080, 16'h2100, 16'h2200, 16'h2400, 16'h2800,
              16'h501C, 16'h5030, 16'h5040, 16'h5080, 16'h5100, 16'h5200, 16'h5400, 16'h5800};
    foreach (unused[index]) begin
      write_expect(unused[index], 32'd0, RESPONSE_SLVERR);
    end
    check_counters(1'b1);

    // a partial strobe neither clears a counter nor writes a line or starts a connection
    axi_write(lane_address(0, LANE_BEATS), 32'd0, 4'b0111, 0, 0, 0, response, completed);
    require(response == RESPONSE_SLVERR, "counter write with strobe 0111 was not refused");
    check_counter(lane_address(0, LANE_BEATS), model.lane_beats[0], "lane 0 BEATS after a refused write");
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDRESS_TPL_DATA + 16'(4 * word), 32'hDEAD_BEEF);
    end
    axi_write(ADDRESS_TPL_WRITE, 32'd32, 4'b0001, 0, 0, 0, response, completed);
    require(response == RESPONSE_SLVERR, "TPL_WRITE with strobe 0001 was not refused");
    axi_write(ADDRESS_START_CONN, 32'd9, 4'b1100, 0, 0, 0, response, completed);
    require(response == RESPONSE_SLVERR, "START_CONN with strobe 1100 was not refused");
    for (int connection = 8; connection < 12; connection++) begin
      start_connection(connection, 12, 32, 28'h112_0000 + 28'(connection), 2);
    end
    wait_drain(4000);
    check_counters(1'b1);

    // counters clear on any write
    counters = {ADDRESS_INGRESS_BEATS, ADDRESS_EVENT_WORDS, ADDRESS_VERDICTS_PASS, ADDRESS_VERDICTS_FAIL,
                ADDRESS_TX_REQUESTS, ADDRESS_WINDOWS};
    for (int lane = 0; lane < LANES; lane++) begin
      counters.push_back(lane_address(lane, LANE_BEATS));
      counters.push_back(lane_address(lane, LANE_SEGMENTS));
      counters.push_back(lane_address(lane, LANE_VERDICTS));
      counters.push_back(lane_address(lane, LANE_UNEXPECTED));
      counters.push_back(lane_address(lane, LANE_CAPTURES));
      counters.push_back(lane_address(lane, LANE_EVENTS));
      counters.push_back(lane_address(lane, LANE_WINDOW_WAIT));
      counters.push_back(lane_address(lane, LANE_MAX_WINDOW_LATENCY));
      counters.push_back(lane_address(lane, LANE_MAX_CONTEXT_LOOP));
    end
    reg_read(ADDRESS_WINDOWS, data);
    require(data != 0, "WINDOWS reads 0 after traffic");
    foreach (counters[index]) begin
      reg_write(counters[index], 32'h1111_1111 * (index % 15 + 1));
      read_expect(counters[index], 32'd0, RESPONSE_OKAY);
    end
    model.clear_core_counters();

    // one-byte segments of idle connections carry the top counters past bit 15, with the
    // beats that carry into bit 15 and bit 16 taken in opposite phases of axi_clk
    beats_of_idle_connections(2044, 32'h0000_7FFF);
    send_timed(2044, 8'h41, 1'b0);
    wait_drain(1000);
    check_counters(1'b1);
    beats_of_idle_connections(2044, 32'h0000_FFFF);
    send_timed(2045, 8'h42, 1'b1);
    wait_drain(1000);
    check_counters(1'b1);
    require(model.ingress_beats == 32'h0001_0000, "bench: INGRESS_BEATS was not taken to 65,536");

    // traffic again
    for (int connection = 0; connection < 8; connection++) begin
      start_connection(connection, 12, 32, 28'h113_0000 + 28'(connection), 2);
    end
    finish_run(1'b1, 1'b1);
  endtask

  // template loading at full rate

  task automatic run_loading();
    int captures [$];
    int masked [$];
    real gbps;
    real beat_rate;
    int write_cycles;
    int longest;
    int lines [$];
    int window_latency;
    int context_loop;
    bring_up(10);
    define_loop_dialog();
    load_all();
    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    start_loop_connections(0, 128, -1);
    ingress_enabled = 1'b1;
    wait_cycles(400);

    // the same traffic without template writes, with start commands among the verdicts
    clear_latencies();
    for (int connection = 300; connection < 332; connection++) begin
      start_connection(connection, 10, 20, 28'h0C2_0000 + 28'(connection), 2);
    end
    wait_cycles(1000);
    read_latencies(WINDOW_LATENCY_LIMIT, window_latency, context_loop);
    $display("before loading: largest MAX_WINDOW_LATENCY %0d, largest MAX_CONTEXT_LOOP %0d", window_latency, context_loop);

    // rewrite lines and steps in use, then write new lines
    clear_latencies();
    begin_window(1000000);
    longest = 0;
    captures = {6, 40};
    masked = {};
    define_template(40, 64, captures, masked);
    define_template(42, 50, captures, masked);
    captures = {3};
    define_template(44, 70, captures, masked);
    define_template(47, 20, captures, masked);
    load_lines.delete();
    lines = {20, 21, 22, 23, 40, 41, 42, 43, 44, 45, 46, 47};
    foreach (lines[index]) begin
      load_line(lines[index], write_cycles);
      if (write_cycles > longest) begin
        longest = write_cycles;
      end
    end
    load_step(10);
    load_step(11);
    window_end = cycle + 1;
    end_window("ingress while loading templates", gbps, beat_rate);
    $display("longest TPL_WRITE: %0d clk cycles from address and data taken to response", longest);
    require(gbps >= GOAL_GBPS, $sformatf("ingress while loading templates %.2f Gb/s", gbps));
    read_latencies(WINDOW_LATENCY_LOADING_BOUND, window_latency, context_loop);
    $display("while loading: largest MAX_WINDOW_LATENCY %0d against %0d with template writes, largest MAX_CONTEXT_LOOP %0d",
             window_latency, WINDOW_LATENCY_LOADING_BOUND, context_loop);
    stop_responding();
    wait_drain(6000);
    clear_latencies();

    // the new lines in use
    define_step(21, 22, 42, 22, 42, 1'b0, 1'b0, 28'h120_0015);
    define_step(22, 23, 44, 23, 44, 1'b0, 1'b0, 28'h120_0016);
    define_step(23, 21, 40, 21, 47, 1'b0, 1'b0, 28'h120_0017);
    load_all();
    for (int connection = 200; connection < 216; connection++) begin
      start_connection(connection, 21, 40, 28'h121_0000 + 28'(connection), 4);
    end
    finish_run(1'b1, 1'b1);
  endtask

  // resets

  task automatic reset_during_access(string which, bit write_access, int offset,
                                     output bit completed, output bit [1:0] response);
    bit [31:0] data;
    axi_align();
    fork
      begin
        if (write_access) begin
          axi_write(ADDRESS_STEP_LO, 32'h0000_0000, 4'hF, 0, 0, 0, response, completed);
        end else begin
          axi_read(lane_address(2, LANE_SEGMENTS), 0, data, response, completed);
        end
      end
      begin
        repeat (offset) begin
          @(posedge clk);
        end
        if (which == "core") begin
          assert_core_reset(8);
        end else if (which == "axi") begin
          assert_axi_reset(8);
        end else begin
          fork
            assert_core_reset(8);
            assert_axi_reset(8);
          join
        end
      end
    join
    if (completed && !write_access && response == RESPONSE_SLVERR && data != 32'd0) begin
      fail($sformatf("refused read returned %08h", data));
    end
  endtask

  task automatic access_time(bit write_access, output int cycles);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    if (write_access) begin
      axi_write(ADDRESS_STEP_LO, 32'h0000_0000, 4'hF, 0, 0, 0, response, completed);
      cycles = int'(write_response_cycle - access_start_cycle);
    end else begin
      axi_read(lane_address(2, LANE_SEGMENTS), 0, data, response, completed);
      cycles = int'(read_response_cycle - access_start_cycle);
    end
  endtask

  task automatic run_core_reset();
    bit [1:0] response;
    bit completed;
    bit [31:0] data;
    int cycles;
    int refused;
    string pattern;
    bring_up(10);
    define_loop_dialog();
    load_all();
    reg_write(ADDRESS_SCRATCH, 32'h0C0F_FEE0);
    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    start_loop_connections(0, 64, -1);
    ingress_enabled = 1'b1;
    wait_cycles(600);

    // core reset in mid-traffic
    assert_core_reset(8);
    axi_write(ADDRESS_START_CONN, 32'd5, 4'hF, 0, 0, 0, response, completed);
    require(completed && response == RESPONSE_SLVERR, "START_CONN during the context clear was not refused");
    read_expect(lane_address(0, LANE_BEATS), 32'd0, RESPONSE_SLVERR);
    require(core_clearing, "context clear ended before the refused accesses");
    wait_clear();
    $display("context clear ended %0d cycles after rst_n release", last_clear_cycles);
    first_access_after_core_reset();
    read_expect(ADDRESS_SCRATCH, 32'h0C0F_FEE0, RESPONSE_OKAY);
    probe_idle(0, 64);

    // templates and steps survive
    start_loop_connections(0, 64, 2);
    wait_drain(6000);

    // core reset in each cycle of an access to the core side
    refused = 0;
    for (int kind = 0; kind < 2; kind++) begin
      access_time(kind == 0, cycles);
      pattern = "";
      for (int offset = 0; offset <= cycles + 1; offset++) begin
        reset_during_access("core", kind == 0, offset, completed, response);
        require(completed, $sformatf("access with a core reset at cycle %0d got no response", offset));
        require(response == RESPONSE_OKAY || response == RESPONSE_SLVERR,
                $sformatf("access with a core reset at cycle %0d answered %0d", offset, response));
        if (response == RESPONSE_SLVERR && pattern.len() > 0 && pattern[pattern.len() - 1] == "O") begin
          fail($sformatf("access refused with a core reset at cycle %0d after an earlier reset let one complete", offset));
        end
        pattern = {pattern, (response == RESPONSE_SLVERR) ? "S" : "O"};
        if (response == RESPONSE_SLVERR) begin
          refused++;
        end
        wait_clear();
        first_access_after_core_reset();
      end
      $display("%s taking %0d cycles, core reset at cycle 0 to %0d: %s (S SLVERR, O OKAY)",
               (kind == 0) ? "write" : "read", cycles, cycles + 1, pattern);
    end
    require(refused > 0, "no access was refused by a core reset");
    start_loop_connections(100, 16, 2);
    finish_run(1'b1, 1'b1);
  endtask

  task automatic run_axi_reset();
    bit [1:0] response;
    bit completed;
    int cycles;
    longint events_before;
    longint transmits_before;
    bring_up(10);
    define_loop_dialog();
    load_all();
    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    start_loop_connections(0, 64, -1);
    ingress_enabled = 1'b1;
    wait_cycles(300);
    reg_write(ADDRESS_SCRATCH, 32'h0000_ABCD);

    // AXI reset alone in mid-traffic and in each cycle of an access
    events_before = events_out;
    transmits_before = transmits_out;
    assert_axi_reset(8);
    first_access_after_axi_reset(32'h0000_0001);
    for (int kind = 0; kind < 2; kind++) begin
      access_time(kind == 0, cycles);
      for (int offset = 0; offset <= cycles + 1; offset++) begin
        reset_during_access("axi", kind == 0, offset, completed, response);
        if (completed) begin
          require(response == RESPONSE_OKAY, $sformatf("access completed before an AXI reset answered %0d", response));
        end
        first_access_after_axi_reset(32'h0000_0100 + 32'(offset));
      end
    end

    // the same with a core-side access first, which may meet the interrupted access
    // still under way on the core side
    for (int kind = 0; kind < 2; kind++) begin
      access_time(kind == 0, cycles);
      for (int offset = 0; offset <= cycles + 1; offset++) begin
        reset_during_access("axi", kind == 0, offset, completed, response);
        core_access_after_axi_reset();
      end
    end

    // START_CONN held on the core side by tx_ready while an AXI reset drops it, then a
    // core-side access at once, which must wait for the start command to finish
    tx_ready = 1'b0;
    fork
      start_connection(500, 10, 20, 28'h0C0_003F, 0);
      begin
        wait_cycles(12);
        assert_axi_reset(8);
        core_access_after_axi_reset();
      end
      begin
        wait_cycles(150);
        tx_ready = 1'b1;
      end
    join
    require(events_out > events_before && transmits_out > transmits_before,
            "events and transmit requests stopped across AXI resets");
    read_expect(ADDRESS_STATUS, 32'd0, RESPONSE_OKAY);
    stop_responding();
    finish_run(1'b1, 1'b1);
  endtask

  task automatic run_both_resets();
    bit [1:0] response;
    bit completed;
    int cycles;
    bring_up(8);
    define_loop_dialog();
    load_all();
    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    start_loop_connections(0, 16, -1);
    ingress_enabled = 1'b1;
    wait_cycles(300);
    reg_write(ADDRESS_SCRATCH, 32'h0000_5555);

    // both resets at their minimum length in mid-traffic
    fork
      assert_core_reset(8);
      assert_axi_reset(8);
    join
    first_access_after_axi_reset(32'h0000_0002);
    wait_clear();
    $display("context clear ended %0d cycles after rst_n release", last_clear_cycles);
    first_access_after_core_reset();
    probe_idle(0, 16);

    // both resets in each cycle of a transfer between axi_clk and clk
    for (int kind = 0; kind < 2; kind++) begin
      access_time(kind == 0, cycles);
      for (int offset = 0; offset <= cycles + 1; offset++) begin
        reset_during_access("both", kind == 0, offset, completed, response);
        first_access_after_axi_reset(32'h0000_0200 + 32'(offset));
        wait_clear();
        first_access_after_core_reset();
      end
    end
    start_loop_connections(0, 16, 3);
    finish_run(1'b1, 1'b1);
  endtask

  // event merge

  task automatic run_event_merge();
    int captures [$];
    int masked [$];
    bit [7:0] first_bytes [$];
    bit [7:0] second_bytes [$];
    int lengths [$];
    bring_up(10);
    captures = {2};
    masked = {};
    define_template(50, 12, captures, masked);
    define_step(24, 24, 50, 24, 50, 1'b0, 1'b0, 28'h130_0018);
    load_all();
    default_policy();
    field_min = 16;
    field_max = 16;
    for (int connection = 0; connection < 4; connection++) begin
      start_connection(connection, 24, 50, 28'h131_0000 + 28'(connection), 0);
    end

    // a response alone in its lane: every window waits for nothing
    for (int lane = 0; lane < LANES; lane++) begin
      clear_latencies();
      answer(lane, first_bytes, lengths);
      send_direct(lane, first_bytes);
      wait_drain(1000);
      check_counter(lane_address(lane, LANE_MAX_WINDOW_LATENCY), WINDOW_LATENCY_ALONE,
                    $sformatf("lane %0d MAX_WINDOW_LATENCY alone", lane));
    end

    // lanes 0 and 1 with their segments 0 to 7 cycles apart, in either order
    for (int offset = -7; offset <= 7; offset++) begin
      answer(0, first_bytes, lengths);
      answer(1, second_bytes, lengths);
      if (offset >= 0) begin
        send_direct(0, first_bytes);
        wait_cycles(offset);
        send_direct(1, second_bytes);
      end else begin
        send_direct(1, second_bytes);
        wait_cycles(-offset);
        send_direct(0, first_bytes);
      end
      wait_drain(1000);
    end

    // all four lanes held behind ev_ready, then released together
    for (int round = 0; round < 4; round++) begin
      ev_ready = 1'b0;
      for (int connection = 0; connection < 4; connection++) begin
        answer(connection, first_bytes, lengths);
        send_direct(connection, first_bytes);
      end
      wait_cycles(40 + 7 * round);
      ev_ready = 1'b1;
      wait_drain(1000);
    end
    require(merge_switches > 0, "no two lanes' event words followed each other");
    $display("event words that followed a word of another lane: %0d", merge_switches);
    finish_run(1'b1, 1'b1);
  endtask
