#!/usr/bin/env python3
# ==============================================================================
# unit_sizes.py : cells and area of each unit of a netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, deque

import netlist

# Units that sit inside another unit's instance and are counted apart
NESTED = {"u_capture": ["u_tracker"]}


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        # Named cells of the level itself are its edge registers
        return None if re.fullmatch(r"_\d+_", name) else "edge registers"
    # Copies of one generate block are counted together
    parts[0] = re.sub(r"\[\d+\]$", "", parts[0])
    for inner in NESTED.get(parts[0], []):
        if parts[1].startswith(inner):
            return f"{parts[0]}.{inner}"
    return parts[0]


def attribute(level):
    # Synthesis keeps the names of registers, macros and kept cells only.
    # Every other cell joins the unit of the nearest named cell that it feeds,
    # found by a breadth-first walk backwards from all named cells at once.
    # Macros are left out, since a wrapper holds no logic of its own, so the
    # cells that feed only macro pins join the unit of the nearest named cell
    # that feeds them, in a second walk forwards. Cells that feed only ports
    # join "ports".
    units = {}
    queue = deque()
    for name, instance, master in level.cells():
        if master.physical or master.block:
            continue
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit
            queue.append(name)
    for port, net in level.port_nets.items():
        driver = level.driver(net)
        if driver and driver[0] and driver[0] not in units and unit_of(driver[0]) is None:
            units[driver[0]] = "ports"
            queue.append(driver[0])

    def unnamed(name):
        return name and name not in units and not level.master(name).block

    while queue:
        name = queue.popleft()
        instance = level.instances[name]
        master = level.masters[instance.master]
        for pin, net in instance.pins.items():
            if master.pins.get(pin) == "OUTPUT":
                continue
            driver = level.driver(net)
            if driver and unnamed(driver[0]):
                units[driver[0]] = units[name]
                queue.append(driver[0])

    queue = deque(units)
    while queue:
        name = queue.popleft()
        instance = level.instances[name]
        master = level.masters[instance.master]
        for pin, net in instance.pins.items():
            if master.pins.get(pin) != "OUTPUT":
                continue
            for load, _ in level.loads.get(net, []):
                if unnamed(load):
                    units[load] = units[name]
                    queue.append(load)
    return units


def main():
    parser = argparse.ArgumentParser(description="Count cells and area by unit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module to count")
    parser.add_argument("--module", action="append", default=[],
                        help="netlist of a hardened partition, counted as one block")
    args = parser.parse_args()

    try:
        modules = netlist.read_verilog([args.netlist])
        submodules = {}
        for path in args.module:
            submodules.update(netlist.read_verilog([path]))
        if args.top not in modules:
            raise netlist.Unreadable(f"no module {args.top} in {args.netlist}")
        level = netlist.Level(modules[args.top], netlist.kit_masters(), submodules)
    except netlist.Unreadable as error:
        print(f"ERROR {error}")
        return 1

    units = attribute(level)
    cells, area = Counter(), Counter()
    for name, instance, master in level.cells():
        if master.physical or master.block:
            continue
        unit = units.get(name, "unattributed")
        cells[unit] += 1
        area[unit] += master.area

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    print(f"{args.top}: {args.netlist}")
    print(f"{'unit':28s} {'cells':>8s} {'um2':>9s} {'% cells':>8s}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:28s} {count:8d} {area[unit]:9.1f} {100.0 * count / total_cells:8.1f}")
    print(f"{'total':28s} {total_cells:8d} {total_area:9.1f} {100.0:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
