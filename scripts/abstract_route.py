#!/usr/bin/env python3
# Chip routes over the top's abstract
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CROSS_LAYER = "M7"
GROUP_TRACKS = 48
RESERVED_TRACKS = 16
BOTTOM_LAYER, TOP_LAYER = "M2", "M7"
BUFFER = "BUFx2_ASAP7_75t_R"
EDGE_NAMES = {"N": "north", "W": "west", "E": "east", "S": "south"}
ORIENTS = {"N", "S", "FN", "FS"}
VARIANTS = ["rule-width", "blocked", "shifted"]


class RouteError(Exception):
    pass


def say(text):
    print(f"abstract route: {text}", flush=True)


# LEF

def lef_words(path):
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield words


def read_tech(path):
    """Units, routing layers and fixed vias of the technology LEF"""
    tech = {"layers": {}, "vias": {}}
    layer = via = via_layer = None
    definitions = False
    for words in lef_words(path):
        key = words[0]
        if key == "PROPERTYDEFINITIONS" or definitions:
            definitions = words != ["END", "PROPERTYDEFINITIONS"]
        elif key == "DATABASE" and words[1:2] == ["MICRONS"]:
            tech["units"] = int(words[2])
        elif key == "LAYER" and via is None and layer is None:
            layer = words[1]
            tech["layers"][layer] = {}
        elif layer and key in ("TYPE", "DIRECTION", "WIDTH", "PITCH") and key.lower() not in tech["layers"][layer]:
            tech["layers"][layer][key.lower()] = words[1]
        elif layer and key == "END" and words[1:2] == [layer]:
            layer = None
        elif key == "VIA" and layer is None:
            via = words[1]
            tech["vias"][via] = []
        elif via and key == "LAYER":
            via_layer = words[1]
        elif via and key == "RECT":
            tech["vias"][via].append((via_layer, *map(float, words[1:5])))
        elif via and key == "END" and words[1:2] == [via]:
            via = via_layer = None
    if "units" not in tech:
        raise RouteError(f"{path} has no DATABASE MICRONS")
    for name in ["M1", BOTTOM_LAYER, CROSS_LAYER]:
        if "width" not in tech["layers"].get(name, {}):
            raise RouteError(f"{path} gives no width for {name}")
    units = tech["units"]
    tech["width"] = {name: round(float(layer["width"]) * units)
                     for name, layer in tech["layers"].items() if "width" in layer}
    tech["vias"] = {name: [(layer, *(round(v * units) for v in rect)) for layer, *rect in shapes]
                    for name, shapes in tech["vias"].items()}
    return tech


def read_macros(path):
    """Size, pins and obstructions of every macro in a LEF, in um"""
    macros = {}
    macro = pin = layer = None
    in_obs = False
    for words in lef_words(path):
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1], "pins": {}, "obs": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin and key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[1]
        elif key == "LAYER" and (pin or in_obs):
            layer = words[1]
        elif key == "RECT" and (pin or in_obs):
            rect = tuple(map(float, words[1:5]))
            (pin["shapes"] if pin else macro["obs"]).append((layer, *rect))
        elif key == "OBS":
            in_obs = True
        elif key == "END" and pin and words[1:2] == [pin["name"]]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "END" and words[1:2] == [macro["name"]]:
            macro = None
    return macros


# Chip around the engine

def pin_edge(shapes, size):
    width, height = size
    for _, x1, y1, x2, y2 in shapes:
        if min(x1, x2) <= 1e-6:
            return "W"
        if max(x1, x2) >= width - 1e-6:
            return "E"
        if max(y1, y2) >= height - 1e-6:
            return "N"
        if min(y1, y2) <= 1e-6:
            return "S"
    return None


def spread(items, count):
    if len(items) <= count:
        return list(items)
    return [items[round(index * (len(items) - 1) / max(count - 1, 1))] for index in range(count)]


class Chip:
    """The engine on the die's south edge with margins west, north and east, in DEF units"""

    def __init__(self, tech, top, args):
        self.units = units = tech["units"]
        self.tech = tech
        self.top = top
        self.width = round(top["size"][0] * units)
        self.height = round(top["size"][1] * units)
        margin = round(args.margin * units)
        self.origin = (margin, 0)
        self.die = (0, 0, self.width + 2 * margin, self.height + margin)
        self.pitch = round(float(tech["layers"][CROSS_LAYER]["pitch"]) * units)
        self.wire = tech["width"][CROSS_LAYER]
        self.offset = round(args.track_offset * units)
        self.site = (round(args.site[0] * units), round(args.site[1] * units))
        self.site_name = args.site_name
        self.pin_length = round(args.pin_length * units)
        self.group_tracks = sorted(set(args.group_tracks))
        self.pins = []
        self.components = [("u_engine", top["name"], self.origin, "FIXED", "N")]
        self.nets = []
        self.crossing = {}
        self.edges = {}
        if any(track not in range(RESERVED_TRACKS) for track in self.group_tracks):
            raise RouteError(f"crossing tracks {self.group_tracks} are not all among the reserved 0 to 15")
        for value, step, name in [(margin, self.site[0], "site width"), (margin, self.pitch, f"{CROSS_LAYER} pitch")]:
            if value % step:
                raise RouteError(f"the margin {args.margin} um is not a multiple of the {name}")

    def track_x(self, track):
        return self.origin[0] + self.offset + track * self.pitch

    def add_crossing(self):
        """A net on chosen reserved tracks of every group, pinned at the engine's south edge and the die's north edge"""
        count = (self.width - self.offset - self.wire // 2) // self.pitch + 1
        half = self.wire // 2
        for track in range(count):
            if track % GROUP_TRACKS not in self.group_tracks:
                continue
            x = self.track_x(track)
            name = f"cross_{track}"
            self.pins.append((f"{name}_s", name, "INPUT", CROSS_LAYER, (-half, 0, half, self.pin_length), (x, 0)))
            self.pins.append((f"{name}_n", name, "OUTPUT", CROSS_LAYER, (-half, -self.pin_length, half, 0),
                              (x, self.die[3])))
            self.nets.append((name, [("PIN", f"{name}_s"), ("PIN", f"{name}_n")]))
            self.crossing[name] = track
        self.track_count = count

    def add_edges(self, per_edge):
        """Nets to pins spread along each edge, from a chip pin or through a buffer"""
        units = self.units
        by_edge = {}
        for pin in self.top["pins"].values():
            edge = pin_edge(pin["shapes"], self.top["size"]) if pin["use"] == "SIGNAL" else None
            if edge:
                by_edge.setdefault(edge, []).append(pin)
        for edge in "NWES":
            pins = by_edge.get(edge, [])
            along = 1 if edge in "WE" else 0
            pins.sort(key=lambda pin: pin["shapes"][0][1 + along] + pin["shapes"][0][3 + along])
            chosen = spread(pins, per_edge)
            self.edges[edge] = (len(pins), len(chosen))
            if chosen and edge == "S":
                raise RouteError("the engine has pins on its south edge, which this chip keeps for the crossing nets")
            for index, pin in enumerate(chosen):
                layer, x1, y1, x2, y2 = pin["shapes"][0]
                centre = (self.origin[0] + round((x1 + x2) / 2 * units), self.origin[1] + round((y1 + y2) / 2 * units))
                half = self.tech["width"][layer] // 2
                length = self.pin_length
                if edge == "N":
                    place, shape = (centre[0], self.die[3]), (-half, -length, half, 0)
                    near = (centre[0], self.height + round(4 * units))
                elif edge == "W":
                    place, shape = (0, centre[1]), (0, -half, length, half)
                    near = (self.origin[0] - round(6 * units), centre[1])
                else:
                    place, shape = (self.die[2], centre[1]), (-length, -half, 0, half)
                    near = (self.origin[0] + self.width + round(5 * units), centre[1])
                name = f"{EDGE_NAMES[edge]}_{index}"
                output = pin["direction"] == "OUTPUT"
                engine = ("u_engine", pin["name"])
                buffered = index % 2 == 1
                pad = f"{name}_pad"
                self.pins.append((pad, pad if buffered else name, "OUTPUT" if output else "INPUT", layer, shape, place))
                if not buffered:
                    self.nets.append((name, [("PIN", pad), engine]))
                    continue

                # Put the buffer near the pin and leave the rest to the legalizer
                buffer = f"{name}_buffer"
                row = near[1] // self.site[1]
                location = (near[0] // self.site[0] * self.site[0], row * self.site[1])
                self.components.append((buffer, BUFFER, location, "PLACED", "FS" if row % 2 else "N"))
                if output:
                    self.nets.append((name, [engine, (buffer, "A")]))
                    self.nets.append((pad, [(buffer, "Y"), ("PIN", pad)]))
                else:
                    self.nets.append((pad, [("PIN", pad), (buffer, "A")]))
                    self.nets.append((name, [(buffer, "Y"), engine]))

    def corners(self):
        """Boxes over the die's north corners on every routing layer"""
        x0, x1, y1 = self.origin[0], self.origin[0] + self.width, self.height
        # Keep M7 clear of track 0 by its spacing to wide metal, which still
        # leaves too narrow a gap for another wire to pass the engine
        clearance = round(1.5 * self.pitch)
        boxes = []
        for layer, info in self.tech["layers"].items():
            if info.get("type") != "ROUTING":
                continue
            gap = clearance if layer == CROSS_LAYER else 0
            boxes.append((layer, 0, y1, x0 - gap, self.die[3]))
            boxes.append((layer, x1 + gap, y1, self.die[2], self.die[3]))
        return boxes

    def write_def(self, path):
        rows = self.die[3] // self.site[1]
        columns = self.die[2] // self.site[0]
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chip ;",
                 f"UNITS DISTANCE MICRONS {self.units} ;",
                 f"DIEAREA ( {self.die[0]} {self.die[1]} ) ( {self.die[2]} {self.die[3]} ) ;"]
        for row in range(rows):
            lines.append(f"ROW row_{row} {self.site_name} 0 {row * self.site[1]} {'FS' if row % 2 else 'N'} "
                         f"DO {columns} BY 1 STEP {self.site[0]} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, (x, y), status, orient in self.components:
            lines.append(f"- {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, net, direction, layer, (x1, y1, x2, y2), (x, y) in self.pins:
            lines.append(f"- {name} + NET {net} + DIRECTION {direction} + USE SIGNAL "
                         f"+ LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} ) + FIXED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, terms in self.nets:
            lines.append(f"- {name} " + " ".join(f"( {owner} {term} )" for owner, term in terms) + " + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")


# Router

def run_router(args, lef, chip, work):
    files = {"chip": work / "chip.def", "routed": work / "routed.def", "drc": work / "route.drc.rpt",
             "congestion": work / "congestion.rpt", "log": work / "route.log"}
    for path in files.values():
        path.unlink(missing_ok=True)
    chip.write_def(files["chip"])
    env = {"TECH_LEF": args.tech_lef, "CELL_LEF": args.cell_lef, "TOP_LEF": str(lef), "TOP_NAME": chip.top["name"],
           "CHIP_DEF": str(files["chip"]), "PLATFORM_DIR": args.platform,
           "BOTTOM_LAYER": BOTTOM_LAYER, "TOP_LAYER": TOP_LAYER, "CROSS_LAYER": CROSS_LAYER,
           "CROSS_NETS": " ".join(f"{name} {chip.track_x(track)}" for name, track in chip.crossing.items()),
           "CORNER_BOXES": " ".join("{" + " ".join(map(str, box)) + "}" for box in chip.corners()),
           "CONGESTION_REPORT": str(files["congestion"]), "DRC_REPORT": str(files["drc"]),
           "ROUTED_DEF": str(files["routed"]), "END_ITERATION": str(args.end_iteration)}
    command = shlex.split(args.openroad) + ["-no_splash", "-exit", "-log", str(files["log"]),
                                            str(ROOT / "scripts/abstract_route.tcl")]
    say(f"router: {' '.join(command)}")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise RouteError(f"router timed out after {args.timeout} s (log {files['log']})")
    files["seconds"] = time.time() - start
    say(f"router: exit {result.returncode} after {files['seconds']:.0f} s")
    text = files["log"].read_text(errors="replace") if files["log"].exists() else ""
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        for line in (errors or text.splitlines()[-10:]):
            print(f"    {line}")
        raise RouteError(f"router failed (log {files['log']})")
    for key in ["routed", "drc", "log"]:
        if not files[key].is_file():
            raise RouteError(f"the router wrote no {files[key]}")
    return files, text


def read_log(text):
    """The router's own figures: routed nets, violations after each pass, wire and vias"""
    figures = {"passes": [int(v) for v in re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)", text)]}
    for key, pattern in [("global_nets", r"\[INFO GRT-0014\] Routed nets: (\d+)"),
                         ("wire", r"Total wire length = (\d+) um"), ("vias", r"Total number of vias = (\d+)")]:
        values = re.findall(pattern, text)
        if not values:
            raise RouteError(f"the router's log has no line for {key.replace('_', ' ')}")
        figures[key] = int(values[-1])
    overflow = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M)
    figures["overflow"] = int(overflow[-1]) if overflow else None
    if not figures["passes"]:
        raise RouteError("the router's log has no violation count")
    return figures


def read_drc(path):
    """Markers of the detailed router's report, by type"""
    markers = []
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("violation type:"):
            markers.append({"type": text.split(":", 1)[1].strip()})
        elif text.startswith("srcs:") and markers:
            markers[-1]["sources"] = text.split(":", 1)[1].split()
        elif text.startswith("bbox =") and markers:
            markers[-1]["where"] = text.split("=", 1)[1].strip()
        elif text.startswith("comment:") or not text:
            continue
        else:
            raise RouteError(f"unread line in {path}: {line}")
    return markers


# Routed DEF

def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def def_section(text, section):
    match = re.search(rf"^\s*{section} (\d+) ;(.*?)^\s*END {section}\b", text, re.M | re.S)
    if not match:
        return None, 0
    entries = [def_tokens(entry) for entry in re.split(r";\s*(?=-\s|\Z)", match.group(2)) if entry.strip()]
    return entries, int(match.group(1))


def def_vias(text, tech):
    """Metal shapes of the DEF's own vias, drawn or generated by a rule"""
    vias = dict(tech["vias"])
    entries, _ = def_section(text, "VIAS")
    for tokens in entries or []:
        name, shapes, params = tokens[1], [], {}
        i = 2
        while i < len(tokens):
            if tokens[i:i + 2] == ["+", "RECT"]:
                layer = tokens[i + 2]
                x1, y1, x2, y2 = (int(tokens[i + k]) for k in (4, 5, 8, 9))
                shapes.append((layer, x1, y1, x2, y2))
                i += 11
            elif tokens[i] == "+":
                j = i + 2
                while j < len(tokens) and tokens[j] != "+":
                    j += 1
                params[tokens[i + 1]] = tokens[i + 2:j]
                i = j
            else:
                i += 1
        if "VIARULE" in params:
            bottom, cut, top = params["LAYERS"]
            cut_x, cut_y = (int(v) for v in params["CUTSIZE"])
            space_x, space_y = (int(v) for v in params["CUTSPACING"])
            rows, columns = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            enclosure = [int(v) for v in params["ENCLOSURE"]]
            offset = [int(v) for v in params.get("OFFSET", ["0"] * 4)]
            origin = [int(v) for v in params.get("ORIGIN", ["0", "0"])]
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for layer, (ex, ey), (ox, oy) in [(bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4]),
                                              (cut, (0, 0), (0, 0))]:
                cx, cy = origin[0] + ox, origin[1] + oy
                shapes.append((layer, cx - span_x // 2 - ex, cy - span_y // 2 - ey,
                               cx + span_x // 2 + ex, cy + span_y // 2 + ey))
        if not shapes:
            raise RouteError(f"via {name} of the routed DEF has no shapes that this check reads")
        vias[name] = shapes
    return vias


def net_wiring(name, tokens, tech, vias):
    """Pieces of a net's routing: wires and patches alone, each via as one piece of its shapes"""
    pieces = []
    i = 0
    while i < len(tokens) and not (tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER")):
        i += 1
    while i < len(tokens):
        if tokens[i] != "+":
            raise RouteError(f"net {name}: unread word {tokens[i]} in the routed DEF")
        if tokens[i + 1] not in ("ROUTED", "FIXED", "COVER"):
            i += 2
            while i < len(tokens) and tokens[i] != "+":
                i += 1
            continue
        layer = tokens[i + 2]
        i += 3
        last = None
        extension = None
        while i < len(tokens) and tokens[i] != "+":
            word = tokens[i]
            if word == "NEW":
                layer, last = tokens[i + 1], None
                i += 2
            elif word == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point_extension = int(values[2]) if len(values) > 2 else None
                width = tech["width"].get(layer)
                if width is None:
                    raise RouteError(f"net {name}: no width for layer {layer}")
                if last is not None:
                    half = width // 2
                    start = half if extension is None else extension
                    stop = half if point_extension is None else point_extension
                    if last[0] == x:
                        low, high = sorted([(last[1], start), (y, stop)])
                        pieces.append([(layer, x - half, low[0] - low[1], x + half, high[0] + high[1])])
                    elif last[1] == y:
                        low, high = sorted([(last[0], start), (x, stop)])
                        pieces.append([(layer, low[0] - low[1], y - half, high[0] + high[1], y + half)])
                    else:
                        raise RouteError(f"net {name}: diagonal wire on {layer}")
                last, extension = (x, y), point_extension
                i = end + 1
            elif word == "RECT":
                end = tokens.index(")", i)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:end] if v not in ("(", ")"))
                pieces.append([(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)])
                i = end + 1
            elif word == "MASK":
                i += 2
            elif word in vias and last is not None:
                pieces.append([(via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                               for via_layer, x1, y1, x2, y2 in vias[word]])
                i += 1
            else:
                raise RouteError(f"net {name}: unread word {word} in the routed DEF")
    return pieces


def transform(rect, place, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2


def read_routed(path, tech, macros):
    """Die, tracks, terminals and wiring of every net in the routed DEF"""
    text = path.read_text()
    units = tech["units"]
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match or int(match.group(1)) != units:
        raise RouteError(f"{path} is not in {units} units per um")
    tracks = re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {CROSS_LAYER} ;", text, re.M)
    if len(tracks) != 1:
        raise RouteError(f"{path} has {len(tracks)} vertical {CROSS_LAYER} track patterns, not one")
    routed = {"tracks": tuple(int(v) for v in tracks[0]), "components": {}, "pins": {}, "nets": {}}
    vias = def_vias(text, tech)

    entries, declared = def_section(text, "COMPONENTS")
    if entries is None or len(entries) != declared:
        raise RouteError(f"{path}: COMPONENTS missing or short of its count")
    for tokens in entries:
        name, master = tokens[1], tokens[2]
        status = next((i for i, word in enumerate(tokens) if word in ("PLACED", "FIXED")), None)
        if status is None or master not in macros or tokens[status + 5] not in ORIENTS:
            raise RouteError(f"{path}: component {name} is unplaced, of an unknown master or turned")
        routed["components"][name] = (master, (int(tokens[status + 2]), int(tokens[status + 3])), tokens[status + 5])

    entries, declared = def_section(text, "PINS")
    if entries is None or len(entries) != declared:
        raise RouteError(f"{path}: PINS missing or short of its count")
    for tokens in entries:
        name = tokens[1]
        layer = tokens.index("LAYER")
        place = next((i for i, word in enumerate(tokens) if word in ("PLACED", "FIXED")), None)
        if place is None or tokens[place + 5] != "N":
            raise RouteError(f"{path}: pin {name} is unplaced or turned")
        rect = [int(tokens[layer + k]) for k in (3, 4, 7, 8)]
        x, y = int(tokens[place + 2]), int(tokens[place + 3])
        routed["pins"][name] = [(tokens[layer + 1], x + rect[0], y + rect[1], x + rect[2], y + rect[3])]

    entries, declared = def_section(text, "NETS")
    if entries is None or len(entries) != declared:
        raise RouteError(f"{path}: NETS missing or short of its count")
    for tokens in entries:
        name = tokens[1]
        terms = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            owner, term = tokens[i + 1], tokens[i + 2]
            if owner == "PIN":
                shapes = routed["pins"][term]
            else:
                master, place, orient = routed["components"][owner]
                macro = macros[master]
                size = [round(v * units) for v in macro["size"]]
                shapes = [(layer, *transform([round(v * units) for v in rect], place, orient, size))
                          for layer, *rect in macro["pins"][term]["shapes"]]
            terms.append((f"{owner}/{term}", shapes))
            i = tokens.index(")", i) + 1
        routed["nets"][name] = {"terms": terms, "pieces": net_wiring(name, tokens[i:], tech, vias)}
    return routed


def touch(a, b):
    """Two boxes on one layer that share more than a corner"""
    if a[0] != b[0]:
        return False
    dx = min(a[3], b[3]) - max(a[1], b[1])
    dy = min(a[4], b[4]) - max(a[2], b[2])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def connected(net):
    """Whether the wiring joins every terminal of a net"""
    nodes = [shapes for _, shapes in net["terms"]] + net["pieces"]
    parent = list(range(len(nodes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if find(i) != find(j) and any(touch(a, b) for a in nodes[i] for b in nodes[j]):
                parent[find(i)] = find(j)
    return len({find(i) for i in range(len(net["terms"]))}) == 1


# Checks of the routed chip

def check_routes(chip, routed, problems):
    units = chip.units
    start, _, step = routed["tracks"]
    if step != chip.pitch or (chip.origin[0] + chip.offset - start) % step:
        raise RouteError(f"the chip's {CROSS_LAYER} tracks (from {start}, step {step}) miss the engine's "
                         f"(from {chip.origin[0] + chip.offset}, step {chip.pitch})")
    outline = (chip.origin[0], chip.origin[1], chip.origin[0] + chip.width, chip.origin[1] + chip.height)
    half = chip.wire // 2

    # Every net of the chip, routed and joined
    written = {name for name, _ in chip.nets}
    missing = sorted(written - set(routed["nets"]))
    if missing:
        problems.append(f"{len(missing)} nets of the chip are not in the routed DEF, first {missing[0]}")
    unrouted = [name for name in sorted(written & set(routed["nets"])) if not routed["nets"][name]["pieces"]]
    opened = [name for name in sorted(written & set(routed["nets"]))
              if routed["nets"][name]["pieces"] and not connected(routed["nets"][name])]
    say(f"nets: {len(routed['nets'])} in the routed DEF, {len(unrouted)} unrouted, {len(opened)} open")
    for kind, names in [("unrouted", unrouted), ("open", opened)]:
        for name in names[:10]:
            problems.append(f"net {name} is {kind}")

    def tracks_under(x1, x2):
        first = (x1 - outline[0] - chip.offset - half) // chip.pitch
        return [track for track in range(first, (x2 - outline[0] - chip.offset + half) // chip.pitch + 2)
                if min(x2, chip.track_x(track) + half) - max(x1, chip.track_x(track) - half) > 0]

    # M7 inside the outline on reserved tracks alone, each crossing net on its own
    off_reserved = off_own = short_span = other_layer = 0
    for name, net in routed["nets"].items():
        own = chip.crossing.get(name)
        used = set()
        spans = []
        below = []
        for piece in net["pieces"] + [shapes for _, shapes in net["terms"]]:
            for layer, x1, y1, x2, y2 in piece:
                inside = min(x2, outline[2]) - max(x1, outline[0]) > 0 and min(y2, outline[3]) - max(y1, outline[1]) > 0
                if not inside:
                    continue
                if layer != CROSS_LAYER:
                    below.append((layer, x1, y1))
                    continue
                tracks = tracks_under(x1, x2)
                if not tracks or any(track % GROUP_TRACKS >= RESERVED_TRACKS for track in tracks):
                    off_reserved += 1
                    problems.append(f"net {name}: {CROSS_LAYER} from x {x1 / units:.3f} to {x2 / units:.3f} um "
                                    f"inside the outline covers track {tracks[:3] or 'none'}, not reserved")
                used.update(tracks)
                spans.append((max(y1, outline[1]), min(y2, outline[3])))
        if own is None:
            continue
        if below:
            other_layer += len(below)
            layers = sorted({layer for layer, _, _ in below})
            problems.append(f"crossing net {name} has {len(below)} shapes on {', '.join(layers)} inside the outline, "
                            f"first at ({below[0][1] / units:.3f}, {below[0][2] / units:.3f})")
        if used != {own}:
            off_own += 1
            problems.append(f"crossing net {name} leaves its track {own}: {CROSS_LAYER} inside the outline on "
                            f"tracks {sorted(used)[:6]}")
        reach = outline[1]
        for low, high in sorted(spans):
            if low <= reach:
                reach = max(reach, high)
        if reach < outline[3]:
            short_span += 1
            problems.append(f"crossing net {name} does not run on {CROSS_LAYER} across the outline "
                            f"(up to {reach / units:.3f} um of {outline[3] / units:.3f})")
    say(f"crossing: {len(chip.crossing)} nets, {off_own} off their own track, {short_span} not across, "
        f"{other_layer} shapes below {CROSS_LAYER} inside the outline, {off_reserved} {CROSS_LAYER} shapes "
        f"off the reserved tracks")


def route(args, lef, work):
    """Route the chip around one abstract and list what is wrong with the result"""
    work.mkdir(parents=True, exist_ok=True)
    for path in [lef, args.tech_lef, args.cell_lef]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise RouteError(f"missing or empty {path}")
    tech = read_tech(args.tech_lef)
    macros = read_macros(args.cell_lef)
    tops = read_macros(lef)
    if len(tops) != 1:
        raise RouteError(f"{lef} holds {len(tops)} macros, not one")
    top = next(iter(tops.values()))
    if BUFFER not in macros:
        raise RouteError(f"no {BUFFER} in {args.cell_lef}")
    macros[top["name"]] = top
    strips = [shape for shape in top["obs"] if shape[0] == CROSS_LAYER]

    # Chip
    chip = Chip(tech, top, args)
    chip.add_crossing()
    chip.add_edges(args.edge_pins)
    units = chip.units
    say(f"{top['name']} {top['size'][0]:g} x {top['size'][1]:g} um from {lef}, {len(strips)} {CROSS_LAYER} "
        f"obstruction shapes")
    say(f"chip: die {chip.die[2] / units:g} x {chip.die[3] / units:g} um, engine at "
        f"({chip.origin[0] / units:g}, {chip.origin[1] / units:g}), routes on {BOTTOM_LAYER} to {TOP_LAYER}")
    say(f"chip: {len(chip.crossing)} crossing nets on tracks {', '.join(map(str, chip.group_tracks))} of each of "
        f"{(chip.track_count + GROUP_TRACKS - 1) // GROUP_TRACKS} groups")
    for edge in "NWES":
        found, chosen = chip.edges[edge]
        say(f"chip: {EDGE_NAMES[edge]} edge, {found} signal pins, {chosen} routed")
    if not any(chosen for _, chosen in chip.edges.values()):
        raise RouteError("the engine has no signal pins on its edges")

    # Route and read back
    files, text = run_router(args, lef, chip, work)
    figures = read_log(text)
    markers = read_drc(files["drc"])
    say(f"global route: {figures['global_nets']} nets, overflow {figures['overflow']}")
    say(f"detailed route: {figures['wire']} um of wire, {figures['vias']} vias, violations after each pass "
        f"{', '.join(map(str, figures['passes']))}")
    routed = read_routed(files["routed"], tech, macros)

    problems = []
    shorts = [marker for marker in markers if "short" in marker["type"].lower()]
    kinds = {}
    for marker in markers:
        kinds[marker["type"]] = kinds.get(marker["type"], 0) + 1
    say(f"drc: {len(markers)} markers in {files['drc'].name}, {len(shorts)} shorts"
        + "".join(f", {count} {kind}" for kind, count in sorted(kinds.items())))
    if len(markers) != figures["passes"][-1]:
        problems.append(f"the DRC report holds {len(markers)} markers, the router's last pass counted "
                        f"{figures['passes'][-1]}")
    for marker in markers[:10]:
        problems.append(f"{marker['type']} of {' '.join(marker.get('sources', []))} at {marker.get('where')}")
    if len(markers) > 10:
        problems.append(f"{len(markers) - 10} more DRC markers")
    check_routes(chip, routed, problems)
    return problems, len(routed["nets"]), len(chip.crossing), files["seconds"]


def verdict(args, lef, work):
    """Route one abstract and print the verdict line: True for a pass, False for a fail, None for no result"""
    try:
        problems, nets, crossing, seconds = route(args, lef, work)
    except (RouteError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"error: {error!r}" if not isinstance(error, RouteError) else f"error: {error}")
        print("ABSTRACT ROUTE FAIL: no routed result")
        return None
    for problem in problems[:40]:
        say(f"error: {problem}")
    if problems:
        print(f"ABSTRACT ROUTE FAIL: {len(problems)} problems after {seconds:.0f} s")
        return False
    print(f"ABSTRACT ROUTE PASS: {nets} nets routed on {BOTTOM_LAYER} to {TOP_LAYER} with no DRC marker and no "
          f"open, {crossing} crossing nets each on its own reserved {CROSS_LAYER} track, {seconds:.0f} s")
    return True


# Variants of an abstract

def write_variant(lef, kind, out, tech):
    """The abstract with its M7 obstruction read at wire width, closed whole, or moved one track east"""
    units = tech["units"]
    wire = tech["width"][CROSS_LAYER] / units
    pitch = float(tech["layers"][CROSS_LAYER]["pitch"])
    lines = Path(lef).read_text().splitlines(keepends=True)
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        raise RouteError(f"no SIZE in {lef}")
    width, height = float(size[1]), float(size[3])
    output = []
    in_obs = in_layer = False
    layers = rects = 0
    for line in lines:
        words = line.replace(";", " ; ").split()
        indent = line[:len(line) - len(line.lstrip())]
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = in_layer = False
        elif in_obs and words[:1] == ["LAYER"]:
            in_layer = words[1] == CROSS_LAYER
            if in_layer:
                layers += 1
                if kind == "rule-width" and "DESIGNRULEWIDTH" not in words:
                    line = f"{indent}LAYER {CROSS_LAYER} DESIGNRULEWIDTH {wire:g} ;\n"
                if kind == "blocked":
                    line += f"{indent} RECT  0 0 {width:g} {height:g} ;\n"
        elif in_layer and words[:1] == ["RECT"]:
            rects += 1
            if kind == "blocked":
                continue
            if kind == "shifted":
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                x1, x2 = min(x1 + pitch, width), min(x2 + pitch, width)
                if x1 >= x2:
                    continue
                line = f"{indent}RECT  {x1:.3f} {y1:g} {x2:.3f} {y2:g} ;\n"
        output.append(line)
    if layers != 1 or rects == 0:
        raise RouteError(f"{lef} has {layers} {CROSS_LAYER} obstruction layers with {rects} shapes, "
                         f"not one layer with shapes")
    Path(out).write_text("".join(output))
    say(f"wrote the {kind} variant of {lef} ({rects} {CROSS_LAYER} obstruction shapes) to {out}")


def selftest(args):
    """The check on the abstract read at wire width, which must pass, and on two broken copies of it"""
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    tech = read_tech(args.tech_lef)
    good = work / "rule_width.lef"
    write_variant(args.lef, "rule-width", good, tech)
    cases = [("rule_width", good, True)]
    for kind in ["blocked", "shifted"]:
        path = work / f"{kind}.lef"
        write_variant(good, kind, path, tech)
        cases.append((kind, path, False))

    # Run every case, since one that goes wrong must not hide how the others fared
    wrong = []
    for name, path, expected in cases:
        say(f"selftest {name}: routing {path}")
        result = verdict(args, path, work / name)
        if result is None:
            wrong.append(f"{name} gave no routed result")
        elif result != expected:
            wrong.append(f"{name} {'passed' if result else 'failed'}, but must {'pass' if expected else 'fail'}")
        say(f"selftest {name}: {'passed' if result else 'failed'}, {'as it must' if result == expected else 'WRONG'}")
    if wrong:
        print(f"ABSTRACT ROUTE SELFTEST FAIL: {'; '.join(wrong)}")
        return 1
    print(f"ABSTRACT ROUTE SELFTEST PASS: the check passed on the abstract read at wire width and failed on "
          f"{', '.join(name for name, _, expected in cases if not expected)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["route", "selftest", "variant"])
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", help=f"cell LEF with {BUFFER}")
    parser.add_argument("--platform")
    parser.add_argument("--openroad", help="command of the router, with its thread count")
    parser.add_argument("--work", help="folder of the run")
    parser.add_argument("--kind", choices=VARIANTS, help="variant to write")
    parser.add_argument("--out", help="LEF of the variant")
    parser.add_argument("--site-name", default="asap7sc7p5t")
    parser.add_argument("--site", type=float, nargs=2, default=[0.054, 0.27])
    parser.add_argument("--margin", type=float, default=17.28, help="die west, north and east of the engine, in um")
    parser.add_argument("--track-offset", type=float, default=0.016, help=f"first {CROSS_LAYER} track from the "
                        f"engine's west edge, in um")
    parser.add_argument("--group-tracks", type=int, nargs="+", default=[0, 15], help="reserved tracks of each "
                        "group that carry a crossing net")
    parser.add_argument("--edge-pins", type=int, default=8, help="pins routed on each edge")
    parser.add_argument("--pin-length", type=float, default=0.256)
    parser.add_argument("--end-iteration", type=int, default=1, help="last pass of the detailed router, from 0")
    parser.add_argument("--timeout", type=int, default=10800)
    args = parser.parse_args()

    try:
        if args.mode == "variant":
            if not (args.kind and args.out):
                parser.error("variant needs --kind and --out")
            write_variant(args.lef, args.kind, args.out, read_tech(args.tech_lef))
            return 0
        if not (args.cell_lef and args.platform and args.openroad and args.work):
            parser.error(f"{args.mode} needs --cell-lef, --platform, --openroad and --work")
        if args.mode == "selftest":
            return selftest(args)
    except RouteError as error:
        say(f"error: {error}")
        print("ABSTRACT ROUTE FAIL: no routed result")
        return 1
    return 0 if verdict(args, args.lef, Path(args.work)) else 1


if __name__ == "__main__":
    sys.exit(main())
