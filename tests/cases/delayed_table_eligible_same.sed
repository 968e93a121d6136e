# ============================================================================
# delayed_table_eligible_same.sed : current entry compare written another way
# ============================================================================

# Changes the text and not the logic, so the miter must prove it equal
s/~\(current_valid & current_entry == 4'\(e\)\)/~(current_valid \& 4'(e) == current_entry)/
