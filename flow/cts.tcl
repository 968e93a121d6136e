# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint place both
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so each leaf cluster
# takes at most 8 sinks, and buffers stand at most 150 um apart (at 400 um
# the roots of seven gated trees drove 16 to 32 buffers). The tree is sized with Metal5 wires: with the kit's
# mixed clock wire estimate it put a buffer every 100 um across the 3 mm die
# and reached 3.5 ns of insertion delay. The roots get no wide-spacing rule,
# because global routing gave the rules up one net per round of 30
# congestion iterations.
repair_clock_inverters
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -apply_ndr                    none \
    -repair_clock_nets

source $::env(KIT_DIR)/setRC.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement

# The port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts.skew_built.txt

# ----------------------------------------------------------------------------
# Leaf repair
# ----------------------------------------------------------------------------
# The builder splits the sinks of every branch into two equal halves, so
# where the macros leave one half of a region empty it hangs leaf buffers on
# branch points up to 1.2 mm away. On r7's placement 188 leaves sat over
# 300 um from their branch, and the west port registers of lane 1 arrived
# up to 0.78 ns after the port register mean. Each such leaf is moved to
# the nearest buffer of its own tree at the same depth, with a free load
# and an arrival at most CTS_LEAF_WINDOW after its branch's. Sinks still
# further than CTS_SINK_REACH from their driver, mostly in the small gated
# trees, get a buffer of their own beside them. The macro tree is left as
# built, neither moved nor loaded, because the builder balances it against
# the registers and the SRAM clocks must stay within 0.15 ns of the register
# mean (the clock report).
proc clock_tree_buffers {} {
    set block   [ord::get_db_block]
    set buffers {}
    set front   {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [[$block findBTerm [get_full_name $source]] getNet]
            lappend front [list $net [get_full_name $source] 0]
        }
    }
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net root depth
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock]} {
                    continue
                }
                set output [output_net $inst]
                if {$output eq "NULL"} {
                    continue
                }
                if {[$master findMTerm GCLK] ne "NULL"} {
                    lappend next [list $output [$inst getName] 0]
                } elseif {[is_buffer $inst]} {
                    dict set buffers [$inst getName] [list $root [expr {$depth + 1}]]
                    lappend next [list $output $root [expr {$depth + 1}]]
                }
            }
        }
        set front $next
    }
    return $buffers
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc output_arrival {inst} {
    return [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set leaf_reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]
set window     [expr {$::env(CTS_LEAF_WINDOW) * 1e-9}]
set buffers    [clock_tree_buffers]

# Buffers on the way to an SRAM clock pin belong to the macro tree
set macro_tree {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set tree_buffer [driver $net]
        while {$tree_buffer ne "NULL" && [dict exists $buffers [$tree_buffer getName]]} {
            dict set macro_tree [$tree_buffer getName] 1
            set tree_buffer [driver [[$tree_buffer findITerm A] getNet]]
        }
    }
}

set far_leaves {}
set by_depth   {}
dict for {name place} $buffers {
    if {[dict exists $macro_tree $name]} {
        continue
    }
    dict lappend by_depth $place $name
    set inst [$block findInst $name]
    set drives_buffer 0
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $buffers [[$iterm getInst] getName]]} {
            set drives_buffer 1
        }
    }
    set branch [driver [[$inst findITerm A] getNet]]
    if {!$drives_buffer && $branch ne "NULL" && [dict exists $buffers [$branch getName]] &&
        [distance $inst $branch] > $leaf_reach} {
        lappend far_leaves [list $name [$branch getName] [distance $inst $branch]]
    }
}

set moved 0
foreach item [lsort -integer -decreasing -index 2 $far_leaves] {
    lassign $item name branch_name nearest
    set leaf    [$block findInst $name]
    set branch  [$block findInst $branch_name]
    set arrival [output_arrival $branch]
    set target  NULL
    foreach candidate [dict get $by_depth [dict get $buffers $branch_name]] {
        set other [$block findInst $candidate]
        set loads [expr {[llength [[output_net $other] getITerms]] - 1}]
        if {$candidate eq $branch_name || $loads >= $::env(CTS_CLUSTER_SIZE) ||
            [distance $other $leaf] >= $nearest ||
            [output_arrival $other] > $arrival + $window} {
            continue
        }
        set target  $other
        set nearest [distance $other $leaf]
    }
    if {$target ne "NULL"} {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect [output_net $target]
        incr moved
    }
}
utl::info FLW 40 "[llength $far_leaves] clock leaves over $::env(CTS_LEAF_REACH) um from their branch, $moved moved"
estimate_parasitics -placement

set sink_reach [expr {$::env(CTS_SINK_REACH) * $dbu}]
set group_size [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]
set added 0
dict for {name place} $buffers {
    if {[dict exists $macro_tree $name]} {
        continue
    }
    set tree_buffer [$block findInst $name]
    set net         [output_net $tree_buffer]
    set far         {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [distance [$iterm getInst] $tree_buffer] > $sink_reach} {
            lassign [[$iterm getInst] getLocation] x y
            lappend far [list $iterm $x $y [distance [$iterm getInst] $tree_buffer]]
        }
    }
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest  {}
        foreach sink $far {
            lassign $sink iterm x y
            if {[llength $group] < $::env(CTS_CLUSTER_SIZE) &&
                abs($x - $first_x) + abs($y - $first_y) <= $group_size} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set far  $rest
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name clkbuf_near_$added -net_name clknet_near_$added
        incr added
    }
}
utl::info FLW 41 "$added clock buffers added beside sinks over $::env(CTS_SINK_REACH) um from their driver"

detailed_placement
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
