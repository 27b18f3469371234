#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "layers": set()}
    with open(path) as file:
        text = file.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = box
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append(row.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            placed = "PLACED" in words or "FIXED" in words
            design["components"][words[1]] = {"master": words[2], "placed": placed}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"use": "SIGNAL", "layers": set(), "at": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["at"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"].setdefault(words[1], []).append(pin)

    for kind in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.M | re.S)
        if not match:
            continue
        for entry in match.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words) and re.match(r"^M\d+$", words[index + 1]):
                    design["layers"].add(words[index + 1])
            if kind == "NETS":
                design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, good, detail):
        print(f"  {'ok  ' if good else 'FAIL'} {name}: {detail}", flush=True)
        if not good:
            self.failures += 1


def layer_number(name):
    return int(name[1:]) if re.match(r"^M\d+$", name) else 0


def trace_chains(design, chains, in_port, out_port):
    """Follow each chain from its input port through SI pins to its output port"""
    components = design["components"]
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            loads.setdefault(net, []).append((owner, pin))
            if owner != "PIN" and SCAN_FLOP.match(components.get(owner, {}).get("master", "")) and pin == "QN":
                drivers[owner] = net
            elif owner != "PIN" and PASS_THROUGH.match(components.get(owner, {}).get("master", "")) and pin == "Y":
                drivers[owner] = net
    port_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[pin] = net

    def next_hop(net, end):
        """The next flop on a chain, or the end port, through buffers and inverters"""
        frontier = [net]
        visited = set()
        while frontier:
            following = []
            for current in frontier:
                visited.add(current)
                for owner, pin in loads.get(current, []):
                    master = components.get(owner, {}).get("master", "")
                    if owner == "PIN" and pin == end:
                        return "end"
                    if pin == "SI" and SCAN_FLOP.match(master):
                        return owner
                    if pin == "A" and PASS_THROUGH.match(master) and drivers.get(owner) not in visited:
                        following.append(drivers.get(owner))
            frontier = [net for net in following if net is not None]
        return None

    lengths = []
    covered = set()
    for chain in range(chains):
        net = port_net.get(f"{in_port}[{chain}]")
        end = f"{out_port}[{chain}]"
        length = 0
        while True:
            hop = next_hop(net, end) if net is not None else None
            if hop == "end" and length > 0:
                break
            if hop is None or hop == "end" or hop in covered:
                length = -1
                break
            covered.add(hop)
            length += 1
            net = drivers.get(hop)
        lengths.append(length)
    return lengths, covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points either way")
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--pin-edge", choices=("south", "north", "east", "west"), required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--routing-layers", nargs=2, required=True, help="the flow's signal layers")
    parser.add_argument("--unscanned", default="", help="flops that stay plain, as patterns")
    parser.add_argument("--chains", type=int, default=0, help="stitched chains to trace, 0 for none")
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    units = design["units"]
    check = Check()

    # Outline
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    aspect = width / height
    check.report("aspect", abs(aspect - arguments.aspect) <= 0.01 * arguments.aspect,
                 f"die {width:.3f} x {height:.3f} um, {aspect:.3f} against {arguments.aspect:g}")

    # Utilization of the rows by the cells, taps and fill left out
    core = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = sizes.get(site, (int(step_x) / units, 0.27))
        core += int(count_x) * int(count_y) * (int(step_x) / units) * site_height
    cells = 0.0
    unplaced = 0
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        if "WELLTAP" in classes.get(master, "") or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells += sizes[master][0] * sizes[master][1]
        unplaced += not component["placed"]
    utilization = 100.0 * cells / core if core else 0.0
    check.report("utilization", abs(utilization - arguments.utilization) <= arguments.tolerance,
                 f"{cells:.1f} um2 of cells in {core:.1f} um2 of rows, {utilization:.2f}% against "
                 f"{arguments.utilization:g} +- {arguments.tolerance:g}")
    check.report("masters", not unknown, f"{len(unknown)} masters without a LEF size {sorted(unknown)[:5]}")
    check.report("placed", unplaced == 0, f"{unplaced} cells unplaced")

    # Signal pins on one edge, power pins as block pins
    edge_of = {"south": lambda x, y: y - y0, "north": lambda x, y: y1 - y,
               "west": lambda x, y: x - x0, "east": lambda x, y: x1 - x}
    reach = round(0.5 * units)
    off_edge = []
    supply_layers = set()
    pin_layers = set()
    signal_pins = 0
    for name, shapes in design["pins"].items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                supply_layers |= pin["layers"]
                continue
            signal_pins += 1
            pin_layers |= pin["layers"]
            if pin["at"] is None or edge_of[arguments.pin_edge](*pin["at"]) > reach:
                off_edge.append(name)
    check.report("pin edge", not off_edge,
                 f"{signal_pins} signal pins, {len(off_edge)} off the {arguments.pin_edge} edge {off_edge[:5]}")
    check.report("supply pins", bool(supply_layers), f"block pins on {sorted(supply_layers) or 'no layer'}")

    # Layers
    top = layer_number(arguments.top_layer)
    used = design["layers"] | pin_layers | supply_layers
    above = sorted(layer for layer in used if layer_number(layer) > top)
    check.report("layers", not above, f"shapes on {sorted(used)}, none may lie above {arguments.top_layer}")
    low, high = arguments.routing_layers
    check.report("routing layers", layer_number(high) <= top and layer_number(low) >= 1,
                 f"the flow routes signals on {low} to {high}")

    # Scan flops
    patterns = arguments.unscanned.split()
    plain = []
    scan = 0
    for name, component in design["components"].items():
        if not FLOP.match(component["master"]):
            continue
        if SCAN_FLOP.match(component["master"]):
            scan += 1
        elif not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            plain.append(name)
    check.report("scan flops", not plain and scan > 0,
                 f"{scan} scan flops, {len(plain)} plain flops not listed {plain[:5]}")

    # Chains
    if arguments.chains:
        lengths, covered = trace_chains(design, arguments.chains, "scan_in", "scan_out")
        complete = all(length > 0 for length in lengths)
        check.report("chains", complete and len(covered) == scan,
                     f"lengths {lengths}, {len(covered)} of {scan} scan flops on a chain")

    verdict = "PASS" if check.failures == 0 else f"FAIL ({check.failures} failed)"
    print(f"check_floorplan: {arguments.def_file}: {verdict}")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
