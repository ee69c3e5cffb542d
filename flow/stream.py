# GDS of a routed level from its DEF and the layouts of the cells, SRAMs and lane
import glob
import os
import sys

import pya

flow_platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
platform = os.path.abspath(platform)

# LEF files are named by absolute path, because the technology file would look for them
# beside the DEF and drop every via that it can't find.
lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lef_files += sorted(glob.glob(platform + "/lef/RM_IHPSG13_*.lef"))
gds_files = sorted(glob.glob(platform + "/gds/*.gds"))
lane_gds = globals().get("lane_gds", "")
if lane_gds:
    lane_gds = os.path.abspath(lane_gds)
    lef_files.append(os.path.dirname(lane_gds) + "/dpc_lane.lef")
    gds_files.append(lane_gds)
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"stream: {path} not found")

tech = pya.Technology()
tech.load(flow_platform + "/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = flow_platform + "/sg13g2.map"
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Wiring from the DEF, cell outlines emptied
layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: {layout_def} has no cell {top}")
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Cell layouts
# The lane's GDS carries its own copies of the standard cells and SRAMs, which
# replace the kit's identical ones instead of doubling their shapes.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# Top cell and what it instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
# Only the cells that the DEF places are checked for a layout, because the kit's
# SRAM GDS has empty cells of its own (RM_IHPSG13_1P_BITKIT_16x2_TAP and others).
errors = 0
placed = set(result.top_cell().each_child_cell())
for cell in result.each_cell():
    if cell.cell_index() in placed and cell.is_empty() and not cell.name.startswith("VIA_"):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is an orphan")
        errors += 1
result.write(output)
print(f"stream: {output}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
