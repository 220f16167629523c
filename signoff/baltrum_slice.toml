include = "signoff/baltrum_slice.limits.toml"
design = "designs/baltrum_slice.json"

[files]
synth = "build/baltrum_slice/1_synth.v"
odb = "build/baltrum_slice/6_final.odb"
gds = "build/baltrum_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baltrum_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baltrum_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# spine-edge budgets: a crossing is flop, wire and flop, and the top keeps the larger share
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the specification's SRAM power at 800 MHz, in place of the macros' own Liberty power
[power.macro_mw]
fakeregfile_64x64 = 1.6
fakeregfile_128x64 = 2.2
