module request_xbar
  import baltrum_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [3:0]              head_valid,
  input  logic [3:0][118:0]       head_request,
  input  logic [3:0][7:0]         head_slice,
  input  logic [3:0][1:0]         head_vault,
  output logic [3:0]              head_taken,
  output logic [7:0][1:0]         slice_req_valid,
  output logic [7:0][2*LANE_WIDTH-1:0] slice_req_data,
  input  logic [7:0]              slice_req_credit,
  output logic                    active
);

  // requests by slice
  logic [7:0][3:0] slice_requests;
  logic [7:0][3:0] slice_grants;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_request
    for (genvar port = 0; port < HOST_PORTS; port++) begin : port_request
      assign slice_requests[slice][port] = head_valid[port] && head_slice[port][slice];
    end
  end

  always_comb begin
    head_taken = 4'b0000;
    for (int slice = 0; slice < SLICES; slice++) begin
      head_taken = head_taken | slice_grants[slice];
    end
  end

  // broadcast registers
  // lanes load on every edge without an enable, because the selects read a lane only in the cycle after its grant and an idle head holds its data
  logic [3:0][118:0] lane_request;
  logic [3:0][1:0]   lane_vault;

  always_ff @(posedge clk) begin
    lane_request <= head_request;
    lane_vault <= head_vault;
  end

  // arbiters and selects per slice
  logic [7:0][1:0] lane_valid;
  logic [7:0][3:0] lane0_select;
  logic [7:0][3:0] lane1_select;
  logic [7:0]      credits_outstanding;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slice_lane
    slice_arbiter u_arbiter (
      .clk(clk),
      .reset_n(reset_n),
      .requests(slice_requests[slice]),
      .grants(slice_grants[slice]),
      .credit_return(slice_req_credit[slice]),
      .lane_valid(lane_valid[slice]),
      .lane0_select(lane0_select[slice]),
      .lane1_select(lane1_select[slice]),
      .credits_outstanding(credits_outstanding[slice])
    );

    request_select u_select (
      .lane_request(lane_request),
      .lane_vault(lane_vault),
      .lane_valid(lane_valid[slice]),
      .lane0_select(lane0_select[slice]),
      .lane1_select(lane1_select[slice]),
      .req_valid(slice_req_valid[slice]),
      .req_data(slice_req_data[slice])
    );
  end

  assign active = (|lane_valid) || (|credits_outstanding);

endmodule
