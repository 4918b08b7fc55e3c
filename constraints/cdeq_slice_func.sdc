# =============================================================================
# cdeq_slice_func.sdc    Functional mode constraints (ps, fF)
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

create_clock -name clk     -period $period [get_ports clk]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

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

# Scan enable and test mode are held low in operation, which closes the scan
# muxes and the reset bypass and opens every clock gate to its enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# FFT bins in
set_input_delay  {*}$clk_outside -max [expr {0.45 * $period}] [get_ports {fft_valid fft_sop fft_data*}]
set_input_delay  {*}$clk_outside -min   0 [get_ports {fft_valid fft_sop fft_data*}]

# Error bins in
set_input_delay  {*}$clk_outside -max [expr {0.55 * $period}] [get_ports {err_valid err_data*}]
set_input_delay  {*}$clk_outside -min   0 [get_ports {err_valid err_data*}]

# IFFT bins out
set_output_delay {*}$clk_outside -max [expr {0.45 * $period}] [get_ports {ifft_valid ifft_sop ifft_data*}]
set_output_delay {*}$clk_outside -min   0 [get_ports {ifft_valid ifft_sop ifft_data*}]

# Chain, north and south
set chain_inputs  [get_ports {chain_n_sum* chain_s_curv* chain_s_count* chain_s_commit*}]
set chain_outputs [get_ports {chain_s_sum* chain_n_curv* chain_n_count* chain_n_commit*}]
set_input_delay  {*}$clk_outside -max [expr {0.50 * $period}] $chain_inputs
set_input_delay  {*}$clk_outside -min   0 $chain_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $period}] $chain_outputs
set_output_delay {*}$clk_outside -min   0 $chain_outputs

# Register port on clk_reg
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$clk_reg_outside -max 2000 $reg_inputs
set_input_delay  {*}$clk_reg_outside -min    0 $reg_inputs
set_output_delay {*}$clk_reg_outside -max 2000 $reg_outputs
set_output_delay {*}$clk_reg_outside -min    0 $reg_outputs

# Scan pins, half the period of the chain's clock (chain 7 holds the clk_reg flops)
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside     -max [expr {0.50 * $period}] $clk_scan_in
set_input_delay  {*}$clk_outside     -min    0 $clk_scan_in
set_output_delay {*}$clk_outside     -max [expr {0.50 * $period}] $clk_scan_out
set_output_delay {*}$clk_outside     -min    0 $clk_scan_out
set_input_delay  {*}$clk_reg_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$clk_reg_outside -min    0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_reg_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$clk_reg_outside -min    0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and rst_reg_n change at any time and reach logic only through their
# two-flop synchronizers, so the pins get a delay bound instead of a budget and
# no hold check. The zero input delay only names the clock of each pin.
set_input_delay {*}$clk_outside     0 [get_ports rst_n]
set_input_delay {*}$clk_reg_outside 0 [get_ports rst_reg_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# clk and clk_reg are asynchronous. Every path between them ends on a
# synchronizer's first stage or on a word held stable until a synchronized
# handshake samples it, so it is bounded to one clk period without hold checks.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
