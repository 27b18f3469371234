#!/usr/bin/env python3
# Nets on failing paths under the crosstalk bound
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="list the nets that the crosstalk bound charges on failing paths")
    parser.add_argument("records", nargs="+", help="crosstalk.json files of make crosstalk")
    parser.add_argument("--level", default="iso_top")
    parser.add_argument("--parts", nargs="+", default=["data", "clock"], help="data, clock or both")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = set()
    for record in args.records:
        listed = json.loads(Path(record).read_text()).get("nets", {}).get(args.level)
        if listed is None:
            sys.exit(f"crosstalk_nets: {record} has no nets of {args.level}")
        for net in listed:
            part = "data" if net["part"] == "data" else "clock"
            if net["failing_paths"] > 0 and part in args.parts:
                nets.add(net["net"])
    if not nets:
        sys.exit("crosstalk_nets: no net on a failing path")
    Path(args.out).write_text("\n".join(sorted(nets)) + "\n")
    print(f"crosstalk_nets: {len(nets)} nets of {args.level} to {args.out}")


if __name__ == "__main__":
    main()
