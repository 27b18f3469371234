#!/usr/bin/env python3
# Scan chain flush of a placed level
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["final", "fill", "route", "global_route", "cts", "spares", "place"]
BENCH = "tests/scan/scan_flush_tb.sv"
MEMORY_MODEL = ["iso_memory_trace_pkg.sv", "fakeram7_64x256.sv"]
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_PREFIX = "spare_"
SPARE = re.compile(r"^spare_(\d+)_\w+$")


class ScanError(Exception):
    pass


def say(text):
    print(f"scan_flush: {text}", flush=True)


def level_netlist(level_dir, level, choice):
    """The netlist of the stage asked for, final by default, or of the latest stage saved"""
    if choice != "latest":
        path = level_dir / f"{choice}.v"
        if not path.exists():
            raise ScanError(f"no {choice} netlist of {level} in {level_dir} (--stage latest takes the latest stage)")
        return choice, path
    for stage in STAGES:
        path = level_dir / f"{stage}.v"
        if path.exists():
            return stage, path
    raise ScanError(f"no placed or later netlist of {level} in {level_dir}")


def next_hop(module, net, tile_chains):
    """Follow a net through buffers and inverters to the one scan input it feeds"""
    found = []
    seen = set()
    frontier = [(net, 0)]
    outputs = {module.net(bit): bit for bit in module.port_bits("scan_out")}
    while frontier:
        current, inversions = frontier.pop()
        current = module.net(current)
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", outputs[current], inversions, None))
        for instance, pin, index in module.loads(current):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, inversions, None))
            elif PASS_THROUGH.match(instance.cell) and pin == "A":
                output = instance.pins.get("Y", [None])[0]
                if output is not None:
                    frontier.append((output, inversions + bool(INVERTING.match(instance.cell))))
            elif instance.cell in tile_chains and pin == "scan_in":
                found.append(("tile", instance, inversions, index))
    if len(found) != 1:
        names = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _, _ in found) or "nothing"
        raise ScanError(f"net {net} in {module.name} leads to {len(found)} scan inputs: {names}")
    return found[0]


def pin_bit(instance, pin, bit_from_lsb):
    bits = instance.pins.get(pin)
    if not bits:
        raise ScanError(f"{instance.name} has no connection on {pin}")
    return bits[len(bits) - 1 - bit_from_lsb]


def trace_chains(module, tile_chains):
    """Each chain's flop count and inversion count, from scan_in to scan_out"""
    chains = []
    inputs = module.port_bits("scan_in")[::-1]
    flops_on_chains = set()
    for chain, start in enumerate(inputs):
        length = 0
        inversions = 0
        tiles = []
        net = start
        while True:
            kind, item, extra, index = next_hop(module, net, tile_chains)
            inversions += extra
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} of {module.name} ends at {item}")
                break
            if kind == "flop":
                if item.name.startswith(SPARE_PREFIX):
                    raise ScanError(f"chain {chain} of {module.name} passes spare flop {item.name}")
                if item.name in flops_on_chains:
                    raise ScanError(f"chain {chain} of {module.name} passes {item.name} twice")
                flops_on_chains.add(item.name)
                length += 1
                inversions += 1
                net = item.pins["QN"][0]
            else:
                bit = len(item.pins["scan_in"]) - 1 - index
                if item.cell not in tile_chains or bit >= len(tile_chains[item.cell]):
                    raise ScanError(f"chain {chain} enters {item.name} on scan_in[{bit}], which it has no chain for")
                inner_length, inner_inversions, _ = tile_chains[item.cell][bit]
                length += inner_length
                inversions += inner_inversions
                tiles.append(f"{item.name}[{bit}]")
                net = pin_bit(item, "scan_out", bit)
            if net is None:
                raise ScanError(f"chain {chain} of {module.name} stops at {item.name}, whose output is open")
        chains.append((length, inversions, tiles))
    scan_flops = [i.name for i in module.instances if SCAN_FLOP.match(i.cell) and not i.name.startswith(SPARE_PREFIX)]
    missing = [name for name in scan_flops if name not in flops_on_chains]
    if missing:
        raise ScanError(f"{len(missing)} scan flops of {module.name} are on no chain, first {missing[0]}")
    return chains


def cell_directions(cells_list, cells):
    """Direction of each pin of the given cells, from the kit's cell models"""
    directions = {}
    for path in cell_files(cells_list):
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            if match.group(1) not in cells or match.group(1) in directions:
                continue
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", match.group(2), re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    missing = sorted(set(cells) - set(directions))
    if missing:
        raise ScanError(f"no cell model of {', '.join(missing[:3])} in {cells_list}")
    return directions


def check_spares(module, cells_list):
    """Problems of a module's spare cells: an input off its cluster's tie net, a loaded output"""
    spares = [instance for instance in module.instances if instance.name.startswith(SPARE_PREFIX)]
    if not spares:
        say(f"{module.name}: no spare cells")
        return []
    directions = cell_directions(cells_list, {instance.cell for instance in spares})
    problems = []

    # Tie nets of each cluster
    cluster_of = {}
    tie_cluster = {}
    for instance in spares:
        match = SPARE.match(instance.name)
        if not match:
            problems.append(f"{instance.name} of {module.name} is not named {SPARE_PREFIX}<cluster>_<kind>")
            continue
        cluster_of[instance.name] = match.group(1)
        if TIE.match(instance.cell):
            for pin, bits in instance.pins.items():
                if directions[instance.cell].get(pin) == "output":
                    tie_cluster.update((module.net(bit), match.group(1)) for bit in bits if bit is not None)

    # Inputs on their cluster's tie nets, outputs open
    ports = {module.net(bit) for port in module.ports for bit in module.port_bits(port)}
    inputs = 0
    outputs = 0
    for instance in spares:
        if instance.name not in cluster_of:
            continue
        for pin, direction in directions[instance.cell].items():
            bits = instance.pins.get(pin) or [None]
            if direction == "input":
                inputs += 1
                if any(bit is None or tie_cluster.get(module.net(bit)) != cluster_of[instance.name] for bit in bits):
                    problems.append(f"{instance.name}.{pin} of {module.name} is off the tie nets of its cluster")
            elif direction == "output" and not TIE.match(instance.cell):
                outputs += 1
                for bit in bits:
                    if bit is None:
                        continue
                    net = module.net(bit)
                    others = [load for load, load_pin, _ in module.loads(net) if (load, load_pin) != (instance, pin)]
                    if others or net in ports:
                        problems.append(f"{instance.name}.{pin} of {module.name} drives {net}")
    flops = sum(bool(SCAN_FLOP.match(instance.cell)) for instance in spares)
    say(f"{module.name}: {len(spares)} spare cells in {len(set(cluster_of.values()))} clusters, {flops} scan flops, "
        f"{inputs} inputs, {outputs} outputs, {len(problems)} problems")
    return problems


def memory_model(design_file):
    """The bench's memory model, taken from the design file's bench files"""
    path = Path(design_file)
    if not path.is_absolute():
        path = ROOT / path
    if not path.exists():
        raise ScanError(f"missing design file {design_file}")
    try:
        bench = json.loads(path.read_text())["bench"]["files"]
    except (ValueError, KeyError, TypeError) as error:
        raise ScanError(f"no bench files in {design_file}: {error!r}")
    files = []
    for name in MEMORY_MODEL:
        found = [file for file in bench if Path(file).name == name]
        if len(found) != 1:
            raise ScanError(f"{design_file} names {len(found)} bench files {name}, not one")
        if not (ROOT / found[0]).exists():
            raise ScanError(f"missing bench file {found[0]}, named by {design_file}")
        files.append(str(ROOT / found[0]))
    return files


def cell_files(cells_list):
    files = [line.strip() for line in Path(cells_list).read_text().splitlines() if line.strip()]
    if not files:
        raise ScanError(f"{cells_list} lists no cell models")
    return files


def simulate(args, level, netlists, chains, work):
    plusargs = []
    for chain, (length, inversions, _) in enumerate(chains):
        plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={inversions % 2}"]
    bench = ROOT / args.bench
    if not bench.exists():
        raise ScanError(f"missing bench {args.bench}")
    sources = [str(bench)] + [str(path) for path in netlists]
    if level == "iso_top":
        sources += memory_model(args.design)
    models = []
    for path in cell_files(args.cells):
        models += ["-v", path]
    defines = ["-D", "SCAN_TOP"] if level == "iso_top" else []
    command = [str(ROOT / "tools/sim_netlist.sh"), "--top", "scan_flush_tb", "--seed", "1", *defines,
               *sources, *models, *plusargs]
    log = work / f"{level}.sim.log"
    (work / f"{level}.sim.cmd").write_text(" ".join(command) + "\n")
    say(f"simulating {len(chains)} chains of {level}, log in {log}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"simulation of {level} timed out after {args.timeout} s")
    say(f"simulation of {level} took {time.time() - start:.0f} s, exit {result.returncode}")
    lines = log.read_text(errors="replace").splitlines()
    reports = {}
    for line in lines:
        match = re.match(r"chain (\d+): length (\d+), invert (\d), first known after (-?\d+) shifts, "
                         r"(\d+) bits checked, (\d+) wrong, (\d+) unknown$", line.strip())
        if match:
            reports[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            say(f"{level} {line.strip()}")
    verdict = [line.strip() for line in lines if line.strip() in ("SCAN PASS", "SCAN FAIL")]
    problems = []
    if result.returncode != 0:
        problems.append(f"simulator exit {result.returncode}")
        problems += [line for line in lines if "rror" in line][:10]
    if verdict != ["SCAN PASS"]:
        problems.append(f"bench verdict {verdict or 'missing'}")
    for chain, (length, inversions, _) in enumerate(chains):
        if chain not in reports:
            problems.append(f"chain {chain}: no report from the bench")
            continue
        sim_length, sim_invert, first_known, checked, wrong, unknown = reports[chain]
        if sim_length != length or sim_invert != inversions % 2:
            problems.append(f"chain {chain}: bench took length {sim_length} invert {sim_invert}")
        if first_known != length:
            problems.append(f"chain {chain}: scan_out known after {first_known} shifts, netlist gives {length}")
        if checked == 0 or wrong or unknown:
            problems.append(f"chain {chain}: {checked} bits checked, {wrong} wrong, {unknown} unknown")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["iso_tile", "iso_top"])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--tile-netlist", help="the tile netlist for the top, else the tile's --stage netlist")
    parser.add_argument("--netlist", help="the level's netlist, else its --stage netlist")
    parser.add_argument("--stage", choices=STAGES + ["latest"], default="final",
                        help="stage whose netlists are read, or the latest saved of each level")
    parser.add_argument("--top-dir", help="folder of the top's netlists, else BUILD/iso_top")
    parser.add_argument("--design", default="design.json", help="design file whose bench gives the memory model")
    parser.add_argument("--bench", default=BENCH, help="scan bench, from the project's root")
    parser.add_argument("--cells", required=True, help="file that lists the kit's cell models")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)

    problems = []
    try:
        # Find the netlists
        if args.level == "iso_tile" and args.top_dir:
            raise ScanError("--top-dir names the top's folder, so it takes level iso_top")
        if args.level == "iso_tile" and args.netlist:
            if args.tile_netlist and args.tile_netlist != args.netlist:
                raise ScanError("--netlist and --tile-netlist name different tile netlists")
            args.tile_netlist = args.netlist
        if args.tile_netlist:
            tile_stage, tile_path = "given", Path(args.tile_netlist)
        else:
            tile_stage, tile_path = level_netlist(build / "iso_tile", "iso_tile", args.stage)
        if not tile_path.exists():
            raise ScanError(f"missing netlist {tile_path}")
        netlists = [tile_path]
        named = {"given": "the given netlist"}
        stages = f"from {named.get(tile_stage, tile_stage)}"
        say(f"iso_tile netlist: {tile_path} ({tile_stage})")
        if args.level == "iso_top":
            if args.netlist:
                stage, path = "given", Path(args.netlist)
            else:
                top_dir = Path(args.top_dir) if args.top_dir else build / "iso_top"
                stage, path = level_netlist(top_dir, "iso_top", args.stage)
            if not path.exists():
                raise ScanError(f"missing netlist {path}")
            say(f"iso_top netlist: {path} ({stage})")
            netlists.append(path)
            stages = f"top from {named.get(stage, stage)}, tile from {named.get(tile_stage, tile_stage)}"

        # Trace the chains
        tile_module = netlist.read_netlist(tile_path).get("iso_tile")
        if tile_module is None:
            raise ScanError(f"{tile_path} has no module iso_tile")
        problems += check_spares(tile_module, args.cells)
        tile_chains = trace_chains(tile_module, {})
        for chain, (length, inversions, _) in enumerate(tile_chains):
            say(f"iso_tile chain {chain}: {length} flops, {inversions} inversions")
        chains = tile_chains
        if args.level == "iso_top":
            top_module = netlist.read_netlist(netlists[1]).get("iso_top")
            if top_module is None:
                raise ScanError(f"{netlists[1]} has no module iso_top")
            problems += check_spares(top_module, args.cells)
            chains = trace_chains(top_module, {"iso_tile": tile_chains})
            for chain, (length, inversions, tiles) in enumerate(chains):
                say(f"iso_top chain {chain}: {length} flops, {inversions} inversions, "
                    f"through {' '.join(tiles) or 'no tile'}")
            tiled = sum(len(tiles) for _, _, tiles in chains)
            if tiled != 8 * len(tile_chains):
                raise ScanError(f"the top's chains pass {tiled} tile chains, not {8 * len(tile_chains)}")
        (work / f"{args.level}.chains.txt").write_text(
            "".join(f"{c} {length} {inversions % 2}\n" for c, (length, inversions, _) in enumerate(chains)))

        # Shift a pattern through every chain
        problems += simulate(args, args.level, netlists, chains, work)
    except (ScanError, netlist.NetlistError, OSError) as error:
        problems.append(str(error))

    for problem in problems:
        say(f"error: {problem}")
    if problems:
        print(f"SCAN FLUSH FAIL: {args.level}")
        return 1
    print(f"SCAN FLUSH PASS: {args.level}, {len(chains)} chains, {stages}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_flush: crashed: {error!r}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
