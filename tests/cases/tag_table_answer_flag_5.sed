# ============================================================================
# tag_table_answer_flag_5.sed : tag 5 keeps its reset flag at a late answer
# ============================================================================

/discard_retired\[i\] && consume_last\) begin/,/end else if/ s/retired_at_reset\[i\] <= 1'b0;/retired_at_reset[i] <= 3'(i) == 3'd5;/
