# ============================================================================
# handoff_sdc_unmatched.sed : phase input renamed in the port delays
# ============================================================================

/^set_input_delay / s/\[get_ports \{bp_phase /[get_ports {bp_phase_in /
