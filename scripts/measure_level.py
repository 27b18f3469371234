#!/usr/bin/env python3
# Figures of a level's latest database
import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["final", "fill", "route", "global_route", "cts", "place"]
WIRES = {"final": "extracted", "fill": "extracted", "route": "extracted", "global_route": "global_routing",
         "cts": "placement", "place": "placement"}
SLVT_LIMIT = 28.0
CLOCKS = {"iso_tile": "clk", "iso_top": "clk reg_clk"}


class MeasureError(Exception):
    pass


def say(text):
    print(f"measure_level: {text}", flush=True)


def measure_corner(args, level_dir, stage, corner, liberty, work):
    out_file = work / f"{args.level}_{stage}_{corner}.values"
    log = work / f"{args.level}_{stage}_{corner}.log"
    out_file.unlink(missing_ok=True)
    env = dict(os.environ, LIBERTY=liberty, DATABASE=str(level_dir / f"{stage}.odb"), CORNER=corner,
               TREE_BUILT="0" if stage == "place" else "1", SDC_FILE=args.sdc, PLATFORM_DIR=args.platform,
               WIRES=WIRES[stage], OUT_FILE=str(out_file))
    command = shlex.split(args.pnr) + ["-log", str(log), str(ROOT / "scripts/measure_level.tcl")]
    say(f"{args.level} {stage} at {corner}: {' '.join(command)}")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise MeasureError(f"{corner} session timed out after {args.timeout} s (log {log})")
    say(f"{corner} session: exit {result.returncode} after {time.time() - start:.0f} s")
    if result.returncode != 0 or not out_file.exists():
        tail = log.read_text(errors="replace").splitlines()[-10:] if log.exists() else []
        for line in tail:
            print(f"    {line}")
        raise MeasureError(f"{corner} session failed (log {log})")
    values = {"clocks": {}, "registers": {}}
    for line in out_file.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock" and len(fields) == 5:
            values["clocks"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
        elif fields[0] == "registers" and len(fields) == 3:
            values["registers"][fields[1]] = int(fields[2])
        elif fields[0] == "unknown_cell":
            raise MeasureError(f"cell {fields[1]} has no known flavour")
        elif len(fields) == 2:
            values[fields[0]] = float(fields[1])
        else:
            raise MeasureError(f"unread line in {out_file}: {line}")
    for key in ("cells_R", "cells_L", "cells_SL", "cell_area_um2", "core_area_um2"):
        if key not in values:
            raise MeasureError(f"{out_file} lacks {key}")
    if not values["registers"]:
        raise MeasureError(f"{out_file} gives no register count of any clock")
    if not values["clocks"]:
        raise MeasureError(f"{out_file} gives no clock arrival")
    return values


def clock_problems(values, corner, expected):
    """List the clocks that reach registers but have no arrival, and the expected clocks that are missing"""
    problems = []
    for clock, count in sorted(values["registers"].items()):
        if clock in values["clocks"]:
            continue
        if count > 0:
            problems.append(f"clock {clock} reaches {count} register clock pins but none has an arrival at {corner}")
        elif clock not in expected:
            say(f"note: clock {clock} reaches no register at {corner}")
    for clock in expected:
        if clock not in values["registers"]:
            problems.append(f"the SDC defines no clock {clock} ({corner} session)")
        elif clock not in values["clocks"] and values["registers"][clock] == 0:
            problems.append(f"clock {clock} reaches no register at {corner}")
    return problems


def pick_stage(level_dir, choice):
    """The stage whose database is read: final unless told otherwise, or the latest one saved"""
    if choice != "latest":
        if not (level_dir / f"{choice}.odb").exists():
            raise MeasureError(f"no {choice} database in {level_dir} (--stage latest takes the latest stage)")
        return choice
    stage = next((name for name in STAGES if (level_dir / f"{name}.odb").exists()), None)
    if stage is None:
        raise MeasureError(f"no placed or later database in {level_dir}")
    return stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["iso_tile", "iso_top"])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--liberty-slow", required=True)
    parser.add_argument("--liberty-fast", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks/measure"))
    parser.add_argument("--report", help="table file, else build/checks/measure_LEVEL.txt")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--stage", choices=STAGES + ["latest"], default="final",
                        help="stage whose database is measured, or the latest saved")
    parser.add_argument("--clocks", help="clocks that must have arrivals, else those of the level")
    parser.add_argument("--top-dir", help="folder of the top's databases, else BUILD/iso_top")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    level_dir = Path(args.build) / args.level
    if args.top_dir:
        if args.level != "iso_top":
            say("error: --top-dir names the top's folder, so it takes level iso_top")
            print(f"MEASURE FAIL: {args.level}")
            return 1
        level_dir = Path(args.top_dir)
    report = Path(args.report) if args.report else ROOT / "build/checks" / f"measure_{args.level}.txt"
    report.parent.mkdir(parents=True, exist_ok=True)

    try:
        stage = pick_stage(level_dir, args.stage)
        for path in [args.sdc] + args.liberty_slow.split() + args.liberty_fast.split():
            if not Path(path).exists():
                raise MeasureError(f"missing input {path}")
        say(f"{args.level}: {'latest ' if args.stage == 'latest' else ''}database {level_dir / (stage + '.odb')}")
        corners = {}
        for corner, liberty in (("ss", args.liberty_slow), ("ff", args.liberty_fast)):
            corners[corner] = measure_corner(args, level_dir, stage, corner, liberty, work)
    except MeasureError as error:
        say(f"error: {error}")
        print(f"MEASURE FAIL: {args.level}")
        return 1

    # Table
    values = corners["ss"]
    cells = int(values["cells_R"] + values["cells_L"] + values["cells_SL"])
    if cells == 0:
        say("error: no cells counted")
        print(f"MEASURE FAIL: {args.level}")
        return 1
    slvt = 100.0 * values["cells_SL"] / cells
    utilization = 100.0 * values["cell_area_um2"] / values["core_area_um2"]
    wires = WIRES[stage]
    clocks_note = "ideal clocks" if stage == "place" else "propagated clocks"
    database = level_dir / f"{stage}.odb" if args.top_dir else f"{stage}.odb"
    lines = [
        f"{args.level} from {database} ({wires} wires, {clocks_note}, no derates)",
        "",
        f"{'Figure':<34}{'Value':>14}",
        f"{'-' * 34}{'-' * 14}",
        f"{'Cells (no taps, fill, decaps)':<34}{cells:>14,}",
        f"{'  RVT':<34}{int(values['cells_R']):>14,}",
        f"{'  LVT':<34}{int(values['cells_L']):>14,}",
        f"{'  SLVT':<34}{int(values['cells_SL']):>14,}",
        f"{'SLVT share, limit 28%':<34}{slvt:>13.1f}%",
        f"{'Macros':<34}{int(values.get('macros', 0)):>14}",
        f"{'Cell area, um2 (with taps, macros)':<34}{values['cell_area_um2']:>14,.1f}",
        f"{'Core area, um2':<34}{values['core_area_um2']:>14,.1f}",
        f"{'Utilization':<34}{utilization:>13.1f}%",
        "",
        f"{'Clock':<10}{'Corner':<8}{'Registers':>10}{'Insertion min':>15}{'Insertion max':>15}{'Skew':>8}",
    ]
    problems = []
    expected = (args.clocks or CLOCKS[args.level]).split()
    for corner in ("ss", "ff"):
        problems += clock_problems(corners[corner], corner, expected)
    for corner in ("ss", "ff"):
        clock_values = corners[corner]["clocks"]
        for clock in sorted(set(corners["ss"]["clocks"]) | set(clock_values)):
            if clock not in clock_values:
                problems.append(f"clock {clock} has no register arrival at {corner}")
                continue
            count, first, last = clock_values[clock]
            lines.append(f"{clock:<10}{corner:<8}{count:>10}{first:>12.1f} ps{last:>12.1f} ps{last - first:>5.1f} ps")
    lines += ["", "Insertion delay is the clock's arrival at the clock pins of the rising-edge flops, clock",
              "gates and macros left out: the earliest early arrival and the latest late one. Skew is",
              "their difference over the whole clock, not the skew of pairs joined by a path."]
    if slvt > SLVT_LIMIT:
        problems.append(f"SLVT is {slvt:.1f}% of the cells, over {SLVT_LIMIT:.0f}%")
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    print(text)
    say(f"table written to {report}")
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print(f"MEASURE FAIL: {args.level}")
        return 1
    print(f"MEASURE PASS: {args.level} from {stage}, SLVT {slvt:.1f}%, utilization {utilization:.1f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"measure_level: crashed: {error!r}")
        print("MEASURE FAIL")
        sys.exit(1)
