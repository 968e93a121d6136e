# ============================================================================
# abstract_pins_swapped.sed : two address pins of master 0 swapped
# ============================================================================

s/^(    (PIN|END) )mst0_req_addr\[3\]$/\1swapped/
s/^(    (PIN|END) )mst0_req_addr\[4\]$/\1mst0_req_addr[3]/
s/^(    (PIN|END) )swapped$/\1mst0_req_addr[4]/
