# =============================================================================
# regen_status_late.sed    Register the regenerating output a cycle late
# =============================================================================

s/^\( *\)assign regenerating *= (state != IDLE);$/\1always_ff @(posedge clk) begin\n\1    regenerating <= (state != IDLE);\n\1end/
