#!/usr/bin/env python3
# Design file of a patched copy
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="point a patched copy's design file at the copy")
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")

    # Prefix every source, bench file and data folder
    def moved(paths):
        for path in paths:
            if not (Path(args.prefix) / path).exists():
                sys.exit(f"eco_design: {path} is not in the copy {prefix}")
        return [f"{prefix}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])
    design["bench"]["data"] = moved(design["bench"]["data"])

    # The bench runs from the project's root, so the case run is told where
    # the copy's case files are
    cases = f"{prefix}/tests/cases"
    design["bench"]["plusargs"] = [f"{entry} +case_dir={cases}" if entry.split()[0] == "+test=cases" else entry
                                   for entry in design["bench"]["plusargs"]]
    if not any("+case_dir=" in entry for entry in design["bench"]["plusargs"]):
        sys.exit("eco_design: the bench has no +test=cases run to give the case folder to")
    design["spec"] = design["spec"]
    design["model"] = moved([design["model"]])[0]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.out} with {len(design['files'])} sources under {prefix}")


if __name__ == "__main__":
    main()
