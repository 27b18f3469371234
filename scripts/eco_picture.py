#!/usr/bin/env python3
# Picture of an ECO's placement with its new cells marked
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def say(text):
    print(f"eco_picture: {text}", flush=True)


def read_sizes(lef_files):
    """Width and height of each cell and macro, in um"""
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    """Die area, units and placed components of a DEF"""
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"eco_picture: no COMPONENTS section in {path}")
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orientation = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description="draw a placement with a set of cells marked")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark", required=True, help="file of instance names to mark, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    marked = {line.strip().replace("\\", "") for line in Path(args.mark).read_text().splitlines() if line.strip()}
    if not marked:
        raise SystemExit("eco_picture: no cells to mark")

    # One layer each: outline, macros, start cells, new cells
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "new"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    found = 0
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"eco_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name in marked:
            top.shapes(layers["new"]).insert(box)
            found += 1
        elif master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif "ASAP7" in master:
            top.shapes(layers["cell"]).insert(box)
        else:
            top.shapes(layers["macro"]).insert(box)
    if found != len(marked):
        raise SystemExit(f"eco_picture: {len(marked) - found} of {len(marked)} marked cells are not in {args.def_file}")
    say(f"{len(components)} components, {found} marked")

    # Draw: outline, grey macros, light cells, the new cells in red on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    styles = {"die": ("#000000", 1, True), "macro": ("#9a9a9a", 0, False), "cell": ("#c8d8f0", 0, False),
              "new": ("#e0201c", 0, False)}
    for name, (color, dither, frame_only) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(styles).index(name) + 1}/0@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if frame_only else dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    height = max(1, round(args.width * die_height / die_width))
    view.save_image(args.out, args.width, height)
    say(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
