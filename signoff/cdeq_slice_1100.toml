# ============================================================================
# cdeq_slice_1100.toml : sign-off configuration of the slice, 1.1 GHz grade
# ============================================================================

include = "signoff/cdeq_slice_1100.limits.toml"
design = "designs/cdeq_slice_1100.json"

[vars]
build = "build/cdeq_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Modes, each after the grade's period
[[mode]]
name = "func"
sdc = ["constraints/cdeq_grade_1100.sdc", "constraints/cdeq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdeq_grade_1100.sdc", "constraints/cdeq_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "rst_reg_n"]
reason = "each reset pin enters only cdeq_reset_sync chains, which synchronize both edges in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_reg"]
reason = "register request flop into clk through cdeq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.ack_compute_reg"]
reason = "acknowledge into clk_reg through cdeq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we_reg", "u_regport.hold_addr[*]_reg", "u_regport.hold_wdata[*]_reg"]
reason = "captured on the rising request and held until the acknowledge falls, so clk samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data[*]_reg"]
reason = "loaded on the clk edge that raises the acknowledge and held until the next access, so reg_rdata takes it only behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Ports that the specification's port budgets leave out
[[timing.port]]
name = ["clk", "clk_reg", "rst_n", "rst_reg_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Own check faults
# Each is planted in a copy of the project and its build. Every command runs
# on one thread, so that -j N keeps to N threads. Faults in built files are
# planted only at a release, because they need a routed build and most take
# minutes.
#
# The view, insertion and hand-off SDC checks run at this configuration's
# grade. Their commands give GRADE_SDC as well as GRADE, because the make
# that starts sign-off exports its own GRADE_SDC, which GRADE alone would not
# replace.
#
# The scan and floorplan checks are called directly, because their make
# targets depend on layout files that make would rebuild in a partial copy.
# The scan faults go into the stitched database, since the fault script
# traces each chain from flop to flop and repair later puts buffers between
# them.

# reg_rdata left without its compute reset in the RTL
[[fault]]
name    = "xprop_reg_rdata_reset"
build   = "tests/faults/apply_sed.sh tests/faults/xprop_reg_rdata_reset.sed rtl/cdeq_regport.sv"
command = "make xprop"
says    = "xprop: FAIL reg_rdata"

# Read select of delay-buffer bank 3 stuck at 1 in the RTL
[[fault]]
name    = "dbuf_bank3_read_select"
build   = "tests/faults/apply_sed.sh tests/faults/dbuf_bank3_read_select.sed rtl/cdeq_delay_buffer.sv"
command = "scripts/dbuf_reads.sh --threads 1"
says    = "DBUF_CHECK violation"
release = true

# SI pins of scan chains 0 and 1 swapped in the stitched database
[[fault]]
name    = "scan_chain_swap"
build   = "SCAN_FAULT=swap tests/faults/plant_odb.sh $build/5_stitch.odb tests/faults/scan_chain_fault.tcl"
command = "scripts/scan_shift.sh $build/5_stitch.odb"
says    = "scan_shift: FAIL (6 of 8 chains pass)"
needs   = ["$build/5_stitch.odb", "$build/scan_chains.txt"]
release = true

# Scan chain 4 cut at its 200th flop in the stitched database
[[fault]]
name    = "scan_chain_cut"
build   = "SCAN_FAULT=cut tests/faults/plant_odb.sh $build/5_stitch.odb tests/faults/scan_chain_fault.tcl"
command = "scripts/scan_shift.sh $build/5_stitch.odb"
says    = "scan_shift: chain 4 FAIL"
needs   = ["$build/5_stitch.odb", "$build/scan_chains.txt"]
release = true

# West coefficient bank turned from MY to R0 in the database after the ECO
[[fault]]
name    = "floorplan_bank_orientation"
build   = "tests/faults/plant_odb.sh $build/10_eco.odb tests/faults/bank_orientation.tcl"
command = "BUILD_DIR=$build CHECK_DB=$build/10_eco.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says    = "FAIL  bank_orientation"
needs   = ["$build/10_eco.odb"]
release = true

# One cell's VDD pin taken off its net in the database after the ECO
[[fault]]
name    = "floorplan_supply_loose"
build   = "tests/faults/plant_odb.sh $build/10_eco.odb tests/faults/supply_loose.tcl"
command = "BUILD_DIR=$build CHECK_DB=$build/10_eco.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says    = "FAIL  supplies"
needs   = ["$build/10_eco.odb"]
release = true

# Setup arc of chain_n_sum[0] raised by 25 ps in the late SS view
[[fault]]
name    = "views_setup_arc"
build   = "tclsh tests/faults/raise_setup_arc.tcl $build/views/cdeq_slice_SS.lib 'chain_n_sum[0]' 25"
command = "make check-views BUILD_DIR=$build NUM_THREADS=1 GRADE=1100 GRADE_SDC=constraints/cdeq_grade_1100.sdc"
says    = "at chain_n_sum[0] (rise), 1 over 10 ps"
needs   = ["$build/views/*"]
release = true

# Every logic cell swapped to its SLVT twin in the routed database
[[fault]]
name    = "slvt_share"
build   = "tests/faults/plant_odb.sh $build/final.odb tests/faults/slvt_swap.tcl"
command = "make check-slvt BUILD_DIR=$build NUM_THREADS=1"
says    = "placed standard cells SLVT, 100.00 %"
needs   = ["$build/final.odb"]
release = true

# 50 kohm added to each resistor of the clk pin's net in the routed parasitics
[[fault]]
name    = "insertion_clock_root"
build   = "tests/faults/spef_resistance.py $build/final.spef 50000 clk"
command = "make check-insertion BUILD_DIR=$build NUM_THREADS=1 GRADE=1100 GRADE_SDC=constraints/cdeq_grade_1100.sdc"
says    = "above the limit of 350 ps"
needs   = ["$build/final.odb", "$build/final.spef"]
release = true

# Cluster spare_01 deleted from the routed database
[[fault]]
name    = "spare_cluster_deleted"
build   = "tests/faults/plant_odb.sh $build/final.odb tests/faults/spare_cluster_deleted.tcl"
command = "make check-spares BUILD_DIR=$build NUM_THREADS=1"
says    = "spare_01 of the placement stage is missing"
needs   = ["$build/final.odb", "$build/5_spares.odb"]

# One input of spare_01_nand2_0 disconnected from its tie cell in the routed database
[[fault]]
name    = "spare_input_floated"
build   = "tests/faults/plant_odb.sh $build/final.odb tests/faults/spare_input_floated.tcl"
command = "make check-spares BUILD_DIR=$build NUM_THREADS=1"
says    = "spare_01_nand2_0/A floats"
needs   = ["$build/final.odb", "$build/5_spares.odb"]

# FFT input budget of the grade's hand-off SDC for func at SS raised by 10 ps
[[fault]]
name    = "handoff_sdc_budget"
build   = "tests/faults/handoff_sdc_budget.sh $build 1100"
command = "make check-handoff-sdc BUILD_DIR=$build NUM_THREADS=1 GRADE=1100 GRADE_SDC=constraints/cdeq_grade_1100.sdc"
says    = "func SS: fft input setup off by"
needs   = ["$build/final.odb", "$build/final.spef", "$build/handoff/*"]
release = true

# regenerating of cdeq_regen registered a cycle late in the RTL, a shift that
# the bench's status window and sign-off's equivalence both accept
[[fault]]
name    = "prove_regen_status_late"
build   = "tests/faults/apply_sed.sh tests/faults/regen_status_late.sed rtl/cdeq_regen.sv"
command = "make prove-equal BUILD_DIR=$build NUM_THREADS=1"
says    = "FAIL, regenerating differs from the base"
