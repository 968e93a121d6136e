# ============================================================================
# utilization.tcl : starting utilization, sides and later stages
# ============================================================================

set target    $::env(UTILIZATION_TARGET)
set estimates $::env(UTILIZATION_ESTIMATES)
set failures  {}

# Scan flops count as the flops they replaced, so that the floorplan stage
# gives the figure before scan
proc area_of {master} {
    if {[regsub {^sg13g2_s(df)} [$master getName] {sg13g2_\1} plain]} {
        set master [[$master getLib] findMaster $plain]
    }
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

puts [format "%-10s %12s %12s %12s %7s %9s  %s" stage "cells um2" "macros um2" "core um2" "util %" "expected" database]
foreach {stage path} $::env(UTILIZATION_STAGES) {
    if {![file readable $path]} {
        lappend failures "$stage: no database $path"
        puts [format "%-10s %s" $stage "no database $path"]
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
        if {$stage eq "floorplan"} {
            set area [expr {$count * [area_of $master] / $dbu / $dbu}]
        } else {
            set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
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
    set expected  [expr {[dict exists $estimates $stage] ? [format "%.1f" [dict get $estimates $stage]] : "-"}]
    puts [format "%-10s %12.0f %12.0f %12.0f %7.1f %9s  %s" $stage $cells $macros $core_area $value $expected $path]

    if {$macro_count != 8} {
        lappend failures "$stage: $macro_count macros, not 8"
    }

    # Starting figure and sides, held at the floorplan
    if {$stage eq "floorplan"} {
        if {abs($value - $target) > 0.5} {
            lappend failures [format "floorplan: %.1f%% before scan, target %.1f%% +-0.5" $value $target]
        }
        set aspect [expr {[$core dx] > 0 ? double([$core dy]) / [$core dx] : 0}]
        puts [format "%-10s core %.2f x %.2f um, height over width %.3f" "" \
            [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect]
        if {abs($aspect - 0.5) > 0.01} {
            lappend failures [format "floorplan: height over width %.3f, target 0.500 +-0.01" $aspect]
        }
    }
    odb::dbDatabase_destroy $database
}
if {![string match "floorplan *" $::env(UTILIZATION_STAGES)]} {
    lappend failures "no floorplan stage to hold the starting figure"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "FAULT  $failure"
}
if {[llength $failures]} {
    set count [llength $failures]
    puts "UTILIZATION FAIL: $count [expr {$count == 1 ? "fault" : "faults"}]"
    exit 1
}
puts "UTILIZATION PASS: $target% at the floorplan before scan, sides 2:1; later stages reported against the expected figures"
