#!/usr/bin/env python3
# ==============================================================================
# check_dead_cells.py : cells of a final netlist that drive nothing
# ==============================================================================

import argparse
import sys
from pathlib import Path

import netlist


def main():
    parser = argparse.ArgumentParser(description="List the cells whose outputs reach no load and no port.")
    parser.add_argument("--level", required=True, help="the level's module name")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--module", action="append", default=[],
                        help="netlist of a hardened partition instantiated in this level")
    parser.add_argument("--report", help="also write the lines printed to this file")
    args = parser.parse_args()

    lines = []
    status = measure(args, lines)
    for line in lines:
        print(line)
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


def measure(args, lines):
    lines.append(f"{args.level}: cells without loads by {sys.argv[0]} from {args.netlist}")
    try:
        modules = netlist.read_verilog([args.netlist, *args.module])
        if args.level not in modules:
            raise netlist.Unreadable(f"{args.netlist} holds no module {args.level}")
        submodules = {name: module for name, module in modules.items() if name != args.level}
        level = netlist.Level(modules[args.level], netlist.kit_masters(), submodules)
    except netlist.Unreadable as error:
        lines.append(f"FAIL  inputs              {error}")
        return 1

    # Fill, tap and tie cells are left out: the first two have no outputs
    # in the netlist, and a tie cell may stand for an unused constant.
    checked = 0
    dead = []
    for name, instance, master in level.cells():
        if master.physical or netlist.TIE.match(master.name):
            continue
        outputs = master.outputs()
        if not outputs:
            continue
        checked += 1
        if not any(level.loads.get(instance.pins.get(pin)) for pin in outputs if instance.pins.get(pin)):
            dead.append((name, master.name))

    lines.append(f"INFO  cells checked       {checked}")
    for name, master in sorted(dead):
        lines.append(f"      {master:<28} {name}")
    passed = not dead and checked > 0
    lines.append(f"{'PASS' if passed else 'FAIL'}  cells without loads {len(dead)}, limit 0")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
