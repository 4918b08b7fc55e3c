# =============================================================================
# cdeq_grade_1000.sdc : 1.0 GHz speed grade (ps)
# =============================================================================

# The compute clock's period. Each mode's constraints are read after this
# file and take the clk period, the port budgets and the crossing and reset
# bounds from it, so that both grades share one set of mode constraints.
set ::cdeq_period 1000
