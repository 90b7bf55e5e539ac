# Layout picture of a placed or routed DEF, drawn from the kit's LEF views, or of a GDS, with the kit's layer colours.
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, pixels = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = [os.path.abspath(path) for path in sys.argv[4:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if def_file.endswith(".gds"):
    view.load_layout(def_file, True)
else:
    view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()

box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(png_file, pixels, height)
