# ============================================================================
# posted_buffer_read_armed_inverted.sed : read_armed loads the inverse
# ============================================================================

s/^      read_armed <= head_available & ~skip;$/      read_armed <= ~(head_available \& ~skip);/
