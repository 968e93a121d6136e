# ============================================================================
# posted_buffer_read_armed_plain.sed : read_armed on a flop without reset
# ============================================================================

# The other reading of a lost reset, which loads in reset as well
/^      read_armed <= 1'b0;$/d
/^      read_armed <= head_available & ~skip;$/d
/^  assign head_last /a\
\
  always_ff @(posedge clk) begin\
    if (!bp_edge) begin\
      read_armed <= head_available & ~skip;\
    end\
  end
