import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef", "fakeram7_64x28.lef"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in lef_names]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# The top cell's own outline is the die: it becomes a frame, and only instances stay filled.
outline = layout.find_layer("OUTLINE")
die = top.bbox_per_layer(outline)
top.shapes(outline).clear()
frame = layout.layer(db.LayerInfo(235, 0, "DIE"))
top.shapes(frame).insert(die)
top.flatten(-1, True)

# LAYERS
# Cell outlines in grey, SRAM obstructions in blue, pins on M4 to M6 in red.
styles = {"DIE": (0xffffff, 0x000000, 1), "OUTLINE": (0x9a9a9a, 0x606060, 0), "M4.OBS": (0x3060c0, 0x203880, 0), "M4.PIN": (0xe02020, 0xe02020, 0),
          "M5.PIN": (0xe02020, 0xe02020, 0), "M6.PIN": (0xe02020, 0xe02020, 0)}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    fill, frame, pattern = styles[info.name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu).enlarged(2, 2))
view.save_image(png_file, 1800, 950)
