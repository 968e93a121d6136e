# ============================================================================
# check_floorplan.tcl : floorplan, pin, macro and scan targets
# ============================================================================

set build    $::env(BUILD)
set placed   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/global_place.odb"}]
set failures 0

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
set target(utilization)  46.0
set target(aspect)       0.5
set target(west_gap)     150.0
set target(channel)      100.0
set target(back_gap)     10.0
set target(chains)       16
set target(top_layer)    Metal5

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc close_to {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Cell and macro area, with scan flops counted as the flops they replaced
proc areas {block} {
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regsub {^sg13g2_s(df)} [$master getName] {sg13g2_\1} plain]} {
            set master [[$master getLib] findMaster $plain]
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Bounding boxes as {x1 y1 x2 y2} in database units
proc bbox {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc core_area {block} {
    set core [$block getCoreArea]
    return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan, before scan
# ----------------------------------------------------------------------------
set floor_db [odb::dbDatabase_create]
odb::read_db $floor_db $build/floorplan.odb
set block [[$floor_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set floor_top_level [$block getMaxRoutingLayer]
lassign [areas $block] cells macros
set value  [expr {100 * ($cells + $macros) / [core_area $block]}]
check floorplan_utilization [close_to $value $target(utilization) 0.5] \
    [format "%.1f%% of the core before scan, target %.1f%%" $value $target(utilization)]

set core [$block getCoreArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
check core_aspect [close_to $aspect $target(aspect) 0.01] \
    [format "%.1f x %.1f um, height over width %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
if {[file extension $placed] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(MACRO_LEF)
    read_def $placed
} else {
    read_db $placed
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set core  [$block getCoreArea]
set die   [$block getDieArea]

lassign [areas $block] cells macros
set value [expr {100 * ($cells + $macros) / [core_area $block]}]
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set placed_value [expr {100 * ($scan_area + $macros) / [core_area $block]}]
# Reported only, because buffers and the clock tree add to it later
puts [format "INFO  %-22s %.1f%% with scan (%.1f%% without)" placed_utilization $placed_value $value]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM)} {
        lappend srams $inst
    }
}
check macro_count [expr {[llength $srams] == 8}] "[llength $srams] $::env(SRAM)"

set halo_x [expr {$::env(MACRO_HALO_X) * $dbu}]
set halo_y [expr {$::env(MACRO_HALO_Y) * $dbu}]
set west   [expr {[$core xMin] + $target(west_gap) * $dbu}]
set lanes  {}
foreach inst $srams {
    set name [$inst getName]
    set box  [bbox $inst]
    lassign $box x1 y1 x2 y2
    set role [expr {[regexp {posted|pwb} $name] ? "posted" : "completion"}]
    set want [expr {$role eq "posted" ? "R0" : "MX"}]
    regexp {u_front_?\[?([0-3])\]?[./]} $name -> lane
    dict set lanes $lane $role $box

    check macro_status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name [$inst getPlacementStatus]"
    check macro_orientation [expr {[$inst getOrient] eq $want}] "$name [$inst getOrient], wants $want"
    check macro_in_core [expr {$x1 >= [$core xMin] && $y1 >= [$core yMin] &&
                               $x2 <= [$core xMax] && $y2 <= [$core yMax]}] $name
    check macro_west_gap [close_to [microns [expr {$x1 - $west}]] 0 0.5] \
        [format "%s at %.2f um from the core edge" $name [microns [expr {$x1 - [$core xMin]}]]]
    check macro_grid [expr {$x1 % 5 == 0 && $y1 % 5 == 0}] "$name on the 5 nm grid"

    foreach other $srams {
        if {$other ne $inst && [overlap $box [bbox $other]]} {
            check macro_overlap 0 "$name overlaps [$other getName]"
        }
    }

    # Keep-out: no row inside the halo, so no legal cell either
    set keepout [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
    set intruders 0
    foreach row [$block getRows] {
        incr intruders [overlap $keepout [bbox $row]]
    }
    check macro_keepout [expr {$intruders == 0}] \
        "$name: $intruders rows inside the halo of $::env(MACRO_HALO_X) x $::env(MACRO_HALO_Y) um"
}

# Lanes from the north in port order, the read data channel inside each lane
# and the lanes' macros back to back
for {set lane 0} {$lane < 4} {incr lane} {
    if {![dict exists $lanes $lane posted] || ![dict exists $lanes $lane completion]} {
        check lane_macros 0 "lane $lane lacks a macro"
        continue
    }
    lassign [dict get $lanes $lane posted] - top_y1 - top_y2
    lassign [dict get $lanes $lane completion] - bottom_y1 - bottom_y2
    set channel [microns [expr {$top_y1 - $bottom_y2}]]
    check lane_channel [close_to $channel $target(channel) 0.5] \
        [format "lane %d: %.2f um between the pin edges" $lane $channel]
    if {$lane > 0 && [dict exists $lanes [expr {$lane - 1}] completion]} {
        lassign [dict get $lanes [expr {$lane - 1}] completion] - above_y1
        set gap [microns [expr {$above_y1 - $top_y2}]]
        check lane_order [close_to $gap $target(back_gap) 0.5] \
            [format "lanes %d and %d: %.2f um back to back" [expr {$lane - 1}] $lane $gap]
    }
}

# ----------------------------------------------------------------------------
# SRAM supply bands
# ----------------------------------------------------------------------------
# VDD! reaches only the band at the pin edge and VDDARRAY! the rest, so
# Metal4 to Metal5 vias of VDD must land in both bands of every macro
proc band {master pin} {
    set low  [$master getHeight]
    set high 0
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMax] - [$box yMin] < [$master getHeight]} {
                set low  [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
            }
        }
    }
    return [list $low $high]
}

set supply_vias {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
            lappend supply_vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

foreach inst $srams {
    set master [$inst getMaster]
    lassign [bbox $inst] x1 y1 x2 y2
    set counts {}
    foreach pin {VDD! VDDARRAY!} {
        lassign [band $master $pin] low high
        if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$y2 - $high}] [expr {$y2 - $low}]] low high
        } else {
            lassign [list [expr {$y1 + $low}] [expr {$y1 + $high}]] low high
        }
        set count 0
        foreach via $supply_vias {
            lassign $via x y
            if {$x > $x1 && $x < $x2 && $y >= $low && $y <= $high} {
                incr count
            }
        }
        lappend counts $count
    }
    check macro_supply [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] \
        "[$inst getName]: [lindex $counts 0] vias on VDD!, [lindex $counts 1] on VDDARRAY!"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {name} {
    switch -regexp -- $name {
        {^mst[0-3]_}                            { return west }
        {^tgt[0-3]_}                            { return east }
        {^(ahb_|clk_fabric$|rst_fabric_n$)}     { return north }
        {^(clk_core|rst_core_n|bp_phase|scan_|test_mode)} { return south }
        {^(VDD|VSS)$}                           { return supply }
    }
    return unknown
}

set lane_height [expr {double([$core dy]) / 4}]
set misplaced   {}
set pin_count   0
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    set edge [pin_edge $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$edge eq "supply"} {
                if {$layer ne "TopMetal1"} {
                    lappend misplaced "$name on $layer"
                }
                continue
            }
            incr pin_count
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set side unknown
            if {$x <= [$die xMin] + 1000} { set side west }
            if {$x >= [$die xMax] - 1000} { set side east }
            if {$y <= [$die yMin] + 1000} { set side south }
            if {$y >= [$die yMax] - 1000} { set side north }
            if {$side ne $edge} {
                lappend misplaced "$name on the $side edge"
            }
            if {[regexp {^(mst|tgt)([0-3])_} $name -> kind lane]} {
                set high [expr {[$core yMax] - $lane * $lane_height}]
                if {$y > $high || $y < $high - $lane_height} {
                    lappend misplaced "$name outside lane $lane"
                }
            }
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                lappend misplaced "$name on $layer"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name not placed"
    }
}
check pin_sides [expr {![llength $misplaced]}] \
    "$pin_count signal pins; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
lassign [split $::env(ROUTING_LAYERS) -] lowest highest
set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set flow_top  [[$tech findLayer $highest] getRoutingLevel]
check routing_layers [expr {[[$tech findLayer $lowest] getRoutingLevel] >= 1 && $flow_top <= $top_level &&
                            $floor_top_level > 0 && $floor_top_level <= $top_level}] \
    "flow $::env(ROUTING_LAYERS), floorplan up to routing level $floor_top_level ($target(top_layer) is $top_level)"

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr high_shapes
            }
        }
    }
}
check no_topmetal2 [expr {$high_shapes == 0}] "$high_shapes shapes on TopMetal2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set plain_flops 0
set scan_flops  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
        incr plain_flops
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
check scan_swapped [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, $plain_flops plain flops"

# Follow each chain from its scan_in port to its scan_out port
proc bterm_net {name} {
    set bterm [$::block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    # Through a buffer that the flow put on the net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {buf} [[$inst getMaster] getName]]} {
            return [next_flop [[$inst findITerm X] getNet]]
        }
    }
    return NULL
}

# A chain's last net is the port's net, or feeds it through one buffer
proc reaches {net port_net} {
    if {$net eq $port_net} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {buf} [[[$iterm getInst] getMaster] getName]] &&
            [[[$iterm getInst] findITerm X] getNet] eq $port_net} {
            return 1
        }
    }
    return 0
}

set chained   {}
set open_ends {}
set lengths {}
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set net  [bterm_net scan_in\[$chain\]]
    set out  [bterm_net scan_out\[$chain\]]
    set flop [expr {$net eq "NULL" ? "NULL" : [next_flop $net]}]
    set length 0
    while {$flop ne "NULL" && ![dict exists $chained $flop]} {
        dict set chained $flop $chain
        incr length
        set net [[$flop findITerm Q] getNet]
        set flop [next_flop $net]
    }
    lappend lengths $length
    if {$out eq "NULL" || $net eq "NULL" || ![reaches $net $out]} {
        lappend open_ends $chain
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
check scan_chains [expr {$unchained == 0 && [llength $scan_flops] > 0 && ![llength $open_ends]}] \
    "$target(chains) chains of [lsort -integer -unique $lengths] flops, $unchained scan flops in none, open ends: $open_ends"

# Fifteen chains on clk_core and the last on clk_fabric, none mixed
set fabric_chain [expr {$target(chains) - 1}]
set fabric_flops {}
foreach register [all_registers -clock clk_fabric -edge_triggered] {
    dict set fabric_flops [sta::sta_to_db_inst $register] 1
}
set mixed 0
dict for {flop chain} $chained {
    if {[dict exists $fabric_flops $flop] != ($chain == $fabric_chain)} {
        incr mixed
    }
}
check scan_clocks [expr {$mixed == 0}] \
    "[dict size $fabric_flops] clk_fabric flops on chain $fabric_chain, $mixed flops on a chain of the other clock"

set free_enable 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        incr free_enable
    }
}
check scan_enable [expr {$free_enable == 0}] "$free_enable scan flops with an open scan enable"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set aspect [expr {$::env(CORE_HEIGHT) / $::env(CORE_WIDTH)}]
check setting_aspect [close_to $aspect $target(aspect) 0.005] \
    [format "CORE_HEIGHT / CORE_WIDTH = %.4f, target %.1f" $aspect $target(aspect)]

set settings {
    MACRO_WEST_GAP    west_gap     1.0
    MACRO_CHANNEL     channel      1.0
    MACRO_BACK_GAP    back_gap     1.0
    SCAN_CHAINS       chains       1.0
}
foreach {name key scale} $settings {
    check setting_$key [close_to [expr {$::env($name) / $scale}] $target($key) 1e-6] \
        "$name = $::env($name), target $target($key)"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
