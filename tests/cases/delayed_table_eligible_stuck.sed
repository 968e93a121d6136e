# ============================================================================
# delayed_table_eligible_stuck.sed : current entry compare stuck at 1
# ============================================================================

# No entry is eligible while any entry is current
s/~\(current_valid & current_entry == 4'\(e\)\)/~(current_valid \& 1'b1)/
