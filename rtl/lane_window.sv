module lane_window (
  input  logic [4:0]  start,
  input  logic [50:0] head_flags,
  input  logic [50:0] tail_flags,
  output logic [31:0] mask,
  output logic [31:0] capture,
  output logic [31:0] end_mark,
  output logic        end_any
);

  // window byte i sits at line offset start+i, in the line of the first byte until the offset wraps
  logic [31:0] head_part;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      head_part[i] = (start != 5'd0) & (6'(start) + 6'(i) < 6'd32);
    end
  end

  // line offsets to window bytes: masks are rotated, marks are decoded at their offset less the start
  function automatic logic [31:0] rotated(input logic [31:0] bits, input logic [4:0] amount);
    rotated = 32'({bits, bits} >> amount);
  endfunction

  function automatic logic [31:0] marked(input logic valid, input logic [4:0] offset, input logic [4:0] amount);
    marked = valid ? 32'd1 << (offset - amount) : 32'd0;
  endfunction

  logic [31:0] head_capture;
  logic [31:0] tail_capture;
  logic [31:0] head_end;
  logic [31:0] tail_end;

  assign head_capture = marked(head_flags[37], head_flags[36:32], start) | marked(head_flags[43], head_flags[42:38], start);
  assign tail_capture = marked(tail_flags[37], tail_flags[36:32], start) | marked(tail_flags[43], tail_flags[42:38], start);
  assign head_end     = marked(head_flags[49], head_flags[48:44], start);
  assign tail_end     = marked(tail_flags[49], tail_flags[48:44], start);

  assign mask     = (rotated(head_flags[31:0], start) & head_part) | (rotated(tail_flags[31:0], start) & ~head_part);
  assign capture  = (head_capture & head_part) | (tail_capture & ~head_part);
  assign end_mark = (head_end & head_part) | (tail_end & ~head_part);

  // an end mark anywhere in the window, without reducing the 32 marks
  assign end_any = ((start != 5'd0) & head_flags[49] & (head_flags[48:44] >= start))
                 | (tail_flags[49] & ((start == 5'd0) | (tail_flags[48:44] < start)));

endmodule
