#!/usr/bin/env python3
"""Floorplan check of the placed engine top"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

TRACK_PITCH = 64
TRACK_OFFSET = 16
GROUP_TRACKS = 48
RESERVED_TRACKS = 16
PIN_SIDES = [
    (re.compile(r"^part_"), "north"),
    (re.compile(r"^cand_"), "west"),
    (re.compile(r"^(res_|reg_|clk$|rst_n$|scan_)"), "east"),
]
FLOP = re.compile(r"^(DFF|SDF)")


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["die"] = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x), "y": int(y), "orient": orient,
                                "placed": True}
        else:
            words = entry.split()
            if len(words) >= 3 and words[0] == "-":
                components[words[1]] = {"master": words[2], "status": "UNPLACED", "placed": False}
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        at = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        rects = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"USE (\S+)", entry)
        pins.setdefault(words[1], []).append({
            "at": (int(at.group(1)), int(at.group(2))) if at else None,
            "rects": [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects],
            "use": use.group(1) if use else "SIGNAL"})
    design["pins"] = pins

    design["blockages"] = [tuple(int(v) for v in match.groups()) for match in re.finditer(
        r"-\s+LAYER\s+M7\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]

    shapes = []
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if match:
        for wire in re.finditer(r"(M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                                match.group(1)):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) // 2
            if x0 == x1:
                shapes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                shapes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    design["supply_shapes"] = shapes
    design["nets"] = check_floorplan.read_nets(text)
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, good, detail):
        print(f"  {'ok  ' if good else 'FAIL'} {name}: {detail}", flush=True)
        if not good:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--channel", type=float, required=True, help="planned channel between tiles in um")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--routing-layers", nargs=2, required=True)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--spare-reach", type=float, help="farthest spare cell from any function register, in um")
    parser.add_argument("--tie-fanout", type=int, help="most spare inputs on one tie net")
    arguments = parser.parse_args()
    if (arguments.spare_reach is None) != (arguments.tie_fanout is None):
        parser.error("--spare-reach and --tie-fanout go together")

    print(f"check_top_floorplan: reading {arguments.def_file}", flush=True)
    sizes, classes, pins = check_floorplan.read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    check = Check()
    print(f"  die {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um", flush=True)

    # Tiles: half 0 upright, half 1 mirrored, in rows with narrow channels
    tiles = {name: c for name, c in design["components"].items() if c["master"] == "iso_tile"}
    width, height = sizes["iso_tile"]
    wrong = [name for name, c in tiles.items()
             if c.get("orient") != ("N" if re.search(r"u_tile_0_\d$", name) else "FS")]
    check.report("tile orientation", len(tiles) == 8 and not wrong,
                 f"{len(tiles)} tiles, {len(wrong)} turned wrongly {wrong[:3]}")
    channels = []
    for half in (0, 1):
        row = sorted(c["x"] for name, c in tiles.items() if re.search(rf"u_tile_{half}_\d$", name))
        channels += [(b - a) / units - width for a, b in zip(row, row[1:])]
    widest = max(channels) if channels else 0.0
    check.report("tile channels", channels and widest <= arguments.max_channel,
                 f"{min(channels):.3f} to {widest:.3f} um, planned {arguments.channel:g}, at most {arguments.max_channel:g}")
    north = [c["y"] for name, c in tiles.items() if re.search(r"u_tile_0_\d$", name)]
    south = [c["y"] for name, c in tiles.items() if re.search(r"u_tile_1_\d$", name)]
    spine = (min(north) - max(south)) / units - height
    check.report("spine", spine > 0, f"{spine:.3f} um between the tile rows")

    # Memory pairs: bank a mirrored to the west, bank b upright to the east,
    # pins facing each other across the channel
    memories = {name: c for name, c in design["components"].items() if c["master"] == "fakeram7_64x256"}
    sram_width = sizes["fakeram7_64x256"][0]
    faults = []
    for column in range(4):
        west = next((c for n, c in memories.items() if re.search(rf"u_sram_a{column}\.u_macro$", n)), None)
        east = next((c for n, c in memories.items() if re.search(rf"u_sram_b{column}\.u_macro$", n)), None)
        if not west or not east or west["orient"] != "FN" or east["orient"] != "N":
            faults.append(f"column {column} turned wrongly")
            continue
        gap = (east["x"] - west["x"]) / units - sram_width
        if gap <= 0:
            faults.append(f"column {column} channel {gap:.3f}")
        else:
            print(f"  column {column}: memory channel {gap:.3f} um", flush=True)
        if min(west["y"], east["y"]) < max(north) + height * units:
            faults.append(f"column {column} overlaps the north row")
    check.report("memories", len(memories) == 8 and not faults, f"{len(memories)} macros {faults[:3]}")
    loose = [n for n, c in {**tiles, **memories}.items() if c["status"] not in ("FIXED", "FIRM")]
    check.report("macros fixed", not loose, f"{len(loose)} macros may move {loose[:3]}")

    # Pin sides
    distance = {"south": lambda x, y: y - y0, "north": lambda x, y: y1 - y,
                "west": lambda x, y: x - x0, "east": lambda x, y: x1 - x}
    reach = units
    off_side = []
    for name, shapes in design["pins"].items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = next((s for pattern, s in PIN_SIDES if pattern.match(name)), None)
            if side and (pin["at"] is None or distance[side](*pin["at"]) > reach):
                off_side.append(name)
    check.report("pin sides", not off_side, f"{len(off_side)} pins off their edge {off_side[:5]}")

    # Reserved M7 tracks: blocked, and clear of supply shapes and pins
    pitch = TRACK_PITCH * units // 1000
    group = GROUP_TRACKS * pitch
    bands = list(range(x0, x1, group))
    covered = 0
    for band in bands:
        low = band + TRACK_OFFSET * units // 1000
        high = min(low + (RESERVED_TRACKS - 1) * pitch, x1)
        if any(b[0] <= low and b[2] >= high and b[1] <= y0 and b[3] >= y1 for b in design["blockages"]):
            covered += 1
    check.report("reserved blockages", covered == len(bands), f"{covered} of {len(bands)} groups blocked on M7")
    intruders = []
    m7_shapes = [s for s in design["supply_shapes"] if s[0] == "M7"]
    for name, shapes in design["pins"].items():
        for pin in shapes:
            ax, ay = pin["at"] or (0, 0)
            m7_shapes += [(layer, ax + a, ay + b, ax + c, ay + d) for layer, a, b, c, d in pin["rects"] if layer == "M7"]
    for layer, a, b, c, d in m7_shapes:
        start = a - (a - x0) % group
        for base in (start - group, start, start + group):
            if a < base + RESERVED_TRACKS * pitch and c > base:
                intruders.append((a / units, c / units))
                break
    check.report("reserved tracks clear", not intruders,
                 f"{len(m7_shapes)} M7 supply and pin shapes, {len(intruders)} on reserved tracks {intruders[:3]}")

    # Layers
    layer_number = lambda name: int(name[1:]) if re.match(r"^M\d+$", name) else 0
    above = sorted({s[0] for s in design["supply_shapes"] if layer_number(s[0]) > layer_number(arguments.top_layer)})
    check.report("supply layers", not above, f"none above {arguments.top_layer} {above}")
    low, high = arguments.routing_layers
    check.report("routing layers", high == arguments.top_layer, f"the flow routes signals on {low} to {high}")

    # Flops: every plain one is a synchronizer
    plain = [n for n, c in design["components"].items()
             if FLOP.match(c["master"]) and not c["master"].startswith("SDF") and "_sync." not in n]
    scan = sum(c["master"].startswith("SDF") and not n.startswith(check_floorplan.SPARE_PREFIX)
               for n, c in design["components"].items())
    spare_flops = sum(c["master"].startswith("SDF") and n.startswith(check_floorplan.SPARE_PREFIX)
                      for n, c in design["components"].items())
    check.report("scan flops", scan > 0 and not plain,
                 f"{scan} scan flops and {spare_flops} spare scan flops, "
                 f"{len(plain)} plain flops outside synchronizers {plain[:3]}")

    # Spare cells among the top's own cells, the tiles being macros
    placed_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if not component["placed"] or not classes.get(master, "").startswith("CORE") \
                or "WELLTAP" in classes[master] or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        placed_area += sizes[master][0] * sizes[master][1]
    check_floorplan.check_spares(design, (sizes, classes, pins), check, arguments.spare_reach, arguments.tie_fanout,
                                 check_floorplan.FLOP, placed_area)

    verdict = "PASS" if check.failures == 0 else f"FAIL ({check.failures} failed)"
    print(f"check_top_floorplan: {arguments.def_file}: {verdict}")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
