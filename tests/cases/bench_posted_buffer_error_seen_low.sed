# ============================================================================
# bench_posted_buffer_error_seen_low.sed : a partial middle beat leaves
# error_seen low, so a later partial middle beat of the same burst counts as
# a second error and moves the start of the zeroed byte enables
# ============================================================================
# file  rtl/cx_posted_buffer.sv
# fails test=timeout

s/^        error_seen <= 1'b1;$/        error_seen <= 1'b0;/
