#!/usr/bin/env python3
# ==============================================================================
# compare_top_model.py : top's Liberty arcs against its routed layout
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);")


# ------------------------------------------------------------------------------
# Shell netlist
# ------------------------------------------------------------------------------
def ports_of(netlist, module):
    ports = []
    inside = False
    for line in open(netlist):
        if not inside:
            inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
            continue
        if line.strip().startswith("endmodule"):
            break
        match = DECLARATION.match(line)
        if match:
            direction, width, names = match.groups()
            for name in names.split(","):
                ports.append((direction, (width or "").strip(), name.strip()))
    return ports


def write_shell(args):
    ports = ports_of(args.netlist, args.module)
    if not ports:
        print(f"FAIL  inputs                 no ports of {args.module} in {args.netlist}")
        return 1
    lines = [f"module {args.module}_shell ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {args.module} u_{args.module} (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.module}_shell: {len(ports)} ports in {args.out}")
    return 0


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def read_table(path):
    arcs = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4:
            port, clock, check, slack = words
            key = (port, clock, check)
            arcs[key] = min(float(slack), arcs.get(key, float("inf")))
    return arcs


def compare(args):
    layout, model = read_table(args.layout), read_table(args.model)
    common = sorted(set(layout) & set(model))
    only_layout = sorted(set(layout) - set(model))
    only_model = sorted(set(model) - set(layout))

    worst = {}
    by_clock = defaultdict(lambda: defaultdict(float))
    for key in common:
        port, clock, check = key
        difference = model[key] - layout[key]
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, key)
        by_clock[clock][check] = max(by_clock[clock][check], abs(difference))

    print(f"corner {args.corner}: {len(common)} port-to-register arcs in both views")
    print()
    print(f"      {'clock':<10} {'setup ps':>9} {'hold ps':>9}")
    for clock in sorted(by_clock):
        print(f"      {clock:<10} {by_clock[clock]['setup']:>9.2f} {by_clock[clock]['hold']:>9.2f}")
    print()
    for check in ("setup", "hold"):
        if check in worst:
            difference, (port, clock, _) = worst[check]
            print(f"      largest {check:<5} difference {difference:+8.2f} ps at {port} against {clock} "
                  f"(layout {layout[(port, clock, check)]:.2f}, model {model[(port, clock, check)]:.2f} ps slack)")
    for label, keys in (("only in the layout", only_layout), ("only in the model", only_model)):
        if keys:
            shown = ", ".join(f"{port} {clock} {check}" for port, clock, check in keys[:6])
            print(f"      {len(keys)} arcs {label}: {shown}{' ...' if len(keys) > 6 else ''}")
    print()
    return 0 if common else 1


def main():
    parser = argparse.ArgumentParser(description="Compare the top's timing model with its routed layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    shell = commands.add_parser("shell", help="write a netlist that holds the top as one cell")
    shell.add_argument("--netlist", required=True)
    shell.add_argument("--module", default="rtsa_top")
    shell.add_argument("--out", required=True)
    arcs = commands.add_parser("compare", help="compare the arcs of the two views")
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--layout", required=True, help="arc table of the routed layout")
    arcs.add_argument("--model", required=True, help="arc table of the Liberty model")
    args = parser.parse_args()
    return write_shell(args) if args.command == "shell" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
