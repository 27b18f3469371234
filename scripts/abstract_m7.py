#!/usr/bin/env python3
"""Open the reserved M7 tracks in the top's abstract"""

import argparse
import math
import re
import sys

LAYER = "M7"
GROUP_TRACKS = 48
RESERVED_TRACKS = 16


def layer_width(tech_lef):
    """Give the layer's default wire width in um"""
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) > 1 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "WIDTH" and layer == LAYER:
                return float(words[1])
    sys.exit(f"abstract m7: no WIDTH for {LAYER} in {tech_lef}")


def track_grid(def_file):
    """Give the die's x extent and the layer's vertical track grid in um"""
    with open(def_file) as file:
        text = file.read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    tracks_match = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", text, re.M)
    if not (units_match and die_match and tracks_match):
        sys.exit(f"abstract m7: {def_file} lacks its units, die area or {LAYER} x tracks")
    units = int(units_match.group(1))
    die = [int(v) / units for v in die_match.groups()]
    start, count, step = (int(v) for v in tracks_match.groups())
    return die[0], die[2], start / units, count, step / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="abstract LEF with every occupied layer blocked whole")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF, for its track grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = layer_width(args.tech_lef)
    die_low, die_high, start, count, pitch = track_grid(args.def_file)
    print(f"abstract m7: {LAYER} tracks from x = {start:.3f} um, pitch {pitch:.3f} um, {count} tracks, "
          f"wire width {width:.3f} um")

    # Strips over the engine's own tracks, 16 to 47 of each group
    strips = []
    for first in range(RESERVED_TRACKS, count, GROUP_TRACKS):
        last = min(first + GROUP_TRACKS - RESERVED_TRACKS - 1, count - 1)
        low = start + first * pitch - width / 2
        high = min(start + last * pitch + width / 2, die_high)
        if low < high:
            strips.append((low, high))

    def reserved(low, high):
        first = max(0, math.floor((low - start - width / 2) / pitch))
        last = math.ceil((high - start + width / 2) / pitch)
        return [track for track in range(first, min(last, count - 1) + 1)
                if track % GROUP_TRACKS < RESERVED_TRACKS
                and low < start + track * pitch + width / 2 and high > start + track * pitch - width / 2]

    with open(args.abstract) as lef:
        lines = lef.readlines()

    # Replace the layer's whole-block obstruction by the strips
    output = []
    section = None
    layer = None
    replaced = 0
    pin_shapes = 0
    faults = []
    height = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["SIZE"]:
            height = float(words[3])
        if words[:1] == ["PIN"]:
            section = ("pin", words[1])
        elif words[:1] == ["OBS"]:
            section = ("obs", None)
        elif words[:1] == ["END"] and section and (words[1:2] == [section[1]] or (section[0] == "obs" and len(words) == 1)):
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
            # The strips are blocks of many tracks, but a router that reads
            # them at drawn width keeps wide-metal spacing from them. Read
            # at the wire's width, they ask the spacing that the engine's own
            # M7 keeps from the reserved tracks.
            if section and section[0] == "obs" and layer == LAYER:
                if "DESIGNRULEWIDTH" in words or "SPACING" in words:
                    sys.exit(f"abstract m7: the {LAYER} obstruction already has a rule: {line.strip()}")
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}LAYER {LAYER} DESIGNRULEWIDTH {width:g} ;\n"
        if words[:1] == ["RECT"] and layer == LAYER and section:
            x1, y1, x2, y2 = (float(v) for v in words[1:5])
            if section[0] == "pin":
                pin_shapes += 1
                hits = reserved(min(x1, x2), max(x1, x2))
                if hits:
                    faults.append(f"pin {section[1]} from x {min(x1, x2):.3f} to {max(x1, x2):.3f} um "
                                  f"covers reserved track {hits[0]}")
            else:
                if abs(x1 - die_low) > 1e-6 or abs(x2 - die_high) > 1e-6:
                    sys.exit(f"abstract m7: the {LAYER} obstruction is not the whole block: {line.strip()}")
                indent = line[:len(line) - len(line.lstrip())]
                for low, high in strips:
                    output.append(f"{indent}RECT  {low:.3f} {y1:g} {high:.3f} {y2:g} ;\n")
                replaced += 1
                continue
        output.append(line)

    if height is None or replaced != 1:
        sys.exit(f"abstract m7: expected one whole-block {LAYER} obstruction, found {replaced}")
    for fault in faults[:20]:
        print(f"abstract m7: {fault}")
    if faults:
        sys.exit(f"abstract m7: FAIL, {len(faults)} of {pin_shapes} {LAYER} pin shapes lie on reserved tracks")

    with open(args.out, "w") as out:
        out.writelines(output)
    print(f"abstract m7: PASS, {len(strips)} {LAYER} obstruction strips over the engine's tracks, "
          f"read at DESIGNRULEWIDTH {width:g} um, none of {pin_shapes} {LAYER} pin shapes on a reserved track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
