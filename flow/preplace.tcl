# ============================================================================
# preplace.tcl : port and SRAM pin cells placed before global placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Each register that takes or drives a port on the east and north edges is
# placed at its pin. Inputs are followed through the link buffer's select
# logic. The west port registers are left to the placer, which keeps most of
# them in the port strip: held at their pins, with the SRAM input drivers in
# the channels, they and their fanout across the macros overflowed global
# routing on 28,328 edges west of x = 1,000 um.
set port_edges {east north south}
set anchors    {}
set port_count 0
set unanchored {}
dict for {name cells} [port_cells $block 4 4] {
    lassign $cells edge pin_x pin_y registers
    if {$edge ni $port_edges} {
        continue
    }
    if {![llength $registers]} {
        lappend unanchored $name
        continue
    }
    incr port_count
    foreach register $registers {
        if {![dict exists $anchors $register]} {
            dict set anchors $register [list $edge $pin_x $pin_y]
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM pin cells
# ----------------------------------------------------------------------------
# The gate and register that take each SRAM data output are placed at the
# pin in the channel between the lane's two macros, so that the output sees
# one short net. The drivers of the inputs are left to the placer, for the
# same overflow as the west ports.
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
        continue
    }
    set facing [expr {[$inst getOrient] eq "MX" ? "above" : "below"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" ||
            [[$iterm getMTerm] getName] eq "A_CLK"} {
            continue
        }
        lassign [center [$iterm getBBox]] pin_x pin_y
        set cells {}
        if {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set gate [$sink getInst]
                if {$gate eq $inst} {
                    continue
                }
                lappend cells $gate
                if {![is_register $gate]} {
                    lappend cells {*}[lindex [input_cone [output_net $gate] 0] 0]
                }
            }
        }
        foreach cell $cells {
            if {![dict exists $anchors $cell]} {
                dict set anchors $cell [list $facing $pin_x $pin_y]
                incr sram_count
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------
# Each cell takes the free site nearest its target, rows searched outwards
# from the target's own, so the anchors are legal and do not overlap.
set rows {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
array set used {}

proc free_x {row_index width target} {
    lassign [lindex $::rows $row_index] y low high step
    set spans [expr {[info exists ::used($row_index)] ? $::used($row_index) : {}}]
    set best  ""
    set from  $low
    foreach span [concat $spans [list [list $high $high]]] {
        lassign $span a b
        set first [expr {$low + (($from - $low + $step - 1) / $step) * $step}]
        set last  [expr {$low + (($a - $width - $low) / $step) * $step}]
        if {$last >= $first} {
            set x [expr {$low + (($target - $low) / $step) * $step}]
            set x [expr {min($last, max($first, $x))}]
            if {$best eq "" || abs($x - $target) < abs($best - $target)} {
                set best $x
            }
        }
        set from [expr {max($from, $b)}]
    }
    return $best
}

proc row_near {y} {
    set low 0
    set high [expr {[llength $::rows] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $::rows $middle 0] < $y} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    return $low
}

proc place_anchor {inst target_x target_y} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set center [row_near [expr {$target_y - $height / 2}]]
    set best   ""
    set cost   ""
    for {set offset 0} {$offset < 400} {incr offset} {
        foreach index [list [expr {$center - $offset}] [expr {$center + $offset}]] {
            if {$index < 0 || $index >= [llength $::rows]} {
                continue
            }
            set dy [expr {abs([lindex $::rows $index 0] + $height / 2 - $target_y)}]
            if {$cost ne "" && $dy >= $cost} {
                continue
            }
            set x [free_x $index $width [expr {$target_x - $width / 2}]]
            if {$x eq ""} {
                continue
            }
            set total [expr {$dy + abs($x + $width / 2 - $target_x)}]
            if {$cost eq "" || $total < $cost} {
                set cost $total
                set best [list $index $x]
            }
        }
        if {$cost ne "" && $offset * $height > $cost} {
            break
        }
    }
    if {$best eq ""} {
        utl::error FLW 40 "no free site for [$inst getName]"
    }
    lassign $best index x
    lassign [lindex $::rows $index] y - - - orient
    lappend ::used($index) [list $x [expr {$x + $width}]]
    set ::used($index) [lsort -integer -index 0 $::used($index)]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $cost
}

# SRAM cells first, since the channel rows are the scarcer, and each edge's
# cells from its pins inwards
set longest 0.0
set order {}
dict for {inst target} $anchors {
    lassign $target edge pin_x pin_y
    set width [[$inst getMaster] getWidth]
    switch $edge {
        west  { set x [expr {[$core xMin] + $width / 2}]; set y $pin_y; set rank 1 }
        east  { set x [expr {[$core xMax] - $width / 2}]; set y $pin_y; set rank 1 }
        north { set x $pin_x; set y [expr {[$core yMax] - 2 * $dbu}]; set rank 1 }
        south { set x $pin_x; set y [expr {[$core yMin] + 2 * $dbu}]; set rank 1 }
        above { set x $pin_x; set y [expr {$pin_y + 8 * $dbu}]; set rank 0 }
        below { set x $pin_x; set y [expr {$pin_y - 8 * $dbu}]; set rank 0 }
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    lappend order [list $rank $inst $x $y]
}
foreach entry [lsort -integer -index 0 $order] {
    lassign $entry rank inst x y
    set longest [expr {max($longest, [place_anchor $inst $x $y] / double($dbu))}]
}

utl::info FLW 41 [format "%d cells placed at %d port and SRAM pins, %d SRAM pin cells, %d ports left to the placer" \
    [dict size $anchors] $port_count $sram_count [llength $unanchored]]
utl::info FLW 42 [format "largest distance from target to legal site %.1f um" $longest]
if {[llength $unanchored]} {
    utl::info FLW 43 "left to the placer: [lrange [lsort $unanchored] 0 19]"
}
set ::preplaced [dict keys $anchors]
