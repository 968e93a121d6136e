# ============================================================================
# clock_sram_late.tcl : one SRAM clock arrives late
# ============================================================================

# Six buffers ahead of the clock pin of lane 2's completion buffer put it
# well behind the register mean
set sram   [[ord::get_db_block] findInst u_front_2.u_completion_buffer.u_sram.u_macro]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[$sram findITerm A_CLK] getAvgXY] - x y
for {set stage 0} {$stage < 6} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins u_front_2.u_completion_buffer.u_sram.u_macro/A_CLK] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron + 5}]] \
        -buffer_name sram_late -net_name sram_late
}
