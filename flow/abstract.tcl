# ============================================================================
# abstract.tcl : block abstract and pin table
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
read_db $build/final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x0    [$die xMin]
set y0    [$die yMin]
set width  [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Boxes as {x1 y1 x2 y2} in database units from the die's lower left corner
proc box_of {shape} {
    return [list [expr {[$shape xMin] - $::x0}] [expr {[$shape yMin] - $::y0}] \
                [expr {[$shape xMax] - $::x0}] [expr {[$shape yMax] - $::y0}]]
}

proc rect_line {box} {
    return "        RECT [join [lmap value $box {microns $value}]] ;"
}

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# Signal pins lie on the die edge. Supply pins are the TopMetal1 straps.
set signal_layers {Metal3 Metal4}
set supply_layer  TopMetal1
set pins   {}
set shapes {}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $ports]] {
    set bterm [dict get $ports $name]
    set kind [$bterm getSigType]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            lappend boxes [list $layer [box_of $shape]]
            dict lappend shapes $layer [box_of $shape]
        }
    }
    if {![llength $boxes]} {
        utl::error FLW 60 "port $name has no pin shape"
    }
    foreach box $boxes {
        set layer [lindex $box 0]
        if {$kind in {POWER GROUND} ? $layer ne $supply_layer : $layer ni $signal_layers} {
            utl::error FLW 61 "port $name has a pin shape on $layer"
        }
    }
    lappend pins [list $name [$bterm getIoType] $kind $boxes]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Every routing layer the block uses is blocked over the whole die, less each
# pin shape grown by one track pitch, which keeps the pins reachable from
# outside. TopMetal2 is left to the chip.
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# The die less the holes, as rectangles, built in slabs across x
proc subtract {outer holes} {
    lassign $outer ox1 oy1 ox2 oy2
    set edges [list $ox1 $ox2]
    set clipped {}
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        set x1 [expr {max($x1, $ox1)}]
        set y1 [expr {max($y1, $oy1)}]
        set x2 [expr {min($x2, $ox2)}]
        set y2 [expr {min($y2, $oy2)}]
        if {$x1 < $x2 && $y1 < $y2} {
            lappend clipped [list $x1 $y1 $x2 $y2]
            lappend edges $x1 $x2
        }
    }
    set edges [lsort -integer -unique $edges]
    set result {}
    set open_from  {}
    set open_spans {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach hole $clipped {
            lassign $hole x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend covered [list $y1 $y2]
            }
        }
        set spans {}
        set y $oy1
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y1 y2
            if {$y1 > $y} {
                lappend spans [list $y $y1]
            }
            set y [expr {max($y, $y2)}]
        }
        if {$y < $oy2} {
            lappend spans [list $y $oy2]
        }
        if {$spans ne $open_spans} {
            foreach span $open_spans {
                lappend result [list $open_from [lindex $span 0] $left [lindex $span 1]]
            }
            set open_from  $left
            set open_spans $spans
        }
    }
    foreach span $open_spans {
        lappend result [list $open_from [lindex $span 0] $ox2 [lindex $span 1]]
    }
    return $result
}

set obstructions {}
foreach layer_name $blocked_layers {
    set layer [$tech findLayer $layer_name]
    set clearance [$layer getPitch]
    set holes {}
    if {[dict exists $shapes $layer_name]} {
        foreach box [dict get $shapes $layer_name] {
            lassign $box x1 y1 x2 y2
            lappend holes [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
                               [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
        }
    }
    dict set obstructions $layer_name [subtract [list 0 0 $width $height] $holes]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set top $::env(TOP)
set lef [open $build/final_abstract.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "    CLASS BLOCK ;"
puts $lef "    ORIGIN 0 0 ;"
puts $lef "    FOREIGN $top 0 0 ;"
puts $lef "    SIZE [microns $width] BY [microns $height] ;"
foreach pin $pins {
    lassign $pin name direction kind boxes
    set use [dict get {SIGNAL SIGNAL CLOCK CLOCK RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL POWER POWER GROUND GROUND ANALOG ANALOG} $kind]
    puts $lef "    PIN $name"
    puts $lef "        DIRECTION $direction ;"
    puts $lef "        USE $use ;"
    puts $lef "        PORT"
    set last_layer ""
    foreach box [lsort -index 0 $boxes] {
        if {[lindex $box 0] ne $last_layer} {
            set last_layer [lindex $box 0]
            puts $lef "        LAYER $last_layer ;"
        }
        puts $lef "    [rect_line [lindex $box 1]]"
    }
    puts $lef "        END"
    puts $lef "    END $name"
}
puts $lef "    OBS"
foreach layer_name $blocked_layers {
    puts $lef "        LAYER $layer_name ;"
    foreach box [dict get $obstructions $layer_name] {
        puts $lef "    [rect_line $box]"
    }
}
puts $lef "    END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
# West and east pins are counted from the north, north and south pins and the
# supply straps from the west
proc edge_of {box} {
    lassign $box x1 y1 x2 y2
    if {$x1 == 0} { return west }
    if {$x2 == $::width} { return east }
    if {$y2 == $::height} { return north }
    if {$y1 == 0} { return south }
    return core
}

set rows {}
foreach pin $pins {
    lassign $pin name direction kind boxes
    foreach box $boxes {
        lassign $box layer rect
        lassign $rect x1 y1 x2 y2
        set edge [edge_of $rect]
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set key [expr {$edge in {west east} ? -$y : $x}]
        dict lappend rows $edge [list $key $name $direction $layer $x $y]
    }
}

set table [open $build/final_pins.txt w]
puts $table "# Pins of $top by edge and order, written by flow/abstract.tcl from the"
puts $table "# final database. Coordinates are pin centres in um from the die's lower"
puts $table "# left corner, die [microns $width] x [microns $height] um."
puts $table [format "%-6s %5s  %-24s %-9s %-10s %10s %10s" "# edge" order port direction layer x y]
foreach edge {west east north south core} {
    if {![dict exists $rows $edge]} {
        continue
    }
    set order 0
    foreach row [lsort -real -index 0 [dict get $rows $edge]] {
        lassign $row key name direction layer x y
        incr order
        puts $table [format "%-6s %5d  %-24s %-9s %-10s %10s %10s" $edge $order $name $direction $layer [microns $x] [microns $y]]
    }
}
close $table

puts "wrote $build/final_abstract.lef and $build/final_pins.txt"
foreach layer_name $blocked_layers {
    puts [format "%-10s %5d obstruction rectangles" $layer_name [llength [dict get $obstructions $layer_name]]]
}
