#!/usr/bin/env python3
# ==============================================================================
# equiv_relation.py : register map hint for the equivalence checker
# ==============================================================================

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|reg|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
REGISTER = re.compile(r"\\\$a?dff\s*#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S)
WIDTH = re.compile(r"WIDTH\(32'd(\d+)\)")
OUTPUT = re.compile(r"\.Q\(([^;]*?)\)\s*$", re.S)


def reference_bits(path):
    """Bit name of each register of the reference, as cell[bit]."""
    with open(path) as source:
        text = source.read()

    ranges = {}
    for found in DECLARATION.finditer(text):
        name = found.group(3).lstrip("\\")
        high, low = (int(found.group(1)), int(found.group(2))) if found.group(1) else (0, 0)
        ranges[name] = (high, low)

    bits = {}
    for found in REGISTER.finditer(text):
        cell = found.group(2)
        width = int(WIDTH.search(found.group(1)).group(1))
        output = OUTPUT.search(found.group(3)).group(1).strip()

        # An escaped name ends at a blank, and a select may follow it
        if output.startswith("\\"):
            name, _, select = output[1:].partition(" ")
        else:
            name, _, select = output.partition("[")
            select = "[" + select if select else ""
        select = select.strip()

        if select:
            if width != 1:
                sys.exit(f"register {cell}: a select on a {width}-bit output")
            bits[name + select] = f"{cell}[0]"
            continue

        high, low = ranges.get(name, (width - 1, 0))
        if high - low + 1 != width:
            sys.exit(f"register {cell}: {width} bits on {name}[{high}:{low}]")
        for index in range(width):
            bits[f"{name}[{low + index}]"] = f"{cell}[{index}]"
        if width == 1:
            bits[name] = f"{cell}[0]"
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--ladder", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    bits = reference_bits(args.reference)

    # Kept registers of synthesis
    lines = []
    missing = []
    count = 0
    with open(args.ladder) as ladder:
        for row in ladder:
            fields = row.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] != "kept":
                continue
            source, instance, polarity = fields[0], fields[2], fields[4]
            golden = bits.get(source)
            if golden is None:
                missing.append(source)
                continue
            count += 1
            sign = "~" if polarity == "inverted" else ""
            lines += [f"word golden_{count} = A:@q:{golden}",
                      f"word netlist_{count} = B:@q:{instance}",
                      f"map netlist_{count} = {sign}golden_{count}"]

    if missing:
        sys.exit(f"{len(missing)} kept registers not in the reference: {' '.join(missing[:8])}")
    if count == 0:
        sys.exit(f"no kept register in {args.ladder}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"register map: {count} registers, {len(bits)} reference bits: {args.out}")


if __name__ == "__main__":
    main()
