#!/usr/bin/env python3
# Hand-off timing views against sign-off
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]

# The slow corner first, as in the session that wrote the constraints
CORNER_ORDER = ["ss", "tt", "ff"]
CHECKS = ["setup", "hold"]

# Cells with no timing, which the netlist keeps for the layout
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")


class ViewError(Exception):
    pass


def say(text):
    print(f"view_timing: {text}", flush=True)


def reference_slacks(report_path):
    """Sign-off's worst slack in ps by mode, corner and check"""
    path = Path(report_path)
    if not path.exists():
        raise ViewError(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures")
    if not isinstance(figures, dict):
        raise ViewError(f"{path} has no figures")
    slacks = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns", name)
        if match:
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                raise ViewError(f"{path}: {name} is {value!r}")
            check, mode, corner = match.groups()
            if corner.lower() not in CORNER_ORDER:
                raise ViewError(f"{path}: unknown corner in {name}")
            slacks[(mode, corner.lower(), check)] = value * 1000.0
    sessions = sorted({(mode, corner) for mode, corner, _ in slacks},
                      key=lambda session: (MODES.index(session[0]) if session[0] in MODES else len(MODES),
                                           CORNER_ORDER.index(session[1])))
    for mode, corner in sessions:
        for check in CHECKS:
            if (mode, corner, check) not in slacks:
                raise ViewError(f"{path} has no {check} slack of {mode} at {corner}")
    if {mode for mode, _ in sessions} != set(MODES) or not {"ss", "ff"} <= {corner for _, corner in sessions}:
        raise ViewError(f"{path} lacks the slacks of a mode or of SS or FF: {sessions}")
    return slacks, sessions


def run_session(args, env, log, what):
    command = shlex.split(args.sta) + ["-no_splash", "-exit", str(ROOT / "scripts/view_timing.tcl")]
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


def read_log(log, what):
    """Fail on an error, an SDC line the timer did not take, or a cell missing from the Liberty"""
    problems = []
    for line in log.read_text(errors="replace").splitlines():
        black_box = re.search(r"module (\S+) not found\. Creating black box", line)
        if black_box and not PHYSICAL_CELLS.match(black_box.group(1)):
            problems.append(f"{what}: no Liberty for {black_box.group(1)}")
        elif re.match(r"^(Error|Warning)", line) and (".sdc" in line or ".spef" in line):
            problems.append(f"{what}: {line.strip()}")
        elif line.startswith("Error"):
            problems.append(f"{what}: {line.strip()}")
    return problems


def read_summary(path, corners):
    """Slack in ps by corner and check, the count of loaded nets without parasitics, and each clock's
    register nearest the mean arrival"""
    slacks = {}
    unit = None
    unannotated = None
    nearest = {}
    if not path.exists():
        raise ViewError(f"no summary {path}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["time_unit"] and len(fields) == 2:
            unit = float(fields[1])
        elif fields[:1] == ["unannotated"] and len(fields) == 2:
            unannotated = int(fields[1])
        elif fields[:1] == ["reference"] and len(fields) == 3:
            nearest[fields[1]] = None if fields[2] == "none" else pin_name(fields[2])
        elif fields[:1] == ["slack"] and len(fields) == 4 and fields[1] in corners and fields[2] in CHECKS:
            slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        else:
            raise ViewError(f"unread line in {path}: {line}")
    if unit is None or unannotated is None or not nearest or len(slacks) != len(corners) * len(CHECKS):
        raise ViewError(f"incomplete summary {path}")
    scale = unit / 1e-12
    return {key: (None if value is None else value * scale) for key, value in slacks.items()}, unannotated, nearest


def pin_name(text):
    return text.replace("\\", "")


def written_references(path):
    """The reference pins of each clock's port budgets in written constraints"""
    found = {}
    for line in path.read_text().splitlines():
        if not re.match(r"set_(input|output)_delay ", line):
            continue
        clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)\}?\]", line)
        if clock is None:
            raise ViewError(f"unread port budget in {path}: {line[:120]}")
        reference = re.search(r"-reference_pin \[get_pins \{?([^}\]]+(?:\][^}\]]*)*)\}?\]", line)
        pins = found.setdefault(clock.group(1), set())
        pins.add(pin_name(reference.group(1)) if reference else None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--reference", required=True, help="sign-off report.json with the reference slacks")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES",
                        help="Liberty of one corner: cells, and at the top the macros")
    parser.add_argument("--sta", required=True, help="command of the timer, with its thread count")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference in ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--arrival-procs", required=True,
                        help="Tcl file with at_mean_arrival, as the level's constraints source it")
    parser.add_argument("--macros", default="", help="cells of the level's macros, which the mean leaves out")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    level = args.level

    results = {}
    problems = []
    try:
        # Hand-off files for every session that sign-off times, and the kit's Liberty
        reference, sessions = reference_slacks(args.reference)
        say(f"{level}: sign-off times {', '.join(f'{mode} at {corner}' for mode, corner in sessions)} "
            f"({args.reference})")
        files = {"netlist": views / f"{level}.v", "spef": views / f"{level}.spef"}
        files.update({session: views / f"{level}_{session[0]}_{session[1]}.sdc" for session in sessions})
        liberty = dict(item.split("=", 1) for item in args.liberty)
        for mode, corner in sessions:
            if corner not in liberty:
                raise ViewError(f"no Liberty given for {corner}")
        for path in list(files.values()) + [Path(p) for files_of_corner in liberty.values() for p in files_of_corner.split()]:
            if not path.exists() or path.stat().st_size == 0:
                raise ViewError(f"missing or empty {path}")

        # One timer session for each mode and corner, with the constraints written for that corner
        def session(mode, corner):
            what = f"{level} {mode} at {corner}"
            summary = work / f"{mode}_{corner}.summary"
            summary.unlink(missing_ok=True)
            log = work / f"{mode}_{corner}.log"
            env = {"CORNERS": corner, "LEVEL": level, "NETLIST": str(files["netlist"]),
                   "SPEF": str(files["spef"]), "SDC_FILE": str(files[(mode, corner)]), "MODE": mode,
                   "SUMMARY_FILE": str(summary), "REPORT_PREFIX": str(work / mode),
                   f"LIBERTY_{corner}": liberty[corner], "ARRIVAL_PROCS": args.arrival_procs,
                   "MACRO_CELLS": args.macros}
            say(f"{what}: started")
            run_session(args, env, log, what)
            return read_log(log, what), read_summary(summary, [corner])

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {key: pool.submit(session, *key) for key in sessions}
            for (mode, corner), future in futures.items():
                log_problems, (slacks, unannotated, nearest) = future.result()
                problems += log_problems
                what = f"{level} {mode} at {corner}"
                if unannotated:
                    problems.append(f"{what}: {unannotated} loaded nets without parasitics")
                results[(mode, corner)] = {check: slacks[(corner, check)] for check in CHECKS}

                # Each port budget must count from the register that sign-off's constraints take at this corner
                written = written_references(files[(mode, corner)])
                for clock, pin in sorted(nearest.items(), key=lambda item: item[0]):
                    pins = written.get(clock, set())
                    if pins == {pin}:
                        say(f"{what}: {clock} budgets from {pin}, the register nearest the mean arrival")
                    elif pin is None and not pins:
                        say(f"{what}: {clock} has no port budget")
                    else:
                        names = ", ".join(sorted(str(name) for name in pins)) or "no port budget"
                        problems.append(f"{what}: {clock} budgets count from {names}, the register nearest the "
                                        f"mean arrival is {pin}")
                for clock in sorted(set(written) - set(nearest)):
                    problems.append(f"{what}: port budgets on {clock}, which the session does not know")
    except (ViewError, OSError, ValueError) as error:
        say(f"error: {error}")
        print(f"VIEW TIMING FAIL: {level}")
        return 1

    # Table against sign-off
    print(f"\n{level}: worst slack in ps, sign-off against the hand-off views read back "
          f"(tolerance {args.tolerance:g} ps)")
    print(f"{'Mode':<7}{'Corner':<8}{'Check':<7}{'Sign-off':>10}{'Views':>10}{'Difference':>12}")
    worst = 0.0
    for mode, corner in sessions:
        for check in CHECKS:
            signoff = reference[(mode, corner, check)]
            views_slack = results[(mode, corner)][check]
            if views_slack is None:
                print(f"{mode:<7}{corner:<8}{check:<7}{signoff:>10.1f}{'none':>10}")
                problems.append(f"{level} {mode} at {corner}: no {check} path in the views")
                continue
            difference = views_slack - signoff
            worst = max(worst, abs(difference))
            print(f"{mode:<7}{corner:<8}{check:<7}{signoff:>10.1f}{views_slack:>10.1f}{difference:>+12.1f}")
            if abs(difference) > args.tolerance:
                problems.append(f"{level} {mode} at {corner}: {check} slack {views_slack:.1f} ps from the views, "
                                f"{signoff:.1f} ps at sign-off, {difference:+.1f} ps apart")
    print()
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print(f"VIEW TIMING FAIL: {level}, {len(problems)} problems")
        return 1
    print(f"VIEW TIMING PASS: {level}, every slack within {args.tolerance:g} ps of sign-off (largest {worst:.1f} ps)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"view_timing: crashed: {error!r}")
        print("VIEW TIMING FAIL")
        sys.exit(1)
