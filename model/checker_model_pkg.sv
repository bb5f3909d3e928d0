package checker_model_pkg;

  localparam int CONNECTIONS = 2048;
  localparam int LANES = 4;
  localparam int LINES = 256;
  localparam int STEPS = 512;
  localparam int CAPTURE_SLOTS = 2;
  localparam int FIELD_LIMIT = 16;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ACTIVE = 1;
  localparam int STATE_PENDING = 2;
  localparam int STATE_DONE = 3;

  localparam bit [2:0] EVENT_VERDICT = 3'd1;
  localparam bit [2:0] EVENT_CAPTURE = 3'd2;
  localparam bit [2:0] EVENT_PARTIAL = 3'd3;
  localparam bit [2:0] EVENT_UNEXPECTED = 3'd4;

  localparam int RESULT_PASS = 0;
  localparam int RESULT_MISMATCH = 1;
  localparam int RESULT_FIELD_TOO_LONG = 2;
  localparam int RESULT_CAPTURE_OVERFLOW = 3;

  // step field of an event word
  localparam bit [63:0] STEP_BITS = 64'h0003_FE00_0000_0000;

  typedef struct {
    int state;
    int step;
    bit step_known;
    int line;
    int position;
    int length;
    int result;
    bit in_field;
    bit field_captured;
    int field_bytes;
    int field_number;
    int fields_opened;
    bit [7:0] held [3];
    int held_count;
  } dialog_t;

  // flags word fields

  function automatic bit capture_mark(bit [63:0] flags, int position);
    bit [4:0] at;
    at = position[4:0];
    return (flags[37] && flags[36:32] == at) || (flags[43] && flags[42:38] == at);
  endfunction

  function automatic bit end_mark(bit [63:0] flags, int position);
    return flags[49] && flags[48:44] == position[4:0];
  endfunction

  function automatic bit header_name(bit [63:0] flags);
    return flags[50];
  endfunction

  function automatic bit letter(bit [7:0] value);
    bit [7:0] upper;
    upper = value & 8'hDF;
    return upper >= 8'h41 && upper <= 8'h5A;
  endfunction

  // a header-name line folds letters only, so pairs such as @ and ` stay unequal. with
  // COMPARE_CONTROL.EXACT_CASE set every line compares exactly
  function automatic bit same_byte(bit [63:0] flags, bit exact_case, bit [7:0] value, bit [7:0] expected);
    if (value == expected) begin
      return 1'b1;
    end
    return header_name(flags) && !exact_case && (value ^ expected) == 8'h20 && letter(expected);
  endfunction

  // capture and end positions of -1 leave the mark unset
  function automatic bit [63:0] flags_word(bit [31:0] mask, int capture0, int capture1, int end_position);
    bit [63:0] flags;
    flags = 64'd0;
    flags[31:0] = mask;
    if (capture0 >= 0) begin
      flags[37] = 1'b1;
      flags[36:32] = capture0[4:0];
    end
    if (capture1 >= 0) begin
      flags[43] = 1'b1;
      flags[42:38] = capture1[4:0];
    end
    if (end_position >= 0) begin
      flags[49] = 1'b1;
      flags[48:44] = end_position[4:0];
    end
    return flags;
  endfunction

  function automatic bit [63:0] step_record(int pass_step, int pass_line, int fail_step, int fail_line,
                                            bit pass_end, bit fail_end, bit [27:0] payload);
    bit [63:0] record;
    record = 64'd0;
    record[8:0] = pass_step[8:0];
    record[16:9] = pass_line[7:0];
    record[25:17] = fail_step[8:0];
    record[33:26] = fail_line[7:0];
    record[34] = pass_end;
    record[35] = fail_end;
    record[63:36] = payload;
    return record;
  endfunction

  // the sequence number (bits 34:28) is left at zero, because only the order of
  // transfers on tx_ decides it, and transfer_tx checks it against its own count
  function automatic bit [63:0] tx_word(int connection, int step, int line, bit start, bit [27:0] payload);
    bit [63:0] word;
    word = 64'd0;
    word[63:53] = connection[10:0];
    word[52:44] = step[8:0];
    word[43:36] = line[7:0];
    word[35] = start;
    word[27:0] = payload;
    return word;
  endfunction

  function automatic dialog_t idle_dialog();
    dialog_t dialog;
    dialog.state = STATE_IDLE;
    dialog.step = 0;
    dialog.step_known = 1'b0;
    dialog.line = 0;
    dialog.position = 0;
    dialog.length = 0;
    dialog.result = RESULT_PASS;
    dialog.in_field = 1'b0;
    dialog.field_captured = 1'b0;
    dialog.field_bytes = 0;
    dialog.field_number = 0;
    dialog.fields_opened = 0;
    dialog.held_count = 0;
    for (int index = 0; index < 3; index++) begin
      dialog.held[index] = 8'd0;
    end
    return dialog;
  endfunction

  // a connection entering the step of a transmit request
  function automatic dialog_t entered_dialog(bit [63:0] request);
    dialog_t dialog;
    dialog = idle_dialog();
    dialog.state = STATE_ACTIVE;
    dialog.step = int'(request[52:44]);
    dialog.step_known = 1'b1;
    dialog.line = int'(request[43:36]);
    return dialog;
  endfunction

  function automatic string event_text(bit [63:0] word);
    return $sformatf("%016h (type %0d conn %0d step %0d)", word, word[63:61], word[60:50], word[49:41]);
  endfunction

  class template_store;
    bit [7:0] data [LINES][32];
    bit [63:0] flags [LINES];
    bit [63:0] steps [STEPS];

    function new();
      for (int line = 0; line < LINES; line++) begin
        flags[line] = 64'd0;
        for (int position = 0; position < 32; position++) begin
          data[line][position] = 8'd0;
        end
      end
      for (int step = 0; step < STEPS; step++) begin
        steps[step] = 64'd0;
      end
    endfunction
  endclass

  // one segment of one connection, run through a copy of its dialog
  class segment_pass;
    template_store store;
    int connection;
    dialog_t dialog;
    int slots;
    int unexpected;
    bit [7:0] piece [FIELD_LIMIT];
    int piece_first;
    int piece_length;
    bit [63:0] words [$];
    bit [63:0] masks [$];
    bit [63:0] transmits [$];
    bit [63:0] deferred [$];
    int verdicts;
    int passes;
    int fails;
    int captures;
    int unexpected_segments;
    int events;
    int results [$];

    // EXACT_CASE of the lane, from byte exact_split of the segment on, and exact_before
    // for the bytes before it
    bit exact_case;
    bit exact_before;
    int exact_split;
    int taken;

    function new(template_store store, int connection, dialog_t dialog);
      this.store = store;
      this.connection = connection;
      this.dialog = dialog;
      exact_case = 1'b0;
      exact_before = 1'b0;
      exact_split = 0;
      taken = 0;
      slots = 0;
      unexpected = 0;
      piece_first = 0;
      piece_length = 0;
      verdicts = 0;
      passes = 0;
      fails = 0;
      captures = 0;
      unexpected_segments = 0;
      events = 0;

      // a field left open by the previous segment takes the first slot, and its
      // piece starts with the bytes of an incomplete word held over
      if (dialog.state == STATE_ACTIVE && dialog.in_field && dialog.field_captured) begin
        slots = 1;
        piece_first = captured_bytes() - dialog.held_count;
        for (int index = 0; index < dialog.held_count; index++) begin
          piece[index] = dialog.held[index];
        end
        piece_length = dialog.held_count;
        this.dialog.held_count = 0;
      end
    endfunction

    function bit [63:0] header(bit [2:0] kind);
      bit [63:0] word;
      word = 64'd0;
      word[63:61] = kind;
      word[60:50] = connection[10:0];
      word[49:41] = dialog.step[8:0];
      return word;
    endfunction

    function bit [63:0] header_mask();
      return dialog.step_known ? ~64'd0 : ~STEP_BITS;
    endfunction

    function void push(bit [63:0] word, bit [63:0] mask);
      words.push_back(word);
      masks.push_back(mask);
      events++;
    endfunction

    function int captured_bytes();
      return (dialog.field_bytes < FIELD_LIMIT) ? dialog.field_bytes : FIELD_LIMIT;
    endfunction

    function void note_error(int result);
      if (dialog.result == RESULT_PASS) begin
        dialog.result = result;
      end
    endfunction

    // whole_words leaves the bytes of an incomplete last word in the dialog
    function void emit_piece(bit [2:0] kind, bit whole_words);
      int last_byte;
      int first_part;
      int last_part;
      if (whole_words) begin
        int keep;
        keep = (piece_first + piece_length) % 4;
        for (int index = 0; index < keep; index++) begin
          dialog.held[index] = piece[piece_length - keep + index];
        end
        dialog.held_count = keep;
        piece_length -= keep;
      end
      if (piece_length == 0) begin
        return;
      end
      captures++;
      last_byte = piece_first + piece_length - 1;
      first_part = piece_first / 4;
      last_part = last_byte / 4;
      for (int part = first_part; part <= last_part; part++) begin
        int low;
        int high;
        bit [63:0] word;
        bit [63:0] mask;
        low = (piece_first > 4 * part) ? piece_first : 4 * part;
        high = (last_byte < 4 * part + 3) ? last_byte : 4 * part + 3;
        word = header(kind);
        mask = header_mask();
        word[40:38] = dialog.field_number[2:0];
        word[37:36] = part[1:0];
        word[35] = (part == last_part);
        word[34:32] = 3'(high - low);
        for (int index = low; index <= high; index++) begin
          word[8 * (index - low) +: 8] = piece[index - piece_first];
        end

        // bytes above the valid count are not specified
        for (int index = high - low + 1; index < 4; index++) begin
          mask[8 * index +: 8] = 8'd0;
        end
        push(word, mask);
      end
      piece_length = 0;
    endfunction

    // a field opens at its first byte, so an empty field takes no slot
    function void open_field();
      dialog.in_field = 1'b1;
      dialog.field_bytes = 0;
      dialog.field_number = dialog.fields_opened;
      dialog.fields_opened++;
      dialog.held_count = 0;
      piece_first = 0;
      piece_length = 0;
      if (slots < CAPTURE_SLOTS) begin
        slots++;
        dialog.field_captured = 1'b1;
      end else begin
        dialog.field_captured = 1'b0;
        note_error(RESULT_CAPTURE_OVERFLOW);
      end
    endfunction

    function void verdict();
      bit [63:0] word;
      bit [63:0] record;
      bit passed;
      int next_step;
      int next_line;
      bit ends;
      word = header(EVENT_VERDICT);
      word[40:38] = dialog.result[2:0];
      word[37:22] = dialog.length[15:0];
      push(word, header_mask());
      verdicts++;
      results.push_back(dialog.result);
      passed = (dialog.result == RESULT_PASS);
      if (passed) begin
        passes++;
      end else begin
        fails++;
      end

      // step advance from the record of the step just checked
      record = store.steps[dialog.step];
      next_step = passed ? int'(record[8:0]) : int'(record[25:17]);
      next_line = passed ? int'(record[16:9]) : int'(record[33:26]);
      ends = passed ? record[34] : record[35];
      if (ends) begin
        dialog.state = STATE_DONE;
        dialog.step_known = 1'b0;
      end else begin
        dialog.state = STATE_PENDING;
        transmits.push_back(tx_word(connection, next_step, next_line, 1'b0, record[63:36]));
      end
    endfunction

    function void consume_template_byte(bit [63:0] flags);
      if (end_mark(flags, dialog.position)) begin
        verdict();
      end else if (dialog.position == 31) begin
        dialog.position = 0;
        dialog.line = (dialog.line + 1) % LINES;
      end else begin
        dialog.position++;
      end
    endfunction

    function void take(bit [7:0] value);
      bit [63:0] flags;
      bit [7:0] expected;
      bit exact;
      exact = (taken < exact_split) ? exact_before : exact_case;
      taken++;
      if (dialog.state != STATE_ACTIVE) begin
        unexpected++;
        return;
      end
      flags = store.flags[dialog.line];
      expected = store.data[dialog.line][dialog.position];
      dialog.length++;
      if (capture_mark(flags, dialog.position)) begin
        if (same_byte(flags, exact, value, expected)) begin
          if (dialog.in_field && dialog.field_captured) begin
            emit_piece(EVENT_CAPTURE, 1'b0);
          end
          if (!dialog.in_field) begin
            dialog.field_number = dialog.fields_opened;
            dialog.fields_opened++;
          end
          dialog.in_field = 1'b0;
          consume_template_byte(flags);
        end else begin
          if (!dialog.in_field) begin
            open_field();
          end
          if (dialog.field_bytes < FIELD_LIMIT) begin
            if (dialog.field_captured) begin
              piece[piece_length] = value;
              piece_length++;
            end
          end else begin
            note_error(RESULT_FIELD_TOO_LONG);
          end
          dialog.field_bytes++;
        end
      end else begin
        if (flags[dialog.position] && !same_byte(flags, exact, value, expected)) begin
          note_error(RESULT_MISMATCH);
        end
        consume_template_byte(flags);
      end
    endfunction

    function bit same_words(segment_pass other);
      if (words.size() != other.words.size()) begin
        return 1'b0;
      end
      foreach (words[index]) begin
        if (words[index] != other.words[index] || masks[index] != other.masks[index]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void finish();
      if (dialog.state == STATE_ACTIVE && dialog.in_field && dialog.field_captured) begin
        emit_piece(EVENT_PARTIAL, 1'b1);
      end
      if (unexpected > 0) begin
        bit [63:0] word;
        word = header(EVENT_UNEXPECTED);
        word[40:34] = unexpected[6:0];
        push(word, header_mask());
        unexpected_segments++;
      end
    endfunction
  endclass

  // an entry of a lane's expected event order
  class event_entry;
    bit [63:0] word;
    bit [63:0] mask;
    int choice;

    function new(bit [63:0] word, bit [63:0] mask, int choice);
      this.word = word;
      this.mask = mask;
      this.choice = choice;
    endfunction
  endclass

  // a segment that may be checked against the old or the new step, or, with variants, one
  // that a COMPARE_CONTROL write may meet at any of its bytes
  class choice_record;
    int connection;
    segment_pass branch [2];
    segment_pass variants [$];
    bit tx_seen;
    bit [63:0] seen_request;
    bit [63:0] stashed [$];
  endclass

  class response_model;
    template_store store;
    dialog_t dialogs [CONNECTIONS];
    segment_pass current [LANES];
    event_entry expected_events [LANES][$];
    bit [63:0] expected_tx [CONNECTIONS][$];
    bit expected_apply [CONNECTIONS][$];
    choice_record choices [CONNECTIONS];
    choice_record choice_table [$];

    // COMPARE_CONTROL.EXACT_CASE of each lane. between a write's request and its response the
    // lane takes the new value in some cycle, so a segment that starts then is run once for
    // each byte at which the value may change
    bit exact_case [LANES];
    bit exact_before [LANES];
    bit exact_changing [LANES];
    segment_pass variants [LANES][$];

    // register expectations
    longint unsigned lane_beats [LANES];
    longint unsigned lane_segments [LANES];
    longint unsigned lane_verdicts [LANES];
    longint unsigned lane_unexpected [LANES];
    longint unsigned lane_captures [LANES];
    longint unsigned lane_events [LANES];
    longint unsigned ingress_beats;
    longint unsigned event_words;
    longint unsigned verdicts_pass;
    longint unsigned verdicts_fail;
    longint unsigned tx_requests;
    int tx_sequence;

    // run statistics
    int result_count [4];
    int partial_words;
    int capture_words;
    int unexpected_words;
    int choices_old;
    int choices_new;

    function new();
      store = new();
      for (int index = 0; index < 4; index++) begin
        result_count[index] = 0;
      end
      partial_words = 0;
      capture_words = 0;
      unexpected_words = 0;
      choices_old = 0;
      choices_new = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int connection = 0; connection < CONNECTIONS; connection++) begin
        dialogs[connection] = idle_dialog();
        expected_tx[connection].delete();
        expected_apply[connection].delete();
        choices[connection] = null;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        current[lane] = null;
        expected_events[lane].delete();
        exact_case[lane] = 1'b0;
        exact_before[lane] = 1'b0;
        exact_changing[lane] = 1'b0;
        variants[lane].delete();
      end
      choice_table.delete();
      tx_sequence = 0;
      clear_core_counters();
    endfunction

    function void clear_core_counters();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_beats[lane] = 0;
        lane_segments[lane] = 0;
        lane_verdicts[lane] = 0;
        lane_unexpected[lane] = 0;
        lane_captures[lane] = 0;
        lane_events[lane] = 0;
      end
      ingress_beats = 0;
      event_words = 0;
      verdicts_pass = 0;
      verdicts_fail = 0;
      tx_requests = 0;
    endfunction

    function void write_line(int line, bit [255:0] data, bit [63:0] flags);
      for (int position = 0; position < 32; position++) begin
        store.data[line][position] = data[8 * position +: 8];
      end
      store.flags[line] = flags;
    endfunction

    function void write_step(int step, bit [63:0] record);
      store.steps[step] = record;
    endfunction

    function bit [31:0] compare_control(int lane);
      return {31'd0, exact_case[lane]};
    endfunction

    // a write with a partial strobe, or one that the design refuses, leaves the value
    function void control_write_sent(int lane, bit [31:0] data, bit [3:0] strobe);
      exact_before[lane] = exact_case[lane];
      if (strobe == 4'hF) begin
        exact_case[lane] = data[0];
      end
      exact_changing[lane] = 1'b1;
    endfunction

    function void control_write_answered(int lane, bit okay);
      if (!okay) begin
        exact_case[lane] = exact_before[lane];
      end
      exact_changing[lane] = 1'b0;
    endfunction

    function void expect_start(int connection, int step, int line, bit [27:0] payload);
      expected_tx[connection].push_back(tx_word(connection, step, line, 1'b1, payload));
      expected_apply[connection].push_back(1'b1);
    endfunction

    function bit waiting_for_tx(int connection);
      return expected_tx[connection].size() > 0 || choices[connection] != null;
    endfunction

    function int connection_state(int connection);
      return dialogs[connection].state;
    endfunction

    function void collect(int lane, segment_pass pass);
      while (pass.words.size() > 0) begin
        event_entry entry;
        entry = new(pass.words.pop_front(), pass.masks.pop_front(), -1);
        expected_events[lane].push_back(entry);
      end
      while (pass.transmits.size() > 0) begin
        expected_tx[pass.connection].push_back(pass.transmits.pop_front());
        expected_apply[pass.connection].push_back(1'b1);
      end
    endfunction

    function void count_pass(int lane, segment_pass pass);
      lane_verdicts[lane] += pass.verdicts;
      lane_unexpected[lane] += pass.unexpected_segments;
      lane_captures[lane] += pass.captures;
      lane_events[lane] += pass.events;
      verdicts_pass += pass.passes;
      verdicts_fail += pass.fails;
      foreach (pass.results[index]) begin
        result_count[pass.results[index]]++;
      end
    endfunction

    // returns an empty string, or what the bench did wrong
    function string beat(int connection, int count, bit first, bit last, bit [255:0] data);
      int lane;
      segment_pass pass;
      lane = connection % LANES;
      ingress_beats++;
      lane_beats[lane]++;
      if (count < 1 || count > 32) begin
        return $sformatf("beat of connection %0d has %0d bytes", connection, count);
      end

      if (first) begin
        if (current[lane] != null) begin
          return $sformatf("segment of connection %0d starts inside another segment of lane %0d", connection, lane);
        end
        if (choices[connection] != null) begin
          return $sformatf("connection %0d sent a segment before its open choice was settled", connection);
        end
        lane_segments[lane]++;
        if (expected_tx[connection].size() > 0) begin
          if (exact_changing[lane]) begin
            return $sformatf("segment of connection %0d races both its step and a COMPARE_CONTROL write", connection);
          end
          return open_choice(lane, connection, count, last, data);
        end
        pass = new(store, connection, dialogs[connection]);
        pass.exact_case = exact_case[lane];
        current[lane] = pass;

        // variant n takes the new value from byte n on
        variants[lane].delete();
        if (exact_changing[lane]) begin
          for (int split = 1; split <= 64; split++) begin
            segment_pass variant;
            variant = new(store, connection, dialogs[connection]);
            variant.exact_case = exact_case[lane];
            variant.exact_before = exact_before[lane];
            variant.exact_split = split;
            variants[lane].push_back(variant);
          end
        end
      end else begin
        pass = current[lane];
        if (pass == null || pass.connection != connection) begin
          return $sformatf("second beat of connection %0d has no first beat", connection);
        end
      end

      for (int index = 0; index < count; index++) begin
        pass.take(data[8 * index +: 8]);
        foreach (variants[lane][variant]) begin
          variants[lane][variant].take(data[8 * index +: 8]);
        end
      end
      if (last) begin
        pass.finish();
        foreach (variants[lane][variant]) begin
          variants[lane][variant].finish();
        end
      end

      // the words of a segment with variants wait for its last beat
      if (variants[lane].size() > 0) begin
        if (!last) begin
          return "";
        end
        if (open_split(lane, pass)) begin
          if (pass.deferred.size() > 0) begin
            return $sformatf("transmit request of connection %0d came inside a segment that a COMPARE_CONTROL write may meet",
                             connection);
          end
          current[lane] = null;
          return "";
        end
      end
      collect(lane, pass);
      if (last) begin
        dialogs[connection] = pass.dialog;
        count_pass(lane, pass);
        current[lane] = null;
        while (pass.deferred.size() > 0) begin
          dialogs[connection] = entered_dialog(pass.deferred.pop_front());
        end
      end
      return "";
    endfunction

    // returns 1 when the variants differ, and leaves one choice entry for them in the lane's order
    function bit open_split(int lane, segment_pass pass);
      choice_record choice;
      event_entry entry;
      choice = new();
      choice.connection = pass.connection;
      choice.tx_seen = 1'b0;
      choice.variants.push_back(pass);
      foreach (variants[lane][index]) begin
        bit known;
        known = 1'b0;
        foreach (choice.variants[kept]) begin
          if (choice.variants[kept].same_words(variants[lane][index])) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          choice.variants.push_back(variants[lane][index]);
        end
      end
      variants[lane].delete();
      if (choice.variants.size() == 1) begin
        return 1'b0;
      end
      choices[pass.connection] = choice;
      choice_table.push_back(choice);
      entry = new(64'd0, 64'd0, choice_table.size() - 1);
      expected_events[lane].push_back(entry);
      return 1'b1;
    endfunction

    // keeps the variants whose next word is this one, until one is left
    function string settle_split(int lane, int index, bit [63:0] word);
      choice_record choice;
      segment_pass kept [$];
      segment_pass taken;
      event_entry entry;
      bit [63:0] stashed [$];
      bit more;
      choice = choice_table[index];
      foreach (choice.variants[variant]) begin
        if (choice.variants[variant].words.size() > 0
            && ((word ^ choice.variants[variant].words[0]) & choice.variants[variant].masks[0]) == 64'd0) begin
          kept.push_back(choice.variants[variant]);
        end
      end
      more = 1'b0;
      foreach (kept[variant]) begin
        if (kept[variant].words.size() > 1) begin
          more = 1'b1;
        end
      end

      // a variant with no words left ends here, and the word is the next entry's
      if (kept.size() == 0) begin
        foreach (choice.variants[variant]) begin
          if (choice.variants[variant].words.size() == 0) begin
            kept.push_back(choice.variants[variant]);
          end
        end
        if (kept.size() == 0 || expected_events[lane].size() == 0 || expected_events[lane][0].choice >= 0) begin
          return $sformatf("lane %0d event %s fits no byte at which the COMPARE_CONTROL write may meet the segment of connection %0d",
                           lane, event_text(word), choice.connection);
        end
      end else if (kept.size() > 1 && more) begin
        foreach (kept[variant]) begin
          void'(kept[variant].words.pop_front());
          void'(kept[variant].masks.pop_front());
        end
        choice.variants = kept;
        entry = new(64'd0, 64'd0, index);
        expected_events[lane].push_front(entry);
        entry = new(word, ~64'd0, -1);
        expected_events[lane].push_front(entry);
        return "";
      end

      taken = kept[0];
      for (int position = taken.words.size() - 1; position >= 0; position--) begin
        entry = new(taken.words[position], taken.masks[position], -1);
        expected_events[lane].push_front(entry);
      end
      count_pass(lane, taken);
      dialogs[choice.connection] = taken.dialog;
      while (taken.transmits.size() > 0) begin
        expected_tx[choice.connection].push_back(taken.transmits.pop_front());
        expected_apply[choice.connection].push_back(1'b1);
      end
      choices[choice.connection] = null;
      stashed = choice.stashed;
      foreach (stashed[position]) begin
        string message;
        message = check_tx(stashed[position]);
        if (message != "") begin
          return message;
        end
      end
      return "";
    endfunction

    function string open_choice(int lane, int connection, int count, bit last, bit [255:0] data);
      choice_record choice;
      event_entry entry;
      dialog_t entered;
      if (!last) begin
        return $sformatf("segment of connection %0d races its step and must be one beat", connection);
      end
      choice = new();
      choice.connection = connection;
      choice.tx_seen = 1'b0;
      entered = entered_dialog(expected_tx[connection][0]);
      choice.branch[0] = new(store, connection, dialogs[connection]);
      choice.branch[1] = new(store, connection, entered);
      choice.branch[0].exact_case = exact_case[lane];
      choice.branch[1].exact_case = exact_case[lane];
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < count; index++) begin
          choice.branch[branch].take(data[8 * index +: 8]);
        end
        choice.branch[branch].finish();
        if (choice.branch[branch].words.size() == 0) begin
          return $sformatf("racing segment of connection %0d must make an event in either step", connection);
        end
      end
      choices[connection] = choice;
      choice_table.push_back(choice);
      entry = new(64'd0, 64'd0, choice_table.size() - 1);
      expected_events[lane].push_back(entry);
      return "";
    endfunction

    function string settle_choice(int lane, choice_record choice, bit [63:0] word);
      segment_pass taken;
      int connection;
      bit [63:0] stashed [$];
      connection = choice.connection;
      if (((word ^ choice.branch[0].words[0]) & choice.branch[0].masks[0]) == 64'd0) begin
        taken = choice.branch[0];
        choices_old++;
      end else if (((word ^ choice.branch[1].words[0]) & choice.branch[1].masks[0]) == 64'd0) begin
        taken = choice.branch[1];
        choices_new++;
      end else begin
        return $sformatf("lane %0d event %s fits neither step of connection %0d: old %s, new %s",
                         lane, event_text(word), connection, event_text(choice.branch[0].words[0]),
                         event_text(choice.branch[1].words[0]));
      end
      for (int index = taken.words.size() - 1; index >= 0; index--) begin
        event_entry entry;
        entry = new(taken.words[index], taken.masks[index], -1);
        expected_events[lane].push_front(entry);
      end
      count_pass(lane, taken);
      choices[connection] = null;

      if (taken == choice.branch[0]) begin
        dialogs[connection] = taken.dialog;
        if (choice.tx_seen) begin
          dialogs[connection] = entered_dialog(choice.seen_request);
        end
      end else begin
        dialogs[connection] = taken.dialog;
        if (!choice.tx_seen) begin
          expected_apply[connection][0] = 1'b0;
        end
        while (taken.transmits.size() > 0) begin
          expected_tx[connection].push_back(taken.transmits.pop_front());
          expected_apply[connection].push_back(1'b1);
        end
      end

      stashed = choice.stashed;
      foreach (stashed[index]) begin
        string message;
        message = check_tx(stashed[index]);
        if (message != "") begin
          return message;
        end
      end
      return "";
    endfunction

    function string check_event(bit [63:0] word);
      int lane;
      event_entry entry;
      lane = int'(word[51:50]);
      if (expected_events[lane].size() == 0) begin
        return $sformatf("lane %0d event %s was not expected", lane, event_text(word));
      end
      entry = expected_events[lane].pop_front();
      if (entry.choice >= 0) begin
        string message;
        if (choice_table[entry.choice].variants.size() > 0) begin
          message = settle_split(lane, entry.choice, word);
        end else begin
          message = settle_choice(lane, choice_table[entry.choice], word);
        end
        if (message != "") begin
          return message;
        end
        entry = expected_events[lane].pop_front();
      end
      event_words++;
      if (((word ^ entry.word) & entry.mask) != 64'd0) begin
        return $sformatf("lane %0d event %s, expected %s", lane, event_text(word), event_text(entry.word));
      end
      case (word[63:61])
        EVENT_CAPTURE: capture_words++;
        EVENT_PARTIAL: partial_words++;
        EVENT_UNEXPECTED: unexpected_words++;
        default: ;
      endcase
      return "";
    endfunction

    // every transfer on tx_ in order, before the word is matched to its connection
    function string transfer_tx(bit [63:0] word);
      bit [6:0] expected;
      string message;
      expected = tx_sequence[6:0];
      tx_sequence = (tx_sequence + 1) % 128;
      message = "";
      if (word[34:28] != expected) begin
        message = $sformatf("transmit request %016h carries sequence number %0d, expected %0d",
                            word, word[34:28], expected);
      end
      word[34:28] = 7'd0;
      if (message == "") begin
        return check_tx(word);
      end
      void'(check_tx(word));
      return message;
    endfunction

    function string check_tx(bit [63:0] word);
      int connection;
      int lane;
      bit [63:0] expected;
      bit apply;
      connection = int'(word[63:53]);
      lane = connection % LANES;
      if (expected_tx[connection].size() == 0) begin
        if (choices[connection] != null) begin
          choices[connection].stashed.push_back(word);
          return "";
        end
        return $sformatf("transmit request %016h of connection %0d was not expected", word, connection);
      end
      expected = expected_tx[connection].pop_front();
      apply = expected_apply[connection].pop_front();
      if (word != expected) begin
        return $sformatf("transmit request %016h, expected %016h", word, expected);
      end
      tx_requests++;
      if (choices[connection] != null) begin
        choices[connection].tx_seen = 1'b1;
        choices[connection].seen_request = word;
      end else if (apply) begin
        if (current[lane] != null && current[lane].connection == connection) begin
          current[lane].deferred.push_back(word);
        end else begin
          dialogs[connection] = entered_dialog(word);
        end
      end
      return "";
    endfunction

    function int events_outstanding();
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += expected_events[lane].size();
      end
      return total;
    endfunction

    function int tx_outstanding();
      int total;
      total = 0;
      for (int connection = 0; connection < CONNECTIONS; connection++) begin
        total += expected_tx[connection].size();
        if (choices[connection] != null) begin
          total++;
        end
      end
      return total;
    endfunction
  endclass

endpackage
