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

  // workload: every connection, one beat a cycle. lines 0, 3, 4 and 6 are header names, and
  // a quarter of their letters arrive in the other case

  task automatic run_workload();
    int captures [$];
    int masked [$];
    int header_lines [$];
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
    header_lines = {0, 3, 4, 6};
    foreach (header_lines[index]) begin
      model.store.flags[header_lines[index]][HEADER_NAME] = 1'b1;
    end
    load_all();

    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    mismatch_percent = 2;
    back_to_back_percent = 10;
    case_percent = 25;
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
    $display("letters sent in the other case %0d, corrupted bytes in header-name lines %0d", case_changes,
             header_corruptions);
    require(case_changes > 0, "workload sent no letter in the other case");
    require(header_corruptions > 0, "workload corrupted no byte of a header-name line");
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

    // header-name lines
    header_name_phases();

    // COMPARE_CONTROL.EXACT_CASE
    exact_case_phases();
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

  // one-byte segments of new idle connections, each taking a slot of its lane
  task automatic take_slots(int count, inout int filler);
    bit [7:0] bytes [$];
    for (int index = 0; index < count; index++) begin
      bytes = {plain_byte()};
      send_direct(filler, bytes);
      filler += LANES;
    end
    wait_direct_sent();
    wait_cycles(40);
  endtask

  // as race_step, with the connection's slot taken by nine idle connections while the step is
  // held, so the racing segment reads its context from memory as the step arrives. a round
  // takes eleven slots, so eight rounds meet every slot of the lane
  task automatic race_step_reread(int connection, int offset, inout int filler);
    bit [7:0] bytes [$];
    int lengths [$];
    longint sent;
    answer(connection, bytes, lengths);
    send_direct(connection, bytes);
    wait_direct_sent();
    tx_ready = 1'b0;
    wait_cycles(30);
    take_slots(9, filler);

    answer(connection, bytes, lengths);
    send_direct(connection, bytes);
    sent = cycle;
    while (cycle < sent + offset) begin
      wait_cycles(1);
    end
    tx_ready = 1'b1;
    wait_drain(2000);
    if (model.connection_state(connection) == STATE_ACTIVE) begin
      answer(connection, bytes, lengths);
      send_direct(connection, bytes);
      wait_drain(2000);
    end
    require(model.connection_state(connection) == STATE_ACTIVE,
            $sformatf("connection %0d lost the step that met its context read", connection));
  endtask

  // steps that end a dialog alternate with steps that go on, all for connections whose slots
  // were taken while tx_ready held the first, so the lane writes them to memory back to back
  task automatic finishing_steps(int first, inout int filler);
    bit [7:0] bytes [$];
    int lengths [$];
    int state;
    tx_ready = 1'b0;
    for (int index = 0; index < 5; index++) begin
      answer(first + 4 * index, bytes, lengths);
      if (index % 2 == 1) begin
        bytes[0] = bytes[0] ^ 8'h01;
      end
      send_direct(first + 4 * index, bytes);
    end
    wait_direct_sent();
    wait_cycles(30);
    take_slots(9, filler);
    tx_ready = 1'b1;
    wait_drain(2000);

    // the ended dialogs answer with unexpected data, the others with a verdict
    for (int index = 0; index < 5; index++) begin
      state = model.connection_state(first + 4 * index);
      require(state == ((index % 2 == 1) ? STATE_DONE : STATE_ACTIVE),
              $sformatf("connection %0d in state %0d after its step", first + 4 * index, state));
      if (state == STATE_ACTIVE) begin
        answer(first + 4 * index, bytes, lengths);
      end else begin
        bytes = {plain_byte(), plain_byte()};
      end
      send_direct(first + 4 * index, bytes);
      wait_direct_sent();
      wait_cycles(40);
    end
    wait_drain(2000);
  endtask

  task automatic run_backpressure();
    int captures [$];
    int masked [$];
    int filler;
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

    // next steps meeting the context read of a new slot. released 2 and 3 cycles after the
    // segment, the step reaches the lane in the cycle of the look-up and in the one after
    filler = 1026;
    for (int round = 0; round < 16; round++) begin
      start_connection(514 + 4 * round, 12, 32, 28'h0E3_0000 + 28'(round), 0);
    end
    for (int round = 0; round < 16; round++) begin
      race_step_reread(514 + 4 * round, 2 + round / 8, filler);
    end

    // steps that end a dialog between steps that go on
    define_step(14, 14, 32, 14, 32, 1'b0, 1'b1, 28'h0E4_000E);
    load_all();
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 5; index++) begin
        start_connection(771 + 20 * round + 4 * index, 14, 32, 28'h0E5_0000 + 28'(index), 0);
      end
      filler = 1027 + 200 * round;
      finishing_steps(771 + 20 * round, filler);
    end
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
    malformed_running();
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

  // beats that break the segment rules from connections with a running dialog, while other
  // connections of the same lanes and of the other lanes run checked dialogs to their end

  // kinds: 0 a first beat never continued, 1 an end without a start, 2 neither flag, 3 both flags
  // with a count above 32, 4 a first beat with a count above 32 and its end, 5 two first beats
  // and an end, 6 a first beat and its end, between which the caller puts a beat of another
  // connection, 7 a first beat and then a beat with both flags. the bytes are the connection's
  // own answers to its step, so that its dialog goes on inside the group
  function automatic void running_group(int connection, int kind, output bit [255:0] beats [$],
                                        output bit [31:0] sides [$]);
    int counts [$];
    bit [1:0] starts_ends [$];
    bit [7:0] stream [$];
    bit [7:0] bytes [$];
    int lengths [$];
    case (kind)
      0: begin
        counts = {32};
        starts_ends = {2'b10};
      end
      1: begin
        counts = {random_range(1, 32)};
        starts_ends = {2'b01};
      end
      2: begin
        counts = {random_range(1, 32)};
        starts_ends = {2'b00};
      end
      3: begin
        counts = {random_range(33, 63)};
        starts_ends = {2'b11};
      end
      4: begin
        counts = {random_range(33, 63), random_range(1, 32)};
        starts_ends = {2'b10, 2'b01};
      end
      5: begin
        counts = {32, 32, random_range(1, 32)};
        starts_ends = {2'b10, 2'b10, 2'b01};
      end
      6: begin
        counts = {32, random_range(1, 32)};
        starts_ends = {2'b10, 2'b01};
      end
      default: begin
        counts = {32, random_range(1, 32)};
        starts_ends = {2'b10, 2'b11};
      end
    endcase
    while (stream.size() < 32 * counts.size()) begin
      build_response(model.dialogs[connection].line, bytes, lengths);
      stream = {stream, bytes};
    end
    beats.delete();
    sides.delete();
    foreach (counts[index]) begin
      bit [255:0] data;
      for (int position = 0; position < 32; position++) begin
        data[8 * position +: 8] = stream[32 * index + position];
      end
      beats.push_back(data);
      sides.push_back(side_word(connection, counts[index], starts_ends[index][1], starts_ends[index][0]));
    end
  endfunction

  function automatic void push_direct(bit [255:0] data, bit [31:0] side);
    direct_data.push_back(data);
    direct_side.push_back(side);
    direct_outstanding++;
  endfunction

  // steps 72 and 74 on lines of their numbers: a two-line template of 44 bytes with two fields,
  // then a 20-byte template with one, after which the dialog ends
  task automatic running_dialogs();
    int captures [$];
    int masked [$];
    captures = {9, 30};
    masked = {17};
    define_template(72, 44, captures, masked);
    captures = {11};
    masked = {};
    define_template(74, 20, captures, masked);
    define_step(72, 74, 74, 74, 74, 1'b0, 1'b0, 28'h170_0048);
    define_step(74, 0, 0, 0, 0, 1'b1, 1'b1, 28'h170_004A);
    load_all();
  endtask

  // in each lane, connection a on step 70 sends each kind once: at the start of its step, with
  // a response cut inside its field, or right after a verdict with tx_ready holding its next
  // step. y of the same lane answers its step 72 right behind a's beats or 30 cycles after them,
  // or between the two beats of kind 6, and z of the next lane puts its beats between a's. y
  // and z then answer step 74, which ends their dialogs
  task automatic malformed_running_cases();
    int a;
    int y;
    int z;
    int state;
    bit pause;
    int split;
    bit [255:0] beats [$];
    bit [31:0] sides [$];
    bit [255:0] other_data [$];
    bit [31:0] other_side [$];
    bit [7:0] bytes [$];
    bit [7:0] answer_y [$];
    int lengths [$];
    default_policy();
    ingress_enabled = 1'b0;
    for (int kind = 0; kind < 8; kind++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        a = 1728 + 4 * kind + lane;
        y = 200 + lane;
        z = 240 + (lane + 1) % LANES;
        state = (kind + lane) % 3;
        pause = lane % 2;
        start_in_time(y, 72, 28'h170_0048, 0);
        start_in_time(z, 72, 28'h170_0048, 0);
        start_in_time(a, 70, 28'h170_0046, 0);
        unjudged[a] = 1'b1;

        // a's dialog before the group
        field_response(random_range(0, 6), bytes);
        if (state == 1) begin
          split = random_range(1, bytes.size() - 3);
          send_direct(a, bytes[0:split - 1]);
        end else if (state == 2) begin
          tx_ready = 1'b0;
          send_direct(a, bytes);
        end

        // a's group with z's beats between its beats
        running_group(a, kind, beats, sides);
        answer(z, bytes, lengths);
        other_data.delete();
        other_side.delete();
        split_segment(z, bytes, other_data, other_side);
        answer(y, answer_y, lengths);
        split = (kind == 6) ? random_range(1, 32) : random_range(1, answer_y.size());
        foreach (beats[index]) begin
          push_direct(beats[index], sides[index]);
          if (other_data.size() > 0) begin
            push_direct(other_data.pop_front(), other_side.pop_front());
          end
          if (kind == 6 && index == 0) begin
            if (pause) begin
              wait_direct_sent();
              wait_cycles(30);
            end
            send_direct(y, answer_y[0:split - 1]);
          end
        end
        while (other_data.size() > 0) begin
          push_direct(other_data.pop_front(), other_side.pop_front());
        end
        if (kind != 6) begin
          if (pause) begin
            wait_direct_sent();
            wait_cycles(30);
          end
          send_direct(y, answer_y[0:split - 1]);
        end
        if (split < answer_y.size()) begin
          send_direct(y, answer_y[split:$]);
        end
        if (state == 2) begin
          wait_direct_sent();
          wait_cycles(20);
          tx_ready = 1'b1;
        end
        wait_drain(RUNNING_DRAIN_BOUND);

        // the ends of y's and z's dialogs
        answer(y, bytes, lengths);
        send_direct(y, bytes);
        answer(z, bytes, lengths);
        send_direct(z, bytes);
        wait_drain(RUNNING_DRAIN_BOUND);
        require(model.connection_state(y) == STATE_DONE && model.connection_state(z) == STATE_DONE,
                $sformatf("connections %0d and %0d did not end their dialogs beside the kind %0d beats of %0d",
                          y, z, kind, a));
      end
    end
    ingress_enabled = 1'b1;
  endtask

  // eight connections a lane run the dialog of steps 72 and 74 in segments of any length with
  // pauses, some with tx_ready low. twelve running connections a lane on steps 70 and 71 send
  // one group each among their segments, after part of a response, after a whole one or at
  // the start of their step, with the group's first beat apart from the rest so that other
  // segments come between them. one more dialog a lane closes the traffic
  task automatic malformed_running_traffic();
    int a;
    int state;
    int length;
    longint deadline;
    longint interruptions_before;
    bit [255:0] beats [$];
    bit [31:0] sides [$];
    bit [255:0] prefix_data [$];
    bit [31:0] prefix_side [$];
    bit [7:0] bytes [$];
    int lengths [$];
    default_policy();
    segment_any_length = 1'b1;
    empty_field_percent = 20;
    ingress_enabled = 1'b0;
    for (int group = 0; group < 12; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        a = 1792 + 4 * group + lane;
        state = group % 3;
        start_in_time(a, 70 + (group / 3) % 2, 28'h171_0046 + 28'((group / 3) % 2), 0);
        unjudged[a] = 1'b1;
        answer(a, bytes, lengths);
        prefix_data.delete();
        prefix_side.delete();
        if (state == 1) begin
          length = random_range(1, bytes.size() - 1);
          split_segment(a, bytes[0:length - 1], prefix_data, prefix_side);
        end else if (state == 2) begin
          split_segment(a, bytes, prefix_data, prefix_side);
        end
        if (prefix_data.size() > 0) begin
          stray_data[lane] = {stray_data[lane], prefix_data};
          stray_side[lane] = {stray_side[lane], prefix_side};
          stray_beats[lane].push_back(prefix_data.size());
        end
        running_group(a, random_below(8), beats, sides);
        foreach (beats[index]) begin
          stray_data[lane].push_back(beats[index]);
          stray_side[lane].push_back(sides[index]);
        end
        stray_beats[lane].push_back(1);
        if (beats.size() > 1) begin
          stray_beats[lane].push_back(beats.size() - 1);
        end
      end
    end
    for (int connection = 260; connection < 292; connection++) begin
      start_in_time(connection, 72, 28'h172_0048, 2);
    end
    stray_percent = 25;
    interruptions_before = interruptions;
    deadline = cycle + 20000;
    while ((!traffic_idle() || model.events_outstanding() != 0 || model.tx_outstanding() != 0) && cycle < deadline) begin
      ingress_enabled = 1'b1;
      wait_cycles(random_range(4, 40));
      ingress_enabled = 1'b0;
      tx_ready = random_below(2);
      wait_cycles(random_range(10, 40));
      tx_ready = 1'b1;
    end
    ingress_enabled = 1'b1;
    wait_drain(4000);
    stray_percent = 0;
    require(interruptions - interruptions_before >= 4,
            $sformatf("only %0d segments of running connections were ended by other connections' beats",
                      interruptions - interruptions_before));
    for (int connection = 260; connection < 292; connection++) begin
      require(model.connection_state(connection) == STATE_DONE,
              $sformatf("connection %0d did not end its dialog among malformed beats", connection));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      start_in_time(300 + lane, 72, 28'h172_0048, 2);
    end
    wait_drain(RUNNING_DRAIN_BOUND);
    for (int lane = 0; lane < LANES; lane++) begin
      require(model.connection_state(300 + lane) == STATE_DONE,
              $sformatf("connection %0d did not end its dialog after malformed beats", 300 + lane));
    end
  endtask

  // what stays exact: every beat and start flag, every word, verdict and transmit request that
  // came out, and the sums of the lanes' counters against the block's
  task automatic malformed_counters();
    bit [31:0] data;
    longint unsigned lane_sum [3];
    longint unsigned block [5];
    longint unsigned unjudged_words;
    longint unsigned unjudged_results;
    bit [15:0] addresses [5];
    string names [5];
    lane_sum = '{0, 0, 0};
    unjudged_words = 0;
    unjudged_results = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(lane_address(lane, LANE_BEATS), data);
      require(data == 32'(model.lane_beats[lane]),
              $sformatf("lane %0d BEATS reads %0d, expected %0d", lane, data, model.lane_beats[lane]));
      lane_sum[0] += data;
      check_counter(lane_address(lane, LANE_SEGMENTS), model.lane_segments[lane],
                    $sformatf("lane %0d SEGMENTS (beats with the start flag)", lane));
      reg_read(lane_address(lane, LANE_EVENTS), data);
      require(data == 32'(model.lane_events[lane] + unjudged_events[lane]),
              $sformatf("lane %0d EVENTS reads %0d, %0d words came out", lane, data,
                        model.lane_events[lane] + unjudged_events[lane]));
      lane_sum[1] += data;
      reg_read(lane_address(lane, LANE_VERDICTS), data);
      require(data == 32'(model.lane_verdicts[lane] + unjudged_verdicts[lane]),
              $sformatf("lane %0d VERDICTS reads %0d, %0d verdict words came out", lane, data,
                        model.lane_verdicts[lane] + unjudged_verdicts[lane]));
      lane_sum[2] += data;
      unjudged_words += unjudged_events[lane];
      unjudged_results += unjudged_verdicts[lane];
    end
    addresses = '{ADDRESS_INGRESS_BEATS, ADDRESS_EVENT_WORDS, ADDRESS_VERDICTS_PASS, ADDRESS_VERDICTS_FAIL,
                  ADDRESS_TX_REQUESTS};
    names = '{"INGRESS_BEATS", "EVENT_WORDS", "VERDICTS_PASS", "VERDICTS_FAIL", "TX_REQUESTS"};
    block = '{model.ingress_beats, model.event_words + unjudged_words, model.verdicts_pass + unjudged_passes,
              model.verdicts_fail + unjudged_fails, model.tx_requests + unjudged_transmits};
    foreach (addresses[index]) begin
      reg_read(addresses[index], data);
      require(data == 32'(block[index]), $sformatf("%s reads %0d after malformed beats, expected %0d",
                                                   names[index], data, block[index]));
      block[index] = data;
    end
    require(block[0] == lane_sum[0], $sformatf("INGRESS_BEATS %0d is not the sum %0d of the lanes' BEATS",
                                               block[0], lane_sum[0]));
    require(block[1] == lane_sum[1], $sformatf("EVENT_WORDS %0d is not the sum %0d of the lanes' EVENTS",
                                               block[1], lane_sum[1]));
    require(block[2] + block[3] == lane_sum[2],
            $sformatf("VERDICTS_PASS and VERDICTS_FAIL give %0d, the lanes' VERDICTS %0d", block[2] + block[3],
                      lane_sum[2]));

    // the running connections sit on steps that never end, so each of their verdicts makes a request
    require(unjudged_transmits == unjudged_results,
            $sformatf("connections with malformed beats made %0d verdicts and %0d transmit requests",
                      unjudged_results, unjudged_transmits));
  endtask

  task automatic malformed_running();
    running_dialogs();
    malformed_running_cases();
    malformed_running_traffic();
    wait_drain(4000);
    wait_cycles(200);
    malformed_counters();
    $display("connections with malformed beats: %0d event words, %0d verdicts, %0d transmit requests, %0d segments ended by a judged beat",
             unjudged_events[0] + unjudged_events[1] + unjudged_events[2] + unjudged_events[3],
             unjudged_verdicts[0] + unjudged_verdicts[1] + unjudged_verdicts[2] + unjudged_verdicts[3],
             unjudged_transmits, interruptions);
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
              16'h202C, 16'h3028, 16'h4FFC, 16'h5030};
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
              16'h203C, 16'h2028, 16'h2040, 16'h2080, 16'h2100, 16'h2200, 16'h2400, 16'h2800,
              16'h503C, 16'h5030, 16'h5040, 16'h5080, 16'h5100, 16'h5200, 16'h5400, 16'h5800};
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

    // COMPARE_CONTROL, which leaves lanes 0 and 2 with the bit set for the counter writes below
    compare_control_registers();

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
    check_controls("after a write to every counter");
    set_exact(4'b0000);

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

  // a STEP_WRITE in a burst of verdicts that read its step SRAM in every cycle may wait one
  // cycle, which the axi_clk edge can stretch to two
  task automatic step_write_in_burst();
    bit [7:0] bytes [$];
    int lengths [$];
    int idle_cycles;
    int burst_cycles;
    bit [63:0] record;
    load_step(10);
    idle_cycles = int'(write_response_cycle - write_accept_cycle);
    for (int connection = 1500; connection < 1516; connection++) begin
      start_connection(connection, 10, 20, 28'h0C3_0000 + 28'(connection), 0);
    end
    tx_ready = 1'b0;
    for (int connection = 1500; connection < 1516; connection++) begin
      answer(connection, bytes, lengths);
      send_direct(connection, bytes);
    end
    wait_direct_sent();
    wait_cycles(100);
    record = model.store.steps[10];
    reg_write(ADDRESS_STEP_LO, record[31:0]);
    reg_write(ADDRESS_STEP_HI, record[63:32]);
    fork
      reg_write(ADDRESS_STEP_WRITE, 32'd10);
      tx_ready = 1'b1;
    join
    burst_cycles = int'(write_response_cycle - write_accept_cycle);
    $display("STEP_WRITE answered %0d clk cycles after address and data were taken when idle, %0d in a verdict burst",
             idle_cycles, burst_cycles);
    require(burst_cycles <= idle_cycles + 2, "STEP_WRITE in a verdict burst waited for the burst to end");
    wait_drain(4000);
  endtask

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
    step_write_in_burst();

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

  // one piece of a response, bytes first to first + count - 1 of the connection's template
  function automatic void template_piece(int connection, int first, int count, output bit [7:0] bytes [$]);
    bit [7:0] all [$];
    template_bytes(model.dialogs[connection].line, first + count, all);
    bytes = all[first:first + count - 1];
  endfunction

  // lane 0 takes slots 7 down to 0 after a core reset. connection 1600 takes slot 7 and ends a
  // response in its only window, with bytes after the end in the same word, while tx_ready
  // holds its next step. seven connections take slots 6 to 0 and hold one window each, 1608
  // two, so nine of the twelve entries are in use. a queued segment that needs a new window
  // then finds three free, and the pool gives back the window of slot 0, which 1628 fetches
  // again when it returns. each round ends the response on byte k - 2 of a word, and a first
  // segment of i - k + 1 bytes moves that word so that only the chain's step at byte i to k
  // bytes consumed can take it past the window's end, for every i and k that the chain allows
  task automatic pool_after_end();
    bit [7:0] bytes [$];
    bit [7:0] field [$];
    int captures [$];
    int masked [$];
    int position [8];
    int requesters [4];
    int requester;
    int length;
    int split;
    int round;
    bit [31:0] windows;
    captures = {};
    masked = {};
    for (int line = 0; line < 7; line++) begin
      define_template(120 + line, 25 + line, captures, masked);
      define_step(40 + line, 40 + line, 120 + line, 40 + (line + 1) % 7, 120 + (line + 1) % 7, 1'b0, 1'b0,
                  28'h0F0_0028 + 28'(line));
    end
    define_template(132, 256, captures, masked);
    define_step(47, 47, 132, 47, 132, 1'b0, 1'b0, 28'h0F0_002F);
    captures = {4};
    define_template(144, 64, captures, masked);
    define_step(48, 48, 144, 48, 144, 1'b0, 1'b0, 28'h0F0_0030);
    load_all();
    start_connection(1600, 40, 120, 28'h0F1_0640, 0);
    for (int index = 1; index < 8; index++) begin
      start_connection(1600 + 4 * index, (index == 2) ? 48 : 47, (index == 2) ? 144 : 132, 28'h0F1_0640 + 28'(index), 0);
    end
    tx_ready = 1'b0;
    requesters = '{1, 4, 5, 6};
    round = 0;

    for (int i = 1; i < 8; i++) begin
      for (int k = 2; k <= i + 1 && k < 8; k++) begin
        length = 24 + i;
        split = i - k + 1;
        template_piece(1600, 0, length, bytes);

        // a fail moves 1600 to the next template length
        if (k == i + 1 || k == 7) begin
          bytes[0] = bytes[0] ^ 8'h01;
        end
        while (bytes.size() < 32 + split) begin
          bytes.push_back(plain_byte());
        end
        if (split > 0) begin
          send_direct(1600, bytes[0:split - 1]);
          wait_direct_sent();
          wait_cycles(20);
        end
        send_direct(1600, bytes[split:split + 31]);
        wait_direct_sent();
        wait_cycles(30);

        // the slots of the other seven connections, and two windows for 1608
        if (round == 0) begin
          for (int index = 1; index < 8; index++) begin
            template_piece(1600 + 4 * index, 0, 4, bytes);
            position[index] = 4;
            if (index == 2) begin
              for (int count = 0; count < 16; count++) begin
                bytes.push_back(field_byte());
              end
              template_piece(1608, 4, 20, field);
              bytes = {bytes, field};
              position[index] = 24;
            end
            send_direct(1600 + 4 * index, bytes);
            wait_direct_sent();
            wait_cycles(30);
          end
        end

        requester = requesters[round % 4];
        template_piece(1612, position[3], 1, bytes);
        send_direct(1612, bytes);
        position[3] += 1;
        template_piece(1600 + 4 * requester, position[requester], 32, bytes);
        send_direct(1600 + 4 * requester, bytes);
        position[requester] += 32;
        wait_direct_sent();
        wait_cycles(40);
        reg_write(ADDRESS_WINDOWS, 32'd0);
        template_piece(1628, position[7], 1, bytes);
        send_direct(1628, bytes);
        position[7] += 1;
        wait_direct_sent();
        wait_cycles(40);
        reg_read(ADDRESS_WINDOWS, windows);
        require(windows == 32'd1, $sformatf("pool after an end at byte %0d of a word, step at byte %0d: %0d windows, expected 1",
                                            k - 2, i, windows));
        tx_ready = 1'b1;
        wait_drain(2000);
        tx_ready = 1'b0;
        round++;
      end
    end
    tx_ready = 1'b1;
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
    pool_after_end();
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

    // COMPARE_CONTROL across core resets
    compare_control_resets();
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

  // header-name lines

  // a directed response and its outcome by the interface's rule
  class directed_response;
    int connection;
    string label;
    int result;
    int length;
    bit check_field;
    bit [7:0] field [$];
  endclass

  directed_response directed [$];
  int directed_results [4];
  int directed_differing [4];
  int model_differing;

  // letter n of A to Z followed by a to z
  function automatic bit [7:0] letter_at(int index);
    int wrapped;
    wrapped = index % 52;
    return (wrapped < 26) ? 8'(8'h41 + wrapped) : 8'(8'h61 + wrapped - 26);
  endfunction

  // a random letter of either case
  function automatic bit [7:0] random_letter();
    return letter_at(random_below(52));
  endfunction

  // a one-line template of 32 given bytes
  function automatic void define_line(int line, bit [7:0] bytes [$], bit [31:0] mask, int capture, int end_position,
                                      bit header_name);
    bit [255:0] data;
    bit [63:0] flags;
    for (int position = 0; position < 32; position++) begin
      data[8 * position +: 8] = bytes[position];
    end
    flags = flags_word(mask, capture, -1, end_position);
    flags[HEADER_NAME] = header_name;
    model.write_line(line, data, flags);
    load_lines.push_back(line);
  endfunction

  // a step that returns to itself after a pass and after a fail
  function automatic void define_loop_step(int step, int line);
    define_step(step, step, line, step, line, 1'b0, 1'b0, 28'h150_0000 + 28'(step));
  endfunction

  // length template bytes from byte 0 of line
  function automatic void template_bytes(int line, int length, output bit [7:0] bytes [$]);
    bytes.delete();
    for (int offset = 0; offset < length; offset++) begin
      bytes.push_back(model.store.data[(line + offset / 32) % LINES][offset % 32]);
    end
  endfunction

  function automatic bit header_line(int line);
    return model.store.flags[line % LINES][HEADER_NAME];
  endfunction

  // the bytes of field 0 in the capture words among words, in the order they came
  function automatic void field_bytes(bit [63:0] words [$], output bit [7:0] bytes [$]);
    bytes.delete();
    foreach (words[index]) begin
      bit [63:0] word;
      word = words[index];
      if ((word[63:61] == EVENT_CAPTURE || word[63:61] == EVENT_PARTIAL) && word[40:38] == 3'd0) begin
        for (int count = 0; count <= int'(word[34:32]); count++) begin
          bytes.push_back(word[8 * count +: 8]);
        end
      end
    end
  endfunction

  function automatic string byte_text(bit [7:0] bytes [$]);
    string text;
    text = "";
    foreach (bytes[index]) begin
      text = {text, $sformatf("%02h", bytes[index])};
    end
    return text;
  endfunction

  function automatic bit same_bytes(bit [7:0] first [$], bit [7:0] second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[index]) begin
      if (first[index] != second[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // queues a response on an active connection and keeps its expected verdict and field.
  // the model's prediction is checked against that outcome before the lane sees the bytes
  function automatic void send_response(int connection, bit [7:0] bytes [$], int lengths [$], int result,
                                        bit check_field, bit [7:0] field [$], string label);
    segment_pass pass;
    directed_response entry;
    bit [7:0] predicted [$];
    int total;
    total = 0;
    foreach (lengths[index]) begin
      total += lengths[index];
    end
    if (total != bytes.size() || model.connection_state(connection) != STATE_ACTIVE) begin
      fail($sformatf("bench: %s on connection %0d is not a whole response to an active step", label, connection));
    end

    pass = new(model.store, connection, model.dialogs[connection]);
    pass.exact_case = model.exact_case[connection % LANES];
    foreach (bytes[index]) begin
      pass.take(bytes[index]);
    end
    pass.finish();
    if (pass.results.size() != 1 || pass.results[0] != result) begin
      model_differing++;
      fail($sformatf("model: %s gives %0d verdicts, the first with result %0d, where the interface gives one with result %0d",
                     label, pass.results.size(), (pass.results.size() > 0) ? pass.results[0] : -1, result));
    end
    field_bytes(pass.words, predicted);
    if (check_field && !same_bytes(predicted, field)) begin
      model_differing++;
      fail($sformatf("model: %s captures %s, the interface %s", label, byte_text(predicted), byte_text(field)));
    end

    entry = new();
    entry.connection = connection;
    entry.label = label;
    entry.result = result;
    entry.length = bytes.size();
    entry.check_field = check_field;
    entry.field = field;
    directed.push_back(entry);
    directed_results[result]++;
    queue_response(connection, bytes, lengths);
  endfunction

  function automatic void send_whole(int connection, bit [7:0] bytes [$], int result, string label);
    int lengths [$];
    bit [7:0] none [$];
    lengths = {bytes.size()};
    send_response(connection, bytes, lengths, result, 1'b0, none, label);
  endfunction

  // waits for every queued response, then checks each one's verdict word and field on ev_
  task automatic settle_responses(int limit);
    int responses;
    int differing;
    string first_label;
    wait_drain(limit);
    responses = directed.size();
    differing = 0;
    while (directed.size() > 0) begin
      directed_response entry;
      bit [63:0] words [$];
      bit [7:0] field [$];
      int verdicts;
      bit differs;
      entry = directed.pop_front();
      words = seen_events[entry.connection];
      seen_events[entry.connection].delete();
      verdicts = 0;
      differs = 1'b0;
      foreach (words[index]) begin
        if (words[index][63:61] == EVENT_VERDICT) begin
          verdicts++;
          if (int'(words[index][40:38]) != entry.result || int'(words[index][37:22]) != entry.length) begin
            differs = 1'b1;
            fail($sformatf("%s: verdict with result %0d and length %0d, the interface gives result %0d and length %0d",
                           entry.label, words[index][40:38], words[index][37:22], entry.result, entry.length));
          end
        end
      end
      if (verdicts != 1) begin
        differs = 1'b1;
        fail($sformatf("%s: %0d verdict words, expected one", entry.label, verdicts));
      end
      field_bytes(words, field);
      if (entry.check_field && !same_bytes(field, entry.field)) begin
        differs = 1'b1;
        fail($sformatf("%s: captured %s, the interface gives %s as received", entry.label, byte_text(field),
                       byte_text(entry.field)));
      end
      if (differs) begin
        if (differing == 0) begin
          first_label = entry.label;
        end
        differing++;
        directed_differing[entry.result]++;
      end
    end
    if (differing > 0) begin
      $display("%0d of %0d responses differ from the interface's outcome, the first: %s", differing, responses,
               first_label);
    end
  endtask

  // every directed start carries one payload, so that a start writes no START_PAYLOAD
  task automatic start_directed(int connection, int step, int line);
    start_connection(connection, step, line, 28'h151_0000, 0);
  endtask

  function automatic void begin_directed();
    directed_results = '{default: 0};
    directed_differing = '{default: 0};
    model_differing = 0;
  endfunction

  // every count is printed, since the error notes stop at 40
  task automatic report_directed(string phase);
    $display("%s: %0d responses expected to pass, %0d to mismatch, %0d with a field too long",
             phase, directed_results[RESULT_PASS], directed_results[RESULT_MISMATCH],
             directed_results[RESULT_FIELD_TOO_LONG]);
    $display("%s: on ev_, %0d, %0d and %0d of them differ from that outcome; the model differs from it in %0d",
             phase, directed_differing[RESULT_PASS], directed_differing[RESULT_MISMATCH],
             directed_differing[RESULT_FIELD_TOO_LONG], model_differing);
  endtask

  // the phases rewrite lines and steps that earlier phases used. the connections of those
  // phases are left waiting and get no further bytes
  task automatic header_name_phases();
    keep_events = 1'b1;
    header_case();
    header_unflagged();
    header_symbols();

    // the second time with EXACT_CASE set in lanes 0 and 2
    for (int pass = 0; pass < 2; pass++) begin
      set_exact((pass == 0) ? 4'b0000 : 4'b0101);
      header_boundary();
    end
    set_exact(4'b0000);
    header_masked();
    header_capture();
  endtask

  // letters of a header-name line in the other case and in mixed case. line 100 + n holds
  // letters n to n + 31 of the 52, so every letter, A, Z, a and z too, meets every byte of a
  // line. splits move the template bytes across the byte lanes of a word
  task automatic header_case();
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    int masked [$];
    bit [31:0] mask;
    int split;
    begin_directed();
    for (int index = 0; index < 52; index++) begin
      bytes.delete();
      for (int position = 0; position < 32; position++) begin
        bytes.push_back(letter_at(index + position));
      end
      define_line(100 + index, bytes, 32'hFFFF_FFFF, -1, 31, 1'b1);
      define_loop_step(100 + index, 100 + index);
    end

    // two header-name lines in one template, and one with masked bytes
    for (int line = 160; line < 162; line++) begin
      bytes.delete();
      for (int position = 0; position < 32; position++) begin
        bytes.push_back(letter_at(7 * line + 3 * position));
      end
      define_line(line, bytes, 32'hFFFF_FFFF, -1, (line == 161) ? 31 : -1, 1'b1);
    end
    define_loop_step(160, 160);
    bytes.delete();
    for (int position = 0; position < 32; position++) begin
      bytes.push_back(letter_at(5 * position + 1));
    end
    masked = {0, 6, 7, 13, 24, 31};
    mask = 32'hFFFF_FFFF;
    foreach (masked[index]) begin
      mask[masked[index]] = 1'b0;
    end
    define_line(170, bytes, mask, -1, 31, 1'b1);
    define_loop_step(170, 170);
    load_all();
    default_policy();
    ingress_enabled = 1'b1;
    for (int index = 0; index < 52; index++) begin
      start_directed(700 + index, 100 + index, 100 + index);
    end
    for (int index = 0; index < 16; index++) begin
      start_directed(800 + index, 160, 160);
    end
    for (int index = 0; index < 4; index++) begin
      start_directed(820 + index, 170, 170);
    end

    for (int round = 0; round < 5; round++) begin
      for (int index = 0; index < 52; index++) begin
        template_bytes(100 + index, 32, bytes);
        case (round)
          0: begin
            lengths = {32};
          end
          1: begin
            foreach (bytes[position]) begin
              bytes[position] ^= 8'h20;
            end
            lengths = {32};
          end
          2: begin
            foreach (bytes[position]) begin
              bytes[position] ^= 8'h20;
            end
            split = index % 31 + 1;
            lengths = {split, 32 - split};
          end
          3: begin
            foreach (bytes[position]) begin
              if ((position + index) % 2 == 0) begin
                bytes[position] ^= 8'h20;
              end
            end
            split = (7 * index) % 31 + 1;
            lengths = {split, 32 - split};
          end
          default: begin
            foreach (bytes[position]) begin
              if (random_below(2) == 0) begin
                bytes[position] ^= 8'h20;
              end
            end
            lengths.delete();
            split = 0;
            while (split < 32) begin
              int piece;
              piece = random_range(1, 12);
              if (piece > 32 - split) begin
                piece = 32 - split;
              end
              lengths.push_back(piece);
              split += piece;
            end
          end
        endcase
        send_response(700 + index, bytes, lengths, RESULT_PASS, 1'b0, none,
                      $sformatf("header_case line %0d round %0d", 100 + index, round));
      end

      // the two-line template in the other case, split after every byte count from 1 to 64
      for (int index = 0; index < 16; index++) begin
        template_bytes(160, 64, bytes);
        foreach (bytes[position]) begin
          bytes[position] ^= 8'h20;
        end
        split = 16 * (round % 4) + index + 1;
        if (split < 64) begin
          lengths = {split, 64 - split};
        end else begin
          lengths = {64};
        end
        if (round == 4) begin
          foreach (bytes[position]) begin
            if (random_below(2) == 0) begin
              bytes[position] ^= 8'h20;
            end
          end
          lengths = {64};
        end
        send_response(800 + index, bytes, lengths, RESULT_PASS, 1'b0, none,
                      $sformatf("header_case lines 160 and 161 round %0d split %0d", round, split));
      end

      // compared letters in the other case beside masked bytes of any value
      for (int index = 0; index < 4; index++) begin
        template_bytes(170, 32, bytes);
        foreach (bytes[position]) begin
          if (mask[position]) begin
            bytes[position] ^= 8'h20;
          end else begin
            bytes[position] = 8'(random_below(256));
          end
        end
        split = 8 * index + round + 1;
        lengths = {split, 32 - split};
        send_response(820 + index, bytes, lengths, RESULT_PASS, 1'b0, none,
                      $sformatf("header_case masked line 170 round %0d split %0d", round, split));
      end
      settle_responses(8000);
    end
    report_directed("header_case");
  endtask

  // non-letter pairs that differ only in bit 5, in header-name lines: each one received
  // for the other, both ways round, is a mismatch. lines 102 and 103 hold the same bytes
  // in the reverse order and rotated
  task automatic header_symbols();
    bit [7:0] symbols [$];
    bit [7:0] bytes [$];
    int lines [$];
    int connection;
    begin_directed();
    symbols = {8'h40, 8'h60, 8'h5B, 8'h7B, 8'h5C, 8'h7C, 8'h5D, 8'h7D, 8'h5E, 8'h7E, 8'h5F, 8'h7F,
               8'hC1, 8'hE1, 8'hDA, 8'hFA, 8'h81, 8'hA1, 8'h9A, 8'hBA, 8'hC0, 8'hE0, 8'hDB, 8'hFB,
               8'h01, 8'h21, 8'h1A, 8'h3A, 8'h00, 8'h20, 8'h41, 8'h7A};
    lines = {101, 102, 103};
    define_line(101, symbols, 32'hFFFF_FFFF, -1, 31, 1'b1);
    bytes.delete();
    for (int position = 0; position < 32; position++) begin
      bytes.push_back(symbols[31 - position]);
    end
    define_line(102, bytes, 32'hFFFF_FFFF, -1, 31, 1'b1);
    bytes.delete();
    for (int position = 0; position < 32; position++) begin
      bytes.push_back(symbols[(position + 11) % 32]);
    end
    define_line(103, bytes, 32'hFFFF_FFFF, -1, 31, 1'b1);
    foreach (lines[index]) begin
      define_loop_step(lines[index], lines[index]);
    end
    load_all();
    default_policy();
    ingress_enabled = 1'b1;

    // one connection a byte of each line, with the letters A and z of the line left exact
    connection = 900;
    foreach (lines[index]) begin
      for (int position = 0; position < 32; position++) begin
        start_directed(connection, lines[index], lines[index]);
        template_bytes(lines[index], 32, bytes);
        if (ascii_letter(bytes[position])) begin
          send_whole(connection, bytes, RESULT_PASS, $sformatf("header_symbols line %0d exact", lines[index]));
        end else begin
          bytes[position] ^= 8'h20;
          send_whole(connection, bytes, RESULT_MISMATCH,
                     $sformatf("header_symbols line %0d byte %0d received as %02h", lines[index], position,
                               bytes[position]));
        end
        connection++;
      end
    end
    settle_responses(8000);
    report_directed("header_symbols");
  endtask

  // the letters of header_case in lines without the flag: a letter in the other case is a mismatch.
  // header_case leaves connections 700 to 751 waiting at the start of lines 100 to 151 in their
  // own loop steps, so every fourth of those lines is rewritten without the flag and nothing
  // else is loaded
  task automatic header_unflagged();
    bit [7:0] bytes [$];
    int position;
    int index;
    begin_directed();
    for (int count = 0; count < 13; count++) begin
      bytes.delete();
      for (int position = 0; position < 32; position++) begin
        bytes.push_back(letter_at(4 * count + position));
      end
      define_line(100 + 4 * count, bytes, 32'hFFFF_FFFF, -1, 31, 1'b0);
    end
    load_all();
    default_policy();

    // exact, then one letter in the other case at bytes 0, 31 and, over three rounds, every
    // other byte, then all
    for (int round = 0; round < 7; round++) begin
      for (int count = 0; count < 13; count++) begin
        index = 4 * count;
        template_bytes(100 + index, 32, bytes);
        case (round)
          0: position = -1;
          1: position = 0;
          2: position = 31;
          3, 4, 5: position = (13 * (round - 3) + count) % 32;
          default: position = 32;
        endcase
        if (position < 0) begin
          send_whole(700 + index, bytes, RESULT_PASS, $sformatf("header_unflagged line %0d exact", 100 + index));
        end else if (position < 32) begin
          bytes[position] ^= 8'h20;
          send_whole(700 + index, bytes, RESULT_MISMATCH,
                     $sformatf("header_unflagged line %0d byte %0d received as %c", 100 + index, position,
                               bytes[position]));
        end else begin
          foreach (bytes[offset]) begin
            bytes[offset] ^= 8'h20;
          end
          send_whole(700 + index, bytes, RESULT_MISMATCH,
                     $sformatf("header_unflagged line %0d every letter in the other case", 100 + index));
        end
      end
      settle_responses(8000);
    end
    report_directed("header_unflagged");
  endtask

  // three-line templates, lines 10 to 12 flagged, unflagged, flagged and lines 20 to 22 the
  // other way round. twelve connections a lane take turns one segment each, so a segment
  // mostly finds its slot reused and starts a window stream at the byte where the last one
  // stopped, from the flag kept in the context. the first segment takes 1 to 63 bytes, so
  // windows start at every byte and words straddle both boundaries. the one letter in the
  // other case lies within four bytes of a boundary, or every letter of the flagged lines is
  // in the other case. each split is sent with every third of these cases, so every case still
  // meets splits at every byte of a word and in both of the first two lines
  task automatic header_boundary();
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    int firsts [2];
    int next_case [2];
    int differences [$];
    int case_splits [$];
    int case_differences [$];
    int cases;
    int template_index;
    int split;
    int difference;
    bit sent;
    begin_directed();
    firsts = '{10, 20};
    for (int index = 0; index < 2; index++) begin
      for (int count = 0; count < 3; count++) begin
        bytes.delete();
        for (int position = 0; position < 32; position++) begin
          bytes.push_back(random_letter());
        end
        define_line(firsts[index] + count, bytes, 32'hFFFF_FFFF, -1, (count == 2) ? 31 : -1,
                    (count % 2 == 0) == (index == 0));
      end
      define_loop_step(firsts[index], firsts[index]);
    end
    load_all();
    default_policy();
    ingress_enabled = 1'b1;
    for (int connection = 1000; connection < 1048; connection++) begin
      template_index = (connection / 4) % 2;
      start_directed(connection, firsts[template_index], firsts[template_index]);
    end

    differences = {28, 29, 30, 31, 32, 33, 34, 35, 60, 61, 62, 63, 64, 65, 66, 67, -1};
    for (int first_length = 1; first_length < 64; first_length++) begin
      foreach (differences[index]) begin
        if ((first_length + index) % 3 == 0) begin
          case_splits.push_back(first_length);
          case_differences.push_back(differences[index]);
        end
      end
    end
    cases = case_splits.size();
    next_case = '{0, 0};
    do begin
      sent = 1'b0;
      for (int connection = 1000; connection < 1048; connection++) begin
        template_index = (connection / 4) % 2;
        if (next_case[template_index] < cases) begin
          split = case_splits[next_case[template_index]];
          difference = case_differences[next_case[template_index]];
          next_case[template_index]++;
          template_bytes(firsts[template_index], 96, bytes);
          if (split < 32) begin
            lengths = {split, 64, 32 - split};
          end else begin
            lengths = {split, 96 - split};
          end
          if (difference >= 0) begin
            bytes[difference] ^= 8'h20;
            send_response(connection, bytes, lengths,
                          folds(connection, firsts[template_index] + difference / 32) ? RESULT_PASS : RESULT_MISMATCH,
                          1'b0, none, $sformatf("header_boundary lines %0d to %0d split %0d byte %0d in the other case",
                                                firsts[template_index], firsts[template_index] + 2, split, difference));
          end else begin
            foreach (bytes[offset]) begin
              if (header_line(firsts[template_index] + offset / 32)) begin
                bytes[offset] ^= 8'h20;
              end
            end
            send_response(connection, bytes, lengths, exact_set[connection % LANES] ? RESULT_MISMATCH : RESULT_PASS,
                          1'b0, none,
                          $sformatf("header_boundary lines %0d to %0d split %0d header-name lines in the other case",
                                    firsts[template_index], firsts[template_index] + 2, split));
          end
          sent = 1'b1;
        end
      end
      settle_responses(8000);
    end while (sent);
    report_directed("header_boundary");
  endtask

  // masked bytes of header-name lines and of other lines take any value, with the compared
  // bytes exact. line 120 is a header name, line 121 the same bytes without the flag, and
  // lines 122 and 123 a header name whose masked bytes meet at the line boundary, with the
  // end mark on a masked byte
  task automatic header_masked();
    bit [7:0] bytes [$];
    bit [7:0] symbols [$];
    int masked [$];
    int lines [$];
    bit [31:0] mask;
    bit [31:0] boundary_mask;
    int lengths [$];
    int split;
    bit [7:0] none [$];
    begin_directed();
    symbols = {8'h40, 8'h5B, 8'h5C, 8'h5D, 8'h5E, 8'h5F, 8'hC1, 8'h01};
    bytes.delete();
    for (int position = 0; position < 32; position++) begin
      bytes.push_back((position % 4 == 1) ? symbols[position / 4] : letter_at(3 * position + 2));
    end
    masked = {0, 1, 5, 8, 9, 13, 16, 22, 25, 27, 30, 31};
    mask = 32'hFFFF_FFFF;
    foreach (masked[index]) begin
      mask[masked[index]] = 1'b0;
    end
    define_line(120, bytes, mask, -1, 31, 1'b1);
    define_line(121, bytes, mask, -1, 31, 1'b0);
    boundary_mask = 32'h7FFF_FFFF;
    define_line(122, bytes, boundary_mask, -1, -1, 1'b1);
    boundary_mask = 32'hFFEF_FFFE;
    define_line(123, bytes, boundary_mask, -1, 20, 1'b1);
    lines = {120, 121, 122};
    foreach (lines[index]) begin
      define_loop_step(lines[index], lines[index]);
    end
    load_all();
    default_policy();
    ingress_enabled = 1'b1;
    for (int connection = 0; connection < 24; connection++) begin
      start_directed(1100 + connection, lines[connection % 3], lines[connection % 3]);
    end

    // masked bytes in the other case, as their bit-5 partner, with bit 7 set, zero, or at random
    for (int round = 0; round < 4; round++) begin
      for (int connection = 0; connection < 24; connection++) begin
        int line;
        int length;
        line = lines[connection % 3];
        length = (line == 122) ? 53 : 32;
        template_bytes(line, length, bytes);
        foreach (bytes[offset]) begin
          if (!model.store.flags[line + offset / 32][offset % 32]) begin
            case ((round + connection / 3) % 4)
              0: bytes[offset] ^= 8'h20;
              1: bytes[offset] ^= 8'hA0;
              2: bytes[offset] = 8'h00;
              default: bytes[offset] = 8'(random_below(256));
            endcase
          end
        end
        split = (connection / 3) % 8 + 1;
        lengths = {split, length - split};
        send_response(1100 + connection, bytes, lengths, RESULT_PASS, 1'b0, none,
                      $sformatf("header_masked line %0d round %0d", line, round));
      end
      settle_responses(8000);
    end

    // a compared byte still counts: a non-letter pair in the header name, a letter in the other line
    template_bytes(120, 32, bytes);
    bytes[17] ^= 8'h20;
    send_whole(1100, bytes, RESULT_MISMATCH, "header_masked line 120 compared byte 17 as its bit-5 partner");
    template_bytes(121, 32, bytes);
    bytes[2] ^= 8'h20;
    send_whole(1101, bytes, RESULT_MISMATCH, "header_masked line 121 compared letter 2 in the other case");
    settle_responses(4000);
    report_directed("header_masked");
  endtask

  // fields under capture marks of header-name lines. a letter delimiter closes its field in
  // either case, the field bytes are reported as received, and without the flag a delimiter
  // in the other case is a field byte
  task automatic header_capture();
    bit [7:0] bytes [$];
    int connection;
    begin_directed();

    // delimiters X and x at byte 0, [ at byte 9, Q at byte 20 and ; at byte 3
    for (int line = 130; line < 136; line++) begin
      bytes.delete();
      for (int position = 0; position < 32; position++) begin
        bytes.push_back(letter_at(11 * line + 5 * position));
      end
      case (line)
        130, 132: bytes[0] = "X";
        131: bytes[0] = "x";
        133: bytes[9] = "[";
        134: bytes[20] = "Q";
        default: bytes[3] = ";";
      endcase
      define_line(line, bytes, 32'hFFFF_FFFF, (line == 133) ? 9 : (line == 134) ? 20 : (line == 135) ? 3 : 0, 31,
                  line != 132);
      define_loop_step(line, line);
    end
    load_all();
    default_policy();
    ingress_enabled = 1'b1;
    connection = 1200;

    // X received as x after 0 to 7 field bytes, the rest of the line in the other case
    for (int length = 0; length < 8; length++) begin
      capture_case(connection, 130, 0, length, "x", 1'b1, 0, RESULT_PASS, length);
      connection++;
    end

    // the same delimiter case, with the rest exact
    capture_case(connection, 130, 0, 4, "X", 1'b0, 0, RESULT_PASS, 4);
    connection++;

    // x received as X
    capture_case(connection, 131, 0, 3, "X", 1'b1, 0, RESULT_PASS, 3);
    connection++;

    // without the flag, x is a field byte and X closes the field; the rest in the other case mismatches
    capture_case(connection, 132, 0, 4, "x", 1'b0, 0, RESULT_PASS, 5);
    connection++;
    capture_case(connection, 132, 0, 4, "X", 1'b1, 0, RESULT_MISMATCH, 4);
    connection++;

    // { is a field byte of the header-name delimiter [
    capture_case(connection, 133, 9, 3, "{", 1'b0, 0, RESULT_PASS, 4);
    connection++;

    // Q received as q in the middle of the line, and ; after mixed case
    capture_case(connection, 134, 20, 5, "q", 1'b1, 0, RESULT_PASS, 5);
    connection++;
    capture_case(connection, 135, 3, 7, ";", 1'b1, 0, RESULT_PASS, 7);
    connection++;
    capture_case(connection, 135, 3, 7, ";", 1'b0, 0, RESULT_PASS, 7);
    connection++;

    // a field of 18 bytes closed by x, and one of 7 split by the segment end after 5
    capture_case(connection, 130, 0, 18, "x", 1'b0, 0, RESULT_FIELD_TOO_LONG, 16);
    connection++;
    capture_case(connection, 130, 0, 7, "x", 1'b0, 5, RESULT_PASS, 7);
    connection++;
    settle_responses(8000);
    report_directed("header_capture");
  endtask

  // a response to line whose capture mark is at mark: the line's bytes before the mark, length
  // bytes of mixed case, the received byte closing, then the rest of the line, in the other case
  // when flipped. a received byte that does not close the field is followed by the delimiter
  // itself. captured is the count of bytes expected in the capture words, split the first
  // segment's length or 0 for one segment
  task automatic capture_case(int connection, int line, int mark, int length, bit [7:0] received, bit flipped,
                              int split, int result, int captured);
    string mixed;
    bit [7:0] template [$];
    bit [7:0] bytes [$];
    bit [7:0] field [$];
    int lengths [$];
    bit closes;
    string label;

    // no X, Q, x or q, so that no field byte closes a field early
    mixed = "aBcDeFgHiJkLmNoPrStU";
    start_directed(connection, line, line);
    template_bytes(line, 32, template);
    closes = template_equal(folds(connection, line), received, template[mark]);
    for (int position = 0; position < mark; position++) begin
      bytes.push_back(flipped ? template[position] ^ 8'h20 : template[position]);
    end
    for (int index = 0; index < length; index++) begin
      bytes.push_back(mixed[index]);
    end
    bytes.push_back(received);
    if (!closes) begin
      bytes.push_back(template[mark]);
    end
    for (int position = mark + 1; position < 32; position++) begin
      bytes.push_back(flipped ? template[position] ^ 8'h20 : template[position]);
    end
    for (int index = 0; index < captured; index++) begin
      field.push_back(bytes[mark + index]);
    end
    if (split > 0) begin
      lengths = {split, bytes.size() - split};
    end else begin
      lengths = {bytes.size()};
    end
    label = $sformatf("header_capture line %0d field of %0d, then %c", line, length, received);
    if (flipped) begin
      label = {label, ", the rest in the other case"};
    end
    send_response(connection, bytes, lengths, result, 1'b1, field, label);
  endtask

  // COMPARE_CONTROL

  // the register accesses of these phases are made by one process, since each call of the
  // AXI tasks adds its own copy of them to the compiled bench. a caller waits for its own
  // access, so the accesses keep their order
  bit request_writes [$];
  bit [15:0] request_addresses [$];
  bit [31:0] request_data [$];
  bit [3:0] request_strobes [$];
  bit [1:0] answer_responses [$];
  bit [31:0] answer_data [$];
  bit answer_completed [$];
  int requests_served;

  initial begin : register_process
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    requests_served = 0;
    wait (period_ns > 0.0);
    forever begin
      wait_cycles(1);
      if (requests_served < request_writes.size()) begin
        if (request_writes[requests_served]) begin
          axi_write(request_addresses[requests_served], request_data[requests_served], request_strobes[requests_served],
                    0, 0, 0, response, completed);
          data = 32'd0;
        end else begin
          axi_read(request_addresses[requests_served], 0, data, response, completed);
        end
        answer_responses.push_back(response);
        answer_data.push_back(data);
        answer_completed.push_back(completed);
        requests_served++;
      end
    end
  end

  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                                 output bit [1:0] response, output bit [31:0] read_data, output bit completed);
    int ticket;
    ticket = request_writes.size();
    request_writes.push_back(write);
    request_addresses.push_back(address);
    request_data.push_back(data);
    request_strobes.push_back(strobe);
    while (requests_served <= ticket) begin
      wait_cycles(1);
    end
    response = answer_responses[ticket];
    read_data = answer_data[ticket];
    completed = answer_completed[ticket];
  endtask

  task automatic access_expect(bit write, bit [15:0] address, bit [31:0] data, bit [1:0] expected);
    bit [1:0] response;
    bit [31:0] read_data;
    bit completed;
    register_access(write, address, data, 4'hF, response, read_data, completed);
    if (!completed || response !== expected) begin
      fail($sformatf("%s %04h answered %0d, expected %0d", write ? "write to" : "read of", address, response, expected));
    end
  endtask

  // equality of a template line in the connection's lane, by the EXACT_CASE the bench has written
  function automatic bit folds(int connection, int line);
    return header_line(line) && !exact_set[connection % LANES];
  endfunction

  // the model takes the value as changing from the request to the response, as the interface allows
  task automatic control_write(int lane, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected);
    bit [1:0] response;
    bit completed;
    bit [31:0] read_data;
    model.control_write_sent(lane, data, strobe);
    register_access(1'b1, lane_address(lane, LANE_COMPARE_CONTROL), data, strobe, response, read_data, completed);
    model.control_write_answered(lane, completed && response == RESPONSE_OKAY);
    if (expected == RESPONSE_OKAY && strobe == 4'hF) begin
      exact_set[lane] = data[0];
    end
    if (!completed || response !== expected) begin
      fail($sformatf("COMPARE_CONTROL write %08h with strobe %b to lane %0d answered %0d, expected %0d", data, strobe,
                     lane, response, expected));
    end
  endtask

  task automatic set_exact(bit [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (exact_set[lane] != lanes[lane]) begin
        control_write(lane, 32'(lanes[lane]), 4'hF, RESPONSE_OKAY);
      end
    end
  endtask

  task automatic check_control(int lane, string label);
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    register_access(1'b0, lane_address(lane, LANE_COMPARE_CONTROL), 32'd0, 4'hF, response, data, completed);
    if (!completed || response !== RESPONSE_OKAY || data !== {31'd0, exact_set[lane]}) begin
      fail($sformatf("%s: lane %0d COMPARE_CONTROL reads %08h with response %0d, expected %08h with OKAY", label, lane,
                     data, response, {31'd0, exact_set[lane]}));
    end
    if (model.compare_control(lane) != {31'd0, exact_set[lane]}) begin
      fail($sformatf("model: %s: lane %0d COMPARE_CONTROL is %08h, the interface gives %08h", label, lane,
                     model.compare_control(lane), {31'd0, exact_set[lane]}));
    end
  endtask

  task automatic check_controls(string label);
    for (int lane = 0; lane < LANES; lane++) begin
      check_control(lane, label);
    end
  endtask

  // every letter of bytes in the other case
  function automatic void flip_letters(ref bit [7:0] bytes [$]);
    foreach (bytes[index]) begin
      if (ascii_letter(bytes[index])) begin
        bytes[index] ^= 8'h20;
      end
    end
  endfunction

  // result of a response to the connection's template from line, with no field, by the lane's value
  function automatic int directed_result(int connection, int line, bit [7:0] bytes [$]);
    foreach (bytes[offset]) begin
      int at_line;
      at_line = (line + offset / 32) % LINES;
      if (model.store.flags[at_line][offset % 32]
          && !template_equal(folds(connection, at_line), bytes[offset], model.store.data[at_line][offset % 32])) begin
        return RESULT_MISMATCH;
      end
    end
    return RESULT_PASS;
  endfunction

  // the lines and connections of all three phases are set up in one place
  task automatic exact_case_phases();
    int connections [$];
    int lines [$];
    exact_case_lines();
    load_listed();
    default_policy();
    ingress_enabled = 1'b1;

    // nine connections a lane for the toggle, one a lane for the crossing, six in lane 1
    // for the write in a segment
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 9; index++) begin
        connections.push_back(1300 + 4 * index + lane);
        lines.push_back((index < 4) ? 180 : (index < 6) ? 181 : 183);
      end
      connections.push_back(1360 + lane);
      lines.push_back(181);
    end
    for (int form = 0; form < 6; form++) begin
      connections.push_back(1501 + 4 * form);
      lines.push_back(190);
    end
    foreach (connections[index]) begin
      start_directed(connections[index], lines[index], lines[index]);
    end

    exact_case_toggle();
    exact_case_crossing();
    exact_case_write_in_segment();
    check_controls("end of the exact-case phases");
  endtask

  // line 180 is a one-line header name, lines 181 and 182 a two-line one, line 183 has no
  // flag, line 184 is a header name with a field at byte 5 that K closes, and lines 190 and
  // 191 are a two-line header name. each template's step returns to itself
  function automatic void exact_case_lines();
    bit [7:0] bytes [$];
    int steps [$];
    for (int line = 180; line < 185; line++) begin
      bytes.delete();
      for (int offset = 0; offset < 32; offset++) begin
        bytes.push_back(letter_at(9 * line + 7 * offset));
      end
      if (line == 184) begin
        bytes[5] = "K";
      end
      define_line(line, bytes, 32'hFFFF_FFFF, (line == 184) ? 5 : -1, (line == 181) ? -1 : 31, line != 183);
    end
    for (int line = 190; line < 192; line++) begin
      bytes.delete();
      for (int offset = 0; offset < 32; offset++) begin
        bytes.push_back(letter_at(13 * line + 5 * offset));
      end
      define_line(line, bytes, 32'hFFFF_FFFF, -1, (line == 191) ? 31 : -1, 1'b1);
    end
    steps = {180, 181, 183, 184, 190};
    foreach (steps[index]) begin
      define_loop_step(steps[index], steps[index]);
    end
  endfunction

  // the writes of load_all, without its timing checks
  task automatic load_listed();
    bit [15:0] addresses [$];
    bit [31:0] values [$];
    while (load_lines.size() > 0) begin
      int line;
      bit [63:0] flags;
      line = load_lines.pop_front();
      for (int word = 0; word < 8; word++) begin
        addresses.push_back(ADDRESS_TPL_DATA + 16'(4 * word));
        values.push_back({model.store.data[line][4 * word + 3], model.store.data[line][4 * word + 2],
                          model.store.data[line][4 * word + 1], model.store.data[line][4 * word]});
      end
      flags = model.store.flags[line];
      addresses = {addresses, ADDRESS_TPL_FLAGS_LO, ADDRESS_TPL_FLAGS_HI, ADDRESS_TPL_WRITE};
      values = {values, flags[31:0], flags[63:32], 32'(line)};
    end
    while (load_steps.size() > 0) begin
      int step;
      bit [63:0] record;
      step = load_steps.pop_front();
      record = model.store.steps[step];
      addresses = {addresses, ADDRESS_STEP_LO, ADDRESS_STEP_HI, ADDRESS_STEP_WRITE};
      values = {values, record[31:0], record[63:32], 32'(step)};
    end
    foreach (addresses[index]) begin
      access_expect(1'b1, addresses[index], values[index], RESPONSE_OKAY);
    end
  endtask

  // the counters of check_counters but WINDOWS, read in one loop
  task automatic check_counter_list();
    bit [15:0] addresses [$];
    longint unsigned expected [$];
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    addresses = {ADDRESS_INGRESS_BEATS, ADDRESS_EVENT_WORDS, ADDRESS_VERDICTS_PASS, ADDRESS_VERDICTS_FAIL,
                 ADDRESS_TX_REQUESTS};
    expected = {model.ingress_beats, model.event_words, model.verdicts_pass, model.verdicts_fail, model.tx_requests};
    for (int lane = 0; lane < LANES; lane++) begin
      addresses.push_back(lane_address(lane, LANE_BEATS));
      expected.push_back(model.lane_beats[lane]);
      addresses.push_back(lane_address(lane, LANE_SEGMENTS));
      expected.push_back(model.lane_segments[lane]);
      addresses.push_back(lane_address(lane, LANE_VERDICTS));
      expected.push_back(model.lane_verdicts[lane]);
      addresses.push_back(lane_address(lane, LANE_UNEXPECTED));
      expected.push_back(model.lane_unexpected[lane]);
      addresses.push_back(lane_address(lane, LANE_CAPTURES));
      expected.push_back(model.lane_captures[lane]);
      addresses.push_back(lane_address(lane, LANE_EVENTS));
      expected.push_back(model.lane_events[lane]);
    end
    foreach (addresses[index]) begin
      register_access(1'b0, addresses[index], 32'd0, 4'hF, response, data, completed);
      if (!completed || response !== RESPONSE_OKAY || data !== 32'(expected[index])) begin
        fail($sformatf("counter at %04h reads %0d, expected %0d", addresses[index], data, expected[index]));
      end
    end
  endtask

  // header-name lines with letters in the other case pass with EXACT_CASE clear, mismatch
  // with it set and pass once it is clear again, in each lane on its own, and a line without
  // the flag compares exactly under both values. lanes 0 and 2 take the bit in round 1,
  // lanes 1 and 3 in round 2
  task automatic exact_case_toggle();
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    bit [3:0] settings [$];
    int connection;
    int split;
    int position;
    int result;
    bit closes;
    begin_directed();
    settings = {4'b0000, 4'b0101, 4'b1010, 4'b0000};
    foreach (settings[round]) begin
      set_exact(settings[round]);
      check_controls($sformatf("exact_case_toggle round %0d", round));
      for (int lane = 0; lane < LANES; lane++) begin
        // line 180: every letter in the other case, whole and split, one letter, and exact
        for (int form = 0; form < 4; form++) begin
          connection = 1300 + 4 * form + lane;
          template_bytes(180, 32, bytes);
          split = (5 * round + 3 * lane + form) % 31 + 1;
          if (form == 0) begin
            lengths = {32};
          end else begin
            lengths = {split, 32 - split};
          end
          case (form)
            0, 1: flip_letters(bytes);
            2: bytes[(7 * round + 9 * lane) % 32] ^= 8'h20;
            default: ;
          endcase
          send_response(connection, bytes, lengths, directed_result(connection, 180, bytes), 1'b0, none,
                        $sformatf("exact_case_toggle round %0d line 180 form %0d split %0d", round, form, split));
        end

        // lines 181 and 182: every letter, and one within four bytes of the boundary
        for (int form = 0; form < 2; form++) begin
          connection = 1316 + 4 * form + lane;
          template_bytes(181, 64, bytes);
          split = (16 * round + 4 * lane + 7 * form) % 63 + 1;
          lengths = {split, 64 - split};
          if (form == 0) begin
            flip_letters(bytes);
          end else begin
            position = 28 + (round + 2 * lane) % 8;
            bytes[position] ^= 8'h20;
          end
          send_response(connection, bytes, lengths, directed_result(connection, 181, bytes), 1'b0, none,
                        $sformatf("exact_case_toggle round %0d lines 181 and 182 form %0d split %0d", round, form, split));
        end

        // line 183 without the flag: exact, one letter, every letter
        for (int form = 0; form < 3; form++) begin
          connection = 1324 + 4 * form + lane;
          template_bytes(183, 32, bytes);
          case (form)
            1: bytes[(11 * round + 5 * lane + 3) % 32] ^= 8'h20;
            2: flip_letters(bytes);
            default: ;
          endcase
          result = directed_result(connection, 183, bytes);
          if (result != ((form == 0) ? RESULT_PASS : RESULT_MISMATCH)) begin
            fail($sformatf("bench: line 183 form %0d does not compare exactly", form));
          end
          split = (3 * round + lane + 13 * form) % 31 + 1;
          lengths = {split, 32 - split};
          send_response(connection, bytes, lengths, result, 1'b0, none,
                        $sformatf("exact_case_toggle round %0d line 183 form %0d", round, form));
        end

        // line 184: the delimiter received as k after a field of 3, then the line exact or
        // in the other case. k closes the field only where the line folds
        for (int form = 0; form < 2; form++) begin
          connection = 1340 + 4 * form + lane;
          closes = folds(connection, 184);
          capture_case(connection, 184, 5, 3, "k", form == 1, (form == 1) ? 4 + lane : 0,
                       (form == 1 && !closes) ? RESULT_MISMATCH : RESULT_PASS, closes ? 3 : 4);
        end
      end
      settle_responses(8000);
      check_counter_list();
    end
    report_directed("exact_case_toggle");
  endtask

  // one connection a lane keeps its slot, so the second segment of a response to lines 181
  // and 182 goes on in the window stream that starts at byte 0, and its word across byte 32
  // takes byte 32 from the next window. that byte alone is in the other case, with the bit
  // set and then clear in every lane
  task automatic exact_case_crossing();
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    int connection;
    begin_directed();
    for (int value = 1; value >= 0; value--) begin
      set_exact(value ? 4'b1111 : 4'b0000);
      for (int split = 1; split < 32; split++) begin
        if (split % 8 == 0) begin
          continue;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          connection = 1360 + lane;
          template_bytes(181, 64, bytes);
          bytes[32] ^= 8'h20;
          lengths = {split, 64 - split};
          send_response(connection, bytes, lengths, directed_result(connection, 181, bytes), 1'b0, none,
                        $sformatf("exact_case_crossing EXACT_CASE %0d split %0d", value, split));
        end
        settle_responses(2000);
      end
    end
    report_directed("exact_case_crossing");
  endtask

  // a COMPARE_CONTROL write to lane 1 while a segment of the two-line header name at lines 190
  // and 191 is compared. the segment goes in lead cycles before the write's request, and the
  // writes alternate between 1 and 0. a byte equal under both values must match and a byte
  // unequal under both must mismatch, and the segment sent after the write response is
  // compared under the new value. forms: every letter in the other case, exact, every letter
  // and a byte with bit 0 flipped, only byte 0 in the other case, only byte 63. the leads run
  // three cycles past those at which the write met a segment between its byte 0 and byte 63
  // (11 to 17), and the run fails if it meets none
  task automatic exact_case_write_in_segment();
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    int lane;
    int connection;
    bit [1:0] response;
    bit completed;
    bit unequal_both;
    bit unequal_either;
    bit [63:0] words [$];
    int verdicts;
    int result;
    int passes [2];
    int mismatches [2];
    string pattern [2][5];
    begin_directed();
    lane = 1;
    passes = '{default: 0};
    mismatches = '{default: 0};
    for (int lead = EXACT_LEAD_FIRST; lead <= EXACT_LEAD_LAST; lead++) begin
      for (int form = 0; form < 5; form++) begin
        for (int value = 1; value >= 0; value--) begin
          if ((form == 1 || form == 2) && lead % 4 != 0) begin
            continue;
          end
          connection = 1501 + 4 * form;
          template_bytes(190, 64, bytes);
          case (form)
            0: flip_letters(bytes);
            2: begin
              flip_letters(bytes);
              bytes[40] ^= 8'h01;
            end
            3: bytes[0] ^= 8'h20;
            4: bytes[63] ^= 8'h20;
            default: ;
          endcase
          unequal_both = 1'b0;
          unequal_either = 1'b0;
          foreach (bytes[index]) begin
            bit [7:0] expected;
            expected = model.store.data[190 + index / 32][index % 32];
            if (!template_equal(1'b0, bytes[index], expected)) begin
              unequal_either = 1'b1;
              if (!template_equal(1'b1, bytes[index], expected)) begin
                unequal_both = 1'b1;
              end
            end
          end

          // the request is driven 24 cycles after the aligned edge
          axi_align();
          model.control_write_sent(lane, 32'(value), 4'hF);
          fork
            begin
              wait_cycles(22);
              axi_write(lane_address(lane, LANE_COMPARE_CONTROL), 32'(value), 4'hF, 0, 0, 0, response, completed);
            end
            begin
              wait_cycles(24 - lead);
              send_direct(connection, bytes);
            end
          join
          model.control_write_answered(lane, completed && response == RESPONSE_OKAY);
          exact_set[lane] = value;
          if (!completed || response !== RESPONSE_OKAY) begin
            fail($sformatf("COMPARE_CONTROL write in a segment answered %0d", response));
          end

          // sent after the write response
          template_bytes(190, 64, bytes);
          flip_letters(bytes);
          lengths = {64};
          send_response(1521, bytes, lengths, (value == 1) ? RESULT_MISMATCH : RESULT_PASS, 1'b0, none,
                        $sformatf("exact_case_write_in_segment segment after the write of %0d with lead %0d", value, lead));
          settle_responses(2000);

          words = seen_events[connection];
          seen_events[connection].delete();
          verdicts = 0;
          result = -1;
          foreach (words[index]) begin
            if (words[index][63:61] == EVENT_VERDICT) begin
              verdicts++;
              result = int'(words[index][40:38]);
              if (int'(words[index][37:22]) != 64) begin
                fail($sformatf("exact_case_write_in_segment: verdict of length %0d", words[index][37:22]));
              end
            end
          end
          if (verdicts != 1 || (result != RESULT_PASS && result != RESULT_MISMATCH)
              || (unequal_both && result != RESULT_MISMATCH) || (!unequal_either && result != RESULT_PASS)) begin
            fail($sformatf("exact_case_write_in_segment write of %0d with lead %0d form %0d: %0d verdicts, result %0d",
                           value, lead, form, verdicts, result));
          end
          if (form == 0) begin
            if (result == RESULT_PASS) begin
              passes[value]++;
            end else begin
              mismatches[value]++;
            end
          end
          pattern[value][form] = {pattern[value][form], (result == RESULT_PASS) ? "P" : "M"};
        end
      end
    end
    for (int value = 1; value >= 0; value--) begin
      for (int form = 0; form < 5; form++) begin
        $display("exact_case_write_in_segment write of %0d, form %0d, leads %0d to %0d: %s (P pass, M mismatch)",
                 value, form, EXACT_LEAD_FIRST, EXACT_LEAD_LAST, pattern[value][form]);
      end
      require(passes[value] > 0 && mismatches[value] > 0,
              $sformatf("exact_case_write_in_segment write of %0d: no lead gave both outcomes", value));
      require(pattern[value][3] != pattern[value][4],
              $sformatf("exact_case_write_in_segment write of %0d: no write met a segment between its first and last byte",
                        value));
    end
    report_directed("exact_case_write_in_segment");
  endtask

  // read-back in each lane while the others hold other values, reserved bits, partial strobes,
  // the offsets one address bit away and the other unused offsets, and the counters, which
  // hold this run's traffic
  task automatic compare_control_registers();
    bit [31:0] writes [$];
    bit [31:0] reads [$];
    bit [3:0] strobes [$];
    bit [15:0] neighbours [$];
    bit [15:0] watched [$];
    bit [31:0] earlier [LANES][$];
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    bit value;
    check_controls("COMPARE_CONTROL after reset");

    // writes of 0, 1, 0xFFFFFFFF and 0xFFFFFFFE read 0, 1, 1 and 0
    writes = {32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFE};
    reads = {32'h0000_0000, 32'h0000_0001, 32'h0000_0001, 32'h0000_0000};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          control_write(other, 32'((other + lane) % 2), 4'hF, RESPONSE_OKAY);
        end
      end
      foreach (writes[index]) begin
        control_write(lane, writes[index], 4'hF, RESPONSE_OKAY);
        require(exact_set[lane] == reads[index][0], "bench: COMPARE_CONTROL read-back list");
        check_controls($sformatf("COMPARE_CONTROL after a write of %08h to lane %0d", writes[index], lane));
      end
    end

    // partial strobes, with bit 0 of the data the opposite of the register
    strobes = {4'b0111, 4'b1110, 4'b0001, 4'b0000};
    for (int lane = 0; lane < LANES; lane++) begin
      value = lane % 2;
      control_write(lane, 32'(value), 4'hF, RESPONSE_OKAY);
      foreach (strobes[index]) begin
        control_write(lane, value ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, strobes[index], RESPONSE_SLVERR);
        check_control(lane, $sformatf("COMPARE_CONTROL after a write with strobe %b", strobes[index]));
      end
    end

    // offsets that differ from 0x01C in one address bit above bit 4, and the rest of the
    // unused range, with bit 0 of the data the opposite of the register
    neighbours = {16'h03C, 16'h05C, 16'h09C, 16'h11C, 16'h21C, 16'h41C, 16'h81C, 16'h028, 16'h02C, 16'h3FC, 16'hFFC};
    for (int lane = 0; lane < LANES; lane++) begin
      value = exact_set[lane];
      foreach (neighbours[index]) begin
        access_expect(1'b1, lane_address(lane, neighbours[index]), value ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, RESPONSE_SLVERR);
        access_expect(1'b0, lane_address(lane, neighbours[index]), 32'd0, RESPONSE_SLVERR);
      end
      check_control(lane, "COMPARE_CONTROL after writes to unused offsets");
    end

    // writes to 0x01C clear no counter, those that the model follows nor those it does not
    watched = {LANE_WINDOW_WAIT, LANE_MAX_WINDOW_LATENCY, LANE_MAX_CONTEXT_LOOP};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (watched[index]) begin
        register_access(1'b0, lane_address(lane, watched[index]), 32'd0, 4'hF, response, data, completed);
        earlier[lane].push_back(data);
      end
      require(earlier[lane][1] != 0, $sformatf("lane %0d MAX_WINDOW_LATENCY is 0 before the COMPARE_CONTROL writes", lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      control_write(lane, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
      control_write(lane, 32'h0000_0000, 4'hF, RESPONSE_OKAY);
    end
    set_exact(4'b0101);
    check_counter_list();
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (watched[index]) begin
        register_access(1'b0, lane_address(lane, watched[index]), 32'd0, 4'hF, response, data, completed);
        require(data == earlier[lane][index], $sformatf("lane %0d counter at %03h went from %0d to %0d in writes to COMPARE_CONTROL",
                                                     lane, watched[index], earlier[lane][index], data));
      end
    end
  endtask

  // a COMPARE_CONTROL write from the first cycle that the design takes requests after a
  // core reset, the reset in mid-traffic with the bit set, and a reset at each cycle of a
  // write. the loop dialog's lines become header names, and responses with letters in the
  // other case go to each lane
  task automatic compare_control_resets();
    bit [1:0] response;
    bit completed;
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    int refused;
    int cycles;
    int mismatches;
    string pattern;
    for (int line = 20; line < 24; line++) begin
      model.store.flags[line][HEADER_NAME] = 1'b1;
      load_lines.push_back(line);
    end
    load_listed();
    keep_events = 1'b1;

    // the bit set in every lane, and case differences mismatching
    set_exact(4'b1111);
    check_controls("COMPARE_CONTROL before the core reset");
    default_policy();
    field_max = 4;
    pad_to_beats = 1'b1;
    case_percent = 30;
    mismatches = model.result_count[RESULT_MISMATCH];
    start_loop_connections(0, 32, -1);
    ingress_enabled = 1'b1;
    wait_cycles(500);
    require(model.result_count[RESULT_MISMATCH] > mismatches, "letters in the other case made no mismatch with EXACT_CASE set");

    // core reset in mid-traffic; the first access after the clear reads the bit
    assert_core_reset(8);
    wait_clear();
    first_control_access(1'b0, refused);
    check_controls("COMPARE_CONTROL after a core reset in mid-traffic");
    default_policy();
    case_percent = 30;
    mismatches = model.result_count[RESULT_MISMATCH];
    start_loop_connections(0, 32, 3);
    wait_drain(8000);
    require(model.result_count[RESULT_MISMATCH] == mismatches, "a header-name line mismatched after the core reset");
    directed_after_reset("after the core reset");

    // lanes 1 and 3 set, a core reset in mid-traffic, and a write to lane 2 from the first
    // cycle in which the design takes it
    set_exact(4'b1010);
    start_loop_connections(0, 32, -1);
    wait_cycles(300);
    assert_core_reset(8);
    first_control_access(1'b1, refused);
    $display("first COMPARE_CONTROL write taken after %0d refused, %0d cycles after rst_n release, %0d after the clear",
             refused, cycle - core_release_cycle, cycle - core_release_cycle - last_clear_cycles);
    require(refused > 0, "no COMPARE_CONTROL write was refused while the core was in reset or clearing");
    check_controls("COMPARE_CONTROL after the first write");
    directed_after_reset("after the first write");

    // a core reset at each cycle of a write of 1 to lane 3; the first access after the clear reads 0
    control_write(3, 32'd0, 4'hF, RESPONSE_OKAY);
    cycles = int'(write_response_cycle - access_start_cycle);
    pattern = "";
    for (int offset = 0; offset <= cycles + 1; offset++) begin
      axi_align();
      model.control_write_sent(3, 32'd1, 4'hF);
      fork
        axi_write(lane_address(3, LANE_COMPARE_CONTROL), 32'd1, 4'hF, 0, 0, 0, response, completed);
        begin
          repeat (offset) begin
            @(posedge clk);
          end
          assert_core_reset(8);
        end
      join
      model.control_write_answered(3, completed && response == RESPONSE_OKAY);
      require(completed && (response == RESPONSE_OKAY || response == RESPONSE_SLVERR),
              $sformatf("COMPARE_CONTROL write with a core reset at cycle %0d answered %0d", offset, response));
      pattern = {pattern, (response == RESPONSE_SLVERR) ? "S" : "O"};
      wait_clear();
      first_control_access(1'b0, refused);
      check_control(3, $sformatf("COMPARE_CONTROL after a core reset at cycle %0d of a write", offset));
    end
    $display("COMPARE_CONTROL write taking %0d cycles, core reset at cycle 0 to %0d: %s (S SLVERR, O OKAY)",
             cycles, cycles + 1, pattern);
    require(pattern.len() > 0 && pattern[0] == "S", "a write with a core reset at its first cycle was not refused");
    keep_events = 1'b0;
  endtask

  // after rst_n release: with write_access, writes of 1 to lane 2 back to back until one is
  // taken, which counts the refused ones; otherwise STATUS is polled and a read of lane 0
  // follows at once
  task automatic first_control_access(bit write_access, output int refused);
    bit [31:0] status;
    bit [1:0] response;
    bit completed;
    int polls;
    refused = 0;
    if (write_access) begin
      do begin
        model.control_write_sent(2, 32'd1, 4'hF);
        register_access(1'b1, lane_address(2, LANE_COMPARE_CONTROL), 32'd1, 4'hF, response, status, completed);
        model.control_write_answered(2, completed && response == RESPONSE_OKAY);
        if (completed && response == RESPONSE_SLVERR) begin
          refused++;
        end
      end while (completed && response == RESPONSE_SLVERR && refused < 1000);
      require(completed && response == RESPONSE_OKAY, "no COMPARE_CONTROL write was taken after the core reset");
      exact_set[2] = 1'b1;
      return;
    end
    polls = 0;
    do begin
      register_access(1'b0, ADDRESS_STATUS, 32'd0, 4'hF, response, status, completed);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) begin
      fail("STATUS still shows the core in reset");
    end
    check_control(0, "first access after a core reset");
  endtask

  // one response a lane with every letter of the loop dialog's first template in the other case
  task automatic directed_after_reset(string label);
    bit [7:0] bytes [$];
    bit [7:0] none [$];
    int lengths [$];
    begin_directed();
    wait_drain(4000);
    for (int connection = 40; connection < 44; connection++) begin
      start_directed(connection, 10, 20);
      template_bytes(20, 61, bytes);
      flip_letters(bytes);
      lengths = {29, 32};
      send_response(connection, bytes, lengths, directed_result(connection, 20, bytes), 1'b0, none,
                    $sformatf("%s: lane %0d with EXACT_CASE %0d", label, connection % LANES, exact_set[connection % LANES]));
    end
    settle_responses(4000);
    report_directed(label);
  endtask
