include = "signoff/cdeq_pair.limits.toml"
design = "designs/cdeq_pair.json"

[files]
synth = "build/cdeq_pair/1_synth.v"
odb   = "build/cdeq_pair/final.odb"
gds   = "build/cdeq_pair/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cdeq_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_pair_shift.sdc"]

# Slice, hardened once and placed twice
[[macro]]
name = "cdeq_slice"
lef  = "build/cdeq_slice/views/cdeq_slice.lef"
gds  = "build/cdeq_slice/final.gds"
lib  = { slow = "build/cdeq_slice/views/cdeq_slice_SS.lib", typical = "build/cdeq_slice/views/cdeq_slice_TT.lib", fast = "build/cdeq_slice/views/cdeq_slice_FF.lib" }

# SRAMs inside each slice
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"

# Ports that the specification's port budgets leave out
[[timing.port]]
name   = ["clk", "clk_reg", "rst_*"]
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5
