"""Layout picture of a DEF with the kit's LEF views and layer colours."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, layer_properties = sys.argv[1:4]
lef_files = os.environ["LEF_FILES"].split()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
