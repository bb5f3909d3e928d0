module header_fold (
  input  logic [63:0] data_n,
  input  logic [4:0]  offset_n,
  input  logic [4:0]  start_n,
  input  logic        head_flag_n,
  input  logic        tail_flag_n,
  input  logic        next_flag_n,
  output logic [7:0]  header,
  output logic [7:0]  header_n,
  output logic [7:0]  letter,
  output logic [7:0]  letter_n
);

  // the frozen registers drive their inverted outputs
  logic [63:0] data;
  logic [4:0]  offset;
  logic [4:0]  start;
  logic        head_flag;
  logic        tail_flag;
  logic        next_flag;

  assign data      = ~data_n;
  assign offset    = ~offset_n;
  assign start     = ~start_n;
  assign head_flag = ~head_flag_n;
  assign tail_flag = ~tail_flag_n;
  assign next_flag = ~next_flag_n;

  // header-name flag of each template byte, from the line that holds it
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [5:0] sum;
      logic       in_head;
      sum     = {1'b0, offset} + 6'(k);
      in_head = (start != 5'd0) & ({1'b0, sum[4:0]} + {1'b0, start} < 6'd32);
      if (sum[5]) begin
        header[k] = in_head ? tail_flag : next_flag;
      end else begin
        header[k] = in_head ? head_flag : tail_flag;
      end
    end
  end

  // received letters in either case
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      letter[i] = (data[8*i+6 +: 2] == 2'b01) & (data[8*i +: 5] != 5'd0) & (data[8*i +: 5] <= 5'd26);
    end
  end

  assign header_n = ~header;
  assign letter_n = ~letter;

endmodule
