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
