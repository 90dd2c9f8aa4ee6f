# Draws a placed or routed DEF of the block to a PNG: cells, macros and pins, without the grid, and
# the signal wires when a third argument "routing" is given.
# Run with the klayout module's Python: $PYTHON_EXE scripts/layout_picture.py DEF PNG [routing]
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef")]
lefdef.produce_cell_outlines = True
lefdef.produce_routing = len(sys.argv) > 3 and sys.argv[3] == "routing"
lefdef.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1800, 320)
print("wrote", png_path)
