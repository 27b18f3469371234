#!/usr/bin/env python3
# Crosstalk bound by level, mode and corner
import argparse
import concurrent.futures
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["iso_tile", "iso_top", "flat", "merged"]
DEFAULT_LEVELS = ["iso_tile", "iso_top", "flat"]
TILES = [f"u_tile_{row}_{column}" for row in range(2) for column in range(4)]
MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]
CHECKS = ["setup", "hold"]
SCENES = ["bound", "nominal"]

# Coupling on early paths, on late paths and in the nominal scene
EARLY_FACTOR = 0.0
LATE_FACTOR = 2.0
FACTOR_TOLERANCE = 0.02

# A net is listed when its stage on a traced path slows by more than this
# share of the path's nominal slack
SLACK_SHARE = 0.1
INFINITE = 1e20

# Two wires on one layer at most this far apart (um) count as a parallel run
PARALLEL_REACH = 0.2

# The settled port budgets must give the written constraints' slack (ps) on
# the nominal parasitics
REFERENCE_TOLERANCE = 0.1

# Nets that the extraction adds on the reserved M7 tracks, and the levels
# whose extraction gets them
MODEL_WIRE_PREFIX = "model_chip_wire_"
MODEL_WIRE_LEVELS = ("iso_top", "merged")


class CrosstalkError(Exception):
    pass


def say(text):
    print(f"crosstalk: {text}", flush=True)


def number(text, what):
    """A finite value, else an error that names what it should be"""
    try:
        value = float(text)
    except ValueError:
        raise CrosstalkError(f"{what} is {text!r}, not a number")
    if not math.isfinite(value) or abs(value) >= INFINITE:
        raise CrosstalkError(f"{what} is {text}, not a finite value")
    return value


def run_tool(command, env, log, what, timeout):
    say(f"{what}: {' '.join(command)}")
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CrosstalkError(f"{what} timed out after {timeout} s (log {log})")
    seconds = time.time() - start
    say(f"{what}: exit {result.returncode} after {seconds:.0f} s")
    if result.returncode != 0:
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"    {line}")
        raise CrosstalkError(f"{what} failed with exit {result.returncode} (log {log})")
    return seconds


# SPEF

def drop_empty_connections(path):
    """Remove the *CONN line of nets without pins, which OpenROAD writes
    with no entry and OpenSTA cannot parse. The section is optional."""
    dropped = 0
    fixed = path.with_suffix(".fixed")
    with open(path, errors="replace") as spef, open(fixed, "w") as out:
        pending = False
        for line in spef:
            if pending:
                pending = False
                if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                    dropped += 1
                else:
                    out.write("*CONN\n")
            if line.rstrip("\n") == "*CONN":
                pending = True
                continue
            out.write(line)
        if pending:
            out.write("*CONN\n")
    fixed.replace(path)
    return dropped


def model_wire_coupling(nets):
    """Model wires of an extraction, and the coupling of the block's nets
    to them: capacitors, fF, and fF by net"""
    wires = sorted((name for name in nets if name.startswith(MODEL_WIRE_PREFIX)),
                   key=lambda name: int(name[len(MODEL_WIRE_PREFIX):]))
    if [name[len(MODEL_WIRE_PREFIX):] for name in wires] != [str(index) for index in range(len(wires))]:
        raise CrosstalkError(f"the model wires are not numbered 0 to {len(wires) - 1}")
    by_net = {}
    capacitors = 0
    for name, net in nets.items():
        if name.startswith(MODEL_WIRE_PREFIX):
            continue
        coupled = {other: value for other, value in net["neighbours"].items() if other.startswith(MODEL_WIRE_PREFIX)}
        if coupled:
            by_net[name] = sum(coupled.values())
            capacitors += net["model_capacitors"]
    return {"wires": len(wires), "capacitors": capacitors, "total_ff": sum(by_net.values()), "by_net": by_net}


def spef_coupling(path):
    """Ground and coupling capacitance of every net (fF), with each net's
    largest neighbours, and the count of two-node capacitors"""
    names = {}
    nets = {}
    net_keys = {}
    pin_nets = {}
    couplers = 0
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = {"name": names.get(key, key).replace("\\", ""), "key": key, "ground": 0.0, "coupling": 0.0,
                       "nodes": {}, "ports": False, "pins": [], "own": set(), "drivers": [], "model_capacitors": 0}
                nets[net["name"]] = net
                net_keys[key] = net["name"]
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith(("*RES", "*END", "*PORTS")):
                section = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "names" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "conn" and fields[0] in ("*P", "*I"):
                net["own"].add(fields[1])
                pin_nets[fields[1]] = net["name"]
                if fields[0] == "*P":
                    net["ports"] = True
                    if len(fields) > 2 and fields[2] == "I":
                        net["drivers"].append(names.get(fields[1], fields[1]))
                else:
                    instance = fields[1].rsplit(":", 1)[0]
                    net["pins"].append(names.get(instance, instance))
                    if len(fields) > 2 and fields[2] == "O":
                        owner = names.get(instance, instance).replace("\\", "")
                        net["drivers"].append(f"{owner}/{fields[1].rsplit(':', 1)[1]}")
            elif section == "cap":
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * 1e3
                elif len(fields) == 4:
                    value = float(fields[3]) * 1e3
                    net["coupling"] += value
                    couplers += 1

                    # Either node may come first. A node is the net's own
                    # when it is one of its subnodes or pins.
                    first, second = fields[1:3]
                    own = first.rsplit(":", 1)[0] == net["key"] or first in net["own"]
                    other = second if own else first
                    net["nodes"][other] = net["nodes"].get(other, 0.0) + value
                    if names.get(other.rsplit(":", 1)[0], "").startswith(MODEL_WIRE_PREFIX):
                        net["model_capacitors"] += 1
    if not nets:
        raise CrosstalkError(f"{path} holds no nets")

    # Name each neighbour by its net, found from a subnode or from a pin
    for net in nets.values():
        neighbours = {}
        for node, value in net.pop("nodes").items():
            owner = net_keys.get(node.rsplit(":", 1)[0]) or pin_nets.get(node, node)
            neighbours[owner] = neighbours.get(owner, 0.0) + value
        net["neighbours"] = neighbours
        del net["own"], net["key"]
    return nets, couplers


def probe_nets(nets, count, skip_instance=None, prefix=""):
    """The nets with the most coupling that lie wholly inside the level, so
    that no other file adds to their parasitics"""
    simple = re.compile(r"^[A-Za-z0-9_.]+$")
    chosen = []
    for name, net in sorted(nets.items(), key=lambda item: -item[1]["coupling"]):
        if not name.startswith(prefix) or not simple.match(name[len(prefix):]) or name.startswith(MODEL_WIRE_PREFIX):
            continue
        if net["ports"] or net["coupling"] <= 0 or net["ground"] <= 0:
            continue
        if skip_instance and any(skip_instance.match(pin) for pin in net["pins"]):
            continue
        chosen.append(name)
        if len(chosen) == count:
            break
    return chosen


def summarize_net(net):
    if net is None:
        return None
    neighbours = sorted(net["neighbours"].items(), key=lambda item: -item[1])[:3]
    total = net["ground"] + net["coupling"]
    return {"ground_ff": round(net["ground"], 3), "coupling_ff": round(net["coupling"], 3),
            "coupling_share": round(net["coupling"] / total, 3) if total > 0 else 0.0,
            "neighbours": [{"net": name, "coupling_ff": round(value, 3)} for name, value in neighbours]}


# DEF

def def_routes(path, wanted):
    """Wire segments (layer, x1, y1, x2, y2 in um) of the wanted nets"""
    routes = {name: [] for name in wanted}
    if not wanted:
        return routes
    units = 1000.0
    in_nets = False
    current = None
    statement = []

    def segments(text):
        found = []
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                point = (previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units)
                if previous is not None and point != previous:
                    found.append((tokens[0], *previous, *point))
                previous = point
        return found

    with open(path, errors="replace") as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in routes else None
                statement = []
            if current is not None:
                statement.append(stripped)
                if stripped.endswith(";"):
                    routes[current] = segments(" ".join(statement))
                    current = None
    return routes


def def_cells(path, wanted):
    """Cell of each wanted component"""
    cells = {}
    if not wanted:
        return cells
    in_components = False
    with open(path, errors="replace") as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                in_components = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if in_components and stripped.startswith("- "):
                words = stripped.split()
                name = words[1].replace("\\", "")
                if name in wanted:
                    cells[name] = words[2]
    return cells


def track_positions(route, layer="M7", pitch=0.064, first=0.016, group=48):
    """Length (um) of a net's vertical wires on a layer by track number
    within its group of tracks"""
    found = {}
    for wire_layer, x1, y1, x2, y2 in route:
        if wire_layer == layer and x1 == x2 and y1 != y2:
            track = round((x1 - first) / pitch) % group
            found[track] = found.get(track, 0.0) + abs(y2 - y1)
    return {track: round(length, 1) for track, length in sorted(found.items())}


def layer_lengths(route):
    lengths = {}
    for layer, x1, y1, x2, y2 in route:
        lengths[layer] = lengths.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
    return {layer: round(length, 1) for layer, length in sorted(lengths.items())}


def parallel_run(route, other, reach):
    """Length (um) by layer over which two nets run side by side on the same
    layer no more than reach apart"""
    runs = {}
    for layer, ax1, ay1, ax2, ay2 in route:
        for other_layer, bx1, by1, bx2, by2 in other:
            if other_layer != layer:
                continue
            if ay1 == ay2 and by1 == by2 and 0 < abs(ay1 - by1) <= reach:
                overlap = min(max(ax1, ax2), max(bx1, bx2)) - max(min(ax1, ax2), min(bx1, bx2))
            elif ax1 == ax2 and bx1 == bx2 and 0 < abs(ax1 - bx1) <= reach:
                overlap = min(max(ay1, ay2), max(by1, by2)) - max(min(ay1, ay2), min(by1, by2))
            else:
                continue
            if overlap > 0:
                runs[layer] = runs.get(layer, 0.0) + overlap
    return {layer: round(length, 1) for layer, length in sorted(runs.items())}


# Merged layout

DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
FLIPPED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}


def def_sections(path):
    """Header lines of a DEF and the statements of each section"""
    header = []
    found = {}
    name = None
    statement = []
    with open(path, errors="replace") as design:
        for line in design:
            if name is None:
                words = line.split()
                if words and words[0] in DEF_SECTIONS:
                    name = words[0]
                    found[name] = []
                elif not line.startswith("END DESIGN"):
                    header.append(line)
                continue
            if line.startswith(f"END {name}"):
                name = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[name].append(" ".join(statement))
                statement = []
    return header, found


def macro_heights(lefs):
    heights = {}
    for lef in lefs:
        macro = None
        with open(lef, errors="replace") as library:
            for line in library:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    heights[macro] = round(float(words[3]) * 1000)
    return heights


def move_wiring(text, place, height, vias):
    """Wiring of a net moved into a tile place. A flipped place mirrors every
    y, the offsets of patch rectangles and the origin of via arrays."""
    x0, y0, flip = place
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    out = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            inner = tokens[index + 1:close]
            if len(inner) == 4 and out and out[-1] == "RECT":
                low_x, low_y, high_x, high_y = (int(value) for value in inner)
                if flip:
                    low_y, high_y = -high_y, -low_y
                out.append(f"( {low_x} {low_y} {high_x} {high_y} )")
            else:
                x, y = inner[0], inner[1]
                if x != "*":
                    x = str(x0 + int(x))
                if y != "*":
                    y = str(y0 + height - int(y) if flip else y0 + int(y))
                out.append("( " + " ".join([x, y] + inner[2:]) + " )")
            index = close + 1
            continue
        if token == "DO" and flip:
            count_y, step_y = int(tokens[index + 3]), int(tokens[index + 6])
            via = out.pop()
            origin = out.pop().split()
            origin[2] = str(int(origin[2]) - (count_y - 1) * step_y)
            out += [" ".join(origin), via]
        out.append(vias.get(token, token))
        index += 1
    return " ".join(out)


def merge_layouts(top_def, tile_def, lefs, out_path):
    """The top's DEF with the tile's routed DEF in each tile place, for an
    extraction that sees both levels' wires. Vias keep their orientation in
    flipped places and the tile's pin shapes are left out, both of which
    move the extraction by a small amount only."""
    top_header, top = def_sections(top_def)
    tile_header, tile = def_sections(tile_def)
    heights = macro_heights(lefs)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "".join(tile_header))
    tile_height = int(die.group(4)) - int(die.group(2))

    # Tile places
    places = {}
    for statement in top["COMPONENTS"]:
        words = statement.split()
        if words[2] == "iso_tile":
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place.group(3) not in ("N", "FS"):
                raise CrosstalkError(f"tile {words[1]} is placed {place.group(3)}, which the merge does not turn")
            places[words[1]] = (int(place.group(1)), int(place.group(2)), place.group(3) == "FS")
    if not places:
        raise CrosstalkError(f"no tile in {top_def}")

    # Tile vias under names of their own
    vias = {statement.split()[1]: f"tile_{statement.split()[1]}" for statement in tile.get("VIAS", [])}
    via_statements = top.get("VIAS", []) + [statement.replace(f"- {name} ", f"- {vias[name]} ", 1)
                                            for statement in tile.get("VIAS", []) for name in [statement.split()[1]]]

    # Tile nets, and the net behind each tile pin
    tile_nets = {}
    pin_nets = {}
    for statement in tile["NETS"]:
        name = statement.split()[1]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER) ", statement)
        head = statement[:routed.start()] if routed else statement.rstrip(";")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        tile_nets[name] = {"pins": re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head),
                           "wiring": statement[routed.end():].rstrip(";").strip() if routed else "",
                           "rule": rule.group(1) if rule else None}
        for instance, pin in tile_nets[name]["pins"]:
            if instance == "PIN":
                pin_nets[pin.replace("\\", "")] = name

    def inside(net, tile_name):
        pins = [f"( {tile_name}/{instance} {pin} )" for instance, pin in tile_nets[net]["pins"] if instance != "PIN"]
        wiring = ""
        if tile_nets[net]["wiring"]:
            wiring = move_wiring(tile_nets[net]["wiring"], places[tile_name], tile_height, vias)
        return pins, wiring

    with open(out_path, "w") as out:
        out.writelines(top_header)
        out.write(f"VIAS {len(via_statements)} ;\n" + "".join(f"    {text}\n" for text in via_statements) + "END VIAS\n")
        if "NONDEFAULTRULES" in tile:
            rules = tile["NONDEFAULTRULES"]
            out.write(f"NONDEFAULTRULES {len(rules)} ;\n" + "".join(f"    {text}\n" for text in rules)
                      + "END NONDEFAULTRULES\n")

        # Components of both levels
        components = [statement for statement in top["COMPONENTS"] if statement.split()[2] != "iso_tile"]
        for tile_name, (x0, y0, flip) in sorted(places.items()):
            for statement in tile["COMPONENTS"]:
                words = statement.split()
                where = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                x, y, orient = int(where.group(2)), int(where.group(3)), where.group(4)
                if flip:
                    y = tile_height - y - heights[words[2]]
                    orient = FLIPPED[orient]
                components.append(f"- {tile_name}/{words[1]} {words[2]} + {where.group(1)} "
                                  f"( {x0 + x} {y0 + y} ) {orient} ;")
        out.write(f"COMPONENTS {len(components)} ;\n" + "".join(f"    {text}\n" for text in components)
                  + "END COMPONENTS\n")
        out.write(f"PINS {len(top['PINS'])} ;\n" + "".join(f"    {text}\n" for text in top["PINS"]) + "END PINS\n")

        # Supplies: the tiles' wiring joins the top's nets of the same name
        tile_supplies = {}
        for statement in tile["SPECIALNETS"]:
            routed = re.search(r"\+ ROUTED ", statement)
            if routed:
                tile_supplies[statement.split()[1]] = statement[routed.end():].rstrip(";").strip()
        supplies = []
        for statement in top["SPECIALNETS"]:
            name = statement.split()[1]
            text = statement.rstrip(";").rstrip()
            if name in tile_supplies:
                for tile_name, place in sorted(places.items()):
                    text += " NEW " + move_wiring(tile_supplies[name], place, tile_height, vias)
            supplies.append(text + " ;")
        out.write(f"SPECIALNETS {len(supplies)} ;\n" + "".join(f"    {text}\n" for text in supplies)
                  + "END SPECIALNETS\n")

        # Nets: a top net takes over the inside of each tile net that it
        # meets, and the other tile nets come in under hierarchical names
        nets = []
        joined = set()
        for statement in top["NETS"]:
            name = statement.split()[1]
            tail = re.search(r"\+ (ROUTED|FIXED|COVER|USE|NONDEFAULTRULE|SOURCE|WEIGHT)", statement)
            head = statement[:tail.start()] if tail else statement.rstrip(";")
            rest = statement[tail.start():].rstrip(";").rstrip() if tail else ""
            pins = []
            wiring = []
            for instance, pin in re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head):
                if instance not in places:
                    pins.append(f"( {instance} {pin} )")
                    continue
                net = pin_nets.get(pin.replace("\\", ""))
                if net is None:
                    raise CrosstalkError(f"tile pin {pin} of net {name} is on no net of the tile")
                joined.add((instance, net))
                inner_pins, inner_wiring = inside(net, instance)
                pins += inner_pins
                if inner_wiring:
                    wiring.append(inner_wiring)
            if wiring:
                rest += (" NEW " if "+ ROUTED" in rest else " + ROUTED ") + " NEW ".join(wiring)
            nets.append(f"- {name} {' '.join(pins)} {rest} ;")
        for tile_name in sorted(places):
            for name, net in tile_nets.items():
                if (tile_name, name) in joined:
                    continue
                pins, wiring = inside(name, tile_name)
                text = f"- {tile_name}/{name} {' '.join(pins)} + USE SIGNAL"
                if net["rule"]:
                    text += f" + NONDEFAULTRULE {net['rule']}"
                if wiring:
                    text += f" + ROUTED {wiring}"
                nets.append(text + " ;")
        out.write(f"NETS {len(nets)} ;\n" + "".join(f"    {text}\n" for text in nets) + "END NETS\nEND DESIGN\n")
    return len(components), len(nets), sorted(places)


# Sessions

def read_summary(path, level, mode, corner):
    """Figures of one session. Every line must be known and the file must
    end with its end line, so that a cut report fails."""
    if not path.exists():
        raise CrosstalkError(f"no summary {path}")
    result = {"slack": {}, "paths": {check: [] for check in CHECKS}, "probes": {}, "annotation": {},
              "clock": {}, "traced": {}, "budgets": [], "reference": [], "model_wires": None}
    ended = False
    current = None
    for number_of_line, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split()
        where = f"{path}:{number_of_line}"
        if ended:
            raise CrosstalkError(f"{where}: text after the end line")
        if not fields:
            raise CrosstalkError(f"{where}: empty line")
        kind = fields[0]
        if kind == "session" and len(fields) == 5:
            if fields[1:4] != [level, mode, corner]:
                raise CrosstalkError(f"{where}: session {' '.join(fields[1:4])}, expected {level} {mode} {corner}")
            result["tiles"] = int(fields[4])
        elif kind == "factors" and len(fields) == 3:
            result["factors"] = (number(fields[1], f"{where} early factor"), number(fields[2], f"{where} late factor"))
        elif kind == "annotation" and len(fields) == 4:
            result["annotation"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "probe" and len(fields) == 3 and fields[2] == "missing":
            raise CrosstalkError(f"{where}: probe net {fields[1]} not found in the session")
        elif kind == "probe" and len(fields) == 5:
            value = number(fields[4], f"{where} probe capacitance") * 1e15
            result["probes"].setdefault(fields[1], {})[(fields[2], fields[3])] = value
        elif kind == "slack" and len(fields) == 8 and fields[1] in SCENES and fields[2] in CHECKS:
            result["slack"][(fields[1], fields[2])] = {
                "worst_ps": number(fields[3], f"{where} worst slack"),
                "tns_ps": number(fields[4], f"{where} total negative slack"),
                "failing": int(fields[5]), "failing_port_paths": int(fields[6]),
                "worst_register_ps": None if fields[7] == "met" else number(fields[7], f"{where} register slack")}
        elif kind == "path" and len(fields) == 9 and fields[1] in CHECKS and fields[5] in ("port", "internal"):
            current = {"rank": int(fields[2]), "endpoint": fields[3], "startpoint": fields[4], "kind": fields[5],
                       "bound_ps": number(fields[6], f"{where} path slack"),
                       "nominal_ps": number(fields[7], f"{where} nominal slack"),
                       "stages": int(fields[8]), "nets": []}
            result["paths"][fields[1]].append(current)
        elif kind == "net" and len(fields) == 8 and fields[1] in CHECKS:
            if current is None or int(fields[2]) != current["rank"]:
                raise CrosstalkError(f"{where}: net line outside its path")
            current["nets"].append({"part": fields[3], "net": fields[4], "edge": fields[5],
                                    "bound_ps": number(fields[6], f"{where} stage delay"),
                                    "nominal_ps": number(fields[7], f"{where} stage delay")})
        elif kind == "paths" and len(fields) == 3 and fields[1] in CHECKS:
            result["traced"][fields[1]] = int(fields[2])
        elif kind == "clock" and len(fields) == 3 and fields[2] == "none":
            result["clock"][fields[1]] = None
        elif kind == "clock" and len(fields) == 7 and fields[1] in CHECKS:
            result["clock"][fields[1]] = {"rank": int(fields[2]), "through": fields[3], "to": fields[4], "net": fields[5],
                                          "coupling_ff": number(fields[6], f"{where} coupling")}
        elif kind == "model_wires" and len(fields) == 3:
            result["model_wires"] = (int(fields[1]), int(fields[2]))
        elif kind == "budget" and len(fields) == 8 and fields[1] in ("input", "output") and fields[2] in ("max", "min"):
            result["budgets"].append({"direction": fields[1], "side": fields[2], "clock": fields[3],
                                      "reference": fields[4],
                                      "arrival_ps": number(fields[5], f"{where} reference arrival"),
                                      "written_ps": number(fields[6], f"{where} written delay"),
                                      "settled_ps": number(fields[7], f"{where} settled delay")})
        elif kind == "reference" and len(fields) == 4 and fields[1] in CHECKS and fields[3] == "none":
            raise CrosstalkError(f"{where}: no {fields[1]} port path in the {fields[2]} scene to compare")
        elif kind == "reference" and len(fields) == 7 and fields[1] in CHECKS and fields[2] in ("written", "nominal"):
            if fields[6] == "none":
                raise CrosstalkError(f"{where}: the {fields[1]} path from {fields[3]} to {fields[4]} has no "
                                     f"slack in the other scene")
            result["reference"].append({
                "check": fields[1], "scene": fields[2], "from": fields[3], "to": fields[4],
                "slack_ps": number(fields[5], f"{where} port path slack"),
                "other_ps": number(fields[6], f"{where} port path slack")})
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise CrosstalkError(f"{where}: unread line {line!r}")
    if not ended:
        raise CrosstalkError(f"{path} has no end line, so the session or its report was cut short")
    for check in CHECKS:
        for scene in SCENES:
            if (scene, check) not in result["slack"]:
                raise CrosstalkError(f"{path}: no {scene} {check} slack")
        paths = result["paths"][check]
        if check not in result["traced"] or result["traced"][check] != len(paths):
            raise CrosstalkError(f"{path}: {len(paths)} {check} paths, the session traced "
                                 f"{result['traced'].get(check, 'none')}")
        for path_figures in paths:
            if len(path_figures["nets"]) != path_figures["stages"]:
                raise CrosstalkError(f"{path}: {check} path {path_figures['rank']} has {len(path_figures['nets'])} "
                                     f"of its {path_figures['stages']} nets")
        if check not in result["clock"]:
            raise CrosstalkError(f"{path}: no {check} clock example line")
        for scene in ("written", "nominal"):
            if not any(compared["check"] == check and compared["scene"] == scene for compared in result["reference"]):
                raise CrosstalkError(f"{path}: no {check} port path of the {scene} scene")
    if "factors" not in result or "tiles" not in result:
        raise CrosstalkError(f"{path}: no session or factors line")
    return result


def read_clock_report(path):
    """Slack, capture clock arrival and common path pessimism of a path report"""
    if not path.exists():
        raise CrosstalkError(f"no clock path report {path}")
    text = path.read_text(errors="replace")
    slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", text)
    arrival = text.split("data arrival time", 1)
    if not slack or len(arrival) != 2:
        raise CrosstalkError(f"{path}: no slack or data arrival in the report")
    capture = arrival[1]
    pins = re.findall(r"^\s*(?:\S+\s+){0,3}?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$", capture, re.M)
    crpr = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism", capture)
    period = re.search(r"(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)", capture)
    if not pins or not period:
        raise CrosstalkError(f"{path}: no capture clock path in the report")
    return {"slack_ps": float(slack.group(1)),
            "capture_arrival_ps": round(float(pins[-1][1]) - float(period.group(2)), 3),
            "capture_pin": pins[-1][2],
            "crpr_ps": float(crpr.group(1)) if crpr else 0.0}


def check_probes(result, level_nets, where):
    """The factor that each side of each scene applied to the probe nets'
    coupling, against the bound's and nominal's"""
    expected = {("bound", "min"): EARLY_FACTOR, ("bound", "max"): LATE_FACTOR,
                ("nominal", "min"): 1.0, ("nominal", "max"): 1.0}
    if not result["probes"]:
        raise CrosstalkError(f"{where}: no probe net was read back")
    factors = {}
    for name, values in result["probes"].items():
        net = level_nets.get(name)
        if net is None:
            raise CrosstalkError(f"{where}: probe net {name} is not in the extraction")
        for key, factor in expected.items():
            if key not in values:
                raise CrosstalkError(f"{where}: probe net {name} has no {key[0]} {key[1]} capacitance")
            applied = (values[key] - net["ground"]) / net["coupling"]
            factors.setdefault(key, []).append(applied)
            if abs(applied - factor) > FACTOR_TOLERANCE:
                side = "early" if key[1] == "min" else "late"
                raise CrosstalkError(f"{where}: {side} paths of the {key[0]} scene read the coupling of {name} "
                                     f"times {applied:.2f}, not {factor:g} ({values[key]:.4f} fF against "
                                     f"{net['ground']:.4f} fF ground and {net['coupling']:.4f} fF coupling)")
    return {f"{scene}_{side}": round(sum(values) / len(values), 3) for (scene, side), values in factors.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-dir", default="build/iso_tile")
    parser.add_argument("--tile-def", default="final.def")
    parser.add_argument("--tile-netlist", default="final.v")
    parser.add_argument("--tile-views", default="build/iso_tile/views", help="the tile's Liberty views")
    parser.add_argument("--top-dir", default="build/iso_top")
    parser.add_argument("--top-def", default="final.def")
    parser.add_argument("--top-netlist", default="final.v")
    parser.add_argument("--tile-lefs", required=True, help="cell LEFs of the tile")
    parser.add_argument("--top-lefs", required=True, help="cell, memory and tile LEFs of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty-slow", required=True, help="cells at SS")
    parser.add_argument("--liberty-fast", required=True, help="cells at FF")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--tile-sdc", nargs=2, metavar=("FUNC", "SHIFT"),
                        default=["constraints/iso_tile_func.sdc", "constraints/iso_tile_shift.sdc"])
    parser.add_argument("--top-sdc", nargs=2, metavar=("FUNC", "SHIFT"),
                        default=["constraints/iso_top_func.sdc", "constraints/iso_top_shift.sdc"])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--openroad", required=True, help="command that runs the extraction")
    parser.add_argument("--sta", required=True, help="command that runs the timing sessions")
    parser.add_argument("--session-script", default="scripts/crosstalk.tcl")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=DEFAULT_LEVELS,
                        help="merged times the flat top on one extraction of both levels' layouts")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--endpoints", type=int, default=500, help="worst endpoints traced per check and session")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="take a level's extraction from FILE instead of extracting it")
    parser.add_argument("--jobs", type=int, default=1, help="sessions run side by side")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", default="build/checks/crosstalk")
    parser.add_argument("--model-wires", choices=["on", "off"], default="on",
                        help="extract the top with a model chip wire on every reserved M7 track")
    parser.add_argument("--extract-only", action="store_true", help="stop after the extraction")
    parser.add_argument("--parse-only", action="store_true", help="read the summaries in --work without running")
    parser.add_argument("--report-only", action="store_true", help="exit 0 when the bound fails but every session ran")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    levels = [level for level in LEVELS if level in args.levels]
    sessions = [(level, mode, corner) for level in levels for mode in MODES if mode in args.modes
                for corner in CORNERS if corner in args.corners]

    results = {}
    times = {}
    try:
        tile_dir, top_dir = Path(args.tile_dir), Path(args.top_dir)
        files = {"iso_tile": {"def": tile_dir / args.tile_def, "netlist": tile_dir / args.tile_netlist,
                              "lefs": args.tile_lefs, "spef": work / "iso_tile.spef"},
                 "iso_top": {"def": top_dir / args.top_def, "netlist": top_dir / args.top_netlist,
                             "lefs": args.top_lefs, "spef": work / "iso_top.spef"},
                 "merged": {"def": work / "merged.def", "lefs": args.top_lefs, "spef": work / "merged.spef"}}
        extracted = [level for level in levels if level != "flat"]
        if "flat" in levels:
            extracted = sorted(set(extracted) | {"iso_tile", "iso_top"}, key=LEVELS.index)
        sources = sorted(set(extracted) | ({"iso_tile", "iso_top"} if "merged" in levels else set()), key=LEVELS.index)
        inputs = [args.tech_lef, args.sram_lib, args.session_script, *args.tile_sdc, *args.top_sdc,
                  *args.liberty_slow.split(), *args.liberty_fast.split()]
        for level in sources:
            if level != "merged":
                inputs += [files[level]["def"], files[level]["netlist"], *files[level]["lefs"].split()]
        if "iso_top" in levels:
            inputs += [Path(args.tile_views) / f"iso_tile_{corner}.lib" for corner in args.corners]
        for path in inputs:
            if not Path(path).exists():
                raise CrosstalkError(f"missing input {path}")

        # Run copies of the scripts. The tools read a script as they go, so
        # an edit during a run would cut the sessions still running.
        scripts = work / "scripts"
        scripts.mkdir(exist_ok=True)
        session_script = scripts / "crosstalk.tcl"
        shutil.copyfile(args.session_script, session_script)
        for name in ("crosstalk_extract.tcl", "crosstalk_model_wires.tcl"):
            shutil.copyfile(ROOT / "scripts" / name, scripts / name)

        # Join both levels' layouts for the merged level
        if "merged" in levels and not args.parse_only:
            say("merging the tile's layout into each tile place of the top")
            components, net_count, places = merge_layouts(files["iso_top"]["def"], files["iso_tile"]["def"],
                                                          args.top_lefs.split(), files["merged"]["def"])
            say(f"merged: {components} components and {net_count} nets, tiles {' '.join(places)}")

        # Extract each level with its coupling, or take a given SPEF or that
        # of an earlier run
        given = {}
        for text in args.spef:
            level, _, path = text.partition("=")
            if level not in files or not Path(path).is_file():
                raise CrosstalkError(f"--spef {text}: no level {level} or no file {path}")
            given[level] = Path(path)
        for level in extracted:
            spef = files[level]["spef"]
            if level in given and not args.parse_only:
                say(f"{level}: extraction taken from {given[level]}")
                shutil.copyfile(given[level], spef)
            elif not args.parse_only:
                spef.unlink(missing_ok=True)
                with_wires = args.model_wires == "on" and level in MODEL_WIRE_LEVELS
                env = {"LIBERTY": args.liberty_slow, "TECH_LEF": args.tech_lef, "CELL_LEFS": files[level]["lefs"],
                       "DEF_FILE": str(files[level]["def"]), "SPEF_FILE": str(spef), "PLATFORM_DIR": args.platform,
                       "MODEL_WIRE_PREFIX": MODEL_WIRE_PREFIX if with_wires else ""}
                times[f"{level} extraction"] = run_tool(shlex.split(args.openroad) + [str(scripts / "crosstalk_extract.tcl")],
                                                        env, work / f"{level}.extract.log", f"{level} extraction",
                                                        args.timeout)
            if not spef.exists() or spef.stat().st_size == 0:
                raise CrosstalkError(f"no extraction of {level} in {spef}")
            if not args.parse_only:
                dropped = drop_empty_connections(spef)
                if dropped:
                    say(f"{level}: dropped the empty *CONN line of {dropped} nets without pins")

        # Coupling of every net, and the probe nets of each level
        nets = {}
        probes = {}
        model = {}
        model_probes = {level: [] for level in LEVELS}
        tile_pin = re.compile(r"^u_tile_\d+_\d+$")
        for level in extracted:
            nets[level], couplers = spef_coupling(files[level]["spef"])
            total = sum(net["coupling"] for net in nets[level].values())
            say(f"{level}: {len(nets[level])} nets, {couplers} coupling capacitors, {total / 1000:.2f} pF coupled")
            if couplers == 0:
                raise CrosstalkError(f"{files[level]['spef']} has no two-node *CAP entry, so it holds no coupling")
            probes[level] = probe_nets(nets[level], 3, tile_pin if level == "iso_top" else None)
            if level == "merged":
                probes[level] = probes[level][:2] + [name for tile in TILES
                                                     for name in probe_nets(nets[level], 1, prefix=f"{tile}/")]
            if not probes[level]:
                raise CrosstalkError(f"no probe net with coupling in {files[level]['spef']}")

            # Coupling to the model wires, and the net with the most of it
            # as one more probe
            model[level] = model_wire_coupling(nets[level])
            if level in MODEL_WIRE_LEVELS and args.model_wires == "on":
                found = model[level]
                say(f"{level}: {found['wires']} model wires, {found['capacitors']} coupling capacitors to the "
                    f"block's nets, {found['total_ff']:.1f} fF")
                if not found["wires"] or not found["capacitors"]:
                    raise CrosstalkError(f"{files[level]['spef']} holds {found['wires']} model wires and "
                                         f"{found['capacitors']} coupling capacitors between them and the block's "
                                         "nets, though model wires were asked for")
                coupled = sorted(found["by_net"].items(), key=lambda item: -item[1])
                probe = probe_nets({name: nets[level][name] for name, _ in coupled[:50]}, 1,
                                   tile_pin if level == "iso_top" else None)
                if not probe:
                    raise CrosstalkError("no probe net among the nets coupled most to the model wires")
                model_probes[level] = [name for name in probe if name not in probes[level]]
                probes[level] += model_probes[level]
            elif model[level]["wires"]:
                raise CrosstalkError(f"{files[level]['spef']} holds {model[level]['wires']} model wires, "
                                     "though none were asked for")
        if "flat" in levels:
            nets["flat"] = dict(nets["iso_top"])
            for tile in TILES:
                nets["flat"].update({f"{tile}/{name}": net for name, net in nets["iso_tile"].items()})
            probes["flat"] = probes["iso_top"][:2] + model_probes["iso_top"] \
                + [f"{tile}/{probes['iso_tile'][0]}" for tile in TILES]
            model["flat"] = model["iso_top"]
        if args.extract_only:
            say("stopped after the extraction")
            return 0

        # One session for each level, mode and corner
        def session(level, mode, corner):
            stem = f"{level}_{mode}_{corner}"
            summary = work / f"{stem}.summary"
            if args.parse_only:
                return stem, None
            summary.unlink(missing_ok=True)
            sdc = args.tile_sdc if level == "iso_tile" else args.top_sdc
            liberty = args.liberty_slow if corner == "ss" else args.liberty_fast
            netlists = [files["iso_tile"]["netlist"]] if level == "iso_tile" else [files["iso_top"]["netlist"]]
            if level == "iso_top":
                liberty += f" {args.sram_lib} {Path(args.tile_views) / f'iso_tile_{corner}.lib'}"
            if level in ("flat", "merged"):
                liberty += f" {args.sram_lib}"
                netlists = [files["iso_tile"]["netlist"], files["iso_top"]["netlist"]]
            env = {"LIBERTY": liberty, "NETLISTS": " ".join(str(path) for path in netlists),
                   "DESIGN": "iso_tile" if level == "iso_tile" else "iso_top",
                   "SPEF": str(files["iso_top" if level == "flat" else level]["spef"]),
                   "TILE_SPEF": str(files["iso_tile"]["spef"]) if level == "flat" else "",
                   "EARLY_FACTOR": f"{EARLY_FACTOR:g}", "LATE_FACTOR": f"{LATE_FACTOR:g}", "TREE_BUILT": "1",
                   "SDC_FILE": sdc[MODES.index(mode)], "LEVEL": level, "MODE": mode, "CORNER": corner,
                   "PROBE_NETS": " ".join(probes[level]), "ENDPOINTS": str(args.endpoints),
                   "MODEL_WIRES": f"{MODEL_WIRE_PREFIX} {model[level]['wires']}" if model[level]["wires"] else "",
                   "SUMMARY_FILE": str(summary), "REPORT_PREFIX": str(work / stem)}
            seconds = run_tool(shlex.split(args.sta) + [str(session_script)], env, work / f"{stem}.log",
                               f"{level} {mode} at {corner}", args.timeout)
            return stem, seconds

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(session, *key) for key in sessions]
            errors = []
            for future in concurrent.futures.as_completed(futures):
                try:
                    stem, seconds = future.result()
                    if seconds is not None:
                        times[stem] = seconds
                except CrosstalkError as error:
                    errors.append(str(error))
            if errors:
                raise CrosstalkError("; ".join(errors))

        # Read every session back
        factors = {}
        for level, mode, corner in sessions:
            stem = f"{level}_{mode}_{corner}"
            result = read_summary(work / f"{stem}.summary", level, mode, corner)
            if result["factors"] != (EARLY_FACTOR, LATE_FACTOR):
                raise CrosstalkError(f"{stem}: the session was given factors {result['factors']}")
            for scene, (missing, partial) in result["annotation"].items():
                if missing:
                    raise CrosstalkError(f"{stem}: {missing} loaded nets have no parasitics in the {scene} set")
            if len(result["annotation"]) != 3:
                raise CrosstalkError(f"{stem}: annotation of {len(result['annotation'])} of the 3 sets")
            factors[stem] = check_probes(result, nets[level], stem)

            # The settled port budgets against the written ones, on the
            # nominal parasitics
            if not result["budgets"]:
                raise CrosstalkError(f"{stem}: no port budget counts from a reference pin, so none was settled")
            for compared in result["reference"]:
                if abs(compared["slack_ps"] - compared["other_ps"]) > REFERENCE_TOLERANCE:
                    scene = "settled" if compared["scene"] == "nominal" else "written"
                    other = "written" if compared["scene"] == "nominal" else "settled"
                    raise CrosstalkError(
                        f"{stem}: the settled port budgets move the nominal {compared['check']} slack of a port "
                        f"path that is worst in its group under the {scene} constraints, from "
                        f"{compared['from']} to {compared['to']}, from {compared['slack_ps']:.3f} ps to "
                        f"{compared['other_ps']:.3f} ps under the {other} ones")

            # Model wires are quiet neighbours without pins, on no path
            expected = model[level]["wires"]
            found = result["model_wires"] or (0, 0)
            if found[0] != expected or found[1]:
                raise CrosstalkError(f"{stem}: {found[0]} model wire nets with {found[1]} pins in the session, "
                                     f"{expected} wires in the extraction")
            for check in CHECKS:
                for traced in result["paths"][check]:
                    if any(net["net"].startswith(MODEL_WIRE_PREFIX) for net in traced["nets"]) \
                            or traced["endpoint"].startswith(MODEL_WIRE_PREFIX):
                        raise CrosstalkError(f"{stem}: the {check} path to {traced['endpoint']} runs on a model wire")
            for check in CHECKS:
                example = result["clock"][check]
                if example:
                    example["bound"] = read_clock_report(work / f"{stem}.{check}.clock.bound.rpt")
                    example["nominal"] = read_clock_report(work / f"{stem}.{check}.clock.nominal.rpt")
            results[(level, mode, corner)] = result
    except (CrosstalkError, OSError, ValueError) as error:
        say(f"error: {error}")
        print("CROSSTALK FAIL")
        return 1

    # Table of worst slack, nominal against the bound, with the failing
    # endpoints, those of them on paths from or to a port, and the worst
    # slack between registers. Where no path between registers fails, that
    # slack comes from the traced paths, else it is only known to be met.
    rows = []
    failing_levels = {}
    lines = [f"{'Level':<10}{'Mode':<7}{'Corner':<8}{'Check':<7}{'Nominal ps':>12}{'Bound ps':>10}"
             f"{'Change ps':>11}{'Failing':>9}{'At ports':>10}{'Reg to reg ps':>15}"]
    for level, mode, corner in sessions:
        result = results[(level, mode, corner)]
        for check in CHECKS:
            nominal = result["slack"][("nominal", check)]
            bound = result["slack"][("bound", check)]
            internal = [path["bound_ps"] for path in result["paths"][check] if path["kind"] == "internal"]
            worst_internal = bound["worst_register_ps"]
            if worst_internal is None and internal:
                worst_internal = min(internal)
            worst_internal = None if worst_internal is None else round(worst_internal, 1)
            rows.append({"level": level, "mode": mode, "corner": corner, "check": check,
                         "nominal_ps": round(nominal["worst_ps"], 1), "bound_ps": round(bound["worst_ps"], 1),
                         "bound_tns_ps": round(bound["tns_ps"], 1), "nominal_failing": nominal["failing"],
                         "failing": bound["failing"], "failing_port_paths": bound["failing_port_paths"],
                         "worst_traced_register_path_ps": worst_internal})
            lines.append(f"{level:<10}{mode:<7}{corner:<8}{check:<7}{nominal['worst_ps']:>12.1f}"
                         f"{bound['worst_ps']:>10.1f}{bound['worst_ps'] - nominal['worst_ps']:>11.1f}"
                         f"{bound['failing']:>9}{bound['failing_port_paths']:>10}"
                         f"{'met' if worst_internal is None else f'{worst_internal:.1f}':>15}")
            if bound["failing"] or bound["worst_ps"] < 0:
                failing_levels[level] = failing_levels.get(level, 0) + bound["failing"]

    # Nets whose stage slows a traced path by more than a tenth of its
    # nominal slack. A path that already fails nominally lists every net
    # that it slows.
    listed = {level: {} for level in levels}
    for (level, mode, corner), result in results.items():
        for check in CHECKS:
            for path in result["paths"][check]:
                share = SLACK_SHARE * max(path["nominal_ps"], 0.0)
                for net in path["nets"]:
                    harm = net["bound_ps"] - net["nominal_ps"]
                    if (check == "setup") == (net["part"] == "capture"):
                        harm = -harm
                    if harm <= share or harm <= 0:
                        continue
                    entry = listed[level].setdefault(net["net"], {"net": net["net"], "worst_change_ps": 0.0,
                                                                 "paths": 0, "failing_paths": 0, "sessions": set()})
                    entry["paths"] += 1
                    entry["failing_paths"] += path["bound_ps"] < 0
                    entry["sessions"].add(f"{mode} {corner} {check}")
                    if harm > entry["worst_change_ps"]:
                        entry.update({"worst_change_ps": round(harm, 2), "part": net["part"], "edge": net["edge"],
                                      "nominal_stage_ps": net["nominal_ps"], "bound_stage_ps": net["bound_ps"],
                                      "path_nominal_ps": round(path["nominal_ps"], 1),
                                      "path_bound_ps": round(path["bound_ps"], 1), "endpoint": path["endpoint"],
                                      "startpoint": path["startpoint"],
                                      "where": f"{mode} {corner} {check}"})

    # Coupling of each listed net, its routes and its run beside its largest
    # neighbour, from its own level's files
    def owner(level, name):
        if level in ("flat", "merged") and name.split("/", 1)[0] in TILES:
            return "iso_tile", name.split("/", 1)[1]
        return ("iso_tile" if level == "iso_tile" else "iso_top"), name

    def driver_owner(level, net_name, driver):
        """Level and instance of a net's driver. The flat level reads the
        tile's own extraction, whose names are the tile's."""
        instance = driver.rsplit("/", 1)[0]
        if level == "flat" and net_name.split("/", 1)[0] in TILES:
            return "iso_tile", instance
        return owner(level, instance)

    wanted = {"iso_tile": set(), "iso_top": set()}
    model_levels = [level for level in extracted if level in MODEL_WIRE_LEVELS and model[level]["wires"]]
    for level in model_levels:
        wanted["iso_top"].update(name for name, _ in sorted(model[level]["by_net"].items(),
                                                            key=lambda item: -item[1])[:20])
    for level in levels:
        for entry in listed[level].values():
            entry["sessions"] = sorted(entry["sessions"])
            entry["coupling"] = summarize_net(nets[level].get(entry["net"]))
            tile = entry["net"].split("/", 1)[0]
            for neighbour in (entry["coupling"] or {}).get("neighbours", []):
                if level == "flat" and tile in TILES:
                    neighbour["net"] = f"{tile}/{neighbour['net']}"
                wanted[owner(level, neighbour["net"])[0]].add(owner(level, neighbour["net"])[1])
            wanted[owner(level, entry["net"])[0]].add(owner(level, entry["net"])[1])
    try:
        routes = {level: def_routes(files[level]["def"], sorted(names)) for level, names in wanted.items() if names}
        drivers = {"iso_tile": set(), "iso_top": set()}
        for level in levels:
            for entry in listed[level].values():
                net = nets[level].get(entry["net"])
                for driver in (net or {}).get("drivers", [])[:1]:
                    if "/" in driver:
                        level_name, local = driver_owner(level, entry["net"], driver)
                        drivers[level_name].add(local)
        cells = {level: def_cells(files[level]["def"], names) for level, names in drivers.items() if names}
    except OSError as error:
        say(f"error: {error}")
        print("CROSSTALK FAIL")
        return 1
    report_nets = {}
    for level in levels:
        entries = sorted(listed[level].values(), key=lambda entry: -entry["worst_change_ps"])
        for entry in entries:
            level_name, local = owner(level, entry["net"])
            route = routes.get(level_name, {}).get(local, [])
            entry["layers_um"] = layer_lengths(route)
            net = nets[level].get(entry["net"]) or {}
            driver = (net.get("drivers") or ["-"])[0]
            cell = "port"
            if "/" in driver:
                level_name_of_driver, instance = driver_owner(level, entry["net"], driver)
                cell = cells.get(level_name_of_driver, {}).get(instance, "-")
            entry["driver"] = {"pin": driver, "cell": cell}
            for neighbour in (entry["coupling"] or {}).get("neighbours", []):
                neighbour_level, neighbour_local = owner(level, neighbour["net"])
                other = routes.get(neighbour_level, {}).get(neighbour_local, [])
                neighbour["parallel_um"] = parallel_run(route, other, PARALLEL_REACH) \
                    if neighbour_level == level_name else {}
        report_nets[level] = entries

    lines.append("")
    lines.append(f"Nets whose stage slows a traced path by over {SLACK_SHARE:g} of its nominal slack "
                 f"(worst path of each of the {args.endpoints} worst endpoints per check and session)")
    for level in levels:
        entries = report_nets[level]
        lines.append(f"{level}: {len(entries)} nets, {sum(1 for entry in entries if entry['failing_paths'])} "
                     f"on failing paths")
        for entry in entries[:10]:
            coupling = entry["coupling"] or {}
            neighbour = coupling.get("neighbours", [{}])[0].get("net", "-") if coupling.get("neighbours") else "-"
            lines.append(f"  {entry['net']:<48}{entry['worst_change_ps']:>8.1f} ps of {entry['path_nominal_ps']:>7.1f}"
                         f"  {entry['where']:<16} coupling {coupling.get('coupling_ff', 0):.2f} fF "
                         f"({100 * coupling.get('coupling_share', 0):.0f}%), next to {neighbour}")

    # Port budgets and the comparison of settled and written constraints
    lines.append("")
    lines.append("Port budgets at the reference register's nominal arrival, and the worst port path of each "
                 "path group under the written and the settled constraints, on the nominal parasitics")
    budgets = {}
    for level, mode, corner in sessions:
        result = results[(level, mode, corner)]
        stem = f"{level}_{mode}_{corner}"
        budgets[stem] = {"budgets": result["budgets"], "port_paths": result["reference"]}
        largest = max(abs(figures["slack_ps"] - figures["other_ps"]) for figures in result["reference"])
        references = sorted({budget["reference"] for budget in result["budgets"]})
        lines.append(f"  {stem:<22}{len(result['budgets'])} delays settled from {len(references)} reference "
                     f"register{'s' if len(references) != 1 else ''}, "
                     f"{len(result['reference'])} port paths compared, {largest:.3f} ps apart at most")

    # Model wires and the block's nets that couple most to them
    model_report = {}
    for level in model_levels:
        found = model[level]
        coupled = sorted(found["by_net"].items(), key=lambda item: -item[1])
        top_nets = []
        for name, value in coupled[:20]:
            route = routes.get("iso_top", {}).get(name, []) if level == "iso_top" else []
            net = nets[level][name]
            top_nets.append({"net": name, "model_coupling_ff": round(value, 3),
                             "coupling_ff": round(net["coupling"], 3), "ground_ff": round(net["ground"], 3),
                             "layers_um": layer_lengths(route), "m7_tracks_um": track_positions(route)})
        model_report[level] = {"wires": found["wires"], "capacitors": found["capacitors"],
                               "coupled_nets": len(found["by_net"]), "total_ff": round(found["total_ff"], 2),
                               "nets": top_nets}
        lines.append("")
        lines.append(f"Model wires of {level}: {found['wires']} on the reserved M7 tracks, {found['capacitors']} "
                     f"coupling capacitors to {len(found['by_net'])} of the block's nets, {found['total_ff']:.1f} fF")
        for entry in top_nets[:10]:
            tracks = ", ".join(f"{track} ({length} um)" for track, length in entry["m7_tracks_um"].items())
            lines.append(f"  {entry['net']:<30}{entry['model_coupling_ff']:>7.2f} fF of {entry['coupling_ff']:>6.2f} fF "
                         f"coupled, M7 tracks {tracks or '-'}")

    table = "\n".join(lines)
    print()
    print(table)
    (work / "crosstalk.txt").write_text(table + "\n")

    examples = {f"{level} {mode} {corner} {check}": results[(level, mode, corner)]["clock"][check]
                for level, mode, corner in sessions for check in CHECKS}
    report = {"factors": {"early": EARLY_FACTOR, "late": LATE_FACTOR}, "endpoints": args.endpoints,
              "slack_share": SLACK_SHARE, "spef": {level: str(path) for level, path in given.items()},
              "applied_factors": factors, "slack": rows, "nets": report_nets, "clock_examples": examples,
              "model_wires": model_report, "port_budgets": budgets,
              "seconds": {key: round(value) for key, value in times.items()},
              "total_seconds": round(time.time() - started)}
    (work / "crosstalk.json").write_text(json.dumps(report, indent=1) + "\n")
    say(f"wrote {work / 'crosstalk.json'} and {work / 'crosstalk.txt'}")

    if failing_levels:
        for level, count in failing_levels.items():
            say(f"error: {level} has {count} failing endpoints under the bound")
        if args.report_only:
            print("CROSSTALK FAIL (reported only)")
            return 0
        print("CROSSTALK FAIL")
        return 1
    print(f"CROSSTALK PASS: no failing endpoint under the bound in {len(sessions)} sessions of {', '.join(levels)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"crosstalk: crashed: {error!r}")
        print("CROSSTALK FAIL")
        sys.exit(1)
