# ============================================================================
# abstract_pin_layer.sed : one west pin moved to Metal2
# ============================================================================

/^    PIN mst1_req_valid$/,/^    END mst1_req_valid$/ s/LAYER Metal3 ;/LAYER Metal2 ;/
