#!/usr/bin/env python3
# ==============================================================================
# power_share.py : clock tree and hold buffer share of a level's own power
# ==============================================================================

import argparse
import csv
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power figure of a level.")
    parser.add_argument("--run", required=True, help="the sign-off run's folder (report.json, power/instances.tsv)")
    parser.add_argument("--pattern", default="hold*", help="instance names of the hold repair's buffers")
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as file:
            figures = json.load(file)["figures"]
        total = figures["power_mw"]
        macros = figures["macro_power_mw"]
        clock = figures["clock_power_mw"]
        hold = 0.0
        count = 0
        with open(f"{args.run}/power/instances.tsv") as file:
            for row in csv.DictReader(file, delimiter="\t"):
                if fnmatch.fnmatchcase(row["instance"], args.pattern):
                    hold += float(row["total_w"]) * 1e3
                    count += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  inputs    {error}")
        return 1
    if count == 0:
        print(f"FAIL  inputs    no instance matches '{args.pattern}' in {args.run}/power/instances.tsv")
        return 1

    own = total - macros
    print(f"run          {args.run}")
    print(f"{'power':<28} {'mW':>9} {'% own':>7}")
    print(f"{'level, workload':<28} {total:9.4f}")
    print(f"{'macros and partitions':<28} {macros:9.4f}")
    print(f"{'own cells':<28} {own:9.4f} {100.0:7.2f}")
    print(f"{'clock tree':<28} {clock:9.4f} {100 * clock / own:7.2f}")
    print(f"{'hold buffers (' + str(count) + ')':<28} {hold:9.4f} {100 * hold / own:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
