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
GROUPS = ["part", "cand", "res", "reg"]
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
    return len(names)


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


def read_summary(path):
    """Slack in ps by group, side and check, and the port count of each group"""
    if not path.exists():
        raise ViewError(f"no summary {path}")
    unit = None
    ports = {}
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["time_unit"] and len(fields) == 2:
            unit = float(fields[1])
        elif fields[:1] == ["ports"] and len(fields) == 4 and fields[1] in GROUPS:
            ports[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[:1] == ["slack"] and len(fields) == 5 and fields[1] in GROUPS and fields[2] in SIDES \
                and fields[3] in CHECKS:
            slacks[tuple(fields[1:4])] = None if fields[4] == "none" else float(fields[4])
        else:
            raise ViewError(f"unread line in {path}: {line}")
    if unit is None or set(ports) != set(GROUPS):
        raise ViewError(f"incomplete summary {path}")
    scale = unit / 1e-12
    return {key: (None if value is None else value * scale) for key, value in slacks.items()}, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="hand-off folder of the top")
    parser.add_argument("--tile-views", required=True, help="hand-off folder of the tile")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES",
                        help="cells and memories of one corner, for the flat netlists")
    parser.add_argument("--sdc", required=True, help="port budgets at the clock ports")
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
        files = [views / "iso_top.v", views / "iso_top.spef", tile_views / "iso_tile.v",
                 tile_views / "iso_tile.spef", Path(args.sdc)]
        files += [views / f"iso_top_{corner}.lib" for corner in corners]
        files += [Path(path) for paths in liberty.values() for path in paths.split()]
        for path in files:
            if not path.exists() or path.stat().st_size == 0:
                raise ViewError(f"missing or empty {path}")

        # Wrapper of the view with the top's own ports
        wrapper = work / "wrapper.v"
        count = write_wrapper(views / "iso_top.v", wrapper)
        say(f"wrapper {wrapper} with {count} ports of iso_top")

        def session(corner, side):
            what = f"{side} at {corner}"
            summary = work / f"{side}_{corner}.summary"
            summary.unlink(missing_ok=True)
            env = {"SIDE": side, "CORNER": corner, "SDC_FILE": str(Path(args.sdc).resolve()),
                   "GROUPS": " ".join(GROUPS), "SUMMARY_FILE": str(summary),
                   "REPORT_PREFIX": str(work / f"{side}_{corner}"),
                   "VIEW_LIBERTY": str(views / f"iso_top_{corner}.lib"), "WRAPPER": str(wrapper),
                   "WRAPPER_MODULE": WRAPPER_MODULE, "LIBERTY": liberty[corner],
                   "TOP_NETLIST": str(views / "iso_top.v"), "TOP_SPEF": str(views / "iso_top.spef"),
                   "TILE_NETLIST": str(tile_views / "iso_tile.v"), "TILE_SPEF": str(tile_views / "iso_tile.spef")}
            say(f"{what}: started")
            log_problems = run_session(args, env, work / f"{side}_{corner}.log", what)
            return log_problems, read_summary(summary)

        # The flat sessions first, since they take longest
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {(corner, side): pool.submit(session, corner, side)
                       for side in ["flat", "view"] for corner in corners}
            for key, future in futures.items():
                log_problems, results[key] = future.result()
                problems += log_problems
    except (ViewError, OSError, ValueError) as error:
        say(f"error: {error}")
        print("VIEW LIBERTY FAIL")
        return 1

    # Table of the view against the flat netlists
    print(f"\niso_top: worst slack in ps at the ports, budgets at the clock ports; the Liberty view in a wrapper "
          f"against the flat netlists (tolerance {args.tolerance:g} ps)")
    print(f"{'Corner':<8}{'Group':<7}{'Side':<6}{'Check':<7}{'Liberty':>10}{'Flat':>10}{'Difference':>12}")
    worst = 0.0
    for corner in corners:
        view_slacks, view_ports = results[(corner, "view")]
        flat_slacks, flat_ports = results[(corner, "flat")]
        for group in GROUPS:
            if view_ports[group] != flat_ports[group]:
                problems.append(f"{corner} {group}: {view_ports[group]} inputs and outputs in the view, "
                                f"{flat_ports[group]} in the netlist")
            compared = 0
            for side in SIDES:
                for check in CHECKS:
                    key = (group, side, check)
                    if key not in view_slacks and key not in flat_slacks:
                        continue
                    view_slack, flat_slack = view_slacks.get(key), flat_slacks.get(key)
                    if view_slack is None or flat_slack is None:
                        text = [f"{value:.1f}" if value is not None else "none" for value in (view_slack, flat_slack)]
                        print(f"{corner:<8}{group:<7}{side:<6}{check:<7}{text[0]:>10}{text[1]:>10}")
                        problems.append(f"{corner} {group} {side} {check}: a path on one side only")
                        continue
                    difference = view_slack - flat_slack
                    worst = max(worst, abs(difference))
                    compared += 1
                    print(f"{corner:<8}{group:<7}{side:<6}{check:<7}{view_slack:>10.1f}{flat_slack:>10.1f}"
                          f"{difference:>+12.1f}")
                    if abs(difference) > args.tolerance:
                        problems.append(f"{corner} {group} {side} {check}: {view_slack:.1f} ps by the Liberty view, "
                                        f"{flat_slack:.1f} ps flat, {difference:+.1f} ps apart")
            if compared == 0:
                problems.append(f"{corner} {group}: no path compared")
    print()
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print(f"VIEW LIBERTY FAIL: {len(problems)} problems")
        return 1
    print(f"VIEW LIBERTY PASS: {', '.join(corners)}, every port group within {args.tolerance:g} ps "
          f"of flat timing (largest {worst:.1f} ps)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"view_liberty: crashed: {error!r}")
        print("VIEW LIBERTY FAIL")
        sys.exit(1)
