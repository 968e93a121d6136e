# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
open_checkpoint $from both $build/$from.spef
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# Nets over their slew or capacitance limit, with the mode pins free, and
# the pins that break it
proc electrical_violators {} {
    set nets {}
    hold_mode_pins 0
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set report [utl::redirectStringEnd]
    hold_mode_pins 1
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports $name]
        }
        set net  [get_nets -of_objects $pin]
        set key  [[sta::sta_to_db_net $net] getName]
        set pins {}
        if {[dict exists $nets $key]} {
            set pins [lindex [dict get $nets $key] 1]
        }
        dict set nets $key [list $net [concat $pins [list $name]]]
    }
    return $nets
}

# A database that meets every limit on its own extracted wires is kept as
# it is, so that a round with nothing to repair does not route again
hold_mode_pins 0
set hold [expr {min([lindex [clock_slack clk_core min] 0], [lindex [clock_slack clk_fabric min] 0])}]
hold_mode_pins 1
set setup [expr {min([lindex [clock_slack clk_core max] 0], [lindex [clock_slack clk_fabric max] 0])}]
if {$setup >= 0 && $hold >= 0 && ![dict size [electrical_violators]]} {
    utl::report "ECO: $from meets every limit and is kept as it is"
    save_checkpoint $to
    exit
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
read_corner_spef $build/$from.spef both
report_stage_timing ${to}_before

# A net on a path that misses setup on its extracted wires, driven with more
# than ECO_PATH_SLEW, is a long route. Sizing its driver takes it off its
# extracted wires and onto a placement estimate that hides the detour, so
# the net is found here and buffered after its driver with the leftovers.
#
# The same pass takes every delay cell on a failing path, for the swap below.
set slow_nets   {}
set delay_cells {}
foreach path_end [find_timing_paths -path_group clk_core -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [[$path_end path] pins] {
        if {![string match */* [get_full_name $pin]] || [get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_property $pin slew_max] > $::env(ECO_PATH_SLEW)} {
            set net [get_nets -of_objects $pin]
            dict set slow_nets [[sta::sta_to_db_net $net] getName] [list $net {}]
        }
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_dlygate* [get_property $cell ref_name]]} {
            dict set delay_cells [get_full_name $cell] 1
        }
    }
}

# Electrical, setup and hold repair. Setup repair removes no buffers here:
# incremental global routing stopped on joining the routes of a removed
# buffer's two nets (GRT-0703). It inserts none either, because on the
# extracted wires it strung 24 buffers in a row on one path of run r6 and
# lost 0.19 ns there once the path was routed.
set margin $::env(ECO_SLEW_MARGIN)
# Repair times the nets of the cells it changes on placement estimates, which
# miss the routes' detours and vias: in run r13 both rounds ended setup repair
# at 0.000 ns and then measured -0.254 and -0.257 ns on the extracted wires of
# their result. Setup repair, useful skew and the clock gates aim
# ECO_SETUP_MARGIN above zero for it, and hold repair keeps that margin.
set setup_margin $::env(ECO_SETUP_MARGIN)
hold_mode_pins 0
repair_design -match_cell_footprint -slew_margin $margin -cap_margin $margin
hold_mode_pins 1

set_dont_use $::env(REPEATER_DONT_USE)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
unset_dont_use $::env(REPEATER_DONT_USE)

# ----------------------------------------------------------------------------
# Delay cells on failing paths
# ----------------------------------------------------------------------------
# Hold repair in the earlier stages puts its delay cells after a driver, where
# they delay every load of the net, and the clock tree and the routes have
# moved since. A delay cell on a path that misses setup on the extracted
# wires, taken before repair, becomes the first cell of ECO_HOLD_SWAP,
# fastest first, that leaves at least HOLD_MARGIN of hold slack at its output
# with the mode pins free, and keeps its master if none does. In run t5 an
# sg13g2_dlygate4sd3_1 after u_front_3.tail[4]_reg added 0.65 ns at slow to
# each of the three paths that missed setup, while its loads had 0.44 ns of
# hold slack at fast; after repair the ECO's own timing put those paths above
# the margin, so the cells are found on the extracted wires.
set count 0
hold_mode_pins 0
foreach name [dict keys $delay_cells] {
    set old [get_property [get_cells $name] ref_name]
    set new ""
    foreach master $::env(ECO_HOLD_SWAP) {
        replace_cell $name $master
        if {[get_property [get_pins $name/X] slack_min] >= $::env(HOLD_MARGIN)} {
            set new $master
            break
        }
    }
    if {$new eq ""} {
        replace_cell $name $old
    } else {
        incr count
        utl::report "ECO: delay cell $name becomes $new"
    }
}
hold_mode_pins 1
utl::report "ECO: $count of [dict size $delay_cells] delay cells on failing paths swapped"

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# Registers that still miss setup plus the margin after sizing, and whose own
# launch paths have time to spare, take their clock later. Each clock leaf
# net of such registers gets up to four buffers after its driver, while every
# register on it keeps the added delay and 0.2 ns more on its launch paths.
# Port registers, every register that a data port reaches or is reached
# from, have their budgets counted from the mean clock arrival at the port
# registers, and the sign-off holds each of them within 0.5 ns of that mean.
# A leaf with port registers takes a buffer only while its latest port
# register's arrival at the slow corner is under the mean plus
# ECO_PORT_WINDOW, so that one more buffer leaves it well inside the bound.
# In r13's final database 11 of the 28 leaves that capture a failing path
# held port registers, from 0.18 ns before to 0.14 ns after that mean. No
# leaf took a buffer in either round of r13, because setup repair had
# brought every path to zero on its estimates.
set port_registers {}
set inputs  [get_ports -filter "direction == input" {mst* tgt* ahb_*}]
set outputs [get_ports -filter "direction == output" {mst* tgt* ahb_*}]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}
set port_sum   0.0
set port_count 0
dict for {name flag} $port_registers {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] && [get_full_name [get_property $clock_pin clocks]] eq "clk_core"} {
        set port_sum [expr {$port_sum + [get_property $clock_pin arrival_max_rise]}]
        incr port_count
    }
}
set port_limit [expr {$port_sum / $port_count + $::env(ECO_PORT_WINDOW)}]
utl::report [format "ECO: %d clk_core port registers, mean arrival %.3f ns at slow" $port_count \
                 [expr {$port_sum / $port_count}]]

# Worst setup slack at the data pins and at the outputs of a leaf's sinks,
# or nothing if a sink is not a plain register or a port register on it is
# too late to take another buffer
proc leaf_slacks {clock_pin} {
    set late  1e9
    set spare 1e9
    set net [get_nets -of_objects [get_pins $clock_pin]]
    foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $sink]
        set name [get_full_name $cell]
        set data [get_pins -quiet $name/D]
        set output [get_pins -quiet $name/Q]
        if {![llength $data] || ![llength $output]} {
            return {}
        }
        if {[dict exists $::port_registers $name] &&
            [get_property $sink arrival_max_rise] >= $::port_limit} {
            return {}
        }
        set late  [expr {min($late, [get_property $data slack_max])}]
        set spare [expr {min($spare, [get_property $output slack_max])}]
    }
    return [list $late $spare]
}

set clock_pins {}
foreach path [find_timing_paths -path_group clk_core -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    set clock_pin [get_full_name [get_cells -of_objects [$path pin]]]/CLK
    if {[llength [get_pins -quiet $clock_pin]]} {
        set leaf [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
        dict set clock_pins $leaf $clock_pin
    }
}
set count 0
dict for {leaf clock_pin} $clock_pins {
    for {set step 0} {$step < 4} {incr step} {
        set slacks [leaf_slacks $clock_pin]
        if {![llength $slacks]} {
            break
        }
        lassign $slacks late spare
        if {$late >= $setup_margin || $spare < 0.2 + $setup_margin - $late} {
            break
        }
        incr count
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_nets -of_objects [get_pins $clock_pin]] \
            -buffer_name ${to}_skew_$count -net_name ${to}_skew_net_$count
    }
}
utl::report "ECO: $count clock buffers for useful skew"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate's enable must arrive before the gate's own clock, which runs a level
# ahead of its registers. A gate within the margin of missing setup gets up to four buffers on
# its clock pin alone, which delays its registers too, while every one of
# them keeps 0.2 ns more than the added delay on its launch paths and none is
# a port register.
proc gated_registers {gate} {
    set registers {}
    set front [list [get_nets -of_objects [get_pins $gate/GCLK]]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[llength [get_pins -quiet $name/Q]]} {
                    lappend registers $name
                } elseif {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins $name/X]]
                }
            }
        }
        set front $next
    }
    return $registers
}

# Least setup slack at the gated registers' outputs, or nothing if one of
# them is a port register
proc gate_spare {gate} {
    set spare 1e9
    foreach name [gated_registers $gate] {
        if {[dict exists $::port_registers $name]} {
            return {}
        }
        set spare [expr {min($spare, [get_property [get_pins $name/Q] slack_max])}]
    }
    return $spare
}

set gates {}
foreach path [find_timing_paths -path_group clk_core -path_delay max -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    set pin [$path pin]
    if {[regexp {/GATE$} [get_full_name $pin]]} {
        dict set gates [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set count 0
foreach gate [dict keys $gates] {
    for {set step 0} {$step < 4} {incr step} {
        set late  [get_property [get_pins $gate/GATE] slack_max]
        set spare [gate_spare $gate]
        if {$late >= $setup_margin || $spare eq "" || $spare < 0.2 + $setup_margin - $late} {
            break
        }
        incr count
        lassign [center [[sta::sta_to_db_inst [get_cells $gate]] getBBox]] x y
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_nets -of_objects [get_pins $gate/CLK]] \
            -load_pins [get_pins $gate/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${to}_gate_$count -net_name ${to}_gate_net_$count
    }
}
utl::report "ECO: $count clock buffers ahead of clock gates"

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# The clock leaf repair can leave a leaf net with sinks far from its driver.
# Where a clock pin's slew at the slow corner passes ECO_CLOCK_SLEW, the
# sinks further than CTS_LEAF_REACH from the driver move behind a new tree
# buffer beside it.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set slow_clock_nets {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        set net [get_nets -of_objects $pin]
        dict set slow_clock_nets [get_full_name $net] $net
    }
}
set reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]
set count 0
dict for {name net} $slow_clock_nets {
    set source [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $source] != 1} {
        continue
    }
    set origin [center [[sta::sta_to_db_pin $source] getBBox]]
    set far    {}
    set near   0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[distance [center [[sta::sta_to_db_pin $pin] getBBox]] $origin] > $reach} {
            lappend far $pin
        } else {
            incr near
        }
    }
    if {![llength $far] || !$near} {
        continue
    }
    incr count
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $net -load_pins $far \
        -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]] \
        -buffer_name ${to}_clock_$count -net_name ${to}_clock_net_$count
    utl::report "ECO: [llength $far] far sinks of $name move behind a new buffer"
}
utl::report "ECO: $count clock leaf nets split"

# Sizing again, on the paths that the later clocks moved
set_dont_use $::env(REPEATER_DONT_USE)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -skip_buffering
unset_dont_use $::env(REPEATER_DONT_USE)

# Hold is repaired at the cost of setup only where no pin with setup slack to
# spare is left on the path, because sign-off fails either alike
hold_mode_pins 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $setup_margin
if {[lindex [clock_slack clk_core min] 0] < 0 || [lindex [clock_slack clk_fabric min] 0] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
}
hold_mode_pins 1

# ----------------------------------------------------------------------------
# Slew and capacitance left after repair
# ----------------------------------------------------------------------------
# repair_design judges a net by its Steiner tree, so a net that the router
# took the long way round, or that still reaches a diode placed for its old
# route, keeps its violation. Such a net gets a strong buffer after its
# driver and is routed again. Its diodes stay, because destroying them during
# incremental routing crashed the next antenna repair.
#
# An SRAM input is buffered beside the pin instead, because its limit is a
# third of the cells' and a long route still reaches it after a buffer at the
# driver. Inputs over ECO_MACRO_SLEW are taken too: in a trial round on r10,
# an input 0.1 ns under the limit went over it once its neighbours were
# routed again.
proc macro_input_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set pins [get_full_name $pin] [list $pin $iterm]
            }
        }
    }
    return $pins
}

proc macro_slew_nets {macro_pins} {
    set nets {}
    dict for {name entry} $macro_pins {
        lassign $entry pin iterm
        if {[get_property $pin slew_max] > $::env(ECO_MACRO_SLEW)} {
            dict set nets [[$iterm getNet] getName] [list [get_nets -of_objects $pin] {}]
        }
    }
    return $nets
}

set macro_pins [macro_input_pins]
set leftover   [electrical_violators]
dict for {name entry} $slow_nets {
    if {![dict exists $leftover $name]} {
        dict set leftover $name $entry
        utl::report "ECO: $name is on a failing path with its driver's slew over $::env(ECO_PATH_SLEW) ns"
    }
}
dict for {name entry} [macro_slew_nets $macro_pins] {
    if {![dict exists $leftover $name]} {
        dict set leftover $name $entry
    }
}

set rerouted {}
set count 0
dict for {name entry} $leftover {
    set net [lindex $entry 0]
    dict set rerouted $name [sta::sta_to_db_net $net]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {![dict exists $macro_pins $pin_name] || [get_property $pin slew_max] <= $::env(ECO_MACRO_SLEW)} {
            continue
        }
        lassign [center [[lindex [dict get $macro_pins $pin_name] 1] getBBox]] x y
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
    }
    incr count
    if {[llength $pins]} {
        set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net $net -load_pins $pins -location $location \
            -buffer_name ${to}_pin_$count -net_name ${to}_pin_net_$count
        utl::report "ECO: $name gets a buffer beside [llength $pins] SRAM pins"
    } else {
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net $net \
            -buffer_name ${to}_drive_$count -net_name ${to}_drive_net_$count
        utl::report "ECO: $name gets a buffer after its driver"
    }
}
detailed_placement

set changed $rerouted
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

# Clock tree nets keep their guides. The incremental global router gave new
# guides to clock nets none of whose cells the repair changed, and the
# detailed router followed them: in trial t5 the first round took
# clknet_8_83_0_clk_core_regs from 1,454 to 2,373 um by way of the row above
# lane 1, and the 26 port registers behind it missed their mean arrival by up
# to 0.781 ns. Routing such a net again after the round gave the same detour
# (trials t7 and t7b), so a clock net that still connects the same pins of
# the same unchanged cells gets its guides from before the round back, and
# the detailed router routes it within them. The global router's congestion
# report goes to the log.
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return [lsort $guides]
}

set clock_guides {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    dict set clock_guides [$net getName] [list $net [net_terms $net] [net_guides $net]]
}

global_route -end_incremental -verbose

set kept 0
dict for {name entry} $clock_guides {
    lassign $entry net terms guides
    if {[net_guides $net] eq $guides || [net_terms $net] ne $terms} {
        continue
    }
    set wire [expr {[$net getWire] eq "NULL" ? "destroyed" : "kept"}]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
        if {$via_layer eq "NULL"} {
            # dbGuide::create reads the via layer
            set via_layer $layer
        }
        set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $made setIsJumper $jumper
        $made setIsConnectedToTerm $term
    }
    incr kept
    utl::report "ECO: clock net $name gets its [llength $guides] guides back, its wire $wire"
}
utl::report "ECO: $kept of [dict size $clock_guides] unchanged clock nets had new guides and get their own back"

# ----------------------------------------------------------------------------
# Detailed routing, antennas and fill, as in the route stage
# ----------------------------------------------------------------------------
route_and_fill $to

save_checkpoint $to
