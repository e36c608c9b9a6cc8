import os

import klayout.lay as lay

build_dir = os.environ.get("BUILD_DIR", "build/rfc")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
width = 800

# Routed layout, kit colours
view = lay.LayoutView()
view.load_layout(os.path.join(build_dir, "final.gds"))
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
box = view.box()
height = round(width * box.height() / box.width())
view.save_image(os.path.join(build_dir, "layout.png"), width, height)
print(f"layout.png: {width} x {height} pixels")
