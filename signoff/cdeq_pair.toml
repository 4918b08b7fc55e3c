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

# Bumps of the Equalizer slice specification, section 13 (Test top): 15
# points under each 16 um pad, 5 along each of the 3 M9 straps of its group
[power]
workload = "test=workload"
macro_mw.cdeq_slice = 74.2     # the slice's recorded sign-off power, which its Liberty lacks
sources.VDD = [
  ["M9", 11.04, 26.94], ["M9", 14.04, 26.94], ["M9", 17.04, 26.94],
  ["M9", 11.04, 29.94], ["M9", 14.04, 29.94], ["M9", 17.04, 29.94],
  ["M9", 11.04, 32.94], ["M9", 14.04, 32.94], ["M9", 17.04, 32.94],
  ["M9", 11.04, 35.94], ["M9", 14.04, 35.94], ["M9", 17.04, 35.94],
  ["M9", 11.04, 38.94], ["M9", 14.04, 38.94], ["M9", 17.04, 38.94],
  ["M9", 32.64, 26.94], ["M9", 35.64, 26.94], ["M9", 38.64, 26.94],
  ["M9", 32.64, 29.94], ["M9", 35.64, 29.94], ["M9", 38.64, 29.94],
  ["M9", 32.64, 32.94], ["M9", 35.64, 32.94], ["M9", 38.64, 32.94],
  ["M9", 32.64, 35.94], ["M9", 35.64, 35.94], ["M9", 38.64, 35.94],
  ["M9", 32.64, 38.94], ["M9", 35.64, 38.94], ["M9", 38.64, 38.94],
  ["M9", 54.24, 26.94], ["M9", 57.24, 26.94], ["M9", 60.24, 26.94],
  ["M9", 54.24, 29.94], ["M9", 57.24, 29.94], ["M9", 60.24, 29.94],
  ["M9", 54.24, 32.94], ["M9", 57.24, 32.94], ["M9", 60.24, 32.94],
  ["M9", 54.24, 35.94], ["M9", 57.24, 35.94], ["M9", 60.24, 35.94],
  ["M9", 54.24, 38.94], ["M9", 57.24, 38.94], ["M9", 60.24, 38.94],
  ["M9", 75.84, 26.94], ["M9", 78.84, 26.94], ["M9", 81.84, 26.94],
  ["M9", 75.84, 29.94], ["M9", 78.84, 29.94], ["M9", 81.84, 29.94],
  ["M9", 75.84, 32.94], ["M9", 78.84, 32.94], ["M9", 81.84, 32.94],
  ["M9", 75.84, 35.94], ["M9", 78.84, 35.94], ["M9", 81.84, 35.94],
  ["M9", 75.84, 38.94], ["M9", 78.84, 38.94], ["M9", 81.84, 38.94],
  ["M9", 97.44, 26.94], ["M9", 100.44, 26.94], ["M9", 103.44, 26.94],
  ["M9", 97.44, 29.94], ["M9", 100.44, 29.94], ["M9", 103.44, 29.94],
  ["M9", 97.44, 32.94], ["M9", 100.44, 32.94], ["M9", 103.44, 32.94],
  ["M9", 97.44, 35.94], ["M9", 100.44, 35.94], ["M9", 103.44, 35.94],
  ["M9", 97.44, 38.94], ["M9", 100.44, 38.94], ["M9", 103.44, 38.94],
  ["M9", 119.04, 26.94], ["M9", 122.04, 26.94], ["M9", 125.04, 26.94],
  ["M9", 119.04, 29.94], ["M9", 122.04, 29.94], ["M9", 125.04, 29.94],
  ["M9", 119.04, 32.94], ["M9", 122.04, 32.94], ["M9", 125.04, 32.94],
  ["M9", 119.04, 35.94], ["M9", 122.04, 35.94], ["M9", 125.04, 35.94],
  ["M9", 119.04, 38.94], ["M9", 122.04, 38.94], ["M9", 125.04, 38.94],
  ["M9", 140.64, 26.94], ["M9", 143.64, 26.94], ["M9", 146.64, 26.94],
  ["M9", 140.64, 29.94], ["M9", 143.64, 29.94], ["M9", 146.64, 29.94],
  ["M9", 140.64, 32.94], ["M9", 143.64, 32.94], ["M9", 146.64, 32.94],
  ["M9", 140.64, 35.94], ["M9", 143.64, 35.94], ["M9", 146.64, 35.94],
  ["M9", 140.64, 38.94], ["M9", 143.64, 38.94], ["M9", 146.64, 38.94],
  ["M9", 162.24, 26.94], ["M9", 165.24, 26.94], ["M9", 168.24, 26.94],
  ["M9", 162.24, 29.94], ["M9", 165.24, 29.94], ["M9", 168.24, 29.94],
  ["M9", 162.24, 32.94], ["M9", 165.24, 32.94], ["M9", 168.24, 32.94],
  ["M9", 162.24, 35.94], ["M9", 165.24, 35.94], ["M9", 168.24, 35.94],
  ["M9", 162.24, 38.94], ["M9", 165.24, 38.94], ["M9", 168.24, 38.94],
  ["M9", 183.84, 26.94], ["M9", 186.84, 26.94], ["M9", 189.84, 26.94],
  ["M9", 183.84, 29.94], ["M9", 186.84, 29.94], ["M9", 189.84, 29.94],
  ["M9", 183.84, 32.94], ["M9", 186.84, 32.94], ["M9", 189.84, 32.94],
  ["M9", 183.84, 35.94], ["M9", 186.84, 35.94], ["M9", 189.84, 35.94],
  ["M9", 183.84, 38.94], ["M9", 186.84, 38.94], ["M9", 189.84, 38.94],
  ["M9", 11.04, 75.54], ["M9", 14.04, 75.54], ["M9", 17.04, 75.54],
  ["M9", 11.04, 78.54], ["M9", 14.04, 78.54], ["M9", 17.04, 78.54],
  ["M9", 11.04, 81.54], ["M9", 14.04, 81.54], ["M9", 17.04, 81.54],
  ["M9", 11.04, 84.54], ["M9", 14.04, 84.54], ["M9", 17.04, 84.54],
  ["M9", 11.04, 87.54], ["M9", 14.04, 87.54], ["M9", 17.04, 87.54],
  ["M9", 32.64, 75.54], ["M9", 35.64, 75.54], ["M9", 38.64, 75.54],
  ["M9", 32.64, 78.54], ["M9", 35.64, 78.54], ["M9", 38.64, 78.54],
  ["M9", 32.64, 81.54], ["M9", 35.64, 81.54], ["M9", 38.64, 81.54],
  ["M9", 32.64, 84.54], ["M9", 35.64, 84.54], ["M9", 38.64, 84.54],
  ["M9", 32.64, 87.54], ["M9", 35.64, 87.54], ["M9", 38.64, 87.54],
  ["M9", 54.24, 75.54], ["M9", 57.24, 75.54], ["M9", 60.24, 75.54],
  ["M9", 54.24, 78.54], ["M9", 57.24, 78.54], ["M9", 60.24, 78.54],
  ["M9", 54.24, 81.54], ["M9", 57.24, 81.54], ["M9", 60.24, 81.54],
  ["M9", 54.24, 84.54], ["M9", 57.24, 84.54], ["M9", 60.24, 84.54],
  ["M9", 54.24, 87.54], ["M9", 57.24, 87.54], ["M9", 60.24, 87.54],
  ["M9", 75.84, 75.54], ["M9", 78.84, 75.54], ["M9", 81.84, 75.54],
  ["M9", 75.84, 78.54], ["M9", 78.84, 78.54], ["M9", 81.84, 78.54],
  ["M9", 75.84, 81.54], ["M9", 78.84, 81.54], ["M9", 81.84, 81.54],
  ["M9", 75.84, 84.54], ["M9", 78.84, 84.54], ["M9", 81.84, 84.54],
  ["M9", 75.84, 87.54], ["M9", 78.84, 87.54], ["M9", 81.84, 87.54],
  ["M9", 97.44, 75.54], ["M9", 100.44, 75.54], ["M9", 103.44, 75.54],
  ["M9", 97.44, 78.54], ["M9", 100.44, 78.54], ["M9", 103.44, 78.54],
  ["M9", 97.44, 81.54], ["M9", 100.44, 81.54], ["M9", 103.44, 81.54],
  ["M9", 97.44, 84.54], ["M9", 100.44, 84.54], ["M9", 103.44, 84.54],
  ["M9", 97.44, 87.54], ["M9", 100.44, 87.54], ["M9", 103.44, 87.54],
  ["M9", 119.04, 75.54], ["M9", 122.04, 75.54], ["M9", 125.04, 75.54],
  ["M9", 119.04, 78.54], ["M9", 122.04, 78.54], ["M9", 125.04, 78.54],
  ["M9", 119.04, 81.54], ["M9", 122.04, 81.54], ["M9", 125.04, 81.54],
  ["M9", 119.04, 84.54], ["M9", 122.04, 84.54], ["M9", 125.04, 84.54],
  ["M9", 119.04, 87.54], ["M9", 122.04, 87.54], ["M9", 125.04, 87.54],
  ["M9", 140.64, 75.54], ["M9", 143.64, 75.54], ["M9", 146.64, 75.54],
  ["M9", 140.64, 78.54], ["M9", 143.64, 78.54], ["M9", 146.64, 78.54],
  ["M9", 140.64, 81.54], ["M9", 143.64, 81.54], ["M9", 146.64, 81.54],
  ["M9", 140.64, 84.54], ["M9", 143.64, 84.54], ["M9", 146.64, 84.54],
  ["M9", 140.64, 87.54], ["M9", 143.64, 87.54], ["M9", 146.64, 87.54],
  ["M9", 162.24, 75.54], ["M9", 165.24, 75.54], ["M9", 168.24, 75.54],
  ["M9", 162.24, 78.54], ["M9", 165.24, 78.54], ["M9", 168.24, 78.54],
  ["M9", 162.24, 81.54], ["M9", 165.24, 81.54], ["M9", 168.24, 81.54],
  ["M9", 162.24, 84.54], ["M9", 165.24, 84.54], ["M9", 168.24, 84.54],
  ["M9", 162.24, 87.54], ["M9", 165.24, 87.54], ["M9", 168.24, 87.54],
  ["M9", 183.84, 75.54], ["M9", 186.84, 75.54], ["M9", 189.84, 75.54],
  ["M9", 183.84, 78.54], ["M9", 186.84, 78.54], ["M9", 189.84, 78.54],
  ["M9", 183.84, 81.54], ["M9", 186.84, 81.54], ["M9", 189.84, 81.54],
  ["M9", 183.84, 84.54], ["M9", 186.84, 84.54], ["M9", 189.84, 84.54],
  ["M9", 183.84, 87.54], ["M9", 186.84, 87.54], ["M9", 189.84, 87.54],
  ["M9", 11.04, 124.14], ["M9", 14.04, 124.14], ["M9", 17.04, 124.14],
  ["M9", 11.04, 127.14], ["M9", 14.04, 127.14], ["M9", 17.04, 127.14],
  ["M9", 11.04, 130.14], ["M9", 14.04, 130.14], ["M9", 17.04, 130.14],
  ["M9", 11.04, 133.14], ["M9", 14.04, 133.14], ["M9", 17.04, 133.14],
  ["M9", 11.04, 136.14], ["M9", 14.04, 136.14], ["M9", 17.04, 136.14],
  ["M9", 32.64, 124.14], ["M9", 35.64, 124.14], ["M9", 38.64, 124.14],
  ["M9", 32.64, 127.14], ["M9", 35.64, 127.14], ["M9", 38.64, 127.14],
  ["M9", 32.64, 130.14], ["M9", 35.64, 130.14], ["M9", 38.64, 130.14],
  ["M9", 32.64, 133.14], ["M9", 35.64, 133.14], ["M9", 38.64, 133.14],
  ["M9", 32.64, 136.14], ["M9", 35.64, 136.14], ["M9", 38.64, 136.14],
  ["M9", 54.24, 124.14], ["M9", 57.24, 124.14], ["M9", 60.24, 124.14],
  ["M9", 54.24, 127.14], ["M9", 57.24, 127.14], ["M9", 60.24, 127.14],
  ["M9", 54.24, 130.14], ["M9", 57.24, 130.14], ["M9", 60.24, 130.14],
  ["M9", 54.24, 133.14], ["M9", 57.24, 133.14], ["M9", 60.24, 133.14],
  ["M9", 54.24, 136.14], ["M9", 57.24, 136.14], ["M9", 60.24, 136.14],
  ["M9", 75.84, 124.14], ["M9", 78.84, 124.14], ["M9", 81.84, 124.14],
  ["M9", 75.84, 127.14], ["M9", 78.84, 127.14], ["M9", 81.84, 127.14],
  ["M9", 75.84, 130.14], ["M9", 78.84, 130.14], ["M9", 81.84, 130.14],
  ["M9", 75.84, 133.14], ["M9", 78.84, 133.14], ["M9", 81.84, 133.14],
  ["M9", 75.84, 136.14], ["M9", 78.84, 136.14], ["M9", 81.84, 136.14],
  ["M9", 97.44, 124.14], ["M9", 100.44, 124.14], ["M9", 103.44, 124.14],
  ["M9", 97.44, 127.14], ["M9", 100.44, 127.14], ["M9", 103.44, 127.14],
  ["M9", 97.44, 130.14], ["M9", 100.44, 130.14], ["M9", 103.44, 130.14],
  ["M9", 97.44, 133.14], ["M9", 100.44, 133.14], ["M9", 103.44, 133.14],
  ["M9", 97.44, 136.14], ["M9", 100.44, 136.14], ["M9", 103.44, 136.14],
  ["M9", 119.04, 124.14], ["M9", 122.04, 124.14], ["M9", 125.04, 124.14],
  ["M9", 119.04, 127.14], ["M9", 122.04, 127.14], ["M9", 125.04, 127.14],
  ["M9", 119.04, 130.14], ["M9", 122.04, 130.14], ["M9", 125.04, 130.14],
  ["M9", 119.04, 133.14], ["M9", 122.04, 133.14], ["M9", 125.04, 133.14],
  ["M9", 119.04, 136.14], ["M9", 122.04, 136.14], ["M9", 125.04, 136.14],
  ["M9", 140.64, 124.14], ["M9", 143.64, 124.14], ["M9", 146.64, 124.14],
  ["M9", 140.64, 127.14], ["M9", 143.64, 127.14], ["M9", 146.64, 127.14],
  ["M9", 140.64, 130.14], ["M9", 143.64, 130.14], ["M9", 146.64, 130.14],
  ["M9", 140.64, 133.14], ["M9", 143.64, 133.14], ["M9", 146.64, 133.14],
  ["M9", 140.64, 136.14], ["M9", 143.64, 136.14], ["M9", 146.64, 136.14],
  ["M9", 162.24, 124.14], ["M9", 165.24, 124.14], ["M9", 168.24, 124.14],
  ["M9", 162.24, 127.14], ["M9", 165.24, 127.14], ["M9", 168.24, 127.14],
  ["M9", 162.24, 130.14], ["M9", 165.24, 130.14], ["M9", 168.24, 130.14],
  ["M9", 162.24, 133.14], ["M9", 165.24, 133.14], ["M9", 168.24, 133.14],
  ["M9", 162.24, 136.14], ["M9", 165.24, 136.14], ["M9", 168.24, 136.14],
  ["M9", 183.84, 124.14], ["M9", 186.84, 124.14], ["M9", 189.84, 124.14],
  ["M9", 183.84, 127.14], ["M9", 186.84, 127.14], ["M9", 189.84, 127.14],
  ["M9", 183.84, 130.14], ["M9", 186.84, 130.14], ["M9", 189.84, 130.14],
  ["M9", 183.84, 133.14], ["M9", 186.84, 133.14], ["M9", 189.84, 133.14],
  ["M9", 183.84, 136.14], ["M9", 186.84, 136.14], ["M9", 189.84, 136.14],
  ["M9", 11.04, 172.74], ["M9", 14.04, 172.74], ["M9", 17.04, 172.74],
  ["M9", 11.04, 175.74], ["M9", 14.04, 175.74], ["M9", 17.04, 175.74],
  ["M9", 11.04, 178.74], ["M9", 14.04, 178.74], ["M9", 17.04, 178.74],
  ["M9", 11.04, 181.74], ["M9", 14.04, 181.74], ["M9", 17.04, 181.74],
  ["M9", 11.04, 184.74], ["M9", 14.04, 184.74], ["M9", 17.04, 184.74],
  ["M9", 32.64, 172.74], ["M9", 35.64, 172.74], ["M9", 38.64, 172.74],
  ["M9", 32.64, 175.74], ["M9", 35.64, 175.74], ["M9", 38.64, 175.74],
  ["M9", 32.64, 178.74], ["M9", 35.64, 178.74], ["M9", 38.64, 178.74],
  ["M9", 32.64, 181.74], ["M9", 35.64, 181.74], ["M9", 38.64, 181.74],
  ["M9", 32.64, 184.74], ["M9", 35.64, 184.74], ["M9", 38.64, 184.74],
  ["M9", 54.24, 172.74], ["M9", 57.24, 172.74], ["M9", 60.24, 172.74],
  ["M9", 54.24, 175.74], ["M9", 57.24, 175.74], ["M9", 60.24, 175.74],
  ["M9", 54.24, 178.74], ["M9", 57.24, 178.74], ["M9", 60.24, 178.74],
  ["M9", 54.24, 181.74], ["M9", 57.24, 181.74], ["M9", 60.24, 181.74],
  ["M9", 54.24, 184.74], ["M9", 57.24, 184.74], ["M9", 60.24, 184.74],
  ["M9", 75.84, 172.74], ["M9", 78.84, 172.74], ["M9", 81.84, 172.74],
  ["M9", 75.84, 175.74], ["M9", 78.84, 175.74], ["M9", 81.84, 175.74],
  ["M9", 75.84, 178.74], ["M9", 78.84, 178.74], ["M9", 81.84, 178.74],
  ["M9", 75.84, 181.74], ["M9", 78.84, 181.74], ["M9", 81.84, 181.74],
  ["M9", 75.84, 184.74], ["M9", 78.84, 184.74], ["M9", 81.84, 184.74],
  ["M9", 97.44, 172.74], ["M9", 100.44, 172.74], ["M9", 103.44, 172.74],
  ["M9", 97.44, 175.74], ["M9", 100.44, 175.74], ["M9", 103.44, 175.74],
  ["M9", 97.44, 178.74], ["M9", 100.44, 178.74], ["M9", 103.44, 178.74],
  ["M9", 97.44, 181.74], ["M9", 100.44, 181.74], ["M9", 103.44, 181.74],
  ["M9", 97.44, 184.74], ["M9", 100.44, 184.74], ["M9", 103.44, 184.74],
  ["M9", 119.04, 172.74], ["M9", 122.04, 172.74], ["M9", 125.04, 172.74],
  ["M9", 119.04, 175.74], ["M9", 122.04, 175.74], ["M9", 125.04, 175.74],
  ["M9", 119.04, 178.74], ["M9", 122.04, 178.74], ["M9", 125.04, 178.74],
  ["M9", 119.04, 181.74], ["M9", 122.04, 181.74], ["M9", 125.04, 181.74],
  ["M9", 119.04, 184.74], ["M9", 122.04, 184.74], ["M9", 125.04, 184.74],
  ["M9", 140.64, 172.74], ["M9", 143.64, 172.74], ["M9", 146.64, 172.74],
  ["M9", 140.64, 175.74], ["M9", 143.64, 175.74], ["M9", 146.64, 175.74],
  ["M9", 140.64, 178.74], ["M9", 143.64, 178.74], ["M9", 146.64, 178.74],
  ["M9", 140.64, 181.74], ["M9", 143.64, 181.74], ["M9", 146.64, 181.74],
  ["M9", 140.64, 184.74], ["M9", 143.64, 184.74], ["M9", 146.64, 184.74],
  ["M9", 162.24, 172.74], ["M9", 165.24, 172.74], ["M9", 168.24, 172.74],
  ["M9", 162.24, 175.74], ["M9", 165.24, 175.74], ["M9", 168.24, 175.74],
  ["M9", 162.24, 178.74], ["M9", 165.24, 178.74], ["M9", 168.24, 178.74],
  ["M9", 162.24, 181.74], ["M9", 165.24, 181.74], ["M9", 168.24, 181.74],
  ["M9", 162.24, 184.74], ["M9", 165.24, 184.74], ["M9", 168.24, 184.74],
  ["M9", 183.84, 172.74], ["M9", 186.84, 172.74], ["M9", 189.84, 172.74],
  ["M9", 183.84, 175.74], ["M9", 186.84, 175.74], ["M9", 189.84, 175.74],
  ["M9", 183.84, 178.74], ["M9", 186.84, 178.74], ["M9", 189.84, 178.74],
  ["M9", 183.84, 181.74], ["M9", 186.84, 181.74], ["M9", 189.84, 181.74],
  ["M9", 183.84, 184.74], ["M9", 186.84, 184.74], ["M9", 189.84, 184.74]
]
sources.VSS = [
  ["M9", 21.84, 2.64], ["M9", 24.84, 2.64], ["M9", 27.84, 2.64],
  ["M9", 21.84, 5.64], ["M9", 24.84, 5.64], ["M9", 27.84, 5.64],
  ["M9", 21.84, 8.64], ["M9", 24.84, 8.64], ["M9", 27.84, 8.64],
  ["M9", 21.84, 11.64], ["M9", 24.84, 11.64], ["M9", 27.84, 11.64],
  ["M9", 21.84, 14.64], ["M9", 24.84, 14.64], ["M9", 27.84, 14.64],
  ["M9", 43.44, 2.64], ["M9", 46.44, 2.64], ["M9", 49.44, 2.64],
  ["M9", 43.44, 5.64], ["M9", 46.44, 5.64], ["M9", 49.44, 5.64],
  ["M9", 43.44, 8.64], ["M9", 46.44, 8.64], ["M9", 49.44, 8.64],
  ["M9", 43.44, 11.64], ["M9", 46.44, 11.64], ["M9", 49.44, 11.64],
  ["M9", 43.44, 14.64], ["M9", 46.44, 14.64], ["M9", 49.44, 14.64],
  ["M9", 65.04, 2.64], ["M9", 68.04, 2.64], ["M9", 71.04, 2.64],
  ["M9", 65.04, 5.64], ["M9", 68.04, 5.64], ["M9", 71.04, 5.64],
  ["M9", 65.04, 8.64], ["M9", 68.04, 8.64], ["M9", 71.04, 8.64],
  ["M9", 65.04, 11.64], ["M9", 68.04, 11.64], ["M9", 71.04, 11.64],
  ["M9", 65.04, 14.64], ["M9", 68.04, 14.64], ["M9", 71.04, 14.64],
  ["M9", 86.64, 2.64], ["M9", 89.64, 2.64], ["M9", 92.64, 2.64],
  ["M9", 86.64, 5.64], ["M9", 89.64, 5.64], ["M9", 92.64, 5.64],
  ["M9", 86.64, 8.64], ["M9", 89.64, 8.64], ["M9", 92.64, 8.64],
  ["M9", 86.64, 11.64], ["M9", 89.64, 11.64], ["M9", 92.64, 11.64],
  ["M9", 86.64, 14.64], ["M9", 89.64, 14.64], ["M9", 92.64, 14.64],
  ["M9", 108.24, 2.64], ["M9", 111.24, 2.64], ["M9", 114.24, 2.64],
  ["M9", 108.24, 5.64], ["M9", 111.24, 5.64], ["M9", 114.24, 5.64],
  ["M9", 108.24, 8.64], ["M9", 111.24, 8.64], ["M9", 114.24, 8.64],
  ["M9", 108.24, 11.64], ["M9", 111.24, 11.64], ["M9", 114.24, 11.64],
  ["M9", 108.24, 14.64], ["M9", 111.24, 14.64], ["M9", 114.24, 14.64],
  ["M9", 129.84, 2.64], ["M9", 132.84, 2.64], ["M9", 135.84, 2.64],
  ["M9", 129.84, 5.64], ["M9", 132.84, 5.64], ["M9", 135.84, 5.64],
  ["M9", 129.84, 8.64], ["M9", 132.84, 8.64], ["M9", 135.84, 8.64],
  ["M9", 129.84, 11.64], ["M9", 132.84, 11.64], ["M9", 135.84, 11.64],
  ["M9", 129.84, 14.64], ["M9", 132.84, 14.64], ["M9", 135.84, 14.64],
  ["M9", 151.44, 2.64], ["M9", 154.44, 2.64], ["M9", 157.44, 2.64],
  ["M9", 151.44, 5.64], ["M9", 154.44, 5.64], ["M9", 157.44, 5.64],
  ["M9", 151.44, 8.64], ["M9", 154.44, 8.64], ["M9", 157.44, 8.64],
  ["M9", 151.44, 11.64], ["M9", 154.44, 11.64], ["M9", 157.44, 11.64],
  ["M9", 151.44, 14.64], ["M9", 154.44, 14.64], ["M9", 157.44, 14.64],
  ["M9", 173.04, 2.64], ["M9", 176.04, 2.64], ["M9", 179.04, 2.64],
  ["M9", 173.04, 5.64], ["M9", 176.04, 5.64], ["M9", 179.04, 5.64],
  ["M9", 173.04, 8.64], ["M9", 176.04, 8.64], ["M9", 179.04, 8.64],
  ["M9", 173.04, 11.64], ["M9", 176.04, 11.64], ["M9", 179.04, 11.64],
  ["M9", 173.04, 14.64], ["M9", 176.04, 14.64], ["M9", 179.04, 14.64],
  ["M9", 194.64, 2.64], ["M9", 197.64, 2.64], ["M9", 200.64, 2.64],
  ["M9", 194.64, 5.64], ["M9", 197.64, 5.64], ["M9", 200.64, 5.64],
  ["M9", 194.64, 8.64], ["M9", 197.64, 8.64], ["M9", 200.64, 8.64],
  ["M9", 194.64, 11.64], ["M9", 197.64, 11.64], ["M9", 200.64, 11.64],
  ["M9", 194.64, 14.64], ["M9", 197.64, 14.64], ["M9", 200.64, 14.64],
  ["M9", 21.84, 51.24], ["M9", 24.84, 51.24], ["M9", 27.84, 51.24],
  ["M9", 21.84, 54.24], ["M9", 24.84, 54.24], ["M9", 27.84, 54.24],
  ["M9", 21.84, 57.24], ["M9", 24.84, 57.24], ["M9", 27.84, 57.24],
  ["M9", 21.84, 60.24], ["M9", 24.84, 60.24], ["M9", 27.84, 60.24],
  ["M9", 21.84, 63.24], ["M9", 24.84, 63.24], ["M9", 27.84, 63.24],
  ["M9", 43.44, 51.24], ["M9", 46.44, 51.24], ["M9", 49.44, 51.24],
  ["M9", 43.44, 54.24], ["M9", 46.44, 54.24], ["M9", 49.44, 54.24],
  ["M9", 43.44, 57.24], ["M9", 46.44, 57.24], ["M9", 49.44, 57.24],
  ["M9", 43.44, 60.24], ["M9", 46.44, 60.24], ["M9", 49.44, 60.24],
  ["M9", 43.44, 63.24], ["M9", 46.44, 63.24], ["M9", 49.44, 63.24],
  ["M9", 65.04, 51.24], ["M9", 68.04, 51.24], ["M9", 71.04, 51.24],
  ["M9", 65.04, 54.24], ["M9", 68.04, 54.24], ["M9", 71.04, 54.24],
  ["M9", 65.04, 57.24], ["M9", 68.04, 57.24], ["M9", 71.04, 57.24],
  ["M9", 65.04, 60.24], ["M9", 68.04, 60.24], ["M9", 71.04, 60.24],
  ["M9", 65.04, 63.24], ["M9", 68.04, 63.24], ["M9", 71.04, 63.24],
  ["M9", 86.64, 51.24], ["M9", 89.64, 51.24], ["M9", 92.64, 51.24],
  ["M9", 86.64, 54.24], ["M9", 89.64, 54.24], ["M9", 92.64, 54.24],
  ["M9", 86.64, 57.24], ["M9", 89.64, 57.24], ["M9", 92.64, 57.24],
  ["M9", 86.64, 60.24], ["M9", 89.64, 60.24], ["M9", 92.64, 60.24],
  ["M9", 86.64, 63.24], ["M9", 89.64, 63.24], ["M9", 92.64, 63.24],
  ["M9", 108.24, 51.24], ["M9", 111.24, 51.24], ["M9", 114.24, 51.24],
  ["M9", 108.24, 54.24], ["M9", 111.24, 54.24], ["M9", 114.24, 54.24],
  ["M9", 108.24, 57.24], ["M9", 111.24, 57.24], ["M9", 114.24, 57.24],
  ["M9", 108.24, 60.24], ["M9", 111.24, 60.24], ["M9", 114.24, 60.24],
  ["M9", 108.24, 63.24], ["M9", 111.24, 63.24], ["M9", 114.24, 63.24],
  ["M9", 129.84, 51.24], ["M9", 132.84, 51.24], ["M9", 135.84, 51.24],
  ["M9", 129.84, 54.24], ["M9", 132.84, 54.24], ["M9", 135.84, 54.24],
  ["M9", 129.84, 57.24], ["M9", 132.84, 57.24], ["M9", 135.84, 57.24],
  ["M9", 129.84, 60.24], ["M9", 132.84, 60.24], ["M9", 135.84, 60.24],
  ["M9", 129.84, 63.24], ["M9", 132.84, 63.24], ["M9", 135.84, 63.24],
  ["M9", 151.44, 51.24], ["M9", 154.44, 51.24], ["M9", 157.44, 51.24],
  ["M9", 151.44, 54.24], ["M9", 154.44, 54.24], ["M9", 157.44, 54.24],
  ["M9", 151.44, 57.24], ["M9", 154.44, 57.24], ["M9", 157.44, 57.24],
  ["M9", 151.44, 60.24], ["M9", 154.44, 60.24], ["M9", 157.44, 60.24],
  ["M9", 151.44, 63.24], ["M9", 154.44, 63.24], ["M9", 157.44, 63.24],
  ["M9", 173.04, 51.24], ["M9", 176.04, 51.24], ["M9", 179.04, 51.24],
  ["M9", 173.04, 54.24], ["M9", 176.04, 54.24], ["M9", 179.04, 54.24],
  ["M9", 173.04, 57.24], ["M9", 176.04, 57.24], ["M9", 179.04, 57.24],
  ["M9", 173.04, 60.24], ["M9", 176.04, 60.24], ["M9", 179.04, 60.24],
  ["M9", 173.04, 63.24], ["M9", 176.04, 63.24], ["M9", 179.04, 63.24],
  ["M9", 194.64, 51.24], ["M9", 197.64, 51.24], ["M9", 200.64, 51.24],
  ["M9", 194.64, 54.24], ["M9", 197.64, 54.24], ["M9", 200.64, 54.24],
  ["M9", 194.64, 57.24], ["M9", 197.64, 57.24], ["M9", 200.64, 57.24],
  ["M9", 194.64, 60.24], ["M9", 197.64, 60.24], ["M9", 200.64, 60.24],
  ["M9", 194.64, 63.24], ["M9", 197.64, 63.24], ["M9", 200.64, 63.24],
  ["M9", 21.84, 99.84], ["M9", 24.84, 99.84], ["M9", 27.84, 99.84],
  ["M9", 21.84, 102.84], ["M9", 24.84, 102.84], ["M9", 27.84, 102.84],
  ["M9", 21.84, 105.84], ["M9", 24.84, 105.84], ["M9", 27.84, 105.84],
  ["M9", 21.84, 108.84], ["M9", 24.84, 108.84], ["M9", 27.84, 108.84],
  ["M9", 21.84, 111.84], ["M9", 24.84, 111.84], ["M9", 27.84, 111.84],
  ["M9", 43.44, 99.84], ["M9", 46.44, 99.84], ["M9", 49.44, 99.84],
  ["M9", 43.44, 102.84], ["M9", 46.44, 102.84], ["M9", 49.44, 102.84],
  ["M9", 43.44, 105.84], ["M9", 46.44, 105.84], ["M9", 49.44, 105.84],
  ["M9", 43.44, 108.84], ["M9", 46.44, 108.84], ["M9", 49.44, 108.84],
  ["M9", 43.44, 111.84], ["M9", 46.44, 111.84], ["M9", 49.44, 111.84],
  ["M9", 65.04, 99.84], ["M9", 68.04, 99.84], ["M9", 71.04, 99.84],
  ["M9", 65.04, 102.84], ["M9", 68.04, 102.84], ["M9", 71.04, 102.84],
  ["M9", 65.04, 105.84], ["M9", 68.04, 105.84], ["M9", 71.04, 105.84],
  ["M9", 65.04, 108.84], ["M9", 68.04, 108.84], ["M9", 71.04, 108.84],
  ["M9", 65.04, 111.84], ["M9", 68.04, 111.84], ["M9", 71.04, 111.84],
  ["M9", 86.64, 99.84], ["M9", 89.64, 99.84], ["M9", 92.64, 99.84],
  ["M9", 86.64, 102.84], ["M9", 89.64, 102.84], ["M9", 92.64, 102.84],
  ["M9", 86.64, 105.84], ["M9", 89.64, 105.84], ["M9", 92.64, 105.84],
  ["M9", 86.64, 108.84], ["M9", 89.64, 108.84], ["M9", 92.64, 108.84],
  ["M9", 86.64, 111.84], ["M9", 89.64, 111.84], ["M9", 92.64, 111.84],
  ["M9", 108.24, 99.84], ["M9", 111.24, 99.84], ["M9", 114.24, 99.84],
  ["M9", 108.24, 102.84], ["M9", 111.24, 102.84], ["M9", 114.24, 102.84],
  ["M9", 108.24, 105.84], ["M9", 111.24, 105.84], ["M9", 114.24, 105.84],
  ["M9", 108.24, 108.84], ["M9", 111.24, 108.84], ["M9", 114.24, 108.84],
  ["M9", 108.24, 111.84], ["M9", 111.24, 111.84], ["M9", 114.24, 111.84],
  ["M9", 129.84, 99.84], ["M9", 132.84, 99.84], ["M9", 135.84, 99.84],
  ["M9", 129.84, 102.84], ["M9", 132.84, 102.84], ["M9", 135.84, 102.84],
  ["M9", 129.84, 105.84], ["M9", 132.84, 105.84], ["M9", 135.84, 105.84],
  ["M9", 129.84, 108.84], ["M9", 132.84, 108.84], ["M9", 135.84, 108.84],
  ["M9", 129.84, 111.84], ["M9", 132.84, 111.84], ["M9", 135.84, 111.84],
  ["M9", 151.44, 99.84], ["M9", 154.44, 99.84], ["M9", 157.44, 99.84],
  ["M9", 151.44, 102.84], ["M9", 154.44, 102.84], ["M9", 157.44, 102.84],
  ["M9", 151.44, 105.84], ["M9", 154.44, 105.84], ["M9", 157.44, 105.84],
  ["M9", 151.44, 108.84], ["M9", 154.44, 108.84], ["M9", 157.44, 108.84],
  ["M9", 151.44, 111.84], ["M9", 154.44, 111.84], ["M9", 157.44, 111.84],
  ["M9", 173.04, 99.84], ["M9", 176.04, 99.84], ["M9", 179.04, 99.84],
  ["M9", 173.04, 102.84], ["M9", 176.04, 102.84], ["M9", 179.04, 102.84],
  ["M9", 173.04, 105.84], ["M9", 176.04, 105.84], ["M9", 179.04, 105.84],
  ["M9", 173.04, 108.84], ["M9", 176.04, 108.84], ["M9", 179.04, 108.84],
  ["M9", 173.04, 111.84], ["M9", 176.04, 111.84], ["M9", 179.04, 111.84],
  ["M9", 194.64, 99.84], ["M9", 197.64, 99.84], ["M9", 200.64, 99.84],
  ["M9", 194.64, 102.84], ["M9", 197.64, 102.84], ["M9", 200.64, 102.84],
  ["M9", 194.64, 105.84], ["M9", 197.64, 105.84], ["M9", 200.64, 105.84],
  ["M9", 194.64, 108.84], ["M9", 197.64, 108.84], ["M9", 200.64, 108.84],
  ["M9", 194.64, 111.84], ["M9", 197.64, 111.84], ["M9", 200.64, 111.84],
  ["M9", 21.84, 148.44], ["M9", 24.84, 148.44], ["M9", 27.84, 148.44],
  ["M9", 21.84, 151.44], ["M9", 24.84, 151.44], ["M9", 27.84, 151.44],
  ["M9", 21.84, 154.44], ["M9", 24.84, 154.44], ["M9", 27.84, 154.44],
  ["M9", 21.84, 157.44], ["M9", 24.84, 157.44], ["M9", 27.84, 157.44],
  ["M9", 21.84, 160.44], ["M9", 24.84, 160.44], ["M9", 27.84, 160.44],
  ["M9", 43.44, 148.44], ["M9", 46.44, 148.44], ["M9", 49.44, 148.44],
  ["M9", 43.44, 151.44], ["M9", 46.44, 151.44], ["M9", 49.44, 151.44],
  ["M9", 43.44, 154.44], ["M9", 46.44, 154.44], ["M9", 49.44, 154.44],
  ["M9", 43.44, 157.44], ["M9", 46.44, 157.44], ["M9", 49.44, 157.44],
  ["M9", 43.44, 160.44], ["M9", 46.44, 160.44], ["M9", 49.44, 160.44],
  ["M9", 65.04, 148.44], ["M9", 68.04, 148.44], ["M9", 71.04, 148.44],
  ["M9", 65.04, 151.44], ["M9", 68.04, 151.44], ["M9", 71.04, 151.44],
  ["M9", 65.04, 154.44], ["M9", 68.04, 154.44], ["M9", 71.04, 154.44],
  ["M9", 65.04, 157.44], ["M9", 68.04, 157.44], ["M9", 71.04, 157.44],
  ["M9", 65.04, 160.44], ["M9", 68.04, 160.44], ["M9", 71.04, 160.44],
  ["M9", 86.64, 148.44], ["M9", 89.64, 148.44], ["M9", 92.64, 148.44],
  ["M9", 86.64, 151.44], ["M9", 89.64, 151.44], ["M9", 92.64, 151.44],
  ["M9", 86.64, 154.44], ["M9", 89.64, 154.44], ["M9", 92.64, 154.44],
  ["M9", 86.64, 157.44], ["M9", 89.64, 157.44], ["M9", 92.64, 157.44],
  ["M9", 86.64, 160.44], ["M9", 89.64, 160.44], ["M9", 92.64, 160.44],
  ["M9", 108.24, 148.44], ["M9", 111.24, 148.44], ["M9", 114.24, 148.44],
  ["M9", 108.24, 151.44], ["M9", 111.24, 151.44], ["M9", 114.24, 151.44],
  ["M9", 108.24, 154.44], ["M9", 111.24, 154.44], ["M9", 114.24, 154.44],
  ["M9", 108.24, 157.44], ["M9", 111.24, 157.44], ["M9", 114.24, 157.44],
  ["M9", 108.24, 160.44], ["M9", 111.24, 160.44], ["M9", 114.24, 160.44],
  ["M9", 129.84, 148.44], ["M9", 132.84, 148.44], ["M9", 135.84, 148.44],
  ["M9", 129.84, 151.44], ["M9", 132.84, 151.44], ["M9", 135.84, 151.44],
  ["M9", 129.84, 154.44], ["M9", 132.84, 154.44], ["M9", 135.84, 154.44],
  ["M9", 129.84, 157.44], ["M9", 132.84, 157.44], ["M9", 135.84, 157.44],
  ["M9", 129.84, 160.44], ["M9", 132.84, 160.44], ["M9", 135.84, 160.44],
  ["M9", 151.44, 148.44], ["M9", 154.44, 148.44], ["M9", 157.44, 148.44],
  ["M9", 151.44, 151.44], ["M9", 154.44, 151.44], ["M9", 157.44, 151.44],
  ["M9", 151.44, 154.44], ["M9", 154.44, 154.44], ["M9", 157.44, 154.44],
  ["M9", 151.44, 157.44], ["M9", 154.44, 157.44], ["M9", 157.44, 157.44],
  ["M9", 151.44, 160.44], ["M9", 154.44, 160.44], ["M9", 157.44, 160.44],
  ["M9", 173.04, 148.44], ["M9", 176.04, 148.44], ["M9", 179.04, 148.44],
  ["M9", 173.04, 151.44], ["M9", 176.04, 151.44], ["M9", 179.04, 151.44],
  ["M9", 173.04, 154.44], ["M9", 176.04, 154.44], ["M9", 179.04, 154.44],
  ["M9", 173.04, 157.44], ["M9", 176.04, 157.44], ["M9", 179.04, 157.44],
  ["M9", 173.04, 160.44], ["M9", 176.04, 160.44], ["M9", 179.04, 160.44],
  ["M9", 194.64, 148.44], ["M9", 197.64, 148.44], ["M9", 200.64, 148.44],
  ["M9", 194.64, 151.44], ["M9", 197.64, 151.44], ["M9", 200.64, 151.44],
  ["M9", 194.64, 154.44], ["M9", 197.64, 154.44], ["M9", 200.64, 154.44],
  ["M9", 194.64, 157.44], ["M9", 197.64, 157.44], ["M9", 200.64, 157.44],
  ["M9", 194.64, 160.44], ["M9", 197.64, 160.44], ["M9", 200.64, 160.44],
  ["M9", 21.84, 197.04], ["M9", 24.84, 197.04], ["M9", 27.84, 197.04],
  ["M9", 21.84, 200.04], ["M9", 24.84, 200.04], ["M9", 27.84, 200.04],
  ["M9", 21.84, 203.04], ["M9", 24.84, 203.04], ["M9", 27.84, 203.04],
  ["M9", 21.84, 206.04], ["M9", 24.84, 206.04], ["M9", 27.84, 206.04],
  ["M9", 21.84, 209.04], ["M9", 24.84, 209.04], ["M9", 27.84, 209.04],
  ["M9", 43.44, 197.04], ["M9", 46.44, 197.04], ["M9", 49.44, 197.04],
  ["M9", 43.44, 200.04], ["M9", 46.44, 200.04], ["M9", 49.44, 200.04],
  ["M9", 43.44, 203.04], ["M9", 46.44, 203.04], ["M9", 49.44, 203.04],
  ["M9", 43.44, 206.04], ["M9", 46.44, 206.04], ["M9", 49.44, 206.04],
  ["M9", 43.44, 209.04], ["M9", 46.44, 209.04], ["M9", 49.44, 209.04],
  ["M9", 65.04, 197.04], ["M9", 68.04, 197.04], ["M9", 71.04, 197.04],
  ["M9", 65.04, 200.04], ["M9", 68.04, 200.04], ["M9", 71.04, 200.04],
  ["M9", 65.04, 203.04], ["M9", 68.04, 203.04], ["M9", 71.04, 203.04],
  ["M9", 65.04, 206.04], ["M9", 68.04, 206.04], ["M9", 71.04, 206.04],
  ["M9", 65.04, 209.04], ["M9", 68.04, 209.04], ["M9", 71.04, 209.04],
  ["M9", 86.64, 197.04], ["M9", 89.64, 197.04], ["M9", 92.64, 197.04],
  ["M9", 86.64, 200.04], ["M9", 89.64, 200.04], ["M9", 92.64, 200.04],
  ["M9", 86.64, 203.04], ["M9", 89.64, 203.04], ["M9", 92.64, 203.04],
  ["M9", 86.64, 206.04], ["M9", 89.64, 206.04], ["M9", 92.64, 206.04],
  ["M9", 86.64, 209.04], ["M9", 89.64, 209.04], ["M9", 92.64, 209.04],
  ["M9", 108.24, 197.04], ["M9", 111.24, 197.04], ["M9", 114.24, 197.04],
  ["M9", 108.24, 200.04], ["M9", 111.24, 200.04], ["M9", 114.24, 200.04],
  ["M9", 108.24, 203.04], ["M9", 111.24, 203.04], ["M9", 114.24, 203.04],
  ["M9", 108.24, 206.04], ["M9", 111.24, 206.04], ["M9", 114.24, 206.04],
  ["M9", 108.24, 209.04], ["M9", 111.24, 209.04], ["M9", 114.24, 209.04],
  ["M9", 129.84, 197.04], ["M9", 132.84, 197.04], ["M9", 135.84, 197.04],
  ["M9", 129.84, 200.04], ["M9", 132.84, 200.04], ["M9", 135.84, 200.04],
  ["M9", 129.84, 203.04], ["M9", 132.84, 203.04], ["M9", 135.84, 203.04],
  ["M9", 129.84, 206.04], ["M9", 132.84, 206.04], ["M9", 135.84, 206.04],
  ["M9", 129.84, 209.04], ["M9", 132.84, 209.04], ["M9", 135.84, 209.04],
  ["M9", 151.44, 197.04], ["M9", 154.44, 197.04], ["M9", 157.44, 197.04],
  ["M9", 151.44, 200.04], ["M9", 154.44, 200.04], ["M9", 157.44, 200.04],
  ["M9", 151.44, 203.04], ["M9", 154.44, 203.04], ["M9", 157.44, 203.04],
  ["M9", 151.44, 206.04], ["M9", 154.44, 206.04], ["M9", 157.44, 206.04],
  ["M9", 151.44, 209.04], ["M9", 154.44, 209.04], ["M9", 157.44, 209.04],
  ["M9", 173.04, 197.04], ["M9", 176.04, 197.04], ["M9", 179.04, 197.04],
  ["M9", 173.04, 200.04], ["M9", 176.04, 200.04], ["M9", 179.04, 200.04],
  ["M9", 173.04, 203.04], ["M9", 176.04, 203.04], ["M9", 179.04, 203.04],
  ["M9", 173.04, 206.04], ["M9", 176.04, 206.04], ["M9", 179.04, 206.04],
  ["M9", 173.04, 209.04], ["M9", 176.04, 209.04], ["M9", 179.04, 209.04],
  ["M9", 194.64, 197.04], ["M9", 197.64, 197.04], ["M9", 200.64, 197.04],
  ["M9", 194.64, 200.04], ["M9", 197.64, 200.04], ["M9", 200.64, 200.04],
  ["M9", 194.64, 203.04], ["M9", 197.64, 203.04], ["M9", 200.64, 203.04],
  ["M9", 194.64, 206.04], ["M9", 197.64, 206.04], ["M9", 200.64, 206.04],
  ["M9", 194.64, 209.04], ["M9", 197.64, 209.04], ["M9", 200.64, 209.04]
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
