#!/usr/bin/env python3
# ==============================================================================
# mutate_netlist.py : one gate swapped near an output port
# ==============================================================================

import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
FLOP = re.compile(r"^(SDFH|DFFHQN)x\d+_ASAP7_75t_")
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1"}


def read_instances(statements):
    instances = {}
    for index, statement in enumerate(statements):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in {"module", "input", "output", "wire"}:
            instances[found.group(2)] = (index, found.group(1), dict(PIN.findall(found.group(3))))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("mutated")
    parser.add_argument("--port", default="reg_rdata[0]")
    args = parser.parse_args()

    with open(args.netlist) as source:
        statements = source.read().split(";")
    instances = read_instances(statements)

    drivers = {}
    for name, (_, _, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # Port back to its flop
    net = args.port
    flop = None
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            break
        _, master, pins = instances[name]
        if FLOP.match(master):
            flop = name
            break
        net = pins.get("A")
    if flop is None:
        sys.exit(f"no flop found behind port {args.port}")

    # Nearest two-input gate in the flop's data cone
    queue = deque([instances[flop][2]["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        index, master, pins = instances[name]
        if FLOP.match(master):
            continue
        kind, _, corner = master.partition("_ASAP7")
        if kind in SWAPS:
            mutant = SWAPS[kind] + "_ASAP7" + corner
            statements[index] = statements[index].replace(master, mutant, 1)
            break
        queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    else:
        sys.exit(f"no two-input gate found before flop {flop}")

    with open(args.mutated, "w") as target:
        target.write(";".join(statements))
    print(f"{name}: {master} -> {mutant} before flop {flop} on port {args.port}")


if __name__ == "__main__":
    main()
