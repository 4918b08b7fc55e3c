# =============================================================================
# cdeq_grade_1100.sdc : 1.1 GHz speed grade (ps)
# =============================================================================

# The compute clock's period. Each mode's constraints are read after this
# file and take the clk period, the port budgets and the crossing and reset
# bounds from it, so that both grades share one set of mode constraints.
# 1.1 GHz is 909.09 ps; 908 ps is the nearest whole even number of
# picoseconds below it, so that a bench clock toggling every half period at
# 1 ps precision keeps the stated period.
set ::cdeq_period 908
