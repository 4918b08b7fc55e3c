include = "signoff/cdeq_slice.limits.toml"
design = "designs/cdeq_slice.json"

[files]
synth = "build/cdeq_slice/1_synth.v"
odb = "build/cdeq_slice/final.odb"
gds = "build/cdeq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdeq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
