#!/usr/bin/env python3
# ==============================================================================
# margin_compare.py : hold slack of one stage's wires against sign-off's
# ==============================================================================
# Reads two tables of flow/scripts/hold_diagnosis.tcl for the same pins: one
# timed on the wires that a repair stage saw, one on the sign-off command's
# extracted wires. For the pins that the stage saw under --window ps, it
# prints the distribution of sign-off's slack less the stage's: a negative
# figure means the stage read the pin better than sign-off does.

import argparse
import csv
import statistics
import sys


def slacks(path):
    table = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                table[row["end"]] = float(row["slack"])
            except ValueError:
                continue
    if not table:
        raise SystemExit(f"FAIL  no timed pins in {path}")
    return table


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Compare a stage's hold slack with sign-off's, pin by pin.")
    parser.add_argument("--stage", required=True, help="table timed on the stage's wires")
    parser.add_argument("--signoff", required=True, help="table timed on sign-off's wires")
    parser.add_argument("--window", type=float, default=40.0, help="pins the stage saw under this slack, ps")
    parser.add_argument("--margin", type=float, action="append", default=[], help="margin to cover, ps")
    parser.add_argument("--pins", help="only the pins whose names start with one of these, comma separated")
    parser.add_argument("--label", default="stage")
    args = parser.parse_args()

    stage = slacks(args.stage)
    signoff = slacks(args.signoff)
    prefixes = tuple(args.pins.split(",")) if args.pins else ("",)
    differences = [signoff[pin] - slack for pin, slack in stage.items()
                   if pin in signoff and slack < args.window and pin.startswith(prefixes)]
    if not differences:
        print(f"FAIL  {args.label}: no pin under {args.window} ps in both tables")
        return 1
    line = (f"{args.label}: {len(differences)} pins, median {statistics.median(differences):+.1f} ps, "
            f"5th pct {percentile(differences, 0.05):+.1f} ps, 1st pct {percentile(differences, 0.01):+.1f} ps, "
            f"lowest {min(differences):+.1f} ps")
    for margin in args.margin:
        covered = sum(1 for value in differences if value >= -margin) / len(differences)
        line += f", {margin:g} ps covers {100 * covered:.1f}%"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
