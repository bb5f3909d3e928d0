module config_bus_hold (
  input logic             clk,
  input logic             core_reset,
  input logic             core_in_reset,
  input logic             request,
  input logic             request_write,
  input logic [15:2]      request_address,
  input logic [31:0]      request_wdata,
  input logic [5:0]       cfg_rsp_valid,
  input logic [5:0]       cfg_rsp_error,
  input logic [5:0][31:0] cfg_rsp_rdata
);

  logic        active;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic [5:0]  cfg_req_valid;
  logic        cfg_req_write;
  logic [9:0]  cfg_req_addr;
  logic [31:0] cfg_req_wdata;

  top_config_bus bus (.*);

  // requests to the lanes, from the first cycle on
  logic        started = 1'b0;
  logic [3:0]  lane_request = 4'b0000;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    lane_request <= started ? cfg_req_valid[5:2] : 4'b0000;
    request_data <= cfg_req_wdata;
  end

  // the bus starts in reset
  always_comb begin
    if (!started) begin
      assume (core_reset);
    end
  end

  // write data holds in the cycle after a lane's request
  always_comb begin
    if (|lane_request) begin
      assert (cfg_req_wdata == request_data);
    end
    cover (|lane_request && cfg_req_write);
  end

endmodule
