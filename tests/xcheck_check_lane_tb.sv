module xcheck_check_lane_tb;

  localparam int CYCLES = 400;
  localparam int RESET_CYCLES = 8;

  // rst is first sampled high at edge 1, and its second stage inside the
  // lane clears the output registers at edge 3
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{
    "clear_done", "in_ready", "tpl_req_valid", "vrd_valid", "ev_valid", "cfg_rsp_valid"
  };
  localparam int ACTED = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic         clear_done;
  logic         in_ready;
  logic         tpl_req_valid;
  logic [12:0]  tpl_req_pos;
  logic         vrd_valid;
  logic [10:0]  vrd_conn;
  logic [8:0]   vrd_step;
  logic [2:0]   vrd_result;
  logic         ev_valid;
  logic [63:0]  ev_data;
  logic         cfg_req_valid = 1'b0;
  logic [9:0]   cfg_req_addr = '0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_error;
  logic [31:0]  cfg_rsp_rdata;
  logic [1:0]   scan_out;

  // every other input idle; the registers are read once at the end
  check_lane dut (
    .clk           (clk),
    .rst           (rst),
    .lane_id       (2'd0),
    .clear_done    (clear_done),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       ('0),
    .in_side       ('0),
    .tpl_req_valid (tpl_req_valid),
    .tpl_req_pos   (tpl_req_pos),
    .tpl_valid     (1'b0),
    .tpl_lane      ('0),
    .tpl_data      ('0),
    .tpl_flags     ('0),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (1'b1),
    .vrd_conn      (vrd_conn),
    .vrd_step      (vrd_step),
    .vrd_result    (vrd_result),
    .step_valid    (1'b0),
    .step_conn     ('0),
    .step_step     ('0),
    .step_line     ('0),
    .step_done     (1'b0),
    .ev_valid      (ev_valid),
    .ev_ready      (1'b1),
    .ev_data       (ev_data),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (1'b0),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata ('0),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #5 clk = !clk;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst = 1'b0;
  end

  initial begin
    logic [OUTPUTS-1:0] outputs;
    int known_from [OUTPUTS];
    int unknown [OUTPUTS];
    int passed;
    int failed;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      outputs = {cfg_rsp_valid, ev_valid, vrd_valid, tpl_req_valid, in_ready, clear_done};
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i])) begin
          known_from[i] = cycle + 1;
          if (cycle >= ACTED) begin
            if (unknown[i] < 3) begin
              $display("xcheck: %s is %b in cycle %0d", NAMES[i], outputs[i], cycle);
            end
            unknown[i]++;
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xcheck: %s judged from cycle %0d, known from cycle %0d, unknown in %0d judged cycles",
               NAMES[i], ACTED, known_from[i], unknown[i]);
      if (unknown[i] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    // every lane offset read once: response and read data known
    begin
      int unknown_reads;
      unknown_reads = 0;
      for (int offset = 0; offset < 10; offset++) begin
        @(negedge clk);
        cfg_req_valid = 1'b1;
        cfg_req_addr = 10'(offset);
        @(negedge clk);
        cfg_req_valid = 1'b0;
        @(negedge clk);
        if (cfg_rsp_valid !== 1'b1 || $isunknown({cfg_rsp_error, cfg_rsp_rdata})) begin
          $display("xcheck: read of offset %0d: valid %b, error %b, data %h", offset, cfg_rsp_valid,
                   cfg_rsp_error, cfg_rsp_rdata);
          unknown_reads++;
        end
      end
      $display("xcheck: register reads at offsets 0 to 9, %0d with an unknown response", unknown_reads);
      if (unknown_reads == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("xcheck: control outputs unknown after reset");
    end
    $finish;
  end

endmodule
