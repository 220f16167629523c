include = "signoff/baltrum_top.limits.toml"
design = "designs/baltrum_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/baltrum_top/1_synth.v"
odb = "build/baltrum_top/6_final.odb"
gds = "build/baltrum_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baltrum_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baltrum_top.shift.sdc"]

[[macro]]
name = "baltrum_slice"
lef = "build/baltrum_slice/baltrum_slice.lef"
gds = "build/baltrum_slice/6_final.gds"
lib = { slow = "build/baltrum_slice/baltrum_slice_slow.lib", fast = "build/baltrum_slice/baltrum_slice_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
