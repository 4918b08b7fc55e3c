# =============================================================================
# saturation_nets.txt    Release 1.1 nets proved for the SATURATION ECO
# =============================================================================

# Each line holds a target module in eco/targets, one of its outputs and a net
# of final.v. A leading ~ marks a net that carries the complement.

# Nets that the ECO connects to, each proved in the stated polarity

# Southbound sum clamp
chain_sum_clamp         wave               net1145
chain_sum_clamp         clamp_negative     _24839_
chain_sum_clamp         wave_positive_run  ~_24667_

# Regeneration target clamp and token apply
chain_target_clamp      apply              net1078
chain_target_clamp      clamp_positive     ~_14410_
chain_target_clamp      clamp_negative     _14308_

# Loop filter residual clamp
residual_clamp          update_shifted     _45118_
residual_clamp          upper_agrees       net1048
residual_clamp          lower_agree        _23409_

# Register port strobes and compute reset
regport_access          write              _19505_
regport_access          read               _19202_
regport_access          rst                ~_19181_
regport_access          rst                net1114
regport_access          rst                net1117
