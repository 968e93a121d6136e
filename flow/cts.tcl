# ============================================================================
# cts.tcl : clock trees from the floorplan, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint place both
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
# Each pair of SRAMs from the north is a lane, which reaches halfway to the
# next pair and, at the outside, to the core edge. The back-end strip and the
# crossbar column to its west are measured from the east core edge.
set core        [$block getCoreArea]
set core_x1     [microns [$core xMin]]
set core_y1     [microns [$core yMin]]
set core_x2     [microns [$core xMax]]
set core_y2     [microns [$core yMax]]
set back_end_x  [expr {$core_x2 - $::env(CTS_BACK_END_WIDTH)}]
set crossbar_x  [expr {$back_end_x - $::env(CTS_CROSSBAR_WIDTH)}]

set macro_rows {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_rows [list [microns [$box yMax]] [microns [$box yMin]]]
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] \
                                  [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {![llength $macro_rows] || [llength $macro_rows] % 2} {
    utl::error FLW 60 "[llength $macro_rows] SRAMs do not pair into lanes"
}
set macro_rows [lsort -real -decreasing -index 0 $macro_rows]
set lane_bottoms {}
for {set index 1} {$index < [llength $macro_rows] - 1} {incr index 2} {
    set lower [lindex $macro_rows $index 1]
    set upper [lindex $macro_rows [expr {$index + 1}] 0]
    lappend lane_bottoms [expr {($lower + $upper) / 2}]
}
lappend lane_bottoms $core_y1

proc region_of {x y} {
    if {$x >= $::back_end_x} {
        return back_end
    }
    if {$x >= $::crossbar_x} {
        return crossbar
    }
    set lane 0
    foreach bottom $::lane_bottoms {
        if {$y >= $bottom} {
            return lane$lane
        }
        incr lane
    }
    return lane[expr {$lane - 1}]
}

# Register branches of a region: a lane's port strip west of its SRAMs and
# the rest of the lane, and the crossbar column and the back-end strip by lane
# band, in port order. Each part is a compact tree of its own, so that the
# port registers at either edge do not sit at the far end of a tree that
# spans the lane or the core's height. The SRAM channel stays with the lane's
# logic: as a branch of its own it came up to 0.5 ns behind the logic and set
# the insertion delay of the whole core.
set macro_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]

proc part_of {region x y} {
    if {[string match lane* $region]} {
        return [expr {$x < $::macro_west ? "ports" : "logic"}]
    }
    if {$region in {crossbar back_end}} {
        return [string map {lane band} [region_of $::core_x1 $y]]
    }
    return ""
}

# A tap that falls on an SRAM goes to the SRAM's east edge
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - 5 && $x < $x2 + 5 && $y > $y1 - 5 && $y < $y2 + 5} {
            set x [expr {$x2 + 10}]
        }
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
}

proc sink_kind {inst} {
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[dict exists $::flops [get_full_name [sta::find_instance [$inst getName]]]]} {
        return register
    }
    return gate
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Register and SRAM clock pins at the leaves below a net, through buffers,
# inverters and clock gates
proc leaf_pins {net} {
    set pins {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[sink_kind $inst] ne "gate"} {
            lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[set next [driven_net $inst]] ne "NULL"} {
            lappend pins {*}[leaf_pins $next]
        }
    }
    return $pins
}

proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        utl::error FLW 61 "[get_full_name $pin] has no clock arrival"
    }
    return $time
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# Synthesis gives one gate to each enable, and the placer leaves it near the
# enable's logic, up to 1.5 mm from the far end of its registers. Each gate
# moves to the median of its registers. Registers that follow their data
# along a lane still spread over up to 2 mm behind one gate, so its clock
# stays 0.5 to 1.2 ns ahead of theirs, and its enable loses that time.
set gated_nets {}
foreach clock {clk_core clk_fabric} {
    foreach iterm [input_loads [[$block findBTerm $clock] getNet]] {
        set gate [$iterm getInst]
        if {[sink_kind $gate] ne "gate"} {
            continue
        }
        set net [driven_net $gate]
        set xs {}
        set ys {}
        foreach load [input_loads $net] {
            lassign [pin_location $load] x y
            lappend xs $x
            lappend ys $y
        }
        set master [$gate getMaster]
        set x [expr {[median $xs] - [microns [$master getWidth]] / 2}]
        set y [expr {[median $ys] - [microns [$master getHeight]] / 2}]
        $gate setLocation [to_dbu $x] [to_dbu $y]
        lappend gated_nets [$net getName]
    }
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# A root buffer at the clock pin drives a chain of buffers to a hub at the
# core centre, so that paths between regions share that much of the tree and
# lose no OCV on it. The hub drives one chain to each region, and every such
# chain has the same number of stages, spread evenly along its path (north
# or south first, then east or west), so that the chains are equal in delay
# to within their wire. Each chain ends in a tap at the median of its
# region's sinks, and the tap drives one branch for each part of the region's
# registers, one for its clock gates and one for its SRAMs.
proc add_buffer {name cell x y input output} {
    set master [[ord::get_db] findMaster $cell]
    set inst   [odb::dbInst_create $::block $master $name]
    $inst setLocation [to_dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
                      [to_dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc trunk_stages {x1 y1 x2 y2} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    return [expr {max(1, int(ceil($length / $::env(CTS_TRUNK_DISTANCE))))}]
}

# Buffers evenly along the path, the last one at its end, and the net that
# the last one drives
proc add_chain {name x1 y1 x2 y2 stages input} {
    set rise   [expr {$y2 - $y1}]
    set run    [expr {$x2 - $x1}]
    set length [expr {abs($rise) + abs($run)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= abs($rise)} {
            set x $x1
            set y [expr {$y1 + ($rise < 0 ? -$along : $along)}]
        } else {
            set x [expr {$x1 + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
            set y $y2
        }
        set output [add_net ${name}_$stage]
        add_buffer ${name}_$stage $::env(CTS_ROOT_BUFFER) $x $y $input $output
        set input $output
    }
    return $input
}

set branch_nets {}
set branches    {}

foreach clock {clk_core clk_fabric} {
    set source [[$block findBTerm $clock] getNet]
    set pin_box [[lindex [$source getBTerms] 0] getBBox]
    set pin_x   [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y   [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set root_x [expr {min(max($pin_x, $core_x1 + 10), $core_x2 - 10)}]
    set root_y [expr {min(max($pin_y, $core_y1 + 10), $core_y2 - 10)}]

    # Sinks by region and kind. The fabric clock keeps one region, under
    # the control slave.
    set sinks {}
    foreach iterm [input_loads $source] {
        lassign [pin_location $iterm] x y
        set region [expr {$clock eq "clk_core" ? [region_of $x $y] : "control"}]
        dict lappend sinks $region [list [sink_kind [$iterm getInst]] $iterm $x $y]
    }

    set root_net [add_net ${clock}_root]
    foreach iterm [input_loads $source] {
        $iterm disconnect
    }
    add_buffer ${clock}_root $::env(CTS_ROOT_BUFFER) $root_x $root_y $source $root_net

    set taps {}
    dict for {region members} $sinks {
        dict set taps $region [clear_of_macros [median [lmap member $members {lindex $member 2}]] \
                                               [median [lmap member $members {lindex $member 3}]]]
    }

    set hub_x  $root_x
    set hub_y  $root_y
    set hub    $root_net
    if {[dict size $taps] > 1} {
        set hub_x [expr {($core_x1 + $core_x2) / 2}]
        set hub_y [expr {($core_y1 + $core_y2) / 2}]
        set hub   [add_chain ${clock}_hub $root_x $root_y $hub_x $hub_y \
                       [trunk_stages $root_x $root_y $hub_x $hub_y] $root_net]
    }

    set stages 1
    dict for {region tap} $taps {
        set stages [expr {max($stages, [trunk_stages $hub_x $hub_y {*}$tap])}]
    }

    dict for {region members} $sinks {
        lassign [dict get $taps $region] tap_x tap_y
        set input [add_chain ${clock}_${region}_trunk $hub_x $hub_y $tap_x $tap_y $stages $hub]

        set groups {}
        foreach member $members {
            lassign $member kind iterm x y
            set part [expr {$kind eq "register" ? [part_of $region $x $y] : ""}]
            dict lappend groups [list $kind $part] $iterm
        }
        dict for {group loads} $groups {
            lassign $group kind part
            set name [join [concat $clock $region $part ${kind}s] _]
            set net  [add_net $name]
            set head [add_buffer $name $::env(CTS_ROOT_BUFFER) $tap_x $tap_y $input $net]
            foreach load $loads {
                $load connect $net
            }
            lappend branch_nets $name
            if {$kind eq "gate"} {
                foreach load $loads {
                    dict set branches [[$load getInst] getName] [list $clock gate $load]
                }
            } else {
                dict set branches $name [list $clock $kind [input_iterm $head]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Branch trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so each leaf cluster
# takes at most 8 sinks. The builder sizes the branches with Metal5 wires.
# With the kit's mixed clock wire estimate it put a buffer every 100 um and
# reached 3.5 ns of insertion delay. Only the branches and the gated nets are
# listed, so the trunks stay as placed, and the builder balances none of
# them against another. The roots get no wide-spacing rule, because global
# routing gave the rules up one net per round of 30 congestion iterations.
repair_clock_inverters
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis \
    -clk_nets                     [join [concat $branch_nets $gated_nets] " "] \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -tree_buf                     $::env(CTS_TREE_BUFFER) \
    -sink_clustering_buffer       $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -apply_ndr                    none \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The builder can leave a branch point above the fanout limit where a gated
# net's registers spread far. Such a net's loads are split into groups of
# CTS_CLUSTER_SIZE from west to east, each behind a leaf buffer.
set limit $::env(CTS_CLUSTER_SIZE)
set front [concat $branch_nets $gated_nets]
set split 0
while {[llength $front]} {
    set next {}
    foreach name $front {
        set net   [$block findNet $name]
        set loads [input_loads $net]
        if {[llength $loads] > $limit} {
            set placed {}
            foreach load $loads {
                lappend placed [concat [list $load] [pin_location $load]]
            }
            set placed [lsort -real -index 1 $placed]
            for {set first 0} {$first < [llength $placed]} {incr first $limit} {
                set group [lrange $placed $first [expr {$first + $limit - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
                set pins [lmap load $group {
                    sta::find_pin [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]
                }]
                insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $pins \
                    -location [list $x $y] -buffer_name ${name}_split -net_name ${name}_split
                incr split
            }
        }
        foreach load [input_loads $net] {
            set inst [$load getInst]
            set output [driven_net $inst]
            if {[sink_kind $inst] eq "gate" && $output ne "NULL"} {
                lappend next [$output getName]
            }
        }
    }
    set front $next
}
utl::info FLW 63 "$split buffers split clock nets above the fanout limit of $limit"

source $::env(KIT_DIR)/setRC.tcl
detailed_placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Each register and SRAM branch and each clock gate is timed to its leaves.
# One that is more than CTS_BALANCE_NS ahead of the latest register branch of
# its clock, as built, gets more buffers ahead of its head or of the gate's
# clock pin, so that the gated subtrees end with the ungated registers. A
# gate whose registers spread over a millimetre or more comes later than
# that and stays as built, because balancing to it added 0.7 ns to every
# other sink (a DTT entry's 116 payload registers, 3.1 ns). The clocks of
# CTS_GATE_BALANCE balance to their latest gate as well: the fabric clock's
# 20 ns period leaves room for it, and left as built its AHB port registers
# spread over 0.48 ns. The SRAMs aim CTS_SRAM_LEAD_NS ahead of the mean of
# all registers, gated ones included, which their read path gains and their
# input hold does not lose. A buffer adds about 0.1 ns, so a branch far
# behind takes one for every 2 x CTS_BALANCE_NS in a round, and a single one
# in the last rounds.
set branch_leaves {}
dict for {name branch} $branches {
    lassign $branch clock kind head
    dict set branch_leaves $name [leaf_pins [driven_net [$head getInst]]]
}

set pads   0
set latest {}
set sums   {}
for {set round 1} {$round <= 8} {incr round} {
    set means {}
    dict for {name branch} $branches {
        lassign $branch clock kind head
        set leaves [dict get $branch_leaves $name]
        set mean   [mean_arrival $leaves]
        dict set means $name $mean
        if {$round == 1 && ($kind eq "register" ||
                            ($kind eq "gate" && $clock in $::env(CTS_GATE_BALANCE))) &&
            (![dict exists $latest $clock] || $mean > [dict get $latest $clock])} {
            dict set latest $clock $mean
        }
        if {$kind ne "sram"} {
            dict lappend sums $clock [expr {$mean * [llength $leaves]}] [llength $leaves]
        }
    }
    dict for {clock terms} $sums {
        set total 0.0
        set count 0
        foreach {sum leaves} $terms {
            set total [expr {$total + $sum}]
            incr count $leaves
        }
        dict set register_mean $clock [expr {$total / $count}]
    }
    set sums {}

    set added 0
    set behind {}
    dict for {name branch} $branches {
        lassign $branch clock kind head
        set target [dict get $latest $clock]
        if {$kind eq "sram"} {
            set target [expr {[dict get $register_mean $clock] - $::env(CTS_SRAM_LEAD_NS)}]
        }
        set early [expr {$target - [dict get $means $name]}]
        if {$kind ne "gate"} {
            puts [format "balance %d  %-28s %7.3f ns  %+.3f ns" $round $name [dict get $means $name] [expr {-$early}]]
        }
        if {$early <= $::env(CTS_BALANCE_NS)} {
            continue
        }
        lappend behind $early
        lassign [lmap value [[$head getInst] getLocation] {microns $value}] x y
        set count [expr {max(1, int($early / (2 * $::env(CTS_BALANCE_NS))))}]
        for {set pad 1} {$pad <= $count} {incr pad} {
            incr pads
            set feed    [$head getNet]
            set pad_net [add_net ${clock}_balance_$pads]
            $head disconnect
            $head connect $pad_net
            add_buffer ${clock}_balance_$pads $::env(CTS_LEAF_BUFFER) $x $y $feed $pad_net
            incr added
        }
    }
    if {!$added} {
        break
    }
    puts [format "balance %d  %d heads and gates behind by up to %.3f ns, %d buffers added" \
              $round [llength $behind] [tcl::mathfunc::max {*}$behind] $added]
    estimate_parasitics -placement
}
utl::info FLW 62 "$pads balance buffers ahead of the branch heads and clock gates"

detailed_placement
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts.skew_before_repair.txt
save_checkpoint cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_setup_and_hold

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/cts.check_placement.txt

# ----------------------------------------------------------------------------
# Timing with the tree, wires estimated from placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints cts
report_stage_timing cts

save_checkpoint cts
