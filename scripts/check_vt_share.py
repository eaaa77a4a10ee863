#!/usr/bin/env python3
# ==============================================================================
# check_vt_share.py : SLVT share of the standard cells per level
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_components(path):
    masters = []
    inside = False
    for line in open(netlist.need(path, "DEF")):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters.append(match.group(2))
    if not inside:
        raise netlist.Unreadable(f"{path} has no COMPONENTS section")
    return masters


def netlist_components(path, level):
    modules = netlist.read_verilog([path])
    if level not in modules:
        raise netlist.Unreadable(f"{path} holds no module {level}")
    return [instance.master for instance in modules[level].instances]


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of a level's standard cells to its limit.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="final DEF or netlist of the level")
    parser.add_argument("--limit", type=float, default=35.0, help="percent of standard cells")
    args = parser.parse_args()

    print(f"{args.level}: {args.layout}")
    try:
        if args.layout.endswith(".def"):
            names = def_components(args.layout)
        else:
            names = netlist_components(args.layout, args.level)
        masters = netlist.kit_masters()
    except netlist.Unreadable as error:
        print(f"FAIL  inputs                 {error}")
        return 1

    cells = Counter()
    area = Counter()
    other = Counter()
    for name in names:
        master = masters.get(name)
        if master is None or master.block:
            other[name] += 1
            continue
        if master.physical:
            continue
        flavor = FLAVORS.get(name.rsplit("_", 1)[-1], "other")
        cells[flavor] += 1
        area[flavor] += master.area

    total = sum(cells.values())
    if not total:
        print("FAIL  inputs                 no standard cells found")
        return 1
    print(f"      {'flavor':<6} {'cells':>7} {'% cells':>8} {'um2':>9} {'% area':>7}")
    for flavor in ("LVT", "RVT", "SLVT", "other"):
        print(f"      {flavor:<6} {cells[flavor]:>7} {100 * cells[flavor] / total:>8.2f} "
              f"{area[flavor]:>9.1f} {100 * area[flavor] / sum(area.values()):>7.2f}")
    if other:
        print(f"INFO  not counted            {sum(other.values())} macro or unknown instances: "
              + ", ".join(f"{number} {name}" for name, number in other.most_common(4)))

    share = 100 * cells["SLVT"] / total
    passed = share <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  slvt share             {share:.2f}% of {total} standard cells, "
          f"limit {args.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
