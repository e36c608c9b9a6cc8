import os

import klayout.db as db
import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/rfc")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
masters = ["512x64", "256x64", "512x32", "256x32"]

# Placed DEF over the abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, f"RM_IHPSG13_1P_{master}_c2_bm_bist.lef") for master in masters]
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(os.path.join(build_dir, "placed.def"), options, "")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build_dir, "placement.png"), 800, 800)
print("placement.png: 800 x 800 pixels")
