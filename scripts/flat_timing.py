#!/usr/bin/env python3
# Flat timing sessions by mode and corner
import argparse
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
STAGES = ["final", "fill", "route", "global_route", "cts", "place"]
WIRES = {"final": "extracted", "fill": "extracted", "route": "extracted", "global_route": "global_routing",
         "cts": "placement", "place": "placement"}
SESSIONS = [("func", "ss"), ("shift", "ss"), ("func", "ff"), ("shift", "ff")]
SHOWN_MISSING = 20
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$")
MISSING_LINE = re.compile(r"loaded net (\S+) has no parasitics from (\S+) to (\S+)$")


class TimingError(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def run_session(args, script, env, log, what):
    command = shlex.split(args.pnr) + ["-log", str(log), str(ROOT / script)]
    say(f"{what}: {' '.join(command)}")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise TimingError(f"{what} timed out after {args.timeout} s (log {log})")
    say(f"{what}: exit {result.returncode} after {time.time() - start:.0f} s")
    if result.returncode != 0:
        for line in (log.read_text(errors="replace").splitlines()[-10:] if log.exists() else []):
            print(f"    {line}")
        raise TimingError(f"{what} failed (log {log})")


def pick_stage(level_dir, level, choice):
    """The stage whose database is read: final unless told otherwise, or the latest one saved"""
    if choice != "latest":
        if not (level_dir / f"{choice}.odb").exists():
            raise TimingError(f"no {choice} database of {level} in {level_dir} (--stage latest takes the latest stage)")
        return choice
    stage = next((name for name in STAGES if (level_dir / f"{name}.odb").exists()), None)
    if stage is None:
        raise TimingError(f"no placed or later database of {level} in {level_dir}")
    return stage


def level_parasitics(args, level, work):
    """The SPEF and netlist of a level's database, written here unless current"""
    level_dir = Path(args.top_dir) if level == "iso_top" and args.top_dir else Path(args.build) / level
    stage = pick_stage(level_dir, level, args.stage)
    database = level_dir / f"{stage}.odb"
    spef = work / f"{level}.{stage}.spef"
    netlist = work / f"{level}.{stage}.v"
    if spef.exists() and netlist.exists() and spef.stat().st_mtime > database.stat().st_mtime:
        say(f"{level}: {spef} is newer than {database}, kept")
    else:
        spef.unlink(missing_ok=True)
        env = {"LIBERTY": args.liberty_slow, "DATABASE": str(database), "WIRES": WIRES[stage],
               "SPEF_FILE": str(spef), "NETLIST_FILE": str(netlist), "PLATFORM_DIR": args.platform}
        run_session(args, "scripts/write_parasitics.tcl", env, work / f"{level}.parasitics.log",
                    f"{level} parasitics from {stage} ({WIRES[stage]})")
    if not spef.exists() or spef.stat().st_size == 0 or not netlist.exists():
        raise TimingError(f"no parasitics or netlist of {level} in {work}")
    return stage, netlist, spef


def number(text):
    """A finite value, else None for INF, NaN or text that is no number"""
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_summary(path):
    slack = {}
    boundary = {}
    parasitics = {"counts": None, "missing": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["slack"] and len(fields) == 4:
            slack[fields[1]] = (fields[2], fields[3])
        elif fields[:1] == ["parasitics"] and len(fields) == 5 and all(field.isdigit() for field in fields[1:]):
            parasitics["counts"] = [int(field) for field in fields[1:]]
        elif fields[:1] == ["missing"] and len(fields) == 4:
            parasitics["missing"].append(tuple(fields[1:]))
        elif fields[:1] == ["boundary"] and len(fields) == 4:
            value = None if fields[3] == "none" else number(fields[3])
            if value is None and fields[3] != "none":
                raise TimingError(f"no finite boundary slack in {path}: {line}")
            boundary[(fields[1], fields[2])] = value
        else:
            raise TimingError(f"unread line in {path}: {line}")
    return slack, boundary, parasitics


def judge_parasitics(mode, corner, parasitics):
    """Problems of one session's parasitics: a load that no network joins to its driver"""
    if parasitics["counts"] is None:
        return [f"{mode} {corner} wrote no count of nets without parasitics"]
    nets, loads, unannotated, missing = parasitics["counts"]
    say(f"{mode} at {corner}: {unannotated} drivers without parasitics, {nets} nets at tile pins with {loads} loads, "
        f"{missing} loads without parasitics")
    if missing != len(parasitics["missing"]):
        return [f"{mode} {corner} counts {missing} loads without parasitics but lists {len(parasitics['missing'])}"]
    if nets == 0 or loads == 0:
        return [f"{mode} {corner} found no net at a tile pin"]
    problems = [f"{mode} {corner}: loaded net {net} has no parasitics from {driver} to {load}"
                for net, driver, load in parasitics["missing"][:SHOWN_MISSING]]
    if missing > SHOWN_MISSING:
        problems.append(f"{mode} {corner}: {missing} loads without parasitics in all")
    return problems


def judge(results, sessions):
    """Print the table and list what fails: a missing or infinite slack, a violation, no boundary path"""
    problems = []
    for mode, corner in sessions:
        problems += judge_parasitics(mode, corner, results[(mode, corner)][2])
    print(f"\n{'Mode':<7}{'Corner':<8}{'Check':<7}{'WNS ps':>10}{'TNS ps':>12}"
          f"{'Into tiles':>12}{'Out of tiles':>14}")
    expected = {"ss": ["setup", "hold"], "ff": ["hold"]}
    for mode, corner in sessions:
        slack, boundary, _ = results[(mode, corner)]
        for kind in expected[corner]:
            if kind not in slack:
                problems.append(f"{mode} {corner} has no {kind} slack")
                continue
            worst_text, total_text = slack[kind]
            worst, total = number(worst_text), number(total_text)
            if worst is None or total is None:
                print(f"{mode:<7}{corner:<8}{kind:<7}{worst_text:>10}{total_text:>12}")
                problems.append(f"{mode} {corner} {kind}: worst slack {worst_text}, total {total_text}, "
                                f"not both finite")
                continue
            into = boundary.get((kind, "into"))
            out_of = boundary.get((kind, "out_of"))
            text = [f"{value:.1f}" if value is not None else "none" for value in (into, out_of)]
            print(f"{mode:<7}{corner:<8}{kind:<7}{worst:>10.1f}{total:>12.1f}{text[0]:>12}{text[1]:>14}")
            if worst < 0:
                problems.append(f"{mode} {corner} {kind}: worst slack {worst:.1f} ps, total {total:.1f} ps")
            if into is None or out_of is None:
                problems.append(f"{mode} {corner} {kind}: no path found across the tile boundary")
    return problems


def spef_nets(path):
    """Each net of a SPEF as its key, name and connections (kind, instance, pin, direction, cell)"""
    names = {}
    nets = []
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*NAME_MAP":
                section = "map"
            elif fields[0] == "*D_NET":
                nets.append((fields[1], names.get(fields[1], fields[1]), []))
                section = None
            elif fields[0] == "*CONN":
                section = "conn"
            elif section == "map" and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif section == "conn" and fields[0] in ("*P", "*I"):
                cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                if fields[0] == "*P":
                    nets[-1][2].append(("P", None, names.get(fields[1], fields[1]), fields[2], cell))
                else:
                    instance, pin = fields[1].rsplit(":", 1)
                    nets[-1][2].append(("I", names.get(instance, instance), pin, fields[2], cell))
            elif fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = None
    return nets


def first_net(nets, wanted):
    """The first net with simple names whose connections sort as wanted: ports, drivers, loads, tile pins"""
    for key, name, connections in nets:
        if not SIMPLE_NAME.match(name) or any(instance and not SIMPLE_NAME.match(instance)
                                              for _, instance, _, _, _ in connections):
            continue
        ports = [direction for kind, _, _, direction, _ in connections if kind == "P"]
        cells = [(direction, cell) for kind, _, _, direction, cell in connections if kind == "I"]
        drivers = [cell for direction, cell in cells if direction == "O" and cell != "iso_tile"]
        loads = [cell for direction, cell in cells if direction == "I" and cell != "iso_tile"]
        tile_pins = [direction for direction, cell in cells if cell == "iso_tile"]
        if (sorted(ports), len(drivers), len(loads), tile_pins) == wanted:
            return key, name, connections
    raise TimingError(f"no net for the self-test with ports, drivers, loads and tile pins {wanted}")


def drop_net(source, target, key):
    """Copy a SPEF without one net"""
    dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as copy:
        for line in spef:
            if line.startswith("*D_NET ") and line.split()[1] == key:
                skipping = True
                dropped += 1
            if not skipping:
                copy.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != 1:
        raise TimingError(f"{dropped} nets {key} in {source}")


def child_command(args, work, sessions=None):
    command = [sys.executable, str(Path(__file__).resolve()), "--build", args.build, "--pnr", args.pnr,
               "--liberty-slow", args.liberty_slow, "--liberty-fast", args.liberty_fast,
               "--func-sdc", args.func_sdc, "--shift-sdc", args.shift_sdc, "--platform", args.platform,
               "--work", str(work), "--timeout", str(args.timeout), "--stage", args.stage]
    if args.top_dir:
        command += ["--top-dir", args.top_dir]
    if sessions:
        command += ["--sessions"] + sessions
    return command


def run_child(args, work, sessions=None):
    """Run the check in a folder of its own, and return its exit code and output"""
    shown = ", ".join(sessions) if sessions else "every session"
    say(f"self-test: running the check in {work} on {shown}")
    start = time.time()
    try:
        result = subprocess.run(child_command(args, work, sessions), cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout * 6)
    except subprocess.TimeoutExpired:
        raise TimingError(f"the check in {work} timed out")
    (work / "check.out").write_text(result.stdout)
    say(f"self-test: exit {result.returncode} after {time.time() - start:.0f} s, output in {work}/check.out")
    return result.returncode, result.stdout


def selftest(args):
    """Show that the check fails on each net taken out of the parasitics, and passes on the whole ones"""
    work = Path(args.work)
    failures = []
    try:
        # Whole parasitics
        good = work / "good"
        shutil.rmtree(good, ignore_errors=True)
        good.mkdir(parents=True)
        code, output = run_child(args, good)
        if code != 0 or "FLAT TIMING PASS" not in output:
            failures.append(f"the whole parasitics did not pass (exit {code})")
        top_dir = Path(args.top_dir) if args.top_dir else Path(args.build) / "iso_top"
        files = {}
        for level, level_dir in (("iso_tile", Path(args.build) / "iso_tile"), ("iso_top", top_dir)):
            stage = pick_stage(level_dir, level, args.stage)
            files[level] = [good / f"{level}.{stage}.spef", good / f"{level}.{stage}.v"]
            if not all(path.exists() for path in files[level]):
                raise TimingError(f"the check in {good} wrote no parasitics or netlist of {level}")

        # One net taken out at a time. A tile net is missing in all eight
        # tiles, and a net into or out of the tiles keeps its other side.
        tile_nets = spef_nets(files["iso_tile"][0])
        top_nets = spef_nets(files["iso_top"][0])
        tiles = sorted({instance for _, _, connections in top_nets
                        for _, instance, _, _, cell in connections if cell == "iso_tile"})
        if len(tiles) != 8:
            raise TimingError(f"the top's parasitics name {len(tiles)} tiles, not 8")
        cases = []
        key, name, connections = first_net(tile_nets, (["I"], 0, 1, []))
        loads = {f"{tile}/{instance}/{pin}" for tile in tiles
                 for kind, instance, pin, direction, _ in connections if kind == "I"}
        cases.append(("tile_input", f"the tile's side of input {name}", "iso_tile", key, 2, loads))
        key, name, connections = first_net(tile_nets, (["O"], 1, 0, []))
        drivers = {f"{tile}/{instance}/{pin}" for tile in tiles
                   for kind, instance, pin, direction, _ in connections if kind == "I"}
        cases.append(("tile_output", f"the tile's side of output {name}", "iso_tile", key, 1, drivers))
        key, name, connections = first_net(tile_nets, ([], 1, 1, []))
        loads = {f"{tile}/{instance}/{pin}" for tile in tiles
                 for kind, instance, pin, direction, _ in connections if kind == "I" and direction == "I"}
        cases.append(("tile_net", f"net {name} inside the tile", "iso_tile", key, 2, loads))
        key, name, connections = first_net(top_nets, ([], 1, 0, ["I"]))
        cases.append(("top_input", f"the top's side of net {name} into a tile", "iso_top", key, 0, {name}))
        key, name, connections = first_net(top_nets, ([], 1, 1, []))
        cases.append(("top_net", f"net {name} of the top", "iso_top", key, 0, {name}))

        for case, what, level, key, field, expected in cases:
            folder = work / case
            shutil.rmtree(folder, ignore_errors=True)
            folder.mkdir(parents=True)
            for path in files["iso_tile"] + files["iso_top"]:
                if path != files[level][0]:
                    os.link(path, folder / path.name)
            drop_net(files[level][0], folder / files[level][0].name, key)
            say(f"self-test: {case}: {what} taken out")
            code, output = run_child(args, folder, ["func_ss"])
            reported = [match.groups() for match in map(MISSING_LINE.search, output.splitlines()) if match]
            for line in output.splitlines():
                if MISSING_LINE.search(line) or line.startswith("FLAT TIMING"):
                    print(f"    {line}")
            found = {triple[field] for triple in reported}
            if code != 1 or "FLAT TIMING FAIL" not in output:
                failures.append(f"{case}: the check did not fail (exit {code})")
            elif found != expected:
                failures.append(f"{case}: the check named {sorted(found)} rather than {sorted(expected)}")
            else:
                say(f"self-test: {case}: failed as it should, naming {len(expected)} of {len(expected)}")
    except (TimingError, OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        say(f"self-test error: {failure}")
    if failures:
        print("FLAT TIMING SELFTEST FAIL")
        return 1
    print(f"FLAT TIMING SELFTEST PASS: {len(cases)} inputs with a net taken out failed, the whole parasitics passed")
    return 0

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--liberty-slow", required=True, help="cells and memories at SS")
    parser.add_argument("--liberty-fast", required=True, help="cells and memories at FF")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks/flat_timing"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--stage", choices=STAGES + ["latest"], default="final",
                        help="stage whose databases are timed, or the latest saved of each level")
    parser.add_argument("--top-dir", help="folder of the top's databases, else BUILD/iso_top")
    parser.add_argument("--sessions", nargs="+", choices=[f"{mode}_{corner}" for mode, corner in SESSIONS],
                        help="time these sessions alone")
    parser.add_argument("--selftest", action="store_true",
                        help="run the check on copies of the parasitics with one net taken out, and on the whole ones")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args)
    sessions = [(mode, corner) for mode, corner in SESSIONS
                if args.sessions is None or f"{mode}_{corner}" in args.sessions]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    results = {}
    try:
        for path in [args.func_sdc, args.shift_sdc] + args.liberty_slow.split() + args.liberty_fast.split():
            if not Path(path).exists():
                raise TimingError(f"missing input {path}")

        # Parasitics of both levels
        tile_stage, tile_netlist, tile_spef = level_parasitics(args, "iso_tile", work)
        top_stage, top_netlist, top_spef = level_parasitics(args, "iso_top", work)
        say(f"tile from {tile_stage} ({WIRES[tile_stage]} wires), top from {top_stage} ({WIRES[top_stage]} wires)")
        if top_stage not in ("final", "fill", "route"):
            say(f"note: the top is not routed; its wires are estimated from its {top_stage} database")

        # One session for each mode and corner
        for mode, corner in sessions:
            summary = work / f"{mode}_{corner}.summary"
            summary.unlink(missing_ok=True)
            env = {"LIBERTY": args.liberty_slow if corner == "ss" else args.liberty_fast,
                   "TILE_NETLIST": str(tile_netlist), "TOP_NETLIST": str(top_netlist),
                   "TILE_SPEF": str(tile_spef), "TOP_SPEF": str(top_spef),
                   "SDC_FILE": args.func_sdc if mode == "func" else args.shift_sdc,
                   "TREE_BUILT": "0" if top_stage == "place" else "1", "MODE": mode, "CORNER": corner,
                   "SUMMARY_FILE": str(summary), "REPORT_PREFIX": str(work / f"{mode}_{corner}"),
                   "PLATFORM_DIR": args.platform}
            run_session(args, "scripts/flat_timing.tcl", env, work / f"{mode}_{corner}.log", f"{mode} at {corner}")
            if not summary.exists():
                raise TimingError(f"{mode} at {corner} wrote no summary")
            results[(mode, corner)] = read_summary(summary)
    except (TimingError, OSError, ValueError) as error:
        say(f"error: {error}")
        print("FLAT TIMING FAIL")
        return 1

    # Tables
    problems = judge(results, sessions)
    print(f"\nWorst paths across the tile boundary: {work}/MODE_CORNER.CHECK.into.rpt and .out_of.rpt")
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print("FLAT TIMING FAIL")
        return 1
    print(f"FLAT TIMING PASS: tile from {tile_stage}, top from {top_stage}, every loaded net with parasitics")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"flat_timing: crashed: {error!r}")
        print("FLAT TIMING FAIL")
        sys.exit(1)
