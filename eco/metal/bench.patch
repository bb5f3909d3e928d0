--- a/tb/response_checker_runs.svh
+++ b/tb/response_checker_runs.svh
@@ -413,6 +413,9 @@
 
     // header-name lines
     header_name_phases();
+
+    // COMPARE_CONTROL.EXACT_CASE
+    exact_case_phases();
     finish_run(1'b1, 1'b1);
   endtask
 
@@ -833,7 +836,7 @@
 
     // unused offsets in blocks, and addresses in no block
     unused = {16'h000C, 16'h0108, 16'h102C, 16'h103C, 16'h104C, 16'h1090, 16'h1FFC,
-              16'h201C, 16'h3028, 16'h4FFC, 16'h5030};
+              16'h202C, 16'h3028, 16'h4FFC, 16'h5030};
     foreach (unused[index]) begin
       write_expect(unused[index], 32'h1234_5678, RESPONSE_SLVERR);
       axi_read(unused[index], 0, data, response, completed);
@@ -890,8 +893,8 @@
     // unused offsets at each address bit of the core blocks take no write
     unused = {16'h0108, 16'h010C, 16'h0110, 16'h0120, 16'h0140, 16'h0180,
               16'h1050, 16'h1060, 16'h1090, 16'h10A0, 16'h10C0, 16'h1100, 16'h1200, 16'h1400, 16'h1800,
-              16'h201C, 16'h2028, 16'h2040, 16'h2080, 16'h2100, 16'h2200, 16'h2400, 16'h2800,
-              16'h501C, 16'h5030, 16'h5040, 16'h5080, 16'h5100, 16'h5200, 16'h5400, 16'h5800};
+              16'h203C, 16'h2028, 16'h2040, 16'h2080, 16'h2100, 16'h2200, 16'h2400, 16'h2800,
+              16'h503C, 16'h5030, 16'h5040, 16'h5080, 16'h5100, 16'h5200, 16'h5400, 16'h5800};
     foreach (unused[index]) begin
       write_expect(unused[index], 32'd0, RESPONSE_SLVERR);
     end
@@ -914,6 +917,9 @@
     wait_drain(4000);
     check_counters(1'b1);
 
+    // COMPARE_CONTROL, which leaves lanes 0 and 2 with the bit set for the counter writes below
+    compare_control_registers();
+
     // counters clear on any write
     counters = {ADDRESS_INGRESS_BEATS, ADDRESS_EVENT_WORDS, ADDRESS_VERDICTS_PASS, ADDRESS_VERDICTS_FAIL,
                 ADDRESS_TX_REQUESTS, ADDRESS_WINDOWS};
@@ -935,6 +941,8 @@
       read_expect(counters[index], 32'd0, RESPONSE_OKAY);
     end
     model.clear_core_counters();
+    check_controls("after a write to every counter");
+    set_exact(4'b0000);
 
     // one-byte segments of idle connections carry the top counters past bit 15, with the
     // beats that carry into bit 15 and bit 16 taken in opposite phases of axi_clk
@@ -1135,6 +1143,9 @@
                (kind == 0) ? "write" : "read", cycles, cycles + 1, pattern);
     end
     require(refused > 0, "no access was refused by a core reset");
+
+    // COMPARE_CONTROL across core resets
+    compare_control_resets();
     start_loop_connections(100, 16, 2);
     finish_run(1'b1, 1'b1);
   endtask
@@ -1419,6 +1430,7 @@
     end
 
     pass = new(model.store, connection, model.dialogs[connection]);
+    pass.exact_case = model.exact_case[connection % LANES];
     foreach (bytes[index]) begin
       pass.take(bytes[index]);
     end
@@ -1534,7 +1546,13 @@
     header_case();
     header_unflagged();
     header_symbols();
-    header_boundary();
+
+    // the second time with EXACT_CASE set in lanes 0 and 2
+    for (int pass = 0; pass < 2; pass++) begin
+      set_exact((pass == 0) ? 4'b0000 : 4'b0101);
+      header_boundary();
+    end
+    set_exact(4'b0000);
     header_masked();
     header_capture();
   endtask
@@ -1863,7 +1881,7 @@
           if (difference >= 0) begin
             bytes[difference] ^= 8'h20;
             send_response(connection, bytes, lengths,
-                          header_line(firsts[template_index] + difference / 32) ? RESULT_PASS : RESULT_MISMATCH,
+                          folds(connection, firsts[template_index] + difference / 32) ? RESULT_PASS : RESULT_MISMATCH,
                           1'b0, none, $sformatf("header_boundary lines %0d to %0d split %0d byte %0d in the other case",
                                                 firsts[template_index], firsts[template_index] + 2, split, difference));
           end else begin
@@ -1872,7 +1890,8 @@
                 bytes[offset] ^= 8'h20;
               end
             end
-            send_response(connection, bytes, lengths, RESULT_PASS, 1'b0, none,
+            send_response(connection, bytes, lengths, exact_set[connection % LANES] ? RESULT_MISMATCH : RESULT_PASS,
+                          1'b0, none,
                           $sformatf("header_boundary lines %0d to %0d split %0d header-name lines in the other case",
                                     firsts[template_index], firsts[template_index] + 2, split));
           end
@@ -2053,7 +2072,7 @@
     mixed = "aBcDeFgHiJkLmNoPrStU";
     start_directed(connection, line, line);
     template_bytes(line, 32, template);
-    closes = template_equal(header_line(line), received, template[mark]);
+    closes = template_equal(folds(connection, line), received, template[mark]);
     for (int position = 0; position < mark; position++) begin
       bytes.push_back(flipped ? template[position] ^ 8'h20 : template[position]);
     end
@@ -2081,3 +2100,733 @@
     end
     send_response(connection, bytes, lengths, result, 1'b1, field, label);
   endtask
+
+  // COMPARE_CONTROL
+
+  // the register accesses of these phases are made by one process, since each call of the
+  // AXI tasks adds its own copy of them to the compiled bench. a caller waits for its own
+  // access, so the accesses keep their order
+  bit request_writes [$];
+  bit [15:0] request_addresses [$];
+  bit [31:0] request_data [$];
+  bit [3:0] request_strobes [$];
+  bit [1:0] answer_responses [$];
+  bit [31:0] answer_data [$];
+  bit answer_completed [$];
+  int requests_served;
+
+  initial begin : register_process
+    bit [31:0] data;
+    bit [1:0] response;
+    bit completed;
+    requests_served = 0;
+    wait (period_ns > 0.0);
+    forever begin
+      wait_cycles(1);
+      if (requests_served < request_writes.size()) begin
+        if (request_writes[requests_served]) begin
+          axi_write(request_addresses[requests_served], request_data[requests_served], request_strobes[requests_served],
+                    0, 0, 0, response, completed);
+          data = 32'd0;
+        end else begin
+          axi_read(request_addresses[requests_served], 0, data, response, completed);
+        end
+        answer_responses.push_back(response);
+        answer_data.push_back(data);
+        answer_completed.push_back(completed);
+        requests_served++;
+      end
+    end
+  end
+
+  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
+                                 output bit [1:0] response, output bit [31:0] read_data, output bit completed);
+    int ticket;
+    ticket = request_writes.size();
+    request_writes.push_back(write);
+    request_addresses.push_back(address);
+    request_data.push_back(data);
+    request_strobes.push_back(strobe);
+    while (requests_served <= ticket) begin
+      wait_cycles(1);
+    end
+    response = answer_responses[ticket];
+    read_data = answer_data[ticket];
+    completed = answer_completed[ticket];
+  endtask
+
+  task automatic access_expect(bit write, bit [15:0] address, bit [31:0] data, bit [1:0] expected);
+    bit [1:0] response;
+    bit [31:0] read_data;
+    bit completed;
+    register_access(write, address, data, 4'hF, response, read_data, completed);
+    if (!completed || response !== expected) begin
+      fail($sformatf("%s %04h answered %0d, expected %0d", write ? "write to" : "read of", address, response, expected));
+    end
+  endtask
+
+  // equality of a template line in the connection's lane, by the EXACT_CASE the bench has written
+  function automatic bit folds(int connection, int line);
+    return header_line(line) && !exact_set[connection % LANES];
+  endfunction
+
+  // the model takes the value as changing from the request to the response, as the interface allows
+  task automatic control_write(int lane, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected);
+    bit [1:0] response;
+    bit completed;
+    bit [31:0] read_data;
+    model.control_write_sent(lane, data, strobe);
+    register_access(1'b1, lane_address(lane, LANE_COMPARE_CONTROL), data, strobe, response, read_data, completed);
+    model.control_write_answered(lane, completed && response == RESPONSE_OKAY);
+    if (expected == RESPONSE_OKAY && strobe == 4'hF) begin
+      exact_set[lane] = data[0];
+    end
+    if (!completed || response !== expected) begin
+      fail($sformatf("COMPARE_CONTROL write %08h with strobe %b to lane %0d answered %0d, expected %0d", data, strobe,
+                     lane, response, expected));
+    end
+  endtask
+
+  task automatic set_exact(bit [3:0] lanes);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (exact_set[lane] != lanes[lane]) begin
+        control_write(lane, 32'(lanes[lane]), 4'hF, RESPONSE_OKAY);
+      end
+    end
+  endtask
+
+  task automatic check_control(int lane, string label);
+    bit [31:0] data;
+    bit [1:0] response;
+    bit completed;
+    register_access(1'b0, lane_address(lane, LANE_COMPARE_CONTROL), 32'd0, 4'hF, response, data, completed);
+    if (!completed || response !== RESPONSE_OKAY || data !== {31'd0, exact_set[lane]}) begin
+      fail($sformatf("%s: lane %0d COMPARE_CONTROL reads %08h with response %0d, expected %08h with OKAY", label, lane,
+                     data, response, {31'd0, exact_set[lane]}));
+    end
+    if (model.compare_control(lane) != {31'd0, exact_set[lane]}) begin
+      fail($sformatf("model: %s: lane %0d COMPARE_CONTROL is %08h, the interface gives %08h", label, lane,
+                     model.compare_control(lane), {31'd0, exact_set[lane]}));
+    end
+  endtask
+
+  task automatic check_controls(string label);
+    for (int lane = 0; lane < LANES; lane++) begin
+      check_control(lane, label);
+    end
+  endtask
+
+  // every letter of bytes in the other case
+  function automatic void flip_letters(ref bit [7:0] bytes [$]);
+    foreach (bytes[index]) begin
+      if (ascii_letter(bytes[index])) begin
+        bytes[index] ^= 8'h20;
+      end
+    end
+  endfunction
+
+  // result of a response to the connection's template from line, with no field, by the lane's value
+  function automatic int directed_result(int connection, int line, bit [7:0] bytes [$]);
+    foreach (bytes[offset]) begin
+      int at_line;
+      at_line = (line + offset / 32) % LINES;
+      if (model.store.flags[at_line][offset % 32]
+          && !template_equal(folds(connection, at_line), bytes[offset], model.store.data[at_line][offset % 32])) begin
+        return RESULT_MISMATCH;
+      end
+    end
+    return RESULT_PASS;
+  endfunction
+
+  // the lines and connections of all three phases are set up in one place
+  task automatic exact_case_phases();
+    int connections [$];
+    int lines [$];
+    exact_case_lines();
+    load_listed();
+    default_policy();
+    ingress_enabled = 1'b1;
+
+    // nine connections a lane for the toggle, one a lane for the crossing, six in lane 1
+    // for the write in a segment
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int index = 0; index < 9; index++) begin
+        connections.push_back(1300 + 4 * index + lane);
+        lines.push_back((index < 4) ? 180 : (index < 6) ? 181 : 183);
+      end
+      connections.push_back(1360 + lane);
+      lines.push_back(181);
+    end
+    for (int form = 0; form < 6; form++) begin
+      connections.push_back(1501 + 4 * form);
+      lines.push_back(190);
+    end
+    foreach (connections[index]) begin
+      start_directed(connections[index], lines[index], lines[index]);
+    end
+
+    exact_case_toggle();
+    exact_case_crossing();
+    exact_case_write_in_segment();
+    check_controls("end of the exact-case phases");
+  endtask
+
+  // line 180 is a one-line header name, lines 181 and 182 a two-line one, line 183 has no
+  // flag, line 184 is a header name with a field at byte 5 that K closes, and lines 190 and
+  // 191 are a two-line header name. each template's step returns to itself
+  function automatic void exact_case_lines();
+    bit [7:0] bytes [$];
+    int steps [$];
+    for (int line = 180; line < 185; line++) begin
+      bytes.delete();
+      for (int offset = 0; offset < 32; offset++) begin
+        bytes.push_back(letter_at(9 * line + 7 * offset));
+      end
+      if (line == 184) begin
+        bytes[5] = "K";
+      end
+      define_line(line, bytes, 32'hFFFF_FFFF, (line == 184) ? 5 : -1, (line == 181) ? -1 : 31, line != 183);
+    end
+    for (int line = 190; line < 192; line++) begin
+      bytes.delete();
+      for (int offset = 0; offset < 32; offset++) begin
+        bytes.push_back(letter_at(13 * line + 5 * offset));
+      end
+      define_line(line, bytes, 32'hFFFF_FFFF, -1, (line == 191) ? 31 : -1, 1'b1);
+    end
+    steps = {180, 181, 183, 184, 190};
+    foreach (steps[index]) begin
+      define_loop_step(steps[index], steps[index]);
+    end
+  endfunction
+
+  // the writes of load_all, without its timing checks
+  task automatic load_listed();
+    bit [15:0] addresses [$];
+    bit [31:0] values [$];
+    while (load_lines.size() > 0) begin
+      int line;
+      bit [63:0] flags;
+      line = load_lines.pop_front();
+      for (int word = 0; word < 8; word++) begin
+        addresses.push_back(ADDRESS_TPL_DATA + 16'(4 * word));
+        values.push_back({model.store.data[line][4 * word + 3], model.store.data[line][4 * word + 2],
+                          model.store.data[line][4 * word + 1], model.store.data[line][4 * word]});
+      end
+      flags = model.store.flags[line];
+      addresses = {addresses, ADDRESS_TPL_FLAGS_LO, ADDRESS_TPL_FLAGS_HI, ADDRESS_TPL_WRITE};
+      values = {values, flags[31:0], flags[63:32], 32'(line)};
+    end
+    while (load_steps.size() > 0) begin
+      int step;
+      bit [63:0] record;
+      step = load_steps.pop_front();
+      record = model.store.steps[step];
+      addresses = {addresses, ADDRESS_STEP_LO, ADDRESS_STEP_HI, ADDRESS_STEP_WRITE};
+      values = {values, record[31:0], record[63:32], 32'(step)};
+    end
+    foreach (addresses[index]) begin
+      access_expect(1'b1, addresses[index], values[index], RESPONSE_OKAY);
+    end
+  endtask
+
+  // the counters of check_counters but WINDOWS, read in one loop
+  task automatic check_counter_list();
+    bit [15:0] addresses [$];
+    longint unsigned expected [$];
+    bit [31:0] data;
+    bit [1:0] response;
+    bit completed;
+    addresses = {ADDRESS_INGRESS_BEATS, ADDRESS_EVENT_WORDS, ADDRESS_VERDICTS_PASS, ADDRESS_VERDICTS_FAIL,
+                 ADDRESS_TX_REQUESTS};
+    expected = {model.ingress_beats, model.event_words, model.verdicts_pass, model.verdicts_fail, model.tx_requests};
+    for (int lane = 0; lane < LANES; lane++) begin
+      addresses.push_back(lane_address(lane, LANE_BEATS));
+      expected.push_back(model.lane_beats[lane]);
+      addresses.push_back(lane_address(lane, LANE_SEGMENTS));
+      expected.push_back(model.lane_segments[lane]);
+      addresses.push_back(lane_address(lane, LANE_VERDICTS));
+      expected.push_back(model.lane_verdicts[lane]);
+      addresses.push_back(lane_address(lane, LANE_UNEXPECTED));
+      expected.push_back(model.lane_unexpected[lane]);
+      addresses.push_back(lane_address(lane, LANE_CAPTURES));
+      expected.push_back(model.lane_captures[lane]);
+      addresses.push_back(lane_address(lane, LANE_EVENTS));
+      expected.push_back(model.lane_events[lane]);
+    end
+    foreach (addresses[index]) begin
+      register_access(1'b0, addresses[index], 32'd0, 4'hF, response, data, completed);
+      if (!completed || response !== RESPONSE_OKAY || data !== 32'(expected[index])) begin
+        fail($sformatf("counter at %04h reads %0d, expected %0d", addresses[index], data, expected[index]));
+      end
+    end
+  endtask
+
+  // header-name lines with letters in the other case pass with EXACT_CASE clear, mismatch
+  // with it set and pass once it is clear again, in each lane on its own, and a line without
+  // the flag compares exactly under both values. lanes 0 and 2 take the bit in round 1,
+  // lanes 1 and 3 in round 2
+  task automatic exact_case_toggle();
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    bit [3:0] settings [$];
+    int connection;
+    int split;
+    int position;
+    int result;
+    bit closes;
+    begin_directed();
+    settings = {4'b0000, 4'b0101, 4'b1010, 4'b0000};
+    foreach (settings[round]) begin
+      set_exact(settings[round]);
+      check_controls($sformatf("exact_case_toggle round %0d", round));
+      for (int lane = 0; lane < LANES; lane++) begin
+        // line 180: every letter in the other case, whole and split, one letter, and exact
+        for (int form = 0; form < 4; form++) begin
+          connection = 1300 + 4 * form + lane;
+          template_bytes(180, 32, bytes);
+          split = (5 * round + 3 * lane + form) % 31 + 1;
+          if (form == 0) begin
+            lengths = {32};
+          end else begin
+            lengths = {split, 32 - split};
+          end
+          case (form)
+            0, 1: flip_letters(bytes);
+            2: bytes[(7 * round + 9 * lane) % 32] ^= 8'h20;
+            default: ;
+          endcase
+          send_response(connection, bytes, lengths, directed_result(connection, 180, bytes), 1'b0, none,
+                        $sformatf("exact_case_toggle round %0d line 180 form %0d split %0d", round, form, split));
+        end
+
+        // lines 181 and 182: every letter, and one within four bytes of the boundary
+        for (int form = 0; form < 2; form++) begin
+          connection = 1316 + 4 * form + lane;
+          template_bytes(181, 64, bytes);
+          split = (16 * round + 4 * lane + 7 * form) % 63 + 1;
+          lengths = {split, 64 - split};
+          if (form == 0) begin
+            flip_letters(bytes);
+          end else begin
+            position = 28 + (round + 2 * lane) % 8;
+            bytes[position] ^= 8'h20;
+          end
+          send_response(connection, bytes, lengths, directed_result(connection, 181, bytes), 1'b0, none,
+                        $sformatf("exact_case_toggle round %0d lines 181 and 182 form %0d split %0d", round, form, split));
+        end
+
+        // line 183 without the flag: exact, one letter, every letter
+        for (int form = 0; form < 3; form++) begin
+          connection = 1324 + 4 * form + lane;
+          template_bytes(183, 32, bytes);
+          case (form)
+            1: bytes[(11 * round + 5 * lane + 3) % 32] ^= 8'h20;
+            2: flip_letters(bytes);
+            default: ;
+          endcase
+          result = directed_result(connection, 183, bytes);
+          if (result != ((form == 0) ? RESULT_PASS : RESULT_MISMATCH)) begin
+            fail($sformatf("bench: line 183 form %0d does not compare exactly", form));
+          end
+          split = (3 * round + lane + 13 * form) % 31 + 1;
+          lengths = {split, 32 - split};
+          send_response(connection, bytes, lengths, result, 1'b0, none,
+                        $sformatf("exact_case_toggle round %0d line 183 form %0d", round, form));
+        end
+
+        // line 184: the delimiter received as k after a field of 3, then the line exact or
+        // in the other case. k closes the field only where the line folds
+        for (int form = 0; form < 2; form++) begin
+          connection = 1340 + 4 * form + lane;
+          closes = folds(connection, 184);
+          capture_case(connection, 184, 5, 3, "k", form == 1, (form == 1) ? 4 + lane : 0,
+                       (form == 1 && !closes) ? RESULT_MISMATCH : RESULT_PASS, closes ? 3 : 4);
+        end
+      end
+      settle_responses(8000);
+      check_counter_list();
+    end
+    report_directed("exact_case_toggle");
+  endtask
+
+  // one connection a lane keeps its slot, so the second segment of a response to lines 181
+  // and 182 goes on in the window stream that starts at byte 0, and its word across byte 32
+  // takes byte 32 from the next window. that byte alone is in the other case, with the bit
+  // set and then clear in every lane
+  task automatic exact_case_crossing();
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    int connection;
+    begin_directed();
+    for (int value = 1; value >= 0; value--) begin
+      set_exact(value ? 4'b1111 : 4'b0000);
+      for (int split = 1; split < 32; split++) begin
+        if (split % 8 == 0) begin
+          continue;
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+          connection = 1360 + lane;
+          template_bytes(181, 64, bytes);
+          bytes[32] ^= 8'h20;
+          lengths = {split, 64 - split};
+          send_response(connection, bytes, lengths, directed_result(connection, 181, bytes), 1'b0, none,
+                        $sformatf("exact_case_crossing EXACT_CASE %0d split %0d", value, split));
+        end
+        settle_responses(2000);
+      end
+    end
+    report_directed("exact_case_crossing");
+  endtask
+
+  // a COMPARE_CONTROL write to lane 1 while a segment of the two-line header name at lines 190
+  // and 191 is compared. the segment goes in lead cycles before the write's request, and the
+  // writes alternate between 1 and 0. a byte equal under both values must match and a byte
+  // unequal under both must mismatch, and the segment sent after the write response is
+  // compared under the new value. forms: every letter in the other case, exact, every letter
+  // and a byte with bit 0 flipped, only byte 0 in the other case, only byte 63. the leads run
+  // three cycles past those at which the write met a segment between its byte 0 and byte 63
+  // (11 to 17), and the run fails if it meets none
+  task automatic exact_case_write_in_segment();
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    int lane;
+    int connection;
+    bit [1:0] response;
+    bit completed;
+    bit unequal_both;
+    bit unequal_either;
+    bit [63:0] words [$];
+    int verdicts;
+    int result;
+    int passes [2];
+    int mismatches [2];
+    string pattern [2][5];
+    begin_directed();
+    lane = 1;
+    passes = '{default: 0};
+    mismatches = '{default: 0};
+    for (int lead = EXACT_LEAD_FIRST; lead <= EXACT_LEAD_LAST; lead++) begin
+      for (int form = 0; form < 5; form++) begin
+        for (int value = 1; value >= 0; value--) begin
+          if ((form == 1 || form == 2) && lead % 4 != 0) begin
+            continue;
+          end
+          connection = 1501 + 4 * form;
+          template_bytes(190, 64, bytes);
+          case (form)
+            0: flip_letters(bytes);
+            2: begin
+              flip_letters(bytes);
+              bytes[40] ^= 8'h01;
+            end
+            3: bytes[0] ^= 8'h20;
+            4: bytes[63] ^= 8'h20;
+            default: ;
+          endcase
+          unequal_both = 1'b0;
+          unequal_either = 1'b0;
+          foreach (bytes[index]) begin
+            bit [7:0] expected;
+            expected = model.store.data[190 + index / 32][index % 32];
+            if (!template_equal(1'b0, bytes[index], expected)) begin
+              unequal_either = 1'b1;
+              if (!template_equal(1'b1, bytes[index], expected)) begin
+                unequal_both = 1'b1;
+              end
+            end
+          end
+
+          // the request is driven 24 cycles after the aligned edge
+          axi_align();
+          model.control_write_sent(lane, 32'(value), 4'hF);
+          fork
+            begin
+              wait_cycles(22);
+              axi_write(lane_address(lane, LANE_COMPARE_CONTROL), 32'(value), 4'hF, 0, 0, 0, response, completed);
+            end
+            begin
+              wait_cycles(24 - lead);
+              send_direct(connection, bytes);
+            end
+          join
+          model.control_write_answered(lane, completed && response == RESPONSE_OKAY);
+          exact_set[lane] = value;
+          if (!completed || response !== RESPONSE_OKAY) begin
+            fail($sformatf("COMPARE_CONTROL write in a segment answered %0d", response));
+          end
+
+          // sent after the write response
+          template_bytes(190, 64, bytes);
+          flip_letters(bytes);
+          lengths = {64};
+          send_response(1521, bytes, lengths, (value == 1) ? RESULT_MISMATCH : RESULT_PASS, 1'b0, none,
+                        $sformatf("exact_case_write_in_segment segment after the write of %0d with lead %0d", value, lead));
+          settle_responses(2000);
+
+          words = seen_events[connection];
+          seen_events[connection].delete();
+          verdicts = 0;
+          result = -1;
+          foreach (words[index]) begin
+            if (words[index][63:61] == EVENT_VERDICT) begin
+              verdicts++;
+              result = int'(words[index][40:38]);
+              if (int'(words[index][37:22]) != 64) begin
+                fail($sformatf("exact_case_write_in_segment: verdict of length %0d", words[index][37:22]));
+              end
+            end
+          end
+          if (verdicts != 1 || (result != RESULT_PASS && result != RESULT_MISMATCH)
+              || (unequal_both && result != RESULT_MISMATCH) || (!unequal_either && result != RESULT_PASS)) begin
+            fail($sformatf("exact_case_write_in_segment write of %0d with lead %0d form %0d: %0d verdicts, result %0d",
+                           value, lead, form, verdicts, result));
+          end
+          if (form == 0) begin
+            if (result == RESULT_PASS) begin
+              passes[value]++;
+            end else begin
+              mismatches[value]++;
+            end
+          end
+          pattern[value][form] = {pattern[value][form], (result == RESULT_PASS) ? "P" : "M"};
+        end
+      end
+    end
+    for (int value = 1; value >= 0; value--) begin
+      for (int form = 0; form < 5; form++) begin
+        $display("exact_case_write_in_segment write of %0d, form %0d, leads %0d to %0d: %s (P pass, M mismatch)",
+                 value, form, EXACT_LEAD_FIRST, EXACT_LEAD_LAST, pattern[value][form]);
+      end
+      require(passes[value] > 0 && mismatches[value] > 0,
+              $sformatf("exact_case_write_in_segment write of %0d: no lead gave both outcomes", value));
+      require(pattern[value][3] != pattern[value][4],
+              $sformatf("exact_case_write_in_segment write of %0d: no write met a segment between its first and last byte",
+                        value));
+    end
+    report_directed("exact_case_write_in_segment");
+  endtask
+
+  // read-back in each lane while the others hold other values, reserved bits, partial strobes,
+  // the offsets one address bit away and the other unused offsets, and the counters, which
+  // hold this run's traffic
+  task automatic compare_control_registers();
+    bit [31:0] writes [$];
+    bit [31:0] reads [$];
+    bit [3:0] strobes [$];
+    bit [15:0] neighbours [$];
+    bit [15:0] watched [$];
+    bit [31:0] earlier [LANES][$];
+    bit [31:0] data;
+    bit [1:0] response;
+    bit completed;
+    bit value;
+    check_controls("COMPARE_CONTROL after reset");
+
+    // writes of 0, 1, 0xFFFFFFFF and 0xFFFFFFFE read 0, 1, 1 and 0
+    writes = {32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFE};
+    reads = {32'h0000_0000, 32'h0000_0001, 32'h0000_0001, 32'h0000_0000};
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int other = 0; other < LANES; other++) begin
+        if (other != lane) begin
+          control_write(other, 32'((other + lane) % 2), 4'hF, RESPONSE_OKAY);
+        end
+      end
+      foreach (writes[index]) begin
+        control_write(lane, writes[index], 4'hF, RESPONSE_OKAY);
+        require(exact_set[lane] == reads[index][0], "bench: COMPARE_CONTROL read-back list");
+        check_controls($sformatf("COMPARE_CONTROL after a write of %08h to lane %0d", writes[index], lane));
+      end
+    end
+
+    // partial strobes, with bit 0 of the data the opposite of the register
+    strobes = {4'b0111, 4'b1110, 4'b0001, 4'b0000};
+    for (int lane = 0; lane < LANES; lane++) begin
+      value = lane % 2;
+      control_write(lane, 32'(value), 4'hF, RESPONSE_OKAY);
+      foreach (strobes[index]) begin
+        control_write(lane, value ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, strobes[index], RESPONSE_SLVERR);
+        check_control(lane, $sformatf("COMPARE_CONTROL after a write with strobe %b", strobes[index]));
+      end
+    end
+
+    // offsets that differ from 0x01C in one address bit above bit 4, and the rest of the
+    // unused range, with bit 0 of the data the opposite of the register
+    neighbours = {16'h03C, 16'h05C, 16'h09C, 16'h11C, 16'h21C, 16'h41C, 16'h81C, 16'h028, 16'h02C, 16'h3FC, 16'hFFC};
+    for (int lane = 0; lane < LANES; lane++) begin
+      value = exact_set[lane];
+      foreach (neighbours[index]) begin
+        access_expect(1'b1, lane_address(lane, neighbours[index]), value ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, RESPONSE_SLVERR);
+        access_expect(1'b0, lane_address(lane, neighbours[index]), 32'd0, RESPONSE_SLVERR);
+      end
+      check_control(lane, "COMPARE_CONTROL after writes to unused offsets");
+    end
+
+    // writes to 0x01C clear no counter, those that the model follows nor those it does not
+    watched = {LANE_WINDOW_WAIT, LANE_MAX_WINDOW_LATENCY, LANE_MAX_CONTEXT_LOOP};
+    for (int lane = 0; lane < LANES; lane++) begin
+      foreach (watched[index]) begin
+        register_access(1'b0, lane_address(lane, watched[index]), 32'd0, 4'hF, response, data, completed);
+        earlier[lane].push_back(data);
+      end
+      require(earlier[lane][1] != 0, $sformatf("lane %0d MAX_WINDOW_LATENCY is 0 before the COMPARE_CONTROL writes", lane));
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      control_write(lane, 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
+      control_write(lane, 32'h0000_0000, 4'hF, RESPONSE_OKAY);
+    end
+    set_exact(4'b0101);
+    check_counter_list();
+    for (int lane = 0; lane < LANES; lane++) begin
+      foreach (watched[index]) begin
+        register_access(1'b0, lane_address(lane, watched[index]), 32'd0, 4'hF, response, data, completed);
+        require(data == earlier[lane][index], $sformatf("lane %0d counter at %03h went from %0d to %0d in writes to COMPARE_CONTROL",
+                                                     lane, watched[index], earlier[lane][index], data));
+      end
+    end
+  endtask
+
+  // a COMPARE_CONTROL write from the first cycle that the design takes requests after a
+  // core reset, the reset in mid-traffic with the bit set, and a reset at each cycle of a
+  // write. the loop dialog's lines become header names, and responses with letters in the
+  // other case go to each lane
+  task automatic compare_control_resets();
+    bit [1:0] response;
+    bit completed;
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    int refused;
+    int cycles;
+    int mismatches;
+    string pattern;
+    for (int line = 20; line < 24; line++) begin
+      model.store.flags[line][HEADER_NAME] = 1'b1;
+      load_lines.push_back(line);
+    end
+    load_listed();
+    keep_events = 1'b1;
+
+    // the bit set in every lane, and case differences mismatching
+    set_exact(4'b1111);
+    check_controls("COMPARE_CONTROL before the core reset");
+    default_policy();
+    field_max = 4;
+    pad_to_beats = 1'b1;
+    case_percent = 30;
+    mismatches = model.result_count[RESULT_MISMATCH];
+    start_loop_connections(0, 32, -1);
+    ingress_enabled = 1'b1;
+    wait_cycles(500);
+    require(model.result_count[RESULT_MISMATCH] > mismatches, "letters in the other case made no mismatch with EXACT_CASE set");
+
+    // core reset in mid-traffic; the first access after the clear reads the bit
+    assert_core_reset(8);
+    wait_clear();
+    first_control_access(1'b0, refused);
+    check_controls("COMPARE_CONTROL after a core reset in mid-traffic");
+    default_policy();
+    case_percent = 30;
+    mismatches = model.result_count[RESULT_MISMATCH];
+    start_loop_connections(0, 32, 3);
+    wait_drain(8000);
+    require(model.result_count[RESULT_MISMATCH] == mismatches, "a header-name line mismatched after the core reset");
+    directed_after_reset("after the core reset");
+
+    // lanes 1 and 3 set, a core reset in mid-traffic, and a write to lane 2 from the first
+    // cycle in which the design takes it
+    set_exact(4'b1010);
+    start_loop_connections(0, 32, -1);
+    wait_cycles(300);
+    assert_core_reset(8);
+    first_control_access(1'b1, refused);
+    $display("first COMPARE_CONTROL write taken after %0d refused, %0d cycles after rst_n release, %0d after the clear",
+             refused, cycle - core_release_cycle, cycle - core_release_cycle - last_clear_cycles);
+    require(refused > 0, "no COMPARE_CONTROL write was refused while the core was in reset or clearing");
+    check_controls("COMPARE_CONTROL after the first write");
+    directed_after_reset("after the first write");
+
+    // a core reset at each cycle of a write of 1 to lane 3; the first access after the clear reads 0
+    control_write(3, 32'd0, 4'hF, RESPONSE_OKAY);
+    cycles = int'(write_response_cycle - access_start_cycle);
+    pattern = "";
+    for (int offset = 0; offset <= cycles + 1; offset++) begin
+      axi_align();
+      model.control_write_sent(3, 32'd1, 4'hF);
+      fork
+        axi_write(lane_address(3, LANE_COMPARE_CONTROL), 32'd1, 4'hF, 0, 0, 0, response, completed);
+        begin
+          repeat (offset) begin
+            @(posedge clk);
+          end
+          assert_core_reset(8);
+        end
+      join
+      model.control_write_answered(3, completed && response == RESPONSE_OKAY);
+      require(completed && (response == RESPONSE_OKAY || response == RESPONSE_SLVERR),
+              $sformatf("COMPARE_CONTROL write with a core reset at cycle %0d answered %0d", offset, response));
+      pattern = {pattern, (response == RESPONSE_SLVERR) ? "S" : "O"};
+      wait_clear();
+      first_control_access(1'b0, refused);
+      check_control(3, $sformatf("COMPARE_CONTROL after a core reset at cycle %0d of a write", offset));
+    end
+    $display("COMPARE_CONTROL write taking %0d cycles, core reset at cycle 0 to %0d: %s (S SLVERR, O OKAY)",
+             cycles, cycles + 1, pattern);
+    require(pattern.len() > 0 && pattern[0] == "S", "a write with a core reset at its first cycle was not refused");
+    keep_events = 1'b0;
+  endtask
+
+  // after rst_n release: with write_access, writes of 1 to lane 2 back to back until one is
+  // taken, which counts the refused ones; otherwise STATUS is polled and a read of lane 0
+  // follows at once
+  task automatic first_control_access(bit write_access, output int refused);
+    bit [31:0] status;
+    bit [1:0] response;
+    bit completed;
+    int polls;
+    refused = 0;
+    if (write_access) begin
+      do begin
+        model.control_write_sent(2, 32'd1, 4'hF);
+        register_access(1'b1, lane_address(2, LANE_COMPARE_CONTROL), 32'd1, 4'hF, response, status, completed);
+        model.control_write_answered(2, completed && response == RESPONSE_OKAY);
+        if (completed && response == RESPONSE_SLVERR) begin
+          refused++;
+        end
+      end while (completed && response == RESPONSE_SLVERR && refused < 1000);
+      require(completed && response == RESPONSE_OKAY, "no COMPARE_CONTROL write was taken after the core reset");
+      exact_set[2] = 1'b1;
+      return;
+    end
+    polls = 0;
+    do begin
+      register_access(1'b0, ADDRESS_STATUS, 32'd0, 4'hF, response, status, completed);
+      polls++;
+    end while (status[0] && polls < 400);
+    if (status[0]) begin
+      fail("STATUS still shows the core in reset");
+    end
+    check_control(0, "first access after a core reset");
+  endtask
+
+  // one response a lane with every letter of the loop dialog's first template in the other case
+  task automatic directed_after_reset(string label);
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    begin_directed();
+    wait_drain(4000);
+    for (int connection = 40; connection < 44; connection++) begin
+      start_directed(connection, 10, 20);
+      template_bytes(20, 61, bytes);
+      flip_letters(bytes);
+      lengths = {29, 32};
+      send_response(connection, bytes, lengths, directed_result(connection, 20, bytes), 1'b0, none,
+                    $sformatf("%s: lane %0d with EXACT_CASE %0d", label, connection % LANES, exact_set[connection % LANES]));
+    end
+    settle_responses(4000);
+    report_directed(label);
+  endtask
--- a/tb/response_checker_tb.sv
+++ b/tb/response_checker_tb.sv
@@ -35,6 +35,7 @@
   localparam bit [15:0] LANE_CAPTURES = 16'h010;
   localparam bit [15:0] LANE_EVENTS = 16'h014;
   localparam bit [15:0] LANE_WINDOW_WAIT = 16'h018;
+  localparam bit [15:0] LANE_COMPARE_CONTROL = 16'h01C;
   localparam bit [15:0] LANE_MAX_WINDOW_LATENCY = 16'h020;
   localparam bit [15:0] LANE_MAX_CONTEXT_LOOP = 16'h024;
   localparam bit [31:0] ID_VALUE = 32'h5052_4301;
@@ -50,6 +51,8 @@
   localparam real GOAL_GBPS = 217.0;
   localparam int ALTERNATE_RESPONSES = 14;
   localparam int HEADER_NAME = 50;
+  localparam int EXACT_LEAD_FIRST = 8;
+  localparam int EXACT_LEAD_LAST = 20;
 
   // ports
   logic clk;
@@ -252,6 +255,9 @@
   bit keep_events;
   bit [63:0] seen_events [CONNECTIONS][$];
 
+  // COMPARE_CONTROL.EXACT_CASE of each lane by the writes that the interface says take effect
+  bit exact_set [LANES];
+
   // templates and steps waiting to be loaded
   int load_lines [$];
   int load_steps [$];
@@ -1371,6 +1377,7 @@
     core_assert_cycle = cycle;
     clear_traffic();
     model.core_reset();
+    exact_set = '{default: 1'b0};
     start_registers_known = 1'b0;
     repeat (length) begin
       @(posedge clk);
@@ -1664,6 +1671,7 @@
     case_changes = 0;
     header_corruptions = 0;
     keep_events = 1'b0;
+    exact_set = '{default: 1'b0};
     for (int connection = 0; connection < CONNECTIONS; connection++) begin
       start_tx_cycle[connection] = 0;
       auto_respond[connection] = 1'b0;
