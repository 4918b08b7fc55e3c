# ============================================================================
# cdeq_pair.toml : sign-off configuration of the test top, 1.0 GHz grade
# ============================================================================

include = "signoff/cdeq_pair.limits.toml"
design = "designs/cdeq_pair.json"

# Pair build, slice hand-off folder and the slice's sign-off run at this
# grade, unless given with -D build=FOLDER, -D slice=FOLDER or -D slice_run=FOLDER
[vars]
build     = "build/cdeq_pair"
slice     = "build/cdeq_slice/handoff"
slice_run = "build/signoff/slice_full"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# Modes, each after the grade's period
[[mode]]
name = "func"
sdc  = ["constraints/cdeq_grade_1000.sdc", "constraints/cdeq_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_grade_1000.sdc", "constraints/cdeq_pair_shift.sdc"]

# Slice, hardened once and placed twice
[[macro]]
name = "cdeq_slice"
lef  = "$slice/cdeq_slice.lef"
gds  = "$slice/cdeq_slice.gds"
# Sign-off reads one Liberty a corner: the late models at slow and typical,
# where setup binds, and the early model at fast, where hold binds
lib  = { slow = "$slice/cdeq_slice_SS.lib", typical = "$slice/cdeq_slice_TT.lib", fast = "$slice/cdeq_slice_FF_early.lib" }
# Both grades' slice runs judge the same GDS, so the check of levels is
# pointed at this grade's run rather than the newest one
report = "$slice_run/report.json"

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
# the M9 strap under each 12 um pad. The sources are written by
# scripts/pair_bumps.py.
[power]
workload = "test=workload"
# The slice's power, which its Liberty lacks: its sign-off figure at this
# grade on the trial build of the layout (run R23, 76.29 mW)
macro_mw.cdeq_slice = 76.3
sources.VDD = [
  ["M9", 14.04, 4.72], ["M9", 14.04, 7.22], ["M9", 14.04, 9.72],
  ["M9", 14.04, 12.22], ["M9", 14.04, 14.72], ["M9", 57.24, 4.72],
  ["M9", 57.24, 7.22], ["M9", 57.24, 9.72], ["M9", 57.24, 12.22],
  ["M9", 57.24, 14.72], ["M9", 100.44, 4.72], ["M9", 100.44, 7.22],
  ["M9", 100.44, 9.72], ["M9", 100.44, 12.22], ["M9", 100.44, 14.72],
  ["M9", 143.64, 4.72], ["M9", 143.64, 7.22], ["M9", 143.64, 9.72],
  ["M9", 143.64, 12.22], ["M9", 143.64, 14.72], ["M9", 186.84, 4.72],
  ["M9", 186.84, 7.22], ["M9", 186.84, 9.72], ["M9", 186.84, 12.22],
  ["M9", 186.84, 14.72], ["M9", 14.04, 29.02], ["M9", 14.04, 31.52],
  ["M9", 14.04, 34.02], ["M9", 14.04, 36.52], ["M9", 14.04, 39.02],
  ["M9", 57.24, 29.02], ["M9", 57.24, 31.52], ["M9", 57.24, 34.02],
  ["M9", 57.24, 36.52], ["M9", 57.24, 39.02], ["M9", 100.44, 29.02],
  ["M9", 100.44, 31.52], ["M9", 100.44, 34.02], ["M9", 100.44, 36.52],
  ["M9", 100.44, 39.02], ["M9", 143.64, 29.02], ["M9", 143.64, 31.52],
  ["M9", 143.64, 34.02], ["M9", 143.64, 36.52], ["M9", 143.64, 39.02],
  ["M9", 186.84, 29.02], ["M9", 186.84, 31.52], ["M9", 186.84, 34.02],
  ["M9", 186.84, 36.52], ["M9", 186.84, 39.02], ["M9", 14.04, 53.32],
  ["M9", 14.04, 55.82], ["M9", 14.04, 58.32], ["M9", 14.04, 60.82],
  ["M9", 14.04, 63.32], ["M9", 57.24, 53.32], ["M9", 57.24, 55.82],
  ["M9", 57.24, 58.32], ["M9", 57.24, 60.82], ["M9", 57.24, 63.32],
  ["M9", 100.44, 53.32], ["M9", 100.44, 55.82], ["M9", 100.44, 58.32],
  ["M9", 100.44, 60.82], ["M9", 100.44, 63.32], ["M9", 143.64, 53.32],
  ["M9", 143.64, 55.82], ["M9", 143.64, 58.32], ["M9", 143.64, 60.82],
  ["M9", 143.64, 63.32], ["M9", 186.84, 53.32], ["M9", 186.84, 55.82],
  ["M9", 186.84, 58.32], ["M9", 186.84, 60.82], ["M9", 186.84, 63.32],
  ["M9", 14.04, 77.62], ["M9", 14.04, 80.12], ["M9", 14.04, 82.62],
  ["M9", 14.04, 85.12], ["M9", 14.04, 87.62], ["M9", 57.24, 77.62],
  ["M9", 57.24, 80.12], ["M9", 57.24, 82.62], ["M9", 57.24, 85.12],
  ["M9", 57.24, 87.62], ["M9", 100.44, 77.62], ["M9", 100.44, 80.12],
  ["M9", 100.44, 82.62], ["M9", 100.44, 85.12], ["M9", 100.44, 87.62],
  ["M9", 143.64, 77.62], ["M9", 143.64, 80.12], ["M9", 143.64, 82.62],
  ["M9", 143.64, 85.12], ["M9", 143.64, 87.62], ["M9", 186.84, 77.62],
  ["M9", 186.84, 80.12], ["M9", 186.84, 82.62], ["M9", 186.84, 85.12],
  ["M9", 186.84, 87.62], ["M9", 14.04, 103.00], ["M9", 14.04, 105.50],
  ["M9", 14.04, 108.00], ["M9", 14.04, 110.50], ["M9", 14.04, 113.00],
  ["M9", 57.24, 103.00], ["M9", 57.24, 105.50], ["M9", 57.24, 108.00],
  ["M9", 57.24, 110.50], ["M9", 57.24, 113.00], ["M9", 100.44, 103.00],
  ["M9", 100.44, 105.50], ["M9", 100.44, 108.00], ["M9", 100.44, 110.50],
  ["M9", 100.44, 113.00], ["M9", 143.64, 103.00], ["M9", 143.64, 105.50],
  ["M9", 143.64, 108.00], ["M9", 143.64, 110.50], ["M9", 143.64, 113.00],
  ["M9", 186.84, 103.00], ["M9", 186.84, 105.50], ["M9", 186.84, 108.00],
  ["M9", 186.84, 110.50], ["M9", 186.84, 113.00], ["M9", 14.04, 128.38],
  ["M9", 14.04, 130.88], ["M9", 14.04, 133.38], ["M9", 14.04, 135.88],
  ["M9", 14.04, 138.38], ["M9", 57.24, 128.38], ["M9", 57.24, 130.88],
  ["M9", 57.24, 133.38], ["M9", 57.24, 135.88], ["M9", 57.24, 138.38],
  ["M9", 100.44, 128.38], ["M9", 100.44, 130.88], ["M9", 100.44, 133.38],
  ["M9", 100.44, 135.88], ["M9", 100.44, 138.38], ["M9", 143.64, 128.38],
  ["M9", 143.64, 130.88], ["M9", 143.64, 133.38], ["M9", 143.64, 135.88],
  ["M9", 143.64, 138.38], ["M9", 186.84, 128.38], ["M9", 186.84, 130.88],
  ["M9", 186.84, 133.38], ["M9", 186.84, 135.88], ["M9", 186.84, 138.38],
  ["M9", 14.04, 152.68], ["M9", 14.04, 155.18], ["M9", 14.04, 157.68],
  ["M9", 14.04, 160.18], ["M9", 14.04, 162.68], ["M9", 57.24, 152.68],
  ["M9", 57.24, 155.18], ["M9", 57.24, 157.68], ["M9", 57.24, 160.18],
  ["M9", 57.24, 162.68], ["M9", 100.44, 152.68], ["M9", 100.44, 155.18],
  ["M9", 100.44, 157.68], ["M9", 100.44, 160.18], ["M9", 100.44, 162.68],
  ["M9", 143.64, 152.68], ["M9", 143.64, 155.18], ["M9", 143.64, 157.68],
  ["M9", 143.64, 160.18], ["M9", 143.64, 162.68], ["M9", 186.84, 152.68],
  ["M9", 186.84, 155.18], ["M9", 186.84, 157.68], ["M9", 186.84, 160.18],
  ["M9", 186.84, 162.68], ["M9", 14.04, 176.98], ["M9", 14.04, 179.48],
  ["M9", 14.04, 181.98], ["M9", 14.04, 184.48], ["M9", 14.04, 186.98],
  ["M9", 57.24, 176.98], ["M9", 57.24, 179.48], ["M9", 57.24, 181.98],
  ["M9", 57.24, 184.48], ["M9", 57.24, 186.98], ["M9", 100.44, 176.98],
  ["M9", 100.44, 179.48], ["M9", 100.44, 181.98], ["M9", 100.44, 184.48],
  ["M9", 100.44, 186.98], ["M9", 143.64, 176.98], ["M9", 143.64, 179.48],
  ["M9", 143.64, 181.98], ["M9", 143.64, 184.48], ["M9", 143.64, 186.98],
  ["M9", 186.84, 176.98], ["M9", 186.84, 179.48], ["M9", 186.84, 181.98],
  ["M9", 186.84, 184.48], ["M9", 186.84, 186.98], ["M9", 14.04, 201.28],
  ["M9", 14.04, 203.78], ["M9", 14.04, 206.28], ["M9", 14.04, 208.78],
  ["M9", 14.04, 211.28], ["M9", 57.24, 201.28], ["M9", 57.24, 203.78],
  ["M9", 57.24, 206.28], ["M9", 57.24, 208.78], ["M9", 57.24, 211.28],
  ["M9", 100.44, 201.28], ["M9", 100.44, 203.78], ["M9", 100.44, 206.28],
  ["M9", 100.44, 208.78], ["M9", 100.44, 211.28], ["M9", 143.64, 201.28],
  ["M9", 143.64, 203.78], ["M9", 143.64, 206.28], ["M9", 143.64, 208.78],
  ["M9", 143.64, 211.28], ["M9", 186.84, 201.28], ["M9", 186.84, 203.78],
  ["M9", 186.84, 206.28], ["M9", 186.84, 208.78], ["M9", 186.84, 211.28]
]
sources.VSS = [
  ["M9", 41.04, 4.72], ["M9", 41.04, 7.22], ["M9", 41.04, 9.72],
  ["M9", 41.04, 12.22], ["M9", 41.04, 14.72], ["M9", 84.24, 4.72],
  ["M9", 84.24, 7.22], ["M9", 84.24, 9.72], ["M9", 84.24, 12.22],
  ["M9", 84.24, 14.72], ["M9", 127.44, 4.72], ["M9", 127.44, 7.22],
  ["M9", 127.44, 9.72], ["M9", 127.44, 12.22], ["M9", 127.44, 14.72],
  ["M9", 170.64, 4.72], ["M9", 170.64, 7.22], ["M9", 170.64, 9.72],
  ["M9", 170.64, 12.22], ["M9", 170.64, 14.72], ["M9", 41.04, 29.02],
  ["M9", 41.04, 31.52], ["M9", 41.04, 34.02], ["M9", 41.04, 36.52],
  ["M9", 41.04, 39.02], ["M9", 84.24, 29.02], ["M9", 84.24, 31.52],
  ["M9", 84.24, 34.02], ["M9", 84.24, 36.52], ["M9", 84.24, 39.02],
  ["M9", 127.44, 29.02], ["M9", 127.44, 31.52], ["M9", 127.44, 34.02],
  ["M9", 127.44, 36.52], ["M9", 127.44, 39.02], ["M9", 170.64, 29.02],
  ["M9", 170.64, 31.52], ["M9", 170.64, 34.02], ["M9", 170.64, 36.52],
  ["M9", 170.64, 39.02], ["M9", 41.04, 53.32], ["M9", 41.04, 55.82],
  ["M9", 41.04, 58.32], ["M9", 41.04, 60.82], ["M9", 41.04, 63.32],
  ["M9", 84.24, 53.32], ["M9", 84.24, 55.82], ["M9", 84.24, 58.32],
  ["M9", 84.24, 60.82], ["M9", 84.24, 63.32], ["M9", 127.44, 53.32],
  ["M9", 127.44, 55.82], ["M9", 127.44, 58.32], ["M9", 127.44, 60.82],
  ["M9", 127.44, 63.32], ["M9", 170.64, 53.32], ["M9", 170.64, 55.82],
  ["M9", 170.64, 58.32], ["M9", 170.64, 60.82], ["M9", 170.64, 63.32],
  ["M9", 41.04, 77.62], ["M9", 41.04, 80.12], ["M9", 41.04, 82.62],
  ["M9", 41.04, 85.12], ["M9", 41.04, 87.62], ["M9", 84.24, 77.62],
  ["M9", 84.24, 80.12], ["M9", 84.24, 82.62], ["M9", 84.24, 85.12],
  ["M9", 84.24, 87.62], ["M9", 127.44, 77.62], ["M9", 127.44, 80.12],
  ["M9", 127.44, 82.62], ["M9", 127.44, 85.12], ["M9", 127.44, 87.62],
  ["M9", 170.64, 77.62], ["M9", 170.64, 80.12], ["M9", 170.64, 82.62],
  ["M9", 170.64, 85.12], ["M9", 170.64, 87.62], ["M9", 41.04, 103.00],
  ["M9", 41.04, 105.50], ["M9", 41.04, 108.00], ["M9", 41.04, 110.50],
  ["M9", 41.04, 113.00], ["M9", 84.24, 103.00], ["M9", 84.24, 105.50],
  ["M9", 84.24, 108.00], ["M9", 84.24, 110.50], ["M9", 84.24, 113.00],
  ["M9", 127.44, 103.00], ["M9", 127.44, 105.50], ["M9", 127.44, 108.00],
  ["M9", 127.44, 110.50], ["M9", 127.44, 113.00], ["M9", 170.64, 103.00],
  ["M9", 170.64, 105.50], ["M9", 170.64, 108.00], ["M9", 170.64, 110.50],
  ["M9", 170.64, 113.00], ["M9", 41.04, 128.38], ["M9", 41.04, 130.88],
  ["M9", 41.04, 133.38], ["M9", 41.04, 135.88], ["M9", 41.04, 138.38],
  ["M9", 84.24, 128.38], ["M9", 84.24, 130.88], ["M9", 84.24, 133.38],
  ["M9", 84.24, 135.88], ["M9", 84.24, 138.38], ["M9", 127.44, 128.38],
  ["M9", 127.44, 130.88], ["M9", 127.44, 133.38], ["M9", 127.44, 135.88],
  ["M9", 127.44, 138.38], ["M9", 170.64, 128.38], ["M9", 170.64, 130.88],
  ["M9", 170.64, 133.38], ["M9", 170.64, 135.88], ["M9", 170.64, 138.38],
  ["M9", 41.04, 152.68], ["M9", 41.04, 155.18], ["M9", 41.04, 157.68],
  ["M9", 41.04, 160.18], ["M9", 41.04, 162.68], ["M9", 84.24, 152.68],
  ["M9", 84.24, 155.18], ["M9", 84.24, 157.68], ["M9", 84.24, 160.18],
  ["M9", 84.24, 162.68], ["M9", 127.44, 152.68], ["M9", 127.44, 155.18],
  ["M9", 127.44, 157.68], ["M9", 127.44, 160.18], ["M9", 127.44, 162.68],
  ["M9", 170.64, 152.68], ["M9", 170.64, 155.18], ["M9", 170.64, 157.68],
  ["M9", 170.64, 160.18], ["M9", 170.64, 162.68], ["M9", 41.04, 176.98],
  ["M9", 41.04, 179.48], ["M9", 41.04, 181.98], ["M9", 41.04, 184.48],
  ["M9", 41.04, 186.98], ["M9", 84.24, 176.98], ["M9", 84.24, 179.48],
  ["M9", 84.24, 181.98], ["M9", 84.24, 184.48], ["M9", 84.24, 186.98],
  ["M9", 127.44, 176.98], ["M9", 127.44, 179.48], ["M9", 127.44, 181.98],
  ["M9", 127.44, 184.48], ["M9", 127.44, 186.98], ["M9", 170.64, 176.98],
  ["M9", 170.64, 179.48], ["M9", 170.64, 181.98], ["M9", 170.64, 184.48],
  ["M9", 170.64, 186.98], ["M9", 41.04, 201.28], ["M9", 41.04, 203.78],
  ["M9", 41.04, 206.28], ["M9", 41.04, 208.78], ["M9", 41.04, 211.28],
  ["M9", 84.24, 201.28], ["M9", 84.24, 203.78], ["M9", 84.24, 206.28],
  ["M9", 84.24, 208.78], ["M9", 84.24, 211.28], ["M9", 127.44, 201.28],
  ["M9", 127.44, 203.78], ["M9", 127.44, 206.28], ["M9", 127.44, 208.78],
  ["M9", 127.44, 211.28], ["M9", 170.64, 201.28], ["M9", 170.64, 203.78],
  ["M9", 170.64, 206.28], ["M9", 170.64, 208.78], ["M9", 170.64, 211.28]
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

# Own check faults
# Each is planted in a copy of the project and its builds, and every command
# runs on one thread, so that -j N keeps to N threads. The seam delay of the
# flat timing fault is added by the constraints, because the seam nets are
# joined by abutment and have no parasitics to damage. The flat timing runs
# at this configuration's grade, with GRADE_SDC given as well as GRADE,
# because the make that starts sign-off exports its own GRADE_SDC.

# 1.5 ns on every southbound seam net, from a copy of the functional constraints
[[fault]]
name    = "pair_seam_delay"
build   = "cat tests/faults/seam_delay.sdc >> constraints/cdeq_pair_func.sdc"
command = "make pair-flat-timing PAIR_BUILD_DIR=$build PAIR_SLICE=$slice NUM_THREADS=1 GRADE=1000 GRADE_SDC=constraints/cdeq_grade_1000.sdc"
says    = "seam north to south setup slack"
needs   = ["$build/final.v", "$build/final.spef", "$slice/cdeq_slice.v", "$slice/cdeq_slice.spef"]
release = true

# Two M3 line ends 10 nm apart across the seam in the pair's GDS. The strip
# check runs its deck on three threads, or it takes an hour.
[[fault]]
name    = "seam_m3_line_ends"
build   = "tests/faults/seam_m3_ends.py $build/final.gds"
command = "make seam-drc PAIR_BUILD_DIR=$build NUM_THREADS=3"
says    = "rules fail at the seam: M3.S.1"
needs   = ["$build/final.gds"]
release = true
