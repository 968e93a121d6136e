include = "signoff/cerium_xbar.limits.toml"
design  = "design.json"

[files]
synth = "build/cerium_xbar/synth.v"
odb   = "build/cerium_xbar/final.odb"
gds   = "build/cerium_xbar/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The SRAM's Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, which no
# wire meets; its own delay tables run to 0.064 pF
[[timing.macro_pin]]
name   = ["u_front_*.u_*_buffer.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM's Liberty limits A_DOUT to 6.4e-14 pF, below any wire, while its delay tables are characterized to 0.064 pF"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains are stitched after placement"

# Port drivers and loads in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Backplane phase and scan pins in the functional mode
[[timing.port]]
name     = "bp_phase"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan shift at 25 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
