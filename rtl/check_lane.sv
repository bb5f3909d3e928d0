module check_lane #(
  parameter int CAPTURE_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   lane_id,
  output logic         clear_done,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  // sideband bits 31:19 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  in_side,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         tpl_req_valid,
  output logic [12:0]  tpl_req_pos,
  input  logic         tpl_valid,
  input  logic [1:0]   tpl_lane,
  input  logic [255:0] tpl_data,
  // flags bits 63:51 are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tpl_flags,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [10:0]  vrd_conn,
  output logic [8:0]   vrd_step,
  output logic [2:0]   vrd_result,

  input  logic         step_valid,
  input  logic [10:0]  step_conn,
  input  logic [8:0]   step_step,
  input  logic [7:0]   step_line,
  input  logic         step_done,

  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [63:0]  ev_data,

  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [9:0]   cfg_req_addr,
  // only COMPARE_CONTROL stores write data, in bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_rsp_valid,
  output logic         cfg_rsp_error,
  output logic [31:0]  cfg_rsp_rdata,

  input  logic         scan_en,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int DEPTH = 10;

  assign scan_out = 2'b00;

  // reset stages; each unit adds its own second stage
  logic reset_stage;
  logic ingress_reset;

  always_ff @(posedge clk) begin
    reset_stage   <= rst;
    ingress_reset <= reset_stage;
  end

  // COMPARE_CONTROL.EXACT_CASE, from the register unit
  logic exact_case;

  // lane number, tied at the top
  logic [1:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_id;
  end

  // ingress
  logic                  lookup_valid;
  logic [10:0]           lookup_conn;
  logic [5:0]            lookup_count;
  logic                  lookup_start;
  logic                  lookup_done;
  logic [2:0]            lookup_slot;
  logic [DEPTH-1:0]      queue_start;
  logic [DEPTH-1:0][2:0] queue_slot;
  logic [7:0]            slot_issue_ok;
  logic                  word_take;
  logic                  word_valid;
  logic [63:0]           word_data;
  logic [3:0]            word_count;
  logic                  word_first;
  logic                  word_last;
  logic [2:0]            word_slot;
  logic                  issue_first;
  logic [2:0]            issue_slot;
  logic                  beat_taken;
  logic                  segment_taken;

  lane_ingress #(
    .DEPTH (DEPTH)
  ) u_ingress (
    .clk              (clk),
    .rst              (ingress_reset),
    .scan_en          (scan_en),
    .clear_done       (clear_done),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_side          (in_side[18:0]),
    .lookup_valid     (lookup_valid),
    .lookup_conn      (lookup_conn),
    .lookup_count     (lookup_count),
    .lookup_start     (lookup_start),
    .lookup_done      (lookup_done),
    .lookup_slot      (lookup_slot),
    .queue_start      (queue_start),
    .queue_slot       (queue_slot),
    .slot_issue_ok    (slot_issue_ok),
    .word_take        (word_take),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_count       (word_count),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_slot        (word_slot),
    .word_issue_first (issue_first),
    .word_issue_slot  (issue_slot),
    .beat_taken       (beat_taken),
    .segment_taken    (segment_taken)
  );

  // connection contexts
  logic [7:0][10:0] slot_conn;
  logic [7:0][1:0]  slot_state;
  logic [7:0][8:0]  slot_step;
  logic [7:0][12:0] slot_pos;
  logic [7:0][50:0] slot_flags;
  logic [7:0][15:0] slot_length;
  logic [7:0][1:0]  slot_error;
  logic [7:0][4:0]  slot_field_length;
  logic [7:0][2:0]  slot_field_number;
  logic [7:0]       slot_field_uncaptured;
  logic [7:0][23:0] slot_held;
  logic [7:0]       slot_active;
  logic [7:0]       slot_idle;
  logic [7:0]       slot_continue;
  logic [7:0]       restart;
  logic [7:0][8:0]  slot_offset;

  logic             wb_valid;
  logic [2:0]       wb_slot;
  logic [1:0]       wb_state;
  logic [12:0]      wb_pos;
  logic [50:0]      wb_flags;
  logic             wb_flags_valid;
  logic [15:0]      wb_length;
  logic [1:0]       wb_error;
  logic [4:0]       wb_field_length;
  logic [2:0]       wb_field_number;
  logic             wb_field_uncaptured;
  logic [23:0]      wb_held;
  logic [8:0]       wb_offset;
  logic [6:0]       wb_bytes;

  lane_context u_context (
    .clk                   (clk),
    .rst                   (reset_stage),
    .scan_en               (scan_en),
    .clear_done            (clear_done),
    .lookup_valid          (lookup_valid),
    .lookup_conn           (lookup_conn),
    .lookup_start          (lookup_start),
    .lookup_done           (lookup_done),
    .lookup_slot           (lookup_slot),
    .step_valid            (step_valid),
    .step_conn             (step_conn),
    .step_step             (step_step),
    .step_line             (step_line),
    .step_done             (step_done),
    .issue_first           (issue_first),
    .issue_slot            (issue_slot),
    .slot_issue_ok         (slot_issue_ok),
    .wb_valid              (wb_valid),
    .wb_slot               (wb_slot),
    .wb_state              (wb_state),
    .wb_pos                (wb_pos),
    .wb_flags              (wb_flags),
    .wb_flags_valid        (wb_flags_valid),
    .wb_length             (wb_length),
    .wb_error              (wb_error),
    .wb_field_length       (wb_field_length),
    .wb_field_number       (wb_field_number),
    .wb_field_uncaptured   (wb_field_uncaptured),
    .wb_held               (wb_held),
    .slot_conn             (slot_conn),
    .slot_state            (slot_state),
    .slot_step             (slot_step),
    .slot_pos              (slot_pos),
    .slot_flags            (slot_flags),
    .slot_length           (slot_length),
    .slot_error            (slot_error),
    .slot_field_length     (slot_field_length),
    .slot_field_number     (slot_field_number),
    .slot_field_uncaptured (slot_field_uncaptured),
    .slot_held             (slot_held),
    .slot_active           (slot_active),
    .slot_idle             (slot_idle),
    .slot_continue         (slot_continue),
    .restart               (restart)
  );

  // template windows
  logic         compare_valid;
  logic [2:0]   compare_slot;
  logic [2:0]   port_a_slot;
  logic [3:0]   port_a_seq;
  logic         port_a_full;
  logic [255:0] port_a_data;
  logic [50:0]  port_a_flags;
  logic [2:0]   port_b_slot;
  logic [3:0]   port_b_seq;
  logic         port_b_full;
  logic [255:0] port_b_data;
  logic [50:0]  port_b_flags;
  logic         free_valid;
  logic [2:0]   free_slot;
  logic [3:0]   free_seq;
  logic         latency_valid;
  logic [5:0]   latency;

  lane_fetch #(
    .DEPTH (DEPTH)
  ) u_fetch (
    .clk           (clk),
    .rst           (reset_stage),
    .scan_en       (scan_en),
    .lane_number   (lane_number),
    .slot_active   (slot_active),
    .slot_idle     (slot_idle),
    .slot_pos      (slot_pos),
    .restart       (restart),
    .queue_start   (queue_start),
    .queue_slot    (queue_slot),
    .compare_valid (compare_valid),
    .compare_slot  (compare_slot),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .lookup_done   (lookup_done),
    .lookup_slot   (lookup_slot),
    .lookup_count  (lookup_count),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_offset     (wb_offset),
    .wb_bytes      (wb_bytes),
    .slot_offset   (slot_offset),
    .tpl_req_valid (tpl_req_valid),
    .tpl_req_pos   (tpl_req_pos),
    .tpl_valid     (tpl_valid),
    .tpl_lane      (tpl_lane),
    .tpl_data      (tpl_data),
    .tpl_flags     (tpl_flags[50:0]),
    .port_a_slot   (port_a_slot),
    .port_a_seq    (port_a_seq),
    .port_a_full   (port_a_full),
    .port_a_data   (port_a_data),
    .port_a_flags  (port_a_flags),
    .port_b_slot   (port_b_slot),
    .port_b_seq    (port_b_seq),
    .port_b_full   (port_b_full),
    .port_b_data   (port_b_data),
    .port_b_flags  (port_b_flags),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .free_seq      (free_seq),
    .latency_valid (latency_valid),
    .latency       (latency)
  );

  // byte compare
  logic        hold;
  logic        hold_copy;
  logic        waiting;
  logic        field_next_first;
  logic        field_next_restart;
  logic        field_valid;
  logic [63:0] field_data;
  logic [3:0]  field_count;
  logic        field_first;
  logic        field_last;
  logic [2:0]  field_slot;
  logic [7:0]  field_captured;
  logic [7:0]  field_closed;
  logic [7:0]  field_mismatch;
  logic [7:0]  field_finished;
  logic [7:0]  field_unexpected;
  logic [1:0]  field_state;
  logic [12:0] field_pos;
  logic [8:0]  field_offset;
  logic [50:0] field_flags;
  logic        field_flags_valid;
  logic [10:0] segment_conn;
  logic [8:0]  segment_step;
  logic [15:0] segment_length;
  logic [1:0]  segment_error;
  logic [4:0]  segment_field_length;
  logic [2:0]  segment_field_number;
  logic        segment_field_uncaptured;
  logic [23:0] segment_held;

  lane_compare u_compare (
    .clk                      (clk),
    .rst                      (reset_stage),
    .scan_en                  (scan_en),
    .exact_case               (exact_case),
    .word_valid               (word_valid),
    .word_data                (word_data),
    .word_count               (word_count),
    .word_first               (word_first),
    .word_last                (word_last),
    .word_slot                (word_slot),
    .word_take                (word_take),
    .issue_first              (issue_first),
    .issue_slot               (issue_slot),
    .slot_state               (slot_state),
    .slot_pos                 (slot_pos),
    .slot_flags               (slot_flags),
    .slot_offset              (slot_offset),
    .slot_continue            (slot_continue),
    .slot_conn                (slot_conn),
    .slot_step                (slot_step),
    .slot_length              (slot_length),
    .slot_error               (slot_error),
    .slot_field_length        (slot_field_length),
    .slot_field_number        (slot_field_number),
    .slot_field_uncaptured    (slot_field_uncaptured),
    .slot_held                (slot_held),
    .port_a_slot              (port_a_slot),
    .port_a_seq               (port_a_seq),
    .port_a_full              (port_a_full),
    .port_a_data              (port_a_data),
    .port_a_flags             (port_a_flags),
    .port_b_slot              (port_b_slot),
    .port_b_seq               (port_b_seq),
    .port_b_full              (port_b_full),
    .port_b_data              (port_b_data),
    .port_b_flags             (port_b_flags),
    .free_valid               (free_valid),
    .free_slot                (free_slot),
    .free_seq                 (free_seq),
    .hold                     (hold),
    .hold_copy                (hold_copy),
    .out_next_first           (field_next_first),
    .out_next_restart         (field_next_restart),
    .out_valid                (field_valid),
    .out_data                 (field_data),
    .out_count                (field_count),
    .out_first                (field_first),
    .out_last                 (field_last),
    .out_slot                 (field_slot),
    .out_captured             (field_captured),
    .out_closed               (field_closed),
    .out_mismatch             (field_mismatch),
    .out_finished             (field_finished),
    .out_unexpected           (field_unexpected),
    .out_state                (field_state),
    .out_pos                  (field_pos),
    .out_offset               (field_offset),
    .out_flags                (field_flags),
    .out_flags_valid          (field_flags_valid),
    .segment_conn             (segment_conn),
    .segment_step             (segment_step),
    .segment_length           (segment_length),
    .segment_error            (segment_error),
    .segment_field_length     (segment_field_length),
    .segment_field_number     (segment_field_number),
    .segment_field_uncaptured (segment_field_uncaptured),
    .segment_held             (segment_held),
    .compare_valid            (compare_valid),
    .compare_slot             (compare_slot),
    .waiting                  (waiting)
  );

  // fields, captures and verdicts
  localparam int CS = CAPTURE_SLOTS;

  logic [CS-1:0]         capture_next;
  logic [2:0]            capture_free;
  logic [2:0]            capture_take;
  logic [CS-1:0][15:0]   capture_write;
  logic [CS-1:0][127:0]  capture_bytes;
  logic [CS-1:0]         capture_open;
  logic [CS-1:0][2:0]    capture_number;
  logic [CS-1:0][2:0]    capture_part;
  logic [CS-1:0][23:0]   capture_held;
  logic [CS-1:0][1:0]    capture_held_count;
  logic [CS-1:0]         capture_close;
  logic [CS-1:0]         capture_partial;
  logic [CS-1:0][4:0]    capture_end;
  logic [10:0]           event_conn;
  logic [8:0]            event_step;
  logic                  token_room;
  logic                  direct_room;
  logic                  verdict_room;
  logic [2:0]            token_count;
  logic [5:0]            token_kind;
  logic [1:0]            direct_count;
  logic [63:0]           direct_first;
  logic [63:0]           direct_second;
  logic                  verdict_valid;
  logic [10:0]           verdict_conn;
  logic [8:0]            verdict_step;
  logic [2:0]            verdict_result;
  logic                  unexpected_segment;

  lane_fields #(
    .CAPTURE_SLOTS (CAPTURE_SLOTS)
  ) u_fields (
    .clk                      (clk),
    .rst                      (reset_stage),
    .in_valid                 (field_valid),
    .in_data                  (field_data),
    .in_count                 (field_count),
    .in_first                 (field_first),
    .in_last                  (field_last),
    .in_slot                  (field_slot),
    .in_captured              (field_captured),
    .in_closed                (field_closed),
    .in_mismatch              (field_mismatch),
    .in_finished              (field_finished),
    .in_unexpected            (field_unexpected),
    .in_state                 (field_state),
    .in_pos                   (field_pos),
    .in_offset                (field_offset),
    .in_flags                 (field_flags),
    .in_flags_valid           (field_flags_valid),
    .hold                     (hold),
    .hold_copy                (hold_copy),
    .next_first               (field_next_first),
    .next_restart             (field_next_restart),
    .segment_conn             (segment_conn),
    .segment_step             (segment_step),
    .segment_length           (segment_length),
    .segment_error            (segment_error),
    .segment_field_length     (segment_field_length),
    .segment_field_number     (segment_field_number),
    .segment_field_uncaptured (segment_field_uncaptured),
    .segment_held             (segment_held),
    .capture_next             (capture_next),
    .capture_free             (capture_free),
    .token_room               (token_room),
    .direct_room              (direct_room),
    .verdict_room             (verdict_room),
    .capture_take             (capture_take),
    .capture_write            (capture_write),
    .capture_bytes            (capture_bytes),
    .capture_open             (capture_open),
    .capture_number           (capture_number),
    .capture_part             (capture_part),
    .capture_held             (capture_held),
    .capture_held_count       (capture_held_count),
    .capture_close            (capture_close),
    .capture_partial          (capture_partial),
    .capture_end              (capture_end),
    .event_conn               (event_conn),
    .event_step               (event_step),
    .token_count              (token_count),
    .token_kind               (token_kind),
    .direct_count             (direct_count),
    .direct_first             (direct_first),
    .direct_second            (direct_second),
    .verdict_valid            (verdict_valid),
    .verdict_conn             (verdict_conn),
    .verdict_step             (verdict_step),
    .verdict_result           (verdict_result),
    .unexpected_segment       (unexpected_segment),
    .wb_valid                 (wb_valid),
    .wb_slot                  (wb_slot),
    .wb_state                 (wb_state),
    .wb_pos                   (wb_pos),
    .wb_flags                 (wb_flags),
    .wb_flags_valid           (wb_flags_valid),
    .wb_length                (wb_length),
    .wb_error                 (wb_error),
    .wb_field_length          (wb_field_length),
    .wb_field_number          (wb_field_number),
    .wb_field_uncaptured      (wb_field_uncaptured),
    .wb_held                  (wb_held),
    .wb_offset                (wb_offset),
    .wb_bytes                 (wb_bytes)
  );

  logic        event_valid;
  logic [63:0] event_word;
  logic        event_take;
  logic        piece_done;
  logic        event_made;

  lane_capture #(
    .CAPTURE_SLOTS (CAPTURE_SLOTS)
  ) u_capture (
    .clk                (clk),
    .rst                (reset_stage),
    .scan_en            (scan_en),
    .capture_next       (capture_next),
    .capture_free       (capture_free),
    .capture_take       (capture_take),
    .capture_write      (capture_write),
    .capture_bytes      (capture_bytes),
    .capture_open       (capture_open),
    .capture_number     (capture_number),
    .capture_part       (capture_part),
    .capture_held       (capture_held),
    .capture_held_count (capture_held_count),
    .capture_close      (capture_close),
    .capture_partial    (capture_partial),
    .capture_end        (capture_end),
    .event_conn         (event_conn),
    .event_step         (event_step),
    .token_count        (token_count),
    .token_kind         (token_kind),
    .token_room         (token_room),
    .direct_count       (direct_count),
    .direct_first       (direct_first),
    .direct_second      (direct_second),
    .direct_room        (direct_room),
    .event_valid        (event_valid),
    .event_word         (event_word),
    .event_take         (event_take),
    .piece_done         (piece_done)
  );

  lane_events u_events (
    .clk            (clk),
    .rst            (reset_stage),
    .event_valid    (event_valid),
    .event_word     (event_word),
    .event_take     (event_take),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .verdict_valid  (verdict_valid),
    .verdict_conn   (verdict_conn),
    .verdict_step   (verdict_step),
    .verdict_result (verdict_result),
    .verdict_room   (verdict_room),
    .vrd_valid      (vrd_valid),
    .vrd_ready      (vrd_ready),
    .vrd_conn       (vrd_conn),
    .vrd_step       (vrd_step),
    .vrd_result     (vrd_result),
    .event_made     (event_made)
  );

  // lane registers
  lane_registers u_registers (
    .clk              (clk),
    .rst              (reset_stage),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata[0]),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_error    (cfg_rsp_error),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .count_beat       (beat_taken),
    .count_segment    (segment_taken),
    .count_verdict    (verdict_valid),
    .count_unexpected (unexpected_segment),
    .count_capture    (piece_done),
    .count_event      (event_made),
    .count_wait       (waiting),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .loop_start       (word_take & word_last),
    .loop_stall       (waiting | hold),
    .loop_end         (wb_valid),
    .exact_case       (exact_case)
  );

endmodule
