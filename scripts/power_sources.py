#!/usr/bin/env python3
"""Supply feed points of the top where the chip's straps cross its own."""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return the die height and the x of each vertical strap, by net."""
    straps = {}
    height = None
    net = None
    in_special = False
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                height = (int(match.group(4)) - int(match.group(2))) / units
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(
                rf"\b{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and match.group(1) == match.group(3):
                straps.setdefault(net, set()).add(int(match.group(1)) / units)
    return height, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--rows", type=int, required=True,
                        help="crossing straps of the chip over the die height, evenly spaced")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    height, straps = read_straps(args.def_file, args.layer)
    if height is None:
        sys.exit(f"power_sources: FAIL  no DIEAREA in {args.def_file}")
    pitch = height / args.rows
    rows = [round((index + 0.5) * pitch, 3) for index in range(args.rows)]
    print(f"# Written by scripts/power_sources.py from the routed top: every {args.layer} strap "
          f"fed at {args.rows} rows, {pitch:.1f} um apart")
    for net in args.nets:
        if not straps.get(net):
            sys.exit(f"power_sources: FAIL  no {args.layer} straps of {net}")
        points = [f'["{args.layer}", {x:.3f}, {y:.3f}]' for x in sorted(straps[net]) for y in rows]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
        print(f"{net}: {len(straps[net])} straps, {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
