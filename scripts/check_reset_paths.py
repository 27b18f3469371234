#!/usr/bin/env python3
"""Reset paths of the engine's RTL"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Where a raw reset may end. The domain synchronizers take it on their first
# flop's data input. The port copies take it on their clears, and a copy's
# output reaches its gated ports and the transfer logic behind them, which
# must see a ready fall as the source does. Those flops take no reset from
# it, and the timed reset clears them two edges later.
RESETS = ("rst_n", "reg_rst_n")
SYNCHRONIZER = re.compile(r"^u_\w*reset_sync\.")
PORT_COPIES = {
    "u_part_ready_reset_sync": (r"part_ready", r"u_part_ingest\.\w+|u_part_buffer\.write_enable"),
    "u_cand_ready_reset_sync": (r"cand_ready", r"u_cand_buffer\.(accept|ready_q)"),
    "u_result_reset_sync": (r"res_valid|res_index_\d|res_sum_\d|res_ratio_\d", None),
    "u_ack_reset_sync": (r"reg_ack", None),
}

# Cell ports that take a value on a clock edge, and the asynchronous ones
CLOCKED_INPUTS = {"D", "EN", "SRST", "CE", "CLK", "C", "E", "R", "S"}
ASYNC_INPUTS = {"ARST", "CLR", "SET", "ALOAD", "AD"}
VERBOSE = False
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr"}


def say(message):
    print(f"reset_paths: {message}", flush=True)


def fail(message):
    say(message)
    print("RESET PATHS FAIL")
    sys.exit(1)


def netlist(sources, work):
    """Elaborate the top with its tiles as black boxes, flat, before flop mapping"""
    script = work / "reset_paths.ys"
    out = work / "reset_paths.json"
    files = " ".join(str(s) for s in sources)
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    if not cells.exists():
        fail(f"missing {cells}")

    # Take the memory's ports from its model, as a black box
    model = ROOT / "tb/fakeram7_64x256.sv"
    if not model.exists():
        fail(f"missing {model}")
    header = re.search(r"module fakeram7_64x256 \((.*?)\);", model.read_text(), re.S)
    if not header:
        fail(f"no port list in {model}")
    memory = work / "fakeram7_64x256_box.sv"
    memory.write_text(f"(* blackbox *)\nmodule fakeram7_64x256 ({header.group(1)});\nendmodule\n")

    # The clock gate cell comes from its Liberty, and it and the memory stay
    # black boxes
    script.write_text(
        f"read_liberty -lib {cells}\n"
        f"read_slang --top iso_top {memory} {files}\n"
        "hierarchy -top iso_top\n"
        "blackbox iso_tile fakeram7_64x256\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        f"write_json {out}\n")
    say(f"elaborating {len(sources)} sources")
    log = work / "reset_paths.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=900)
    if result.returncode != 0 or not out.exists():
        tail = log.read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            say(line)
        fail(f"elaboration failed (exit {result.returncode}, log {log})")
    return json.loads(out.read_text())


def trace(design):
    """Follow each raw reset forward and list where it ends"""
    modules = design["modules"]
    if "iso_top" not in modules:
        fail("no iso_top in the elaborated design")
    top = modules["iso_top"]

    # Index the loads of every bit
    loads = defaultdict(list)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[bit].append((name, port))
    drivers = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                drivers.setdefault(name, []).extend(b for b in bits if isinstance(b, int))
    output_bits = {}
    for port, info in top["ports"].items():
        if info["direction"] == "output":
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    output_bits.setdefault(bit, []).append(f"{port}[{index}]" if len(info["bits"]) > 1 else port)

    # Name each cell by every net on its outputs, as a flop is named by its register
    names = defaultdict(set)
    for net, info in top["netnames"].items():
        if info.get("hide_name"):
            continue
        for bit in info["bits"]:
            if isinstance(bit, int):
                names[bit].add(net)

    def cell_names(name):
        cell = top["cells"][name]
        found = set()
        for port in ("Q", "Y"):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    found |= names[bit]
        return sorted(found) or [name]

    def copy_of(name):
        for alias in cell_names(name):
            for copy in PORT_COPIES:
                if alias.startswith(copy + "."):
                    return copy
        return None

    # Walk each reset forward, noting the port copy whose clear it passed
    endpoints = {}
    for reset in RESETS:
        if reset not in top["ports"]:
            fail(f"no port {reset}")
        start = [(b, None) for b in top["ports"][reset]["bits"] if isinstance(b, int)]
        seen = set(start)
        queue = list(start)
        ends = set()
        while queue:
            bit, via = queue.pop()
            for port_name in output_bits.get(bit, []):
                ends.add(("port", (port_name,), "", via))
            for name, port in loads[bit]:
                cell = top["cells"][name]
                kind = cell["type"]
                onward_via = via
                if kind in FLOPS:
                    if port in ASYNC_INPUTS:
                        # A clear changes the output at once
                        onward = drivers.get(name, [])
                        onward_via = via or copy_of(name) or "unlisted clear"
                    else:
                        ends.add(("flop", tuple(cell_names(name)), port, via))
                        continue
                elif kind.startswith("$mem"):
                    ends.add(("memory", (name,), port, via))
                    continue
                elif kind.startswith("$"):
                    onward = drivers.get(name, [])
                else:
                    # Tiles, macros and library cells take the reset as a pin
                    ends.add(("block", (f"{name} ({kind})",), port, via))
                    continue
                for out in onward:
                    if (out, onward_via) not in seen:
                        seen.add((out, onward_via))
                        queue.append((out, onward_via))
        endpoints[reset] = ends
    return endpoints


def allowed(kind, aliases, via):
    """Whether a reset may end here, and by what rule"""
    if via is None:
        # Straight from the port: only a domain synchronizer's first flop
        return kind == "flop" and any(SYNCHRONIZER.match(a) for a in aliases)
    if via not in PORT_COPIES:
        return False
    ports, logic = PORT_COPIES[via]
    if kind == "port":
        return any(re.fullmatch(rf"({ports})(\[\d+\])?", a) for a in aliases)
    if kind == "flop":
        if any(a.startswith(via + ".") for a in aliases):
            return True
        return logic is not None and any(re.fullmatch(logic, a) for a in aliases)
    return False


def judge(endpoints):
    problems = []
    for reset, ends in endpoints.items():
        counts = defaultdict(int)
        for kind, aliases, port, via in sorted(ends, key=lambda e: (e[0], e[1], e[2], e[3] or "")):
            counts[f"{kind} via {via or 'the port'}"] += 1
            if allowed(kind, aliases, via):
                if VERBOSE:
                    say(f"  {reset} ends at {kind} {' = '.join(aliases)}{'.' + port if port else ''} {'through ' + via if via else 'directly'}")
                continue
            label = " = ".join(aliases)
            problems.append(f"{reset} reaches {kind} {label}{'.' + port if port else ''}"
                            f" {'through ' + via if via else 'directly'}, untimed")
        say(f"{reset}: {len(ends)} endpoints ({', '.join(f'{k}: {v}' for k, v in sorted(counts.items()))})")
        if not ends:
            problems.append(f"{reset} reaches nothing")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--sources-from", help="folder whose files replace the RTL files of the same name")
    parser.add_argument("--work", default="build/checks/reset_paths", help="work folder")
    parser.add_argument("--limit", type=int, default=20, help="problems to print")
    parser.add_argument("--verbose", action="store_true", help="print every endpoint that passes too")
    args = parser.parse_args()
    global VERBOSE
    VERBOSE = args.verbose

    design_file = ROOT / args.design
    if not design_file.exists():
        fail(f"missing {design_file}")
    sources = [ROOT / s for s in json.loads(design_file.read_text())["files"]]
    if args.sources_from:
        replaced = 0
        for index, source in enumerate(sources):
            copy = Path(args.sources_from) / source.name
            if copy.exists():
                sources[index] = copy
                replaced += 1
        say(f"{replaced} sources taken from {args.sources_from}")
    for source in sources:
        if not source.exists():
            fail(f"missing {source}")
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    endpoints = trace(netlist(sources, work))
    problems = judge(endpoints)
    for line in problems[:args.limit]:
        say(line)
    if len(problems) > args.limit:
        say(f"... and {len(problems) - args.limit} more")
    if problems:
        fail(f"{len(problems)} reset endpoints outside the synchronizers and gated ports")
    print("RESET PATHS PASS")


if __name__ == "__main__":
    main()
