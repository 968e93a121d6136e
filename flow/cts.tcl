# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint place both
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so each leaf cluster
# takes at most 8 sinks, and buffers stand at most 150 um apart (at 400 um
# the roots of seven gated trees drove 16 to 32 buffers). The tree is sized with Metal5 wires: with the kit's
# mixed clock wire estimate it put a buffer every 100 um across the 3 mm die
# and reached 3.5 ns of insertion delay. The roots get no wide-spacing rule,
# because global routing gave the rules up one net per round of 30
# congestion iterations.
repair_clock_inverters
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
    -apply_ndr                    none \
    -repair_clock_nets

source $::env(KIT_DIR)/setRC.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement

# The port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $build/reports/cts.skew_before_repair.txt
save_checkpoint cts_tree

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_setup_and_hold

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/cts.check_placement.txt

# ----------------------------------------------------------------------------
# Timing with the tree, wires estimated from placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints cts
report_stage_timing cts

save_checkpoint cts
