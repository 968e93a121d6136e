# ============================================================================
# floorplan.tcl : die, rows, macros, pins and scan flops
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_slow_liberty
read_verilog $build/synth.v
link_design $::env(TOP)
read_constraints
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ABC's buffers go, and each tied pin gets its own tie cell, before the area
# that sizes the core is counted
remove_buffers

foreach tie [list $::env(TIE_HIGH) $::env(TIE_LOW)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
lassign [instance_area] cell_area macro_area
set site        [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        utl::error FLW 14 "core size $size um is not a multiple of $step um"
    }
}
set margin_x    [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]

set core_x1     $margin_x
set core_y1     $margin_y
set core_x2     [expr {$core_x1 + $core_width}]
set core_y2     [expr {$core_y1 + $core_height}]
set die_width   [expr {$core_x2 + $margin_x}]
set die_height  [expr {$core_y2 + $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------
# The cells' pins sit on a 0.48 um by 0.42 um grid, which the kit's own
# tracks miss on Metal1 and Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Metal1 carries the cells' pins and rails, so global routes start on Metal2
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each master lane holds its posted-write buffer on top (R0, pins facing
# south) and its completion buffer below (MX, pins facing north), with the
# read data channel between them. Lanes follow the port order from the north.
set sram_width     784.48
set sram_height    118.78
set lane_height    [expr {2 * $sram_height + $::env(MACRO_CHANNEL)}]
set lane_pitch     [expr {$lane_height + $::env(MACRO_BACK_GAP)}]
set stack_height   [expr {4 * $lane_pitch - $::env(MACRO_BACK_GAP)}]
set stack_margin   [expr {($core_height - $stack_height) / 2}]
if {$stack_margin < $::env(MACRO_HALO_Y)} {
    utl::error FLW 10 [format "the lane stack needs %.1f um, the core is %.1f um high" \
        [expr {$stack_height + 2 * $::env(MACRO_HALO_Y)}] $core_height]
}

set sram_x [expr {$core_x1 + $::env(MACRO_WEST_GAP)}]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_front_?\[?([0-3])\]?[./]} $name -> lane]} {
        utl::error FLW 11 "$name lies under no master front end"
    }
    set lane_top [expr {$core_y2 - $stack_margin - $lane * $lane_pitch}]
    if {[regexp {posted|pwb} $name]} {
        set y [expr {$lane_top - $sram_height}]
        set orientation R0
    } elseif {[regexp {completion|cpl} $name]} {
        set y [expr {$lane_top - $lane_height}]
        set orientation MX
    } else {
        utl::error FLW 12 "$name is neither a posted-write nor a completion buffer"
    }
    place_macro -macro_name $name -orientation $orientation \
        -location [list $sram_x [expr {round($y * 200) / 200.0}]]
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 8} {
    utl::error FLW 13 "found $placed $::env(SRAM) macros, expected 8"
}

# Rows stop at the halo. Back-to-back macros are 10 um apart, so with a 5 um
# halo no row is left between them.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) \
    -row_min_width 20

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Groups from the pin order file, as {edge span ports}
proc read_pin_order {path} {
    set groups {}
    set fp [open $path]
    foreach line [split [read $fp] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^\S} $line]} {
            lappend groups [lrange $line 0 1] [lrange $line 2 end]
        } else {
            lset groups end [concat [lindex $groups end] $line]
        }
    }
    close $fp
    set result {}
    foreach {head ports} $groups {
        lappend result [concat $head [list $ports]]
    }
    return $result
}

# A port name stands for the port or for every bit of the bus, highest first
proc expand_port {name} {
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
        set bit [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index] && $bus eq $name} {
            lappend bits [list $index $bit]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 20 "the pin order names $name, which is no port"
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

set lane_span  [expr {$core_height / 4}]
set pin_layers {west Metal3 east Metal3 north Metal4 south Metal4}
set pin_sizes  {west {0.6 0.3} east {0.6 0.3} north {0.3 0.6} south {0.3 0.6}}
set pin_pitch  {west 0.42 east 0.42 north 0.48 south 0.48}
set pin_seen   {}

foreach group [read_pin_order $::env(PIN_ORDER)] {
    lassign $group edge span names
    set pins {}
    foreach name $names {
        lappend pins {*}[expand_port $name]
    }
    if {[regexp {^lane([0-3])$} $span -> lane]} {
        set high  [expr {$core_y2 - $lane * $lane_span}]
        set low   [expr {$high - $lane_span}]
    } elseif {[regexp {^([0-9.]+)-([0-9.]+)$} $span -> from to]} {
        set low   [expr {$core_x1 + $from * $core_width}]
        set high  [expr {$core_x1 + $to * $core_width}]
    } else {
        utl::error FLW 21 "pin order span $span is not understood"
    }

    # Even spacing on the layer's track grid, centred in the span
    set grid  [dict get $pin_pitch $edge]
    set step  [expr {floor(($high - $low) / [llength $pins] / $grid) * $grid}]
    if {$step < $grid} {
        utl::error FLW 22 "$edge $span holds [llength $pins] pins, more than its tracks"
    }
    set first [expr {round((($low + $high) / 2 - $step * ([llength $pins] - 1) / 2) / $grid) * $grid}]

    foreach pin $pins {
        switch $edge {
            west  { set location [list 0.3 [expr {$high - ($first - $low)}]] }
            east  { set location [list [expr {$die_width - 0.3}] [expr {$high - ($first - $low)}]] }
            north { set location [list $first [expr {$die_height - 0.3}]] }
            south { set location [list $first 0.3] }
        }
        place_pin -pin_name $pin -layer [dict get $pin_layers $edge] \
            -location $location -pin_size [dict get $pin_sizes $edge] -placed_status
        set first [expr {$first + $step}]
        dict set pin_seen $pin $edge
    }
}

foreach bterm [$block getBTerms] {
    if {![dict exists $pin_seen [$bterm getName]]} {
        utl::error FLW 23 "port [$bterm getName] is missing from the pin order"
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The constraints are checked on the netlist as synthesized, because the scan
# inputs of the new flops stay open until the chains are stitched after
# placement. scan_replace crashes on IHP once the grid is built.
check_constraints floorplan
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
lassign [instance_area] scan_area macro_area
set core_area [expr {$core_width * $core_height}]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um            %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um           %.2f x %.2f" $core_width $core_height]
puts $report [format "cell_area_um2     %.0f" $cell_area]
puts $report [format "scan_area_um2     %.0f" $scan_area]
puts $report [format "macro_area_um2    %.0f" $macro_area]
puts $report [format "utilization_pct   %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "with_scan_pct     %.1f" [expr {100 * ($scan_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

save_checkpoint floorplan
