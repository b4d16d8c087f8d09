# ---------------------------------------------------------------------------
# stream_gds.py   GDS of the final DEF with the kit's cell layouts
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=FILE.def -rd gds_file=FILE.gds

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")

cell_lef = [
    os.path.join(ref, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(ref, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
]
cell_gds = [os.path.join(ref, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")

# Empty placeholder cells inside the SRAM layouts
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print("gds: " + message)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Read the DEF
# ---------------------------------------------------------------------------

def_path = def_file
with open(def_path) as handle:
    text = handle.read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
if not design:
    fail(f"{def_path} names no design")
design = design.group(1)

sram_masters = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", text, re.M)))
sram_lef = [os.path.join(ref, "sg13g2_sram/lef", name + ".lef") for name in sram_masters]
sram_gds = [os.path.join(ref, "sg13g2_sram/gds", name + ".gds") for name in sram_masters]
for path in cell_lef + sram_lef + cell_gds + sram_gds + [layer_map]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# The LEF files are named with absolute paths and nothing is read from the
# DEF's folder: a LEF found there relative to the DEF loses the vias without
# more than a warning
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = cell_lef + sram_lef
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail(f"{design} is not in {def_path}")

# Cells from the LEF hold only pins and obstructions: they are emptied and
# filled from the kit's layouts, while the vias that the DEF made stay
placed = set()
for inst in top.each_inst():
    placed.add(inst.cell.name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in placed and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds + sram_gds:
    layout.read(path)

# ---------------------------------------------------------------------------
# Check and write
# ---------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and not allowed_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout, e.g. {', '.join(sorted(missing)[:5])}")

instances = sum(1 for _ in result_top.each_inst())
result.write(gds_file)
print(f"gds: {gds_file} written, {instances} instances in {design}, {len(sram_masters)} SRAM masters")
