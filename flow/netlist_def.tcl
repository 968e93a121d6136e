# ============================================================================
# netlist_def.tcl : unplaced DEF of the reference netlist
# ============================================================================

# The sky130 reference is synthesized only. Its netlist is written as an
# unplaced DEF, which is the form in which the sign-off command reads a
# level's final netlist for the gate-level, equivalence and structure checks.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_verilog $::env(BUILD)/synth.v
link_design $::env(TOP)
write_def $::env(BUILD)/netlist.def
