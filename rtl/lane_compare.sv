module lane_compare (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              exact_case,

  input  logic              word_valid,
  input  logic [63:0]       word_data,
  input  logic [3:0]        word_count,
  input  logic              word_first,
  input  logic              word_last,
  input  logic [2:0]        word_slot,
  output logic              word_take,
  input  logic              issue_first,
  input  logic [2:0]        issue_slot,

  input  logic [7:0][1:0]   slot_state,
  input  logic [7:0][12:0]  slot_pos,
  input  logic [7:0][50:0]  slot_flags,
  input  logic [7:0][8:0]   slot_offset,
  input  logic [7:0]        slot_continue,
  input  logic [7:0][10:0]  slot_conn,
  input  logic [7:0][8:0]   slot_step,
  input  logic [7:0][15:0]  slot_length,
  input  logic [7:0][1:0]   slot_error,
  input  logic [7:0][4:0]   slot_field_length,
  input  logic [7:0][2:0]   slot_field_number,
  input  logic [7:0]        slot_field_uncaptured,
  input  logic [7:0][23:0]  slot_held,

  output logic [2:0]        port_a_slot,
  output logic [3:0]        port_a_seq,
  input  logic              port_a_full,
  input  logic [255:0]      port_a_data,
  input  logic [50:0]       port_a_flags,
  output logic [2:0]        port_b_slot,
  output logic [3:0]        port_b_seq,
  input  logic              port_b_full,
  input  logic [255:0]      port_b_data,
  input  logic [50:0]       port_b_flags,

  output logic              free_valid,
  output logic [2:0]        free_slot,
  output logic [3:0]        free_seq,

  input  logic              hold,
  input  logic              hold_copy,
  output logic              out_next_first,
  output logic              out_next_restart,
  output logic              out_valid,
  output logic [63:0]       out_data,
  output logic [3:0]        out_count,
  output logic              out_first,
  output logic              out_last,
  output logic [2:0]        out_slot,
  output logic [7:0]        out_captured,
  output logic [7:0]        out_closed,
  output logic [7:0]        out_mismatch,
  output logic [7:0]        out_finished,
  output logic [7:0]        out_unexpected,
  output logic [1:0]        out_state,
  output logic [12:0]       out_pos,
  output logic [8:0]        out_offset,
  output logic [50:0]       out_flags,
  output logic              out_flags_valid,
  output logic [10:0]       segment_conn,
  output logic [8:0]        segment_step,
  output logic [15:0]       segment_length,
  output logic [1:0]        segment_error,
  output logic [4:0]        segment_field_length,
  output logic [2:0]        segment_field_number,
  output logic              segment_field_uncaptured,
  output logic [23:0]       segment_held,

  output logic              compare_valid,
  output logic [2:0]        compare_slot,
  output logic              waiting
);

  localparam logic [1:0] STATE_ACTIVE  = 2'd1;
  localparam logic [1:0] STATE_PENDING = 2'd2;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // word under compare
  logic        busy;
  logic [63:0] data;
  logic [3:0]  count;
  logic        first;
  logic        last;
  logic [2:0]  slot;
  logic        continued;

  // stream position, carried from word to word
  logic [1:0]  state;
  logic [12:0] pos;
  logic [31:0] offset_hot;
  logic [4:0]  offset;
  logic [3:0]  window;
  logic [4:0]  start_byte;
  logic [4:0]  start_copy;
  logic        beyond;

  // template registers: A holds the window under the position, B the next one
  logic         a_valid;
  logic [255:0] a_data;
  logic [31:0]  a_mask;
  logic [31:0]  a_capture;
  logic [31:0]  a_end;
  logic         a_end_any;
  logic [50:0]  a_head_flags;
  logic [50:0]  a_tail_flags;
  logic         b_valid;
  logic [255:0] b_data;
  logic [31:0]  b_mask;
  logic [31:0]  b_capture;
  logic [31:0]  b_end;
  logic         b_end_any;
  logic [50:0]  b_tail_flags;

  logic active;
  logic move;
  logic advance;
  logic load_segment;
  logic segment_mode;
  logic crossing;

  assign active        = state == STATE_ACTIVE;
  assign waiting       = busy & active & (count != 4'd0) & (~a_valid | (beyond & ~b_valid & ~a_end_any));
  assign move          = busy & ~waiting & ~hold;
  // the same as move, from a copy of the hold, for the comparator's own registers
  assign advance       = busy & ~waiting & ~hold_copy;
  assign word_take     = word_valid & (~busy | move);
  assign load_segment  = word_valid & word_first & ~slot_continue[word_slot];
  assign segment_mode  = load_segment & (~busy | (last & ~waiting));
  assign compare_valid = busy;
  assign compare_slot  = slot;

  // stream of the segment about to start
  logic [3:0]  next_window;
  logic [4:0]  next_offset;
  logic [4:0]  next_start_byte;
  logic [4:0]  next_start_copy;

  assign next_window     = slot_offset[word_slot][8:5];
  assign next_offset     = slot_offset[word_slot][4:0];

  // the position less the offset is the stream's start byte, which no write-back changes, so it
  // is taken as the first word enters G. window B has its own copies of the start registers,
  // because each start bit steers every byte of both windows
  always_ff @(posedge clk) begin
    if (issue_first) begin
      next_start_byte <= slot_pos[issue_slot][4:0] - slot_offset[issue_slot][4:0];
      next_start_copy <= slot_pos[issue_slot][4:0] - slot_offset[issue_slot][4:0];
    end
  end

  // the context holds the flags of the line under the position, which is A's first line only while
  // the position lies in A's first part. past it, that part holds consumed bytes alone and takes no flags
  logic        next_head_part;
  logic [50:0] next_head_flags;

  assign next_head_part  = (next_start_byte != 5'd0) & ({1'b0, next_offset} + {1'b0, next_start_byte} < 6'd32);
  assign next_head_flags = next_head_part ? slot_flags[word_slot] : 51'd0;

  // window reads
  assign port_a_slot = segment_mode ? word_slot : slot;
  assign port_a_seq  = segment_mode ? next_window : window;
  assign port_b_slot = port_a_slot;
  assign port_b_seq  = port_a_seq + 4'd1;

  logic [4:0]  derive_start;
  logic [4:0]  derive_start_copy;
  logic [50:0] derive_a_head;
  logic [50:0] derive_b_head;
  logic [31:0] new_a_mask;
  logic [31:0] new_a_capture;
  logic [31:0] new_a_end;
  logic        new_a_end_any;
  logic [31:0] new_b_mask;
  logic [31:0] new_b_capture;
  logic [31:0] new_b_end;
  logic        new_b_end_any;

  assign derive_start      = segment_mode ? next_start_byte : start_byte;
  assign derive_start_copy = segment_mode ? next_start_copy : start_copy;
  assign derive_a_head = segment_mode ? next_head_flags : a_head_flags;
  assign derive_b_head = segment_mode ? port_a_flags : a_tail_flags;

  lane_window u_window_a (
    .start      (derive_start),
    .head_flags (derive_a_head),
    .tail_flags (port_a_flags),
    .mask       (new_a_mask),
    .capture    (new_a_capture),
    .end_mark   (new_a_end),
    .end_any    (new_a_end_any)
  );

  lane_window u_window_b (
    .start      (derive_start_copy),
    .head_flags (derive_b_head),
    .tail_flags (port_b_flags),
    .mask       (new_b_mask),
    .capture    (new_b_capture),
    .end_mark   (new_b_end),
    .end_any    (new_b_end_any)
  );

  // template bytes under the word, as one-hot offset selects
  logic [511:0] template_bytes;
  logic [63:0]  template_mask;
  logic [63:0]  template_capture;
  logic [63:0]  template_end;
  logic [7:0][7:0] tbyte;
  logic [7:0]   tmask;
  logic [7:0]   tcapture;
  logic [7:0]   tend;

  assign template_bytes   = {b_data, a_data};
  assign template_mask    = {b_mask, a_mask};
  assign template_capture = {b_capture, a_capture};
  assign template_end     = {b_end, a_end};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tbyte[k]    = 8'd0;
      tmask[k]    = 1'b0;
      tcapture[k] = 1'b0;
      tend[k]     = 1'b0;
      for (int x = 0; x < 32; x++) begin
        if (offset_hot[x]) begin
          tbyte[k]    = tbyte[k] | template_bytes[8*(x+k) +: 8];
          tmask[k]    = tmask[k] | template_mask[x+k];
          tcapture[k] = tcapture[k] | template_capture[x+k];
          tend[k]     = tend[k] | template_end[x+k];
        end
      end
    end
  end

  // byte chain: position within the word as a one-hot over 0..8 template bytes consumed
  logic [7:0]      theader;
  logic [7:0]      letter;
  logic [7:0][7:0] equal;
  logic [8:0]      consumed_hot;
  logic [7:0]      captured;
  logic [7:0]      closed;
  logic [7:0]      mismatch;
  logic [7:0]      finished;
  logic [7:0]      unexpected;
  logic            ended;

  // received letters in either case
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      letter[i] = (data[8*i+6 +: 2] == 2'b01) & (data[8*i +: 5] != 5'd0) & (data[8*i +: 5] <= 5'd26);
    end
  end

  // a letter may differ from its template byte in bit 5 when the byte's line is a header name
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        logic [7:0] difference;
        difference  = data[8*i +: 8] ^ tbyte[k];
        equal[i][k] = (k <= i) & (difference[7:6] == 2'b00) & (difference[4:0] == 5'd0) & (~difference[5] | (theader[k] & letter[i]));
      end
    end
  end

  // a template byte after an end mark holds the chain, so no end flag is carried from byte to byte
  always_comb begin
    logic [8:0] hot;
    hot = 9'd1;
    for (int i = 0; i < 8; i++) begin
      logic       present;
      logic       run;
      logic       done;
      logic       live;
      logic [7:0] stay;
      logic [8:0] next;
      present = 4'(i) < count;
      run     = present & active;
      done    = |(hot[8:1] & tend);
      live    = run & ~done;
      for (int k = 0; k < 8; k++) begin
        stay[k] = tcapture[k] & ~equal[i][k];
      end
      captured[i]   = live & |(hot[7:0] & stay);
      closed[i]     = live & |(hot[7:0] & tcapture & ~stay);
      mismatch[i]   = live & |(hot[7:0] & tmask & ~tcapture & ~equal[i]);
      finished[i]   = live & |(hot[7:0] & tend & ~stay);
      unexpected[i] = present & ~live;
      next[0] = hot[0] & (stay[0] | ~run);
      next[1] = (hot[1] & (stay[1] | ~run | tend[0])) | (hot[0] & ~stay[0] & run);
      for (int k = 2; k < 9; k++) begin
        if (k < 8) begin
          next[k] = (hot[k] & (stay[k] | ~run | tend[k-1])) | (hot[k-1] & ~stay[k-1] & run & ~tend[k-2]);
        end else begin
          next[k] = hot[k] | (hot[k-1] & ~stay[k-1] & run & ~tend[k-2]);
        end
      end
      hot = next;
    end
    consumed_hot = hot;
    ended        = |(hot[8:1] & tend);
  end

  // position after the word, one candidate for each count of bytes consumed
  logic [8:0][4:0] offset_after;
  logic [8:0]      crossing_after;
  logic [8:0]      head_after;
  logic [8:0][4:0] low_after;
  logic [8:0]      beyond_after;
  logic [8:0]      high_pos;
  logic [4:0]      offset_next;
  logic [4:0]      low_next;
  logic [12:0]     pos_next;
  logic            head_part;
  logic [31:0]     offset_hot_next;

  always_comb begin
    for (int n = 0; n < 9; n++) begin
      logic [5:0] sum;
      sum               = {1'b0, offset} + 6'(n);
      offset_after[n]   = sum[4:0];
      crossing_after[n] = sum[5];
      head_after[n]     = (start_byte != 5'd0) & ({1'b0, sum[4:0]} + {1'b0, start_byte} < 6'd32);
      low_after[n]      = {1'b0, pos[3:0]} + 5'(n);
      beyond_after[n]   = {1'b0, sum[4:0]} + {2'b00, word_count} > 6'd32;
    end
  end

  // line flags as the fold reads them
  logic head_header;
  logic tail_header;
  logic next_header;

  assign head_header = a_head_flags[50] & ~exact_case;
  assign tail_header = a_tail_flags[50] & ~exact_case;
  assign next_header = b_tail_flags[50] & ~exact_case;

  // header-name flag of each template byte, from the same line split as its mask bit
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (crossing_after[k]) begin
        theader[k] = head_after[k] ? tail_header : next_header;
      end else begin
        theader[k] = head_after[k] ? head_header : tail_header;
      end
    end
  end

  always_comb begin
    offset_next = 5'd0;
    crossing    = 1'b0;
    head_part   = 1'b0;
    low_next    = 5'd0;
    for (int n = 0; n < 9; n++) begin
      if (consumed_hot[n]) begin
        offset_next = offset_next | offset_after[n];
        crossing    = crossing | crossing_after[n];
        head_part   = head_part | head_after[n];
        low_next    = low_next | low_after[n];
      end
    end
    for (int x = 0; x < 32; x++) begin
      offset_hot_next[x] = 1'b0;
      for (int n = 0; n < 9; n++) begin
        offset_hot_next[x] = offset_hot_next[x] | (consumed_hot[n] & offset_hot[(x - n + 32) % 32]);
      end
    end
  end

  assign high_pos = pos[12:4] + 9'd1;
  assign pos_next = {low_next[4] ? high_pos : pos[12:4], low_next[3:0]};

  // the next word runs past the end of A, registered with the word so that the wait needs no adder
  logic beyond_next;

  always_comb begin
    if (load_segment) begin
      beyond_next = {1'b0, next_offset} + {2'b00, word_count} > 6'd32;
    end else if (advance) begin
      beyond_next = |(consumed_hot & beyond_after);
    end else begin
      beyond_next = beyond_after[0];
    end
  end

  // template register loads
  logic a_load;
  logic b_load;

  assign a_load = ~segment_mode & ~a_valid & port_a_full;
  assign b_load = ~segment_mode & ~b_valid & a_valid & port_b_full;

  logic a_enable;
  logic b_enable;
  logic a_clk;
  logic b_clk;
  logic a_from_port;

  assign a_from_port = (segment_mode & word_take) | a_load;
  assign a_enable    = a_from_port | (advance & crossing);
  assign b_enable    = (segment_mode & word_take) | b_load;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_enable),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (b_enable),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  // a crossing moves B into A, and B refills from the pool on a later cycle
  always_ff @(posedge a_clk) begin
    if (a_from_port) begin
      a_data       <= port_a_data;
      a_mask       <= new_a_mask;
      a_capture    <= new_a_capture;
      a_end        <= new_a_end;
      a_end_any    <= new_a_end_any;
      a_tail_flags <= port_a_flags;
    end else begin
      a_data       <= b_data;
      a_mask       <= b_mask;
      a_capture    <= b_capture;
      a_end        <= b_end;
      a_end_any    <= b_end_any;
      a_tail_flags <= b_tail_flags;
    end
  end

  always_ff @(posedge b_clk) begin
    b_data       <= port_b_data;
    b_mask       <= new_b_mask;
    b_capture    <= new_b_capture;
    b_end        <= new_b_end;
    b_end_any    <= new_b_end_any;
    b_tail_flags <= port_b_flags;
  end

  always_ff @(posedge clk) begin
    if (segment_mode & word_take) begin
      a_head_flags <= next_head_flags;
    end else if (advance & crossing & ~a_from_port) begin
      a_head_flags <= a_tail_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (segment_mode & word_take) begin
      a_valid <= port_a_full;
      b_valid <= port_a_full & port_b_full;
    end else if (advance & crossing) begin
      a_valid <= b_valid;
      b_valid <= 1'b0;
    end else begin
      a_valid <= a_valid | a_load;
      b_valid <= b_valid | b_load;
    end
  end

  // word and stream registers
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (word_take) begin
      busy <= 1'b1;
    end else if (advance) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      data      <= word_data;
      count     <= word_count;
      first     <= word_first;
      last      <= word_last;
      slot      <= word_slot;
      continued <= word_first & slot_continue[word_slot];
      beyond    <= beyond_next;
    end
    if (word_take & load_segment) begin
      state      <= slot_state[word_slot];
      pos        <= slot_pos[word_slot];
      offset     <= next_offset;
      offset_hot <= 32'd1 << next_offset;
      window     <= next_window;
      start_byte <= next_start_byte;
      start_copy <= next_start_copy;
    end else if (advance) begin
      state      <= ended ? STATE_PENDING : state;
      pos        <= pos_next;
      offset     <= offset_next;
      offset_hot <= offset_hot_next;
      window     <= window + 4'(crossing);
    end
  end

  // the field stage reads these for the segment's first word, which is still the newest
  // segment loaded here because a segment has at least four words
  always_ff @(posedge clk) begin
    if (word_take & load_segment) begin
      segment_conn             <= slot_conn[word_slot];
      segment_step             <= slot_step[word_slot];
      segment_length           <= slot_length[word_slot];
      segment_error            <= slot_error[word_slot];
      segment_field_length     <= slot_field_length[word_slot];
      segment_field_number     <= slot_field_number[word_slot];
      segment_field_uncaptured <= slot_field_uncaptured[word_slot];
      segment_held             <= slot_held[word_slot];
    end
  end

  assign free_valid = move & crossing;
  assign free_slot  = slot;
  assign free_seq   = window;

  // results to the field stage, which loads a fresh segment's state as its first word arrives
  assign out_next_first   = move & first;
  assign out_next_restart = move & first & ~continued;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= 1'b1;
    end else if (~hold) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data        <= data;
      out_count       <= count;
      out_first       <= first;
      out_last        <= last;
      out_slot        <= slot;
      out_captured    <= captured;
      out_closed      <= closed;
      out_mismatch    <= mismatch;
      out_finished    <= finished;
      out_unexpected  <= unexpected;
      out_state       <= ended ? STATE_PENDING : state;
      out_pos         <= pos_next;
      out_offset      <= {window + 4'(crossing), offset_next};
      if (head_part) begin
        out_flags       <= crossing ? a_tail_flags : a_head_flags;
        out_flags_valid <= 1'b1;
      end else begin
        out_flags       <= crossing ? b_tail_flags : a_tail_flags;
        out_flags_valid <= crossing ? b_valid : a_valid;
      end
    end
  end

endmodule
