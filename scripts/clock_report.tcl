# ============================================================================
# clock_report.tcl : clock arrival at port registers and SRAMs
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

# Clock, its ports, and whether it clocks the SRAMs
set interfaces {
    clk_core    {mst* tgt*}  1
    clk_fabric  {ahb_*}      0
}

set groups {}
foreach {name patterns clocks_sram} $interfaces {
    set clock     [get_clocks $name]
    set registers [dict filter [clock_pins $clock] script {instance pin} {
        expr {![dict exists $macros $instance]}
    }]
    set ports     [port_registers $patterns]
    dict set groups $name ports [dict filter $registers script {instance pin} {
        dict exists $ports $instance
    }]
    if {$clocks_sram} {
        dict set groups $name sram [sram_pins $clock]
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
# SRAM clock against the registers
# ----------------------------------------------------------------------------
# Port registers are held to their mean arrival by the sign-off's clocks
# check on the final layout, so they are reported here without a limit.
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
