# ============================================================================
# timing_model_setup_arc.sed : one input setup arc raised to 1.8 ns
# ============================================================================

/pin\("mst0_req_addr\[29\]"\)/,/pin\("mst0_req_addr\[28\]"\)/ {
    /setup_rising/,/fall_constraint/ s/values\("-?[0-9]+\.[0-9]+"\)/values("1.80000")/
}
