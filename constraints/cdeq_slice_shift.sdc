# =============================================================================
# cdeq_slice_shift.sdc   Scan shift mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# The grade's file (cdeq_grade_1000.sdc or cdeq_grade_1100.sdc), read ahead of
# this one, sets the compute period in ps. Budgets below are shares of it.
if {![info exists ::cdeq_period]} {
  error "no speed grade: read a cdeq_grade_*.sdc ahead of this file"
}
set period $::cdeq_period

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold    8 [get_clocks {clk clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The tester holds scan enable and test mode high while shifting, which selects
# the scan inputs, opens every clock gate and hands the resets to the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set clk_reg_outside [at_mean_arrival clk_reg]

# Every pin gets half the tester period outside the macro
set clk_inputs  [get_ports {fft_valid fft_sop fft_data* err_valid err_data* chain_n_sum* chain_s_curv* chain_s_count* chain_s_commit*}]
set clk_outputs [get_ports {ifft_valid ifft_sop ifft_data* chain_s_sum* chain_n_curv* chain_n_count* chain_n_commit*}]
set_input_delay  {*}$clk_outside -max 5000 $clk_inputs
set_input_delay  {*}$clk_outside -min    0 $clk_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min    0 $clk_outputs

# Register port on clk_reg
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$clk_reg_outside -max 5000 $reg_inputs
set_input_delay  {*}$clk_reg_outside -min    0 $reg_inputs
set_output_delay {*}$clk_reg_outside -max 5000 $reg_outputs
set_output_delay {*}$clk_reg_outside -min    0 $reg_outputs

# Scan pins (chain 7 holds the clk_reg flops)
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside     -max 5000 $clk_scan_in
set_input_delay  {*}$clk_outside     -min    0 $clk_scan_in
set_output_delay {*}$clk_outside     -max 5000 $clk_scan_out
set_output_delay {*}$clk_outside     -min    0 $clk_scan_out
set_input_delay  {*}$clk_reg_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$clk_reg_outside -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_reg_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$clk_reg_outside -min    0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# With the test bypass, rst_n and rst_reg_n drive the internal resets directly.
# The tester sets them before the first shift edge and holds them steady while
# shifting, so the pins get a delay bound instead of a budget and no hold check.
# The bound is the delay from the pin to each register, so the zero input
# delay counts from the tester's edge at the pin and not from the mean register
# arrival, which would add the clock tree of whichever level is timed.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The tester runs clk and clk_reg without a fixed phase, and no chain mixes
# them. Paths between them end on synchronizers or held words as in operation,
# so they keep the functional bound without hold checks.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
