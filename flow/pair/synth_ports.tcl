# =============================================================================
# synth_ports.tcl : test top netlist on the slice's RTL ports
# =============================================================================

yosys -import

set root  [file normalize [file join [file dirname [info script]] ../..]]
set build $::env(PAIR_BUILD_DIR)

# Slice ports from its RTL
# CI has no slice views, so the early run of the test top reads the slice as
# a black box with the ports of its RTL and no timing arcs.
read_slang --top cdeq_slice -D SYNTHESIS {*}[glob $root/rtl/*.sv] {*}[glob $root/models/*.sv]
hierarchy -top cdeq_slice
blackbox cdeq_slice
write_verilog -blackboxes -noattr $build/cdeq_slice_ports.v
design -reset

# Test top
read_verilog -lib $build/cdeq_slice_ports.v
read_slang --top cdeq_pair -D SYNTHESIS $root/rtl/pair/cdeq_pair.sv
hierarchy -check -top cdeq_pair
synth -top cdeq_pair -flatten -run :fine
opt_clean -purge
tee -o $build/1_synth.check check -assert
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
