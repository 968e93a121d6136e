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
read_spef $build/final_$corner.spef

# The constraints' driving cell is kept off the clock ports, because
# write_timing_model would count its delay into every arc of the model and
# the chip's own clock driver would then be counted twice. The clock pins
# take the slew that the driver gives there instead, which the hand-off
# constraints measured, because the view's arcs do not scale with it.
rename set_driving_cell set_driving_cell_all_ports
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports [lmap port [lindex $args end] {
        expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
    }]
    set_driving_cell_all_ports {*}[lrange $args 0 end-1] $ports
}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_all_ports set_driving_cell
set_propagated_clock [all_clocks]

set fp [open $build/handoff/func_$corner.slew]
foreach line [split [string trim [read $fp]] "\n"] {
    lassign $line port rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
}
close $fp

# The output loads that the constraints set after the SPEF count only once it
# is read again
read_spef $build/final_$corner.spef

write_timing_model -library_name $::env(TOP)_$corner $build/final_$corner.lib
