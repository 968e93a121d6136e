# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
set mode    $::env(MODE)
set corners {slow typ fast}
set work    $build/handoff
file mkdir $work

# One corner in a session of its own, or with no corner given the join
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
    read_db $build/final.odb
    set ::clock_tree_built 1

    # The constraints pick their reference registers when they are read, so
    # the parasitics go first, as in sign-off. The functional session writes
    # the corner's SPEF, which the other views read.
    if {$mode eq "func"} {
        read_spef [corner_spef $build/final.spef $corner]
    } else {
        read_spef $build/final_$corner.spef
    }
    read_constraints
    set_propagated_clock [all_clocks]

    # ------------------------------------------------------------------------
    # Constraints as the timer holds them
    # ------------------------------------------------------------------------
    write_sdc -no_timestamp -digits 4 $work/${mode}_$corner.raw.sdc
    set fp [open $work/${mode}_$corner.raw.sdc]
    set text [string map [list "\\\n" " "] [read $fp]]
    close $fp

    # ------------------------------------------------------------------------
    # Reference registers to clock arrivals
    # ------------------------------------------------------------------------
    # A port delay with a reference pin counts from the clock's late arrival
    # at that pin for -max and from its early arrival for -min. The delay
    # becomes a number from the ideal edge, which adds the arrival to an
    # input delay and subtracts it from an output delay.
    set arrivals {}
    set body {}
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string match "#*" $line] || $line eq "current_design $::env(TOP)"} {
            continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$} \
                  $line -> command value clock options pin ports]} {
            if {[string match "*-reference_pin*" $line]} {
                utl::error FLW 50 "unparsed reference pin in: $line"
            }
            lappend body $line
            continue
        }
        set side [expr {[string match "*-max*" $options] ? "max" : ([string match "*-min*" $options] ? "min" : "")}]
        if {$side eq "" || [regexp {\-clock_fall|\-rise|\-fall} $options]} {
            utl::error FLW 51 "a port delay without one of -min and -max, or on one edge only: $line"
        }
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        set key [expr {$side eq "max" ? "late" : "early"}]
        if {[dict exists $arrivals $clock $key] && [dict get $arrivals $clock $key] != $arrival} {
            utl::error FLW 52 "$clock has port delays from two reference registers"
        }
        dict set arrivals $clock $key $arrival
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend body "$command \[expr {$value $sign \$cerium_xbar_$key\($clock\)}\] -clock \[get_clocks {$clock}\] [string trim $options] $ports"
    }

    # ------------------------------------------------------------------------
    # One command for each group of ports
    # ------------------------------------------------------------------------
    set groups {}
    foreach line $body {
        if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port]} {
            dict lappend groups $head $port
        } else {
            dict set groups $line {}
        }
    }
    set out [open $work/${mode}_$corner.sdc w]
    dict for {head ports} $groups {
        if {[llength $ports]} {
            puts $out "$head \[get_ports {[lsort -dictionary $ports]}\]"
        } else {
            puts $out $head
        }
    }
    close $out

    set out [open $work/${mode}_$corner.arrival w]
    dict for {clock values} $arrivals {
        puts $out [format "%-6s %-12s %8.4f %8.4f" $corner $clock [dict get $values early] [dict get $values late]]
    }
    close $out

    # Slew that the constraints' driver gives at each clock pin, for the
    # timing model
    set out [open $work/${mode}_$corner.slew w]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            puts $out [format "%-12s %8.4f %8.4f" [get_full_name $source] \
                           [get_property $source slew_max_rise] [get_property $source slew_max_fall]]
        }
    }
    close $out
    exit
}

# ----------------------------------------------------------------------------
# Corners joined
# ----------------------------------------------------------------------------
# Every corner must give the same commands, and only the arrivals differ
set reference [exec cat $work/${mode}_[lindex $corners 0].sdc]
foreach corner [lrange $corners 1 end] {
    if {[exec cat $work/${mode}_$corner.sdc] ne $reference} {
        utl::error FLW 53 "the $mode constraints differ between the [lindex $corners 0] and $corner corners"
    }
}

set out [open $build/final_$mode.sdc w]
puts $out "# [string repeat = 76]"
puts $out "# final_$mode.sdc : hand-off constraints, $mode mode"
puts $out "# [string repeat = 76]"
puts $out "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc and the final"
puts $out "# database. Port delays count from the ideal clock edge. Set"
puts $out "# ::cerium_xbar_corner to slow, typ or fast before reading this file (slow"
puts $out "# if unset), so that the delays take the block's clock arrival at that"
puts $out "# corner."
puts $out ""
puts $out "# Clock arrival (ns) at the register each port budget counts from, early"
puts $out "# and late, with the block's own clock tree, derates and parasitics. The"
puts $out "# names carry the block's name, because the file is read at global level."
puts $out "if {!\[info exists ::cerium_xbar_corner\]} {"
puts $out "    set ::cerium_xbar_corner slow"
puts $out "}"
foreach {key column} {early 2 late 3} {
    puts $out "array set cerium_xbar_$key \[dict get {"
    foreach corner $corners {
        set pairs {}
        foreach line [split [string trim [exec cat $work/${mode}_$corner.arrival]] "\n"] {
            lappend pairs [lindex $line 1] [lindex $line $column]
        }
        puts $out [format "    %-5s {%s}" $corner $pairs]
    }
    puts $out "} \$::cerium_xbar_corner\]"
}
puts $out ""
puts $out "current_design $::env(TOP)"
puts $out $reference
close $out
puts "wrote $build/final_$mode.sdc"
