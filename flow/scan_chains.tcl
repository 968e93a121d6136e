# ============================================================================
# scan_chains.tcl : scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 30 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# A port still tied low by synthesis is cut from its tie cell
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach iterm [$old getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops_of    {clk_core {} clk_fabric {}}
foreach clock {clk_core clk_fabric} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict lappend flops_of $clock $inst
        }
    }
}

# A synchronizer's first stage may feed its second stage and nothing else,
# so the second stage follows it in the chain and the pair is moved as one.
set follower {}
foreach inst [concat {*}[dict values $flops_of]] {
    if {![string match *first_stage* [$inst getName]]} {
        continue
    }
    foreach iterm [[output_net $inst] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            dict set follower $inst [$iterm getInst]
        }
    }
}
set followers [dict values $follower]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Fifteen chains on clk_core cut the die into strips of equal flop count
# from the south, each run from west to east. The last chain is clk_fabric.
set chains {}
foreach {clock count} {clk_core 15 clk_fabric 1} {
    set units {}
    foreach inst [dict get $flops_of $clock] {
        if {$inst in $followers} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $inst]
    }
    set units [lsort -integer -index 1 $units]
    set size  [expr {int(ceil(double([llength $units]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lsort -integer -index 0 [lrange $units [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]]
        set chain {}
        foreach unit $members {
            set inst [lindex $unit 2]
            lappend chain $inst
            if {[dict exists $follower $inst]} {
                lappend chain [dict get $follower $inst]
            }
        }
        lappend chains $chain
    }
}

# A chain ends on a flop with a reset, so that scan_out is known from reset
# in the functional mode. The nearest such flop from the east end is moved
# there, never a synchronizer stage, which must stay in its pair. A strip of
# data registers alone borrows the last such flop of the next chain on its
# clock.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
        }
    }
    return 0
}

proc end_position {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {[has_reset $inst] && ![string match *first_stage* [$inst getName]] && $inst ni $::followers} {
            return $position
        }
    }
    return -1
}

set core_chains [lrange $chains 0 14]
for {set index 0} {$index < 15} {incr index} {
    if {[end_position [lindex $core_chains $index]] >= 0} {
        continue
    }
    foreach other [list [expr {$index + 1}] [expr {$index - 1}] [expr {$index + 2}] [expr {$index - 2}]] {
        if {$other < 0 || $other > 14} {
            continue
        }
        set lender   [lindex $core_chains $other]
        set position [end_position $lender]
        if {$position >= 0 && [end_position [lreplace $lender $position $position]] >= 0} {
            lset core_chains $index [concat [lindex $core_chains $index] [list [lindex $lender $position]]]
            lset core_chains $other [lreplace $lender $position $position]
            break
        }
    }
}
set chains [concat $core_chains [lrange $chains 15 end]]

set ended {}
foreach chain $chains {
    set position [end_position $chain]
    if {$position < 0} {
        utl::error FLW 31 "chain of [[lindex $chain 0] getName] has no flop with a reset"
    }
    set inst [lindex $chain $position]
    lappend ended [concat [lreplace $chain $position $position] [list $inst]]
}
set chains $ended

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }
    drive_port scan_out\[$index\] $previous
    puts $report [format "chain %2d  %5d flops  %s .. %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

# ----------------------------------------------------------------------------
# Mode trees
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop and test_mode every clock gate and reset
# bypass. Both are under case analysis, so repair_design leaves their slews
# alone, and with 16,000 loads the scan enable stalls its Steiner trees. The
# trees are built here: groups of eight loads in the given order, each
# driven by a buffer at its centre, up to eight buffers on one buffer at the
# port's pin.
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc build_tree {port loads} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set level  0
    while {[llength $loads] > 8} {
        set drivers {}
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group  [lrange $loads $first [expr {$first + 7}]]
            set name   ${port}_tree_${level}_[expr {$first / 8}]
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            foreach iterm $group {
                $iterm connect $net
            }
            $buffer setLocation {*}[centre $group]
            $buffer setPlacementStatus PLACED
            lappend drivers [$buffer findITerm A]
        }
        set loads $drivers
        incr level
    }
    set root [port_net $port]
    foreach iterm $loads {
        $iterm connect $root
    }

    # buffer_ports leaves out inputs under case analysis
    set box [[$block findBTerm $port] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $port -buffer_name ${port}_buffer \
        -net_name ${port}_buffered \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Scan enables in chain order, so that neighbours share a buffer
set loads {}
foreach chain $chains {
    foreach inst $chain {
        lappend loads [$inst findITerm SCE]
    }
}
build_tree scan_en $loads

# Test mode loads from west to east
set loads {}
foreach iterm [[port_net test_mode] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
}
set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 2}]
foreach iterm $loads {
    $iterm disconnect
}
build_tree test_mode $loads
