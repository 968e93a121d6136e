# ============================================================================
# clock_report.tcl : clock arrival, tree cells and hold buffers by region
# ============================================================================

set_thread_count $::env(THREADS)
set failures {}

proc fault {text} {
    lappend ::failures $text
    puts "FAULT  $text"
}

# ----------------------------------------------------------------------------
# Database, slow corner and constraints
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)

# Test cases of tests/cases change the database here
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    source $::env(CLOCK_EDIT)
}

# The constraints take their port budgets from the built tree
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}

# ----------------------------------------------------------------------------
# Built tree
# ----------------------------------------------------------------------------
# After clock tree synthesis the source net drives only the root buffer. A
# register, gate or macro clock pin on it means the tree was never built.
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set direct 0
        foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_clock]} {
                incr direct
            }
        }
        if {$direct} {
            fault "$name: no clock tree, [get_full_name $source] drives $direct clock pins directly"
        }
    }
}

# ----------------------------------------------------------------------------
# Floorplan regions
# ----------------------------------------------------------------------------
# Each pair of SRAMs from the north is a lane, which reaches halfway to the
# next pair and, at the outside, to the core edge, and the back-end strip and
# the crossbar column are measured from the east core edge.
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set back_end_x [expr {[$core xMax] / double($dbu) - $::env(CLOCK_BACK_END_WIDTH)}]
set crossbar_x [expr {$back_end_x - $::env(CLOCK_CROSSBAR_WIDTH)}]

set macro_rows {}
foreach name [dict keys $macros] {
    set box [[$block findInst $name] getBBox]
    lappend macro_rows [list [expr {[$box yMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
if {![llength $macro_rows] || [llength $macro_rows] % 2} {
    fault "[llength $macro_rows] SRAMs do not pair into lanes"
}
set macro_rows   [lsort -real -decreasing -index 0 $macro_rows]
set lane_bottoms {}
for {set index 1} {$index < [llength $macro_rows] - 1} {incr index 2} {
    set lower [lindex $macro_rows $index 1]
    set upper [lindex $macro_rows [expr {$index + 1}] 0]
    lappend lane_bottoms [expr {($lower + $upper) / 2}]
}
lappend lane_bottoms [expr {[$core yMin] / double($dbu)}]
set regions {}
for {set lane 0} {$lane < [llength $lane_bottoms]} {incr lane} {
    lappend regions lane$lane
}
lappend regions crossbar back_end

proc region_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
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

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
# Registers that capture from or launch to each interface's ports
proc port_registers {patterns} {
    set inputs  [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set cells   [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                        [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
    set names {}
    foreach cell $cells {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

proc clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        lappend pins [get_full_name [$pin instance]] $pin
    }
    return $pins
}

# Macro pins that LEF marks as clocks and that the clock reaches
proc sram_pins {clock} {
    set pins {}
    foreach name [dict keys $::macros] {
        foreach iterm [[$::block findInst $name] getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            foreach reaching [get_property $pin clocks] {
                if {[get_name $reaching] eq [get_name $clock]} {
                    lappend pins $name $pin
                }
            }
        }
    }
    return $pins
}

# Clock, the ports of each edge, and whether it clocks the SRAMs and spans
# the regions
set interfaces {
    clk_core    {west mst* east tgt*}  1
    clk_fabric  {north ahb_*}          0
}

set groups {}
foreach {name edges core_clock} $interfaces {
    set clock     [get_clocks $name]
    set registers [dict filter [clock_pins $clock] script {instance pin} {
        expr {![dict exists $macros $instance]}
    }]
    foreach {edge patterns} $edges {
        set ports [port_registers $patterns]
        dict set groups $name $edge [dict filter $registers script {instance pin} {
            dict exists $ports $instance
        }]
    }
    if {$core_clock} {
        dict set groups $name sram [sram_pins $clock]
        foreach region $regions {
            dict set groups $name $region {}
        }
        dict for {instance pin} $registers {
            dict set groups $name [region_of [sta::sta_to_db_inst [$pin instance]]] $instance $pin
        }
    }
    dict set groups $name registers $registers
}

# ----------------------------------------------------------------------------
# Arrival of the rising edge
# ----------------------------------------------------------------------------
# Each pin's arrival is taken midway between its early and late arrival, so
# the 5% derates of the constraints do not widen the spread.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set summary {}
puts [format "%-11s %-10s %6s %9s %9s %9s %9s" clock group pins "min ns" "mean ns" "max ns" "skew ns"]
dict for {name kinds} $groups {
    dict for {group pins} $kinds {
        if {![dict size $pins] && $group in $regions} {
            puts [format "%-11s %-10s %6d" $name $group 0]
            continue
        }
        if {![dict size $pins]} {
            fault "$name $group: the group is empty"
            continue
        }
        set times {}
        set missing 0
        dict for {instance pin} $pins {
            set time [arrival $pin]
            if {$time eq ""} {
                incr missing
            } else {
                lappend times $time
            }
        }
        if {![llength $times]} {
            fault "$name $group: no pin in the group has a clock arrival"
            continue
        }
        if {$missing} {
            fault "$name $group: $missing of [dict size $pins] pins have no clock arrival"
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set summary $name $group [list $low $mean $high $times]
        puts [format "%-11s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $name $group [llength $times] \
                  $low $mean $high [expr {$high - $low}]]
    }
}

# ----------------------------------------------------------------------------
# Tree cells and hold buffers by region
# ----------------------------------------------------------------------------
# Buffers and inverters are found by walking each clock from its pin through
# them and through the clock gates. Hold buffers are the resizer's, which it
# names hold and a number.
proc master_kind {master} {
    if {![dict exists $::master_kinds $master]} {
        set cell [get_lib_cells -quiet */[$master getName]]
        set kind other
        if {[llength $cell] && [get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property $cell is_inverter]} {
            set kind inverter
        }
        dict set ::master_kinds $master $kind
    }
    return [dict get $::master_kinds $master]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set master_kinds {}
set register_names {}
dict for {name kinds} $groups {
    dict for {instance pin} [dict get $kinds registers] {
        dict set register_names [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}

set cells {}
foreach region [concat $regions total] {
    dict set cells $region {buffer 0 inverter 0 clock_area 0.0 hold 0 hold_area 0.0}
}

proc count_cell {region kind area} {
    foreach key [list $region total] {
        dict with ::cells $key {
            incr $kind
            if {$kind eq "hold"} {
                set hold_area [expr {$hold_area + $area}]
            } else {
                set clock_area [expr {$clock_area + $area}]
            }
        }
    }
}

set front {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend front [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set seen {}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $register_names [$inst getName]]} {
                continue
            }
            set kind [master_kind $master]
            if {$kind ne "other"} {
                count_cell [region_of $inst] $kind [master_area $master]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}

foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && [master_kind [$inst getMaster]] eq "buffer"} {
        count_cell [region_of $inst] hold [master_area [$inst getMaster]]
    }
}

puts ""
puts [format "%-10s %8s %9s %11s %8s %11s" region buffers inverters "area um2" hold "area um2"]
dict for {region counts} $cells {
    dict with counts {
        puts [format "%-10s %8d %9d %11.0f %8d %11.0f" $region $buffer $inverter $clock_area $hold $hold_area]
    }
}
puts ""

# ----------------------------------------------------------------------------
# SRAM clock against the registers
# ----------------------------------------------------------------------------
# Port registers are held to their mean arrival by the sign-off's clocks
# check on the final layout, so they and the regions are reported here
# without a limit.
set window $::env(SRAM_WINDOW_NS)
if {[dict exists $summary clk_core sram] && [dict exists $summary clk_core registers]} {
    lassign [dict get $summary clk_core registers] - mean
    set offsets {}
    foreach time [lindex [dict get $summary clk_core sram] 3] {
        lappend offsets [expr {$time - $mean}]
    }
    set early [tcl::mathfunc::min {*}$offsets]
    set late  [tcl::mathfunc::max {*}$offsets]
    puts [format "SRAM clock from the register mean: %+.3f to %+.3f ns, limit %.3f ns" $early $late $window]
    if {$late > $window || -$early > $window} {
        fault [format "clk_core sram: arrival %+.3f to %+.3f ns from the register mean, beyond %.3f ns" \
                   $early $late $window]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    set count [llength $failures]
    puts "CLOCK REPORT FAIL: $count [expr {$count == 1 ? "fault" : "faults"}] on $::env(CLOCK_DB)"
    exit 1
}
puts "CLOCK REPORT PASS: tree built, SRAM clock within $window ns of the register mean on $::env(CLOCK_DB)"
