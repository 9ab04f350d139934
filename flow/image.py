# ------------------------------------------------------------------------------
# image.py
# Layout picture of a stage's DEF by KLayout
# ------------------------------------------------------------------------------
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_blockages = True
config.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells are drawn as their outlines, and the grid's wide straps on top.
shown = ("Metal4", "Metal5", "TopMetal1", "TopMetal2", "prBoundary")
for layer in view.each_layer():
    layer.visible = any(name in layer.name or name in layer.source for name in shown)

view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 1.6))
