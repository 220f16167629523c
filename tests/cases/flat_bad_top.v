module baltrum_top (clk, axi_clk, data_in, data_out, config_out);
  input clk;
  input axi_clk;
  input data_in;
  output data_out;
  output config_out;

  wire launch_q;
  wire slice_out;
  wire tie_low;

  DFFHQNx1_ASAP7_75t_R spine_launch_reg (.CLK(clk), .D(data_in), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R spine_capture_reg (.CLK(clk), .D(slice_out), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R config_reg (.CLK(axi_clk), .D(data_in), .QN(config_out));
  // a register whose clock pin is tied off, which no clock edge reaches
  TIELOx1_ASAP7_75t_R clock_tie (.L(tie_low));
  DFFHQNx1_ASAP7_75t_R stopped_reg (.CLK(tie_low), .D(data_in));
  // a scan flop whose scan enable comes from a data input, which no mode holds
  SDFHx1_ASAP7_75t_R free_scan_reg (.CLK(clk), .D(data_in), .SI(data_in), .SE(data_in));
  baltrum_slice u_slice0 (.clk(clk), .req_in(launch_q), .rsp_out(slice_out));
endmodule
