# ============================================================================
# check_handoff_sdc.tcl : hand-off SDC read alone on the netlist
# ============================================================================

set build  $::env(BUILD)
set mode   $::env(MODE)
set work   $::env(WORK)/$mode
set edit   [expr {[info exists ::env(HANDOFF_SDC_EDIT)] ? $::env(HANDOFF_SDC_EDIT) : ""}]
set sdc    $build/final_$mode.sdc
set failures 0

proc stop {message} {
    puts "HANDOFF SDC CHECK FAIL ($::mode): $message"
    exit 1
}

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr ::failures
    }
}

file mkdir $work
foreach file [list $sdc $build/final.v {*}$::env(LIBS_slow)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

# A test case edits a copy of the SDC, and an edit that matches nothing fails
if {$edit ne ""} {
    exec sed -E -f $edit $sdc > $work/edited.sdc
    if {[catch {exec cmp -s $sdc $work/edited.sdc}] == 0} {
        stop "$edit changes nothing"
    }
    set sdc $work/edited.sdc
}

set fp [open $sdc]
set text [read $fp]
close $fp
set sourced [regexp -all -line {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]
check "stand-alone" [expr {$sourced == 0}] "$sourced lines source a script or call the sign-off's clock arrival"

# ----------------------------------------------------------------------------
# Fresh session: kit Liberty, hand-off netlist, this SDC alone
# ----------------------------------------------------------------------------
foreach lib $::env(LIBS_slow) {
    read_liberty $lib
}
read_verilog $build/final.v
link_design $::env(TOP)

set ::cerium_xbar_corner slow
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
set output_file [open $work/read_sdc.txt w]
puts $output_file $output
close $output_file
if {$failed} {
    stop "read_sdc stopped: $message"
}
set unmatched {}
foreach line [split $output "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend unmatched [string trim $line]
    }
}
check "objects" [expr {![llength $unmatched]}] \
    "[llength $unmatched] warnings from read_sdc (a name that matches nothing is one) [lrange $unmatched 0 1]"

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
check_setup -verbose > $work/check_setup.txt
set fp [open $work/check_setup.txt]
set report [read $fp]
close $fp
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained

# check_setup lists an endpoint whose only start is a reset pin as
# unconstrained, although the pin's maximum delay bounds it and the timer
# reports that path. So each listed endpoint is looked up, and it passes only
# if the timer finds a constrained maximum path to it.
set listed {}
set heading ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        continue
    }
    if {[string match "*unconstrained endpoint*" $heading] && [string trim $line] ne ""} {
        lappend listed [string trim $line]
    }
}
if {[llength $listed] != $unconstrained} {
    stop "check_setup counts $unconstrained unconstrained endpoints but lists [llength $listed]"
}
set bounded {}
set open {}
foreach name $listed {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        stop "unconstrained endpoint $name is not a pin of the netlist"
    }
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        lappend bounded [format "%s (from %s, slack %.3f ns)" $name \
                             [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    } else {
        lappend open $name
    }
}
set output_file [open $work/path_delay_endpoints.txt w]
puts $output_file [join $bounded "\n"]
close $output_file
check "endpoints" [expr {![llength $open]}] \
    "[llength $open] unconstrained endpoints[expr {[llength $open] ? " [lrange $open 0 1]" : ""}];\
 [llength $bounded] bounded by a path delay alone"

# The reset pins are asynchronous and carry a maximum delay instead of an
# input delay, so they are the only ports allowed without one
set resets {rst_core_n rst_fabric_n}
set others {}
set heading ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
        if {![string match "*input ports missing set_input_delay*" $heading] && ![string match "*unconstrained endpoint*" $heading]} {
            lappend others $heading
        }
    } elseif {[string match "*input ports missing set_input_delay*" $heading] && [string trim $line] ne ""} {
        if {[string trim $line] ni $resets} {
            lappend others "[string trim $line] has no input delay"
        }
    }
}
check "check_setup" [expr {![llength $others]}] "[llength $others] findings besides the reset pins' missing input delay [lrange $others 0 1]"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
check "clocks" [expr {$clocks eq {clk_core clk_fabric}}] "clocks $clocks"

if {$failures} {
    puts "HANDOFF SDC CHECK FAIL ($mode): $failures checks failed"
    exit 1
}
puts "HANDOFF SDC CHECK PASS ($mode)"
