#!/usr/bin/env python3
# Functional ECO netlist by cone copy
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
PREFIX = "eco_"


def say(text):
    print(f"eco_splice: {text}", flush=True)


def read_directions(lef_files):
    """Pin directions of every cell and macro, from their LEF views"""
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


def expand_pins(connections, pins, name):
    """One entry a pin bit, as the LEF names them (a bus connection lists its bits MSB first)"""
    expanded = {}
    for pin, bits in connections.items():
        if pin in pins:
            if len(bits) > 1:
                raise NetlistError(f"{name}: {len(bits)} bits on the single pin {pin}")
            expanded[pin] = bits
            continue
        width = len(bits)
        for index, bit in enumerate(bits):
            expanded[f"{pin}[{width - 1 - index}]"] = [bit]
    return expanded


class Design:
    """A flat netlist with its drivers and loads"""

    def __init__(self, path, directions, label):
        modules = read_netlist(path)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one module, found {len(modules)}")
        self.module = next(iter(modules.values()))
        if self.module.aliases:
            raise NetlistError(f"{path}: assign statements are not handled")
        self.label = label
        self.directions = directions
        self.instances = {instance.name: instance for instance in self.module.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, _, _) in self.module.ports.items():
            for bit in self.module.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for instance in self.module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"{path}: no LEF view of {instance.cell}")
            instance.pins = expand_pins(instance.pins, pins, instance.name)
            for pin, bits in instance.pins.items():
                if bits and bits[0] is None:
                    raise NetlistError(f"{path}: {instance.name}/{pin} is tied to a constant, which is not handled")
                if pin not in pins:
                    raise NetlistError(f"{path}: {instance.cell} has no pin {pin}")
                for bit in bits:
                    if bit is None:
                        continue
                    if pins[pin] == "OUTPUT":
                        if bit in self.driver:
                            raise NetlistError(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = ("pin", instance.name, pin)
                    elif pins[pin] == "INPUT":
                        self.loads[bit].append(("pin", instance.name, pin))
        say(f"{label}: {len(self.instances)} instances, {len(self.driver)} driven nets")

    def is_boundary(self, name):
        cell = self.instances[name].cell
        return bool(SEQUENTIAL.match(cell)) or cell not in self.directions or self.is_macro(cell)

    def is_macro(self, cell):
        return not cell.endswith("_ASAP7_75t_R") and not cell.endswith("_ASAP7_75t_L") \
            and not cell.endswith("_ASAP7_75t_SL")

    def inputs(self, name):
        instance = self.instances[name]
        pins = self.directions[instance.cell]
        return sorted((pin, bits[0]) for pin, bits in instance.pins.items()
                      if pins.get(pin) == "INPUT" and bits and bits[0] is not None)


def cell_function(cell):
    """A cell's logic, without its drive strength and threshold flavour; delay cells are buffers"""
    function = re.sub(r"x(\d+|p\d+|\d+p\d+)f?_ASAP7_75t_(R|L|SL)$", "", cell)
    if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "BUF"
    return function


class Signatures:
    """A digest of each net's logic back to registers, macros and ports"""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        if net is None:
            return "open"
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            if driver[0] == "port":
                self.memo[current] = f"port:{driver[1]}"
                stack.pop()
                continue
            _, name, pin = driver
            if self.design.is_boundary(name):
                self.memo[current] = f"out:{name}:{pin}"
                stack.pop()
                continue
            inputs = self.design.inputs(name)
            waiting = [bit for _, bit in inputs if bit not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell_function(self.design.instances[name].cell)
            if function == "BUF":
                self.memo[current] = self.memo[inputs[0][1]]
            elif function == "INV" and self.memo[inputs[0][1]].startswith("not:"):
                self.memo[current] = self.memo[inputs[0][1]][4:]
            elif function == "INV":
                self.memo[current] = "not:" + self.memo[inputs[0][1]]
            else:
                text = function + ":" + pin + "(" + ",".join(
                    f"{input_pin}={self.memo[bit]}" for input_pin, bit in inputs) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


class Reach:
    """Whether a net's cone reaches one of a set of registers or gates"""

    def __init__(self, design, targets):
        self.design = design
        self.targets = targets
        self.memo = {}

    def of(self, net):
        if net is None:
            return False
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None or driver[0] == "port":
                self.memo[current] = False
                stack.pop()
                continue
            _, name, _ = driver
            if self.design.is_boundary(name):
                self.memo[current] = name in self.targets
                stack.pop()
                continue
            inputs = [bit for _, bit in self.design.inputs(name)]
            waiting = [bit for bit in inputs if bit not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = any(self.memo[bit] for bit in inputs)
            stack.pop()
        return self.memo[net]


def sinks(design):
    """Every input pin of a register, clock gate or macro, and every output port"""
    for name, instance in design.instances.items():
        if not design.is_boundary(name):
            continue
        pins = design.directions[instance.cell]
        for pin, bits in instance.pins.items():
            if pins.get(pin) == "INPUT" and bits:
                yield ("pin", name, pin), bits[0]
    for name, (direction, _, _) in design.module.ports.items():
        if direction == "output":
            for bit in design.module.port_bits(name):
                yield ("port", bit), bit


def escape(name, port_bits=frozenset()):
    """A net as Verilog names it: a port's bit as a bit select, any other odd name escaped"""
    if name in port_bits:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="splice the changed cones of a new synthesis into a routed netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed start")
    parser.add_argument("--old", required=True, help="synthesis of the start's RTL")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-flop", required=True, help="master that new registers take, with SI and SE")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="INSTANCE:PIN patterns of sinks that change without reaching a new register")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="JSON of what changed")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    routed = Design(args.routed, directions, "routed start")
    old = Design(args.old, directions, "old synthesis")
    new = Design(args.new, directions, "new synthesis")
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)

    # Registers that the change removes are not handled
    removed = sorted(name for name in old.instances if old.is_boundary(name) and name not in new.instances)
    if removed:
        raise NetlistError(f"{len(removed)} registers or macros are gone from the new synthesis, such as {removed[0]}")

    # Sort the new synthesis's sinks into unchanged, changed and new. A sink
    # of the start changes where its cone in the new synthesis reaches a new
    # register or gate, or where it is named. Two syntheses differ in
    # structure far from any change, so structure alone can't tell.
    new_names = {name for name in new.instances if new.is_boundary(name) and name not in routed.instances}
    reaches_new = Reach(new, new_names)
    old_sinks = dict(sinks(old))
    changed = []
    added = []
    differing = 0
    for sink, net in sinks(new):
        if sink[0] == "pin" and sink[1] not in routed.instances:
            added.append(sink)
            continue
        if sink not in old_sinks:
            raise NetlistError(f"{sink} is in the new synthesis and the start but not the old synthesis")
        named = any(re.fullmatch(pattern, ":".join(sink[1:])) for pattern in args.changed)
        if reaches_new.of(net) or named:
            changed.append(sink)
        elif new_signatures.of(net) != old_signatures.of(old_sinks[sink]):
            differing += 1
    say(f"{differing} other sinks differ in structure between the two syntheses and are kept as routed")
    new_instances = sorted({sink[1] for sink in added})
    say(f"{len(changed)} sinks of the start change their logic, {len(new_instances)} instances are new")
    for sink in changed:
        say(f"  changed {':'.join(sink[1:])}")

    # Collect the cones to copy, back to registers, macros and ports
    cone = set()
    pending = [net for sink, net in sinks(new) if sink in set(changed) or sink in set(added)]
    clock_pins = {("pin", name, "CLK") for name in new_instances if "CLK" in new.instances[name].pins}
    pending = [net for sink, net in sinks(new)
               if (sink in set(changed) or sink in set(added)) and sink not in clock_pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        _, name, _ = driver
        if new.is_boundary(name):
            continue
        cone.add(name)
        pending.extend(bit for _, bit in new.inputs(name))
    say(f"{len(cone)} gates of the new synthesis are copied")

    # Map the new synthesis's nets into the start: boundaries by name, the rest as new nets
    net_map = {}
    extra_outputs = []

    def mapped(net):
        if net is None:
            return None
        if net in net_map:
            return net_map[net]
        driver = new.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the new synthesis has no driver")
        if driver[0] == "port":
            result = net
        else:
            _, name, pin = driver
            if name in cone or name not in routed.instances:
                result = PREFIX + net
            else:
                bits = routed.instances[name].pins.get(pin)
                if not bits or bits[0] is None:
                    result = PREFIX + net
                    extra_outputs.append((name, pin, result))
                else:
                    result = bits[0]
        net_map[net] = result
        return result

    # Clock of a new register or gate: the leaf net of registers of the same
    # module that synthesis also put on the clock port, fewest loads first
    leaf_loads = defaultdict(int)
    for name, instance in routed.instances.items():
        bits = instance.pins.get("CLK")
        if bits and bits[0] is not None and routed.is_boundary(name):
            leaf_loads[bits[0]] += 1

    start_loads = dict(leaf_loads)

    def module_of(name):
        return name.split(".")[0]

    siblings = defaultdict(set)
    for name, instance in new.instances.items():
        bits = instance.pins.get("CLK")
        if not bits or name not in routed.instances:
            continue
        if new.driver.get(bits[0]) == ("port", args.clock):
            routed_clock = routed.instances[name].pins["CLK"][0]
            siblings[module_of(name)].add(routed_clock)

    def clock_net(name):
        net = new.instances[name].pins["CLK"][0]
        if new.driver.get(net) != ("port", args.clock):
            return mapped(net)
        candidates = sorted(siblings.get(module_of(name), []))
        if not candidates:
            raise NetlistError(f"no clock leaf for {name}: no register of {module_of(name)} is on {args.clock}")
        # Fill the leaves up to the fullest one's load, so that no leaf
        # buffer drives more than the tree builder gave any of them
        limit = max(start_loads[net] for net in candidates)
        open_leaves = [net for net in candidates if leaf_loads[net] < limit] or candidates
        best = min(open_leaves, key=lambda net: (-leaf_loads[net], net))
        leaf_loads[best] += 1
        return best

    # Build the spliced netlist
    out_instances = {}
    for name, instance in routed.instances.items():
        out_instances[name] = (instance.cell, {pin: list(bits) for pin, bits in instance.pins.items()})

    for name in sorted(cone):
        instance = new.instances[name]
        pins = {pin: [mapped(bit) for bit in bits] for pin, bits in instance.pins.items()}
        out_instances[PREFIX + name] = (instance.cell, pins)

    for name in new_instances:
        instance = new.instances[name]
        pins = {}
        for pin, bits in instance.pins.items():
            if pin == "CLK":
                pins[pin] = [clock_net(name)]
            else:
                pins[pin] = [mapped(bit) for bit in bits]
        cell = instance.cell
        if cell.startswith("DFFHQN"):
            # Scan twin: stitched into a chain once placed
            cell = args.scan_flop
            pins["SE"] = [args.scan_enable]
            pins["SI"] = list(pins["QN"])
        out_instances[name] = (cell, pins)

    for name, pin, net in extra_outputs:
        out_instances[name][1][pin] = [net]

    # Reconnect the changed sinks of the start
    released = []
    for sink in changed:
        if sink[0] == "port":
            raise NetlistError(f"output port {sink[1]} changes its logic; ports are not rewired")
        _, name, pin = sink
        new_net = mapped(new.instances[name].pins[pin][0])
        cell, pins = out_instances[name]
        released.append(pins[pin][0])
        pins[pin] = [new_net]

    # Sweep the start's gates that drive nothing now
    loads = defaultdict(int)
    for name, (cell, pins) in out_instances.items():
        for pin, bits in pins.items():
            if directions[cell].get(pin) == "INPUT":
                for bit in bits:
                    if bit is not None:
                        loads[bit] += 1
    for name, (direction, _, _) in routed.module.ports.items():
        if direction == "output":
            for bit in routed.module.port_bits(name):
                loads[bit] += 1
    drivers = {}
    for name, (cell, pins) in out_instances.items():
        for pin, bits in pins.items():
            if directions[cell].get(pin) == "OUTPUT":
                for bit in bits:
                    if bit is not None:
                        drivers[bit] = name
    swept = []
    pending = list(released)
    while pending:
        net = pending.pop()
        if loads.get(net, 0) > 0 or net not in drivers:
            continue
        name = drivers[net]
        if name not in out_instances or name not in routed.instances or routed.is_boundary(name):
            continue
        cell, pins = out_instances[name]
        outputs = [bit for pin, bits in pins.items() if directions[cell].get(pin) == "OUTPUT" for bit in bits]
        if any(loads.get(bit, 0) > 0 for bit in outputs if bit is not None):
            continue
        del out_instances[name]
        swept.append((name, cell))
        for pin, bits in pins.items():
            if directions[cell].get(pin) == "INPUT":
                for bit in bits:
                    if bit is not None:
                        loads[bit] -= 1
                        pending.append(bit)
    say(f"{len(swept)} gates of the start drive nothing now and are removed")

    # Write the netlist
    module = routed.module
    nets = set()
    for cell, pins in out_instances.values():
        for bits in pins.values():
            nets.update(bit for bit in bits if bit is not None)
    port_bits = {bit for name in module.ports for bit in module.port_bits(name)}
    lines = [f"// Routed start with the changed cones of a new synthesis, written by scripts/eco_splice.py",
             f"module {module.name} ({', '.join(module.ports)});"]
    for name, (direction, msb, lsb) in module.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{escape(name)};")
    for net in sorted(nets - port_bits):
        lines.append(f"  wire {escape(net)};")
    for name, (cell, pins) in out_instances.items():
        connections = []
        buses = defaultdict(dict)
        for pin, bits in pins.items():
            bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if bus and pin not in directions[cell]:
                raise NetlistError(f"{name}: {cell} has no pin {pin}")
            if bus and bus.group(1) not in directions[cell]:
                buses[bus.group(1)][int(bus.group(2))] = bits[0]
            elif not bits or bits[0] is None:
                connections.append(f".{pin}()")
            else:
                connections.append(f".{pin}({escape(bits[0], port_bits)})")
        for pin, bits in buses.items():
            if sorted(bits) != list(range(len(bits))):
                raise NetlistError(f"{name}: bus {pin} has gaps")
            if any(bits[index] is None for index in bits):
                raise NetlistError(f"{name}: bus {pin} has an open bit")
            names = [escape(bits[index], port_bits) for index in range(len(bits) - 1, -1, -1)]
            connections.append(f".{pin}({{{', '.join(names)}}})")
        lines.append(f"  {cell} {escape(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")

    record = {
        "changed_sinks": [":".join(sink[1:]) for sink in changed],
        "new_instances": {name: out_instances[name][0] for name in new_instances},
        "copied_gates": len(cone),
        "swept": [name for name, _ in swept],
        "new_output_nets": [f"{name}:{pin}" for name, pin, _ in extra_outputs],
    }
    Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
    say(f"wrote {args.out}: {len(out_instances)} instances ({len(cone) + len(new_instances)} new, {len(swept)} removed)")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        say(f"FAIL  {error}")
        sys.exit(1)
