#!/usr/bin/env python3
# Top abstract against the placer, the GDS and the reserved M7 tracks
import argparse
import math
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent

# GDS layers of the kit's metals: drawing, pin and label purposes
METALS = {f"M{number}": number * 10 for number in range(2, 10)} | {"M1": 19}
DRAWING, PIN, LABEL = 0, 251, 2
BOUNDARY = (235, 0)
VIA6 = (65, 0)
GROUP_TRACKS = 48
RESERVED_TRACKS = 16
M7_WIDTH = 0.032

# A buffer at a pin on each edge that holds pins
BUFFER_PINS = {"u_particle_buffer": "part_valid", "u_candidate_buffer": "cand_valid",
               "u_result_buffer": "res_valid", "u_clock_buffer": "clk"}


class ViewError(Exception):
    pass


def say(text):
    print(f"view_abstract: {text}", flush=True)


def write_chip(path):
    """A chip with the engine and one buffer at each of a few of its pins"""
    lines = ["module chip (" + ", ".join(f"{pin}_pad" for pin in BUFFER_PINS.values()) + ");"]
    for pin in BUFFER_PINS.values():
        direction = "output" if pin.startswith("res_") else "input"
        lines.append(f"  {direction} {pin}_pad;")
        lines.append(f"  wire {pin}_net;")
    for buffer, pin in BUFFER_PINS.items():
        if pin.startswith("res_"):
            lines.append(f"  BUFx2_ASAP7_75t_R {buffer} (.A({pin}_net), .Y({pin}_pad));")
        else:
            lines.append(f"  BUFx2_ASAP7_75t_R {buffer} (.A({pin}_pad), .Y({pin}_net));")
    lines.append("  iso_top u_engine (" + ", ".join(f".{pin}({pin}_net)" for pin in BUFFER_PINS.values()) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_dump(path):
    abstract = {"pins": [], "obstructions": [], "buffers": []}
    for line in path.read_text().splitlines():
        fields = line.replace("{", "").replace("}", "").split()
        if fields[:1] == ["origin"] and len(fields) == 4:
            abstract["origin"] = (float(fields[1]), float(fields[2]), fields[3])
        elif fields[:1] == ["size"] and len(fields) == 3:
            abstract["size"] = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["site"] and len(fields) == 3:
            abstract["site"] = (float(fields[1]), float(fields[2]))
        elif fields[:2] == ["tracks", "M7"] and len(fields) == 4:
            abstract["tracks"] = (float(fields[2]), float(fields[3]))
        elif fields[:1] == ["pin"] and len(fields) == 8:
            abstract["pins"].append((fields[1], fields[2], fields[3], *map(float, fields[4:8])))
        elif fields[:1] == ["obstruction"] and len(fields) == 6:
            abstract["obstructions"].append((fields[1], *map(float, fields[2:6])))
        elif fields[:1] == ["buffer"] and len(fields) == 5:
            abstract["buffers"].append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
        else:
            raise ViewError(f"unread line in {path}: {line}")
    for key in ["origin", "size", "site", "tracks"]:
        if key not in abstract:
            raise ViewError(f"{path} has no {key}")
    if not abstract["pins"] or not abstract["obstructions"]:
        raise ViewError(f"{path} has no pins or no obstructions")
    return abstract


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def run_placer(args, work, dump):
    chip = work / "chip.v"
    write_chip(chip)
    size = lef_size(args.top_lef)
    env = {"TECH_LEF": args.tech_lef, "CELL_LEFS": args.cell_lefs, "TOP_LEF": args.top_lef,
           "CHIP_NETLIST": str(chip), "PLATFORM_DIR": args.platform, "PLACE_SITE": args.site,
           "MARGIN": str(args.margin), "DUMP_FILE": str(dump),
           "ENGINE_ORIGIN": f"{args.origin[0]} {args.origin[1]}",
           "BUFFER_PINS": " ".join(f"{buffer} {pin}" for buffer, pin in BUFFER_PINS.items())}
    log = work / "placer.log"
    command = shlex.split(args.openroad) + ["-no_splash", "-exit", "-log", str(log),
                                            str(ROOT / "scripts/view_abstract.tcl")]
    say(f"placer: {' '.join(command)} (iso_top {size[0]:g} x {size[1]:g} um at {args.origin})")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ViewError(f"placer timed out after {args.timeout} s (log {log})")
    say(f"placer: exit {result.returncode} after {time.time() - start:.0f} s")
    text = log.read_text(errors="replace") if log.exists() else ""
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        for line in (errors or text.splitlines()[-10:]):
            print(f"    {line}")
        raise ViewError(f"placer failed (log {log})")
    for line in text.splitlines():
        if line.startswith("abstract:") or "displacement" in line or "Placement Failures" in line:
            print(f"    {line}")


def lef_size(path):
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    raise ViewError(f"no SIZE in {path}")


def gds_view(path):
    """The GDS top cell's outline, labels, pin nets and M7 shapes"""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell("iso_top")
    if top is None:
        raise ViewError(f"no cell iso_top in {path}")
    if len(layout.top_cells()) != 1:
        raise ViewError(f"{path} has {len(layout.top_cells())} top cells")
    dbu = layout.dbu

    def index(layer, datatype):
        return layout.find_layer(layer, datatype)

    # Outline from the boundary layer
    boundary = index(*BOUNDARY)
    if boundary is None:
        raise ViewError(f"no boundary layer {BOUNDARY} in {path}")
    outline = db.Region(top.begin_shapes_rec(boundary)).bbox()

    # Labels of the top cell, by layer
    labels = {}
    for name, number in METALS.items():
        layer = index(number, LABEL)
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels.setdefault(name, []).append((shape.text_string, shape.text_pos))

    # Nets of the pin layers: M4 to M6 by their pin shapes and labels alone,
    # M7 joined to M6 through V6 so that every supply strap takes the net of
    # the one strap that carries its label
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for name in ["M4", "M5", "M6", "M7"]:
        number = METALS[name]
        pins = netlist.make_layer(index(number, PIN), f"{name}.pin") if index(number, PIN) is not None \
            else netlist.make_layer(f"{name}.pin")
        text = netlist.make_text_layer(index(number, LABEL), f"{name}.label") if index(number, LABEL) is not None \
            else netlist.make_text_layer(f"{name}.label")
        netlist.connect(pins)
        netlist.connect(pins, text)
        layers[name] = pins
    drawing7 = netlist.make_layer(index(METALS["M7"], DRAWING), "M7")
    drawing6 = netlist.make_layer(index(METALS["M6"], DRAWING), "M6")
    via6 = netlist.make_layer(index(*VIA6), "V6")
    for layer in [drawing7, drawing6, via6]:
        netlist.connect(layer)
    netlist.connect(drawing7, layers["M7"])
    netlist.connect(drawing6, layers["M6"])
    netlist.connect(drawing6, via6)
    netlist.connect(via6, drawing7)
    netlist.extract_netlist()

    m7_shapes = db.Region(top.begin_shapes_rec(index(METALS["M7"], DRAWING)))
    m7_pins = db.Region(top.begin_shapes_rec(index(METALS["M7"], PIN)))
    # The regions read the layout as they go, so it is kept with them
    return {"layout": layout, "dbu": dbu, "outline": outline, "labels": labels, "netlist": netlist, "layers": layers,
            "m7": m7_shapes, "m7_pins": m7_pins}


def box(dbu, x1, y1, x2, y2):
    return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))


def compare(abstract, gds, problems):
    dbu = gds["dbu"]
    width, height = abstract["size"]

    # Outline
    lef_outline = box(dbu, 0, 0, width, height)
    say(f"outline: LEF {width:g} x {height:g} um, GDS {gds['outline'].to_dtype(dbu)}")
    if gds["outline"] != lef_outline:
        problems.append(f"outline: LEF {lef_outline.to_dtype(dbu)}, GDS {gds['outline'].to_dtype(dbu)}")

    # Every LEF pin shape on metal of its own net in the GDS
    netlist = gds["netlist"]
    pin_names = {pin[0] for pin in abstract["pins"]}
    checked = 0
    for name, use, layer, x1, y1, x2, y2 in abstract["pins"]:
        if layer not in gds["layers"]:
            problems.append(f"pin {name}: on {layer}, a layer without pins in the GDS")
            continue
        shape = box(dbu, x1, y1, x2, y2)
        net = netlist.probe_net(gds["layers"][layer], shape.center())
        net_name = net.expanded_name() if net else None
        covered = netlist.shapes_of_net(net, gds["layers"][layer], True) if net else db.Region()
        checked += 1
        if net_name != name:
            problems.append(f"pin {name}: {layer} ({x1:g}, {y1:g}) ({x2:g}, {y2:g}) lies on "
                            f"{'no GDS pin shape' if net is None else 'net ' + str(net_name)}")
        elif not (db.Region(shape) - covered).is_empty():
            problems.append(f"pin {name}: {layer} ({x1:g}, {y1:g}) ({x2:g}, {y2:g}) is not covered by "
                            f"its GDS pin shapes")
    say(f"pins: {checked} LEF pin shapes of {len(pin_names)} pins probed in the GDS")

    # Every labelled pin of the GDS in the LEF
    labelled = {text for entries in gds["labels"].values() for text, _ in entries}
    say(f"labels: {sum(len(entries) for entries in gds['labels'].values())} in the GDS top cell on "
        f"{', '.join(sorted(gds['labels']))}, {len(labelled)} names")
    for text in sorted(labelled - pin_names):
        problems.append(f"label {text}: a pin of the GDS that the LEF lacks")
    if not labelled:
        problems.append("no labels in the GDS top cell")

    # Reserved M7 tracks clear of the obstruction and of the M7 pins
    offset, pitch = abstract["tracks"]
    offset %= pitch
    count = math.floor((width - offset) / pitch) + 1
    reserved = [offset + track * pitch for track in range(count) if track % GROUP_TRACKS < RESERVED_TRACKS]
    say(f"tracks: M7 from {offset:g} um at {pitch:g} um, {count} tracks, {len(reserved)} reserved")
    m7_obstruction = [shape[1:] for shape in abstract["obstructions"] if shape[0] == "M7"]
    m7_pins = [pin[3:] for pin in abstract["pins"] if pin[2] == "M7"]
    if not m7_obstruction:
        problems.append("no M7 obstruction in the LEF")
    for kind, shapes in [("obstruction", m7_obstruction), ("pin", m7_pins)]:
        hits = 0
        for x1, y1, x2, y2 in shapes:
            for centre in reserved:
                if x1 < centre + M7_WIDTH / 2 - 1e-6 and x2 > centre - M7_WIDTH / 2 + 1e-6:
                    hits += 1
                    if hits <= 5:
                        track = round((centre - offset) / pitch)
                        problems.append(f"M7 {kind} ({x1:g}, {y1:g}) ({x2:g}, {y2:g}) covers reserved track {track}")
        say(f"tracks: {len(shapes)} M7 {kind} shapes, {hits} on a reserved track")

    # Every M7 shape of the GDS that is not a pin under the obstruction
    blocked = db.Region()
    for shape in m7_obstruction:
        blocked.insert(box(dbu, *shape))
    for shape in m7_pins:
        blocked.insert(box(dbu, *shape))
    open_metal = (gds["m7"] - blocked.merged()).merged()
    say(f"M7: {gds['m7'].count()} GDS shapes, {open_metal.count()} pieces outside the obstruction and the pins")
    for polygon in list(open_metal.each())[:5]:
        problems.append(f"M7 GDS shape {polygon.bbox().to_dtype(dbu)} lies outside the LEF's obstruction and pins")
    if not (gds["m7_pins"] - blocked.merged()).is_empty():
        problems.append("an M7 pin shape of the GDS lies outside the LEF's M7 pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True, help="cells, memories and the tile, as the top's flow reads them")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--openroad", required=True, help="command of the placer, with its thread count")
    parser.add_argument("--origin", type=float, nargs=2, default=[17.28, 20.25],
                        help="the engine's origin in the chip, on the site grid and the M7 pitch")
    parser.add_argument("--margin", type=float, default=40.0, help="die around the engine, in um")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    try:
        for path in [args.top_lef, args.gds, args.tech_lef] + args.cell_lefs.split():
            if not Path(path).exists() or Path(path).stat().st_size == 0:
                raise ViewError(f"missing or empty {path}")

        # The abstract in the placer
        dump = work / "abstract.txt"
        dump.unlink(missing_ok=True)
        run_placer(args, work, dump)
        abstract = read_dump(dump)
        x, y, orient = abstract["origin"]
        site_width, row_height = abstract["site"]
        say(f"placer: iso_top at ({x:g}, {y:g}) {orient}, site {site_width:g} x {row_height:g} um, "
            f"{len(abstract['pins'])} pin shapes, {len(abstract['obstructions'])} obstructions")
        if not (on_grid(x, site_width) and on_grid(y, row_height)):
            problems.append(f"iso_top at ({x:g}, {y:g}) is off the site grid")
        for buffer, bx, by, status in abstract["buffers"]:
            inside = x <= bx < x + abstract["size"][0] and y <= by < y + abstract["size"][1]
            say(f"placer: {buffer} at ({bx:g}, {by:g}), {status}")
            if inside:
                problems.append(f"{buffer} was left inside the engine at ({bx:g}, {by:g})")

        # The GDS against the abstract
        say(f"GDS: reading {args.gds}")
        start = time.time()
        gds = gds_view(args.gds)
        say(f"GDS: read and traced in {time.time() - start:.0f} s")
        compare(abstract, gds, problems)
    except (ViewError, OSError, ValueError, RuntimeError) as error:
        say(f"error: {error}")
        print("VIEW ABSTRACT FAIL")
        return 1

    for problem in problems[:40]:
        say(f"error: {problem}")
    if problems:
        print(f"VIEW ABSTRACT FAIL: {len(problems)} problems")
        return 1
    print("VIEW ABSTRACT PASS: placed legally, every pin on its own GDS net, every GDS pin in the LEF, "
          "the reserved M7 tracks open and every other M7 shape blocked")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"view_abstract: crashed: {error!r}")
        print("VIEW ABSTRACT FAIL")
        sys.exit(1)
