#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TARGETS = Path(__file__).with_name("floorplan_targets.toml")
CONFIG_NAMES = ["PLATFORM", "DIE_AREA", "CORE_AREA", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS",
                "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"]
DIRECTIONS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class Unreadable(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
# The settings are read by make itself, with the platform file after the
# design file as in the flow, so that defaults and lazy values come out alike.
def read_config(path, extra):
    config = Path(path).resolve()
    if not config.is_file():
        raise Unreadable(f"no flow config {path}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    program = "\n".join([
        f"DESIGN_CONFIG := {config}",
        f"FLOW_HOME := {flow_home}",
        *[f"{name} := {value}" for name, value in extra],
        "PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)",
        "include $(DESIGN_CONFIG)",
        "include $(PLATFORM_DIR)/config.mk",
        *[f"$(info {name}=$(strip $({name})))" for name in CONFIG_NAMES],
        "all: ; @:",
    ])
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "all"],
                            input=program, text=True, capture_output=True)
    if result.returncode != 0:
        raise Unreadable(f"make could not read {path}: {result.stderr.strip()[:300]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in CONFIG_NAMES:
            settings[name] = value.strip()
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = self.height = 0.0
        self.kind = ""
        self.pins = {}

    def area(self):
        return self.width * self.height

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT"]

    def inputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.vias = {}

    def read(self, path):
        if not Path(path).is_file():
            raise Unreadable(f"no LEF {path}")
        macro = pin = via = layer = site = None
        shape_layer = None
        properties = False
        for raw in open(path):
            tokens = raw.split("#")[0].replace(";", " ; ").split()
            if not tokens:
                continue
            key = tokens[0]
            if properties:
                properties = tokens[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif key == "PROPERTYDEFINITIONS":
                properties = True
            elif macro is not None:
                if pin is not None:
                    if key == "END" and len(tokens) > 1 and tokens[1] == pin["name"]:
                        pin = None
                    elif key == "DIRECTION":
                        pin["direction"] = tokens[1]
                    elif key == "USE":
                        pin["use"] = tokens[1]
                    elif key == "LAYER":
                        shape_layer = tokens[1]
                    elif key == "RECT":
                        numbers = [float(token) for token in tokens[1:] if re.fullmatch(r"-?[\d.]+", token)]
                        pin["rects"].append((shape_layer, *numbers[-4:]))
                elif key == "PIN":
                    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "rects": []}
                    macro.pins[tokens[1]] = pin
                elif key == "SIZE":
                    macro.width, macro.height = float(tokens[1]), float(tokens[3])
                elif key == "CLASS":
                    macro.kind = " ".join(token for token in tokens[1:] if token != ";")
                elif key == "END" and len(tokens) > 1 and tokens[1] == macro.name:
                    self.macros[macro.name] = macro
                    macro = None
            elif via is not None:
                if key == "LAYER":
                    self.vias[via].add(tokens[1])
                elif key == "END" and len(tokens) > 1 and tokens[1] == via:
                    via = None
            elif site is not None:
                if key == "SIZE":
                    self.sites[site] = (float(tokens[1]), float(tokens[3]))
                elif key == "END" and len(tokens) > 1 and tokens[1] == site:
                    site = None
            elif layer is not None:
                if key == "TYPE" and tokens[1] in ("ROUTING", "CUT") and layer not in self.layers:
                    self.layers.append(layer)
                elif key == "END" and len(tokens) > 1 and tokens[1] == layer:
                    layer = None
            elif key == "MACRO":
                macro = Macro(tokens[1])
                macro.source = str(path)
            elif key == "VIA":
                via = tokens[1]
                self.vias[via] = set()
            elif key == "LAYER" and len(tokens) == 2:
                layer = tokens[1]
            elif key == "SITE" and len(tokens) == 2:
                site = tokens[1]

    def layer_index(self, name):
        if name not in self.layers:
            raise Unreadable(f"layer {name} is not in the technology LEF")
        return self.layers.index(name)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
# Only the statements below are read. Any other statement in these sections,
# or an unknown section, stops the check, so a change of writer cannot pass
# unnoticed.
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}
SKIPPED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
           "FILLS", "STYLES", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}


def points(tokens, start=0):
    found = []
    index = start
    while index < len(tokens):
        if tokens[index] != "(":
            break
        close = tokens.index(")", index)
        found.append(tokens[index + 1:close])
        index = close + 1
    return found, index


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.def_vias = {}
        self.connections = defaultdict(list)
        self.net_of = {}
        self.wires = defaultdict(list)
        self.routed_nets = 0
        self.errors = []

    def read(self, path):
        if not Path(path).is_file():
            raise Unreadable(f"no DEF {path}")
        section = None
        skipping = None
        statement = []
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            tokens = line.split()
            if skipping:
                if tokens[:2] == ["END", skipping]:
                    skipping = None
                continue
            if not statement and tokens[0] == "END":
                if len(tokens) < 2 or tokens[1] not in SECTIONS | {"DESIGN"}:
                    self.errors.append(f"line {number}: {line[:60]}")
                section = None
                continue
            if not statement and tokens[0] in SKIPPED:
                skipping = tokens[0]
                continue
            for token in line.replace(";", " ; ").split():
                if token != ";":
                    statement.append(token)
                    continue
                if statement:
                    section = self.statement(statement, section, number)
                statement = []
        if statement:
            self.errors.append(f"unterminated statement at the end: {' '.join(statement[:6])}")
        if self.die is None:
            raise Unreadable("DEF has no DIEAREA")

    def statement(self, tokens, section, number):
        key = tokens[0]
        try:
            if key in SECTIONS and len(tokens) == 2:
                return key
            if section is None:
                if key not in HEADER:
                    self.errors.append(f"line {number}: unknown statement {key}")
                else:
                    self.header(tokens)
            elif key != "-":
                self.errors.append(f"line {number}: {' '.join(tokens[:6])}")
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "BLOCKAGES":
                self.blockage(tokens)
            elif section == "VIAS":
                self.via(tokens)
            else:
                self.net(tokens, section == "SPECIALNETS")
        except (ValueError, IndexError) as error:
            self.errors.append(f"line {number}: {' '.join(tokens[:6])} ({error})")
        return section

    def header(self, tokens):
        key = tokens[0]
        if key == "DESIGN":
            self.name = tokens[1]
        elif key == "UNITS":
            self.dbu = int(tokens[3])
        elif key == "DIEAREA":
            corners, _ = points(tokens, 1)
            xs = [int(corner[0]) for corner in corners]
            ys = [int(corner[1]) for corner in corners]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count_x, count_y = int(tokens[7]), int(tokens[9])
            self.rows.append((tokens[2], x, y, count_x, count_y))

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        entry = {"master": master, "status": "UNPLACED", "location": None, "orient": "N"}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                entry["status"] = token
                entry["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                entry["orient"] = tokens[index + 5]
        self.components[name] = entry

    def pin(self, tokens):
        name = tokens[1]
        entry = {"net": name, "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "NET":
                entry["net"] = tokens[index + 2]
            elif key == "DIRECTION":
                entry["direction"] = tokens[index + 2]
            elif key == "USE":
                entry["use"] = tokens[index + 2]
            elif key == "PORT" or port is None and key in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "location": None, "orient": "N"}
                entry["ports"].append(port)
            if key == "LAYER":
                corners, _ = points(tokens, tokens.index("(", index))
                (x1, y1), (x2, y2) = [(int(c[0]), int(c[1])) for c in corners[:2]]
                port["shapes"].append((tokens[index + 2], x1, y1, x2, y2))
            elif key in ("PLACED", "FIXED", "COVER"):
                port["location"] = (int(tokens[index + 3]), int(tokens[index + 4]))
                port["orient"] = tokens[index + 6]
            index += 2
        self.pins[name] = entry

    def blockage(self, tokens):
        kind = tokens[1]
        layer = tokens[2] if kind == "LAYER" else None
        soft = "SOFT" in tokens or "PARTIAL" in tokens
        for index, token in enumerate(tokens):
            if token == "RECT":
                corners, _ = points(tokens, index + 1)
                (x1, y1), (x2, y2) = [(int(c[0]), int(c[1])) for c in corners[:2]]
                self.blockages.append({"kind": kind, "layer": layer, "soft": soft,
                                       "rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})

    def via(self, tokens):
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(tokens[index + 1])
        self.def_vias[tokens[1]] = layers

    def net(self, tokens, special):
        name = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            inst, pin = tokens[index + 1], tokens[index + 2]
            if not special:
                self.connections[name].append((inst, pin))
                self.net_of[(inst, pin)] = name
            index = close + 1
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(name, tokens, index + 2, special)
            else:
                index += 1

    # A wire is kept as its layer and the box around its centre line, which is
    # what the layer and keep-out rules need. Special wires end at their end
    # points, as the flow writes and reads them, without the half-width
    # extension of ordinary wires.
    def wiring(self, name, tokens, index, special):
        wires = self.wires[name]
        if not special:
            self.routed_nets += 1
        while index < len(tokens):
            layer = tokens[index]
            index += 1
            half = 0
            if special:
                half = int(tokens[index]) // 2
                index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        across_x = half if x == last[0] else 0
                        across_y = half if y == last[1] else 0
                        wires.append((layer, min(last[0], x) - across_x, min(last[1], y) - across_y,
                                      max(last[0], x) + across_x, max(last[1], y) + across_y))
                    last = (x, y)
                    index = close + 1
                elif token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                    index += 2
                elif token == "RECT":
                    close = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = [int(value) for value in tokens[index + 2:close]]
                    if last is not None:
                        wires.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index = close + 1
                elif token == "TAPER":
                    index += 1
                elif token == "VIRTUAL":
                    last = None
                    index += 1
                elif token == "DO":
                    index += 6
                else:
                    if last is not None:
                        wires.append(("via:" + token, last[0], last[1], last[0], last[1]))
                    index += 1
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index
        return index


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
ROTATED = {"E", "W", "FE", "FW"}
TURN = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class Layout:
    def __init__(self, design, library, cells):
        self.design = design
        self.library = library
        self.cells = cells
        self.dbu = design.dbu
        missing = sorted({entry["master"] for entry in design.components.values()} - set(library.macros))
        if missing:
            raise Unreadable(f"masters without LEF: {', '.join(missing[:5])}")

    def um(self, value):
        return value / self.dbu

    def master(self, name):
        return self.library.macros[self.design.components[name]["master"]]

    def box(self, name):
        entry = self.design.components[name]
        macro = self.library.macros[entry["master"]]
        width = round(macro.width * self.dbu)
        height = round(macro.height * self.dbu)
        if entry["orient"] in ROTATED:
            width, height = height, width
        x, y = entry["location"]
        return (x, y, x + width, y + height)

    def core(self):
        if not self.design.rows:
            raise Unreadable("DEF has no rows")
        boxes = []
        for site, x, y, count_x, count_y in self.design.rows:
            if site not in self.library.sites:
                raise Unreadable(f"site {site} is not in the LEF")
            width, height = self.library.sites[site]
            boxes.append((x, y, x + round(count_x * width * self.dbu), y + round(count_y * height * self.dbu)))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def srams(self):
        return sorted(name for name, entry in self.design.components.items()
                      if matches(entry["master"], self.cells["sram"]))

    def is_physical(self, master):
        return matches(master, self.cells["physical"]) or "WELLTAP" in self.library.macros[master].kind

    # pin edge of an SRAM in the layout, from its LEF pins and orientation
    def pin_side(self, name):
        macro = self.master(name)
        rects = [rect for pin in macro.pins.values() if pin["use"] not in ("POWER", "GROUND")
                 for rect in pin["rects"]]
        if not rects:
            raise Unreadable(f"{macro.name} has no signal pins in its LEF")
        reach = {"west": max(r[3] for r in rects), "east": macro.width - min(r[1] for r in rects),
                 "south": max(r[4] for r in rects), "north": macro.height - min(r[2] for r in rects)}
        side = min(reach, key=reach.get)
        if reach[side] > 0.5:
            raise Unreadable(f"{macro.name} pins are not on one edge")
        x, y = TURN[self.design.components[name]["orient"]](*DIRECTIONS[side])
        return next(edge for edge, vector in DIRECTIONS.items() if vector == (x, y))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def covered(region, rects):
    xs = sorted({region[0], region[2], *[min(max(r[i], region[0]), region[2]) for r in rects for i in (0, 2)]})
    ys = sorted({region[1], region[3], *[min(max(r[i], region[1]), region[3]) for r in rects for i in (1, 3)]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                return False
    return True


# distance from the pin edge of a macro to the first obstacle in front of it
def span_ahead(layout, name, side, obstacles, core):
    box = layout.box(name)
    axis = 0 if side in ("west", "east") else 1
    across = (1, 3) if axis == 0 else (0, 2)
    if side in ("east", "north"):
        edge = box[axis + 2]
        best, hit = core[axis + 2] - edge, None
    else:
        edge = box[axis]
        best, hit = edge - core[axis], None
    for other in obstacles:
        if other == name:
            continue
        obox = layout.box(other)
        if obox[across[0]] >= box[across[1]] or box[across[0]] >= obox[across[1]]:
            continue
        gap = obox[axis] - edge if side in ("east", "north") else edge - obox[axis + 2]
        if 0 <= gap < best:
            best, hit = gap, other
    return best, hit


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.design = layout.design
        self.cells = layout.cells
        self.ports = self.design.pins
        self.drivers = {}

    def master(self, inst):
        return self.layout.master(inst)

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports[pin]["direction"] == "INPUT"
        found = self.master(inst).pins.get(pin)
        return found is not None and found["direction"] == "OUTPUT"

    def driver(self, net):
        if net not in self.drivers:
            found = [c for c in self.design.connections.get(net, []) if self.is_output(*c)]
            self.drivers[net] = found[0] if len(found) == 1 else None
        return self.drivers[net]

    def output_net(self, inst):
        outputs = self.master(inst).outputs()
        return self.design.net_of.get((inst, outputs[0])) if len(outputs) == 1 else None

    # sinks of a net, seen through buffers and inverters
    def sinks(self, net, seen=None):
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.design.connections.get(net, []):
            if self.is_output(inst, pin):
                continue
            if inst != "PIN" and matches(self.master(inst).name, self.cells["buffer"]):
                found += self.sinks(self.output_net(inst), seen)
            else:
                found.append((inst, pin))
        return found

    # source of a net, seen back through buffers and inverters, and through
    # clock gates when follow_gates is set
    def source(self, net, follow_gates=False):
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("PIN", pin)
            master = self.master(inst)
            if matches(master.name, self.cells["buffer"]):
                net = self.design.net_of.get((inst, master.inputs()[0]))
            elif follow_gates and matches(master.name, self.cells["clock_gate"]):
                net = self.design.net_of.get((inst, "CLK"))
            else:
                return (inst, pin)
        return None

    def clock_root(self, inst):
        root = self.source(self.design.net_of.get((inst, "CLK")), follow_gates=True)
        if root is None:
            return "unclocked"
        return root[1] if root[0] == "PIN" else plain(root[0])


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Check:
    def __init__(self, args, targets, level):
        self.args = args
        self.targets = targets
        self.level = targets[level]
        self.cells = targets["cells"]
        self.is_top = level == "rtsa_top"
        self.failures = 0
        self.settings = None
        self.library = None
        self.layout = None

    def result(self, passed, name, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")
        if not passed:
            self.failures += 1

    def note(self, name, figure):
        print(f"N/A   {name:<22} {figure}")

    def info(self, name, figure):
        print(f"INFO  {name:<22} {figure}")

    # --------------------------------------------------------------------------
    # Loading
    # --------------------------------------------------------------------------
    def load(self):
        self.settings = read_config(self.args.config, self.args.var)
        for name in ("PLATFORM", "TECH_LEF", "MAX_ROUTING_LAYER"):
            if not self.settings.get(name):
                raise Unreadable(f"flow config gives no {name}")

        self.library = Library()
        lefs = [self.settings["TECH_LEF"], *self.settings["SC_LEF"].split(),
                *self.settings["ADDITIONAL_LEFS"].split(), *self.args.lef]
        for lef in dict.fromkeys(lefs):
            self.library.read(lef)

        design = Design()
        design.read(self.args.def_file)
        self.layout = Layout(design, self.library, self.cells)
        self.result(not design.errors, "def", f"{Path(self.args.def_file).name}: "
                    + (f"{len(design.components)} components, {len(design.pins)} pins, "
                       f"{len(design.connections)} nets read"
                       if not design.errors else f"{len(design.errors)} statements not read, "
                       f"first {design.errors[0]}"))

    # --------------------------------------------------------------------------
    # Outline and utilization
    # --------------------------------------------------------------------------
    def outline(self):
        layout = self.layout
        die = layout.design.die
        width, height = layout.um(die[2] - die[0]), layout.um(die[3] - die[1])
        if self.settings.get("DIE_AREA"):
            wanted = [float(value) for value in self.settings["DIE_AREA"].split()]
            given = [layout.um(value) for value in die]
            worst = max(abs(a - b) for a, b in zip(wanted, given))
            self.result(worst < 0.001, "outline", f"die {width:.3f} x {height:.3f} um, "
                        f"config DIE_AREA {' '.join(f'{v:g}' for v in wanted)}")
        elif not self.is_top:
            raise Unreadable("the partition config gives no DIE_AREA")

        if self.settings.get("CORE_AREA"):
            wanted = [round(float(value) * layout.dbu) for value in self.settings["CORE_AREA"].split()]
            core = layout.core()
            site_width, row_height = self.library.sites[layout.design.rows[0][0]]
            inside = (core[0] >= wanted[0] and core[1] >= wanted[1]
                      and core[2] <= wanted[2] and core[3] <= wanted[3])
            loss = max(layout.um(core[0] - wanted[0]) + layout.um(wanted[2] - core[2]) - site_width,
                       layout.um(core[1] - wanted[1]) + layout.um(wanted[3] - core[3]) - row_height)
            self.result(inside and loss < 0.001, "core",
                        f"rows span {layout.um(core[2] - core[0]):.3f} x {layout.um(core[3] - core[1]):.3f} um "
                        f"in CORE_AREA {self.settings['CORE_AREA']}")

        if self.is_top:
            ratio = width / height
            aim = self.level["aspect_ratio"]
            error = abs(ratio / aim - 1)
            self.result(error <= self.level["aspect_band"], "aspect ratio",
                        f"{ratio:.4f} ({100 * error:.2f}% from {aim}:1, limit {100 * self.level['aspect_band']:g}%)")

    # The outline was derived from the synthesized netlist, so the starting
    # utilization is taken from it: its cells and SRAMs over the core, which at
    # the top leaves out the partitions, the channels between them and the
    # keep-out. Scan flops, taps and
    # repair buffers come later, and their sum is only reported.
    def utilization(self):
        layout = self.layout
        core = layout.core()
        core_area = area(core)
        partitions = [name for name, entry in layout.design.components.items()
                      if self.is_top and entry["master"] == self.level["partition"]]
        boxes = sorted((layout.box(name) for name in partitions), key=lambda box: box[1])
        taken = sum(area(clip(box, core)) for box in boxes)
        for lower, upper in zip(boxes, boxes[1:]):
            channel = (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
            if channel[3] > channel[1] and channel[2] > channel[0]:
                taken += area(clip(channel, core))
        if self.is_top:
            taken += area(clip(self.keepout(), core))
        free_area = (core_area - taken) / layout.dbu ** 2

        synthesized = defaultdict(float)
        if not self.args.netlist or not Path(self.args.netlist).is_file():
            raise Unreadable(f"no synthesized netlist {self.args.netlist}")
        instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
        for line in open(self.args.netlist):
            found = instance.match(line)
            if found and found.group(1) in self.library.macros:
                macro = self.library.macros[found.group(1)]
                if macro.name == self.level.get("partition"):
                    continue
                role = "sram" if matches(macro.name, self.cells["sram"]) else "cells"
                synthesized[role] += macro.area()
        if not synthesized["cells"]:
            raise Unreadable(f"no standard cells found in {self.args.netlist}")
        start = (synthesized["cells"] + synthesized["sram"]) / free_area
        aim, band = self.level["utilization"], self.level["utilization_band"]
        self.result(abs(start - aim) <= band, "utilization",
                    f"{100 * start:.1f}% (synthesized cells {synthesized['cells']:.0f} um2 + SRAMs "
                    f"{synthesized['sram']:.0f} um2 over {free_area:.0f} um2, aim {100 * aim:g} +- {100 * band:g}%)")

        placed = 0.0
        for name, entry in layout.design.components.items():
            macro = self.library.macros[entry["master"]]
            if name in partitions or layout.is_physical(macro.name):
                continue
            placed += macro.area()
        self.info("placed utilization", f"{100 * placed / free_area:.1f}% "
                  f"({placed:.0f} um2 after scan insertion and repair, physical cells left out)")

    # --------------------------------------------------------------------------
    # Keep-out
    # --------------------------------------------------------------------------
    def keepout(self):
        die = self.layout.design.die
        side = round(self.level["keepout_um"] * self.layout.dbu)
        return (die[2] - side, die[3] - side, die[2], die[3])

    def keepout_rules(self):
        layout = self.layout
        region = self.keepout()
        label = f"{self.level['keepout_um']:g} x {self.level['keepout_um']:g} um north-east"
        cells = [name for name, entry in layout.design.components.items()
                 if entry["location"] is not None and overlap(layout.box(name), region)]
        self.result(not cells, "keep-out cells",
                    f"{len(cells)} cells in the {label} corner" + (f", first {plain(cells[0])}" if cells else ""))

        open_layers = []
        for layer in self.level["keepout_layers"]:
            rects = [b["rect"] for b in layout.design.blockages if b["kind"] == "LAYER" and b["layer"] == layer]
            if not covered(region, rects):
                open_layers.append(layer)
        layers = self.level["keepout_layers"]
        self.result(not open_layers, "keep-out blockages",
                    f"{layers[0]} to {layers[-1]} blocked over the corner" if not open_layers
                    else f"no routing blockage covers the corner on {' '.join(open_layers)}")

        blocked = set(layers)
        inside = []
        for net, wires in layout.design.wires.items():
            for wire in wires:
                if overlap(wire[1:], region) and self.wire_layers(wire[0]) & blocked:
                    inside.append((net, wire[0].removeprefix("via:")))
        for name, pin in layout.design.pins.items():
            for port in pin["ports"]:
                for shape in port["shapes"]:
                    box = self.pin_box(port, shape)
                    if box is not None and shape[0] in blocked and overlap(box, region):
                        inside.append((name, shape[0]))
        self.result(not inside, "keep-out wires",
                    f"{len(inside)} wires, vias and pins on {layers[0]} to {layers[-1]} in the corner"
                    + (f", first {plain(inside[0][0])} on {inside[0][1]}" if inside else ""))

    def wire_layers(self, layer):
        if not layer.startswith("via:"):
            return {layer}
        via = layer[4:]
        found = self.layout.design.def_vias.get(via, self.library.vias.get(via))
        if found is None:
            raise Unreadable(f"via {via} is defined in neither the DEF nor the LEF")
        return found

    # --------------------------------------------------------------------------
    # Pins
    # --------------------------------------------------------------------------
    @staticmethod
    def pin_box(port, shape):
        if port["location"] is None:
            return None
        x, y = port["location"]
        ax1, ay1 = TURN[port["orient"]](*shape[1:3])
        ax2, ay2 = TURN[port["orient"]](*shape[3:5])
        return (x + min(ax1, ax2), y + min(ay1, ay2), x + max(ax1, ax2), y + max(ay1, ay2))

    def pin_edge(self, pin):
        die = self.layout.design.die
        edges = set()
        for port in pin["ports"]:
            if port["location"] is None or not port["shapes"]:
                return None
            for shape in port["shapes"]:
                box = self.pin_box(port, shape)
                touching = [edge for edge, hit in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                                   ("south", box[1] <= die[1]), ("north", box[3] >= die[3]))
                            if hit]
                edges.add(touching[0] if len(touching) == 1 else "inside")
        return edges.pop() if len(edges) == 1 else "inside"

    def pin_sides(self):
        pins = {name: pin for name, pin in self.layout.design.pins.items()
                if pin["use"] not in ("POWER", "GROUND")}
        if not pins:
            raise Unreadable("DEF has no signal pins")
        wrong = []
        counts = defaultdict(int)
        for name, pin in sorted(pins.items()):
            rule = next((r for r in self.level["pins"] if matches(name, r["ports"])), None)
            edge = self.pin_edge(pin)
            if rule is None:
                wrong.append(f"{name} has no edge in the targets")
            elif edge != rule["edge"]:
                wrong.append(f"{name} on {edge or 'no'} edge, not {rule['edge']}")
            else:
                counts[edge] += 1
        figure = ", ".join(f"{counts[edge]} {edge}" for edge in DIRECTIONS if counts[edge])
        self.result(not wrong, "pin sides", f"{figure}" + (f"; {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

        if self.is_top:
            self.clock_pin(pins)

    def clock_pin(self, pins):
        name = self.level["clock_port"]
        if name not in pins:
            raise Unreadable(f"no port {name}")
        port = pins[name]["ports"][0]
        x = port["location"][0]
        keepout_west = self.keepout()[0]
        distance = self.layout.um(keepout_west - x)
        reach = self.level["clock_port_reach_um"]
        edge = self.pin_edge(pins[name])
        self.result(edge == "north" and 0 <= distance <= reach, "clock entry",
                    f"{name} on the {edge} edge, {distance:.1f} um west of the keep-out (limit {reach:g} um)")

    # --------------------------------------------------------------------------
    # Partitions at the top
    # --------------------------------------------------------------------------
    def partition_channels(self):
        layout = self.layout
        master = self.level["partition"]
        names = sorted(name for name, entry in layout.design.components.items() if entry["master"] == master)
        if len(names) != self.level["partition_count"]:
            self.result(False, "partitions", f"{len(names)} instances of {master}, "
                        f"{self.level['partition_count']} expected")
            return
        gaps = []
        for name in names:
            found = [span_ahead(layout, name, side, names, layout.design.die) for side in DIRECTIONS]
            gaps += [(gap, name, hit) for gap, hit in found if hit is not None]
        overlapping = [(a, b) for a in names for b in names if a < b and overlap(layout.box(a), layout.box(b))]
        if overlapping or not gaps:
            self.result(False, "partition channels", "partitions overlap" if overlapping else "no neighbours found")
            return
        widest = max(gaps)
        limit = self.level["partition_channel_um"]
        self.result(layout.um(widest[0]) <= limit, "partition channels",
                    f"widest {layout.um(widest[0]):.2f} um ({plain(widest[1])} to {plain(widest[2])}), "
                    f"limit {limit:g} um")

    # --------------------------------------------------------------------------
    # SRAM orientation
    # --------------------------------------------------------------------------
    # The pins of a bank must face free core: the span in front of its pin
    # edge, up to the next macro or the core edge, must exceed the halos on
    # both sides, so that cells can stand between.
    def macro_orientation(self):
        layout = self.layout
        srams = layout.srams()
        if not srams:
            raise Unreadable("no SRAMs placed")
        unplaced = [name for name in srams if layout.design.components[name]["status"] not in ("PLACED", "FIXED")]
        if unplaced:
            self.result(False, "sram placement", f"{len(unplaced)} SRAMs not placed, first {plain(unplaced[0])}")
            return
        halo_x, halo_y = [float(value) for value in (self.settings.get("MACRO_PLACE_HALO") or "0 0").split()]
        blocks = [name for name, entry in layout.design.components.items()
                  if entry["location"] is not None and self.library.macros[entry["master"]].kind.startswith("BLOCK")]
        core = layout.core()
        sides = {name: layout.pin_side(name) for name in srams}

        if self.is_top:
            self.grid_pairs(srams, sides, halo_x, halo_y)
        else:
            self.sram_row(srams, core, halo_x, halo_y)

        blocked = []
        for name in srams:
            gap, hit = span_ahead(layout, name, sides[name], blocks, core)
            halo = halo_x if sides[name] in ("west", "east") else halo_y
            need = halo * (2 if hit else 1)
            if layout.um(gap) <= need:
                blocked.append(f"{plain(name)} faces {plain(hit) if hit else 'the core edge'} "
                               f"at {layout.um(gap):.2f} um")
        facing = ", ".join(f"{plain(name)} {sides[name]}" for name in srams)
        self.result(not blocked, "sram pin edges",
                    (f"{len(blocked)} blocked, first {blocked[0]}" if blocked else facing))

    def sram_row(self, srams, core, halo_x, halo_y):
        layout = self.layout
        wide = core[2] - core[0] >= core[3] - core[1]
        long_edges = ("south", "north") if wide else ("west", "east")
        limit = round((halo_y if wide else halo_x) * layout.dbu)
        rows = defaultdict(list)
        for name in srams:
            box = layout.box(name)
            distance = {"south": box[1] - core[1], "north": core[3] - box[3],
                        "west": box[0] - core[0], "east": core[2] - box[2]}
            edge = min(long_edges, key=distance.get)
            rows[edge if distance[edge] <= limit else "none"].append(name)
        edge = next(iter(rows))
        self.result(len(rows) == 1 and edge != "none", "sram row",
                    f"{len(srams)} SRAMs along the {edge} edge" if len(rows) == 1 else
                    "SRAMs split over " + ", ".join(f"{len(v)} {k}" for k, v in rows.items()))

    def grid_pairs(self, srams, sides, halo_x, halo_y):
        layout = self.layout
        pattern = re.compile(self.level["grid_bank"])
        pairs = defaultdict(list)
        for name in srams:
            found = pattern.search(plain(name))
            if found:
                pairs[int(found.group(1)) // 2].append(name)
        problems = []
        for channel, banks in sorted(pairs.items()):
            if len(banks) != 2:
                problems.append(f"channel {channel} has {len(banks)} grid banks")
                continue
            first, second = banks
            gap, hit = span_ahead(layout, first, sides[first], srams, layout.core())
            _, back_hit = span_ahead(layout, second, sides[second], srams, layout.core())
            halo = halo_x if sides[first] in ("west", "east") else halo_y
            if hit != second or back_hit != first:
                problems.append(f"channel {channel} banks do not face each other "
                                f"({sides[first]} and {sides[second]})")
            elif layout.um(gap) <= 2 * halo:
                problems.append(f"channel {channel} banks {layout.um(gap):.2f} um apart")
        if len(pairs) * 2 != len([n for n in srams if pattern.search(plain(n))]) or not pairs:
            problems.append("grid banks not found")
        self.result(not problems, "grid bank pairs",
                    f"{len(pairs)} pairs face each other" if not problems else
                    f"{len(problems)} wrong, first {problems[0]}")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------
    def scan_chains(self):
        layout = self.layout
        netlist = Netlist(layout)
        components = layout.design.components
        scan_flops = {name for name, entry in components.items() if matches(entry["master"], self.cells["scan_flop"])}
        partitions = sorted(name for name, entry in components.items()
                            if self.is_top and entry["master"] == self.level["partition"])
        scan_inputs = sorted((name for name in layout.design.pins if re.fullmatch(r"scan_in\[\d+\]", name)),
                             key=lambda name: int(name[8:-1]))
        expected = self.level["scan_chains"]

        chains = []
        broken = []
        for port in scan_inputs:
            index = int(port[8:-1])
            elements, end, fault = self.walk(netlist, layout.design.pins[port]["net"], partitions)
            if fault:
                broken.append(f"chain {index}: {fault}")
            elif end != f"scan_out[{index}]":
                broken.append(f"chain {index} ends at {end}")
            chains.append((index, elements))
        self.result(len(scan_inputs) == expected and not broken, "scan chains",
                    f"{len(scan_inputs)} chains (expected {expected}), flops per chain "
                    + " ".join(str(sum(1 for e in elements if e[0] == "flop")) for _, elements in chains)
                    + (f"; {len(broken)} broken, first {broken[0]}" if broken else ""))

        on_chain = [e[1] for _, elements in chains for e in elements if e[0] == "flop"]
        twice = len(on_chain) - len(set(on_chain))
        missing = scan_flops - set(on_chain)
        self.result(not missing and not twice and scan_flops, "scan coverage",
                    f"{len(set(on_chain))} of {len(scan_flops)} scan flops on a chain"
                    + (f", first missing {plain(sorted(missing)[0])}" if missing else "")
                    + (f", {twice} on two chains" if twice else ""))

        if self.is_top:
            self.partition_segments(chains, partitions)

        self.lockups(netlist, chains)
        self.scan_enable(netlist, scan_flops)
        self.synchronizers(chains, scan_flops)

    def walk(self, netlist, net, partitions):
        elements = []
        seen = set()
        for _ in range(1_000_000):
            sinks = []
            for inst, pin in netlist.sinks(net):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        sinks.append(("port", pin))
                elif inst in partitions and pin.startswith("scan_in"):
                    sinks.append(("partition", inst, int(pin[8:-1])))
                elif pin == "SI" and matches(netlist.master(inst).name, self.cells["scan_flop"]):
                    sinks.append(("flop", inst))
                elif pin == "D" and matches(netlist.master(inst).name, self.cells["lockup"]):
                    sinks.append(("lockup", inst))
            if not sinks:
                where = plain(elements[-1][1]) if elements else "the scan input"
                return elements, None, f"open after {where}"
            if len(sinks) > 1:
                return elements, None, f"forks after {plain(elements[-1][1]) if elements else 'the scan input'}"
            element = sinks[0]
            if element[0] == "port":
                return elements, element[1], None
            if element[1:] in seen:
                return elements, None, f"loops at {plain(element[1])}"
            seen.add(element[1:])
            elements.append(element)
            if element[0] == "partition":
                net = netlist.design.net_of.get((element[1], f"scan_out[{element[2]}]"))
            else:
                net = netlist.output_net(element[1])
        return elements, None, "too long"

    def partition_segments(self, chains, partitions):
        per = self.level["partition_chains"]
        wrong = []
        for index, elements in chains:
            segments = [e for e in elements if e[0] == "partition"]
            if index < per * len(partitions):
                wanted = [("partition", partitions[index // per], index % per)]
            else:
                wanted = []
            if segments != wanted:
                wrong.append(f"chain {index} passes {len(segments)} partition chains")
        self.result(not wrong and partitions, "partition chains",
                    f"{per * len(partitions)} chains through {len(partitions)} partitions, "
                    f"{len(chains) - per * len(partitions)} of the top's own"
                    + (f"; first fault: {wrong[0]}" if wrong else ""))

    # A lockup latch must sit at every link between two clock trees, clocked
    # by the launching tree.
    def lockups(self, netlist, chains):
        links = latches = 0
        faults = []
        for index, elements in chains:
            previous = None
            latch = None
            for element in elements:
                if element[0] == "lockup":
                    latch = element[1]
                    continue
                root = f"partition {plain(element[1])}" if element[0] == "partition" \
                    else netlist.clock_root(element[1])
                if root == "unclocked":
                    faults.append(f"chain {index}: {plain(element[1])} has no clock")
                if previous is not None and root != previous[1]:
                    links += 1
                    if latch is None:
                        faults.append(f"chain {index}: {previous[1]} to {root} without a lockup latch")
                    elif previous[0] != "partition" and netlist.clock_root(latch) != previous[1]:
                        faults.append(f"chain {index}: {plain(latch)} not clocked by {previous[1]}")
                    else:
                        latches += 1
                previous = ("partition" if element[0] == "partition" else "flop", root)
                latch = None
        self.result(not faults, "scan clock domains",
                    f"{links} links between clock trees, {latches} with a lockup latch"
                    + (f"; {len(faults)} faults, first {faults[0]}" if faults else ""))

    def scan_enable(self, netlist, scan_flops):
        wrong = []
        for name in sorted(scan_flops):
            root = netlist.source(netlist.design.net_of.get((name, "SE")))
            if root != ("PIN", "scan_en"):
                wrong.append(name)
        self.result(not wrong and scan_flops, "scan enable",
                    f"{len(scan_flops) - len(wrong)} of {len(scan_flops)} SE pins driven from scan_en"
                    + (f", first wrong {plain(wrong[0])}" if wrong else ""))

    def synchronizers(self, chains, scan_flops):
        components = self.layout.design.components
        first_stages = [name for name in components if matches(plain(name), self.cells["sync_first"])
                        and "CLK" in self.layout.master(name).pins]
        on_chain = {e[1] for _, elements in chains for e in elements}
        scanned = [name for name in first_stages if name in scan_flops or name in on_chain]
        self.result(first_stages and not scanned, "synchronizer stages",
                    f"{len(first_stages)} first stages, {len(scanned)} on a chain"
                    + (f", first {plain(scanned[0])}" if scanned else "")
                    + ("" if first_stages else " (none found by name)"))

    # --------------------------------------------------------------------------
    # Routing layers
    # --------------------------------------------------------------------------
    def routing_layers(self):
        library = self.library
        top = self.level["top_routing_layer"]
        highest = self.settings["MAX_ROUTING_LAYER"]
        lowest = self.settings.get("MIN_ROUTING_LAYER") or highest
        self.result(highest == top and library.layer_index(lowest) <= library.layer_index(highest),
                    "routing layer setting", f"MIN_ROUTING_LAYER {lowest}, MAX_ROUTING_LAYER {highest}, "
                    f"top signal layer {top}")

        limit = library.layer_index(top)
        high_pins = [name for name, pin in self.layout.design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                     for port in pin["ports"] for shape in port["shapes"]
                     if library.layer_index(shape[0]) > limit]
        self.result(not high_pins, "pin layers",
                    f"{len(high_pins)} signal pins above {top}" + (f", first {high_pins[0]}" if high_pins else ""))

        design = self.layout.design
        if not design.routed_nets:
            self.note("signal wire layers", "no routed signal nets in this DEF")
            return
        used = set()
        special = {name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")}
        for net, wires in design.wires.items():
            if net in special or net not in design.connections:
                continue
            for wire in wires:
                used.update(self.wire_layers(wire[0]))
        above = sorted(layer for layer in used if library.layer_index(layer) > limit)
        self.result(not above, "signal wire layers",
                    f"{design.routed_nets} routed nets on {' '.join(sorted(used, key=library.layer_index))}"
                    + (f"; above {top}: {' '.join(above)}" if above else ""))


CHECKS = {
    "outline": "outline",
    "utilization": "utilization",
    "keepout": "keepout_rules",
    "pins": "pin_sides",
    "partitions": "partition_channels",
    "macros": "macro_orientation",
    "scan": "scan_chains",
    "layers": "routing_layers",
}
TOP_ONLY = {"keepout", "partitions"}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["rtsa_channel", "rtsa_top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition abstract")
    parser.add_argument("--var", action="append", default=[], type=lambda text: text.split("=", 1),
                        metavar="NAME=VALUE", help="make variable for reading the config")
    parser.add_argument("--only", help="checks to run, with commas between: " + ",".join(CHECKS))
    parser.add_argument("--targets", default=TARGETS, type=Path)
    args = parser.parse_args()

    selected = list(CHECKS) if args.only is None else args.only.split(",")
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")

    with open(args.targets, "rb") as file:
        targets = tomllib.load(file)
    check = Check(args, targets, args.level)
    print(f"{args.level}: {args.def_file}")
    try:
        check.load()
    except Unreadable as error:
        check.result(False, "inputs", str(error))
        return 1

    for name in selected:
        if name in TOP_ONLY and not check.is_top:
            continue
        try:
            getattr(check, CHECKS[name])()
        except Unreadable as error:
            check.result(False, name, f"cannot run: {error}")
        except Exception as error:
            check.result(False, name, f"cannot run: {type(error).__name__}: {error}")

    print(f"{check.failures} failed" if check.failures else "all passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
