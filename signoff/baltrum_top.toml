include = ["signoff/baltrum_top.limits.toml", "signoff/baltrum_top.power.toml"]
design = "designs/baltrum_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/baltrum_top/1_synth.v"
odb = "build/baltrum_top/6_final.odb"
def = "build/baltrum_top/6_final.def"
gds = "build/baltrum_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baltrum_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baltrum_top.shift.sdc"]

[[macro]]
name = "baltrum_slice"
lef = "build/baltrum_slice/baltrum_slice_views.lef"
gds = "build/baltrum_slice/6_final.gds"
lib = { slow = "build/baltrum_slice/baltrum_slice_slow.lib", typical = "build/baltrum_slice/baltrum_slice_typical.lib", fast = "build/baltrum_slice/baltrum_slice_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# scan, reset and clock pins: the budgets of the SDC, with the kit's buffer and a small load everywhere
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan stage swaps the top's flops for scan flops and placement stitches its chains and joins the slices' chains; the RTL only declares the scan ports"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_n_reg", "u_clock_reset.u_core_sync.first_stage_reg"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["axi_reset_n_reg", "u_clock_reset.u_axi_sync.first_stage_reg"]
modes = ["func"]
reason = "axi_rst_n asserts asynchronously and is released through the two-stage synchronizer of axi_clk"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp[0]", "s_axi_bresp[0]", "host0_rsp_data[77]", "host0_rsp_data[78]", "host0_rsp_data[79]", "host1_rsp_data[77]", "host1_rsp_data[78]", "host1_rsp_data[79]", "host2_rsp_data[77]", "host2_rsp_data[78]", "host2_rsp_data[79]", "host3_rsp_data[77]", "host3_rsp_data[78]", "host3_rsp_data[79]"]
reason = "reserved bits of the host response format, and the AXI4-Lite response bit 0, which stays low because the port answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["host0_req_data[119]", "host0_req_data[120]", "host0_req_data[121]", "host0_req_data[122]", "host0_req_data[123]", "host0_req_data[124]", "host0_req_data[125]", "host0_req_data[126]", "host0_req_data[127]", "host1_req_data[119]", "host1_req_data[120]", "host1_req_data[121]", "host1_req_data[122]", "host1_req_data[123]", "host1_req_data[124]", "host1_req_data[125]", "host1_req_data[126]", "host1_req_data[127]", "host2_req_data[119]", "host2_req_data[120]", "host2_req_data[121]", "host2_req_data[122]", "host2_req_data[123]", "host2_req_data[124]", "host2_req_data[125]", "host2_req_data[126]", "host2_req_data[127]", "host3_req_data[119]", "host3_req_data[120]", "host3_req_data[121]", "host3_req_data[122]", "host3_req_data[123]", "host3_req_data[124]", "host3_req_data[125]", "host3_req_data[126]", "host3_req_data[127]"]
reason = "reserved bits of the host request format, which the interface says are ignored"
