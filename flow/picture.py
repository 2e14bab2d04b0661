import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
def_file, png_file = sys.argv[1], sys.argv[2]

# LEF views of the kit through the DEF reader
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
                     "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")]
config.read_lef_with_def = False
config.produce_fills = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# cell rails, macro blockages and the supply straps, so the bands and macros read at this size
shown = ("Metal1", "Metal4", "TopMetal1")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split(" ")[0].split("/")[0].split(".")[0] in shown and "PIN" not in properties.source and "LABEL" not in properties.source
    properties.dither_pattern = 1 if "Metal" in properties.source else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1600, 420)
