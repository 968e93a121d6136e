# ============================================================================
# tag_table_expiry_flag_5.sed : tag 5 keeps its reset flag at expiry
# ============================================================================

/retire_expire && retired\[i\] && aged\[i\]\) begin/,/end else if/ s/retired_at_reset\[i\] <= 1'b0;/retired_at_reset[i] <= 3'(i) == 3'd5;/
