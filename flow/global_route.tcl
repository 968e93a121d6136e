# ============================================================================
# global_route.tcl : global routing, repair and antennas
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint cts both
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Metal2 keeps room for pin access and the detailed router. The horizontal
# layers carry each SRAM channel out to the east, and with 0.5 and 0.15
# there the channels overflowed by 2,540 edges after ten rounds, with 0.3 and
# 0.1 by 69 after fifty.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/global_route.congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Jumpers and diodes go in before the timing repair. With them after it, the
# final reroute left a 0.26 pF net on an o21ai_1 (-1.46 ns) unrepaired.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# Antenna repair and legalization leave nets marked for new parasitics, which
# an estimate from the global routes does not clear, and repair then stopped
# on EST-0104. An estimate from placement clears them first.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_setup_and_hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route.congestion_repair.rpt

# The incremental route after repair took some nets round the lane 2
# channel, and in runs a2 and r11 one o21ai_1 drove 0.35 pF with 5 ns of
# slew (-3.04 ns), so slew and capacitance are repaired once more on the
# new routes
estimate_parasitics -global_routing
hold_mode_pins 0
repair_design -match_cell_footprint
hold_mode_pins 1
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $build/reports/global_route.check_placement.txt

# ----------------------------------------------------------------------------
# Timing on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_constraints global_route
report_stage_timing global_route
report_ports global_route

save_checkpoint global_route
