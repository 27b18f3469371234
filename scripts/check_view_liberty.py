#!/usr/bin/env python3
# Top Liberty views against flat timing at the ports
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Port groups by the mode of the constraints that time them. The scan
# ports are timed in shift mode, each chain a group of its own.
FUNC_GROUPS = ["part", "cand", "res", "reg", "rst", "reg_rst", "reg_rst_clk"]
MODES = ["func", "shift"]
CLOCKS = ["clk", "reg_clk"]
EDGES = ["rise", "fall"]
CHECKS = ["setup", "hold"]
SIDES = ["in", "out"]
WRAPPER_MODULE = "iso_top_wrapper"
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")


class ViewError(Exception):
    pass


def say(text):
    print(f"view_liberty: {text}", flush=True)


def write_wrapper(netlist, path):
    """A module with the top's ports, each wired straight to one instance of the top"""
    header = []
    closed = False
    with open(netlist) as file:
        for line in file:
            if closed and re.match(r"\s*(wire|assign)\b|\s*\w+\s+\S+\s*\(", line):
                break
            header.append(line)
            closed = closed or ");" in line
    text = "".join(header)
    if not re.match(r"\s*module iso_top\s*\(", text):
        raise ViewError(f"{netlist} does not begin with module iso_top")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w]+)\s*;", text, re.M)
    if not declarations:
        raise ViewError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {WRAPPER_MODULE} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  iso_top u_top ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return {name: width for _, width, name in declarations}


def scan_chains(ports):
    """Groups of the scan chains, one for each bit of scan_in and scan_out"""
    widths = {ports.get(name) for name in ("scan_in", "scan_out")}
    if len(widths) != 1 or None in widths:
        raise ViewError(f"scan_in and scan_out differ or are missing: {widths}")
    width = widths.pop()
    match = re.fullmatch(r"\[(\d+):0\]", width or "[0:0]")
    if not match:
        raise ViewError(f"unread width of the scan ports: {width}")
    return [f"scan{chain}" for chain in range(int(match.group(1)) + 1)]


def liberty_groups(text, kind):
    """(argument, body) of each group of one kind directly inside text"""
    found = []
    depth = 0
    at = 0
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|[{}]')
    while True:
        match = pattern.search(text, at)
        if not match:
            return found
        at = match.end()
        if match.group(0) == "}":
            depth -= 1
            continue
        if match.group(1) is None:
            depth += 1
            continue
        if depth == 0 and match.group(1) == kind:
            inner, close = 1, at
            while inner:
                close += 1
                inner += {"{": 1, "}": -1}.get(text[close - 1], 0)
            found.append((match.group(2), text[at:close - 1]))
            at = close
            continue
        depth += 1


def liberty_insertion(path):
    """The clock tree paths of each clock pin at no input transition, in ps: {(clock, edge): (min, max)}"""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    if not re.search(r'time_unit\s*:\s*"?1ps"?', text):
        raise ViewError(f"{path} is not in ps")
    libraries = liberty_groups(text, "library")
    if len(libraries) != 1:
        raise ViewError(f"no library group in {path}")
    library = libraries[0][1]
    templates = {}
    for name, body in liberty_groups(library, "lu_table_template"):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    cells = liberty_groups(library, "cell")
    if len(cells) != 1:
        raise ViewError(f"expected one cell in {path}")
    pins = dict(liberty_groups(cells[0][1], "pin"))
    found = {}
    for clock in CLOCKS:
        if clock not in pins:
            raise ViewError(f"no pin {clock} in {path}")
        for _, timing in liberty_groups(pins[clock], "timing"):
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", timing)
            if not kind:
                continue
            for edge in EDGES:
                for template, table in liberty_groups(timing, f"cell_{edge}"):
                    inline = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
                    index = [float(value) for value in inline.group(1).split(",")] if inline else templates.get(template)
                    values = [float(value) for value in re.search(r'values\s*\(\s*"([^"]*)"', table).group(1).split(",")]
                    if not index or len(index) != len(values) or index[0] != 0:
                        raise ViewError(f"unread {kind.group(1)} clock tree path of {clock} in {path}")
                    found.setdefault((clock, edge), {})[kind.group(1)] = values[0]
    for clock in CLOCKS:
        for edge in EDGES:
            if set(found.get((clock, edge), {})) != {"min", "max"}:
                raise ViewError(f"{path} lacks the {edge} clock tree paths of {clock}")
    return {key: (value["min"], value["max"]) for key, value in found.items()}


def run_session(args, env, log, what):
    command = shlex.split(args.sta) + ["-no_splash", "-exit", str(ROOT / "scripts/view_liberty.tcl")]
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **env), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{what} timed out after {args.timeout} s (log {log})")
    say(f"{what}: exit {result.returncode} after {time.time() - start:.0f} s")
    if result.returncode != 0:
        for line in log.read_text(errors="replace").splitlines()[-10:]:
            print(f"    {line}")
        raise ViewError(f"{what} failed (log {log})")
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        black_box = re.search(r"module (\S+) not found\. Creating black box", line)
        if black_box and not PHYSICAL_CELLS.match(black_box.group(1)):
            problems.append(f"{what}: no Liberty for {black_box.group(1)}")
        elif line.startswith("Error") or (line.startswith("Warning") and re.search(r"\.(sdc|spef|v) line", line)
                                          and not black_box):
            problems.append(f"{what}: {line.strip()}")
    return problems


def read_summary(path, groups):
    """Slack in ps by group, side and check, the port count of each group, and the flat clock insertion"""
    if not path.exists():
        raise ViewError(f"no summary {path}")
    unit = None
    ports = {}
    slacks = {}
    insertion = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["time_unit"] and len(fields) == 2:
            unit = float(fields[1])
        elif fields[:1] == ["ports"] and len(fields) == 4 and fields[1] in groups:
            ports[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[:1] == ["slack"] and len(fields) == 5 and fields[1] in groups and fields[2] in SIDES \
                and fields[3] in CHECKS:
            slacks[tuple(fields[1:4])] = None if fields[4] == "none" else float(fields[4])
        elif fields[:1] == ["insertion"] and len(fields) == 5 and fields[1] in CLOCKS and fields[2] in EDGES:
            insertion[tuple(fields[1:3])] = None if "none" in fields[3:] else (float(fields[3]), float(fields[4]))
        else:
            raise ViewError(f"unread line in {path}: {line}")
    if unit is None or set(ports) != set(groups):
        raise ViewError(f"incomplete summary {path}")
    scale = unit / 1e-12
    return ({key: (None if value is None else value * scale) for key, value in slacks.items()}, ports,
            {key: (None if value is None else tuple(time * scale for time in value)) for key, value in insertion.items()})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder of the top")
    parser.add_argument("--tile-views", required=True, help="hand-off folder of the tile")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES",
                        help="cells and memories of one corner, for the flat netlists")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="port budgets at the clock ports in func and in shift mode")
    parser.add_argument("--sta", required=True, help="command of the timer, with its thread count")
    parser.add_argument("--jobs", type=int, default=3, help="timer sessions at once")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    tile_views = Path(args.tile_views)

    results = {}
    problems = []
    try:
        liberty = dict(item.split("=", 1) for item in args.liberty)
        corners = list(liberty)
        constraints = {mode: Path(path) for mode, path in (item.split("=", 1) for item in args.sdc)}
        if set(constraints) != set(MODES):
            raise ViewError(f"port budgets needed for {', '.join(MODES)}, given for {', '.join(constraints)}")
        files = [views / "iso_top.v", views / "iso_top.spef", tile_views / "iso_tile.v",
                 tile_views / "iso_tile.spef"] + list(constraints.values())
        files += [views / f"iso_top_{corner}.lib" for corner in corners]
        files += [Path(path) for paths in liberty.values() for path in paths.split()]
        for path in files:
            if not path.exists() or path.stat().st_size == 0:
                raise ViewError(f"missing or empty {path}")

        # Wrapper of the view with the top's own ports
        wrapper = work / "wrapper.v"
        ports = write_wrapper(views / "iso_top.v", wrapper)
        groups = {"func": FUNC_GROUPS, "shift": scan_chains(ports)}
        say(f"wrapper {wrapper} with {len(ports)} ports of iso_top, {len(groups['shift'])} scan chains")

        def session(corner, mode, side):
            what = f"{side} {mode} at {corner}"
            name = f"{side}_{mode}_{corner}"
            summary = work / f"{name}.summary"
            summary.unlink(missing_ok=True)
            env = {"SIDE": side, "CORNER": corner, "SDC_FILE": str(constraints[mode].resolve()),
                   "GROUPS": " ".join(groups[mode]), "SUMMARY_FILE": str(summary),
                   "REPORT_PREFIX": str(work / name), "INSERTION": "1" if mode == "func" else "0",
                   "VIEW_LIBERTY": str(views / f"iso_top_{corner}.lib"), "WRAPPER": str(wrapper),
                   "WRAPPER_MODULE": WRAPPER_MODULE, "LIBERTY": liberty[corner],
                   "TOP_NETLIST": str(views / "iso_top.v"), "TOP_SPEF": str(views / "iso_top.spef"),
                   "TILE_NETLIST": str(tile_views / "iso_tile.v"), "TILE_SPEF": str(tile_views / "iso_tile.spef")}
            say(f"{what}: started")
            log_problems = run_session(args, env, work / f"{name}.log", what)
            return log_problems, read_summary(summary, groups[mode])

        # The flat sessions first, since they take longest
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {(corner, mode, side): pool.submit(session, corner, mode, side)
                       for side in ["flat", "view"] for mode in MODES for corner in corners}
            for key, future in futures.items():
                log_problems, results[key] = future.result()
                problems += log_problems
        insertion = {corner: liberty_insertion(views / f"iso_top_{corner}.lib") for corner in corners}
    except (ViewError, OSError, ValueError) as error:
        say(f"error: {error}")
        print("VIEW LIBERTY FAIL")
        return 1

    # Table of the view against the flat netlists
    print(f"\niso_top: worst slack in ps at the ports, budgets at the clock ports; the Liberty view in a wrapper "
          f"against the flat netlists (tolerance {args.tolerance:g} ps)")
    print(f"{'Corner':<8}{'Mode':<7}{'Group':<13}{'Side':<6}{'Check':<7}{'Liberty':>10}{'Flat':>10}{'Difference':>12}")
    worst = 0.0
    for corner in corners:
        for mode in MODES:
            view_slacks, view_ports, _ = results[(corner, mode, "view")]
            flat_slacks, flat_ports, _ = results[(corner, mode, "flat")]
            for group in groups[mode]:
                if view_ports[group] != flat_ports[group]:
                    problems.append(f"{corner} {group}: {view_ports[group]} inputs and outputs in the view, "
                                    f"{flat_ports[group]} in the netlist")
                compared = 0
                for side in SIDES:
                    for check in CHECKS:
                        key = (group, side, check)
                        view_slack, flat_slack = view_slacks.get(key), flat_slacks.get(key)
                        if view_slack is None and flat_slack is None:
                            continue
                        if view_slack is None or flat_slack is None:
                            text = [f"{value:.1f}" if value is not None else "none" for value in (view_slack, flat_slack)]
                            print(f"{corner:<8}{mode:<7}{group:<13}{side:<6}{check:<7}{text[0]:>10}{text[1]:>10}")
                            problems.append(f"{corner} {group} {side} {check}: a path on one side only")
                            continue
                        difference = view_slack - flat_slack
                        worst = max(worst, abs(difference))
                        compared += 1
                        print(f"{corner:<8}{mode:<7}{group:<13}{side:<6}{check:<7}{view_slack:>10.1f}{flat_slack:>10.1f}"
                              f"{difference:>+12.1f}")
                        if abs(difference) > args.tolerance:
                            problems.append(f"{corner} {group} {side} {check}: {view_slack:.1f} ps by the Liberty "
                                            f"view, {flat_slack:.1f} ps flat, {difference:+.1f} ps apart")
                if compared == 0:
                    problems.append(f"{corner} {group}: no path compared")

    # Clock insertion of the view's clock tree paths against the flat clock pins' arrivals
    print(f"\niso_top: clock insertion in ps, the Liberty view's clock tree paths at no input transition against "
          f"the earliest and latest flat arrival at a clock pin, without derates (tolerance {args.tolerance:g} ps)")
    print(f"{'Corner':<8}{'Clock':<9}{'Edge':<6}{'Bound':<7}{'Liberty':>10}{'Flat':>10}{'Difference':>12}")
    for corner in corners:
        flat = results[(corner, "func", "flat")][2]
        for clock in CLOCKS:
            for edge in EDGES:
                if flat.get((clock, edge)) is None:
                    problems.append(f"{corner} {clock} {edge}: no flat clock insertion")
                    continue
                for bound, view_time, flat_time in zip(["min", "max"], insertion[corner][(clock, edge)],
                                                       flat[(clock, edge)]):
                    difference = view_time - flat_time
                    worst = max(worst, abs(difference))
                    print(f"{corner:<8}{clock:<9}{edge:<6}{bound:<7}{view_time:>10.1f}{flat_time:>10.1f}"
                          f"{difference:>+12.1f}")
                    if abs(difference) > args.tolerance:
                        problems.append(f"{corner} {clock} {edge} {bound} insertion: {view_time:.1f} ps by the "
                                        f"Liberty view, {flat_time:.1f} ps flat, {difference:+.1f} ps apart")
    print()
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print(f"VIEW LIBERTY FAIL: {len(problems)} problems")
        return 1
    print(f"VIEW LIBERTY PASS: {', '.join(corners)}, every port group, scan chain, reset and clock insertion "
          f"within {args.tolerance:g} ps of flat timing (largest {worst:.1f} ps)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"view_liberty: crashed: {error!r}")
        print("VIEW LIBERTY FAIL")
        sys.exit(1)
