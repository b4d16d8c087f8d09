#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_filter.py   SPEF without the nets that an ECO touched
# ---------------------------------------------------------------------------
"""Copy a SPEF file, leaving out the *D_NET sections of the listed nets, so
that they keep the estimate that the session gave them."""

import argparse
import os
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.drop) as file:
        drop = {unescape(line.strip()) for line in file if line.strip()}

    names = {}
    dropped = 0
    kept = 0
    skipping = False
    section = None
    with open(arguments.spef) as source, open(arguments.out + ".part", "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                key = words[1]
                name = names.get(key, key)
                skipping = unescape(name) in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept == 0:
        print(f"spef filter: no net read from {arguments.spef}", file=sys.stderr)
        return 1
    os.replace(arguments.out + ".part", arguments.out)
    print(f"spef filter: {kept} nets kept, {dropped} left out of {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
