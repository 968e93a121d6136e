# ============================================================================
# scan_enable_tied_low.sed : one scan flop loses its scan enable
# ============================================================================

# The chain still traces through SCD, so only the shift can find it
/sg13g2_sdfrbpq_[12] \\u_control\.config_message\[40\]_reg /,/\.SCE\(/ s/\.SCE\([^)]*\)/.SCE(1'b0)/
