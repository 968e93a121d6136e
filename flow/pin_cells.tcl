# ============================================================================
# pin_cells.tcl : cells that belong at block and SRAM pins
# ============================================================================

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The register behind an output port, through buffers only, and the buffers
proc output_cone {net} {
    set gates {}
    set inst  [driver $net]
    while {$inst ne "NULL" && ![is_register $inst] && [is_buffer $inst]} {
        lappend gates $inst
        set inst [driver [[$inst findITerm A] getNet]]
    }
    if {$inst ne "NULL" && [is_register $inst]} {
        return [list [list $inst] $gates]
    }
    return [list {} $gates]
}

# Registers whose data input a net reaches through at most `depth` gates,
# and those gates. The input links pass a two-entry buffer's select logic
# before their first register, so buffers alone find none.
proc input_cone {net depth} {
    set registers {}
    set gates     {}
    set seen      {}
    set front     [list $net]
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach each $front {
            foreach iterm [$each getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend registers $inst
                    }
                } elseif {$level < $depth} {
                    lappend gates $inst
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set front $next
    }
    return [list $registers $gates]
}

# Backplane and AHB ports and bp_phase, as {port {edge x y registers gates}}.
# An input whose cone holds more than `fanout` registers is decode logic,
# and gets no register.
proc port_cells {block depth fanout} {
    set core  [$block getCoreArea]
    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {![regexp {^(mst|tgt)[0-3]_|^ahb_|^bp_phase$} $name] || $net eq "NULL"} {
            continue
        }
        lassign [center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
        if {$pin_x <= [$core xMin]} {
            set edge west
        } elseif {$pin_x >= [$core xMax]} {
            set edge east
        } elseif {$pin_y >= [$core yMax]} {
            set edge north
        } else {
            set edge south
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            lassign [output_cone $net] registers gates
        } else {
            lassign [input_cone $net $depth] registers gates
            if {[llength $registers] > $fanout} {
                set registers {}
            }
        }
        dict set ports $name [list $edge $pin_x $pin_y $registers $gates]
    }
    return $ports
}

# Longest pin-to-register distance, port slack and hold cells on port paths
proc report_ports {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set ports [port_cells $block 8 4]

    set distances {}
    set hold_cells 0
    set hold_area  0.0
    dict for {name cells} $ports {
        lassign $cells edge pin_x pin_y registers gates
        foreach register $registers {
            lassign [center [$register getBBox]] x y
            lappend distances [list [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] $name [$register getName] $edge]
        }
        foreach gate $gates {
            set master [$gate getMaster]
            if {[regexp {dlygate} [$master getName]]} {
                incr hold_cells
                set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
    set distances [lsort -real -decreasing -index 0 $distances]

    set report [open $::build/reports/$stage.ports.txt w]
    puts $report "Port registers, $stage"
    puts $report [format "%-30s %s" "ports with a register" [llength $distances]]
    foreach side {west east north south} {
        set index [lsearch -exact -index 3 $distances $side]
        if {$index >= 0} {
            lassign [lindex $distances $index] distance name register
            puts $report [format "%-30s %8.1f um  %s" "longest $side: $name" $distance $register]
        }
    }
    puts $report [format "%-30s %d cells, %.0f um2" "hold cells on port paths" $hold_cells $hold_area]
    foreach {group pattern} {west mst* east tgt* north ahb_*} {
        foreach {side direction} {max input max output min input min output} {
            set pins [get_ports $pattern -filter "direction == $direction"]
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            set paths [find_timing_paths {*}[list $option $pins] -path_delay $side -group_path_count 1]
            set slack [expr {[llength $paths] ? [format "%.3f ns" [get_property [lindex $paths 0] slack]] : "none"}]
            puts $report [format "%-30s %s" "$group $direction [expr {$side eq "max" ? "setup" : "hold"}]" $slack]
        }
    }

    # SRAM pins: farthest driver of an input, farthest load of an output,
    # and data outputs that drive a buffer
    set farthest_in  {0 -}
    set farthest_out {0 -}
    set buffered     0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [center [$iterm getBBox]] pin_x pin_y
            set label "[$inst getName]/[[$iterm getMTerm] getName]"
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [center [$other getBBox]] x y
                set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                if {[$iterm isInputSignal] && [$other isOutputSignal] && $distance > [lindex $farthest_in 0]} {
                    set farthest_in [list $distance $label]
                }
                if {[$iterm isOutputSignal] && $distance > [lindex $farthest_out 0]} {
                    set farthest_out [list $distance $label]
                }
                if {[$iterm isOutputSignal] && [is_buffer [$other getInst]]} {
                    incr buffered
                }
            }
        }
    }
    puts $report [format "%-30s %8.1f um  %s" "farthest SRAM input driver" {*}$farthest_in]
    puts $report [format "%-30s %8.1f um  %s" "farthest SRAM output load" {*}$farthest_out]
    puts $report [format "%-30s %d" "SRAM outputs into a buffer" $buffered]
    close $report
    puts [exec cat $::build/reports/$stage.ports.txt]
}
