#!/usr/bin/env python3
# ==============================================================================
# check_abstract_lef.py : pins, supply straps and keep-out of an abstract
# ==============================================================================

import argparse
import sys
from collections import Counter, defaultdict

EDGES = ("north", "south", "east", "west")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}
        self.uses = {}
        self.obstructions = defaultdict(list)


def read_macro(path, name):
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1]) if words[1] == name else None
                continue
            if macro is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                return macro
            if words[0] == "CLASS" and pin is None and not in_obstruction:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = []
            elif words[0] == "USE" and pin is not None:
                macro.uses[pin] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if pin is not None:
                    macro.pins[pin].append((layer, box))
                elif in_obstruction:
                    macro.obstructions[layer].append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return None


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if y1 >= height:
        return "north"
    if y0 <= 0:
        return "south"
    if x1 >= width:
        return "east"
    if x0 <= 0:
        return "west"
    return None


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a block abstract written for chip integration.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--obstructed", nargs="+", default=[f"M{index}" for index in range(1, 8)],
                        help="layers that must carry obstructions")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--keep-out", type=float, default=50.0,
                        help="side in um of the square keep-out in the north-east corner")
    args = parser.parse_args()

    print(f"{args.macro}: {args.lef}")
    try:
        macro = read_macro(args.lef, args.macro)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  inputs                 {error}")
        return 1
    if macro is None or macro.size is None:
        print(f"FAIL  inputs                 no macro {args.macro} with a size in {args.lef}")
        return 1

    width, height = macro.size
    keep_out = (width - args.keep_out, height - args.keep_out, width, height)
    failures = []

    # Signal pins by edge and layer
    signals = {name: shapes for name, shapes in macro.pins.items()
               if macro.uses.get(name, "SIGNAL") == "SIGNAL"}
    table = Counter()
    inland = []
    for name, shapes in signals.items():
        places = {(edge_of(box, macro.size), layer) for layer, box in shapes}
        placed = [place for place in places if place[0]]
        if not placed:
            inland.append(name)
        for place in placed:
            table[place] += 1
    layers = sorted({layer for _, layer in table})
    print(f"INFO  outline                {width:g} x {height:g} um, class {macro.kind}")
    print()
    print(f"      {'edge':<8}" + "".join(f"{layer:>7}" for layer in layers) + f"{'pins':>7}")
    for edge in EDGES:
        row = [table[(edge, layer)] for layer in layers]
        print(f"      {edge:<8}" + "".join(f"{count:>7}" for count in row) + f"{sum(row):>7}")
    print()
    if inland:
        failures.append(f"signal pins                {len(inland)} off the die edge: {', '.join(sorted(inland)[:5])}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = macro.pins.get(name, [])
        found = Counter(layer for layer, _ in shapes)
        print(f"INFO  {name} pin                " + (", ".join(f"{count} on {layer}" for layer, count in sorted(found.items())) or "none"))
        if macro.uses.get(name) != use:
            failures.append(f"supply pins                {name} is not USE {use}")
        missing = [layer for layer in args.supply_layers if not found[layer]]
        others = sorted(set(found) - set(args.supply_layers))
        if missing:
            failures.append(f"supply pins                {name} has no shape on {' '.join(missing)}")
        if others:
            failures.append(f"supply pins                {name} also has shapes on {' '.join(others)}")

    # Obstructions
    for layer in args.obstructed:
        boxes = macro.obstructions.get(layer, [])
        inside = [box for box in boxes if overlaps(box, keep_out)]
        print(f"INFO  {layer} obstructions       {len(boxes)} shapes, {len(inside)} in the keep-out")
        if not boxes:
            failures.append(f"obstructions               none on {layer}")
        if inside:
            x0, y0, x1, y1 = inside[0]
            failures.append(f"keep-out                   {len(inside)} {layer} obstructions inside, "
                            f"the first {x0:g} {y0:g} {x1:g} {y1:g}")
    covered = sorted(layer for layer in args.supply_layers if macro.obstructions.get(layer))
    if covered:
        failures.append(f"supply pins                obstructions cover {' '.join(covered)}")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"PASS  abstract               {len(signals)} signal pins on the edges, supply on "
              f"{' and '.join(args.supply_layers)}, keep-out {args.keep_out:g} um clear of "
              f"{args.obstructed[0]} to {args.obstructed[-1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
