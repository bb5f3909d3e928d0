module engine_steps (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   vrd_valid,
  output logic [3:0]   vrd_ready,
  input  logic [43:0]  vrd_conn,
  input  logic [35:0]  vrd_step,
  input  logic [11:0]  vrd_result,

  output logic [3:0]   step_valid,
  output logic [43:0]  step_conn,
  output logic [35:0]  step_step,
  output logic [31:0]  step_line,
  output logic [3:0]   step_done,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,

  input  logic         record_pending,
  input  logic [8:0]   record_number,
  input  logic [63:0]  record_data,
  output logic         record_written,

  input  logic         start_pending,
  input  logic [10:0]  start_conn,
  input  logic [8:0]   start_step,
  input  logic [7:0]   start_line,
  input  logic [27:0]  start_payload,
  output logic         start_taken,
  output logic         start_sent,

  output logic         pass_taken,
  output logic         fail_taken,
  output logic         tx_sent
);

  logic [3:0]        arrival_valid_q;
  logic [3:0][10:0]  arrival_conn_q;
  logic [3:0][8:0]   arrival_step_q;
  logic [3:0][2:0]   arrival_result_q;
  logic [3:0][20:0]  verdict_head;
  logic [3:0][2:0]   verdict_count;
  logic [3:0]        verdict_waiting;
  logic [3:0]        verdict_pop;
  logic [3:0][3:0]   verdict_claimed;
  logic              grant_valid;
  logic [6:0]        tx_sequence_q;
  logic [1:0]        grant_index;
  logic [10:0]       head_conn;
  logic [8:0]        head_step;
  logic              head_pass;
  logic              record_waited_q;
  logic              blocked;
  logic              credit;
  logic              start_take;
  logic              verdict_take;
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [1:0][63:0]  bank_rdata;

  logic              record_valid_q;
  logic              record_start_q;
  logic [10:0]       record_conn_q;
  logic              record_pass_q;
  logic              record_bank_q;
  logic [63:0]       record;
  logic              entry_done;
  logic [57:0]       entry;

  logic [57:0]       queued_entry;
  logic [1:0]        queued_count;
  logic              queued_waiting;
  logic              leave;
  logic              advance;
  logic [57:0]       next_entry;
  logic              next_valid;
  logic              out_valid_q;
  logic              out_start_q;
  logic              out_done_q;
  logic [10:0]       out_conn_q;
  logic [8:0]        out_step_q;
  logic [7:0]        out_line_q;
  logic [27:0]       out_payload_q;
  logic [10:0]       message_conn_q;
  logic [8:0]        message_step_q;
  logic [7:0]        message_line_q;
  logic              message_done_q;
  logic              message_start_q;

  // verdict port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid_q <= '0;
    end else begin
      arrival_valid_q <= vrd_valid & vrd_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrival_conn_q <= vrd_conn;
    arrival_step_q <= vrd_step;
    arrival_result_q <= vrd_result;
  end

  // verdict queues, one per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    engine_queue #(
      .WIDTH (21),
      .DEPTH (4)
    ) u_verdicts (
      .clk       (clk),
      .reset     (reset),
      .push      (arrival_valid_q[lane]),
      .push_data ({arrival_conn_q[lane], arrival_step_q[lane], arrival_result_q[lane] == 3'd0}),
      .pop       (verdict_pop[lane]),
      .head      (verdict_head[lane]),
      .count     (verdict_count[lane])
    );

    assign verdict_waiting[lane] = verdict_count[lane] != 3'd0;
    assign verdict_pop[lane] = verdict_take && grant_index == 2'(lane);

    // the ready register promises room one cycle ahead, so it counts the
    // verdict that may transfer while it is high.
    assign verdict_claimed[lane] = 4'(verdict_count[lane]) + 4'(arrival_valid_q[lane]) + 4'(vrd_ready[lane]) - 4'(verdict_pop[lane]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vrd_ready <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        vrd_ready[lane] <= verdict_claimed[lane] <= 4'd3;
      end
    end
  end

  // take a start command or a verdict
  // credit counts the output register, the output queue and the record stage,
  // which together hold three entries.
  assign credit = 3'(out_valid_q) + 3'(queued_count) + 3'(record_valid_q) <= 3'd2;
  assign blocked = record_pending && record_waited_q;
  assign start_take = start_pending && credit && !blocked;
  assign verdict_take = grant_valid && credit && !blocked && !start_pending;

  engine_arbiter u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (verdict_waiting),
    .take        (verdict_take),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign head_conn = verdict_head[grant_index][20:10];
  assign head_step = verdict_head[grant_index][9:1];
  assign head_pass = verdict_head[grant_index][0];

  // step memories
  // a staged record waits for a cycle in which its memory is not read, and
  // blocks step advance for one cycle if it has waited once.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_read[bank] = verdict_take && head_step[8] == 1'(bank);
    assign bank_write[bank] = record_pending && record_number[8] == 1'(bank) && !bank_read[bank];

    sram_256x64 u_records (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_read[bank] || bank_write[bank]),
      .write   (bank_write[bank]),
      .addr    (bank_write[bank] ? record_number[7:0] : head_step[7:0]),
      .wdata   (record_data),
      .rdata   (bank_rdata[bank])
    );
  end

  assign record_written = bank_write != 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_waited_q <= 1'b0;
    end else begin
      record_waited_q <= record_pending && !record_written;
    end
  end

  // record stage
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= verdict_take || start_take;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_take || start_take) begin
      record_start_q <= start_take;
      record_conn_q <= head_conn;
      record_pass_q <= head_pass;
      record_bank_q <= head_step[8];
    end
  end

  assign record = bank_rdata[record_bank_q];
  assign entry_done = record_pass_q ? record[34] : record[35];

  always_comb begin
    if (record_start_q) begin
      entry = {1'b1, 1'b0, start_conn, start_step, start_line, start_payload};
    end else if (record_pass_q) begin
      entry = {1'b0, entry_done, record_conn_q, record[8:0], record[16:9], record[63:36]};
    end else begin
      entry = {1'b0, entry_done, record_conn_q, record[25:17], record[33:26], record[63:36]};
    end
  end

  // output queue and transmit register
  // tx_ready is used unregistered as the load enable of the output register,
  // which a valid and ready handshake with a registered valid needs.
  assign leave = out_valid_q && (out_done_q || tx_ready);
  assign advance = !out_valid_q || leave;
  assign next_valid = queued_waiting || record_valid_q;
  assign next_entry = queued_waiting ? queued_entry : entry;

  engine_queue #(
    .WIDTH (58),
    .DEPTH (2)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .push      (record_valid_q && !(advance && !queued_waiting)),
    .push_data (entry),
    .pop       (advance && queued_waiting),
    .head      (queued_entry),
    .count     (queued_count)
  );

  assign queued_waiting = queued_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      tx_valid <= 1'b0;
    end else if (advance) begin
      out_valid_q <= next_valid;
      tx_valid <= next_valid && !next_entry[56];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && next_valid) begin
      {out_start_q, out_done_q, out_conn_q, out_step_q, out_line_q, out_payload_q} <= next_entry;
    end
  end

  // request sequence number
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_sequence_q <= '0;
    end else if (tx_valid && tx_ready) begin
      tx_sequence_q <= tx_sequence_q + 7'd1;
    end
  end

  assign tx_data = {out_conn_q, out_step_q, out_line_q, out_start_q, tx_sequence_q, out_payload_q};

  // step messages, one cycle after the entry leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        step_valid[lane] <= leave && out_conn_q[1:0] == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    message_conn_q <= out_conn_q;
    message_step_q <= out_step_q;
    message_line_q <= out_line_q;
    message_done_q <= out_done_q;
    message_start_q <= out_start_q;
  end

  assign step_conn = {4{message_conn_q}};
  assign step_step = {4{message_step_q}};
  assign step_line = {4{message_line_q}};
  assign step_done = {4{message_done_q}};

  // events
  assign start_taken = start_take;
  assign start_sent = step_valid != 4'd0 && message_start_q;
  assign tx_sent = step_valid != 4'd0 && !message_done_q;
  assign pass_taken = verdict_take && head_pass;
  assign fail_taken = verdict_take && !head_pass;

  record_in_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0) !blocked || record_written);
  message_follows_transfer : assert property (@(posedge clk) disable iff (reset !== 1'b0) !$past(tx_valid && tx_ready) || (step_valid != 4'd0 && !message_done_q));

endmodule
