# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint route both $build/route.spef
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each cell's place and master are kept, so that the nets of every new,
# moved or resized cell can be found and routed again
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}

remove_fillers
set before [cell_states]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
# Nets that the repair adds or changes have no extracted parasitics. With
# placement estimates loaded first they take those; without them they count
# as bare pins, and repair left single buffers driving 0.4 pF. Both are read
# after the fill is taken out, because repair stops on a net changed since
# the last estimate (EST-0104).
estimate_parasitics -placement
read_corner_spef $build/route.spef both
report_stage_timing eco_before

# Electrical, setup and hold repair. Setup repair removes no buffers here:
# incremental global routing stopped on joining the routes of a removed
# buffer's two nets (GRT-0703).
hold_mode_pins 0
repair_design -match_cell_footprint
hold_mode_pins 1

set_dont_use $::env(REPEATER_DONT_USE)
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_dont_use $::env(REPEATER_DONT_USE)

hold_mode_pins 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
hold_mode_pins 1
detailed_placement

set changed {}
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: [dict size $changed] nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing, antennas and fill, as in the route stage
# ----------------------------------------------------------------------------
route_and_fill eco

save_checkpoint eco
