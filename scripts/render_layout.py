# ==============================================================================
# render_layout.py  picture of a placed or routed block
# ==============================================================================

# Usage: python render_layout.py BLOCK.def OUTPUT.png [MACRO.lef ...]
# Needs the klayout Python module ($PYTHON_EXE) and $FLOW_HOME.

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]

# ASAP7 technology, cell and register-file abstracts
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeregfile_32x46.lef")]
lefs += [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_special_routes = False

# Cells as outlines, macros and blockages on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# Outline, cell pins, macro abstracts, port pins and the reserved M6 stripes
shown = {"OUTLINE", "M1", "M4", "M5.PIN", "M6.BLK"}
colours = {"OUTLINE": 0x000000, "M1": 0x4a7bd0, "M4": 0x2e8b57, "M5.PIN": 0xd02020, "M6.BLK": 0xe0a020}
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source_name if layer.current().source_name else ""
    properties = layer.current().dup()
    properties.visible = name in shown
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = {"OUTLINE": 1, "M6.BLK": 9}.get(name, 0)
    view.set_layer_properties(layer, properties)
    layer.next()

# Picture 900 pixels wide, or 1,200 for a block over twice as wide as tall
box = view.active_cellview().cell.dbbox()
width = 1200 if box.width() > 2 * box.height() else 900
height = max(200, round(width * box.height() / box.width()) + 20)
view.zoom_fit()
view.save_image(png_path, width, height)
