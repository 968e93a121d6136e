# ============================================================================
# check_timing_model.tcl : block Liberty view against block timing
# ============================================================================

set build     $::env(BUILD)
set corner    $::env(CORNER)
set work      $::env(WORK)/$corner
set edit      [expr {[info exists ::env(MODEL_EDIT)] ? $::env(MODEL_EDIT) : ""}]
set part      [expr {[info exists ::env(MODEL_PART)] ? $::env(MODEL_PART) : ""}]
set top       $::env(TOP)

# The view keeps each port path's setup and hold as one scalar arc, taken at
# the block's own input slews and at the clock slew of the kit driver. The
# wrapper's drivers see only the view's pin capacitance, without the
# extracted wire behind it, which moves the data and clock pin slews and so
# the first cell's delay by a few tens of ps. 50 ps separates that from an
# arc that is wrong.
set tolerance 0.050

set ports {
    mst0_req_addr[29] mst2_req_valid tgt1_cpl_data[17] tgt3_cpl_valid ahb_haddr[3] bp_phase
    mst1_cpl_data[5] mst0_req_ready tgt3_req_valid tgt2_req_data[40] ahb_hrdata[7] ahb_hreadyout
}

proc stop {message} {
    puts "TIMING MODEL CHECK FAIL ($::corner): $message"
    exit 1
}

# Worst setup and hold slack of the paths through each port, in ns
proc port_slacks {} {
    set rows {}
    foreach name $::ports {
        set port [get_ports $name]
        set row [list $name]
        foreach delay {max min} {
            set direction [get_property $port direction]
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            set paths [find_timing_paths $option $port -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                stop "no $delay path through $name"
            }
            set slacks [lmap path $paths {get_property $path slack}]
            lappend row [format %.4f [tcl::mathfunc::min {*}$slacks]]
        }
        lappend rows $row
    }
    return $rows
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
if {$part eq "block"} {
    source [file join [file dirname [info script]] .. flow open.tcl]
    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_spef $build/final_$corner.spef
    set ::cerium_xbar_corner $corner
    read_sdc $build/final_func.sdc
    set_propagated_clock [all_clocks]
    read_spef $build/final_$corner.spef

    # write_timing_model leaves the derates out of the view, so the block is
    # compared without them, and its slack with them is listed beside
    set derated [port_slacks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set fp [open $work/block.txt w]
    foreach row [port_slacks] row_derated $derated {
        puts $fp [concat $row [lrange $row_derated 1 2]]
    }
    close $fp
    exit
}

# ----------------------------------------------------------------------------
# Liberty view in a wrapper
# ----------------------------------------------------------------------------
# The view's cell is renamed in a copy, so that the wrapper can carry the
# block's own name, which the hand-off SDC sets as its design
if {$part eq "model"} {
    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
    read_liberty $work/model.lib
    read_verilog $work/wrapper.v
    link_design $top
    set ::cerium_xbar_corner $corner
    read_sdc $build/final_func.sdc
    set_propagated_clock [all_clocks]

    set_timing_derate -early 1.0
    set_timing_derate -late 1.0

    set fp [open $work/model.txt w]
    puts $fp [join [port_slacks] "\n"]
    close $fp
    exit
}

# ----------------------------------------------------------------------------
# Both sessions and the comparison
# ----------------------------------------------------------------------------
file mkdir $work
foreach file [list $build/final_$corner.lib $build/final_$corner.spef $build/final_func.sdc $build/final.v $build/final.odb] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

exec sed -E "s/^(\\s*cell\\s*\\(\\s*\"?)${top}(\"?\\s*\\))/\\1${top}_view\\2/" $build/final_$corner.lib > $work/model.lib
if {[catch {exec grep -q "cell *( *\"*${top}_view" $work/model.lib}]} {
    stop "no cell $top in $build/final_$corner.lib"
}
# A test case edits the view, and an edit that matches nothing fails
if {$edit ne ""} {
    exec sed -E -f $edit $work/model.lib > $work/model.edited.lib
    if {[catch {exec cmp -s $work/model.lib $work/model.edited.lib}] == 0} {
        stop "$edit changes nothing"
    }
    file rename -force $work/model.edited.lib $work/model.lib
}

# The wrapper takes the port declarations of the hand-off netlist
set fp [open $build/final.v]
set declarations {}
set names {}
set in_top 0
while {[gets $fp line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
        set in_top 1
    } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
        lappend declarations [string trim $line]
        lappend names $name
    } elseif {$in_top && [regexp {^\s*(wire|[a-z_0-9]+\s+\S+\s*\()} $line]} {
        break
    }
}
close $fp
if {[llength $names] < 100} {
    stop "only [llength $names] port declarations read from $build/final.v"
}
set wrapper [open $work/wrapper.v w]
puts $wrapper "module $top ([join $names {, }]);"
foreach declaration $declarations {
    puts $wrapper "  $declaration"
}
puts $wrapper "  ${top}_view u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# The block is read from its database by OpenROAD, and the wrapper by OpenSTA
foreach {session tool} {block openroad model sta} {
    file delete $work/$session.txt
    if {[catch {exec env MODEL_PART=$session $tool -no_init -no_splash -exit -threads 1 [info script] \
                    > $work/$session.log 2>@1} message]} {
        puts [exec tail -n 5 $work/$session.log]
        stop "the $session session failed, see $work/$session.log"
    }
    if {![file exists $work/$session.txt]} {
        stop "the $session session wrote no slacks, see $work/$session.log"
    }
}

set block [split [string trim [exec cat $work/block.txt]] "\n"]
set model [split [string trim [exec cat $work/model.txt]] "\n"]
set failures 0
puts [format "%-20s %10s %10s %8s   %10s %10s %8s   %s" port "setup blk" "view" diff "hold blk" "view" diff \
          "block with derates"]
foreach row_block $block row_model $model {
    lassign $row_block name block_setup block_hold derated_setup derated_hold
    lassign $row_model model_name model_setup model_hold
    if {$name ne $model_name} {
        stop "the sessions listed $name and $model_name"
    }
    set setup_difference [expr {$model_setup - $block_setup}]
    set hold_difference  [expr {$model_hold - $block_hold}]
    set verdict ok
    if {abs($setup_difference) > $tolerance || abs($hold_difference) > $tolerance} {
        set verdict OFF
        incr failures
    }
    puts [format "%-20s %10.4f %10.4f %+8.4f   %10.4f %10.4f %+8.4f   %8.4f %8.4f  %s" $name \
              $block_setup $model_setup $setup_difference $block_hold $model_hold $hold_difference \
              $derated_setup $derated_hold $verdict]
}
if {$failures} {
    stop "$failures of [llength $block] ports differ by more than $tolerance ns"
}
puts "TIMING MODEL CHECK PASS ($corner): [llength $block] ports within $tolerance ns"
