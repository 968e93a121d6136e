# ============================================================================
# open.tcl : kit views, checkpoints and constraints
# ============================================================================

set_thread_count $::env(THREADS)
set build $::env(BUILD)
source [file join [file dirname [info script]] pin_cells.tcl]

proc read_slow_liberty {} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Slow and fast corners together, for the stages that repair hold
proc read_corner_liberty {} {
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# output of read_sdc is searched for it and the stage stops.
proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        utl::redirectStringBegin
        set failed [catch {read_sdc $sdc} message]
        set text [utl::redirectStringEnd]
        puts -nonewline $text
        if {$failed} {
            utl::error FLW 1 "$sdc: $message"
        }
        foreach line [split $text "\n"] {
            if {[regexp {not found|matches nothing|no objects} $line]} {
                utl::error FLW 2 "$sdc names something that does not exist: $line"
            }
        }
    }
}

proc check_constraints {stage} {
    set report $::build/reports/$stage.check_setup.txt
    check_setup -verbose > $report
    set unconstrained 0
    set fp [open $report]
    foreach line [split [read $fp] "\n"] {
        if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?} $line -> verb count]} {
            set unconstrained $count
        }
    }
    close $fp
    if {$unconstrained > 0} {
        utl::error FLW 3 "$unconstrained unconstrained endpoints, listed in $report"
    }
}

# Standard-cell and macro area in um2, fill cells left out
proc instance_area {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $::env(FILL_CELLS)} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Port budgets count from the mean clock arrival at the registers, which the
# SDC measures when it is read. Once the tree is built the wires are loaded
# first, extracted where a SPEF is given, so that the flow takes the same
# reference register as sign-off. On bare pins it took one 0.09 ns early.
proc open_checkpoint {name {corners slow} {spef ""}} {
    if {$corners eq "both"} {
        read_corner_liberty
    } else {
        read_slow_liberty
    }
    read_db $::build/$name.odb
    source $::env(KIT_DIR)/setRC.tcl
    set ::clock_tree_built [expr {$name ni {floorplan pdn global_place place}}]
    if {$spef ne ""} {
        read_corner_spef $spef $corners
    } elseif {$::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_constraints
}

proc save_checkpoint {name} {
    write_db $::build/$name.odb
}

# ----------------------------------------------------------------------------
# Repair after the clock tree
# ----------------------------------------------------------------------------
# The mode nets carry constants under case analysis, which repair_design
# leaves alone, so the analysis is lifted for the electrical repair and for
# hold repair (the shift paths between chained flops then get hold buffers
# too), and held for setup repair. The two smallest buffers stay out of setup
# repair, which strung dozens of them on nets across the die. Hold repair
# keeps the setup slack of every pin that it delays. Allowed to spend it, it
# put seven delay cells on one path of the posted-write slots, whose gated
# clocks arrive 0.75 ns before the front end's other registers at the fast
# corner, and setup fell from 0.0 to -1.571 ns after the tree.
proc hold_mode_pins {held} {
    foreach port {scan_en test_mode} {
        if {$held} {
            set_case_analysis 0 [get_ports $port]
        } else {
            unset_case_analysis [get_ports $port]
        }
    }
}

proc repair_setup_and_hold {} {
    hold_mode_pins 0
    repair_design -match_cell_footprint
    hold_mode_pins 1

    set_dont_use $::env(REPEATER_DONT_USE)
    repair_timing -setup -repair_tns 100
    unset_dont_use $::env(REPEATER_DONT_USE)

    hold_mode_pins 0
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    hold_mode_pins 1
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Via cuts of different nets are kept 0.23 um apart, one step over the kit's
# 0.22 um, because the sign-off LVS extraction merges Via1 to Via4 cuts at
# exactly 0.22 um into one contact and so joins their nets. Cuts of one net
# keep the kit's rules, the array rule restated because the router drops it
# once a rule for one net exists.
proc separate_cuts {} {
    foreach name {Via1 Via2 Via3 Via4} {
        set layer [[ord::get_db_tech] findLayer $name]
        set added 0
        foreach rule [$layer getV54SpacingRules] {
            if {[$rule getCutSameNet]} {
                set added 1
            }
        }
        if {$added} {
            continue
        }
        set other_nets [odb::dbTechLayerSpacingRule_create $layer]
        $other_nets setSpacing [ord::microns_to_dbu 0.23]
        set same_net [odb::dbTechLayerSpacingRule_create $layer]
        $same_net setSpacing [ord::microns_to_dbu 0.22]
        $same_net setCutSameNet 1
        set same_net_array [odb::dbTechLayerSpacingRule_create $layer]
        $same_net_array setSpacing [ord::microns_to_dbu 0.29]
        $same_net_array setAdjacentCuts 3 [ord::microns_to_dbu 0.311] [ord::microns_to_dbu 0.29] 0
        $same_net_array setCutSameNet 1
    }
}

# Each antenna left on the routed wires gets a diode or a jumper and another
# pass, three rounds at most. Fill cells carry only supply pins, so they go
# in after the router. The kit's decap cells are left out.
proc route_and_fill {stage} {
    separate_cuts

    set options [list -output_drc $::build/reports/$stage.drc.rpt -verbose 1 \
                     -droute_end_iter $::env(ROUTE_ITERATIONS)]
    detailed_route {*}$options

    set round 0
    while {[check_antennas -report_file $::build/reports/$stage.antenna.txt] > 0 && $round < 3} {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
        detailed_route {*}$options
        incr round
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose -report_file_name $::build/reports/$stage.check_placement.txt
}

# ----------------------------------------------------------------------------
# Corner parasitics
# ----------------------------------------------------------------------------
# The slow corner takes the extracted wire capacitance raised by 12% and the
# fast corner lowered by 12%, as in the sign-off timing. Each corner reads a
# copy of the SPEF with the scale written into its unit line.
proc corner_spef {spef corner} {
    set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
    set copy  [file rootname $spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $copy}]} {
        utl::error FLW 30 "$spef has no capacitance unit line to scale"
    }
    return $copy
}

proc read_corner_spef {spef corners} {
    if {$corners eq "both"} {
        foreach corner {slow fast} {
            read_spef -corner $corner [corner_spef $spef $corner]
        }
    } else {
        read_spef [corner_spef $spef slow]
    }
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Worst and total negative slack of the endpoints that a clock captures
proc clock_slack {clock delay} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [expr {[$path slack] * 1e9}]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    return [list $worst $total]
}

proc report_stage_timing {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lassign [instance_area] cell_area macro_area

    set summary [open $::build/reports/$stage.summary.txt w]
    puts $summary [format "cell_area_um2     %.0f" $cell_area]
    puts $summary [format "utilization_pct   %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    foreach clock {clk_core clk_fabric} {
        lassign [clock_slack $clock max] worst total
        puts $summary [format "%-10s  setup wns %8.3f ns  tns %10.3f ns" $clock $worst $total]
        lassign [clock_slack $clock min] worst total
        puts $summary [format "%-10s  hold  wns %8.3f ns  tns %10.3f ns" $clock $worst $total]
    }
    close $summary
    puts [exec cat $::build/reports/$stage.summary.txt]

    set report $::build/reports/$stage.timing.txt
    file delete $report
    foreach clock {clk_core clk_fabric} {
        report_checks -path_group $clock -path_delay max -group_path_count 5 \
            -fields {slew capacitance fanout} -digits 3 >> $report
    }
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
