# ----------------------------------------------------------------------------
# layout_image.py : small PNG of a placed or routed layout
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_image.py -rd layout=FILE -rd out=PNG
# A DEF is read with the kit's LEF abstracts; a GDS is read as it is.

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
layout_file = layout
image_file = out
width = int(globals().get("width", 900))

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
        + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
    )
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# A GDS shows the routing layers only; front-end layers and M1 hide them
# in colours of their own, so that the signal routes show between the straps
colours = {"M2": 0x3060ff, "M3": 0xe03030, "M4": 0x20a040, "M5": 0xf0a000, "M6": 0xa040c0, "M7": 0x00a0b0}
if layout_file.endswith(".gds"):
    view.set_config("background-color", "#ffffff")
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        shown = [metal for metal in colours if properties.name.endswith(" " + metal + " drawing")]
        properties.visible = bool(shown)
        if shown:
            properties.fill_color = colours[shown[0]]
            properties.frame_color = colours[shown[0]]
            properties.dither_pattern = 1
            properties.transparent = False
        layer.next()

# Frame the die at its own aspect ratio
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width()) + 1
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(image_file, width, height)
print("layout image", image_file, width, "x", height)
