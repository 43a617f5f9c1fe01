import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYOUT PICTURE
# Renders a DEF with the kit's LEF views into a PNG for the run records.
def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.environ.get("KIT", "build/kit")
platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [f"{kit}/asap7_tech_7m.lef"] + [
    f"{platform}/lef/{name}" for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram7_256x32.lef",
    )
]
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False
config.produce_labels = False
config.produce_obstructions = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Only outlines and the macros' own metal are drawn, so that the cell spread stays readable.
for layer in view.each_layer():
    layer.visible = "OUTLINE" in layer.source.upper() or "PLACEMENT" in layer.source.upper()

view.zoom_fit()
view.save_image(png_file, 900, 1060)
