# ============================================================================
# global_place.tcl : global placement and scan chains
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
open_checkpoint pdn
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Port and SRAM pin cells
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] preplace.tcl]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options

# The placed pin cells may be resized and legalized from here on. The SRAM
# channels stay open to other logic: kept for the pin cells alone, they
# added 1.0 m of wire and global routing overflowed west of the macros.
foreach inst $::preplaced {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_chains.tcl]

estimate_parasitics -placement
check_constraints global_place
report_design_area

save_checkpoint global_place
