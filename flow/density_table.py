# ---------------------------------------------------------------------------
# density_table.py   Table of the kit's density run on the block
# ---------------------------------------------------------------------------

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"density: FAIL, {message}")
    sys.exit(1)


def one_file(folder, pattern):
    found = glob.glob(os.path.join(folder, pattern))
    if len(found) != 1:
        fail(f"{len(found)} files match {pattern} in {folder}, one expected")
    return found[0]


parser = argparse.ArgumentParser()
parser.add_argument("run_dir")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The deck exits with an error when any rule is broken, so completion is
# judged from its log
log = open(one_file(arguments.run_dir, "*_density.log")).read()
if "density table completed" not in log:
    fail("the deck's log does not show a completed run")

# Global density by layer
densities = {}
for match in re.finditer(r":\s+(\w+)\s+Density %\s*=\s*([0-9.]+)%\s*\[([^\]]*)\]", log):
    layer, density, limits = match.groups()
    bounds = dict(re.findall(r"(Min|Max)\s*=\s*([0-9.]+)%", limits))
    densities[layer] = (float(density), bounds)
missing = [layer for layer in LAYERS if layer not in densities]
if missing:
    fail(f"no global density in the log for {', '.join(missing)}")

# Markers by rule
try:
    root = ElementTree.parse(one_file(arguments.run_dir, "*_density.lyrdb")).getroot()
except ElementTree.ParseError as error:
    fail(f"marker database not read ({error})")
descriptions = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name:
        descriptions[name.strip("'")] = " ".join(category.findtext("description", "").split())
markers = collections.Counter()
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    if not rule:
        fail("a marker without a rule")
    markers[rule] += 1

lines = [f"{'layer':<10} {'density':>8} {'min':>6} {'max':>6}  result"]
for layer in LAYERS:
    density, bounds = densities[layer]
    low = float(bounds["Min"]) if "Min" in bounds else None
    high = float(bounds["Max"]) if "Max" in bounds else None
    result = "within"
    if low is not None and density < low:
        result = "below the minimum"
    if high is not None and density > high:
        result = "above the maximum"
    text_low = f"{low:.1f}%" if low is not None else "--"
    text_high = f"{high:.1f}%" if high is not None else "--"
    lines.append(f"{layer:<10} {density:>7.2f}% {text_low:>6} {text_high:>6}  {result}")
lines.append("")
lines.append(f"{sum(markers.values())} markers of {len(markers)} rules")
for rule in sorted(markers):
    lines.append(f"{rule:<10} {markers[rule]:>3}  {descriptions.get(rule, '')}")

with open(arguments.out, "w") as handle:
    handle.write("# Kit density deck on the block's GDS, without fill; written by flow/density_table.py\n")
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"density: {line}")
