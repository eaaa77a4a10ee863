#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional ECO edits for a routed layout
# ==============================================================================
"""Writes the layout edits that give a routed netlist the function of a
netlist synthesized from patched RTL.

Every net of both netlists gets a signature, its value under random patterns
on the registers, macros and ports, which keep their names. Endpoints whose
signatures differ are repaired first at rectification points: nets of the
routed netlist that, driven by a new function (a net of the new netlist or a
constant), give every changed endpoint its new function and break none. The
new function's logic is built from nets of the routed netlist where their
signatures match, and from new cells elsewhere. An endpoint that no such net
repairs gets its whole new logic. Gates left without loads are swept by the
layout script, and the equivalence check proves the result.
"""

import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

sys.setrecursionlimit(100000)

SIZE = re.compile(r"(x\d+p\d+|xp\d+|x\d+)f?$")
CLOCK_PINS = {"CLK"}
INVERTER = "INVx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"


def family(master):
    base = master.split("_ASAP7")[0]
    return SIZE.sub("", base)


def scan_master(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise SystemExit(f"eco: no scan twin for a new register of {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def layout_name(name):
    """A Verilog instance name as the layout database stores it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------
# A net's signature is its value under random patterns on the registers,
# macros and ports, which keep their names between the netlists. The
# patterns come in blocks, and in each block every name has its own odds of
# a 1, from 1/512 to 511/512, so that wide ANDs and ORs of control signals
# and rare equalities are exercised too. Equal signatures are taken as the
# same function, and the equivalence check of the patched layout against the
# new netlist proves the result.
BLOCK = 4096
BLOCKS = 32
ODDS = [(1, "or"), (2, "or"), (2, "and"), (3, "or"), (3, "and"), (4, "or"), (4, "and"), (5, "or"),
        (5, "and"), (6, "or"), (6, "and"), (7, "or"), (7, "and"), (9, "or"), (9, "and")]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1
BLOCK_MASK = (1 << BLOCK) - 1

# Counterexamples found by the proof. Each gives a block of patterns around
# it: a name that it sets keeps that value in 15 of 16 patterns, and the
# rest are random, so that the corners next to it are reached too.
COUNTEREXAMPLES = []


def add_counterexample(values):
    global WIDTH, MASK
    COUNTEREXAMPLES.append(values)
    WIDTH = BLOCK * (BLOCKS + len(COUNTEREXAMPLES))
    MASK = (1 << WIDTH) - 1
LIBERTY_DIR = netlist.PLATFORM / "lib" / "NLDM"
LIBERTY_SETS = ["SIMPLE", "AO", "OA", "INVBUF"]


def read_functions():
    """Output functions of the kit's combinational cells, as Python
    expressions over the input pins."""
    import gzip
    functions = {}
    for vt in ("LVT", "RVT", "SLVT"):
        for kind in LIBERTY_SETS:
            paths = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*"))
            if not paths:
                raise SystemExit(f"eco: no Liberty of {kind} {vt} in {LIBERTY_DIR}")
            opener = gzip.open if paths[0].suffix == ".gz" else open
            cell = pin = None
            with opener(paths[0], "rt") as stream:
                for line in stream:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        text = match.group(1)
                        text = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", text)
                        text = re.sub(r"!\s*\(", "MASK ^ (", text)
                        text = text.replace("*", "&").replace("+", "|")
                        if text.strip() == "1":
                            text = "MASK"
                        functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def random_word(text):
    """Random patterns of one register, macro pin or port. Each block draws
    its own odds for each name, so that rare mixes of ones and zeros over
    several signals occur too."""
    generator = random.Random(hashlib.sha256(text.encode()).digest())
    word = 0
    for index in range(BLOCKS):
        count, join = ODDS[generator.randrange(len(ODDS))] if index else (1, "or")
        block = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            other = generator.getrandbits(BLOCK)
            block = block | other if join == "or" else block & other
        word |= block << (index * BLOCK)
    for index, values in enumerate(COUNTEREXAMPLES):
        block = generator.getrandbits(BLOCK)
        if text in values:
            flips = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) \
                & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
            block = ((BLOCK_MASK if values[text] else 0) ^ flips) & ~1 | values[text]
        word |= block << ((BLOCKS + index) * BLOCK)
    return word


class Signed:
    """A synthesized netlist with a signature for every net."""

    def __init__(self, level, boxes, functions):
        self.level = level
        self.boxes = boxes
        self.functions = functions
        self.memo = {}
        self.by_signature = defaultdict(list)

    def is_anchor(self, name):
        master = self.level.master(name)
        return bool(netlist.SEQUENTIAL.match(master.name) or netlist.CLOCK_GATE.match(master.name)
                    or master.block or master.name in self.boxes)

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.level.driver(net)
        if driver is None:
            value = random_word(f"U:{net}")
        elif driver[0] == "":
            value = random_word(f"P:{driver[1]}")
        else:
            name, pin = driver
            master = self.level.master(name)
            if self.is_anchor(name):
                value = random_word(f"R:{name}:{pin}")
            else:
                function = self.functions.get(master.name, {}).get(pin)
                if function is None:
                    raise SystemExit(f"eco: no function for {master.name} pin {pin}")
                instance = self.level.instances[name]
                values = {"MASK": MASK}
                for input_pin in master.inputs():
                    if input_pin in instance.pins:
                        values[input_pin] = self.signature(instance.pins[input_pin])
                value = eval(function, {}, values) & MASK
        self.memo[net] = value
        return value

    def sign_all(self):
        nets = set(self.level.drivers) | set(self.level.loads)
        for net in sorted(nets):
            self.by_signature[self.signature(net)].append(net)


def endpoints(level, signed):
    """Input pins of registers, clock gates, macros and partitions, and the
    output ports."""
    for name, instance, master in level.cells():
        if signed.is_anchor(name):
            for pin in master.inputs():
                if pin in instance.pins:
                    yield name, pin
    for bit in level.port_nets:
        if level.module.ports.get(bit.split("[")[0]) == "output":
            yield "", bit


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
class Patch:
    def __init__(self, old, new, layout, masters):
        self.old = old
        self.new = new
        self.layout = layout
        self.masters = masters
        self.memo = {}
        self.used_hints = set()
        self.lines = []
        self.net_refs = {}
        self.cells_new = 0
        self.rewired = 0
        self.redriven = 0
        self.counter = 0
        self.exclude = set()
        self.ref_lines = []

    # layout lookups ------------------------------------------------------
    def layout_root(self, net):
        """Follows a layout net back through buffers to the net of its first
        driver that is not a buffer."""
        for _ in range(64):
            driver = self.layout.driver(net)
            if driver is None or driver[0] == "":
                return net
            master = self.layout.master(driver[0])
            if not netlist.BUFFER.match(master.name):
                return net
            net = self.layout.net(driver[0], "A")
        return net

    def layout_output(self, old_net):
        """The layout net that carries a net of the routed netlist; None for
        a net that nothing drives."""
        return old_net if self.layout.driver(old_net) is not None else None

    def ref(self, layout_net):
        """A handle on an existing layout net, taken before any edit."""
        if layout_net in self.net_refs:
            return self.net_refs[layout_net]
        driver = self.layout.driver(layout_net)
        label = f"n{len(self.net_refs)}"
        if driver is None:
            loads = self.layout.loads.get(layout_net, [])
            if not loads:
                raise SystemExit(f"eco: layout net {layout_net} has no pin to find it by")
            name, pin = loads[0]
        else:
            name, pin = driver
        if name == "":
            self.ref_lines.append(f"eco_net {label} -port {tcl_word(pin)}")
        else:
            self.ref_lines.append(f"eco_net {label} -pin {tcl_word(layout_name(name))} {pin}")
        self.net_refs[layout_net] = label
        return label

    def new_net(self):
        self.counter += 1
        label = f"eco_net_{self.counter}"
        self.lines.append(f"eco_net {label} -new")
        return label

    def new_cell(self, master):
        self.counter += 1
        name = f"eco_cell_{self.counter}"
        self.lines.append(f"eco_cell {name} {master}")
        self.cells_new += 1
        return name

    def constant(self, value, hint):
        """A tie cell that drives the hint's layout net."""
        old_name, old_pin = self.old.level.driver(hint)
        target = self.ref(self.layout.net(old_name, old_pin))
        self.redriven += 1
        self.lines.append(f"eco_cut {tcl_word(layout_name(old_name))} {old_pin}")
        cell = self.new_cell(TIE_HIGH if value else TIE_LOW)
        self.lines.append(f"eco_join {cell} {'H' if value else 'L'} {target}")

    def dead(self, old_net):
        """True when neither an old net's function nor its complement occurs
        in the new netlist, so that its gate may change."""
        signature = self.old.signature(old_net)
        return signature not in self.new.by_signature and signature ^ MASK not in self.new.by_signature

    # realization -----------------------------------------------------------
    def realize(self, new_net, hint=None, force=False):
        """A net label in the layout that carries the new netlist's net. With
        force, the hint's net is given the new function even though its old
        one is still read, which the caller has shown to be right."""
        if new_net in self.memo and not force:
            return self.memo[new_net]
        signature = self.new.signature(new_net)
        known = [net for net in self.old.by_signature.get(signature, []) if net not in self.exclude]
        if known and not force:
            choice = hint if hint in known else known[0]
            for candidate in [choice] + known:
                layout_net = self.layout_output(candidate)
                if layout_net is not None:
                    label = self.ref(self.layout_root(layout_net))
                    self.memo[new_net] = label
                    return label

        # the complement of a net that stands, through one inverter
        known = [net for net in self.old.by_signature.get(signature ^ MASK, []) if net not in self.exclude]
        if known and not force:
            for candidate in known:
                layout_net = self.layout_output(candidate)
                if layout_net is not None:
                    source = self.ref(self.layout_root(layout_net))
                    cell = self.new_cell(INVERTER)
                    target = self.new_net()
                    self.memo[new_net] = target
                    self.lines.append(f"eco_join {cell} Y {target}")
                    self.lines.append(f"eco_join {cell} A {source}")
                    return target

        driver = self.new.level.driver(new_net)
        if driver is None or driver[0] == "":
            raise SystemExit(f"eco: net {new_net} of the new netlist has no driver to copy")
        name, out_pin = driver
        if self.new.is_anchor(name):
            raise SystemExit(f"eco: register or macro {name} is in neither the layout nor the new list")
        master = self.new.level.master(name)
        instance = self.new.level.instances[name]

        old_driver = None
        if hint is not None and hint not in self.used_hints and (force or self.dead(hint)):
            candidate = self.old.level.driver(hint)
            if candidate and candidate[0] and not self.old.is_anchor(candidate[0]) \
                    and candidate[0] in self.layout.instances:
                old_driver = candidate

        if force and old_driver is None:
            raise SystemExit(f"eco: net {hint} has no gate in the layout to take a new function")
        if old_driver is not None:
            self.used_hints.add(hint)
            old_name, old_pin = old_driver
            target = self.ref(self.layout.net(old_name, old_pin))
            self.memo[new_net] = target
            # a new gate takes over the old gate's net
            self.redriven += 1
            self.lines.append(f"eco_cut {tcl_word(layout_name(old_name))} {old_pin}")
            cell = self.new_cell(master.name)
            self.lines.append(f"eco_join {cell} {out_pin} {target}")
            for pin in master.inputs():
                if pin in instance.pins:
                    source = self.realize(instance.pins[pin])
                    self.lines.append(f"eco_join {cell} {pin} {source}")
            return target

        cell = self.new_cell(master.name)
        target = self.new_net()
        self.memo[new_net] = target
        self.lines.append(f"eco_join {cell} {out_pin} {target}")
        for pin in master.inputs():
            if pin in instance.pins:
                source = self.realize(instance.pins[pin])
                self.lines.append(f"eco_join {cell} {pin} {source}")
        return target


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that layout added or rewired (scan), left out of the comparison")
    parser.add_argument("--inserted-cells", nargs="*", default=[],
                        help="registers and latches that layout added (scan lockups)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="views of hardened blocks")
    parser.add_argument("--out", required=True, help="patch of layout edits (Tcl)")
    args = parser.parse_args()

    masters = netlist.kit_masters([Path(path) for path in args.lef])
    boxes = {Path(path).stem for path in args.lef}

    def level(path):
        modules = netlist.read_verilog([path])
        if args.top not in modules:
            raise SystemExit(f"eco: no module {args.top} in {path}")
        return netlist.Level(modules[args.top], masters)

    # The routed netlist itself is compared with the new one, since timing
    # repair may have rewired or inverted a gate that keeps its synthesized
    # name. Each patch is proved on the endpoints that it reaches, and a
    # counterexample joins the patterns for the next attempt.
    functions = read_functions()
    layout_level = level(args.layout)
    new_level = level(args.new)
    libraries = liberty_copies()
    for attempt in range(1, ATTEMPTS + 1):
        old = Signed(layout_level, boxes, functions)
        new = Signed(new_level, boxes, functions)
        old.sign_all()
        new.sign_all()
        patch, summary = build_patch(args, old, new, masters)
        counterexample = prove(patch, layout_level, new, masters, boxes, libraries, args.out)
        if counterexample is None:
            break
        print(f"attempt {attempt}: the proof found a counterexample on {len(counterexample)} names")
        add_counterexample(counterexample)
    else:
        raise SystemExit(f"eco: no proved patch after {ATTEMPTS} attempts")
    print(f"attempt {attempt}: patch proved on every endpoint that it reaches")

    Path(args.out).write_text("\n".join(summary + ["", "# nets of the routed layout, found before any edit"]
                                        + patch.ref_lines + ["", "# edits"] + patch.lines) + "\n")
    print(summary[-1].lstrip("# "))


def build_patch(args, old, new, masters):
    """The edits for one set of signatures, and the patch file's header."""
    layout = old.level

    patch = Patch(old, new, layout, masters)
    changed = []
    added = []

    # registers that the new RTL adds
    for name, instance, master in new.level.cells():
        if new.is_anchor(name) and name not in old.level.instances:
            if not netlist.SEQUENTIAL.match(master.name):
                raise SystemExit(f"eco: new macro or clock gate {name} is not supported")
            added.append(name)
    for name, instance, master in old.level.cells():
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.inserted_cells):
            continue
        if old.is_anchor(name) and name not in new.level.instances:
            raise SystemExit(f"eco: register {name} is removed by the new RTL, which this patch does not support")

    # New registers are made first, so that logic reading them finds them.
    # Each takes the clock net of a register of the same clock that feeds its
    # cone, and the layout script links it into that register's scan chain.
    for name in added:
        instance = new.level.instances[name]
        cell = layout_name(name)
        patch.lines.append(f"eco_cell {tcl_word(cell)} {scan_master(instance.master)}")
        patch.cells_new += 1
        output = patch.new_net()
        patch.memo[instance.pins["QN"]] = output
        patch.lines.append(f"eco_join {tcl_word(cell)} QN {output}")

    for name, pin in endpoints(new.level, new):
        if pin in CLOCK_PINS:
            continue
        if name == "" and any(fnmatch.fnmatch(pin, pattern) for pattern in args.inserted_ports):
            continue
        new_net = new.level.port_nets[pin] if name == "" else new.level.net(name, pin)
        if name in added:
            changed.append((name, pin, new_net, None))
            continue
        old_net = old.level.port_nets.get(pin) if name == "" else old.level.net(name, pin)
        if old_net is None:
            raise SystemExit(f"eco: endpoint {name or 'port'} {pin} is missing from the old netlist")
        if new.signature(new_net) != old.signature(old_net):
            changed.append((name, pin, new_net, old_net))

    # Old nets that, given new functions, repair the changed endpoints keep
    # the patch to those functions' logic. Endpoints that no such net
    # repairs get their whole new logic.
    def usable(net):
        driver = old.level.driver(net)
        return bool(driver and driver[0] and not old.is_anchor(driver[0]))

    points, current, cones = rectification_points(old, new, changed, usable)
    repaired = len(changed)
    fixed = {(name, pin) for name, pin, _, _ in changed} - {(name, pin) for name, pin, _, _ in current}
    changed = current
    old.memo = dict(old.current)
    old.by_signature = defaultdict(list)
    for net, value in old.memo.items():
        old.by_signature[value].append(net)
    for point, _ in points:
        patch.exclude |= cones[point]
    for point, replacement in points:
        if isinstance(replacement, int):
            print(f"rectification point: old net {point} held at {0 if replacement == 0 else 1}")
            patch.constant(replacement, point)
        else:
            print(f"rectification point: old net {point} takes the function of new net {replacement}")
            patch.realize(replacement, point, force=True)
    patch.exclude = set()
    print(f"rectification points: {len(points)}, endpoints repaired by them: {len(fixed)}")

    for name, pin, new_net, old_net in changed:
        source = patch.realize(new_net, old_net)
        if name == "":
            layout_net = layout.port_nets[pin]
            current = patch.layout_root(layout_net)
            if patch.net_refs.get(current) != source:
                raise SystemExit(f"eco: output port {pin} changes function, which this patch does not support")
            continue
        cell = layout_name(name)
        if name in added:
            patch.lines.append(f"eco_join {tcl_word(cell)} {pin} {source}")
            continue
        current = layout.net(name, pin)
        if current is not None and patch.net_refs.get(patch.layout_root(current)) == source:
            continue
        patch.lines.append(f"eco_move {tcl_word(cell)} {pin} {source}")
        patch.rewired += 1

    # clock of each new register
    for name in added:
        leaves = [patch_leaf for patch_leaf in cone_registers(new, new.level.net(name, "D"))
                  if patch_leaf in layout.instances and patch_leaf not in added]
        clock_signature = new.signature(new.level.net(name, "CLK"))
        fellows = [leaf for leaf in leaves if new.signature(new.level.net(leaf, "CLK")) == clock_signature]
        if not fellows:
            raise SystemExit(f"eco: no register of the same clock feeds new register {name}")
        patch.lines.append(f"eco_clock {tcl_word(layout_name(name))} {tcl_word(layout_name(fellows[0]))}")

    header = [
        "# Layout edits of the functional ECO, written by scripts/eco_patch.py",
        f"# new netlist     {args.new}",
        f"# routed netlist  {args.layout}",
        f"# endpoints changed {repaired}, rectification points {len(points)}, registers added {len(added)}, "
        f"cells added {patch.cells_new}, "
        f"gates given a new driver {patch.redriven}, pins moved {patch.rewired}",
    ]
    return patch, header


# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
ATTEMPTS = 20
PROOF_SECONDS = 900


def liberty_copies():
    """Plain copies of the cells' Liberty, which the prover reads."""
    import gzip
    import tempfile
    folder = Path(tempfile.mkdtemp(prefix="eco_liberty_"))
    copies = []
    for vt in ("LVT", "RVT", "SLVT"):
        for kind in LIBERTY_SETS:
            path = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{kind}_{vt}_SS_nldm_2[12]*.lib*"))[0]
            target = folder / path.name.removesuffix(".gz")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as source:
                target.write_text(source.read())
            copies.append(target)
    return copies


def apply_patch(level, patch):
    """The routed netlist with the patch's edits, as the layout script makes
    them."""
    import copy
    model = copy.copy(level)
    model.instances = {name: netlist.Instance(name, instance.master) for name, instance in level.instances.items()}
    for name, instance in level.instances.items():
        model.instances[name].pins = dict(instance.pins)
    nets = {}
    touched = set()
    moved = set()
    for line in patch.ref_lines + patch.lines:
        words = [word.strip("{}").replace("\\[", "[").replace("\\]", "]") for word in line.split()]
        command = words[0]
        if command == "eco_net":
            if words[2] == "-pin":
                nets[words[1]] = level.instances[words[3]].pins[words[4]]
            elif words[2] == "-port":
                nets[words[1]] = level.port_nets[words[3]]
            else:
                nets[words[1]] = "eco:" + words[1]
        elif command == "eco_cell":
            model.instances[words[1]] = netlist.Instance(words[1], words[2])
        elif command in ("eco_join", "eco_move"):
            model.instances[words[1]].pins[words[2]] = nets[words[3]]
            # a net gets a new driver, or a kept gate a new input
            if model.masters[model.instances[words[1]].master].pins.get(words[2]) == "OUTPUT":
                touched.add(nets[words[3]])
            elif command == "eco_move":
                moved.add(words[1])
        elif command == "eco_cut":
            model.instances[words[1]].pins.pop(words[2], None)
    model.drivers = {}
    model.loads = defaultdict(list)
    for name, instance in model.instances.items():
        master = model.masters[instance.master]
        for pin, net in instance.pins.items():
            if master.pins.get(pin) == "OUTPUT":
                model.drivers[net] = (name, pin)
            else:
                model.loads[net].append((name, pin))
    for bit, net in model.port_nets.items():
        if model.module.ports.get(bit.split("[")[0]) == "input":
            model.drivers[net] = ("", bit)
        else:
            model.loads[net].append(("", bit))
    for name in moved:
        instance = model.instances[name]
        touched |= {instance.pins[pin] for pin in model.master(name).outputs() if pin in instance.pins}
    return model, touched


def prove(patch, level, new, masters, boxes, libraries, out_path):
    """Proves the patched netlist equal to the new one on every endpoint
    that a net with a new driver or a gate with a new input reaches. Returns
    None, or a counterexample as values of the registers, macro pins and
    ports."""
    import subprocess
    model, touched = apply_patch(level, patch)
    gate = Signed(model, boxes, {})

    ends = set()
    seen = set()
    front = list(touched)
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in model.loads.get(net, []):
            if name == "":
                continue
            if gate.is_anchor(name):
                if name in new.level.instances and pin in new.level.instances[name].pins:
                    ends.add((name, pin))
                continue
            instance = model.instances[name]
            for output in model.master(name).outputs():
                if output in instance.pins:
                    front.append(instance.pins[output])

    inputs = {}
    cells = []

    def wire(signed, net, prefix, memo):
        if net in memo:
            return memo[net]
        driver = signed.level.driver(net)
        if driver is None:
            text = f"U:{net}"
        elif driver[0] == "":
            text = f"P:{driver[1]}"
        elif signed.is_anchor(driver[0]):
            text = f"R:{driver[0]}:{driver[1]}"
        else:
            text = None
        if text is not None:
            memo[net] = inputs.setdefault(text, f"in_{len(inputs)}")
            return memo[net]
        name, pin = driver
        label = f"{prefix}_{len(memo)}"
        memo[net] = label
        instance = signed.level.instances[name]
        master = signed.level.master(name)
        connections = [f".{pin}({label})"]
        for input_pin in master.inputs():
            if input_pin in instance.pins:
                connections.append(f".{input_pin}({wire(signed, instance.pins[input_pin], prefix, memo)})")
        cells.append(f"  {instance.master} cell_{len(cells)} ({', '.join(connections)});")
        return label

    gold_memo, gate_memo = {}, {}
    differences = []
    for name, pin in sorted(ends):
        gold = wire(new, new.level.net(name, pin), "gold", gold_memo)
        mine = wire(gate, model.net(name, pin), "gate", gate_memo)
        differences.append(f"({gold} ^ {mine})")
    if not differences:
        return None

    folder = Path(out_path).parent
    miter = folder / "eco_proof.v"
    wires = sorted(set(gold_memo.values()) | set(gate_memo.values()) - set(inputs.values()))
    text = ["module eco_proof(" + ", ".join(inputs.values()) + ", differ);"]
    text += [f"  input {name};" for name in inputs.values()]
    text += ["  output differ;"] + [f"  wire {name};" for name in wires if name not in inputs.values()]
    text += cells + ["  assign differ = " + " | ".join(differences) + ";", "endmodule"]
    miter.write_text("\n".join(text) + "\n")
    script = folder / "eco_proof.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
                      + f"read_verilog {miter}\nhierarchy -top eco_proof\nflatten\nopt_clean\n"
                      + f"sat -prove differ 0 -show-inputs -timeout {PROOF_SECONDS}\n")
    result = subprocess.run(["yosys", "-s", str(script)], capture_output=True, text=True)
    (folder / "eco_proof.log").write_text(result.stdout + result.stderr)
    print(f"proof: {len(ends)} endpoints, {len(cells)} cells, {len(inputs)} inputs")
    if result.returncode != 0 or "TIMEOUT" in result.stdout:
        raise SystemExit(f"eco: the proof did not finish, see {folder / 'eco_proof.log'}")
    if "SUCCESS!" in result.stdout:
        return None
    names = {label: text for text, label in inputs.items()}
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0].lstrip("\\") in names:
            values[names[words[0].lstrip("\\")]] = int(words[1]) & 1
    if not values:
        raise SystemExit(f"eco: the proof failed without a readable counterexample, see {folder / 'eco_proof.log'}")
    return values


def fanin_nets(signed, net, depth):
    """Nets in the logic cone of a net, down to registers and ports."""
    found = set()
    front = [net]
    for _ in range(depth):
        following = []
        for item in front:
            if item in found:
                continue
            driver = signed.level.driver(item)
            if driver is None or driver[0] == "" or signed.is_anchor(driver[0]):
                continue
            found.add(item)
            instance = signed.level.instances[driver[0]]
            for pin in signed.level.master(driver[0]).inputs():
                if pin in instance.pins:
                    following.append(instance.pins[pin])
        front = following
    return found


def fanout_gates(signed, net, limit):
    """Gates reached from a net through logic, and the anchor pins and ports
    that the cone ends on; None when the cone passes the limit."""
    gates = set()
    ends = set()
    front = [net]
    while front:
        item = front.pop()
        for name, pin in signed.level.loads.get(item, []):
            if name == "":
                ends.add(("", pin))
            elif signed.is_anchor(name):
                ends.add((name, pin))
            elif name not in gates:
                gates.add(name)
                if len(gates) > limit:
                    return None
                instance = signed.level.instances[name]
                for output in signed.level.master(name).outputs():
                    if output in instance.pins:
                        front.append(instance.pins[output])
    return gates, ends


def rectification_points(old, new, changed, usable, cone_limit=3000, candidates=40, tries=24):
    """Old nets that, given the function of a new net or a constant, repair
    changed endpoints without breaking a correct one. Taken greedily, the
    net that repairs most endpoints first. Returns the points, the endpoints
    left, and the logic cone of each point."""
    old.current = dict(old.memo)
    remaining = [item for item in changed if item[3] is not None]
    left = [item for item in changed if item[3] is None]
    points = []
    cones = {}
    reach = {}

    def cone_of(net):
        if net not in cones:
            cone = fanout_gates(old, net, cone_limit)
            cones[net] = cone
        return cones[net]

    while remaining:
        name, pin, new_net, old_net = remaining[0]
        # sorted first, so that ties fall the same way in every run
        points_in = [net for net in sorted(fanin_nets(old, old_net, 24)) if usable(net)]
        wanted = [net for net in sorted(fanin_nets(new, new_net, 24))
                  if new.signature(net) not in old.by_signature
                  and new.signature(net) ^ MASK not in old.by_signature]
        wanted.sort(key=lambda net: sum(1 for item in fanin_nets(new, net, 24)
                                        if new.signature(item) not in old.by_signature))
        replacements = [(net, new.signature(net)) for net in wanted[:candidates]] + [(0, 0), (MASK, MASK)]
        best = None
        for replacement, value in replacements:
            ranked = sorted(points_in, key=lambda net: (old.current[net] ^ value).bit_count())[:tries]
            for point in ranked:
                cone = cone_of(point)
                if cone is None:
                    continue
                # a point above an earlier one would be judged on the earlier
                # point's old gate
                if any(old.level.driver(earlier)[0] in cone[0] for earlier, _ in points):
                    continue
                result = repairs(old, new, point, value, cone[0], cone[1])
                if result is None or (name, pin) not in result[0]:
                    continue
                if best is None or len(result[0]) > len(best[2]):
                    best = (point, replacement, result[0], result[1])
        if best is None:
            left.append(remaining.pop(0))
            continue
        point, replacement, repaired, values = best
        old.current.update(values)
        points.append((point, replacement))
        reach[point] = {point} | set(values)
        remaining = [item for item in remaining if (item[0], item[1]) not in repaired]
    return points, left, reach


def repairs(old, new, point, value, gates, ends):
    """Endpoints that giving an old net a new value repairs, with the new
    values of the nets in its cone; None when a correct endpoint breaks."""
    memo = {point: value}

    def evaluate(net):
        if net in memo:
            return memo[net]
        driver = old.level.driver(net)
        if driver is None or driver[0] == "" or driver[0] not in gates:
            return old.current[net] if net in old.current else old.signature(net)
        name, pin = driver
        master = old.level.master(name)
        instance = old.level.instances[name]
        values = {"MASK": MASK}
        for input_pin in master.inputs():
            if input_pin in instance.pins:
                values[input_pin] = evaluate(instance.pins[input_pin])
        result = eval(old.functions[master.name][pin], {}, values) & MASK
        memo[net] = result
        return result

    repaired = set()
    for name, pin in ends:
        if name == "":
            old_net, new_net = old.level.port_nets[pin], new.level.port_nets.get(pin)
        else:
            if name not in new.level.instances:
                return None
            old_net, new_net = old.level.net(name, pin), new.level.net(name, pin)
        if new_net is None:
            return None
        wanted = new.signature(new_net)
        before = old.current.get(old_net, old.signature(old_net))
        after = evaluate(old_net)
        if before == wanted and after != wanted:
            return None
        if before != wanted and after == wanted:
            repaired.add((name, pin))
    for gate in gates:
        instance = old.level.instances[gate]
        for output in old.level.master(gate).outputs():
            if output in instance.pins:
                evaluate(instance.pins[output])
    return repaired, memo


def cone_registers(signed, net, limit=4000):
    """Registers whose outputs reach a net through logic."""
    found = []
    stack = [net]
    seen = set()
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = signed.level.driver(net)
        if driver is None or driver[0] == "":
            continue
        name = driver[0]
        if signed.is_anchor(name):
            if netlist.SEQUENTIAL.match(signed.level.master(name).name):
                found.append(name)
            continue
        instance = signed.level.instances[name]
        for pin in signed.level.master(name).inputs():
            if pin in instance.pins:
                stack.append(instance.pins[pin])
    return found


if __name__ == "__main__":
    main()
