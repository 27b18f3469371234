#!/usr/bin/env python3
"""Top hold cells, power and clock arrival by group."""

import argparse
import json
import os
import shlex
import subprocess
import sys

HOLD_GROUPS = ["particle_ingest", "candidate_port", "memory_inputs", "register_port", "scan_shift",
               "tile_inputs", "tile_outputs", "other"]
POWER_GROUPS = ["clock_tree", "registers", "hold_buffers", "other_logic", "tiles", "memories"]
ARRIVAL_GROUPS = ["particle_ingest", "candidate_port", "result_port", "ready_outputs", "register_port_inputs",
                  "register_port_outputs", "registers_clk", "registers_reg_clk", "memories", "tiles"]
WIRES = {"cts": "placement", "global_route": "global_routing", "route": "extracted", "final": "extracted"}


def fail(message):
    print(f"top_budget: {message}")
    print("TOP BUDGET FAIL")
    sys.exit(1)


def parse(text):
    """Read the figures that top_budget.tcl writes; every line must be known."""
    figures = {"hold": {}, "arrival": {}, "power": {}}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "hold_buffers" and len(words) == 3:
            figures["hold"][words[1]] = int(words[2])
        elif kind == "cells" and len(words) == 3 and words[1] == "placed":
            figures["cells"] = int(words[2])
        elif kind == "arrival" and len(words) == 3 and words[2] == "none":
            figures["arrival"][words[1]] = None
        elif kind == "arrival" and len(words) == 9:
            values = [float(word) for word in words[3:]]
            figures["arrival"][words[1]] = {"count": int(words[2]), "late": values[0:3], "early": values[3:6]}
        elif kind == "power_activity" and len(words) == 4:
            figures["activity"] = {"file": words[1], "names": int(words[2]), "matched": int(words[3])}
        elif kind == "power" and len(words) == 5:
            figures["power"][words[1]] = [float(word) for word in words[2:]]
        else:
            raise ValueError(f"unparsed line: {line}")
    missing = [f"hold {group}" for group in HOLD_GROUPS + ["total"] if group not in figures["hold"]]
    missing += [f"arrival {group}" for group in ARRIVAL_GROUPS if group not in figures["arrival"]]
    missing += [f"power {group}" for group in POWER_GROUPS if group not in figures["power"]]
    missing += [key for key in ("cells", "activity") if key not in figures]
    if missing:
        raise ValueError("missing figures: " + ", ".join(missing))
    if sum(figures["hold"][group] for group in HOLD_GROUPS) != figures["hold"]["total"]:
        raise ValueError("hold groups do not add up to the total")
    if figures["activity"]["matched"] == 0:
        raise ValueError("no pin took the workload's activity")
    return figures


def measure(args):
    """Run top_budget.tcl on one stage's database and keep its figures."""
    database = os.path.join(args.build, "iso_top", f"{args.stage}.odb")
    for path in (database, args.activity):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    text_file = args.out + ".txt"
    environment = dict(os.environ, DATABASE=database, SDC_FILE=args.sdc, PLATFORM_DIR=args.platform,
                       WIRES=WIRES[args.stage], CLOCK_LAYER=args.clock_layer, OUT_FILE=text_file,
                       INSTANCE_FILE=args.out + ".groups.tsv",
                       ACTIVITY=args.activity, LIBERTY_SS=args.liberty_ss, LIBERTY_FF=args.liberty_ff,
                       LIBERTY_TT=args.liberty_tt)
    command = shlex.split(args.pnr) + ["-log", args.out + ".log", "scripts/top_budget.tcl"]
    print(f"top_budget: measuring {database} ({WIRES[args.stage]} wires)")
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the layout tool timed out")
    if result.returncode != 0 or not os.path.isfile(text_file):
        fail(f"the layout tool stopped with {result.returncode}; see {args.out}.log")
    try:
        figures = parse(open(text_file).read())
    except ValueError as error:
        fail(str(error))
    figures["label"] = args.label
    figures["stage"] = args.stage
    if args.macro_report:
        figures["macros"] = macro_power(args.macro_report)
    with open(args.out, "w") as stream:
        json.dump(figures, stream, indent=1)
    print(f"top_budget: {figures['hold']['total']} hold cells, {figures['cells']} cells, "
          f"top's own power {own_power(figures):.2f} mW")
    print("TOP BUDGET PASS")


def signoff_power(args):
    """Sign-off's power of each instance, summed by the groups of one measured stage."""
    for path in (args.instances, args.groups):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    groups = {}
    for line in open(args.groups):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {args.groups}: {line.strip()}")
        groups[fields[0].replace("\\", "")] = fields[2]
    sums = {group: 0.0 for group in POWER_GROUPS}
    lines = open(args.instances).read().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances} has no header of instance power")
    unknown = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {args.instances}: {line}")
        name, cell, total = fields[0], fields[1], float(fields[5])
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        group = groups.get(name)
        if group is None:
            unknown.append(name)
            continue
        sums[group] += total * 1e3
    if unknown:
        fail(f"{len(unknown)} instances of the power report are not in the layout, such as {unknown[0]}")
    own = sum(sums[group] for group in ("clock_tree", "registers", "hold_buffers", "other_logic"))
    for group in POWER_GROUPS:
        note = " (Liberty alone)" if group in ("tiles", "memories") else ""
        print(f"top_budget: {group:12s} {sums[group]:8.3f} mW{note}")
    print(f"top_budget: top's own      {own:8.3f} mW")
    if args.out:
        with open(args.out, "w") as stream:
            json.dump({"groups": sums, "own_mw": own}, stream, indent=1)
    print("TOP BUDGET PASS")


def macro_power(report):
    """Tiles and memories as a sign-off report gives them."""
    data = json.load(open(report))
    figures = data.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail(f"{report} has no power_mw or macro_power_mw")
    return {"power_mw": figures["power_mw"], "macro_power_mw": figures["macro_power_mw"]}


def group_power(figures, group):
    return sum(figures["power"][group])


def own_power(figures):
    return sum(group_power(figures, group) for group in ("clock_tree", "registers", "hold_buffers", "other_logic"))


def table(rows, header):
    """A reStructuredText simple table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(args):
    """Write the tables of several measured stages side by side."""
    runs = []
    for path in args.figures:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        runs.append(json.load(open(path)))
    labels = [run["label"] for run in runs]
    out = [".. Generated by scripts/top_budget.py from the figures of scripts/top_budget.tcl; do not edit.", ""]

    out += ["Hold cells by endpoint group", "-" * 28, ""]
    rows = [[group.replace("_", " ")] + [f"{run['hold'][group]:,}" for run in runs] for group in HOLD_GROUPS]
    rows.append(["total"] + [f"{run['hold']['total']:,}" for run in runs])
    rows.append(["placed cells"] + [f"{run['cells']:,}" for run in runs])
    out += [table(rows, ["Group"] + labels), ""]

    out += ["Power at TT by group, mW", "-" * 24, ""]
    rows = [[group.replace("_", " ")] + [f"{group_power(run, group):.2f}" for run in runs]
            for group in ("clock_tree", "registers", "hold_buffers", "other_logic")]
    rows.append(["top's own"] + [f"{own_power(run):.2f}" for run in runs])
    rows.append(["memories, Liberty"] + [f"{group_power(run, 'memories'):.2f}" for run in runs])
    rows.append(["pins with activity"] + [f"{run['activity']['matched']:,}" for run in runs])
    out += [table(rows, ["Group"] + labels), ""]

    title = "Clock arrival, ps: late at SS (min, mean, max) and early at FF (min, mean, max)"
    out += [title, "-" * len(title), ""]
    rows = []
    for group in ARRIVAL_GROUPS:
        row = [group.replace("_", " ")]
        for run in runs:
            arrival = run["arrival"][group]
            if arrival is None:
                row.append("none")
            else:
                row.append("{:.0f} {:.0f} {:.0f} / {:.0f} {:.0f} {:.0f}".format(*arrival["late"], *arrival["early"]))
        rows.append(row)
    out += [table(rows, ["Registers or pins"] + labels), ""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"top_budget: wrote {args.out} with {len(runs)} runs")
    print("TOP BUDGET PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("measure")
    one.add_argument("--build", required=True)
    one.add_argument("--stage", required=True, choices=sorted(WIRES))
    one.add_argument("--label", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--pnr", required=True)
    one.add_argument("--sdc", required=True)
    one.add_argument("--platform", required=True)
    one.add_argument("--clock-layer", default="M5")
    one.add_argument("--activity", required=True)
    one.add_argument("--liberty-ss", required=True)
    one.add_argument("--liberty-ff", required=True)
    one.add_argument("--liberty-tt", required=True)
    one.add_argument("--macro-report")
    one.set_defaults(run=measure)
    power = commands.add_parser("signoff-power")
    power.add_argument("--instances", required=True)
    power.add_argument("--groups", required=True)
    power.add_argument("--out")
    power.set_defaults(run=signoff_power)
    many = commands.add_parser("table")
    many.add_argument("figures", nargs="+")
    many.add_argument("--out", required=True)
    many.set_defaults(run=render)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
