module lane_ingress #(
  parameter int DEPTH = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear_done,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_data,
  input  logic [18:0]           in_side,

  output logic                  lookup_valid,
  output logic [10:0]           lookup_conn,
  output logic [5:0]            lookup_count,
  output logic                  lookup_start,
  input  logic                  lookup_done,
  input  logic [2:0]            lookup_slot,

  output logic [DEPTH-1:0]      queue_start,
  output logic [DEPTH-1:0][2:0] queue_slot,

  input  logic [7:0]            slot_issue_ok,
  input  logic                  word_take,
  output logic                  word_valid,
  output logic [63:0]           word_data,
  output logic [3:0]            word_count,
  output logic                  word_first,
  output logic                  word_last,
  output logic [2:0]            word_slot,
  output logic                  word_issue_first,
  output logic [2:0]            word_issue_slot,

  output logic                  beat_taken,
  output logic                  segment_taken
);

  localparam int PTR = $clog2(DEPTH);

  // port registers
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [18:0]  beat_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_side <= in_side;
  end

  assign beat_taken = beat_valid;
  assign segment_taken = beat_valid & beat_side[17];

  // a beat continues a segment only without the start flag and right after a first beat of its
  // own connection that had no end flag. any other beat starts a segment of its own connection,
  // so a beat that breaks the segment rules never reaches the slot of another connection
  logic        open_valid;
  logic [10:0] open_conn;
  logic        beat_first;
  logic [5:0]  beat_count;

  assign beat_first = beat_side[17] | ~open_valid | (beat_side[10:0] != open_conn);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (beat_valid) begin
      open_valid <= beat_first & ~beat_side[18];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      open_conn <= beat_side[10:0];
    end
  end

  // a count above 32 is taken as 32, the most that the gearbox passes
  assign beat_count = beat_side[16] ? 6'd32 : beat_side[16:11];

  // beat buffer
  logic [DEPTH-1:0]        entry_full;
  logic [DEPTH-1:0]        entry_looked;
  logic [DEPTH-1:0][10:0]  entry_conn;
  logic [DEPTH-1:0][5:0]   entry_count;
  logic [DEPTH-1:0]        entry_start;
  logic [DEPTH-1:0]        entry_end;
  logic [DEPTH-1:0][2:0]   entry_slot;
  logic [DEPTH-1:0][255:0] entry_data;

  logic [PTR-1:0]   write_ptr;
  logic [DEPTH-1:0] lookup_hot;
  logic [DEPTH-1:0] read_hot;
  logic [1:0]       word_index;
  logic [PTR:0]     used;

  logic head_ready;
  logic head_first;
  logic head_last;
  logic load_word;
  logic pop;

  function automatic logic [PTR-1:0] next_ptr(input logic [PTR-1:0] ptr);
    next_ptr = (ptr == PTR'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         write_here;
    logic         data_clk;
    logic [255:0] data_q;

    assign write_here = beat_valid & (write_ptr == PTR'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= beat_data;
    end

    assign entry_data[e] = data_q;

    always_ff @(posedge clk) begin
      if (write_here) begin
        entry_conn[e]  <= beat_side[10:0];
        entry_count[e] <= beat_count;
        entry_start[e] <= beat_first;
        entry_end[e]   <= beat_side[18];
      end
      if (lookup_done & lookup_hot[e]) begin
        entry_slot[e] <= lookup_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_full[e]   <= 1'b0;
        entry_looked[e] <= 1'b0;
      end else begin
        if (write_here) begin
          entry_full[e]   <= 1'b1;
          entry_looked[e] <= 1'b0;
        end else if (pop & read_hot[e]) begin
          entry_full[e] <= 1'b0;
        end
        if (lookup_done & lookup_hot[e]) begin
          entry_looked[e] <= 1'b1;
        end
      end
    end
  end

  // connection lookup, oldest first. the pointers are one-hot, so every read selects exactly
  // one of the entries
  always_comb begin
    lookup_valid = 1'b0;
    lookup_conn  = 11'd0;
    lookup_count = 6'd0;
    lookup_start = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (lookup_hot[e]) begin
        lookup_valid = lookup_valid | (entry_full[e] & ~entry_looked[e]);
        lookup_conn  = lookup_conn | entry_conn[e];
        lookup_count = lookup_count | entry_count[e];
        lookup_start = lookup_start | entry_start[e];
      end
    end
  end

  // segment order seen from the gearbox head, a cycle late. it only orders the window
  // requests of queued segments, so a stale entry costs nothing
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      logic       start;
      logic [2:0] slot;
      start = 1'b0;
      slot  = 3'd0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_hot[e]) begin
          start = start | (entry_full[(e + k) % DEPTH] & entry_looked[(e + k) % DEPTH] & entry_start[(e + k) % DEPTH]);
          slot  = slot | entry_slot[(e + k) % DEPTH];
        end
      end
      if (rst) begin
        queue_start[k] <= 1'b0;
      end else begin
        queue_start[k] <= start;
      end
      queue_slot[k] <= slot;
    end
  end

  // gearbox, four words per beat
  logic         head_full;
  logic         head_looked;
  logic         head_start;
  logic         head_end;
  logic [2:0]   head_slot;
  logic [5:0]   head_count;
  logic [255:0] head_data;

  always_comb begin
    head_full   = 1'b0;
    head_looked = 1'b0;
    head_start  = 1'b0;
    head_end    = 1'b0;
    head_slot   = 3'd0;
    head_count  = 6'd0;
    head_data   = 256'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_hot[e]) begin
        head_full   = head_full | entry_full[e];
        head_looked = head_looked | entry_looked[e];
        head_start  = head_start | entry_start[e];
        head_end    = head_end | entry_end[e];
        head_slot   = head_slot | entry_slot[e];
        head_count  = head_count | entry_count[e];
        head_data   = head_data | entry_data[e];
      end
    end
  end

  // a segment that a beat left open is closed by an empty last word in its slot before the next
  // segment starts, so that its context is written back and none of its state passes on
  logic segment_open;
  logic closing;

  assign head_first = head_start & (word_index == 2'd0);
  assign head_last  = head_end & (word_index == 2'd3);
  assign closing    = segment_open & head_first;
  assign head_ready = head_full & (closing | (head_looked & (~head_first | slot_issue_ok[head_slot])));
  assign load_word  = head_ready & (~word_valid | word_take);
  assign pop        = load_word & (word_index == 2'd3);

  assign word_issue_first = load_word & head_first & ~closing;
  assign word_issue_slot  = head_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_open <= 1'b0;
    end else if (load_word) begin
      segment_open <= ~closing & ~head_last;
    end
  end

  logic [6:0] word_remaining;

  assign word_remaining = {1'b0, head_count} - {2'b00, word_index, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (load_word) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      word_data  <= head_data[64*word_index +: 64];
      word_first <= head_first & ~closing;
      word_last  <= head_last | closing;
      if (word_remaining[6] | (word_remaining == 7'd0) | closing) begin
        word_count <= 4'd0;
      end else if (word_remaining > 7'd8) begin
        word_count <= 4'd8;
      end else begin
        word_count <= word_remaining[3:0];
      end
    end
    if (load_word & ~closing) begin
      word_slot <= head_slot;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      lookup_hot <= DEPTH'(1);
      read_hot   <= DEPTH'(1);
      word_index <= 2'd0;
      used       <= '0;
    end else begin
      if (beat_valid) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (lookup_done) begin
        lookup_hot <= {lookup_hot[DEPTH-2:0], lookup_hot[DEPTH-1]};
      end
      if (load_word & ~closing) begin
        word_index <= word_index + 2'd1;
      end
      if (pop) begin
        read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
      end
      used <= used + (PTR+1)'(beat_valid) - (PTR+1)'(pop);
    end
  end

  // in_ready promises room for the beat in the port register and three more.
  // in_valid of this cycle is not counted, so that the port enters only its register
  logic [PTR+1:0] used_next;

  assign used_next = (PTR+2)'(used) + (PTR+2)'(beat_valid) - (PTR+2)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= clear_done & (used_next <= (PTR+2)'(DEPTH - 4));
    end
  end

endmodule
