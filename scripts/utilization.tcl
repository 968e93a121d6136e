# ============================================================================
# utilization.tcl : core utilization at each flow stage
# ============================================================================

set limit    $::env(UTILIZATION_MAX)
set failures {}

puts [format "%-12s %12s %12s %12s %7s  %s" stage "cells um2" "macros um2" "core um2" "util %" database]
foreach {stage path} $::env(UTILIZATION_STAGES) {
    if {![file readable $path]} {
        lappend failures "$stage: no database $path"
        puts [format "%-12s %s" $stage "no database $path"]
        continue
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]

    # Cell and macro area, fill cells left out
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict incr counts [$inst getMaster]
        }
    }
    set cells       0.0
    set macros      0.0
    set macro_count 0
    dict for {master count} $counts {
        set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            incr macro_count $count
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set value     [expr {$core_area > 0 ? 100 * ($cells + $macros) / $core_area : 0}]
    puts [format "%-12s %12.0f %12.0f %12.0f %7.1f  %s" $stage $cells $macros $core_area $value $path]

    if {$macro_count != 8} {
        lappend failures "$stage: $macro_count macros, not 8"
    }
    if {$core_area <= 0 || $value > $limit} {
        lappend failures [format "%s: %.1f%% over %.1f%%" $stage $value $limit]
    }
    odb::dbDatabase_destroy $database
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAULT  $failure"
}
if {[llength $failures]} {
    set count [llength $failures]
    puts "UTILIZATION FAIL: $count [expr {$count == 1 ? "fault" : "faults"}], limit $limit%"
    exit 1
}
puts "UTILIZATION PASS: every stage at most $limit%"
