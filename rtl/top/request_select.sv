module request_select
  import baltrum_pkg::*;
(
  input  logic [3:0][118:0] lane_request,
  input  logic [3:0][1:0]   lane_vault,
  input  logic [1:0]        lane_valid,
  input  logic [3:0]        lane0_select,
  input  logic [3:0]        lane1_select,
  output logic [1:0]        req_valid,
  output logic [2*LANE_WIDTH-1:0] req_data
);

  // one-hot selects, so each bit is a single and-or
  logic [3:0][120:0] lane;
  logic [120:0]      lane0;
  logic [120:0]      lane1;

  always_comb begin
    lane0 = '0;
    lane1 = '0;
    for (int port = 0; port < HOST_PORTS; port++) begin
      lane[port] = {lane_vault[port], lane_request[port]};
      lane0 = lane0 | ({121{lane0_select[port]}} & lane[port]);
      lane1 = lane1 | ({121{lane1_select[port]}} & lane[port]);
    end
  end

  assign req_valid = lane_valid;
  assign req_data[0 +: LANE_WIDTH] = {lane0[120:119], lane0_select[3] | lane0_select[2], lane0_select[3] | lane0_select[1], lane0[118:0]};
  assign req_data[LANE_WIDTH +: LANE_WIDTH] = {lane1[120:119], lane1_select[3] | lane1_select[2], lane1_select[3] | lane1_select[1], lane1[118:0]};

endmodule
