# ============================================================================
# handoff_sdc_reset_bound.sed : maximum delay of the reset pins taken out
# ============================================================================

/^set_max_delay .*-from \[list \[get_ports \{rst_core_n\}\] \[get_ports \{rst_fabric_n\}\]\]/d
