#!/usr/bin/env python3
# ==============================================================================
# check_hold_buffers.py : hold buffer area and placement per level
# ==============================================================================

import argparse
import fnmatch
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUDGET_PCT = {"rtsa_channel": 8.0, "rtsa_top": 10.0}
CLASSES = ["crossing", "sram pin", "scan", "partition", "port", "other"]
SCAN_PORTS = ("scan_in[", "scan_out[")


# ------------------------------------------------------------------------------
# Path ends
# ------------------------------------------------------------------------------
class Cones:
    """Tags of the start points behind a net and the end points ahead of it."""

    def __init__(self, level, clocks):
        self.level = level
        self.clocks = clocks
        self.behind = {}
        self.ahead = {}

    def combinational(self, master):
        return not (netlist.SEQUENTIAL.match(master.name) or netlist.CLOCK_GATE.match(master.name)
                    or master.block or netlist.TIE.match(master.name))

    def module_clock(self, name):
        net = self.level.net(name, "clk_core")
        return self.clocks.of_net(net) if net else "?"

    def start_tags(self, net):
        driver = self.level.driver(net)
        if driver is None:
            return set(), []
        name, pin = driver
        if name == "":
            return {("port", pin)}, []
        master = self.level.master(name)
        if master.block:
            if master.kind == "MODULE":
                return {("boundary", self.module_clock(name))}, []
            return {("register", self.clocks.of_instance(name, "clk"))}, []
        if netlist.SEQUENTIAL.match(master.name):
            return {("register", self.clocks.of_instance(name))}, []
        if not self.combinational(master):
            return set(), []
        instance = self.level.instances[name]
        return set(), [instance.pins[input_pin] for input_pin in master.inputs() if input_pin in instance.pins]

    def end_tags(self, net):
        tags, onward = set(), []
        for name, pin in self.level.loads.get(net, []):
            if name == "":
                tags.add(("scan",) if pin.startswith(SCAN_PORTS) else ("port", pin))
                continue
            master = self.level.master(name)
            if master.block:
                if master.kind == "MODULE":
                    if pin.startswith(SCAN_PORTS):
                        tags.add(("scan",))
                    elif pin != "clk_core":
                        tags.add(("boundary", self.module_clock(name)))
                elif pin != "clk":
                    tags.add(("sram", self.clocks.of_instance(name, "clk")))
            elif netlist.LATCH.match(master.name) and name.startswith("scan_lockup"):
                tags.add(("scan",))
            elif netlist.SEQUENTIAL.match(master.name) or netlist.CLOCK_GATE.match(master.name):
                if pin in ("SI", "SE"):
                    tags.add(("scan",))
                elif pin != "CLK":
                    tags.add(("register", self.clocks.of_instance(name)))
            elif self.combinational(master):
                instance = self.level.instances[name]
                onward += [instance.pins[output] for output in master.outputs() if output in instance.pins]
        return tags, onward

    def cone(self, net, memo, expand):
        # Depth-first without recursion, because logic depth can pass
        # Python's recursion limit.
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in memo or (not ready and ("open", current) in memo):
                continue
            if not ready:
                tags, neighbours = expand(current)
                memo[("open", current)] = (tags, neighbours)
                stack.append((current, True))
                stack += [(other, False) for other in neighbours if other not in memo]
                continue
            tags, neighbours = memo.pop(("open", current))
            for other in neighbours:
                tags |= memo.get(other, set())
            memo[current] = frozenset(tags)
        return memo[net]

    def starts(self, net):
        return self.cone(net, self.behind, self.start_tags)

    def ends(self, net):
        return self.cone(net, self.ahead, self.end_tags)


def classify(starts, ends):
    if ends and all(tag == ("scan",) for tag in ends):
        return "scan"
    if any(tag[0] == "sram" for tag in ends):
        return "sram pin"
    clocks = {tag[1] for tag in starts | ends if tag[0] in ("register", "boundary", "sram")}
    if len(clocks) > 1:
        return "crossing"
    if any(tag[0] == "boundary" for tag in starts | ends):
        return "partition"
    if any(tag[0] == "port" for tag in starts | ends):
        return "port"
    return "other"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the hold repair's buffers against the level's budget.")
    parser.add_argument("--level", required=True, choices=sorted(BUDGET_PCT))
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--sdc", required=True, help="the level's functional SDC")
    parser.add_argument("--module", action="append", default=[],
                        help="netlist of a hardened partition instantiated in this level")
    parser.add_argument("--pattern", default="hold*", help="instance names of the hold repair's buffers")
    parser.add_argument("--budget", type=float, help="percent of standard-cell area")
    parser.add_argument("--class-budget", action="append", default=[], metavar="CLASS=PERCENT",
                        help="percent of standard-cell area for the buffers of one class")
    parser.add_argument("--report", help="also write the lines printed to this file")
    args = parser.parse_args()
    budget = args.budget if args.budget is not None else BUDGET_PCT[args.level]
    class_budgets = {}
    for entry in args.class_budget:
        kind, _, value = entry.partition("=")
        if kind not in CLASSES or not value:
            parser.error(f"--class-budget {entry}: expected one of {', '.join(CLASSES)}, '=' and a percentage")
        class_budgets[kind] = float(value)
    args.class_budgets = class_budgets

    lines = []
    status = measure(args, budget, lines)
    for line in lines:
        print(line)
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


def measure(args, budget, lines):
    lines.append(f"{args.level}: hold buffers by {sys.argv[0]} from {' and '.join([args.netlist, *args.module])}")
    try:
        modules = netlist.read_verilog([args.netlist, *args.module])
        if args.level not in modules:
            raise netlist.Unreadable(f"{args.netlist} holds no module {args.level}")
        submodules = {name: module for name, module in modules.items() if name != args.level}
        level = netlist.Level(modules[args.level], netlist.kit_masters(), submodules)
        clocks = netlist.Clocks(level, args.sdc)
    except netlist.Unreadable as error:
        lines.append(f"FAIL  inputs                 {error}")
        return 1

    cell_area = 0.0
    cell_count = 0
    buffers = []
    for name, instance, master in level.cells():
        if master.physical or master.block:
            continue
        cell_area += master.area
        cell_count += 1
        if fnmatch.fnmatchcase(name, args.pattern):
            buffers.append((name, master))

    cones = Cones(level, clocks)
    count = Counter()
    area = defaultdict(float)
    masters = Counter()
    for name, master in buffers:
        instance = level.instances[name]
        source, target = instance.pins.get("A"), instance.pins.get("Y")
        kind = classify(cones.starts(source) if source else set(), cones.ends(target) if target else set())
        count[kind] += 1
        area[kind] += master.area
        masters[master.name] += 1

    total = sum(area.values())
    share = 100 * total / cell_area if cell_area else 0.0
    lines.append(f"INFO  standard cells         {cell_area:.1f} um2 in {cell_count} cells")
    lines.append(f"INFO  hold buffers           {len(buffers)} matching '{args.pattern}': "
                 + ", ".join(f"{number} {name}" for name, number in masters.most_common()))
    lines.append("")
    lines.append(f"      {'where':<12} {'buffers':>8} {'um2':>9} {'% cells':>8}")
    for kind in CLASSES:
        lines.append(f"      {kind:<12} {count[kind]:>8} {area[kind]:>9.2f} {100 * area[kind] / cell_area:>8.2f}")
    lines.append(f"      {'total':<12} {len(buffers):>8} {total:>9.2f} {share:>8.2f}")
    lines.append("")
    lines.append("NOTE  top-partition paths    the top's report counts only buffers in the top's netlist and "
                 "the partition's only buffers inside it, so each buffer is counted once")

    passed = share <= budget
    lines.append(f"{'PASS' if passed else 'FAIL'}  hold buffer area       {share:.2f}% of standard-cell area "
                 f"({total:.1f} of {cell_area:.1f} um2), budget {budget:g}%")
    for kind, limit in args.class_budgets.items():
        kind_share = 100 * area[kind] / cell_area if cell_area else 0.0
        kind_passed = kind_share <= limit
        passed = passed and kind_passed
        lines.append(f"{'PASS' if kind_passed else 'FAIL'}  {kind + ' buffer area':<22} {kind_share:.2f}% of "
                     f"standard-cell area ({area[kind]:.1f} um2), budget {limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
