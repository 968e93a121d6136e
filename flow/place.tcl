# ============================================================================
# place.tcl : repair, detailed placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint global_place
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The SDC holds scan_en and test_mode by case analysis, which also hides
# their trees from repair. They are set free for the repairs and held again
# for the report.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -match_cell_footprint

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# repair_design meets the fanout limit of 8 with chains of small buffers on
# wide nets, which leaves the slow corner short. The repair runs on the global
# placement, because on a legal placement it stalled well short of that.
# The two smallest buffers are kept out of it, because it strung about 30 of
# them in a row on each net that crosses the die.
set_dont_use $::env(REPEATER_DONT_USE)
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use $::env(REPEATER_DONT_USE)

# The new buffers and sizes leave a few slews just over the limit
repair_design -match_cell_footprint

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/place.check_placement.txt

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/place.$net.errors
}

# ----------------------------------------------------------------------------
# Timing at the slow corner, wires estimated from placement
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
check_constraints place

report_stage_timing place
report_ports place

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 700 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $build/reports/place.png

save_checkpoint place
