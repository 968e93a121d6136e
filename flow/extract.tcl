# ============================================================================
# extract.tcl : parasitics of the routed wires
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, and the ECO stage reads the SPEF
source [file join [file dirname [info script]] open.tcl]
set stage $::env(STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
