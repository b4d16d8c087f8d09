# ---------------------------------------------------------------------------
# views_check_gds.py   Read-back of the GDS against the abstract
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/views_check_gds.py -rd gds_file=FILE.gds -rd lef_file=FILE.lef -rd report_file=FILE

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
grid = 0.005

# Front-end layers (Activ, GatPoly, NWell) that only a cell's own layout has,
# never its LEF
front_end = [(1, 0), (5, 0), (31, 0)]

# Empty placeholder cells inside the SRAM layouts
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

faults = []
report = open(report_file, "a")


def note(line):
    report.write(f"{'gds':<11} {line}\n")
    print("views check: " + line)


def fault(line):
    faults.append(line)
    print("views check: fault: " + line)


for path in (gds_file, lef_file, layer_map):
    if not os.path.isfile(path):
        print(f"views check: {path} is missing")
        sys.exit(1)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

with open(lef_file) as handle:
    lef = handle.read()
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
if not macro or not size:
    print(f"views check: {lef_file} has no MACRO or SIZE")
    sys.exit(1)
macro = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))

# Pin name to a list of (layer, box) in microns
pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    shapes = []
    for port in re.findall(r"PORT\s*\n(.*?)\bEND\b", body, re.S):
        layer = None
        for line in port.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, pya.DBox(*[float(value) for value in found.groups()])))
    pins[name] = shapes
if not pins:
    print(f"views check: {lef_file} has no pins")
    sys.exit(1)

# Layer name to its GDS pin shape and label layers
pin_layers = {}
label_layers = {}
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purpose, number, datatype = fields
        if name == "NAME" and purpose.endswith("/PIN"):
            label_layers[purpose.split("/")[0]] = (int(number), int(datatype))
        elif purpose == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))

# ---------------------------------------------------------------------------
# Top cell and outline
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != macro:
    fault(f"top cells {[cell.name for cell in tops]}, expected only {macro}")
top = layout.cell(macro)
if top is None:
    print(f"views check: {gds_file} has no cell {macro}")
    sys.exit(1)

box = top.dbbox()
if abs(box.left) > grid or abs(box.bottom) > grid or abs(box.width() - width) > grid or abs(box.height() - height) > grid:
    fault(f"GDS bounding box {box} differs from the LEF SIZE {width} x {height}")
note(f"{os.path.basename(gds_file)}: one top cell {top.name}, bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, LEF SIZE {width:.3f} x {height:.3f} um")

# ---------------------------------------------------------------------------
# Pin labels
# ---------------------------------------------------------------------------

labels = {}
for layer_name, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((layer_name, pya.DPoint(text.x, text.y)))

pin_regions = {}
unmatched = sorted(set(labels) - set(pins))
if unmatched:
    fault(f"{len(unmatched)} labels name no LEF pin, e.g. {', '.join(unmatched[:5])}")
for name, shapes in sorted(pins.items()):
    if name not in labels:
        fault(f"LEF pin {name} has no label in the GDS")
        continue
    on_shape = False
    for layer_name, point in labels[name]:
        for layer, rectangle in shapes:
            if layer == layer_name and rectangle.contains(point):
                on_shape = True
    if not on_shape:
        fault(f"no label of {name} lies on its LEF shape")
    for layer, rectangle in shapes:
        if layer not in pin_layers:
            fault(f"LEF pin {name} lies on {layer}, which has no GDS pin layer")
            continue
        if layer not in pin_regions:
            index = layout.find_layer(*pin_layers[layer])
            pin_regions[layer] = pya.Region(top.shapes(index)) if index is not None else pya.Region()
        wanted = pya.Region(rectangle.to_itype(layout.dbu))
        if (wanted - pin_regions[layer]).area() > 0:
            fault(f"the GDS pin shape of {name} on {layer} does not cover its LEF shape")
            break
note(f"{sum(len(found) for found in labels.values())} pin labels on the top cell for {len(pins)} LEF pins; each LEF pin has its label on its own shape and layer")

# ---------------------------------------------------------------------------
# Merged layouts
# ---------------------------------------------------------------------------

front_end_layers = [layout.find_layer(*pair) for pair in front_end]
front_end_layers = [index for index in front_end_layers if index is not None]
masters = {}
for instance in top.each_inst():
    masters[instance.cell.name] = masters.get(instance.cell.name, 0) + 1

without_layout = []
for name in sorted(masters):
    cell = layout.cell(name)
    if name.startswith("VIA") or name.startswith("via"):
        continue
    drawn = any(not cell.begin_shapes_rec(index).at_end() for index in front_end_layers)
    if not drawn:
        without_layout.append(name)
if without_layout:
    fault(f"{len(without_layout)} placed cells have no front-end layout, e.g. {', '.join(without_layout[:5])}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    fault(f"{len(empty)} empty cells, e.g. {', '.join(empty[:5])}")

srams = {name: count for name, count in masters.items() if name.startswith("RM_IHPSG13_")}
cells = {name: count for name, count in masters.items() if name.startswith("sg13g2_")}
if not srams:
    fault("no SRAM layout in the GDS")
sram_text = ", ".join(f"{count} {name}" for name, count in sorted(srams.items()))
note(f"SRAM layouts merged: {sram_text}")
note(f"standard cell layouts merged: {len(cells)} masters, {sum(cells.values())} instances; every placed cell has front-end layers")

report.close()
if faults:
    print(f"views check: {len(faults)} faults in the GDS: {'; '.join(faults[:10])}")
    sys.exit(1)
print("views check: gds read back without a fault")
