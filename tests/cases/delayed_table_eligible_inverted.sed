# ============================================================================
# delayed_table_eligible_inverted.sed : only the current entry is eligible
# ============================================================================

s/~\(current_valid & current_entry == 4'\(e\)\)/(current_valid \& current_entry == 4'(e))/
