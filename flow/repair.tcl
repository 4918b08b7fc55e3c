# ============================================================================
# repair.tcl : port buffers, electrical and setup repair at SS
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/5_spares.odb
read_constraints

# Scan enable stays free here. Under the mode's case analysis the resizer
# leaves its net unbuffered, and it alone drives every scan flop. Test mode
# stays at 0: it opens only the reset bypass, whose shift-mode bound leaves
# hundreds of ps, and freed it times that bypass against the functional
# reset bound, which steers repair to paths that sign-off never times.
unset_case_analysis [get_ports scan_en]

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole design, so each
# load gets its own copy next to it.
foreach tie_port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 0.5 $tie_port
}

estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Setup
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 80
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 6_repair
