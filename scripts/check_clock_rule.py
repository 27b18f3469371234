#!/usr/bin/env python3
"""Clock wire on a non-default rule"""

import argparse
import re
import sys

# Cells that pass the clock on: buffers, inverters and clock gates. A clock
# net whose loads are all of these lies above the leaves of its tree.
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|ICG|HB)", re.IGNORECASE)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    """Give the units, each instance's master and the clock nets' connections and wires"""
    units = None
    masters = {}
    nets = {}
    rules = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "NONDEFAULTRULES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                parts = text.split()
                if parts[0] == "-":
                    masters[parts[1]] = parts[2]
            elif section == "NONDEFAULTRULES":
                parts = text.split()
                if parts[0] == "-":
                    rules[parts[1]] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                       re.findall(r"LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)}
            elif section == "NETS" and "+ USE CLOCK" in text:
                nets[text.split()[1]] = text
    if units is None:
        raise DefError(f"{path} has no UNITS line")
    if not masters:
        raise DefError(f"{path} has no COMPONENTS")
    return units, masters, nets, rules


def wire_lengths(text, units):
    """Give the routed length of a net, on its rule and in tapers, in microns"""
    routed = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)
    if len(routed) < 2:
        return None
    ruled = taper = 0.0
    for segment in re.split(r"\bNEW\b", routed[1]):
        if "RECT" in segment or "VIRTUAL" in segment:
            continue
        points = POINT.findall(segment)
        length = 0.0
        previous = None
        for x_text, y_text in points:
            if previous is None:
                previous = (int(x_text), int(y_text))
                continue
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        if " TAPER" in segment:
            taper += length / units
        else:
            ruled += length / units
    return ruled, taper


def main():
    parser = argparse.ArgumentParser(description="share of clock wire above the leaves that carries a non-default rule")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--spacing", type=float, default=2.0,
                        help="least spacing of the rule, as a multiple of the layer's own")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--min-share", type=float, default=100.0,
                        help="least share of nets above the leaves that carry the rule, in percent")
    args = parser.parse_args()

    try:
        units, masters, nets, rules = read_def(args.def_file)
    except (OSError, DefError) as error:
        sys.exit(f"check_clock_rule: error: {error}")

    # Layer spacing of the kit, in DEF units
    spacing = {}
    layer = None
    with open(args.tech_lef) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "SPACING" and layer and layer not in spacing:
                spacing[layer] = round(float(words[1]) * units)
    if not nets:
        sys.exit(f"check_clock_rule: error: {args.def_file} has no clock net")

    # Sort the nets into leaves and those above them
    print(f"check_clock_rule: {args.level}: {len(nets)} clock nets in {args.def_file}")
    above = []
    for name, text in nets.items():
        head = text.split("+", 1)[0]
        loads = []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                sys.exit(f"check_clock_rule: error: net {name} names instance {instance}, which is not in COMPONENTS")
            if pin not in ("Y", "GCLK"):
                loads.append(master)
        if loads and all(TREE_CELL.match(master) for master in loads):
            above.append(name)

    # Judge each net above the leaves
    failures = []
    ruled_nets = 0
    ruled_length = taper_length = bare_length = 0.0
    for name in above:
        text = nets[name]
        lengths = wire_lengths(text, units)
        if lengths is None:
            failures.append(f"{name} has no routed wire")
            continue
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if not match:
            bare_length += sum(lengths)
            failures.append(f"{name} carries no rule ({sum(lengths):.1f} um)")
            continue
        rule = rules.get(match.group(1))
        if rule is None:
            sys.exit(f"check_clock_rule: error: rule {match.group(1)} of {name} is not in NONDEFAULTRULES")
        narrow = [layer for layer, (width, gap) in rule.items()
                  if layer in spacing and gap < args.spacing * spacing[layer] - 0.5]
        if narrow:
            failures.append(f"{name}: rule {match.group(1)} spaces {', '.join(narrow)} under {args.spacing} times")
            continue
        ruled_nets += 1
        ruled_length += lengths[0]
        taper_length += lengths[1]

    total = ruled_length + taper_length + bare_length
    net_share = 100.0 * ruled_nets / len(above) if above else 0.0
    wire_share = 100.0 * ruled_length / total if total else 0.0
    print(f"check_clock_rule: {args.level}: {ruled_nets} of {len(above)} nets above the leaves carry the rule "
          f"({net_share:.1f}%)")
    print(f"check_clock_rule: {args.level}: wire above the leaves {total:.1f} um, {ruled_length:.1f} um on the rule "
          f"({wire_share:.1f}%), {taper_length:.1f} um in tapers at pins, {bare_length:.1f} um without a rule")
    for failure in failures[:20]:
        print(f"  {failure}")
    if not above:
        print(f"check_clock_rule: FAIL {args.level}: no clock net above the leaves")
        return 1
    if failures or net_share < args.min_share:
        print(f"check_clock_rule: FAIL {args.level}: {len(failures)} nets above the leaves fall short")
        return 1
    print(f"check_clock_rule: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
