# GDS merge

import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cell_dir = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram_dir = os.path.join(kit, "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Read the routed DEF with the kit's LEFs and layer map
# Every cell and macro takes its drawn layout from the kit's GDS, never its LEF outline.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(cell_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(cell_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.macro_layout_files = [os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(sram_dir, "gds", name + ".gds") for name in srams
]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.dbu = 0.001
print(f"gds_merge: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds_merge: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Check that every instantiated cell has a drawn layout
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.bbox().empty():
        empty.append(child.name)
if empty:
    sys.exit(f"gds_merge: cells without layout: {' '.join(sorted(empty))}")
print(f"gds_merge: {top.name} with {sum(1 for _ in top.each_child_cell())} distinct cells")

layout.write(gds_file)
print(f"gds_merge: wrote {gds_file}")
