# ============================================================================
# timing_model.tcl : block Liberty view at one corner
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output delays.
source [file join [file dirname [info script]] open.tcl]
set corner $::env(CORNER)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef [corner_spef $build/final.spef $corner]

write_timing_model -library_name $::env(TOP)_$corner $build/final_$corner.lib
