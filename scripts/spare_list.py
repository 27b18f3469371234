#!/usr/bin/env python3
"""Spare cell list of a routed level"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spare list: no COMPONENTS section in {args.def_file}")

    # Read each spare's cell, place and cluster
    spares = []
    pattern = re.compile(rf"-\s+({re.escape(args.prefix)}(\d+)_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in section.group(1).split(";"):
        match = pattern.search(entry)
        if match:
            name, cluster, cell, x, y, orient = match.groups()
            spares.append((int(cluster), name, cell, int(x) / units, int(y) / units, orient))
        elif args.prefix in entry:
            sys.exit(f"spare list: unparsed spare entry: {entry.strip()}")
    if not spares:
        sys.exit(f"spare list: no cell named {args.prefix}* in {args.def_file}")

    # Write the list, by cluster
    spares.sort()
    with open(args.output, "w") as file:
        file.write(f"# Spare cells of {args.def_file}, written by scripts/spare_list.py\n")
        file.write(f"# {'instance':<24} {'cell':<22} {'x um':>9} {'y um':>9} orient cluster\n")
        for cluster, name, cell, x, y, orient in spares:
            file.write(f"{name:<26} {cell:<22} {x:9.3f} {y:9.3f} {orient:<6} {cluster}\n")
    clusters = len({spare[0] for spare in spares})
    print(f"spare list: {len(spares)} cells in {clusters} clusters written to {args.output}")


if __name__ == "__main__":
    main()
