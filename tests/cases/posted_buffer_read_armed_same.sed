# ============================================================================
# posted_buffer_read_armed_same.sed : read_armed reset written another way
# ============================================================================

# Changes the text and not the logic, so the miter must prove it equal
s/^      read_armed <= 1'b0;$/      read_armed <= '0;/
