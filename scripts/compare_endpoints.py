#!/usr/bin/env python3
"""Endpoint slack of an ECO against its start."""

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SESSIONS = [("func", "ss"), ("shift", "ss"), ("func", "ff"), ("shift", "ff")]
CHECKS = {"max": "setup", "min": "hold"}
TIME_UNIT = 1e-12


class CompareError(Exception):
    pass


OUTPUT = threading.Lock()


def say(text):
    with OUTPUT:
        print(f"compare_endpoints: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CompareError(f"missing input {path}")


def is_judged(corner, check):
    """Setup is judged at SS and hold at SS and FF. Setup at FF is reported only."""
    return check == "min" or corner == "ss"


# Library views

def read_lef_masters(paths):
    """Each master's signal pins from the LEF. A master without any is a fill, decap or tap cell."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = words[1]
                masters[master] = set()
            elif master and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[master].add(pin)
            elif master and pin and words[0] == "USE" and len(words) >= 2 and words[1] in ("POWER", "GROUND"):
                masters[master].discard(pin)
            elif master and words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not masters:
        raise CompareError("no masters in the LEF files")
    return masters


LIBERTY_TOKEN = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|\bdirection\s*:\s*"?(\w+)"?|([{}])')


def read_liberty_directions(paths):
    """Direction of every pin and bus of every cell, from one corner's Liberty"""
    directions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, direction, brace = match.groups()
            if group:
                stack.append((group, name.strip()))
            elif brace == "{":
                stack.append(("other", None))
            elif brace == "}":
                if not stack:
                    raise CompareError(f"unbalanced braces in {path}")
                stack.pop()
            elif direction and stack and stack[-1][0] in ("pin", "bus"):
                cells = [name for group, name in stack if group == "cell"]
                if cells:
                    directions.setdefault(cells[-1], {})[stack[-1][1]] = direction
        if stack:
            raise CompareError(f"unbalanced braces in {path}")
    return directions


def pin_direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        raise CompareError(f"no Liberty cell {master}")
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if bus in pins:
        return pins[bus]
    raise CompareError(f"no direction for pin {pin} of {master} in the Liberty")


# Routed designs

class Design:
    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.die = None
        self.instances = {}
        self.ports = {}
        self.nets = {}
        self.routes = {}


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
PORT_DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")


def statements(lines, end, path):
    """The statements of a DEF section, each from its dash to its semicolon"""
    parts = []
    for line in lines:
        stripped = line.strip()
        if stripped == end:
            if parts:
                raise CompareError(f"{path}: a statement lacks its semicolon before {end}")
            return
        if not parts and not stripped:
            continue
        if not parts and not stripped.startswith("-"):
            raise CompareError(f"{path}: unparsed line in the {end[4:]} section: {stripped[:80]}")
        parts.append(line)
        if stripped.endswith(";"):
            yield "".join(parts)
            parts = []
    raise CompareError(f"{path} ends inside its {end[4:]} section")


def read_def(path):
    design = Design(path)
    counts = {}
    found_end = False
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design.name = words[1]
            elif words[0] == "DIEAREA":
                corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (max(corners[0::2]), max(corners[1::2]))
            elif words[0] == "COMPONENTS":
                counts["COMPONENTS"] = int(words[1])
                for text in statements(lines, "END COMPONENTS", path):
                    match = COMPONENT.match(text.strip())
                    if not match:
                        raise CompareError(f"unparsed component in {path}: {text.strip()[:80]}")
                    name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
                    place = PLACEMENT.search(rest)
                    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    design.instances[name] = (master, location)
            elif words[0] == "PINS":
                counts["PINS"] = int(words[1])
                for text in statements(lines, "END PINS", path):
                    name = unescape(text.split()[1])
                    direction = PORT_DIRECTION.search(text)
                    design.ports[name] = direction.group(1) if direction else "INPUT"
            elif words[0] == "NETS":
                counts["NETS"] = int(words[1])
                for text in statements(lines, "END NETS", path):
                    read_net(design, text, path)
            elif words[0] == "SPECIALNETS":
                for _ in statements(lines, "END SPECIALNETS", path):
                    pass
            elif words[:2] == ["END", "DESIGN"]:
                found_end = True
    if not found_end:
        raise CompareError(f"{path} has no END DESIGN, so it may be cut short")
    for section, table in (("COMPONENTS", design.instances), ("PINS", design.ports), ("NETS", design.nets)):
        if section not in counts:
            raise CompareError(f"{path} has no {section} section")
        if counts[section] != len(table):
            raise CompareError(f"{path} declares {counts[section]} {section.lower()} and holds {len(table)}")
    return design


def read_net(design, text, path):
    header = re.match(r"\s*-\s+(\S+)", text)
    name = unescape(header.group(1))
    position = header.end()
    pins = set()
    while True:
        match = CONNECTION.match(text, position)
        if not match:
            break
        owner, pin = unescape(match.group(1)), unescape(match.group(2))
        pins.add(("", pin) if owner == "PIN" else (owner, pin))
        position = match.end()
    rest = text[position:].strip()
    if not (rest.startswith("+") or rest == ";"):
        raise CompareError(f"unparsed net in {path}: {text.strip()[:80]}")
    design.nets[name] = frozenset(pins)
    design.routes[name] = hashlib.sha1(" ".join(rest.split()).encode()).hexdigest()


def check_netlist(design, path):
    """The netlist must hold the DEF's instances, masters and pin connections"""
    say(f"reading {path}")
    modules = netlist.read_netlist(path)
    if design.name not in modules:
        raise CompareError(f"no module {design.name} in {path}")
    module = modules[design.name]
    masters = {instance.name: instance.cell for instance in module.instances}
    if masters.keys() != design.instances.keys():
        only_def = len(design.instances.keys() - masters.keys())
        only_netlist = len(masters.keys() - design.instances.keys())
        raise CompareError(f"{path} and {design.path} differ: {only_def} instances in the DEF alone, "
                           f"{only_netlist} in the netlist alone")
    different = [name for name, cell in masters.items() if design.instances[name][0] != cell]
    if different:
        raise CompareError(f"{path} and {design.path} differ in the master of {len(different)} instances, "
                           f"for example {different[0]}")
    connected = {}
    for net, pins in design.nets.items():
        for owner, pin in pins:
            if owner:
                connected[(owner, pin)] = net
    mismatches = 0
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if len(bits) != 1 or bits[0] is None:
                continue
            net = connected.get((instance.name, pin))
            if net is None or module.net(bits[0]) != module.net(net):
                mismatches += 1
    if mismatches:
        raise CompareError(f"{path} and {design.path} differ in {mismatches} pin connections")
    say(f"{path} matches {design.path}: {len(masters)} instances")


# Changes

class Changes:
    def __init__(self):
        self.added = []
        self.removed = []
        self.resized = []
        self.moved = []
        self.fill_added = 0
        self.fill_removed = 0
        self.fill_changed = 0
        self.nets_changed = []
        self.nets_added = []
        self.nets_removed = []
        self.nets_rerouted = []
        self.ports_changed = []
        self.rewired = []

    def counts(self):
        return {"cells_added": len(self.added), "cells_removed": len(self.removed),
                "cells_resized": len(self.resized), "cells_moved": len(self.moved),
                "nets_changed_pins": len(self.nets_changed), "nets_added": len(self.nets_added),
                "nets_removed": len(self.nets_removed), "nets_rerouted": len(self.nets_rerouted),
                "pins_rewired": len(self.rewired), "ports_changed": len(self.ports_changed),
                "fill_added": self.fill_added, "fill_removed": self.fill_removed, "fill_changed": self.fill_changed}


def net_drivers(design, net, directions):
    drivers = set()
    for owner, pin in design.nets.get(net, ()):
        if not owner:
            if design.ports[pin] in ("INPUT", "INOUT"):
                drivers.add(pin)
        elif pin_direction(directions, design.instances[owner][0], pin) in ("output", "inout"):
            drivers.add(f"{owner}/{pin}")
    return frozenset(drivers)


def find_changes(start, eco, masters, directions):
    changes = Changes()

    def physical(master):
        if master not in masters:
            raise CompareError(f"no LEF master {master}")
        return not masters[master]

    # Sort the instances
    for name in sorted(eco.instances.keys() - start.instances.keys()):
        if physical(eco.instances[name][0]):
            changes.fill_added += 1
        else:
            changes.added.append(name)
    for name in sorted(start.instances.keys() - eco.instances.keys()):
        if physical(start.instances[name][0]):
            changes.fill_removed += 1
        else:
            changes.removed.append(name)
    for name in sorted(start.instances.keys() & eco.instances.keys()):
        (old_master, old_place), (new_master, new_place) = start.instances[name], eco.instances[name]
        if old_master == new_master and old_place == new_place:
            continue
        if physical(old_master) and physical(new_master):
            changes.fill_changed += 1
        elif old_master != new_master:
            changes.resized.append(name)
        else:
            changes.moved.append(name)

    # Sort the nets and ports
    for name in sorted(eco.nets.keys() | start.nets.keys()):
        if name not in start.nets:
            changes.nets_added.append(name)
        elif name not in eco.nets:
            changes.nets_removed.append(name)
        elif start.nets[name] != eco.nets[name]:
            changes.nets_changed.append(name)
        elif start.routes[name] != eco.routes[name]:
            changes.nets_rerouted.append(name)
    changes.ports_changed = sorted(name for name in start.ports.keys() | eco.ports.keys()
                                   if start.ports.get(name) != eco.ports.get(name))

    # Find the loads of untouched cells, and the output ports, that another driver now feeds
    touched = set(changes.added) | set(changes.removed) | set(changes.resized) | set(changes.moved)
    candidates = set()
    for name in changes.nets_changed + changes.nets_added + changes.nets_removed:
        candidates |= start.nets.get(name, frozenset()) | eco.nets.get(name, frozenset())
    start_net = {pin: net for net, pins in start.nets.items() for pin in pins}
    eco_net = {pin: net for net, pins in eco.nets.items() for pin in pins}
    for owner, pin in sorted(candidates):
        if owner in touched:
            continue
        if owner:
            if owner not in start.instances or owner not in eco.instances:
                continue
            if pin_direction(directions, eco.instances[owner][0], pin) == "output":
                continue
        elif eco.ports.get(pin) != "OUTPUT" or start.ports.get(pin) != "OUTPUT":
            continue
        before = net_drivers(start, start_net[(owner, pin)], directions) if (owner, pin) in start_net else None
        after = net_drivers(eco, eco_net[(owner, pin)], directions) if (owner, pin) in eco_net else None
        if before != after:
            changes.rewired.append((owner, pin, before, after))
    return changes


def write_change_list(changes, start, eco, path):
    def place(location):
        return "unplaced" if location is None else f"{location[0]} {location[1]} {location[2]}"

    def drivers(value):
        return "unconnected" if value is None else (" ".join(sorted(value)) or "undriven")

    lines = ["kind\tname\tstart\teco"]
    lines += [f"cell_added\t{name}\t-\t{eco.instances[name][0]} {place(eco.instances[name][1])}"
              for name in changes.added]
    lines += [f"cell_removed\t{name}\t{start.instances[name][0]} {place(start.instances[name][1])}\t-"
              for name in changes.removed]
    lines += [f"cell_resized\t{name}\t{start.instances[name][0]} {place(start.instances[name][1])}\t"
              f"{eco.instances[name][0]} {place(eco.instances[name][1])}" for name in changes.resized]
    lines += [f"cell_moved\t{name}\t{place(start.instances[name][1])}\t{place(eco.instances[name][1])}"
              for name in changes.moved]
    for name in changes.nets_changed:
        gone = sorted("/".join(pin).lstrip("/") for pin in start.nets[name] - eco.nets[name])
        new = sorted("/".join(pin).lstrip("/") for pin in eco.nets[name] - start.nets[name])
        lines.append(f"net_pins\t{name}\t{' '.join(gone) or '-'}\t{' '.join(new) or '-'}")
    lines += [f"net_added\t{name}\t-\t{len(eco.nets[name])} pins" for name in changes.nets_added]
    lines += [f"net_removed\t{name}\t{len(start.nets[name])} pins\t-" for name in changes.nets_removed]
    lines += [f"net_rerouted\t{name}\t-\t-" for name in changes.nets_rerouted]
    lines += [f"pin_rewired\t{owner + '/' if owner else ''}{pin}\t{drivers(before)}\t{drivers(after)}"
              for owner, pin, before, after in changes.rewired]
    lines += [f"port_changed\t{name}\t{start.ports.get(name, '-')}\t{eco.ports.get(name, '-')}"
              for name in changes.ports_changed]
    path.write_text("\n".join(lines) + "\n")


def write_object_list(path, cells, pins):
    lines = [f"cell {name}" for name in cells]
    lines += [f"pin {owner} {pin}" if owner else f"port {pin}" for owner, pin in pins]
    path.write_text("".join(line + "\n" for line in lines))


# Tool sessions

def run_tool(args, script, env, log, what):
    command = shlex.split(args.openroad) + ["-log", str(log), str(ROOT / script)]
    say(f"{what}: started")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CompareError(f"{what} timed out after {args.timeout} s (log {log})")
    seconds = time.time() - start
    say(f"{what}: exit {result.returncode} after {seconds:.0f} s")
    if result.returncode != 0:
        with OUTPUT:
            for line in (log.read_text(errors="replace").splitlines()[-10:] if log.exists() else []):
                print(f"    {line}")
        raise CompareError(f"{what} failed (log {log})")
    return seconds


def parasitics_key(args, def_path):
    return digest([def_path, ROOT / "flow/handoff_spef.tcl", Path(args.platform) / "rcx_patterns.rules",
                   Path(args.platform) / "setRC.tcl", args.tech_lef] + args.cell_lefs.split())[:16]


def extract(args, label, def_path, key):
    """The design's parasitics, by OpenROAD's extraction as the hand-off SPEF has them"""
    folder = Path(args.parasitics)
    folder.mkdir(parents=True, exist_ok=True)
    spef = folder / f"{key}.spef"
    if spef.is_file() and spef.stat().st_size > 0:
        say(f"{label}: parasitics of {def_path} kept from {spef}")
        return spef, 0.0
    partial = folder / f"{key}.partial.spef"
    partial.unlink(missing_ok=True)
    env = {"LEVEL": "iso_top", "DEF_FILE": str(Path(def_path).resolve()), "SPEF_FILE": str(partial),
           "CELL_LEFS": args.cell_lefs, "LIBERTY_SLOW": args.liberty_slow, "TECH_LEF": args.tech_lef,
           "PLATFORM_DIR": args.platform}
    seconds = run_tool(args, "flow/handoff_spef.tcl", env, folder / f"{key}.log", f"{label} extraction")
    if not partial.is_file() or partial.stat().st_size == 0:
        raise CompareError(f"{label} extraction wrote no SPEF (log {folder / key}.log)")
    partial.rename(spef)
    return spef, seconds


def session(args, label, design_path, spef, mode, corner, work, disable, through):
    name = f"{label}_{mode}_{corner}"
    result = work / f"{name}.result"
    result.unlink(missing_ok=True)
    env = {"LIBERTY": args.liberty_slow if corner == "ss" else args.liberty_fast, "TECH_LEF": args.tech_lef,
           "CELL_LEFS": args.cell_lefs, "DEF_FILE": str(Path(design_path).resolve()), "SPEF_FILE": str(spef),
           "SDC_FILE": args.func_sdc if mode == "func" else args.shift_sdc, "DESIGN": label, "MODE": mode,
           "CORNER": corner, "DISABLE_FILE": str(disable), "THROUGH_FILE": str(through) if through else "",
           "RESULT_FILE": str(result)}
    seconds = run_tool(args, "scripts/compare_endpoints.tcl", env, work / f"{name}.log", f"{label} {mode} {corner}")
    return read_result(result), seconds


def slack_value(text, line, path):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value) or abs(value) > 1e9:
        raise CompareError(f"no finite slack in {path}: {line}")
    return value


def read_result(path):
    """Endpoint slacks of one session. Every line must be known and the last must be the end mark."""
    if not path.is_file():
        raise CompareError(f"no result {path}")
    result = {"slack": {"max": {}, "min": {}}, "new": {"max": {}, "min": {}}, "untimed": {"max": set(), "min": set()},
              "reference": {}, "unclocked": [], "disabled": None}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError(f"{path} is cut short")
    for line in lines[:-1]:
        words = line.split()
        if words[:1] == ["time_unit"] and len(words) == 2:
            if abs(float(words[1]) - TIME_UNIT) > TIME_UNIT * 1e-6:
                raise CompareError(f"{path}: time unit {words[1]} s, not 1 ps")
        elif words[:1] in (["slack"], ["new"]) and len(words) == 5 and words[1] in CHECKS:
            value = slack_value(words[3], line, path)
            table = result[words[0]][words[1]]
            if words[2] not in table or value < table[words[2]][0]:
                table[words[2]] = (value, words[4])
        elif words[:1] == ["untimed"] and len(words) == 3 and words[1] in CHECKS:
            result["untimed"][words[1]].add(words[2])
        elif words[:1] == ["reference"] and len(words) == 3:
            result["reference"][words[1]] = words[2]
        elif words[:1] == ["unclocked"] and len(words) == 2:
            result["unclocked"].append(words[1])
        elif words[:1] == ["unannotated"] and len(words) == 2:
            result["unannotated"] = int(words[1])
        elif words[:1] == ["disabled"] and len(words) == 4:
            result["disabled"] = [int(words[1]), int(words[2]), int(words[3])]
        else:
            raise CompareError(f"unparsed line in {path}: {line}")
    if result["disabled"] is None or result.get("unannotated") is None:
        raise CompareError(f"{path} lacks the count of disabled cells or of nets without parasitics")
    if result["unannotated"]:
        raise CompareError(f"{path}: {result['unannotated']} loaded nets have no parasitics")
    return result


# Comparison

def compare_session(args, mode, corner, start, eco, changes, work):
    # Leave out the endpoints on changed cells and pins. A cell taken out of
    # the timing keeps its own setup and hold checks.
    cells = set(changes.added + changes.removed + changes.resized + changes.moved)
    pins = {f"{owner}/{pin}" if owner else pin for owner, pin, _, _ in changes.rewired}

    def on_change(name):
        return name in pins or ("/" in name and name.rsplit("/", 1)[0] in cells)

    rows = []
    for check, kind in CHECKS.items():
        timed = start["slack"][check].keys() | eco["slack"][check].keys() | start["untimed"][check] \
            | eco["untimed"][check]
        changed = {name for name in timed if on_change(name)}
        before = {name: value for name, value in start["slack"][check].items() if name not in changed}
        after = {name: value for name, value in eco["slack"][check].items() if name not in changed}
        common = sorted(before.keys() & after.keys())
        differences = [(after[name][0] - before[name][0], name) for name in common]
        worse = sorted(item for item in differences if item[0] < -args.tolerance)
        better = sorted((item for item in differences if item[0] > args.tolerance), reverse=True)
        worst = min(differences) if differences else None
        best = max(differences) if differences else None
        only_start = before.keys() - after.keys()
        only_eco = after.keys() - before.keys()
        row = {"mode": mode, "corner": corner, "check": kind, "judged": is_judged(corner, check),
               "compared": len(common), "worse_count": len(worse), "better_count": len(better),
               "on_changes": len(changed), "dropped": len(timed - changed) - len(common),
               "start_only": len(only_start), "eco_only": len(only_eco),
               "untimed_by_changes": {"start": len(start["untimed"][check] - changed),
                                      "eco": len(eco["untimed"][check] - changed)}}
        for label, item in (("worst", worst), ("best", best)):
            if item is not None:
                row[label] = {"endpoint": item[1], "difference": round(item[0], 3),
                              "start": round(before[item[1]][0], 3), "eco": round(after[item[1]][0], 3),
                              "start_startpoint": before[item[1]][1], "eco_startpoint": after[item[1]][1]}
        paths = eco["new"][check]
        bar = args.setup_bar if check == "max" else args.hold_bar
        row["new_paths"] = {"endpoints": len(paths), "bar": bar,
                            "under_bar": sum(1 for value, _ in paths.values() if value < bar)}
        if paths:
            endpoint = min(paths, key=lambda name: paths[name][0])
            row["new_paths"]["worst"] = {"endpoint": endpoint, "slack": round(paths[endpoint][0], 3),
                                         "startpoint": paths[endpoint][1]}

        # Keep every endpoint beyond the tolerance
        listing = work / f"beyond_{mode}_{corner}_{kind}.tsv"
        with open(listing, "w") as handle:
            handle.write("endpoint\tdifference\tstart\teco\tstart_startpoint\teco_startpoint\n")
            for difference, name in worse + better:
                handle.write(f"{name}\t{difference:.3f}\t{before[name][0]:.3f}\t{after[name][0]:.3f}\t"
                             f"{before[name][1]}\t{after[name][1]}\n")
        row["listing"] = str(listing)
        rows.append(row)
    return rows


def judge(rows, changes):
    problems = []
    for row in rows:
        where = f"{row['mode']} {row['corner']} {row['check']}"
        if row["compared"] == 0:
            problems.append(f"{where}: no endpoint compared")
        if not row["judged"]:
            continue
        if row["worse_count"]:
            worst = row["worst"]
            problems.append(f"{where}: {row['worse_count']} untouched endpoints worse by more than the tolerance, "
                            f"worst {worst['endpoint']} {worst['start']:.1f} -> {worst['eco']:.1f} ps")
        new = row["new_paths"]
        if new["under_bar"]:
            problems.append(f"{where}: {new['under_bar']} endpoints of new paths under {new['bar']} ps, worst "
                            f"{new['worst']['endpoint']} at {new['worst']['slack']:.1f} ps")
    touched = changes.added or changes.resized or changes.moved or changes.rewired
    if touched and not any(row["new_paths"]["endpoints"] for row in rows if row["judged"]):
        problems.append("cells or pins changed, but no timed path runs through them")
    return problems


def print_table(rows, args):
    print()
    print(f"Untouched endpoints. Worse and better count those beyond {args.tolerance:g} ps, on changes those on a "
          f"changed cell or pin, and dropped those that the changes leave untimed in either design or that only "
          f"one design has.")
    print(f"{'Mode':<6}{'Corner':<7}{'Check':<6}{'Compared':>9}{'On changes':>11}{'Dropped':>10}{'Worse':>7}"
          f"{'Better':>7}{'Worst diff':>11}{'Start':>10}{'ECO':>10}  Endpoint")
    for row in rows:
        worst = row.get("worst")
        values = (f"{worst['difference']:+.3f}", f"{worst['start']:.1f}", f"{worst['eco']:.1f}") if worst \
            else ("none",) * 3
        mark = "" if row["judged"] else "  (reported only)"
        print(f"{row['mode']:<6}{row['corner']:<7}{row['check']:<6}{row['compared']:>9}{row['on_changes']:>11}"
              f"{row['dropped']:>10}{row['worse_count']:>7}{row['better_count']:>7}"
              f"{values[0]:>11}{values[1]:>10}{values[2]:>10}"
              f"  {worst['endpoint'] if worst else '-'}{mark}")
    print()
    print("New paths, through the new or changed cells and pins of the ECO")
    print(f"{'Mode':<6}{'Corner':<7}{'Check':<6}{'Endpoints':>10}{'Bar':>7}{'Under':>7}{'Worst':>10}  Endpoint")
    for row in rows:
        new = row["new_paths"]
        worst = new.get("worst")
        bar = f"{new['bar']:g}" if row["judged"] else "-"
        text = f"{worst['slack']:.1f}" if worst else "none"
        mark = "" if row["judged"] else "  (reported only)"
        print(f"{row['mode']:<6}{row['corner']:<7}{row['check']:<6}{new['endpoints']:>10}{bar:>7}"
              f"{new['under_bar']:>7}{text:>10}  {worst['endpoint'] if worst else '-'}{mark}")
    print()
    for row in rows:
        if row["better_count"]:
            best = row["best"]
            say(f"better: {row['mode']} {row['corner']} {row['check']}: {row['better_count']} endpoints better "
                f"by more than {args.tolerance:g} ps, most {best['difference']:+.1f} ps at {best['endpoint']}")


def compare(args):
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    args.parasitics = args.parasitics or str(work / "parasitics")
    record = {"start": {"def": args.start_def, "netlist": args.start_netlist},
              "eco": {"def": args.eco_def, "netlist": args.eco_netlist},
              "tolerance_ps": args.tolerance, "setup_bar_ps": args.setup_bar, "hold_bar_ps": args.hold_bar,
              "rule": f"An untouched endpoint fails when it is worse by more than {args.tolerance:g} ps in a "
                      f"judged check. Endpoints better by more than {args.tolerance:g} ps are counted and listed "
                      f"but do not fail. Setup at FF is reported only.",
              "sessions": [], "errors": [], "problems": []}
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    try:
        # Check the inputs
        liberty = args.liberty_slow.split() + args.liberty_fast.split()
        netlists = [path for path in (args.start_netlist, args.eco_netlist) if path]
        require([args.start_def, args.eco_def, args.func_sdc, args.shift_sdc, args.tech_lef]
                + args.cell_lefs.split() + liberty + netlists)
        if not shutil.which(shlex.split(args.openroad)[0]):
            raise CompareError(f"no command {shlex.split(args.openroad)[0]}")

        # Work on copies of the designs, since a layout run may write them again meanwhile
        copies = work / "inputs"
        copies.mkdir(exist_ok=True)
        for label in ("start", "eco"):
            for kind in ("def", "netlist"):
                source = getattr(args, f"{label}_{kind}")
                if source:
                    copy = copies / f"{label}{Path(source).suffix}"
                    shutil.copyfile(source, copy)
                    setattr(args, f"{label}_{kind}", str(copy))
                    record[label][f"{kind}_sha256"] = digest([copy])
        say(f"copied the designs to {copies}")

        # Read both designs
        say("reading the library views")
        masters = read_lef_masters(args.cell_lefs.split())
        directions = read_liberty_directions(args.liberty_slow.split())
        designs = {}
        for label, path, netlist_path in (("start", args.start_def, args.start_netlist),
                                          ("eco", args.eco_def, args.eco_netlist)):
            say(f"reading {path}")
            designs[label] = read_def(path)
            design = designs[label]
            say(f"{label}: {len(design.instances)} instances, {len(design.nets)} nets, {len(design.ports)} ports")
            if netlist_path:
                check_netlist(design, netlist_path)

        # List the changes
        changes = find_changes(designs["start"], designs["eco"], masters, directions)
        changes_path = work / "changes.tsv"
        write_change_list(changes, designs["start"], designs["eco"], changes_path)
        record["changes"] = changes.counts()
        record["change_list"] = str(changes_path)
        say("changes: " + ", ".join(f"{key} {value}" for key, value in record["changes"].items()))
        rewired_pins = [(owner, pin) for owner, pin, _, _ in changes.rewired]
        start_disable = work / "start.disable"
        eco_disable = work / "eco.disable"
        through = work / "eco.through"
        write_object_list(start_disable, changes.removed + changes.resized + changes.moved, rewired_pins)
        write_object_list(eco_disable, changes.added + changes.resized + changes.moved, rewired_pins)
        write_object_list(through, changes.added + changes.resized + changes.moved, rewired_pins)

        # Extract each design once
        keys = {"start": parasitics_key(args, args.start_def), "eco": parasitics_key(args, args.eco_def)}
        with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
            jobs = {}
            for label, path in (("start", args.start_def), ("eco", args.eco_def)):
                if keys[label] not in jobs:
                    jobs[keys[label]] = pool.submit(extract, args, label, path, keys[label])
            parasitics = {label: jobs[keys[label]].result() for label in keys}
        record["extraction_seconds"] = {label: round(value[1]) for label, value in parasitics.items()}

        # Time each design in each mode and corner
        tasks = [(label, mode, corner) for mode, corner in SESSIONS for label in ("start", "eco")]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {task: pool.submit(session, args, task[0], args.start_def if task[0] == "start" else args.eco_def,
                                      parasitics[task[0]][0], task[1], task[2], work,
                                      start_disable if task[0] == "start" else eco_disable,
                                      through if task[0] == "eco" else None)
                    for task in tasks}
            results = {}
            failures = []
            for task, job in jobs.items():
                try:
                    results[task] = job.result()
                except CompareError as error:
                    failures.append(str(error))
            if failures:
                raise CompareError("; ".join(failures))
        record["session_seconds"] = {" ".join(task): round(value[1]) for task, value in results.items()}

        # Compare endpoint by endpoint
        rows = []
        for mode, corner in SESSIONS:
            start, eco = results[("start", mode, corner)][0], results[("eco", mode, corner)][0]
            session_rows = compare_session(args, mode, corner, start, eco, changes, work)
            for row in session_rows:
                row["disabled"] = {"start": start["disabled"], "eco": eco["disabled"]}
                row["unclocked"] = {"start": len(start["unclocked"]), "eco": len(eco["unclocked"])}
                row["reference_pins"] = {"start": start["reference"], "eco": eco["reference"]}
            rows.extend(session_rows)
            for clock in sorted(start["reference"].keys() | eco["reference"].keys()):
                if start["reference"].get(clock) != eco["reference"].get(clock):
                    say(f"note: {mode} {corner}: the port budgets of {clock} count from "
                        f"{start['reference'].get(clock)} in the start and {eco['reference'].get(clock)} in the ECO")
            if start["unclocked"] or eco["unclocked"]:
                say(f"note: {mode} {corner}: {len(start['unclocked'])} clock pins in the start and "
                    f"{len(eco['unclocked'])} in the ECO lose their clock with the changed cells taken out")
            if (start["disabled"][0], eco["disabled"][0]) != (len(changes.removed) + len(changes.resized)
                                                              + len(changes.moved), len(changes.added)
                                                              + len(changes.resized) + len(changes.moved)):
                raise CompareError(f"{mode} {corner}: the sessions took out {start['disabled'][0]} and "
                                   f"{eco['disabled'][0]} cells, not the listed ones")
        record["sessions"] = rows
        print_table(rows, args)
        record["problems"] = judge(rows, changes)
    except (CompareError, OSError, ValueError, netlist.NetlistError) as error:
        record["errors"].append(str(error))
        say(f"error: {error}")
    record["seconds"] = round(time.time() - started)
    failed = bool(record["errors"] or record["problems"])
    record["verdict"] = "fail" if failed else "pass"
    out.write_text(json.dumps(record, indent=2) + "\n")
    for problem in record["problems"]:
        say(f"miss: {problem}")
    say(f"rule: {record['rule']}")
    say(f"wrote {out} after {record['seconds']} s")
    print("ENDPOINT COMPARE FAIL" if failed else "ENDPOINT COMPARE PASS")
    return 1 if failed else 0


# Self-test cases

def flavor(master, new):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", f"_ASAP7_75t_{new}", master)


def write_case(source, path, components=None, routes=None, cut=None):
    """A copy of the DEF with masters swapped, wires added to nets, or cut short"""
    components = components or {}
    routes = routes or {}
    with open(source, errors="replace") as handle:
        lines = handle.readlines()
    if cut is not None:
        lines = lines[:int(len(lines) * cut)]
    section = None
    net = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"], ["PINS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"] and unescape(words[1]) in components:
            old, new = components[unescape(words[1])]
            if words[2] != old:
                raise CompareError(f"{words[1]} is a {words[2]}, not a {old}")
            lines[index] = line.replace(f" {old} ", f" {new} ", 1)
        elif section == "NETS" and words[:1] == ["-"]:
            net = unescape(words[1])
        if section == "NETS" and net in routes and line.rstrip().endswith(";"):
            lines[index] = line.rstrip()[:-1].rstrip() + "\n" + routes.pop(net) + " ;\n"
    if routes:
        raise CompareError(f"no routed net {', '.join(routes)} in {source}")
    Path(path).write_text("".join(lines))


def cases(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = read_def(args.start_def)
    directions = read_liberty_directions(args.liberty_slow.split())

    def driver_and_loads(pins):
        drivers = [(owner, pin) for owner, pin in pins
                   if owner and pin_direction(directions, start.instances[owner][0], pin) == "output"]
        return (drivers[0] if len(drivers) == 1 else None), [item for item in pins if item not in drivers]

    # Pick the register outputs that feed two loads or more
    register_nets = []
    for name in sorted(start.nets):
        driver, loads = driver_and_loads(start.nets[name])
        if driver and start.instances[driver[0]][0].startswith("SDFHx1_") and len(loads) >= 2 \
                and all(owner for owner, _ in loads):
            register_nets.append((name, driver, loads))

    # Load a register output with a large inverter in place of a small one
    for name, driver, loads in register_nets:
        inverters = [owner for owner, _ in loads if start.instances[owner][0].startswith("INVx1_ASAP7")]
        if inverters:
            old = start.instances[inverters[0]][0]
            large = old.replace("INVx1_", "INVx13_")
            write_case(args.start_def, out / "load.def", components={inverters[0]: (old, large)})
            say(f"load.def: {inverters[0]} {old} -> INVx13, on {name} from {driver[0]}")
            break
    else:
        raise CompareError("no register output with a small inverter among its loads")

    # Add a long wire to a register output, from one end of a straight piece
    routing = {}
    with open(args.start_def, errors="replace") as handle:
        wanted = {name for name, _, _ in register_nets[:200]}
        net = None
        for line in handle:
            words = line.split()
            if words[:1] == ["-"]:
                net = unescape(words[1])
            elif net in wanted and net not in routing:
                piece = re.match(r"\s*(?:\+ ROUTED|NEW) (M[2-6]) \( (\d+) (\d+) \) \( (\S+) (\S+) \)\s*$", line)
                if piece:
                    routing[net] = piece.groups()
    die_width, die_height = start.die
    for name, driver, loads in register_nets[:200]:
        if name not in routing:
            continue
        layer, x, y, to_x, to_y = routing[name]
        x, y = int(x), int(y)
        span = args.detour
        if to_y == "*":
            end = f"( {x - span if x > die_width / 2 else x + span} * )"
        else:
            end = f"( * {y - span if y > die_height / 2 else y + span} )"
        write_case(args.start_def, out / "detour.def", routes={name: f"      NEW {layer} ( {x} {y} ) {end}"})
        say(f"detour.def: {span / 1000:g} um of {layer} added to {name} from {driver[0]}")
        break
    else:
        raise CompareError("no routed register output with a straight piece")

    # Swap the register that launches the worst FF hold path to SLVT
    result = read_result(Path(args.hold_timing))
    ranked = sorted((value, endpoint, startpoint) for endpoint, (value, startpoint) in result["slack"]["min"].items())
    for value, endpoint, startpoint in ranked:
        owner = startpoint.rsplit("/", 1)[0]
        if owner in start.instances and not start.instances[owner][0].endswith("_SL"):
            old = start.instances[owner][0]
            write_case(args.start_def, out / "hold.def", components={owner: (old, flavor(old, "SL"))})
            say(f"hold.def: {owner} {old} -> SLVT, launching the path to {endpoint} at {value:.1f} ps")
            break
    else:
        raise CompareError(f"no register launches a hold path in {args.hold_timing}")

    # Cut the DEF short inside its nets
    write_case(args.start_def, out / "truncated.def", cut=0.9)
    say("truncated.def: the first 90% of the lines")
    return 0


def expect(args):
    """Whether a record failed for the reason that its case was made for"""
    record = json.loads(Path(args.record).read_text())
    judged = [row for row in record.get("sessions", []) if row["judged"]]
    seen = {"pass": record.get("verdict") == "pass",
            "error": bool(record.get("errors")),
            "untouched": any(row["worse_count"] for row in judged),
            "new": any(row["new_paths"]["under_bar"] for row in judged)}
    others = [reason for reason in ("error", "untouched", "new") if seen[reason] and reason != args.outcome]
    largest = max((abs(row[key]["difference"]) for row in record.get("sessions", [])
                   for key in ("worst", "best") if key in row), default=None)
    matched = seen[args.outcome] and not others and (not args.exact or largest == 0)
    details = f"largest difference {largest:.3f} ps" if largest is not None else "no difference measured"
    say(f"{args.record}: expected {args.outcome}, found {', '.join(k for k, v in seen.items() if v) or 'nothing'}"
        f" ({details})")
    return 0 if matched else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare", help="compare an ECO's routed DEF with its start")
    run.add_argument("--start-def", required=True)
    run.add_argument("--eco-def", required=True)
    run.add_argument("--start-netlist", help="the start's netlist, checked against its DEF")
    run.add_argument("--eco-netlist", help="the ECO's netlist, checked against its DEF")
    run.add_argument("--liberty-slow", required=True, help="cells, memories and tile at SS")
    run.add_argument("--liberty-fast", required=True, help="cells, memories and tile at FF")
    run.add_argument("--tech-lef", required=True)
    run.add_argument("--cell-lefs", required=True, help="cells, memories and tile")
    run.add_argument("--func-sdc", required=True)
    run.add_argument("--shift-sdc", required=True)
    run.add_argument("--platform", required=True, help="kit folder with setRC.tcl and rcx_patterns.rules")
    run.add_argument("--openroad", required=True, help="command of the extraction and timing sessions")
    run.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    run.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    run.add_argument("--tolerance", type=float, default=5.0, help="ps an untouched endpoint may move")
    run.add_argument("--setup-bar", type=float, default=44.5, help="least setup slack of a new path at SS, ps")
    run.add_argument("--hold-bar", type=float, default=10.0, help="least hold slack of a new path, ps")
    run.add_argument("--work", required=True)
    run.add_argument("--parasitics", help="folder of extracted SPEF by DEF content, WORK/parasitics unless given")
    run.add_argument("--out", required=True, help="JSON record")
    make = commands.add_parser("cases", help="write the self-test's broken copies of a start DEF")
    make.add_argument("--start-def", required=True)
    make.add_argument("--liberty-slow", required=True)
    make.add_argument("--hold-timing", required=True, help="a start session's result at FF")
    make.add_argument("--detour", type=int, default=80000, help="length of the added wire, DEF units")
    make.add_argument("--out", required=True)
    check = commands.add_parser("expect", help="check that a record came out as its case should")
    check.add_argument("record")
    check.add_argument("--outcome", required=True, choices=["pass", "error", "untouched", "new"])
    check.add_argument("--exact", action="store_true", help="every difference must be 0")
    args = parser.parse_args()
    if args.command == "compare":
        return compare(args)
    if args.command == "cases":
        return cases(args)
    return expect(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"compare_endpoints: crashed: {error!r}")
        print("ENDPOINT COMPARE FAIL")
        sys.exit(1)
