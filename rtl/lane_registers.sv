module lane_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [9:0]  cfg_req_addr,
  input  logic        cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,

  input  logic        count_beat,
  input  logic        count_segment,
  input  logic        count_verdict,
  input  logic        count_unexpected,
  input  logic        count_capture,
  input  logic        count_event,
  input  logic        count_wait,
  input  logic        latency_valid,
  input  logic [5:0]  latency,
  input  logic        loop_start,
  input  logic        loop_stall,
  input  logic        loop_end,

  output logic        exact_case
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // request port registers
  logic       request;
  logic       request_write;
  logic [9:0] request_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_req_write;
    request_addr  <= cfg_req_addr;
  end

  // context loop measured in cycles that the compare pipeline is not held
  logic       loop_running;
  logic [3:0] loop_count;
  logic [3:0] loop_cycles;

  assign loop_cycles = loop_count + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_running <= 1'b0;
      loop_count   <= 4'd0;
    end else if (loop_start) begin
      loop_running <= 1'b1;
      loop_count   <= 4'd1;
    end else if (loop_end) begin
      loop_running <= 1'b0;
    end else if (loop_running & ~loop_stall & (loop_count != 4'd15)) begin
      loop_count <= loop_count + 4'd1;
    end
  end

  // compare control at offset 7, which no counter uses. Its data bit is taken
  // from the port a cycle after the request, which is safe because the top
  // holds cfg_req_wdata from a request until that request's response.
  logic control;

  assign control = request_addr == 10'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      exact_case <= 1'b0;
    end else if (request & request_write & control) begin
      exact_case <= cfg_req_wdata;
    end
  end

  // counters, cleared by any write
  logic [8:0][31:0] counter;
  logic [8:0]       bump;
  logic [3:0]       index;
  logic             known;

  assign bump[0] = count_beat;
  assign bump[1] = count_segment;
  assign bump[2] = count_verdict;
  assign bump[3] = count_unexpected;
  assign bump[4] = count_capture;
  assign bump[5] = count_event;
  assign bump[6] = count_wait;
  assign bump[7] = latency_valid & ({26'd0, latency} > counter[7]);
  assign bump[8] = loop_end & loop_running & ({28'd0, loop_cycles} > counter[8]);

  assign known = (request_addr < 10'd7) | (request_addr == 10'd8) | (request_addr == 10'd9);
  assign index = (request_addr[3:0] > 4'd7) ? request_addr[3:0] - 4'd1 : request_addr[3:0];

  for (genvar r = 0; r < 9; r++) begin : g_counter
    logic clear;

    assign clear = request & request_write & known & (index == 4'(r));

    if (r < 7) begin : g_count
      // the upper half counts on a registered carry, so no path runs through all 32 bits
      logic low_full;

      always_ff @(posedge clk) begin
        if (reset | clear) begin
          counter[r] <= 32'd0;
          low_full   <= 1'b0;
        end else if (bump[r]) begin
          counter[r][15:0] <= counter[r][15:0] + 16'd1;
          low_full         <= counter[r][15:0] == 16'hFFFE;
          if (low_full) begin
            counter[r][31:16] <= counter[r][31:16] + 16'd1;
          end
        end
      end
    end else begin : g_most
      always_ff @(posedge clk) begin
        if (reset | clear) begin
          counter[r] <= 32'd0;
        end else if (bump[r]) begin
          counter[r] <= (r == 7) ? {26'd0, latency} : {28'd0, loop_cycles};
        end
      end
    end
  end

  // read data, selected over exactly the nine counters
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int r = 0; r < 9; r++) begin
      if (index == 4'(r)) begin
        read_value = counter[r];
      end
    end
  end

  // one response per request
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= 32'd0;
    end else begin
      cfg_rsp_valid <= request;
      if (request) begin
        cfg_rsp_error <= ~known & ~control;
        if (known & ~request_write) begin
          cfg_rsp_rdata <= read_value;
        end else if (control & ~request_write) begin
          cfg_rsp_rdata <= {31'd0, exact_case};
        end else begin
          cfg_rsp_rdata <= 32'd0;
        end
      end
    end
  end

  context_loop_in_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(loop_end & loop_running) || (loop_cycles <= 4'd6));

endmodule
