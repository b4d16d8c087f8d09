#!/usr/bin/env python3
"""Compare the flow's setup slack with the sign-off's on its worst endpoints.

    correlation_table.py endpoints TIMING_TSV OUT_LIST [--count N]
    correlation_table.py table TIMING_TSV FLOW_TSV... --run NAME --out FILE

The first form writes the sign-off's N worst setup endpoints (func mode,
slow corner) one a line. The second writes a reStructuredText table of
their slack in the sign-off and in each flow reading.
"""

import argparse
import os
import sys


def signoff_setup(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["max", "setup"]:
                continue
            if len(fields) < 7:
                sys.exit(f"correlation: short slack line in {path}: {line.strip()}")
            slacks[fields[5]] = (float(fields[4]), fields[6])
    if not slacks:
        sys.exit(f"correlation: no setup slack in {path}")
    return slacks


def flow_setup(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            pin, slack, start = line.rstrip("\n").split("\t")
            slacks[pin] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["endpoints", "table"])
    parser.add_argument("timing")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--run", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    signoff = signoff_setup(args.timing)
    worst = sorted(signoff, key=lambda pin: signoff[pin][0])[:args.count]

    if args.action == "endpoints":
        with open(args.files[0], "w") as file:
            file.write("\n".join(worst) + "\n")
        return

    readings = [(path, flow_setup(path)) for path in args.files]
    labels = [os.path.basename(path).removesuffix(".tsv").replace("_", " ") for path, _ in readings]
    heads = ["Endpoint", "Start", "Sign-off"] + [f"Flow, {label}" for label in labels]
    rows = []
    for pin in worst:
        row = [f"``{pin}``", f"``{signoff[pin][1]}``", f"{signoff[pin][0]:+.4f}"]
        for path, slacks in readings:
            if pin not in slacks:
                sys.exit(f"correlation: {pin} is missing from {path}")
            row.append(f"{slacks[pin]:+.4f}")
        rows.append(row)

    widths = [max(len(heads[i]), *(len(row[i]) for row in rows)) for i in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Setup slack (ns) of the sign-off's {len(worst)} worst endpoints, func mode, slow corner, run {args.run}.",
             "The flow read the SPEF of its views with the constraints read first or the parasitics read first.",
             "", rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
