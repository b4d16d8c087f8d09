# ---------------------------------------------------------------------------
# layout_image.py   PNG picture of a GDS or a placed DEF
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/layout_image.py -rd input_file=FILE -rd image_file=FILE.png
# OpenROAD's save_image needs a display, so the picture is drawn by an
# offscreen KLayout view instead.

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")
layer_properties = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp")
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")

width = int(globals().get("width", 1600))

options = pya.LoadLayoutOptions()
if input_file.endswith(".def"):
    with open(input_file) as handle:
        masters = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", handle.read(), re.M)))
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = [
        os.path.join(ref, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
        os.path.join(ref, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    ] + [os.path.join(ref, "sg13g2_sram/lef", name + ".lef") for name in masters]
    config.read_lef_with_def = False
    config.dbu = 0.001

view = pya.LayoutView()
view.load_layout(input_file, options, True)
if not os.path.isfile(layer_properties):
    print(f"layout image: {layer_properties} is missing")
    sys.exit(1)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

box = view.cellview(0).cell.dbbox()
if box.empty():
    print(f"layout image: {input_file} holds no shapes")
    sys.exit(1)
height = int(width * box.height() / box.width())

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.save_image(image_file, width, height)
print(f"layout image: {image_file}, {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
