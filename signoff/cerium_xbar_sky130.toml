include = "signoff/cerium_xbar_sky130.limits.toml"
design  = "designs/cerium_xbar_sky130.json"

[files]
synth = "build/cerium_xbar_sky130/synth.v"
def   = "build/cerium_xbar_sky130/netlist.def"

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the reference is synthesized only, and its scan ports stay unconnected"

# Modes, as on the IHP block
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Clocks, the specification's values
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets, the specification's values
[[timing.port]]
name      = "mst*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "tgt*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "bp_phase"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10
