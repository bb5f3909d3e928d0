module lane_context (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              clear_done,

  input  logic              lookup_valid,
  input  logic [10:0]       lookup_conn,
  input  logic              lookup_start,
  output logic              lookup_done,
  output logic [2:0]        lookup_slot,

  input  logic              step_valid,
  input  logic [10:0]       step_conn,
  input  logic [8:0]        step_step,
  input  logic [7:0]        step_line,
  input  logic              step_done,

  input  logic              issue_first,
  input  logic [2:0]        issue_slot,
  output logic [7:0]        slot_issue_ok,

  input  logic              wb_valid,
  input  logic [2:0]        wb_slot,
  input  logic [1:0]        wb_state,
  input  logic [12:0]       wb_pos,
  input  logic [50:0]       wb_flags,
  input  logic              wb_flags_valid,
  input  logic [15:0]       wb_length,
  input  logic [1:0]        wb_error,
  input  logic [4:0]        wb_field_length,
  input  logic [2:0]        wb_field_number,
  input  logic              wb_field_uncaptured,
  input  logic [23:0]       wb_held,

  output logic [7:0][10:0]  slot_conn,
  output logic [7:0][1:0]   slot_state,
  output logic [7:0][8:0]   slot_step,
  output logic [7:0][12:0]  slot_pos,
  output logic [7:0][50:0]  slot_flags,
  output logic [7:0][15:0]  slot_length,
  output logic [7:0][1:0]   slot_error,
  output logic [7:0][4:0]   slot_field_length,
  output logic [7:0][2:0]   slot_field_number,
  output logic [7:0]        slot_field_uncaptured,
  output logic [7:0][23:0]  slot_held,
  output logic [7:0]        slot_active,
  output logic [7:0]        slot_idle,
  output logic [7:0]        slot_continue,
  output logic [7:0]        restart
);

  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_DONE   = 2'd3;

  function automatic logic [127:0] step_word(input logic [8:0] step, input logic [7:0] line, input logic done);
    step_word = '0;
    step_word[1:0]   = done ? STATE_DONE : STATE_ACTIVE;
    step_word[10:2]  = step;
    step_word[23:16] = line;
  endfunction

  // local reset copy
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // step port registers
  logic       step_q_valid;
  logic [10:0] step_q_conn;
  logic [8:0] step_q_step;
  logic [7:0] step_q_line;
  logic       step_q_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_q_valid <= 1'b0;
    end else begin
      step_q_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_q_conn <= step_conn;
    step_q_step <= step_step;
    step_q_line <= step_line;
    step_q_done <= step_done;
  end

  // slot table
  logic [7:0]         slot_valid;
  logic [7:0]         ctx_valid;
  logic [7:0]         reading;
  logic [7:0]         dirty;
  logic [7:0]         held_valid;
  logic [7:0][8:0]    held_step;
  logic [7:0][7:0]    held_line;
  logic [7:0]         held_done;
  logic [7:0][4:0]    queued;
  logic [7:0][1:0]    in_pipe;
  logic [7:0][2:0]    rank;
  logic [7:0][127:0]  ctx;

  for (genvar s = 0; s < 8; s++) begin : g_view
    assign slot_state[s]            = ctx[s][1:0];
    assign slot_step[s]             = ctx[s][10:2];
    assign slot_pos[s]              = ctx[s][23:11];
    assign slot_flags[s]            = ctx[s][74:24];
    assign slot_length[s]           = ctx[s][91:76];
    assign slot_error[s]            = ctx[s][93:92];
    assign slot_field_length[s]     = ctx[s][98:94];
    assign slot_field_number[s]     = ctx[s][101:99];
    assign slot_field_uncaptured[s] = ctx[s][102];
    assign slot_held[s]             = ctx[s][126:103];
    assign slot_active[s]           = ctx_valid[s] & (ctx[s][1:0] == STATE_ACTIVE);
    assign slot_idle[s]             = (queued[s] == 5'd0) & (in_pipe[s] == 2'd0);
    assign slot_continue[s]         = in_pipe[s] > 2'd1;
    assign slot_issue_ok[s]         = ctx_valid[s] & ~held_valid[s];
  end

  logic [127:0] wb_word;

  always_comb begin
    wb_word          = '0;
    wb_word[1:0]     = wb_state;
    wb_word[10:2]    = slot_step[wb_slot];
    wb_word[23:11]   = wb_pos;
    wb_word[74:24]   = wb_flags;
    wb_word[75]      = wb_flags_valid;
    wb_word[91:76]   = wb_length;
    wb_word[93:92]   = wb_error;
    wb_word[98:94]   = wb_field_length;
    wb_word[101:99]  = wb_field_number;
    wb_word[102]     = wb_field_uncaptured;
    wb_word[126:103] = wb_held;
  end

  // direct step writes for connections without a slot
  logic [3:0]       direct_valid;
  logic [3:0][10:0] direct_conn;
  logic [3:0][8:0]  direct_step;
  logic [3:0][7:0]  direct_line;
  logic [3:0]       direct_done;
  logic [1:0]       direct_head;
  logic [1:0]       direct_tail;
  logic [2:0]       direct_count;
  logic             direct_push;
  logic             direct_pop;
  logic             direct_urgent;
  logic             direct_head_bank;

  assign direct_urgent    = direct_count >= 3'd3;
  assign direct_head_bank = direct_conn[direct_head][2];

  // lookup
  logic [7:0] hit_vector;
  logic       hit;
  logic [2:0] hit_slot;
  logic [7:0] evictable;
  logic       victim_found;
  logic [2:0] victim;
  logic       direct_match;
  logic       clearing;
  logic       read_blocked;
  logic       allocate;
  logic [2:0] current_slot;

  always_comb begin
    hit_slot     = 3'd0;
    victim_found = 1'b0;
    victim       = 3'd0;
    for (int s = 0; s < 8; s++) begin
      hit_vector[s] = slot_valid[s] & (slot_conn[s] == lookup_conn);
      evictable[s]  = ~slot_valid[s]
                    | ((queued[s] == 5'd0) & (in_pipe[s] == 2'd0) & ~dirty[s] & ~reading[s] & ~held_valid[s]);
      if (hit_vector[s]) begin
        hit_slot = 3'(s);
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int s = 0; s < 8; s++) begin
        if (evictable[s] & slot_valid[s] & (rank[s] == 3'(r))) begin
          victim_found = 1'b1;
          victim       = 3'(s);
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (~slot_valid[s]) begin
        victim_found = 1'b1;
        victim       = 3'(s);
      end
    end
    direct_match = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (direct_valid[q] & (direct_conn[q] == lookup_conn)) begin
        direct_match = 1'b1;
      end
    end
  end

  assign hit          = |hit_vector;

  // the slot that a first beat looks up, as a one-hot. a connection has at most one slot
  logic [7:0] touch_hot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      touch_hot[s] = lookup_valid & lookup_start & (hit_vector[s] | (allocate & (victim == 3'(s))));
    end
  end
  assign read_blocked = clearing | (direct_urgent & (direct_head_bank == lookup_conn[2]));
  assign allocate     = lookup_valid & lookup_start & ~hit & victim_found & ~direct_match & ~read_blocked;
  assign lookup_done  = lookup_valid & (~lookup_start | hit | allocate);
  assign lookup_slot  = ~lookup_start ? current_slot : (hit ? hit_slot : victim);

  always_ff @(posedge clk) begin
    if (lookup_done) begin
      current_slot <= lookup_slot;
    end
  end

  // next steps against the slots, including one allocated in this cycle
  logic [7:0] step_match;
  logic       step_new;
  logic       step_direct;
  logic [7:0] step_to;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      step_match[s] = step_q_valid & slot_valid[s] & (slot_conn[s] == step_q_conn)
                    & ~(allocate & (victim == 3'(s)));
    end
  end

  assign step_new    = step_q_valid & allocate & (lookup_conn == step_q_conn);
  assign step_direct = step_q_valid & ~|step_match & ~step_new;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      step_to[s] = step_match[s] | (step_new & (victim == 3'(s)));
    end
  end

  // memory banks
  logic [1:0]        op_enable;
  logic [1:0]        op_write;
  logic [1:0][7:0]   op_addr;
  logic [1:0][127:0] op_wdata;
  logic [1:0][127:0] bank_rdata;
  logic [1:0]        read_stage1;
  logic [1:0]        read_stage2;
  logic [1:0][2:0]   read_slot1;
  logic [1:0][2:0]   read_slot2;
  logic [7:0]        read_return;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (op_enable[b]),
      .write   (op_write[b]),
      .addr    (op_addr[b]),
      .wdata   (op_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      read_return[s] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (read_stage2[b] & (read_slot2[b] == 3'(s))) begin
          read_return[s] = 1'b1;
        end
      end
    end
  end

  // write port choice: clear, then read, then direct write, then one dirty slot
  logic [1:0] bank_read;
  logic [1:0] bank_direct;
  logic       dirty_found;
  logic [2:0] dirty_slot;
  logic [7:0] write_issued;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]   = allocate & (lookup_conn[2] == b[0]);
      bank_direct[b] = ~clearing & ~bank_read[b] & (direct_count != 3'd0) & (direct_head_bank == b[0]);
    end
    dirty_found = 1'b0;
    dirty_slot  = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (dirty[s] & ~clearing & ~bank_read[slot_conn[s][2]] & ~bank_direct[slot_conn[s][2]]) begin
        dirty_found = 1'b1;
        dirty_slot  = 3'(s);
      end
    end
    for (int s = 0; s < 8; s++) begin
      write_issued[s] = dirty_found & (dirty_slot == 3'(s));
    end
  end

  assign direct_pop = |bank_direct;

  // context clear after reset
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing   <= 1'b1;
      clear_addr <= 8'd0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_enable   <= 2'b00;
      read_stage1 <= 2'b00;
      read_stage2 <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        op_enable[b]   <= clearing | bank_read[b] | bank_direct[b]
                        | (dirty_found & (slot_conn[dirty_slot][2] == b[0]));
        read_stage1[b] <= bank_read[b];
      end
      read_stage2 <= read_stage1;
    end
  end

  // write data is chosen without the look-up. a dirty slot that is written is the first
  // dirty slot of its bank, and a read ignores the data
  logic [1:0][2:0] bank_dirty_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_dirty_slot[b] = 3'd0;
      for (int s = 7; s >= 0; s--) begin
        if (dirty[s] & (slot_conn[s][2] == b[0])) begin
          bank_dirty_slot[b] = 3'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slot1 <= '{victim, victim};
    read_slot2 <= read_slot1;
    for (int b = 0; b < 2; b++) begin
      op_write[b] <= ~bank_read[b];
      if (clearing) begin
        op_addr[b]  <= clear_addr;
        op_wdata[b] <= '0;
      end else begin
        if (bank_read[b]) begin
          op_addr[b] <= lookup_conn[10:3];
        end else if (bank_direct[b]) begin
          op_addr[b] <= direct_conn[direct_head][10:3];
        end else begin
          op_addr[b] <= slot_conn[dirty_slot][10:3];
        end
        if ((direct_count != 3'd0) & (direct_head_bank == b[0])) begin
          op_wdata[b] <= step_word(direct_step[direct_head], direct_line[direct_head], direct_done[direct_head]);
        end else begin
          op_wdata[b] <= ctx[bank_dirty_slot[b]];
        end
      end
    end
  end

  // direct queue
  assign direct_push = step_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_valid <= 4'b0000;
      direct_head  <= 2'd0;
      direct_tail  <= 2'd0;
      direct_count <= 3'd0;
    end else begin
      if (direct_push) begin
        direct_valid[direct_tail] <= 1'b1;
        direct_tail <= direct_tail + 2'd1;
      end
      if (direct_pop) begin
        direct_valid[direct_head] <= 1'b0;
        direct_head <= direct_head + 2'd1;
      end
      direct_count <= direct_count + 3'(direct_push) - 3'(direct_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (direct_push) begin
      direct_conn[direct_tail] <= step_q_conn;
      direct_step[direct_tail] <= step_q_step;
      direct_line[direct_tail] <= step_q_line;
      direct_done[direct_tail] <= step_q_done;
    end
  end

  // slot updates
  logic [7:0] apply_now;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         allocate_here;
    logic         count_here;
    logic         return_bank;
    logic         issue_here;
    logic         wb_here;
    logic         reading_after;
    logic [1:0]   pipe_after;
    logic         held_now;
    logic [8:0]   held_now_step;
    logic [7:0]   held_now_line;
    logic         held_now_done;
    logic [127:0] base;
    logic [127:0] ctx_next;
    logic         ctx_load;
    logic         ctx_clk;
    logic [127:0] ctx_q;

    assign allocate_here = allocate & (victim == 3'(s));
    assign count_here    = touch_hot[s];
    assign return_bank   = ~(read_stage2[0] & (read_slot2[0] == 3'(s)));
    assign issue_here    = issue_first & (issue_slot == 3'(s));
    assign wb_here       = wb_valid & (wb_slot == 3'(s));
    assign reading_after = allocate_here | (reading[s] & ~read_return[s]);
    assign pipe_after    = in_pipe[s] + 2'(issue_here) - 2'(wb_here);

    // a step is held while a read or a segment of this slot is under way
    assign held_now      = step_to[s] | (held_valid[s] & ~allocate_here);
    assign held_now_step = step_to[s] ? step_q_step : held_step[s];
    assign held_now_line = step_to[s] ? step_q_line : held_line[s];
    assign held_now_done = step_to[s] ? step_q_done : held_done[s];
    assign apply_now[s]  = held_now & ~reading_after & (pipe_after == 2'd0);

    always_comb begin
      if (read_return[s]) begin
        base = bank_rdata[return_bank];
      end else if (wb_here) begin
        base = wb_word;
      end else begin
        base = ctx_q;
      end
      ctx_next = apply_now[s] ? step_word(held_now_step, held_now_line, held_now_done) : base;
    end

    assign ctx_load = read_return[s] | wb_here | apply_now[s];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_load),
      .test_enable (scan_en),
      .gated_clk   (ctx_clk)
    );

    always_ff @(posedge ctx_clk) begin
      ctx_q <= ctx_next;
    end

    assign ctx[s] = ctx_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[s] <= 1'b0;
        ctx_valid[s]  <= 1'b0;
        reading[s]    <= 1'b0;
        dirty[s]      <= 1'b0;
        held_valid[s] <= 1'b0;
        queued[s]     <= 5'd0;
        in_pipe[s]    <= 2'd0;
      end else begin
        if (allocate_here) begin
          slot_valid[s] <= 1'b1;
          ctx_valid[s]  <= 1'b0;
        end else if (read_return[s]) begin
          ctx_valid[s] <= 1'b1;
        end
        reading[s]    <= reading_after;
        dirty[s]      <= (dirty[s] & ~write_issued[s]) | wb_here | apply_now[s];
        held_valid[s] <= held_now & ~apply_now[s];
        queued[s]     <= queued[s] + 5'(count_here) - 5'(wb_here);
        in_pipe[s]    <= pipe_after;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        slot_conn[s] <= lookup_conn;
      end
      held_step[s] <= held_now_step;
      held_line[s] <= held_now_line;
      held_done[s] <= held_now_done;
    end

    assign restart[s] = allocate_here | apply_now[s];
  end

  // least recently used order, rank 7 is the oldest. every pair is ordered ahead of the look-up,
  // so the compare of the look-up reaches only the last gates
  logic [7:0][7:0] younger;
  logic [7:0]      age;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      age[s] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        younger[s][t] = rank[s] < rank[t];
        age[s]        = age[s] | (touch_hot[t] & younger[s][t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 8; s++) begin
        rank[s] <= 3'(s);
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (touch_hot[s]) begin
          rank[s] <= 3'd0;
        end else if (age[s]) begin
          rank[s] <= rank[s] + 3'd1;
        end
      end
    end
  end

  // checks
  step_matches_one_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(step_q_valid) || ((step_to & (step_to - 8'd1)) == 8'd0));
  direct_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(direct_push) || ((direct_count != 3'd4) | direct_pop));
  read_only_without_copy : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(allocate) || (~direct_match & ~hit));
  reuse_only_clean_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(allocate & slot_valid[victim]) || (~held_valid[victim] & ~dirty[victim]));
  write_back_from_pipeline : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(wb_valid) || (in_pipe[wb_slot] != 2'd0));
  continue_in_own_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(lookup_valid & ~lookup_start) || (slot_valid[current_slot] & (slot_conn[current_slot] == lookup_conn)));

endmodule
