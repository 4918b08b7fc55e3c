# =============================================================================
# cdeq_pair_func.sdc : test top functional mode constraints (ps, fF)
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

# The SRAMs are seen only when the slices are read as netlists, and a flat run
# sets pair_flat to 1 before it reads this file. They have a typical view
# only, so they carry twice the cell derate there.
if {[info exists ::pair_flat] && $::pair_flat} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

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
set_input_delay  {*}$clk_outside -max [expr {0.45 * $period}] [get_ports {fft_u*_valid fft_u*_sop fft_u*_data*}]
set_input_delay  {*}$clk_outside -min   0 [get_ports {fft_u*_valid fft_u*_sop fft_u*_data*}]

# Error bins in
set_input_delay  {*}$clk_outside -max [expr {0.55 * $period}] [get_ports {err_u*_valid err_u*_data*}]
set_input_delay  {*}$clk_outside -min   0 [get_ports {err_u*_valid err_u*_data*}]

# IFFT bins out
set_output_delay {*}$clk_outside -max [expr {0.45 * $period}] [get_ports {ifft_u*_valid ifft_u*_sop ifft_u*_data*}]
set_output_delay {*}$clk_outside -min   0 [get_ports {ifft_u*_valid ifft_u*_sop ifft_u*_data*}]

# Chain, north of u_north and south of u_south
set chain_inputs  [get_ports {chain_n_sum* chain_s_curv* chain_s_count* chain_s_commit*}]
set chain_outputs [get_ports {chain_s_sum* chain_n_curv* chain_n_count* chain_n_commit*}]
set_input_delay  {*}$clk_outside -max [expr {0.50 * $period}] $chain_inputs
set_input_delay  {*}$clk_outside -min   0 $chain_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $period}] $chain_outputs
set_output_delay {*}$clk_outside -min   0 $chain_outputs

# Register ports on clk_reg
set reg_inputs  [get_ports {reg_u*_req reg_u*_we reg_u*_addr* reg_u*_wdata*}]
set reg_outputs [get_ports {reg_u*_ack reg_u*_rdata*}]
set_input_delay  {*}$clk_reg_outside -max 2000 $reg_inputs
set_input_delay  {*}$clk_reg_outside -min    0 $reg_inputs
set_output_delay {*}$clk_reg_outside -max 2000 $reg_outputs
set_output_delay {*}$clk_reg_outside -min    0 $reg_outputs

# Scan pins, half the period of the chain's clock. Chain 7 of each slice holds
# its clk_reg flops.
set clk_scan_in  [get_ports {scan_u*_in[0] scan_u*_in[1] scan_u*_in[2] scan_u*_in[3] scan_u*_in[4] scan_u*_in[5] scan_u*_in[6]}]
set clk_scan_out [get_ports {scan_u*_out[0] scan_u*_out[1] scan_u*_out[2] scan_u*_out[3] scan_u*_out[4] scan_u*_out[5] scan_u*_out[6]}]
set reg_scan_in  [get_ports {scan_u*_in[7]}]
set reg_scan_out [get_ports {scan_u*_out[7]}]
set_input_delay  {*}$clk_outside     -max [expr {0.50 * $period}] $clk_scan_in
set_input_delay  {*}$clk_outside     -min    0 $clk_scan_in
set_output_delay {*}$clk_outside     -max [expr {0.50 * $period}] $clk_scan_out
set_output_delay {*}$clk_outside     -min    0 $clk_scan_out
set_input_delay  {*}$clk_reg_outside -max 2000 $reg_scan_in
set_input_delay  {*}$clk_reg_outside -min    0 $reg_scan_in
set_output_delay {*}$clk_reg_outside -max 2000 $reg_scan_out
set_output_delay {*}$clk_reg_outside -min    0 $reg_scan_out

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset pins change at any time and reach logic only through the slices'
# two-flop synchronizers, so they get a delay bound instead of a budget and no
# hold check. The zero input delay only names the clock of each pin.
set_input_delay {*}$clk_outside     0 [get_ports {rst_u0_n rst_u1_n}]
set_input_delay {*}$clk_reg_outside 0 [get_ports {rst_reg_u0_n rst_reg_u1_n}]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_u0_n rst_u1_n rst_reg_u0_n rst_reg_u1_n}]
set_false_path -hold -from [get_ports {rst_u0_n rst_u1_n rst_reg_u0_n rst_reg_u1_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The slices' Liberty models have no path between clk and clk_reg, so these
# bounds apply only when both netlists are read flat. Every such path ends on
# a synchronizer's first stage or on a word held stable until a synchronized
# handshake samples it, so it is bounded to one clk period without hold checks.
if {[info exists ::pair_flat] && $::pair_flat} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
}
