# ============================================================================
# route.tcl : detailed routing, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint global_route both
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set route_options [list -output_drc $build/reports/route.drc.rpt -verbose 1 \
                       -droute_end_iter $::env(ROUTE_ITERATIONS)]
detailed_route {*}$route_options

# Each antenna left on the routed wires gets a diode and another pass
set round 0
while {[check_antennas -report_file $build/reports/route.antenna.txt] > 0 && $round < 3} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin 10
    detailed_route {*}$route_options
    incr round
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells carry only supply pins, so they go in after the router. The
# kit's decap cells are left out.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $build/reports/route.check_placement.txt

save_checkpoint route
