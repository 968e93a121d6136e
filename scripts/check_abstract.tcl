# ============================================================================
# check_abstract.tcl : abstract pins against pin order and DEF
# ============================================================================

set lef_file   $::env(ABSTRACT)
set def_file   $::env(DEF)
set pin_order  $::env(PIN_ORDER)
set pin_table  $::env(PIN_TABLE)
set work       $::env(WORK)
set edit       [expr {[info exists ::env(ABSTRACT_EDIT)] ? $::env(ABSTRACT_EDIT) : ""}]
set failures   0

set pin_layers   {west Metal3 east Metal3 north Metal4 south Metal4 core TopMetal1}
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        puts [format "FAIL  %-16s %s" $name $detail]
        incr ::failures
    }
}

proc stop {message} {
    puts "ABSTRACT CHECK FAIL: $message"
    exit 1
}

foreach file [list $lef_file $def_file $pin_order $pin_table $::env(TECH_LEF)] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}
file mkdir $work

# A test case edits a copy of the abstract, and an edit that matches nothing fails
if {$edit ne ""} {
    set edited $work/edited.lef
    exec sed -E -f $edit $lef_file > $edited
    if {[catch {exec cmp -s $lef_file $edited}] == 0} {
        stop "$edit changes nothing"
    }
    set lef_file $edited
}

# ----------------------------------------------------------------------------
# Abstract, read by the tool with the kit's technology
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $lef_file
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(TOP)]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    stop "no macro $::env(TOP) in $lef_file"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# {layer {x1 y1 x2 y2}} for every pin shape, by port
set lef_pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            dict lappend lef_pins [$mterm getName] \
                [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
}
set obstructions {}
foreach shape [$master getObstructions] {
    dict lappend obstructions [[$shape getTechLayer] getName] \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# ----------------------------------------------------------------------------
# Final DEF pins
# ----------------------------------------------------------------------------
set def_pins {}
set def_die  {}
set fp [open $def_file]
set in_pins 0
while {[gets $fp line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set def_die [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
        if {$def_dbu != $dbu} {
            stop "DEF units $def_dbu against $dbu of the technology"
        }
    } elseif {[regexp {^PINS } $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins} {
        if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            set shapes {}
        } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line -> layer x1 y1 x2 y2]} {
            lappend shapes [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> status x y orient]} {
            if {$orient ne "N"} {
                stop "DEF pin $name has orientation $orient, which this check does not turn"
            }
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                dict lappend def_pins $name [list $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
            }
        } elseif {![regexp {^\s*\+ PORT\s*$} $line]} {
            stop "unparsed DEF pin line: $line"
        }
    }
}
close $fp
if {![llength $def_die] || ![dict size $def_pins]} {
    stop "no die area or no pins in $def_file"
}

# ----------------------------------------------------------------------------
# Outline, names and shapes against the DEF
# ----------------------------------------------------------------------------
lassign $def_die dx1 dy1 dx2 dy2
check outline [expr {$width == $dx2 - $dx1 && $height == $dy2 - $dy1}] \
    "abstract [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, DEF die [expr {double($dx2 - $dx1) / $dbu}] x [expr {double($dy2 - $dy1) / $dbu}] um"

set lef_names [lsort -dictionary [dict keys $lef_pins]]
set def_names [lsort -dictionary [dict keys $def_pins]]
set missing [lmap name $def_names {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra   [lmap name $lef_names {expr {[dict exists $def_pins $name] ? [continue] : $name}}]
check names [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $lef_names] ports in the abstract, [llength $def_names] in the DEF, missing: [lrange $missing 0 4], extra: [lrange $extra 0 4]"

set differing {}
foreach name $lef_names {
    if {![dict exists $def_pins $name]} {
        continue
    }
    set from_def [lsort [lmap shape [dict get $def_pins $name] {
        lassign $shape layer box
        lassign $box x1 y1 x2 y2
        list $layer [list [expr {$x1 - $dx1}] [expr {$y1 - $dy1}] [expr {$x2 - $dx1}] [expr {$y2 - $dy1}]]
    }]]
    if {[lsort [dict get $lef_pins $name]] ne $from_def} {
        lappend differing $name
    }
}
check shapes [expr {![llength $differing]}] \
    "[llength $differing] ports whose layers or shapes differ from the DEF [lrange $differing 0 4]"

# ----------------------------------------------------------------------------
# Sides, layers and order against the pin order file
# ----------------------------------------------------------------------------
proc side_of {box} {
    lassign $box x1 y1 x2 y2
    if {$x1 == 0} { return west }
    if {$x2 == $::width} { return east }
    if {$y2 == $::height} { return north }
    if {$y1 == 0} { return south }
    return core
}

# Ports along each edge, from the north on west and east, from the west on
# north and south
set found_order {}
set wrong_layer {}
foreach name $lef_names {
    foreach shape [dict get $lef_pins $name] {
        lassign $shape layer box
        set side [side_of $box]
        if {$layer ne [dict get $pin_layers $side]} {
            lappend wrong_layer "$name on $layer at the $side edge"
        }
        if {$side eq "core"} {
            continue
        }
        lassign $box x1 y1 x2 y2
        set key [expr {$side in {west east} ? -($y1 + $y2) : $x1 + $x2}]
        dict lappend found_order $side [list $key $name]
    }
}
check layers [expr {![llength $wrong_layer]}] \
    "signal pins on Metal3 west and east and on Metal4 north and south, supply pins on TopMetal1: [llength $wrong_layer] off [lrange $wrong_layer 0 2]"

# The pin order file names ports and whole buses, highest bit first
set expected_order {}
set fp [open $pin_order]
set groups {}
foreach line [split [read $fp] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[regexp {^\S} $line]} {
        lappend groups [lindex $line 0] [lrange $line 2 end]
    } else {
        lset groups end [concat [lindex $groups end] $line]
    }
}
close $fp
foreach {side names} $groups {
    foreach name $names {
        if {[dict exists $lef_pins $name]} {
            dict lappend expected_order $side $name
            continue
        }
        set bits {}
        foreach port $lef_names {
            if {[regexp {^(.*)\[(\d+)\]$} $port -> bus index] && $bus eq $name} {
                lappend bits [list $index $port]
            }
        }
        if {![llength $bits]} {
            lappend expected_order $side "(no port $name)"
        }
        foreach bit [lsort -integer -decreasing -index 0 $bits] {
            dict lappend expected_order $side [lindex $bit 1]
        }
    }
}

foreach side {west east north south} {
    set expected [expr {[dict exists $expected_order $side] ? [dict get $expected_order $side] : {}}]
    set found [expr {[dict exists $found_order $side] ? [lmap pin [lsort -integer -index 0 [dict get $found_order $side]] {lindex $pin 1}] : {}}]
    set first_difference ""
    foreach want $expected have $found {
        if {$want ne $have} {
            set first_difference ", first difference: $want expected, $have found"
            break
        }
    }
    check "order $side" [expr {$expected eq $found && [llength $found]}] \
        "[llength $found] pins, [llength $expected] in the pin order file$first_difference"
}

# ----------------------------------------------------------------------------
# Obstructions and TopMetal2
# ----------------------------------------------------------------------------
set layers [lsort [dict keys $obstructions]]
check "blocked layers" [expr {$layers eq [lsort $block_layers]}] "obstructions on $layers"

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

# Each pin must stay open to the outside: no obstruction on its layer may
# touch it, and the obstructions must cover the rest of the die
set covered_pins 0
foreach name $lef_names {
    foreach shape [dict get $lef_pins $name] {
        lassign $shape layer box
        if {![dict exists $obstructions $layer]} {
            continue
        }
        foreach obstruction [dict get $obstructions $layer] {
            if {[overlap $box $obstruction]} {
                incr covered_pins
                break
            }
        }
    }
}
check "pin access" [expr {$covered_pins == 0}] "$covered_pins pin shapes under an obstruction of their own layer"

set thin {}
foreach layer $block_layers {
    if {![dict exists $obstructions $layer]} {
        continue
    }
    set area 0.0
    foreach box [dict get $obstructions $layer] {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    set share [expr {100.0 * $area / (double($width) * $height)}]
    if {$share < 75.0} {
        lappend thin [format "%s %.1f%%" $layer $share]
    }
}
check "blocked area" [expr {![llength $thin]}] "every blocked layer covers at least 75% of the die, below: $thin"

set fp [open $lef_file]
set text [read $fp]
close $fp
check "TopMetal2" [expr {![regexp {TopMetal2|TopVia2} $text]}] "no shape on TopMetal2 or TopVia2"

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
set table_differences 0
set rows 0
set fp [open $pin_table]
foreach line [split [read $fp] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 7} {
        stop "unparsed pin table line: $line"
    }
    lassign $line side order name direction layer
    incr rows
    if {$side eq "core"} {
        continue
    }
    set listed [lindex [lsort -integer -index 0 [dict get $found_order $side]] [expr {$order - 1}] 1]
    if {$listed ne $name || [lindex [dict get $lef_pins $name] 0 0] ne $layer} {
        incr table_differences
    }
}
close $fp
check "pin table" [expr {$table_differences == 0 && $rows > 0}] "$rows rows, $table_differences differ from the abstract in side, order or layer"

if {$failures} {
    puts "ABSTRACT CHECK FAIL: $failures checks failed"
    exit 1
}
puts "ABSTRACT CHECK PASS"
