# ============================================================================
# cdeq_pair.toml : sign-off configuration of the test top
# ============================================================================

include = "signoff/cdeq_pair.limits.toml"
design = "designs/cdeq_pair.json"

# Pair build and slice views, unless given with -D build=FOLDER or -D slice=FOLDER
[vars]
build = "build/cdeq_pair"
slice = "build/cdeq_slice"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cdeq_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_pair_shift.sdc"]

# Slice, hardened once and placed twice
[[macro]]
name = "cdeq_slice"
lef  = "$slice/views/cdeq_slice.lef"
gds  = "$slice/final.gds"
lib  = { slow = "$slice/views/cdeq_slice_SS.lib", typical = "$slice/views/cdeq_slice_TT.lib", fast = "$slice/views/cdeq_slice_FF.lib" }

# SRAMs inside each slice
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The reset synchronizers sit inside the slices, where the slice's own run
# checks them, so at this level the crossings are taken on their reason
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_u0_n", "rst_u1_n", "rst_reg_u0_n", "rst_reg_u1_n"]
reason = "each reset port drives one slice reset pin, which enters only that slice's own reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_u0_n", "rst_u1_n", "rst_reg_u0_n", "rst_reg_u1_n"]
reason = "the test bypass hands each reset pin to the slice's registers directly, and the tester holds the resets steady while shifting"

# Bumps of the Equalizer slice specification, section 13.4: 5 points along
# the M9 strap under each 16 um pad. The sources are written by
# scripts/pair_bumps.py.
[power]
workload = "test=workload"
macro_mw.cdeq_slice = 74.5     # the slice's recorded sign-off power, which its Liberty lacks
sources.VDD = [
  ["M9", 14.04, 26.94], ["M9", 14.04, 29.94], ["M9", 14.04, 32.94],
  ["M9", 14.04, 35.94], ["M9", 14.04, 38.94], ["M9", 35.64, 26.94],
  ["M9", 35.64, 29.94], ["M9", 35.64, 32.94], ["M9", 35.64, 35.94],
  ["M9", 35.64, 38.94], ["M9", 57.24, 26.94], ["M9", 57.24, 29.94],
  ["M9", 57.24, 32.94], ["M9", 57.24, 35.94], ["M9", 57.24, 38.94],
  ["M9", 78.84, 26.94], ["M9", 78.84, 29.94], ["M9", 78.84, 32.94],
  ["M9", 78.84, 35.94], ["M9", 78.84, 38.94], ["M9", 100.44, 26.94],
  ["M9", 100.44, 29.94], ["M9", 100.44, 32.94], ["M9", 100.44, 35.94],
  ["M9", 100.44, 38.94], ["M9", 122.04, 26.94], ["M9", 122.04, 29.94],
  ["M9", 122.04, 32.94], ["M9", 122.04, 35.94], ["M9", 122.04, 38.94],
  ["M9", 143.64, 26.94], ["M9", 143.64, 29.94], ["M9", 143.64, 32.94],
  ["M9", 143.64, 35.94], ["M9", 143.64, 38.94], ["M9", 165.24, 26.94],
  ["M9", 165.24, 29.94], ["M9", 165.24, 32.94], ["M9", 165.24, 35.94],
  ["M9", 165.24, 38.94], ["M9", 186.84, 26.94], ["M9", 186.84, 29.94],
  ["M9", 186.84, 32.94], ["M9", 186.84, 35.94], ["M9", 186.84, 38.94],
  ["M9", 14.04, 75.54], ["M9", 14.04, 78.54], ["M9", 14.04, 81.54],
  ["M9", 14.04, 84.54], ["M9", 14.04, 87.54], ["M9", 35.64, 75.54],
  ["M9", 35.64, 78.54], ["M9", 35.64, 81.54], ["M9", 35.64, 84.54],
  ["M9", 35.64, 87.54], ["M9", 57.24, 75.54], ["M9", 57.24, 78.54],
  ["M9", 57.24, 81.54], ["M9", 57.24, 84.54], ["M9", 57.24, 87.54],
  ["M9", 78.84, 75.54], ["M9", 78.84, 78.54], ["M9", 78.84, 81.54],
  ["M9", 78.84, 84.54], ["M9", 78.84, 87.54], ["M9", 100.44, 75.54],
  ["M9", 100.44, 78.54], ["M9", 100.44, 81.54], ["M9", 100.44, 84.54],
  ["M9", 100.44, 87.54], ["M9", 122.04, 75.54], ["M9", 122.04, 78.54],
  ["M9", 122.04, 81.54], ["M9", 122.04, 84.54], ["M9", 122.04, 87.54],
  ["M9", 143.64, 75.54], ["M9", 143.64, 78.54], ["M9", 143.64, 81.54],
  ["M9", 143.64, 84.54], ["M9", 143.64, 87.54], ["M9", 165.24, 75.54],
  ["M9", 165.24, 78.54], ["M9", 165.24, 81.54], ["M9", 165.24, 84.54],
  ["M9", 165.24, 87.54], ["M9", 186.84, 75.54], ["M9", 186.84, 78.54],
  ["M9", 186.84, 81.54], ["M9", 186.84, 84.54], ["M9", 186.84, 87.54],
  ["M9", 14.04, 124.14], ["M9", 14.04, 127.14], ["M9", 14.04, 130.14],
  ["M9", 14.04, 133.14], ["M9", 14.04, 136.14], ["M9", 35.64, 124.14],
  ["M9", 35.64, 127.14], ["M9", 35.64, 130.14], ["M9", 35.64, 133.14],
  ["M9", 35.64, 136.14], ["M9", 57.24, 124.14], ["M9", 57.24, 127.14],
  ["M9", 57.24, 130.14], ["M9", 57.24, 133.14], ["M9", 57.24, 136.14],
  ["M9", 78.84, 124.14], ["M9", 78.84, 127.14], ["M9", 78.84, 130.14],
  ["M9", 78.84, 133.14], ["M9", 78.84, 136.14], ["M9", 100.44, 124.14],
  ["M9", 100.44, 127.14], ["M9", 100.44, 130.14], ["M9", 100.44, 133.14],
  ["M9", 100.44, 136.14], ["M9", 122.04, 124.14], ["M9", 122.04, 127.14],
  ["M9", 122.04, 130.14], ["M9", 122.04, 133.14], ["M9", 122.04, 136.14],
  ["M9", 143.64, 124.14], ["M9", 143.64, 127.14], ["M9", 143.64, 130.14],
  ["M9", 143.64, 133.14], ["M9", 143.64, 136.14], ["M9", 165.24, 124.14],
  ["M9", 165.24, 127.14], ["M9", 165.24, 130.14], ["M9", 165.24, 133.14],
  ["M9", 165.24, 136.14], ["M9", 186.84, 124.14], ["M9", 186.84, 127.14],
  ["M9", 186.84, 130.14], ["M9", 186.84, 133.14], ["M9", 186.84, 136.14],
  ["M9", 14.04, 172.74], ["M9", 14.04, 175.74], ["M9", 14.04, 178.74],
  ["M9", 14.04, 181.74], ["M9", 14.04, 184.74], ["M9", 35.64, 172.74],
  ["M9", 35.64, 175.74], ["M9", 35.64, 178.74], ["M9", 35.64, 181.74],
  ["M9", 35.64, 184.74], ["M9", 57.24, 172.74], ["M9", 57.24, 175.74],
  ["M9", 57.24, 178.74], ["M9", 57.24, 181.74], ["M9", 57.24, 184.74],
  ["M9", 78.84, 172.74], ["M9", 78.84, 175.74], ["M9", 78.84, 178.74],
  ["M9", 78.84, 181.74], ["M9", 78.84, 184.74], ["M9", 100.44, 172.74],
  ["M9", 100.44, 175.74], ["M9", 100.44, 178.74], ["M9", 100.44, 181.74],
  ["M9", 100.44, 184.74], ["M9", 122.04, 172.74], ["M9", 122.04, 175.74],
  ["M9", 122.04, 178.74], ["M9", 122.04, 181.74], ["M9", 122.04, 184.74],
  ["M9", 143.64, 172.74], ["M9", 143.64, 175.74], ["M9", 143.64, 178.74],
  ["M9", 143.64, 181.74], ["M9", 143.64, 184.74], ["M9", 165.24, 172.74],
  ["M9", 165.24, 175.74], ["M9", 165.24, 178.74], ["M9", 165.24, 181.74],
  ["M9", 165.24, 184.74], ["M9", 186.84, 172.74], ["M9", 186.84, 175.74],
  ["M9", 186.84, 178.74], ["M9", 186.84, 181.74], ["M9", 186.84, 184.74]
]
sources.VSS = [
  ["M9", 30.24, 2.64], ["M9", 30.24, 5.64], ["M9", 30.24, 8.64],
  ["M9", 30.24, 11.64], ["M9", 30.24, 14.64], ["M9", 51.84, 2.64],
  ["M9", 51.84, 5.64], ["M9", 51.84, 8.64], ["M9", 51.84, 11.64],
  ["M9", 51.84, 14.64], ["M9", 73.44, 2.64], ["M9", 73.44, 5.64],
  ["M9", 73.44, 8.64], ["M9", 73.44, 11.64], ["M9", 73.44, 14.64],
  ["M9", 95.04, 2.64], ["M9", 95.04, 5.64], ["M9", 95.04, 8.64],
  ["M9", 95.04, 11.64], ["M9", 95.04, 14.64], ["M9", 116.64, 2.64],
  ["M9", 116.64, 5.64], ["M9", 116.64, 8.64], ["M9", 116.64, 11.64],
  ["M9", 116.64, 14.64], ["M9", 138.24, 2.64], ["M9", 138.24, 5.64],
  ["M9", 138.24, 8.64], ["M9", 138.24, 11.64], ["M9", 138.24, 14.64],
  ["M9", 159.84, 2.64], ["M9", 159.84, 5.64], ["M9", 159.84, 8.64],
  ["M9", 159.84, 11.64], ["M9", 159.84, 14.64], ["M9", 181.44, 2.64],
  ["M9", 181.44, 5.64], ["M9", 181.44, 8.64], ["M9", 181.44, 11.64],
  ["M9", 181.44, 14.64], ["M9", 203.04, 2.64], ["M9", 203.04, 5.64],
  ["M9", 203.04, 8.64], ["M9", 203.04, 11.64], ["M9", 203.04, 14.64],
  ["M9", 30.24, 51.24], ["M9", 30.24, 54.24], ["M9", 30.24, 57.24],
  ["M9", 30.24, 60.24], ["M9", 30.24, 63.24], ["M9", 51.84, 51.24],
  ["M9", 51.84, 54.24], ["M9", 51.84, 57.24], ["M9", 51.84, 60.24],
  ["M9", 51.84, 63.24], ["M9", 73.44, 51.24], ["M9", 73.44, 54.24],
  ["M9", 73.44, 57.24], ["M9", 73.44, 60.24], ["M9", 73.44, 63.24],
  ["M9", 95.04, 51.24], ["M9", 95.04, 54.24], ["M9", 95.04, 57.24],
  ["M9", 95.04, 60.24], ["M9", 95.04, 63.24], ["M9", 116.64, 51.24],
  ["M9", 116.64, 54.24], ["M9", 116.64, 57.24], ["M9", 116.64, 60.24],
  ["M9", 116.64, 63.24], ["M9", 138.24, 51.24], ["M9", 138.24, 54.24],
  ["M9", 138.24, 57.24], ["M9", 138.24, 60.24], ["M9", 138.24, 63.24],
  ["M9", 159.84, 51.24], ["M9", 159.84, 54.24], ["M9", 159.84, 57.24],
  ["M9", 159.84, 60.24], ["M9", 159.84, 63.24], ["M9", 181.44, 51.24],
  ["M9", 181.44, 54.24], ["M9", 181.44, 57.24], ["M9", 181.44, 60.24],
  ["M9", 181.44, 63.24], ["M9", 203.04, 51.24], ["M9", 203.04, 54.24],
  ["M9", 203.04, 57.24], ["M9", 203.04, 60.24], ["M9", 203.04, 63.24],
  ["M9", 30.24, 99.84], ["M9", 30.24, 102.84], ["M9", 30.24, 105.84],
  ["M9", 30.24, 108.84], ["M9", 30.24, 111.84], ["M9", 51.84, 99.84],
  ["M9", 51.84, 102.84], ["M9", 51.84, 105.84], ["M9", 51.84, 108.84],
  ["M9", 51.84, 111.84], ["M9", 73.44, 99.84], ["M9", 73.44, 102.84],
  ["M9", 73.44, 105.84], ["M9", 73.44, 108.84], ["M9", 73.44, 111.84],
  ["M9", 95.04, 99.84], ["M9", 95.04, 102.84], ["M9", 95.04, 105.84],
  ["M9", 95.04, 108.84], ["M9", 95.04, 111.84], ["M9", 116.64, 99.84],
  ["M9", 116.64, 102.84], ["M9", 116.64, 105.84], ["M9", 116.64, 108.84],
  ["M9", 116.64, 111.84], ["M9", 138.24, 99.84], ["M9", 138.24, 102.84],
  ["M9", 138.24, 105.84], ["M9", 138.24, 108.84], ["M9", 138.24, 111.84],
  ["M9", 159.84, 99.84], ["M9", 159.84, 102.84], ["M9", 159.84, 105.84],
  ["M9", 159.84, 108.84], ["M9", 159.84, 111.84], ["M9", 181.44, 99.84],
  ["M9", 181.44, 102.84], ["M9", 181.44, 105.84], ["M9", 181.44, 108.84],
  ["M9", 181.44, 111.84], ["M9", 203.04, 99.84], ["M9", 203.04, 102.84],
  ["M9", 203.04, 105.84], ["M9", 203.04, 108.84], ["M9", 203.04, 111.84],
  ["M9", 30.24, 148.44], ["M9", 30.24, 151.44], ["M9", 30.24, 154.44],
  ["M9", 30.24, 157.44], ["M9", 30.24, 160.44], ["M9", 51.84, 148.44],
  ["M9", 51.84, 151.44], ["M9", 51.84, 154.44], ["M9", 51.84, 157.44],
  ["M9", 51.84, 160.44], ["M9", 73.44, 148.44], ["M9", 73.44, 151.44],
  ["M9", 73.44, 154.44], ["M9", 73.44, 157.44], ["M9", 73.44, 160.44],
  ["M9", 95.04, 148.44], ["M9", 95.04, 151.44], ["M9", 95.04, 154.44],
  ["M9", 95.04, 157.44], ["M9", 95.04, 160.44], ["M9", 116.64, 148.44],
  ["M9", 116.64, 151.44], ["M9", 116.64, 154.44], ["M9", 116.64, 157.44],
  ["M9", 116.64, 160.44], ["M9", 138.24, 148.44], ["M9", 138.24, 151.44],
  ["M9", 138.24, 154.44], ["M9", 138.24, 157.44], ["M9", 138.24, 160.44],
  ["M9", 159.84, 148.44], ["M9", 159.84, 151.44], ["M9", 159.84, 154.44],
  ["M9", 159.84, 157.44], ["M9", 159.84, 160.44], ["M9", 181.44, 148.44],
  ["M9", 181.44, 151.44], ["M9", 181.44, 154.44], ["M9", 181.44, 157.44],
  ["M9", 181.44, 160.44], ["M9", 203.04, 148.44], ["M9", 203.04, 151.44],
  ["M9", 203.04, 154.44], ["M9", 203.04, 157.44], ["M9", 203.04, 160.44],
  ["M9", 30.24, 197.04], ["M9", 30.24, 200.04], ["M9", 30.24, 203.04],
  ["M9", 30.24, 206.04], ["M9", 30.24, 209.04], ["M9", 51.84, 197.04],
  ["M9", 51.84, 200.04], ["M9", 51.84, 203.04], ["M9", 51.84, 206.04],
  ["M9", 51.84, 209.04], ["M9", 73.44, 197.04], ["M9", 73.44, 200.04],
  ["M9", 73.44, 203.04], ["M9", 73.44, 206.04], ["M9", 73.44, 209.04],
  ["M9", 95.04, 197.04], ["M9", 95.04, 200.04], ["M9", 95.04, 203.04],
  ["M9", 95.04, 206.04], ["M9", 95.04, 209.04], ["M9", 116.64, 197.04],
  ["M9", 116.64, 200.04], ["M9", 116.64, 203.04], ["M9", 116.64, 206.04],
  ["M9", 116.64, 209.04], ["M9", 138.24, 197.04], ["M9", 138.24, 200.04],
  ["M9", 138.24, 203.04], ["M9", 138.24, 206.04], ["M9", 138.24, 209.04],
  ["M9", 159.84, 197.04], ["M9", 159.84, 200.04], ["M9", 159.84, 203.04],
  ["M9", 159.84, 206.04], ["M9", 159.84, 209.04], ["M9", 181.44, 197.04],
  ["M9", 181.44, 200.04], ["M9", 181.44, 203.04], ["M9", 181.44, 206.04],
  ["M9", 181.44, 209.04], ["M9", 203.04, 197.04], ["M9", 203.04, 200.04],
  ["M9", 203.04, 203.04], ["M9", 203.04, 206.04], ["M9", 203.04, 209.04]
]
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
