# ============================================================================
# stream.py : GDS from the final DEF and the kit's cell layouts
# ============================================================================
import os
import re
import sys

import pya

kit     = os.environ["KIT_DIR"]
build   = os.environ["BUILD"]
top     = os.environ["TOP"]
out     = os.path.join(build, "final.gds")

# ----------------------------------------------------------------------------
# DEF with the kit's LEF views
# ----------------------------------------------------------------------------
# The technology's LEF paths are given whole, since the platform's layer
# properties would count them from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file  = os.path.join(kit, "sg13g2.map")
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["MACRO_LEF"]]

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(top).cell_index()

# Cell outlines from the LEF give way to the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in ["sg13g2_stdcell.gds", os.environ["SRAM"] + ".gds"]:
    layout.read(os.path.join(kit, "gds", gds))

# ----------------------------------------------------------------------------
# Top cell alone, every cell filled
# ----------------------------------------------------------------------------
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# The SRAM's layout holds a few bit-cell frames that are empty by design
empty_by_design = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_by_design.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
final.write(out)
print(f"wrote {out}")
