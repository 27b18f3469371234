#!/usr/bin/env python3
"""Clock tree depth of a level's netlist: cells from the clock port to each register"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--registers", default="", help="instance name pattern of a group to report on its own")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Read each instance's cell and pin connections
    driver = {}
    clock_pins = []
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if re.match(r"^(BUF|INV|HB|CKINV)", cell) and "A" in pins and "Y" in pins:
            driver[pins["Y"].strip()] = (name, pins["A"].strip())
        elif cell.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
            driver[pins["GCLK"].strip()] = (name, pins["CLK"].strip())
        elif re.match(r"^(SDF|DFF)", cell) and "CLK" in pins and not name.lstrip("\\").startswith("spare_"):
            clock_pins.append((name.lstrip("\\"), pins["CLK"].strip()))
    if not clock_pins:
        sys.exit(f"clock depth: no register in {args.netlist}")

    # Count the cells from each register back to the clock port
    depths = {}
    for name, net in clock_pins:
        depth = 0
        while net in driver:
            net = driver[net][1]
            depth += 1
            if depth > 100:
                sys.exit(f"clock depth: loop above {name}")
        if net == args.clock:
            depths[name] = depth
    if not depths:
        sys.exit(f"clock depth: no register reaches the port {args.clock}")
    values = sorted(depths.values())
    print(f"clock depth: {len(values)} registers on {args.clock}, {values[0]} to {values[-1]} cells from the port, "
          f"median {values[len(values) // 2]}")
    if args.registers:
        group = [depth for name, depth in depths.items() if re.search(args.registers, name)]
        if not group:
            sys.exit(f"clock depth: no register matches {args.registers}")
        print(f"clock depth: {len(group)} registers matching {args.registers}, {min(group)} to {max(group)} cells")


if __name__ == "__main__":
    main()
