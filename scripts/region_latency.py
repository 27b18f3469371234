#!/usr/bin/env python3
# Region latency on the RTL and the top netlist
import argparse
import json
import textwrap
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["final", "fill", "route", "global_route", "cts", "place"]
LATENCY_LIMIT = 40
RUN = ["+test=workload", "+period_ns=0.891"]
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--top-module", "iso_top_tb"]
GENERATOR = "scripts/region_latency.py"
DESIGN = "design.json"
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$")


class LatencyError(Exception):
    pass


def say(text):
    print(f"region_latency: {text}", flush=True)


def source_commit(record):
    """The checked-out commit, and whether tracked files other than the record differ from it"""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise LatencyError(f"cannot read the source commit: {error}")
    if not commit:
        raise LatencyError("git gives no commit for the source")
    record_name = record.resolve().relative_to(ROOT).as_posix() if record.resolve().is_relative_to(ROOT) else None
    changed = [line[3:].split(" -> ")[-1].strip('"') for line in status if line.strip()]
    changed = [path for path in changed if path != record_name]
    return f"{commit} plus uncommitted changes" if changed else commit


def level_netlist(level_dir, wanted):
    """Give the level's netlist of the wanted stage, or with 'latest' its latest stage"""
    stages = STAGES if wanted == "latest" else [wanted]
    for stage in stages:
        path = level_dir / f"{stage}.v"
        if path.exists():
            return stage, path
    if wanted == "latest":
        raise LatencyError(f"no placed or later netlist in {level_dir}")
    raise LatencyError(f"no {wanted} netlist in {level_dir} (--stage latest takes the latest stage)")


def without_fill(netlist, work):
    """A copy of a netlist without its fill, decap and tap cells, which have no logic"""
    copy = work / f"{netlist.parent.name}_{netlist.name}"
    dropped = 0
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            if PHYSICAL_ONLY.match(line):
                dropped += 1
                continue
            target.write(line)
    say(f"{netlist}: {dropped} fill, decap and tap cells left out in {copy}")
    return copy


def run_logged(command, log, limit, what):
    start = time.time()
    (log.parent / (log.name + ".cmd")).write_text(" ".join(str(part) for part in command) + "\n")
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        raise LatencyError(f"{what} timed out after {limit} s (log {log})")
    seconds = time.time() - start
    say(f"{what}: exit {result.returncode} after {seconds:.0f} s")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"    {line}")
        raise LatencyError(f"{what} failed (log {log})")
    return seconds


def build_and_run(name, sources, models, work, extra_build, extra_run, limit):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + extra_build + ["--Mdir", folder / "obj_dir"] + sources
    for model in models:
        command += ["-v", model]
    say(f"building the {name} bench in {folder}")
    build_seconds = run_logged(command, folder / "build.log", limit, f"{name} build")
    log = folder / "workload.log"
    say(f"running +test=workload on the {name}")
    run_seconds = run_logged([folder / "obj_dir/Viso_top_tb"] + RUN + extra_run, log, 900, f"{name} run")
    return read_latencies(log, name), build_seconds, run_seconds


def run_four_state(sources, models, work, seed, limit):
    folder = work / "netlist_four_state"
    folder.mkdir(parents=True, exist_ok=True)
    command = [ROOT / "tools/sim_netlist_random.sh", str(seed), "iso_top", "--top", "iso_top_tb",
               "--timescale", "1ns/1ps"] + sources
    for model in models:
        command += ["-v", model]
    log = folder / "workload.log"
    say("running +test=workload on the netlist in the four-state simulator, from a random start")
    seconds = run_logged(command + RUN, log, limit, "netlist run")
    return read_latencies(log, "netlist"), 0.0, seconds


def read_latencies(log, name):
    lines = log.read_text(errors="replace").splitlines()
    verdict = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    latencies = {}
    for line in lines:
        match = re.match(r"region (\d+) latency (-?\d+)$", line.strip())
        if match:
            latencies[int(match.group(1))] = int(match.group(2))
    if verdict != ["BENCH PASS"]:
        for line in errors[:10]:
            print(f"    {line}")
        raise LatencyError(f"the {name} run ends with {verdict or 'no verdict'} (log {log})")
    if not latencies:
        raise LatencyError(f"the {name} run printed no region latency (log {log})")
    return latencies


def compare(rtl, gates):
    """List what fails: a region measured on one run only or differing between runs, over the limit,
    or regions whose latencies differ within a run"""
    problems = []
    regions = sorted(set(rtl) | set(gates))
    if not regions:
        problems.append("no region was measured")
    for region in regions:
        a, b = rtl.get(region), gates.get(region)
        print(f"region {region:3d}  RTL {a if a is not None else '--':>3}  netlist {b if b is not None else '--':>3}")
        if a != b:
            problems.append(f"region {region} takes {a} cycles on the RTL and {b} on the netlist")
        elif a > LATENCY_LIMIT:
            problems.append(f"region {region} takes {a} cycles, over {LATENCY_LIMIT}")
    for name, latencies in (("RTL", rtl), ("netlist", gates)):
        if not latencies:
            problems.append(f"no region was measured on the {name}")
        elif len(set(latencies.values())) > 1:
            by_latency = {}
            for region, latency in sorted(latencies.items()):
                by_latency.setdefault(latency, []).append(str(region))
            detail = ", ".join(f"{latency} cycles in region{'s' if len(members) > 1 else ''} {' '.join(members)}"
                               for latency, members in sorted(by_latency.items()))
            problems.append(f"the regions' latencies differ on the {name}: {detail}")
    return problems


def shown(path):
    return path.relative_to(ROOT) if path.is_absolute() and path.is_relative_to(ROOT) else path


def describe_runs(args, top_stage, top_netlist, tile_netlist):
    """The record's account of the two runs"""
    design_text = ""
    if Path(args.design) != Path(DESIGN):
        design_text = f" The RTL and the bench are those that ``{shown(Path(args.design))}`` names."
    if args.rtl_log:
        rtl_text = (f"The RTL's latencies were read from the workload log of an earlier run, "
                    f"``{shown(Path(args.rtl_log))}``.")
    else:
        rtl_text = "The top bench ran ``+test=workload`` in Verilator on the RTL."
    rtl_text += design_text
    if args.netlist_log:
        return (f"{rtl_text} The netlist's latencies were read from the workload log of an earlier run, "
                f"``{shown(Path(args.netlist_log))}``.")
    netlist_tool = "in Verilator" if args.netlist_simulator == "verilator" else "in the four-state simulator"
    final_note = "" if top_stage in ("final", "given") else (
        f" The top has no final netlist yet, so its latest stage, ``{top_stage}``, stands in for it.")
    return (f"{rtl_text} The bench also ran it {netlist_tool} on the top's netlist ``{shown(top_netlist)}`` with "
            f"the tile's netlist ``{shown(tile_netlist)}`` in each of the eight tiles, the kit's cell models, the "
            f"bench's memory model and no delays, from a random start of the top's registers.{final_note} Fill, "
            f"decap and tap cells were left out of copies of the netlists.")


def write_record(path, target, source, runs, rtl, gates, problems, times):
    regions = sorted(set(rtl) | set(gates))
    rows = [("Region", "RTL", "Netlist", "Verdict")]
    for region in regions:
        a, b = rtl.get(region), gates.get(region)
        verdict = "same" if a == b and a is not None and a <= LATENCY_LIMIT else "differs" if a != b else "over"
        rows.append((str(region), str(a if a is not None else "--"), str(b if b is not None else "--"), verdict))
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)
    verdict = "PASS" if not problems else "FAIL"
    what = (f"{runs} Each latency counts clk edges from a region's first particle buffer read to its last "
            f"result beat. The check passes when every region takes the same latency on both runs, that latency "
            f"is the same for every region, and it is at most {LATENCY_LIMIT} cycles.")
    result = f"Result: {verdict}."
    if times:
        result += (f" The RTL took {times['rtl_build']:.0f} s to build (an unchanged build is reused) and "
                   f"{times['rtl_run']:.0f} s to run, the netlist {times['gate_build'] + times['gate_run']:.0f} s "
                   f"to build and run.")
    text = [
        "Region latency on the RTL and the top netlist",
        "=============================================",
        "",
        *textwrap.wrap(f"This file is written by ``{GENERATOR}`` (``make {target}``), so rerun that and "
                       f"edit the script rather than this file. It measured the source of commit {source}.",
                       88, break_on_hyphens=False),
        "",
        *textwrap.wrap(what, 88, break_on_hyphens=False),
        "",
        *table,
        "",
        *textwrap.wrap(result, 88, break_on_hyphens=False),
    ]
    for problem in problems:
        text.append(f"Fault: {problem}.")
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--cells", required=True, help="file that lists the kit's cell models")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--stage", default="final", help="stage of both netlists, or 'latest' for each level's latest")
    parser.add_argument("--work", default=str(ROOT / "build/checks/latency"))
    parser.add_argument("--record", default=str(ROOT / "runs/region_latency.rst"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist-simulator", choices=["verilator", "four-state"], default="verilator")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--rtl-log", help="workload log of an earlier RTL run, read instead of running the RTL")
    parser.add_argument("--netlist-log", help="workload log of an earlier netlist run, read instead of running it")
    parser.add_argument("--design", default=DESIGN, help="design file that names the RTL and the bench")
    parser.add_argument("--top-dir", help="folder of the top's netlists, else BUILD/iso_top")
    parser.add_argument("--target", default="region-latency", help="make target named in the record")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)
    record = Path(args.record)

    try:
        # Source
        source = source_commit(record)
        say(f"source: commit {source}")

        # Sources and netlists
        design_file = ROOT / args.design
        if not design_file.exists():
            raise LatencyError(f"missing design file {args.design}")
        design = json.loads(design_file.read_text())
        bench = design["bench"]["files"]
        rtl_sources = design["files"] + bench
        missing = [path for path in rtl_sources if not (ROOT / path).exists()]
        if missing:
            raise LatencyError(f"{len(missing)} sources that {args.design} names are missing, first {missing[0]}")
        say(f"design {args.design}: {len(design['files'])} RTL files, {len(bench)} bench files")
        models = [line.strip() for line in Path(args.cells).read_text().splitlines() if line.strip()]
        if not models:
            raise LatencyError(f"{args.cells} lists no cell models")
        seq_model = [model for model in models if re.search(r"SEQ_RVT_TT_\d+\.v$", model)]
        if args.top_netlist:
            top_stage, top_netlist = "given", Path(args.top_netlist)
        else:
            top_stage, top_netlist = level_netlist(Path(args.top_dir) if args.top_dir else build / "iso_top",
                                                   args.stage)
        if args.tile_netlist:
            tile_stage, tile_netlist = "given", Path(args.tile_netlist)
        else:
            tile_stage, tile_netlist = level_netlist(build / "iso_tile", args.stage)
        for path in (top_netlist, tile_netlist):
            if not path.exists():
                raise LatencyError(f"missing netlist {path}")
        say(f"top netlist {top_netlist} ({top_stage}), tile netlist {tile_netlist} ({tile_stage})")

        # RTL, as the bench check builds it
        if args.rtl_log:
            rtl, rtl_build, rtl_run = read_latencies(Path(args.rtl_log), "RTL"), 0.0, 0.0
        else:
            rtl, rtl_build, rtl_run = build_and_run("rtl", rtl_sources, seq_model, work, [], [], 1800)
        say(f"RTL: {len(rtl)} regions, latency {min(rtl.values())} to {max(rtl.values())}")

        # Netlist from a random start, no delays
        if args.netlist_log:
            gates, gate_build, gate_run = read_latencies(Path(args.netlist_log), "netlist"), 0.0, 0.0
        else:
            netlists = [without_fill(path, work) for path in (tile_netlist, top_netlist)]
            gate_sources = bench[:-1] + [str(path) for path in netlists] + [bench[-1]]
            if args.netlist_simulator == "verilator":
                gates, gate_build, gate_run = build_and_run(
                    "netlist", gate_sources, models, work,
                    ["--x-initial", "unique", "--x-assign", "unique", "-Wno-PINMISSING", "-Wno-UNOPTFLAT"],
                    ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], args.build_timeout)
            else:
                gates, gate_build, gate_run = run_four_state(gate_sources, models, work, args.seed,
                                                             args.build_timeout)
        say(f"netlist: {len(gates)} regions, latency {min(gates.values())} to {max(gates.values())}")
    except (LatencyError, OSError, KeyError, ValueError) as error:
        say(f"error: {error}")
        print("REGION LATENCY FAIL")
        return 1

    # Compare region by region, then the regions with each other
    problems = compare(rtl, gates)
    times = {"rtl_build": rtl_build, "rtl_run": rtl_run, "gate_build": gate_build, "gate_run": gate_run}
    runs = describe_runs(args, top_stage, top_netlist, tile_netlist)
    write_record(record, args.target, source, runs, rtl, gates, problems,
                 None if args.rtl_log or args.netlist_log else times)
    say(f"record written to {record}")
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print("REGION LATENCY FAIL")
        return 1
    print(f"REGION LATENCY PASS: {len(rtl)} regions, {max(rtl.values())} cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"region_latency: crashed: {error!r}")
        print("REGION LATENCY FAIL")
        sys.exit(1)
