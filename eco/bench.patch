diff --git a/tb/response_checker_runs.svh b/tb/response_checker_runs.svh
index 3386d1f..614055c 100644
--- a/tb/response_checker_runs.svh
+++ b/tb/response_checker_runs.svh
@@ -38,11 +38,13 @@
     wait_drain(4000);
   endtask
 
-  // workload: every connection, one beat a cycle
+  // workload: every connection, one beat a cycle. lines 0, 3, 4 and 6 are header names, and
+  // a quarter of their letters arrive in the other case
 
   task automatic run_workload();
     int captures [$];
     int masked [$];
+    int header_lines [$];
     real gbps;
     real beat_rate;
     int window_latency;
@@ -60,6 +62,10 @@
     define_step(0, 1, 2, 3, 0, 1'b0, 1'b1, 28'h0A0_0001);
     define_step(1, 2, 4, 3, 0, 1'b0, 1'b1, 28'h0A0_0002);
     define_step(2, 0, 0, 0, 0, 1'b1, 1'b1, 28'h0A0_0003);
+    header_lines = {0, 3, 4, 6};
+    foreach (header_lines[index]) begin
+      model.store.flags[header_lines[index]][HEADER_NAME] = 1'b1;
+    end
     load_all();
 
     default_policy();
@@ -67,6 +73,7 @@
     pad_to_beats = 1'b1;
     mismatch_percent = 2;
     back_to_back_percent = 10;
+    case_percent = 25;
     for (int connection = 0; connection < CONNECTIONS; connection++) begin
       start_connection(connection, 0, 0, 28'h5A5_0000 + 28'(connection), -1);
     end
@@ -84,6 +91,10 @@
     $display("FIGURE ingress_gbps %.2f", gbps);
     $display("FIGURE template_latency_cycles %0d", window_latency);
     $display("FIGURE context_loop_cycles %0d", context_loop);
+    $display("letters sent in the other case %0d, corrupted bytes in header-name lines %0d", case_changes,
+             header_corruptions);
+    require(case_changes > 0, "workload sent no letter in the other case");
+    require(header_corruptions > 0, "workload corrupted no byte of a header-name line");
     require(model.result_count[RESULT_PASS] > 0 && model.result_count[RESULT_MISMATCH] > 0,
             "workload made no pass or no mismatch verdict");
     report();
@@ -399,6 +410,9 @@
 
     // capture marks at bytes 1 to 31 of a line and 0 to 6 of the next
     capture_marks_at_every_byte();
+
+    // header-name lines
+    header_name_phases();
     finish_run(1'b1, 1'b1);
   endtask
 
@@ -1292,3 +1306,778 @@
     $display("event words that followed a word of another lane: %0d", merge_switches);
     finish_run(1'b1, 1'b1);
   endtask
+
+  // header-name lines
+
+  // a directed response and its outcome by the interface's rule
+  class directed_response;
+    int connection;
+    string label;
+    int result;
+    int length;
+    bit check_field;
+    bit [7:0] field [$];
+  endclass
+
+  directed_response directed [$];
+  int directed_results [4];
+  int directed_differing [4];
+  int model_differing;
+
+  // letter n of A to Z followed by a to z
+  function automatic bit [7:0] letter_at(int index);
+    int wrapped;
+    wrapped = index % 52;
+    return (wrapped < 26) ? 8'(8'h41 + wrapped) : 8'(8'h61 + wrapped - 26);
+  endfunction
+
+  // a random letter of either case
+  function automatic bit [7:0] random_letter();
+    return letter_at(random_below(52));
+  endfunction
+
+  // a one-line template of 32 given bytes
+  function automatic void define_line(int line, bit [7:0] bytes [$], bit [31:0] mask, int capture, int end_position,
+                                      bit header_name);
+    bit [255:0] data;
+    bit [63:0] flags;
+    for (int position = 0; position < 32; position++) begin
+      data[8 * position +: 8] = bytes[position];
+    end
+    flags = flags_word(mask, capture, -1, end_position);
+    flags[HEADER_NAME] = header_name;
+    model.write_line(line, data, flags);
+    load_lines.push_back(line);
+  endfunction
+
+  // a step that returns to itself after a pass and after a fail
+  function automatic void define_loop_step(int step, int line);
+    define_step(step, step, line, step, line, 1'b0, 1'b0, 28'h150_0000 + 28'(step));
+  endfunction
+
+  // length template bytes from byte 0 of line
+  function automatic void template_bytes(int line, int length, output bit [7:0] bytes [$]);
+    bytes.delete();
+    for (int offset = 0; offset < length; offset++) begin
+      bytes.push_back(model.store.data[(line + offset / 32) % LINES][offset % 32]);
+    end
+  endfunction
+
+  function automatic bit header_line(int line);
+    return model.store.flags[line % LINES][HEADER_NAME];
+  endfunction
+
+  // the bytes of field 0 in the capture words among words, in the order they came
+  function automatic void field_bytes(bit [63:0] words [$], output bit [7:0] bytes [$]);
+    bytes.delete();
+    foreach (words[index]) begin
+      bit [63:0] word;
+      word = words[index];
+      if ((word[63:61] == EVENT_CAPTURE || word[63:61] == EVENT_PARTIAL) && word[40:38] == 3'd0) begin
+        for (int count = 0; count <= int'(word[34:32]); count++) begin
+          bytes.push_back(word[8 * count +: 8]);
+        end
+      end
+    end
+  endfunction
+
+  function automatic string byte_text(bit [7:0] bytes [$]);
+    string text;
+    text = "";
+    foreach (bytes[index]) begin
+      text = {text, $sformatf("%02h", bytes[index])};
+    end
+    return text;
+  endfunction
+
+  function automatic bit same_bytes(bit [7:0] first [$], bit [7:0] second [$]);
+    if (first.size() != second.size()) begin
+      return 1'b0;
+    end
+    foreach (first[index]) begin
+      if (first[index] != second[index]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // queues a response on an active connection and keeps its expected verdict and field.
+  // the model's prediction is checked against that outcome before the lane sees the bytes
+  function automatic void send_response(int connection, bit [7:0] bytes [$], int lengths [$], int result,
+                                        bit check_field, bit [7:0] field [$], string label);
+    segment_pass pass;
+    directed_response entry;
+    bit [7:0] predicted [$];
+    int total;
+    total = 0;
+    foreach (lengths[index]) begin
+      total += lengths[index];
+    end
+    if (total != bytes.size() || model.connection_state(connection) != STATE_ACTIVE) begin
+      fail($sformatf("bench: %s on connection %0d is not a whole response to an active step", label, connection));
+    end
+
+    pass = new(model.store, connection, model.dialogs[connection]);
+    foreach (bytes[index]) begin
+      pass.take(bytes[index]);
+    end
+    pass.finish();
+    if (pass.results.size() != 1 || pass.results[0] != result) begin
+      model_differing++;
+      fail($sformatf("model: %s gives %0d verdicts, the first with result %0d, where the interface gives one with result %0d",
+                     label, pass.results.size(), (pass.results.size() > 0) ? pass.results[0] : -1, result));
+    end
+    field_bytes(pass.words, predicted);
+    if (check_field && !same_bytes(predicted, field)) begin
+      model_differing++;
+      fail($sformatf("model: %s captures %s, the interface %s", label, byte_text(predicted), byte_text(field)));
+    end
+
+    entry = new();
+    entry.connection = connection;
+    entry.label = label;
+    entry.result = result;
+    entry.length = bytes.size();
+    entry.check_field = check_field;
+    entry.field = field;
+    directed.push_back(entry);
+    directed_results[result]++;
+    queue_response(connection, bytes, lengths);
+  endfunction
+
+  function automatic void send_whole(int connection, bit [7:0] bytes [$], int result, string label);
+    int lengths [$];
+    bit [7:0] none [$];
+    lengths = {bytes.size()};
+    send_response(connection, bytes, lengths, result, 1'b0, none, label);
+  endfunction
+
+  // waits for every queued response, then checks each one's verdict word and field on ev_
+  task automatic settle_responses(int limit);
+    int responses;
+    int differing;
+    string first_label;
+    wait_drain(limit);
+    responses = directed.size();
+    differing = 0;
+    while (directed.size() > 0) begin
+      directed_response entry;
+      bit [63:0] words [$];
+      bit [7:0] field [$];
+      int verdicts;
+      bit differs;
+      entry = directed.pop_front();
+      words = seen_events[entry.connection];
+      seen_events[entry.connection].delete();
+      verdicts = 0;
+      differs = 1'b0;
+      foreach (words[index]) begin
+        if (words[index][63:61] == EVENT_VERDICT) begin
+          verdicts++;
+          if (int'(words[index][40:38]) != entry.result || int'(words[index][37:22]) != entry.length) begin
+            differs = 1'b1;
+            fail($sformatf("%s: verdict with result %0d and length %0d, the interface gives result %0d and length %0d",
+                           entry.label, words[index][40:38], words[index][37:22], entry.result, entry.length));
+          end
+        end
+      end
+      if (verdicts != 1) begin
+        differs = 1'b1;
+        fail($sformatf("%s: %0d verdict words, expected one", entry.label, verdicts));
+      end
+      field_bytes(words, field);
+      if (entry.check_field && !same_bytes(field, entry.field)) begin
+        differs = 1'b1;
+        fail($sformatf("%s: captured %s, the interface gives %s as received", entry.label, byte_text(field),
+                       byte_text(entry.field)));
+      end
+      if (differs) begin
+        if (differing == 0) begin
+          first_label = entry.label;
+        end
+        differing++;
+        directed_differing[entry.result]++;
+      end
+    end
+    if (differing > 0) begin
+      $display("%0d of %0d responses differ from the interface's outcome, the first: %s", differing, responses,
+               first_label);
+    end
+  endtask
+
+  // every directed start carries one payload, so that a start writes no START_PAYLOAD
+  task automatic start_directed(int connection, int step, int line);
+    start_connection(connection, step, line, 28'h151_0000, 0);
+  endtask
+
+  function automatic void begin_directed();
+    directed_results = '{default: 0};
+    directed_differing = '{default: 0};
+    model_differing = 0;
+  endfunction
+
+  // every count is printed, since the error notes stop at 40
+  task automatic report_directed(string phase);
+    $display("%s: %0d responses expected to pass, %0d to mismatch, %0d with a field too long",
+             phase, directed_results[RESULT_PASS], directed_results[RESULT_MISMATCH],
+             directed_results[RESULT_FIELD_TOO_LONG]);
+    $display("%s: on ev_, %0d, %0d and %0d of them differ from that outcome; the model differs from it in %0d",
+             phase, directed_differing[RESULT_PASS], directed_differing[RESULT_MISMATCH],
+             directed_differing[RESULT_FIELD_TOO_LONG], model_differing);
+  endtask
+
+  // the phases rewrite lines and steps that earlier phases used. the connections of those
+  // phases are left waiting and get no further bytes
+  task automatic header_name_phases();
+    keep_events = 1'b1;
+    header_case();
+    header_unflagged();
+    header_symbols();
+    header_boundary();
+    header_masked();
+    header_capture();
+  endtask
+
+  // letters of a header-name line in the other case and in mixed case. line 100 + n holds
+  // letters n to n + 31 of the 52, so every letter, A, Z, a and z too, meets every byte of a
+  // line. splits move the template bytes across the byte lanes of a word
+  task automatic header_case();
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    int masked [$];
+    bit [31:0] mask;
+    int split;
+    begin_directed();
+    for (int index = 0; index < 52; index++) begin
+      bytes.delete();
+      for (int position = 0; position < 32; position++) begin
+        bytes.push_back(letter_at(index + position));
+      end
+      define_line(100 + index, bytes, 32'hFFFF_FFFF, -1, 31, 1'b1);
+      define_loop_step(100 + index, 100 + index);
+    end
+
+    // two header-name lines in one template, and one with masked bytes
+    for (int line = 160; line < 162; line++) begin
+      bytes.delete();
+      for (int position = 0; position < 32; position++) begin
+        bytes.push_back(letter_at(7 * line + 3 * position));
+      end
+      define_line(line, bytes, 32'hFFFF_FFFF, -1, (line == 161) ? 31 : -1, 1'b1);
+    end
+    define_loop_step(160, 160);
+    bytes.delete();
+    for (int position = 0; position < 32; position++) begin
+      bytes.push_back(letter_at(5 * position + 1));
+    end
+    masked = {0, 6, 7, 13, 24, 31};
+    mask = 32'hFFFF_FFFF;
+    foreach (masked[index]) begin
+      mask[masked[index]] = 1'b0;
+    end
+    define_line(170, bytes, mask, -1, 31, 1'b1);
+    define_loop_step(170, 170);
+    load_all();
+    default_policy();
+    ingress_enabled = 1'b1;
+    for (int index = 0; index < 52; index++) begin
+      start_directed(700 + index, 100 + index, 100 + index);
+    end
+    for (int index = 0; index < 16; index++) begin
+      start_directed(800 + index, 160, 160);
+    end
+    for (int index = 0; index < 4; index++) begin
+      start_directed(820 + index, 170, 170);
+    end
+
+    for (int round = 0; round < 5; round++) begin
+      for (int index = 0; index < 52; index++) begin
+        template_bytes(100 + index, 32, bytes);
+        case (round)
+          0: begin
+            lengths = {32};
+          end
+          1: begin
+            foreach (bytes[position]) begin
+              bytes[position] ^= 8'h20;
+            end
+            lengths = {32};
+          end
+          2: begin
+            foreach (bytes[position]) begin
+              bytes[position] ^= 8'h20;
+            end
+            split = index % 31 + 1;
+            lengths = {split, 32 - split};
+          end
+          3: begin
+            foreach (bytes[position]) begin
+              if ((position + index) % 2 == 0) begin
+                bytes[position] ^= 8'h20;
+              end
+            end
+            split = (7 * index) % 31 + 1;
+            lengths = {split, 32 - split};
+          end
+          default: begin
+            foreach (bytes[position]) begin
+              if (random_below(2) == 0) begin
+                bytes[position] ^= 8'h20;
+              end
+            end
+            lengths.delete();
+            split = 0;
+            while (split < 32) begin
+              int piece;
+              piece = random_range(1, 12);
+              if (piece > 32 - split) begin
+                piece = 32 - split;
+              end
+              lengths.push_back(piece);
+              split += piece;
+            end
+          end
+        endcase
+        send_response(700 + index, bytes, lengths, RESULT_PASS, 1'b0, none,
+                      $sformatf("header_case line %0d round %0d", 100 + index, round));
+      end
+
+      // the two-line template in the other case, split after every byte count from 1 to 64
+      for (int index = 0; index < 16; index++) begin
+        template_bytes(160, 64, bytes);
+        foreach (bytes[position]) begin
+          bytes[position] ^= 8'h20;
+        end
+        split = 16 * (round % 4) + index + 1;
+        if (split < 64) begin
+          lengths = {split, 64 - split};
+        end else begin
+          lengths = {64};
+        end
+        if (round == 4) begin
+          foreach (bytes[position]) begin
+            if (random_below(2) == 0) begin
+              bytes[position] ^= 8'h20;
+            end
+          end
+          lengths = {64};
+        end
+        send_response(800 + index, bytes, lengths, RESULT_PASS, 1'b0, none,
+                      $sformatf("header_case lines 160 and 161 round %0d split %0d", round, split));
+      end
+
+      // compared letters in the other case beside masked bytes of any value
+      for (int index = 0; index < 4; index++) begin
+        template_bytes(170, 32, bytes);
+        foreach (bytes[position]) begin
+          if (mask[position]) begin
+            bytes[position] ^= 8'h20;
+          end else begin
+            bytes[position] = 8'(random_below(256));
+          end
+        end
+        split = 8 * index + round + 1;
+        lengths = {split, 32 - split};
+        send_response(820 + index, bytes, lengths, RESULT_PASS, 1'b0, none,
+                      $sformatf("header_case masked line 170 round %0d split %0d", round, split));
+      end
+      settle_responses(8000);
+    end
+    report_directed("header_case");
+  endtask
+
+  // non-letter pairs that differ only in bit 5, in header-name lines: each one received
+  // for the other, both ways round, is a mismatch. lines 102 and 103 hold the same bytes
+  // in the reverse order and rotated
+  task automatic header_symbols();
+    bit [7:0] symbols [$];
+    bit [7:0] bytes [$];
+    int lines [$];
+    int connection;
+    begin_directed();
+    symbols = {8'h40, 8'h60, 8'h5B, 8'h7B, 8'h5C, 8'h7C, 8'h5D, 8'h7D, 8'h5E, 8'h7E, 8'h5F, 8'h7F,
+               8'hC1, 8'hE1, 8'hDA, 8'hFA, 8'h81, 8'hA1, 8'h9A, 8'hBA, 8'hC0, 8'hE0, 8'hDB, 8'hFB,
+               8'h01, 8'h21, 8'h1A, 8'h3A, 8'h00, 8'h20, 8'h41, 8'h7A};
+    lines = {101, 102, 103};
+    define_line(101, symbols, 32'hFFFF_FFFF, -1, 31, 1'b1);
+    bytes.delete();
+    for (int position = 0; position < 32; position++) begin
+      bytes.push_back(symbols[31 - position]);
+    end
+    define_line(102, bytes, 32'hFFFF_FFFF, -1, 31, 1'b1);
+    bytes.delete();
+    for (int position = 0; position < 32; position++) begin
+      bytes.push_back(symbols[(position + 11) % 32]);
+    end
+    define_line(103, bytes, 32'hFFFF_FFFF, -1, 31, 1'b1);
+    foreach (lines[index]) begin
+      define_loop_step(lines[index], lines[index]);
+    end
+    load_all();
+    default_policy();
+    ingress_enabled = 1'b1;
+
+    // one connection a byte of each line, with the letters A and z of the line left exact
+    connection = 900;
+    foreach (lines[index]) begin
+      for (int position = 0; position < 32; position++) begin
+        start_directed(connection, lines[index], lines[index]);
+        template_bytes(lines[index], 32, bytes);
+        if (ascii_letter(bytes[position])) begin
+          send_whole(connection, bytes, RESULT_PASS, $sformatf("header_symbols line %0d exact", lines[index]));
+        end else begin
+          bytes[position] ^= 8'h20;
+          send_whole(connection, bytes, RESULT_MISMATCH,
+                     $sformatf("header_symbols line %0d byte %0d received as %02h", lines[index], position,
+                               bytes[position]));
+        end
+        connection++;
+      end
+    end
+    settle_responses(8000);
+    report_directed("header_symbols");
+  endtask
+
+  // the letters of header_case in lines without the flag: a letter in the other case is a mismatch.
+  // header_case leaves connections 700 to 751 waiting at the start of lines 100 to 151 in their
+  // own loop steps, so every fourth of those lines is rewritten without the flag and nothing
+  // else is loaded
+  task automatic header_unflagged();
+    bit [7:0] bytes [$];
+    int position;
+    int index;
+    begin_directed();
+    for (int count = 0; count < 13; count++) begin
+      bytes.delete();
+      for (int position = 0; position < 32; position++) begin
+        bytes.push_back(letter_at(4 * count + position));
+      end
+      define_line(100 + 4 * count, bytes, 32'hFFFF_FFFF, -1, 31, 1'b0);
+    end
+    load_all();
+    default_policy();
+
+    // exact, then one letter in the other case at bytes 0, 31 and, over three rounds, every
+    // other byte, then all
+    for (int round = 0; round < 7; round++) begin
+      for (int count = 0; count < 13; count++) begin
+        index = 4 * count;
+        template_bytes(100 + index, 32, bytes);
+        case (round)
+          0: position = -1;
+          1: position = 0;
+          2: position = 31;
+          3, 4, 5: position = (13 * (round - 3) + count) % 32;
+          default: position = 32;
+        endcase
+        if (position < 0) begin
+          send_whole(700 + index, bytes, RESULT_PASS, $sformatf("header_unflagged line %0d exact", 100 + index));
+        end else if (position < 32) begin
+          bytes[position] ^= 8'h20;
+          send_whole(700 + index, bytes, RESULT_MISMATCH,
+                     $sformatf("header_unflagged line %0d byte %0d received as %c", 100 + index, position,
+                               bytes[position]));
+        end else begin
+          foreach (bytes[offset]) begin
+            bytes[offset] ^= 8'h20;
+          end
+          send_whole(700 + index, bytes, RESULT_MISMATCH,
+                     $sformatf("header_unflagged line %0d every letter in the other case", 100 + index));
+        end
+      end
+      settle_responses(8000);
+    end
+    report_directed("header_unflagged");
+  endtask
+
+  // three-line templates, lines 10 to 12 flagged, unflagged, flagged and lines 20 to 22 the
+  // other way round. twelve connections a lane take turns one segment each, so a segment
+  // mostly finds its slot reused and starts a window stream at the byte where the last one
+  // stopped, from the flag kept in the context. the first segment takes 1 to 63 bytes, so
+  // windows start at every byte and words straddle both boundaries. the one letter in the
+  // other case lies within four bytes of a boundary, or every letter of the flagged lines is
+  // in the other case. each split is sent with every third of these cases, so every case still
+  // meets splits at every byte of a word and in both of the first two lines
+  task automatic header_boundary();
+    bit [7:0] bytes [$];
+    bit [7:0] none [$];
+    int lengths [$];
+    int firsts [2];
+    int next_case [2];
+    int differences [$];
+    int case_splits [$];
+    int case_differences [$];
+    int cases;
+    int template_index;
+    int split;
+    int difference;
+    bit sent;
+    begin_directed();
+    firsts = '{10, 20};
+    for (int index = 0; index < 2; index++) begin
+      for (int count = 0; count < 3; count++) begin
+        bytes.delete();
+        for (int position = 0; position < 32; position++) begin
+          bytes.push_back(random_letter());
+        end
+        define_line(firsts[index] + count, bytes, 32'hFFFF_FFFF, -1, (count == 2) ? 31 : -1,
+                    (count % 2 == 0) == (index == 0));
+      end
+      define_loop_step(firsts[index], firsts[index]);
+    end
+    load_all();
+    default_policy();
+    ingress_enabled = 1'b1;
+    for (int connection = 1000; connection < 1048; connection++) begin
+      template_index = (connection / 4) % 2;
+      start_directed(connection, firsts[template_index], firsts[template_index]);
+    end
+
+    differences = {28, 29, 30, 31, 32, 33, 34, 35, 60, 61, 62, 63, 64, 65, 66, 67, -1};
+    for (int first_length = 1; first_length < 64; first_length++) begin
+      foreach (differences[index]) begin
+        if ((first_length + index) % 3 == 0) begin
+          case_splits.push_back(first_length);
+          case_differences.push_back(differences[index]);
+        end
+      end
+    end
+    cases = case_splits.size();
+    next_case = '{0, 0};
+    do begin
+      sent = 1'b0;
+      for (int connection = 1000; connection < 1048; connection++) begin
+        template_index = (connection / 4) % 2;
+        if (next_case[template_index] < cases) begin
+          split = case_splits[next_case[template_index]];
+          difference = case_differences[next_case[template_index]];
+          next_case[template_index]++;
+          template_bytes(firsts[template_index], 96, bytes);
+          if (split < 32) begin
+            lengths = {split, 64, 32 - split};
+          end else begin
+            lengths = {split, 96 - split};
+          end
+          if (difference >= 0) begin
+            bytes[difference] ^= 8'h20;
+            send_response(connection, bytes, lengths,
+                          header_line(firsts[template_index] + difference / 32) ? RESULT_PASS : RESULT_MISMATCH,
+                          1'b0, none, $sformatf("header_boundary lines %0d to %0d split %0d byte %0d in the other case",
+                                                firsts[template_index], firsts[template_index] + 2, split, difference));
+          end else begin
+            foreach (bytes[offset]) begin
+              if (header_line(firsts[template_index] + offset / 32)) begin
+                bytes[offset] ^= 8'h20;
+              end
+            end
+            send_response(connection, bytes, lengths, RESULT_PASS, 1'b0, none,
+                          $sformatf("header_boundary lines %0d to %0d split %0d header-name lines in the other case",
+                                    firsts[template_index], firsts[template_index] + 2, split));
+          end
+          sent = 1'b1;
+        end
+      end
+      settle_responses(8000);
+    end while (sent);
+    report_directed("header_boundary");
+  endtask
+
+  // masked bytes of header-name lines and of other lines take any value, with the compared
+  // bytes exact. line 120 is a header name, line 121 the same bytes without the flag, and
+  // lines 122 and 123 a header name whose masked bytes meet at the line boundary, with the
+  // end mark on a masked byte
+  task automatic header_masked();
+    bit [7:0] bytes [$];
+    bit [7:0] symbols [$];
+    int masked [$];
+    int lines [$];
+    bit [31:0] mask;
+    bit [31:0] boundary_mask;
+    int lengths [$];
+    int split;
+    bit [7:0] none [$];
+    begin_directed();
+    symbols = {8'h40, 8'h5B, 8'h5C, 8'h5D, 8'h5E, 8'h5F, 8'hC1, 8'h01};
+    bytes.delete();
+    for (int position = 0; position < 32; position++) begin
+      bytes.push_back((position % 4 == 1) ? symbols[position / 4] : letter_at(3 * position + 2));
+    end
+    masked = {0, 1, 5, 8, 9, 13, 16, 22, 25, 27, 30, 31};
+    mask = 32'hFFFF_FFFF;
+    foreach (masked[index]) begin
+      mask[masked[index]] = 1'b0;
+    end
+    define_line(120, bytes, mask, -1, 31, 1'b1);
+    define_line(121, bytes, mask, -1, 31, 1'b0);
+    boundary_mask = 32'h7FFF_FFFF;
+    define_line(122, bytes, boundary_mask, -1, -1, 1'b1);
+    boundary_mask = 32'hFFEF_FFFE;
+    define_line(123, bytes, boundary_mask, -1, 20, 1'b1);
+    lines = {120, 121, 122};
+    foreach (lines[index]) begin
+      define_loop_step(lines[index], lines[index]);
+    end
+    load_all();
+    default_policy();
+    ingress_enabled = 1'b1;
+    for (int connection = 0; connection < 24; connection++) begin
+      start_directed(1100 + connection, lines[connection % 3], lines[connection % 3]);
+    end
+
+    // masked bytes in the other case, as their bit-5 partner, with bit 7 set, zero, or at random
+    for (int round = 0; round < 4; round++) begin
+      for (int connection = 0; connection < 24; connection++) begin
+        int line;
+        int length;
+        line = lines[connection % 3];
+        length = (line == 122) ? 53 : 32;
+        template_bytes(line, length, bytes);
+        foreach (bytes[offset]) begin
+          if (!model.store.flags[line + offset / 32][offset % 32]) begin
+            case ((round + connection / 3) % 4)
+              0: bytes[offset] ^= 8'h20;
+              1: bytes[offset] ^= 8'hA0;
+              2: bytes[offset] = 8'h00;
+              default: bytes[offset] = 8'(random_below(256));
+            endcase
+          end
+        end
+        split = (connection / 3) % 8 + 1;
+        lengths = {split, length - split};
+        send_response(1100 + connection, bytes, lengths, RESULT_PASS, 1'b0, none,
+                      $sformatf("header_masked line %0d round %0d", line, round));
+      end
+      settle_responses(8000);
+    end
+
+    // a compared byte still counts: a non-letter pair in the header name, a letter in the other line
+    template_bytes(120, 32, bytes);
+    bytes[17] ^= 8'h20;
+    send_whole(1100, bytes, RESULT_MISMATCH, "header_masked line 120 compared byte 17 as its bit-5 partner");
+    template_bytes(121, 32, bytes);
+    bytes[2] ^= 8'h20;
+    send_whole(1101, bytes, RESULT_MISMATCH, "header_masked line 121 compared letter 2 in the other case");
+    settle_responses(4000);
+    report_directed("header_masked");
+  endtask
+
+  // fields under capture marks of header-name lines. a letter delimiter closes its field in
+  // either case, the field bytes are reported as received, and without the flag a delimiter
+  // in the other case is a field byte
+  task automatic header_capture();
+    bit [7:0] bytes [$];
+    int connection;
+    begin_directed();
+
+    // delimiters X and x at byte 0, [ at byte 9, Q at byte 20 and ; at byte 3
+    for (int line = 130; line < 136; line++) begin
+      bytes.delete();
+      for (int position = 0; position < 32; position++) begin
+        bytes.push_back(letter_at(11 * line + 5 * position));
+      end
+      case (line)
+        130, 132: bytes[0] = "X";
+        131: bytes[0] = "x";
+        133: bytes[9] = "[";
+        134: bytes[20] = "Q";
+        default: bytes[3] = ";";
+      endcase
+      define_line(line, bytes, 32'hFFFF_FFFF, (line == 133) ? 9 : (line == 134) ? 20 : (line == 135) ? 3 : 0, 31,
+                  line != 132);
+      define_loop_step(line, line);
+    end
+    load_all();
+    default_policy();
+    ingress_enabled = 1'b1;
+    connection = 1200;
+
+    // X received as x after 0 to 7 field bytes, the rest of the line in the other case
+    for (int length = 0; length < 8; length++) begin
+      capture_case(connection, 130, 0, length, "x", 1'b1, 0, RESULT_PASS, length);
+      connection++;
+    end
+
+    // the same delimiter case, with the rest exact
+    capture_case(connection, 130, 0, 4, "X", 1'b0, 0, RESULT_PASS, 4);
+    connection++;
+
+    // x received as X
+    capture_case(connection, 131, 0, 3, "X", 1'b1, 0, RESULT_PASS, 3);
+    connection++;
+
+    // without the flag, x is a field byte and X closes the field; the rest in the other case mismatches
+    capture_case(connection, 132, 0, 4, "x", 1'b0, 0, RESULT_PASS, 5);
+    connection++;
+    capture_case(connection, 132, 0, 4, "X", 1'b1, 0, RESULT_MISMATCH, 4);
+    connection++;
+
+    // { is a field byte of the header-name delimiter [
+    capture_case(connection, 133, 9, 3, "{", 1'b0, 0, RESULT_PASS, 4);
+    connection++;
+
+    // Q received as q in the middle of the line, and ; after mixed case
+    capture_case(connection, 134, 20, 5, "q", 1'b1, 0, RESULT_PASS, 5);
+    connection++;
+    capture_case(connection, 135, 3, 7, ";", 1'b1, 0, RESULT_PASS, 7);
+    connection++;
+    capture_case(connection, 135, 3, 7, ";", 1'b0, 0, RESULT_PASS, 7);
+    connection++;
+
+    // a field of 18 bytes closed by x, and one of 7 split by the segment end after 5
+    capture_case(connection, 130, 0, 18, "x", 1'b0, 0, RESULT_FIELD_TOO_LONG, 16);
+    connection++;
+    capture_case(connection, 130, 0, 7, "x", 1'b0, 5, RESULT_PASS, 7);
+    connection++;
+    settle_responses(8000);
+    report_directed("header_capture");
+  endtask
+
+  // a response to line whose capture mark is at mark: the line's bytes before the mark, length
+  // bytes of mixed case, the received byte closing, then the rest of the line, in the other case
+  // when flipped. a received byte that does not close the field is followed by the delimiter
+  // itself. captured is the count of bytes expected in the capture words, split the first
+  // segment's length or 0 for one segment
+  task automatic capture_case(int connection, int line, int mark, int length, bit [7:0] received, bit flipped,
+                              int split, int result, int captured);
+    string mixed;
+    bit [7:0] template [$];
+    bit [7:0] bytes [$];
+    bit [7:0] field [$];
+    int lengths [$];
+    bit closes;
+    string label;
+
+    // no X, Q, x or q, so that no field byte closes a field early
+    mixed = "aBcDeFgHiJkLmNoPrStU";
+    start_directed(connection, line, line);
+    template_bytes(line, 32, template);
+    closes = template_equal(header_line(line), received, template[mark]);
+    for (int position = 0; position < mark; position++) begin
+      bytes.push_back(flipped ? template[position] ^ 8'h20 : template[position]);
+    end
+    for (int index = 0; index < length; index++) begin
+      bytes.push_back(mixed[index]);
+    end
+    bytes.push_back(received);
+    if (!closes) begin
+      bytes.push_back(template[mark]);
+    end
+    for (int position = mark + 1; position < 32; position++) begin
+      bytes.push_back(flipped ? template[position] ^ 8'h20 : template[position]);
+    end
+    for (int index = 0; index < captured; index++) begin
+      field.push_back(bytes[mark + index]);
+    end
+    if (split > 0) begin
+      lengths = {split, bytes.size() - split};
+    end else begin
+      lengths = {bytes.size()};
+    end
+    label = $sformatf("header_capture line %0d field of %0d, then %c", line, length, received);
+    if (flipped) begin
+      label = {label, ", the rest in the other case"};
+    end
+    send_response(connection, bytes, lengths, result, 1'b1, field, label);
+  endtask
diff --git a/tb/response_checker_tb.sv b/tb/response_checker_tb.sv
index 032824b..63f540d 100644
--- a/tb/response_checker_tb.sv
+++ b/tb/response_checker_tb.sv
@@ -49,6 +49,7 @@ module response_checker_tb;
   localparam int CONTEXT_LOOP_LIMIT = 6;
   localparam real GOAL_GBPS = 217.0;
   localparam int ALTERNATE_RESPONSES = 14;
+  localparam int HEADER_NAME = 50;
 
   // ports
   logic clk;
@@ -243,6 +244,13 @@ module response_checker_tb;
   int too_long_percent;
   int empty_field_percent;
   int trailing_bytes;
+  int case_percent;
+  longint case_changes;
+  longint header_corruptions;
+
+  // event words of each connection, kept for the directed header-name phases
+  bit keep_events;
+  bit [63:0] seen_events [CONNECTIONS][$];
 
   // templates and steps waiting to be loaded
   int load_lines [$];
@@ -414,6 +422,9 @@ module response_checker_tb;
     if (message != "") begin
       fail(message);
     end
+    if (keep_events) begin
+      seen_events[int'(word[60:50])].push_back(word);
+    end
   endfunction
 
   function automatic void observe_beat();
@@ -612,6 +623,18 @@ module response_checker_tb;
     return 8'(8'h61 + random_below(26));
   endfunction
 
+  function automatic bit ascii_letter(bit [7:0] value);
+    return (value >= 8'h41 && value <= 8'h5A) || (value >= 8'h61 && value <= 8'h7A);
+  endfunction
+
+  // equality of a received byte with a template byte, header_name being bit 50 of its line
+  function automatic bit template_equal(bit header_name, bit [7:0] value, bit [7:0] expected);
+    if (value == expected) begin
+      return 1'b1;
+    end
+    return header_name && ascii_letter(expected) && (value ^ expected) == 8'h20;
+  endfunction
+
   // walks the template from byte 0 of its line and answers it, with the policy's faults
   function automatic void build_response(int line, output bit [7:0] bytes [$], output int lengths [$]);
     int template_length;
@@ -708,7 +731,7 @@ module response_checker_tb;
         for (int count = 0; count < field_lengths[field_index]; count++) begin
           bit [7:0] value;
           value = field_byte();
-          if (value == expected) begin
+          if (template_equal(flags[HEADER_NAME], value, expected)) begin
             value = 8'h7E;
           end
           bytes.push_back(value);
@@ -718,7 +741,21 @@ module response_checker_tb;
       end else if (!flags[at_position]) begin
         bytes.push_back(8'(8'h20 + random_below(95)));
       end else if (offset == corrupt_at) begin
-        bytes.push_back(expected ^ 8'h20);
+        // a letter with bit 5 flipped still matches in a header-name line, so those lines flip bit 0
+        if (flags[HEADER_NAME]) begin
+          bytes.push_back(expected ^ 8'h01);
+          header_corruptions++;
+        end else begin
+          bytes.push_back(expected ^ 8'h20);
+        end
+      end else if (flags[HEADER_NAME] && ascii_letter(expected)) begin
+        // no random draw outside header-name lines, so the other runs keep their traffic
+        if (random_below(100) < case_percent) begin
+          bytes.push_back(expected ^ 8'h20);
+          case_changes++;
+        end else begin
+          bytes.push_back(expected);
+        end
       end else begin
         bytes.push_back(expected);
       end
@@ -1549,6 +1586,7 @@ module response_checker_tb;
     empty_field_percent = 0;
     trailing_bytes = 0;
     back_to_back_percent = 0;
+    case_percent = 0;
   endfunction
 
   `include "response_checker_runs.svh"
@@ -1623,6 +1661,9 @@ module response_checker_tb;
     start_registers_known = 1'b0;
     ingress_enabled = 1'b0;
     rotation = 0;
+    case_changes = 0;
+    header_corruptions = 0;
+    keep_events = 1'b0;
     for (int connection = 0; connection < CONNECTIONS; connection++) begin
       start_tx_cycle[connection] = 0;
       auto_respond[connection] = 1'b0;
