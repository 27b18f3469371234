#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_PREFIX = "spare_"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and not pin and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INOUT"
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro][pin] = "SUPPLY"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, pins


def read_nets(text):
    """The pins of each regular net, routing left out"""
    nets = {}
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";\n"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
                nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return nets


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
            component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
            for index, word in enumerate(words[:-5]):
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
                    component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                     orient=words[index + 5])
                    break
            component["placed"] = component["status"] in ("PLACED", "FIXED", "FIRM")
            design["components"][words[1]] = component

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
    design["nets"] = read_nets(text)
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


def cell_centre(component, sizes, units):
    width, height = (round(side * units) for side in sizes[component["master"]])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_spares(design, lef, check, reach, fanout, flop, placed_area):
    """Spare clusters: their ties, open outputs, mix, area and reach from the function registers"""
    sizes, classes, pins = lef
    components = design["components"]
    units = design["units"]
    spares = {name: c for name, c in components.items() if name.startswith(SPARE_PREFIX)}
    if not spares and reach is None:
        return
    if not spares:
        check.report("spare cells", False, f"no cell named {SPARE_PREFIX}*, yet --spare-reach {reach:g} is given")
        return

    # Names and masters
    cluster_of = {}
    misnamed = []
    for name in spares:
        match = SPARE.match(name)
        if match:
            cluster_of[name] = int(match.group(1))
        else:
            misnamed.append(name)
    clusters = {}
    for name, cluster in sorted(cluster_of.items()):
        clusters.setdefault(cluster, []).append(name)
    check.report("spare names", not misnamed,
                 f"{len(spares)} spare cells in {len(clusters)} clusters, "
                 f"{len(misnamed)} not named {SPARE_PREFIX}<cluster>_<kind> {sorted(misnamed)[:3]}")
    unknown = sorted(name for name, c in spares.items() if c["master"] not in sizes or not pins.get(c["master"]))
    plain = sorted(name for name, c in spares.items() if flop.match(c["master"]) and not SCAN_FLOP.match(c["master"]))
    check.report("spare masters", not unknown and not plain,
                 f"{len(unknown)} without LEF size or pins {unknown[:3]}, {len(plain)} flops without scan {plain[:3]}")
    unplaced = sorted(name for name, c in spares.items() if not c["placed"])
    statuses = sorted({c["status"] for c in spares.values()})
    check.report("spares placed", not unplaced, f"status {' '.join(statuses)}, {len(unplaced)} unplaced {unplaced[:3]}")
    spares = {name: c for name, c in spares.items() if name not in unknown}

    # Mix of each cluster
    for cluster, names in sorted(clusters.items()):
        kinds = " ".join(sorted(SPARE.match(name).group(2) for name in names))
        placed = [cell_centre(spares[name], sizes, units) for name in names if name in spares and spares[name]["placed"]]
        if placed:
            x = sum(point[0] for point in placed) / len(placed) / units
            y = sum(point[1] for point in placed) / len(placed) / units
            print(f"  cluster {cluster} around ({x:.2f}, {y:.2f}) um: {len(names)} cells, {kinds}", flush=True)
        else:
            print(f"  cluster {cluster}, unplaced: {len(names)} cells, {kinds}", flush=True)
    lacking = [cluster for cluster, names in sorted(clusters.items())
               if not any(SCAN_FLOP.match(components[name]["master"]) for name in names)
               or not any(TIE.match(components[name]["master"]) for name in names)]
    check.report("spare clusters", clusters and not lacking,
                 f"{len(clusters)} clusters, {len(lacking)} without a scan flop and a tie cell {lacking[:5]}")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares.values())
    share = 100.0 * area / placed_area if placed_area else 0.0
    print(f"  spare area: {len(spares)} cells, {area:.2f} um2, {share:.2f}% of the {placed_area:.1f} um2 of placed cells",
          flush=True)

    # Tie nets: each output of a spare tie cell, loaded by spare inputs of the same cluster
    pin_nets = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner.startswith(SPARE_PREFIX):
                pin_nets.setdefault((owner, pin), []).append(net)
    tie_cluster = {}
    tie_driver = {}
    for name, component in spares.items():
        if TIE.match(component["master"]) and name in cluster_of:
            for pin, direction in pins[component["master"]].items():
                for net in pin_nets.get((name, pin), []) if direction == "OUTPUT" else []:
                    tie_cluster[net] = cluster_of[name]
                    tie_driver[net] = (name, pin)
    largest = (0, None)
    strangers = []
    for net, cluster in sorted(tie_cluster.items()):
        loads = [connection for connection in design["nets"][net] if connection != tie_driver[net]]
        largest = max(largest, (len(loads), net), key=lambda item: item[0])
        strangers += [f"{owner}/{pin}" for owner, pin in loads if cluster_of.get(owner) != cluster]
    limit = f"against {fanout}" if fanout is not None else "and no --tie-fanout given"
    check.report("tie fanout", fanout is not None and largest[0] <= fanout and not strangers,
                 f"{len(tie_cluster)} tie nets, largest fanout {largest[0]} ({largest[1]}) {limit}, "
                 f"{len(strangers)} loads from outside the cluster {strangers[:3]}")

    # Inputs on the cluster's tie nets, outputs open
    inputs = []
    off_tie = []
    outputs = []
    loaded = []
    chained = []
    for name, component in sorted(spares.items()):
        is_flop = SCAN_FLOP.match(component["master"])
        for pin, direction in pins[component["master"]].items():
            nets = pin_nets.get((name, pin), [])
            if direction == "INPUT":
                inputs.append(f"{name}/{pin}")
                if len(nets) != 1 or tie_cluster.get(nets[0]) is None or tie_cluster[nets[0]] != cluster_of.get(name):
                    off_tie.append(f"{name}/{pin}")
                    if is_flop and pin == "SI":
                        chained.append(name)
            elif direction == "OUTPUT" and not TIE.match(component["master"]):
                outputs.append(f"{name}/{pin}")
                if any(connection != (name, pin) for net in nets for connection in design["nets"][net]):
                    loaded.append(f"{name}/{pin}")
                    if is_flop:
                        chained.append(name)
    check.report("spare inputs", not off_tie,
                 f"{len(inputs)} input pins, {len(off_tie)} off a tie net of their cluster {off_tie[:3]}")
    check.report("spare outputs", not loaded, f"{len(outputs)} output pins, {len(loaded)} loaded {loaded[:3]}")
    spare_flops = [name for name, c in spares.items() if SCAN_FLOP.match(c["master"])]
    chained = sorted(set(chained))
    check.report("spare flops", not chained,
                 f"{len(spare_flops)} spare scan flops, {len(chained)} on a chain (scan input off the tie net "
                 f"or output loaded) {chained[:3]}")

    # Reach: for each function register, the farthest cell of its nearest
    # cluster. The farthest Manhattan distance to a set of points follows
    # from the extremes of x + y and x - y over the set.
    extremes = {}
    for cluster, names in clusters.items():
        points = [cell_centre(spares[name], sizes, units) for name in names if name in spares and spares[name]["placed"]]
        if points:
            sums = [x + y for x, y in points]
            differences = [x - y for x, y in points]
            extremes[cluster] = (min(sums), max(sums), min(differences), max(differences))
    registers = [name for name, c in components.items() if flop.match(c["master"]) and not name.startswith(SPARE_PREFIX)]
    unplaced = [name for name in registers if not components[name]["placed"] or components[name]["master"] not in sizes]
    worst = (0.0, None, None)
    losses = {cluster: 0.0 for cluster in extremes}
    for name in registers:
        if name in unplaced:
            continue
        x, y = cell_centre(components[name], sizes, units)
        reaches = sorted((max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y), cluster)
                         for cluster, (low_sum, high_sum, low_difference, high_difference) in extremes.items())
        if not reaches:
            break
        best, nearest = reaches[0]
        runner_up = reaches[1][0] if len(reaches) > 1 else float("inf")
        worst = max(worst, (best, name, nearest), key=lambda item: item[0])
        for cluster in losses:
            losses[cluster] = max(losses[cluster], runner_up if cluster == nearest else best)
    distance = worst[0] / units
    limit = f"against {reach:g}" if reach is not None else "and no --spare-reach given"
    check.report("spare reach", reach is not None and extremes and registers and not unplaced and distance <= reach,
                 f"{len(registers)} function registers ({len(unplaced)} unplaced), the farthest {distance:.2f} um "
                 f"from the cells of its nearest cluster ({worst[1]}, cluster {worst[2]}) {limit}")
    if losses:
        cluster, after = max(losses.items(), key=lambda item: item[1])
        after = "no cluster left" if after == float("inf") else f"{after / units:.2f} um"
        print(f"  spare loss: without cluster {cluster} the farthest register would be {after} from a cluster",
              flush=True)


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
    parser.add_argument("--spare-reach", type=float, help="farthest spare cell from any function register, in um")
    parser.add_argument("--tie-fanout", type=int, help="most spare inputs on one tie net")
    arguments = parser.parse_args()
    if (arguments.spare_reach is None) != (arguments.tie_fanout is None):
        parser.error("--spare-reach and --tie-fanout go together")

    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    sizes, classes, pins = read_lef_sizes(arguments.lef)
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
    spare_cells = 0.0
    spare_count = 0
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
        if name.startswith(SPARE_PREFIX):
            spare_cells += sizes[master][0] * sizes[master][1]
            spare_count += 1
    utilization = 100.0 * cells / core if core else 0.0
    without = 100.0 * (cells - spare_cells) / core if core else 0.0
    spare_share = (f"with {spare_count} spare cells of {spare_cells:.1f} um2, {without:.2f}% without them"
                   if spare_count else "no spare cells")
    check.report("utilization", abs(utilization - arguments.utilization) <= arguments.tolerance,
                 f"{cells:.1f} um2 of cells in {core:.1f} um2 of rows, {utilization:.2f}% against "
                 f"{arguments.utilization:g} +- {arguments.tolerance:g}, {spare_share}")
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
    scan = set()
    spare_flops = 0
    for name, component in design["components"].items():
        if not FLOP.match(component["master"]):
            continue
        if SCAN_FLOP.match(component["master"]) and name.startswith(SPARE_PREFIX):
            spare_flops += 1
        elif SCAN_FLOP.match(component["master"]):
            scan.add(name)
        elif not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            plain.append(name)
    check.report("scan flops", not plain and scan,
                 f"{len(scan)} scan flops and {spare_flops} spare scan flops, {len(plain)} plain flops not listed {plain[:5]}")

    # Chains: every scan flop but the spares
    if arguments.chains:
        lengths, covered = trace_chains(design, arguments.chains, "scan_in", "scan_out")
        complete = all(length > 0 for length in lengths)
        spares = sorted(covered - scan)
        check.report("chains", complete and covered == scan,
                     f"lengths {lengths}, {len(covered & scan)} of {len(scan)} scan flops on a chain, "
                     f"{len(spares)} spare flops on a chain {spares[:3]}")

    # Spare cells
    check_spares(design, (sizes, classes, pins), check, arguments.spare_reach, arguments.tie_fanout, FLOP,
                 cells)

    verdict = "PASS" if check.failures == 0 else f"FAIL ({check.failures} failed)"
    print(f"check_floorplan: {arguments.def_file}: {verdict}")
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
