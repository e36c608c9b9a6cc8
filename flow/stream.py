import glob
import os
import sys

import klayout.db as db

build_dir = os.environ.get("BUILD_DIR", "build/rfc")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
top = "rfc"

# VIEWS
sram_masters = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", name + ".lef") for name in sram_masters]
gds_files = [os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit_dir, "sg13g2_sram", "gds", name + ".gds") for name in sram_masters
]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"missing view {path}")

# DEF
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
# LEF paths are given in full, because read from the DEF's folder they would miss the vias.
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The cells that the DEF reader made from LEF are emptied and filled from the kit's GDS, while
# its vias stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Top cell and its tree
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The SRAM layouts hold a few placeholder cells that are empty on purpose.
placeholders = "RM_IHPSG13_1P_BITKIT_16x2_"
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith(placeholders):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not used")
        errors += 1
if errors:
    sys.exit(f"{errors} faults in the stream")

stream.write(os.path.join(build_dir, "final.gds"))
print(f"final.gds: {sum(1 for _ in stream.each_cell())} cells")
