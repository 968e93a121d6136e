# ============================================================================
# eco_clock.tcl : late branches of the register clock tree
# ============================================================================
# The sign-off holds every port register's clock within 0.5 ns of the mean
# arrival at all the registers of its clock ('signoff help timing', clocks).
# In run r17 two branches of the register tree were late at the slow corner:
# the west branch of lane 0's front end behind clkbuf_5_10_0, up to 0.63 ns
# after the mean, and the south-west corner behind clkbuf_4_0_0, up to 0.58.
# Both carry buffers that delay a whole branch and split no wire:
#  - the clock tree stage puts a buffer beside each group of sinks that are
#    far from their driver, and where those sinks are buffers of the tree the
#    new one sits among them, adding its own delay to a wire hardly shorter;
#  - a tree buffer placed away from its branch point drives its loads from
#    there, and the wire runs out to it and back.
# Here, in the branches whose earliest register arrives more than
# ECO_CLOCK_LATE after the mean at the slow corner, both kinds are taken out
# and their loads connected to the net before them. Buffers on the way to an
# SRAM clock pin are left as built. The registers of such a branch launch
# earlier, and the last stage repairs the hold that they lose.

source [file join [file dirname [info script]] open.tcl]
set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
open_checkpoint $from slow $build/$from.spef
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

report_stage_timing ${to}_before

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ----------------------------------------------------------------------------
# The register tree of clk_core, with each register's arrival
# ----------------------------------------------------------------------------
lassign [::clock_arrival::measure clk_core] clock_name latencies means
# The slow corner is the only one loaded
if {[dict size $means] != 1} {
    utl::error FLW 60 "no mean clock arrival at the slow corner for clk_core: $means"
}
set corner [lindex [dict keys $means] 0]
set mean   [dict get $means $corner]
set arrival {}
dict for {pin corners} $latencies {
    dict set arrival [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [dict get $corners $corner]
}

set parent   {}
set loads    {}
set order    {}
set earliest {}
set macro    {}
set sinks    {}
set front [list [list [[$block findBTerm clk_core] getNet] ""]]
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net driver
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set out  [output_iterm $inst]
            if {[[$inst getMaster] isBlock]} {
                dict set macro $driver 1
            } elseif {[dict exists $arrival $name]} {
                dict set sinks $driver 1
                if {![dict exists $earliest $driver] || [dict get $arrival $name] < [dict get $earliest $driver]} {
                    dict set earliest $driver [dict get $arrival $name]
                }
            } elseif {$out ne "NULL" && ([string match sg13g2_buf_* [[$inst getMaster] getName]] ||
                                         [[$inst getMaster] findMTerm GCLK] ne "NULL")} {
                dict set parent $name $driver
                dict lappend loads $driver $name
                lappend order $name
                lappend next [list [$out getNet] $name]
            }
        }
    }
    set front $next
}

# The earliest register and any SRAM below each buffer, from the leaves up
foreach name [lreverse $order] {
    set up [dict get $parent $name]
    if {[dict exists $macro $name]} {
        dict set macro $up 1
    }
    if {[dict exists $earliest $name] &&
        (![dict exists $earliest $up] || [dict get $earliest $name] < [dict get $earliest $up])} {
        dict set earliest $up [dict get $earliest $name]
    }
}

# The tree buffers that a buffer drives
proc tree_loads {name} {
    if {[dict exists $::loads $name]} {
        return [dict get $::loads $name]
    }
    return {}
}

proc late {name} {
    return [expr {![dict exists $::macro $name] && [dict exists $::earliest $name] &&
                  [dict get $::earliest $name] > $::mean + $::env(ECO_CLOCK_LATE) * 1e-9}]
}

# ----------------------------------------------------------------------------
# Taking buffers out
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

set changed {}
set removed {}
proc bypass {name reason} {
    set inst  [$::block findInst $name]
    set in    [[$inst findITerm A] getNet]
    set out   [[output_iterm $inst] getNet]
    set moved 0
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $in
            incr moved
        }
    }
    set up [dict get $::parent $name]
    foreach load [tree_loads $name] {
        dict set ::parent $load $up
        dict lappend ::loads $up $load
    }
    dict set ::loads $up [lsearch -all -inline -not -exact [dict get $::loads $up] $name]
    dict set ::loads $name {}
    utl::report [format "ECO clock: %s taken out (%s), earliest register %+.3f ns from the mean, %d loads onto %s" \
                     $name $reason [expr {([dict get $::earliest $name] - $::mean) * 1e9}] $moved [$in getName]]
    dict set ::changed [$in getName] $in
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    dict set ::removed $name 1
}

# A buffer that the clock tree stage put among tree buffers: it drives only
# buffers of the tree, each within CTS_CLUSTER_DIAMETER of it
foreach name $order {
    if {![string match clkbuf_near_* $name] || ![late $name] || [dict exists $sinks $name]} {
        continue
    }
    set beside [llength [tree_loads $name]]
    foreach load [tree_loads $name] {
        if {[distance [$block findInst $name] [$block findInst $load]] > $::env(CTS_CLUSTER_DIAMETER) * $dbu} {
            set beside 0
        }
    }
    if {$beside} {
        bypass $name "beside the $beside tree buffers it drives"
    }
}

# A buffer that drives only tree buffers and stands more than
# ECO_CLOCK_DETOUR outside the box of its driver and its loads, leaves first
foreach name [lreverse $order] {
    if {[dict exists $removed $name] || ![late $name]} {
        continue
    }
    set up [dict get $parent $name]
    if {$up eq "" || [llength [tree_loads $name]] == 0 || [dict exists $sinks $name]} {
        continue
    }
    set inst   [$block findInst $name]
    set driver [$block findInst $up]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
        continue
    }
    lassign [$driver getLocation] x0 y0
    set x1 $x0
    set y1 $y0
    foreach load [tree_loads $name] {
        lassign [[$block findInst $load] getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    lassign [$inst getLocation] x y
    set outside [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$outside > $::env(ECO_CLOCK_DETOUR) * $dbu} {
        bypass $name [format "a detour: %.0f um outside the box of its driver and loads" [expr {$outside / double($dbu)}]]
    }
}
utl::report "ECO clock: [dict size $removed] clock buffers taken out"

if {[info exists ::env(ECO_CLOCK_DRY)]} {
    exit
}

# ----------------------------------------------------------------------------
# Routing of the nets that took the loads
# ----------------------------------------------------------------------------
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO clock: [dict size $changed] clock nets to route again"
global_route -end_incremental -verbose

route_and_fill $to
save_checkpoint $to
