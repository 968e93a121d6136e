# ============================================================================
# eco_fix.tcl : hold repair and buffer sizing for the last misses
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
open_checkpoint $from both $build/$from.spef
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst_hold {} {
    hold_mode_pins 0
    set hold [worst_slack -min]
    hold_mode_pins 1
    return $hold
}

proc worst_setup {} {
    return [worst_slack -max]
}

# Nets with a pin over its slew limit, with the mode pins free
proc slew_nets {} {
    hold_mode_pins 0
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    hold_mode_pins 1
    set nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        }
    }
    return [dict keys $nets]
}

report_stage_timing ${to}_before
if {[worst_setup] >= 0 && [worst_hold] >= 0 && ![llength [slew_nets]]} {
    utl::report "ECO fix: $from meets setup, hold and slew and is kept as it is"
    save_checkpoint $to
    exit
}

# ----------------------------------------------------------------------------
# Placement and routing of the resized cells
# ----------------------------------------------------------------------------
# The resized cells are legalized after the fill is taken out, and their
# nets and those of every cell that legalization moves are routed again.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# A clock branch that loses buffers in the stage before launches earlier: in
# a trial on r17 the SRAM data inputs that lane 0's west branch feeds missed
# hold by up to 0.18 ns at the slow corner once that branch had lost two. Hold
# repair adds delay cells on the extracted wires, with the nets of the new
# cells on placement estimates, read first for that reason as in the ECO
# rounds, and keeps the setup slack of the pins it delays. It runs before the
# sizing, which takes no size that leaves hold below HOLD_MARGIN.
estimate_parasitics -placement
read_corner_spef $build/$from.spef both
if {[worst_hold] < $::env(HOLD_MARGIN)} {
    hold_mode_pins 0
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    hold_mode_pins 1
    utl::report [format "ECO fix: hold repair leaves hold at %.3f ns and setup at %.3f ns" [worst_hold] [worst_setup]]
}

# ----------------------------------------------------------------------------
# Sizing on the extracted wires
# ----------------------------------------------------------------------------
# The ECO rounds size on placement estimates for the nets of the cells they
# change, which miss the long routes of a full channel: in r17 the fourth
# round's setup repair ended at +0.270 ns and the routed result measured
# -0.147 ns. Here each buffer on a path within ECO_FIX_MARGIN of missing
# setup takes the size in ECO_FIX_BUFFERS that gives the best worst setup
# slack, timed on the extracted wires, which a resized cell keeps. A size
# that leaves hold below HOLD_MARGIN is not taken.
set sized {}
foreach path_end [find_timing_paths -path_group clk_core -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_FIX_MARGIN)] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set old  [get_property $cell ref_name]
        if {[dict exists $sized $name] || ![regexp {^sg13g2_buf_[0-9]+$} $old]} {
            continue
        }
        set best $old
        set best_setup [worst_setup]
        foreach master $::env(ECO_FIX_BUFFERS) {
            replace_cell $name $master
            set setup [worst_setup]
            if {$setup > $best_setup && [worst_hold] >= $::env(HOLD_MARGIN)} {
                set best $master
                set best_setup $setup
            }
        }
        replace_cell $name $best
        if {$best ne $old} {
            dict set sized $name 1
            utl::report [format "ECO fix: %s becomes %s, worst setup %.3f ns" $name $best $best_setup]
        }
    }
}

# A buffer that drives a net over the slew limit takes the largest size in
# ECO_FIX_BUFFERS that clears the net, puts no other net over the limit and
# leaves setup and hold met. In r17 an sg13g2_buf_2 of the scan enable tree
# drove lane 2's clock gates at 1.135 ns after the fourth round's antenna
# repair had rerouted the net.
foreach net_name [slew_nets] {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    set old  [get_property [get_cells $name] ref_name]
    if {![regexp {^sg13g2_buf_[0-9]+$} $old]} {
        continue
    }
    set setup [worst_setup]
    set over  [llength [slew_nets]]
    foreach master [lreverse $::env(ECO_FIX_BUFFERS)] {
        replace_cell $name $master
        set left [slew_nets]
        if {$net_name ni $left && [llength $left] < $over &&
            [worst_setup] >= min($setup, 0.0) && [worst_hold] >= $::env(HOLD_MARGIN)} {
            dict set sized $name 1
            utl::report "ECO fix: $name becomes $master, which clears the slew of $net_name"
            break
        }
        replace_cell $name $old
    }
}
utl::report [format "ECO fix: %d buffers resized, worst setup %.3f ns and hold %.3f ns, %d nets over the slew limit on the extracted wires" \
                 [dict size $sized] [worst_setup] [worst_hold] [llength [slew_nets]]]

detailed_placement

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $sized $name] && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
set clock_nets 0
dict for {name net} $changed {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO fix: [dict size $changed] nets to route again, $clock_nets of them clock nets"
global_route -end_incremental -verbose

route_and_fill $to
save_checkpoint $to
