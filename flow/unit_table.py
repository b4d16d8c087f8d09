# ---------------------------------------------------------------------------
# unit_table.py   Logic cells and area by unit, from yosys stat
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Unit and the top-level instances that it holds
UNITS = [
    ("engine",                  ["u_engine"]),
    ("framer",                  ["u_framer"]),
    ("locator",                 ["u_locator"]),
    ("subtractor",              ["u_subtractor"]),
    ("AHB slave and registers", ["u_ahb_slave"]),
    ("crossings",               ["u_config_cdc", "u_memory_cdc", "u_status_cdc",
                                 "u_reset_sync", "u_fabric_reset_sync", "u_compute_reset_sync"]),
    ("pulse control",           ["u_pulse_control"]),
]
GLUE = "top-level glue"

KIT_CELL   = re.compile(r"^sg13g2_")
ABC_BUFFER = re.compile(r"^sg13g2_buf_")
FLIP_FLOP  = re.compile(r"^sg13g2_s?df")
MACRO      = re.compile(r"^RM_IHPSG13_")


class StatError(Exception):
    pass


def figure(entry, key):
    try:
        return float(entry[key])
    except (KeyError, TypeError, ValueError):
        raise StatError(f"no figure '{key}' in {entry!r:.80}")


def tally(cells_by_type, scope):
    """Logic cells, flip-flops, logic area, ABC buffers and macros of one
    module, over the whole hierarchy below it or local to it."""
    count_key = "count" if scope == "hierarchy" else "local_count"
    area_key  = "area" if scope == "hierarchy" else "local_area"
    result = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0, "macros": 0}
    for name, entry in cells_by_type.items():
        count = int(figure(entry, count_key))
        if MACRO.match(name):
            result["macros"] += count
        elif not KIT_CELL.match(name):
            raise StatError(f"{name} is neither a kit cell nor an SRAM macro")
        elif ABC_BUFFER.match(name):
            result["buffers"] += count
        else:
            result["cells"] += count
            result["area"]  += figure(entry, area_key)
            if FLIP_FLOP.match(name):
                result["flops"] += count
    return result


def add(total, part, times=1):
    for key in total:
        total[key] += times * part[key]


def read_units(path, design):
    with open(path) as handle:
        stat = json.load(handle)
    modules = stat.get("modules")
    if not isinstance(modules, dict) or f"\\{design}" not in modules:
        raise StatError(f"{path} holds no module {design}")
    top = modules[f"\\{design}"]
    if "num_submodules_by_type" not in top:
        raise StatError(f"{path} was not written with stat -hierarchy")

    # Instance path from the module name, e.g. pcp_engine$harlech_pcp.u_engine
    instances = {}
    for name, entry in top["num_submodules_by_type"].items():
        match = re.fullmatch(rf"\\?\w+\${re.escape(design)}\.(\w+)", name)
        if not match:
            raise StatError(f"cannot take the instance from module name {name}")
        key = "\\" + name.lstrip("\\")
        if key not in modules:
            raise StatError(f"{name} has no module entry")
        instances[match.group(1)] = (int(figure(entry, "count")), modules[key])

    rows = []
    seen = set()
    for unit, names in UNITS:
        totals = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0, "macros": 0}
        for name in names:
            if name not in instances:
                raise StatError(f"unit {unit}: no instance {name} in the synthesis")
            count, module = instances[name]
            add(totals, tally(module.get("num_cells_by_type", {}), "hierarchy"), count)
            seen.add(name)
        rows.append((unit, names, totals))
    unplaced = sorted(set(instances) - seen)
    if unplaced:
        raise StatError(f"instances in no unit: {', '.join(unplaced)}")
    rows.append((GLUE, [design], tally(top.get("num_cells_by_type", {}), "local")))

    # The units must add up to the whole design
    whole = tally(top.get("num_cells_by_type", {}), "hierarchy")
    summed = {"cells": 0, "flops": 0, "area": 0.0, "buffers": 0, "macros": 0}
    for _, _, totals in rows:
        add(summed, totals)
    for key in whole:
        if abs(whole[key] - summed[key]) > 1e-3:
            raise StatError(f"the units hold {summed[key]} {key}, the design {whole[key]}")
    if whole["cells"] == 0:
        raise StatError(f"{path} holds no logic cells")
    return rows, whole


def table(rows, whole, source):
    header = ["Unit", "Logic cells", "Flip-flops", "Area (um2)", "Share", "ABC buffers", "Instances"]
    lines = []
    for unit, names, totals in rows + [("total", [], whole)]:
        lines.append([
            unit,
            f"{totals['cells']:,}",
            f"{totals['flops']:,}",
            f"{totals['area']:,.0f}",
            f"{100 * totals['area'] / whole['area']:.1f}%",
            f"{totals['buffers']:,}",
            ", ".join(names),
        ])
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        cells = []
        for column, text in enumerate(row):
            if column in (0, len(row) - 1):
                cells.append(text.ljust(widths[column]))
            else:
                cells.append(text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    text = [
        ".. synth_units.rst   Logic by unit, written by flow/unit_table.py",
        "",
        f"Kit standard cells by unit from {source}, a synthesis that keeps the",
        "unit boundaries. The SRAM macros and the ABC buffers, which the",
        "floorplan removes, are not logic cells.",
        "",
        rule,
        format_row(header),
        rule,
    ]
    text += [format_row(row) for row in lines[:-1]]
    text += [rule, format_row(lines[-1]), rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Logic cells and area by unit")
    parser.add_argument("stat", help="output of yosys stat -json -hierarchy")
    parser.add_argument("--design", default="harlech_pcp")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        rows, whole = read_units(arguments.stat, arguments.design)
    except (OSError, json.JSONDecodeError, StatError) as error:
        print(f"units: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(table(rows, whole, os.path.basename(arguments.stat)))
    for unit, _, totals in rows + [("total", [], whole)]:
        print(f"units: {unit:<24} {totals['cells']:>7,} logic cells {totals['area']:>10,.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
