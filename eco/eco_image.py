# ---------------------------------------------------------------------------
# eco_image.py   Layout picture with the ECO's cells marked
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r eco/eco_image.py -rd input_file=GDS -rd def_file=DEF
#         -rd cells_file=REPORT -rd image_file=FILE.png
# The cells are the "added" lines of the ECO stage's report; their places
# come from the ECO database's DEF.

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_properties = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.lyp")
width = int(globals().get("width", 1600))
marker_um = 8.0
marker_layer = (1000, 0)

# Added cells
added = set()
with open(cells_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "added":
            added.add(fields[1])
if not added:
    print(f"eco image: {cells_file} lists no added cell")
    sys.exit(1)

# Their places
places = {}
dbu_per_um = None
in_components = False
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_um = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match and match.group(1) in added:
                places[match.group(1)] = (int(match.group(3)) / dbu_per_um, int(match.group(4)) / dbu_per_um)
missing = added - set(places)
if dbu_per_um is None or missing:
    print(f"eco image: {len(missing)} added cells have no place in {def_file}")
    sys.exit(1)

# Picture
view = pya.LayoutView()
view.load_layout(input_file, pya.LoadLayoutOptions(), True)
if not os.path.isfile(layer_properties):
    print(f"eco image: {layer_properties} is missing")
    sys.exit(1)
view.load_layer_props(layer_properties)

layout = view.cellview(0).layout()
top = view.cellview(0).cell
markers = layout.layer(*marker_layer)
half = marker_um / 2
for x, y in places.values():
    top.shapes(markers).insert(pya.DBox(x - half, y - half, x + half, y + half))

# Only the supply stripes, the SRAMs' Metal4 and the outline are drawn
# under the markers, in grey, so that the markers stand out
background = {(126, 0), (50, 0), (189, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = (node.source_layer, node.source_datatype)
    visible = source in background
    node.visible = visible
    if visible:
        node.fill_color = 0xB0B0B0
        node.frame_color = 0x808080
    iterator.next()

node = pya.LayerPropertiesNode()
node.source = f"{marker_layer[0]}/{marker_layer[1]}@1"
node.fill_color = 0xD00000
node.frame_color = 0xD00000
node.dither_pattern = 0
node.name = "ECO cells"
view.insert_layer(view.begin_layers(), node)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.save_image(image_file, width, height)
print(f"eco image: {image_file}, {len(places)} added cells marked, {width} x {height} pixels")
