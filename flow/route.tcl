# ============================================================================
# route.tcl : detailed routing, antennas and fill
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint global_route both
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
route_and_fill route

save_checkpoint route
