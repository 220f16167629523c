module baltrum_top
  import baltrum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         host0_req_valid,
  output logic         host0_req_ready,
  input  logic [127:0] host0_req_data,
  output logic         host0_rsp_valid,
  input  logic         host0_rsp_ready,
  output logic [79:0]  host0_rsp_data,
  input  logic         host1_req_valid,
  output logic         host1_req_ready,
  input  logic [127:0] host1_req_data,
  output logic         host1_rsp_valid,
  input  logic         host1_rsp_ready,
  output logic [79:0]  host1_rsp_data,
  input  logic         host2_req_valid,
  output logic         host2_req_ready,
  input  logic [127:0] host2_req_data,
  output logic         host2_rsp_valid,
  input  logic         host2_rsp_ready,
  output logic [79:0]  host2_rsp_data,
  input  logic         host3_req_valid,
  output logic         host3_req_ready,
  input  logic [127:0] host3_req_data,
  output logic         host3_rsp_valid,
  input  logic         host3_rsp_ready,
  output logic [79:0]  host3_rsp_data,
  output logic         link0_req_valid,
  output logic [127:0] link0_req_data,
  input  logic [3:0]   link0_req_credit,
  input  logic         link0_rsp_valid,
  input  logic [79:0]  link0_rsp_data,
  output logic         link1_req_valid,
  output logic [127:0] link1_req_data,
  input  logic [3:0]   link1_req_credit,
  input  logic         link1_rsp_valid,
  input  logic [79:0]  link1_rsp_data,
  output logic         link2_req_valid,
  output logic [127:0] link2_req_data,
  input  logic [3:0]   link2_req_credit,
  input  logic         link2_rsp_valid,
  input  logic [79:0]  link2_rsp_data,
  output logic         link3_req_valid,
  output logic [127:0] link3_req_data,
  input  logic [3:0]   link3_req_credit,
  input  logic         link3_rsp_valid,
  input  logic [79:0]  link3_rsp_data,
  output logic         link4_req_valid,
  output logic [127:0] link4_req_data,
  input  logic [3:0]   link4_req_credit,
  input  logic         link4_rsp_valid,
  input  logic [79:0]  link4_rsp_data,
  output logic         link5_req_valid,
  output logic [127:0] link5_req_data,
  input  logic [3:0]   link5_req_credit,
  input  logic         link5_rsp_valid,
  input  logic [79:0]  link5_rsp_data,
  output logic         link6_req_valid,
  output logic [127:0] link6_req_data,
  input  logic [3:0]   link6_req_credit,
  input  logic         link6_rsp_valid,
  input  logic [79:0]  link6_rsp_data,
  output logic         link7_req_valid,
  output logic [127:0] link7_req_data,
  input  logic [3:0]   link7_req_credit,
  input  logic         link7_rsp_valid,
  input  logic [79:0]  link7_rsp_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  // scan_in[3:0] feeds the top chains, which are stitched in the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // clocks, resets and idle
  logic       gated_clk;
  logic       core_reset_n;
  logic       core_ready;
  logic       axi_reset_n;
  logic       axi_core_ready;
  logic       gate_enable;
  logic       request_active;
  logic       response_active;
  logic       config_pending;
  logic       merge_enable;
  logic [3:0] pair_merge_enable;
  logic [7:0] slice_busy;
  logic [7:0] slice_reset_done;
  logic [7:0] slice_merges;

  // host ports
  logic [3:0]        head_valid;
  logic [3:0][118:0] head_request;
  logic [3:0][7:0]   head_slice;
  logic [3:0][1:0]   head_vault;
  logic [3:0]        head_taken;
  logic [3:0]        requests_accepted;

  host_port u_host_port0 (
    .clk(clk),
    .reset_n(core_ready),
    .core_reset_n(core_reset_n),
    .req_valid(host0_req_valid),
    .req_ready(host0_req_ready),
    .req_data(host0_req_data),
    .head_valid(head_valid[0]),
    .head_request(head_request[0]),
    .head_slice(head_slice[0]),
    .head_vault(head_vault[0]),
    .head_taken(head_taken[0]),
    .accepted(requests_accepted[0])
  );

  host_port u_host_port1 (
    .clk(clk),
    .reset_n(core_ready),
    .core_reset_n(core_reset_n),
    .req_valid(host1_req_valid),
    .req_ready(host1_req_ready),
    .req_data(host1_req_data),
    .head_valid(head_valid[1]),
    .head_request(head_request[1]),
    .head_slice(head_slice[1]),
    .head_vault(head_vault[1]),
    .head_taken(head_taken[1]),
    .accepted(requests_accepted[1])
  );

  host_port u_host_port2 (
    .clk(clk),
    .reset_n(core_ready),
    .core_reset_n(core_reset_n),
    .req_valid(host2_req_valid),
    .req_ready(host2_req_ready),
    .req_data(host2_req_data),
    .head_valid(head_valid[2]),
    .head_request(head_request[2]),
    .head_slice(head_slice[2]),
    .head_vault(head_vault[2]),
    .head_taken(head_taken[2]),
    .accepted(requests_accepted[2])
  );

  host_port u_host_port3 (
    .clk(clk),
    .reset_n(core_ready),
    .core_reset_n(core_reset_n),
    .req_valid(host3_req_valid),
    .req_ready(host3_req_ready),
    .req_data(host3_req_data),
    .head_valid(head_valid[3]),
    .head_request(head_request[3]),
    .head_slice(head_slice[3]),
    .head_vault(head_vault[3]),
    .head_taken(head_taken[3]),
    .accepted(requests_accepted[3])
  );

  // request crossbar
  logic [7:0][1:0]              slice_req_valid;
  logic [7:0][2*LANE_WIDTH-1:0] slice_req_data;
  logic [7:0]                   slice_req_credit;

  request_xbar u_request_xbar (
    .clk(gated_clk),
    .reset_n(core_ready),
    .head_valid(head_valid),
    .head_request(head_request),
    .head_slice(head_slice),
    .head_vault(head_vault),
    .head_taken(head_taken),
    .slice_req_valid(slice_req_valid),
    .slice_req_data(slice_req_data),
    .slice_req_credit(slice_req_credit),
    .active(request_active)
  );

  // response crossbar
  logic [7:0]                           slice_rsp_valid;
  logic [7:0][SLICE_RESPONSE_WIDTH-1:0] slice_rsp_data;
  logic [7:0]                           slice_rsp_credit;
  logic [3:0]                           host_rsp_valid;
  logic [3:0]                           host_rsp_ready;
  logic [3:0][RESPONSE_WIDTH-1:0]       host_rsp_data;
  logic [3:0]                           responses_delivered;

  response_xbar u_response_xbar (
    .clk(gated_clk),
    .reset_n(core_ready),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_data(slice_rsp_data),
    .slice_rsp_credit(slice_rsp_credit),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .delivered(responses_delivered),
    .active(response_active)
  );

  assign host0_rsp_valid = host_rsp_valid[0];
  assign host0_rsp_data = host_rsp_data[0];
  assign host_rsp_ready[0] = host0_rsp_ready;
  assign host1_rsp_valid = host_rsp_valid[1];
  assign host1_rsp_data = host_rsp_data[1];
  assign host_rsp_ready[1] = host1_rsp_ready;
  assign host2_rsp_valid = host_rsp_valid[2];
  assign host2_rsp_data = host_rsp_data[2];
  assign host_rsp_ready[2] = host2_rsp_ready;
  assign host3_rsp_valid = host_rsp_valid[3];
  assign host3_rsp_data = host_rsp_data[3];
  assign host_rsp_ready[3] = host3_rsp_ready;

  // configuration
  axi_config u_axi_config (
    .axi_clk(axi_clk),
    .axi_reset_n(axi_reset_n),
    .axi_core_ready(axi_core_ready),
    .clk(clk),
    .gated_clk(gated_clk),
    .core_reset_n(core_reset_n),
    .core_ready(core_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .merge_enable(merge_enable),
    .gate_enable(gate_enable),
    .slice_busy(slice_busy),
    .requests_accepted(requests_accepted),
    .responses_delivered(responses_delivered),
    .merges(slice_merges)
  );

  // a configuration write keeps the clock on until every pair holds it
  assign config_pending = |(pair_merge_enable ^ {4{merge_enable}});

  clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .host_pending(|head_valid),
    .hub_active(request_active || response_active),
    .slice_busy(slice_busy),
    .config_pending(config_pending),
    .slice_reset_done(slice_reset_done),
    .gated_clk(gated_clk),
    .core_reset_n(core_reset_n),
    .core_ready(core_ready),
    .axi_reset_n(axi_reset_n),
    .axi_core_ready(axi_core_ready),
    .gate_enable(gate_enable)
  );

  // spine registers by pair
  logic [7:0]      raw_busy;
  logic [7:0]      raw_reset_done;
  logic [7:0]      raw_merge_event;

  spine_registers u_spine0 (
    .clk(gated_clk),
    .merge_enable(merge_enable),
    .slice_merge_enable(pair_merge_enable[0]),
    .slice_busy(raw_busy[1:0]),
    .slice_reset_done(raw_reset_done[1:0]),
    .slice_merge_event(raw_merge_event[1:0]),
    .busy(slice_busy[1:0]),
    .reset_done(slice_reset_done[1:0]),
    .merge_event(slice_merges[1:0])
  );

  spine_registers u_spine1 (
    .clk(gated_clk),
    .merge_enable(merge_enable),
    .slice_merge_enable(pair_merge_enable[1]),
    .slice_busy(raw_busy[3:2]),
    .slice_reset_done(raw_reset_done[3:2]),
    .slice_merge_event(raw_merge_event[3:2]),
    .busy(slice_busy[3:2]),
    .reset_done(slice_reset_done[3:2]),
    .merge_event(slice_merges[3:2])
  );

  spine_registers u_spine2 (
    .clk(gated_clk),
    .merge_enable(merge_enable),
    .slice_merge_enable(pair_merge_enable[2]),
    .slice_busy(raw_busy[5:4]),
    .slice_reset_done(raw_reset_done[5:4]),
    .slice_merge_event(raw_merge_event[5:4]),
    .busy(slice_busy[5:4]),
    .reset_done(slice_reset_done[5:4]),
    .merge_event(slice_merges[5:4])
  );

  spine_registers u_spine3 (
    .clk(gated_clk),
    .merge_enable(merge_enable),
    .slice_merge_enable(pair_merge_enable[3]),
    .slice_busy(raw_busy[7:6]),
    .slice_reset_done(raw_reset_done[7:6]),
    .slice_merge_event(raw_merge_event[7:6]),
    .busy(slice_busy[7:6]),
    .reset_done(slice_reset_done[7:6]),
    .merge_event(slice_merges[7:6])
  );

  // slices, 2k west and 2k+1 east of pair k
  baltrum_slice u_slice0 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[0]),
    .req_credit(slice_req_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .cfg_merge_enable(pair_merge_enable[0]),
    .merge_event(raw_merge_event[0]),
    .reset_done(raw_reset_done[0]),
    .busy(raw_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .link_req_valid(link0_req_valid),
    .link_req_data(link0_req_data),
    .link_req_credit(link0_req_credit),
    .link_rsp_valid(link0_rsp_valid),
    .link_rsp_data(link0_rsp_data)
  );

  baltrum_slice u_slice1 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[1]),
    .req_credit(slice_req_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .cfg_merge_enable(pair_merge_enable[0]),
    .merge_event(raw_merge_event[1]),
    .reset_done(raw_reset_done[1]),
    .busy(raw_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .link_req_valid(link1_req_valid),
    .link_req_data(link1_req_data),
    .link_req_credit(link1_req_credit),
    .link_rsp_valid(link1_rsp_valid),
    .link_rsp_data(link1_rsp_data)
  );

  baltrum_slice u_slice2 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[2]),
    .req_credit(slice_req_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .cfg_merge_enable(pair_merge_enable[1]),
    .merge_event(raw_merge_event[2]),
    .reset_done(raw_reset_done[2]),
    .busy(raw_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .link_req_valid(link2_req_valid),
    .link_req_data(link2_req_data),
    .link_req_credit(link2_req_credit),
    .link_rsp_valid(link2_rsp_valid),
    .link_rsp_data(link2_rsp_data)
  );

  baltrum_slice u_slice3 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[3]),
    .req_credit(slice_req_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .cfg_merge_enable(pair_merge_enable[1]),
    .merge_event(raw_merge_event[3]),
    .reset_done(raw_reset_done[3]),
    .busy(raw_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .link_req_valid(link3_req_valid),
    .link_req_data(link3_req_data),
    .link_req_credit(link3_req_credit),
    .link_rsp_valid(link3_rsp_valid),
    .link_rsp_data(link3_rsp_data)
  );

  baltrum_slice u_slice4 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[4]),
    .req_data(slice_req_data[4]),
    .req_credit(slice_req_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_data(slice_rsp_data[4]),
    .rsp_credit(slice_rsp_credit[4]),
    .cfg_merge_enable(pair_merge_enable[2]),
    .merge_event(raw_merge_event[4]),
    .reset_done(raw_reset_done[4]),
    .busy(raw_busy[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .link_req_valid(link4_req_valid),
    .link_req_data(link4_req_data),
    .link_req_credit(link4_req_credit),
    .link_rsp_valid(link4_rsp_valid),
    .link_rsp_data(link4_rsp_data)
  );

  baltrum_slice u_slice5 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[5]),
    .req_data(slice_req_data[5]),
    .req_credit(slice_req_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_data(slice_rsp_data[5]),
    .rsp_credit(slice_rsp_credit[5]),
    .cfg_merge_enable(pair_merge_enable[2]),
    .merge_event(raw_merge_event[5]),
    .reset_done(raw_reset_done[5]),
    .busy(raw_busy[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .link_req_valid(link5_req_valid),
    .link_req_data(link5_req_data),
    .link_req_credit(link5_req_credit),
    .link_rsp_valid(link5_rsp_valid),
    .link_rsp_data(link5_rsp_data)
  );

  baltrum_slice u_slice6 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[6]),
    .req_data(slice_req_data[6]),
    .req_credit(slice_req_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_data(slice_rsp_data[6]),
    .rsp_credit(slice_rsp_credit[6]),
    .cfg_merge_enable(pair_merge_enable[3]),
    .merge_event(raw_merge_event[6]),
    .reset_done(raw_reset_done[6]),
    .busy(raw_busy[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .link_req_valid(link6_req_valid),
    .link_req_data(link6_req_data),
    .link_req_credit(link6_req_credit),
    .link_rsp_valid(link6_rsp_valid),
    .link_rsp_data(link6_rsp_data)
  );

  baltrum_slice u_slice7 (
    .clk(gated_clk),
    .rst_n(core_reset_n),
    .req_valid(slice_req_valid[7]),
    .req_data(slice_req_data[7]),
    .req_credit(slice_req_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_data(slice_rsp_data[7]),
    .rsp_credit(slice_rsp_credit[7]),
    .cfg_merge_enable(pair_merge_enable[3]),
    .merge_event(raw_merge_event[7]),
    .reset_done(raw_reset_done[7]),
    .busy(raw_busy[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:32]),
    .scan_out(scan_out[35:32]),
    .link_req_valid(link7_req_valid),
    .link_req_data(link7_req_data),
    .link_req_credit(link7_req_credit),
    .link_rsp_valid(link7_rsp_valid),
    .link_rsp_data(link7_rsp_data)
  );

  // top scan chains are stitched in the flow
  assign scan_out[3:0] = 4'b0000;

endmodule
