#!/usr/bin/env python3
# ==============================================================================
# shift_proof.py : netlist copies for the shift-mode hold exception proof
# ==============================================================================

import argparse
import fnmatch
import gzip
import itertools
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = netlist.PLATFORM / "lib" / "NLDM"
LIBERTY_FILES = [f"asap7sc7p5t_{family}_{vt}VT_SS_nldm_{stamp}.lib{suffix}"
                 for vt in ("R", "L", "SL")
                 for family, stamp, suffix in (("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"),
                                               ("SIMPLE", "211120", ".gz"), ("AO", "211120", ".gz"),
                                               ("OA", "211120", ".gz"))]


class Refused(Exception):
    pass


# ------------------------------------------------------------------------------
# Exceptions of the SDC
# ------------------------------------------------------------------------------
# The SDC runs in a plain Tcl shell in which object queries return their
# patterns and set_false_path prints what it is given, so that the variables
# of the file resolve as in the timer.
SDC_SHELL = r"""
proc unknown {args} { return "" }
proc get_cells {args} { return [list cells [lindex $args end]] }
proc get_ports {args} { return [list ports [lindex $args end]] }
proc get_pins {args} {
  set of {}
  set filter ""
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -of_objects { set of [lindex $args [incr i]] }
      -filter { set filter [lindex $args [incr i]] }
      -hierarchical - -quiet {}
      default { set patterns [lindex $args $i] }
    }
  }
  return [list pins $of $filter $patterns]
}
proc set_false_path {args} {
  set hold 0
  set from {}
  set to {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -hold { set hold 1 }
      -setup { set hold -1 }
      -from { set from [lindex $args [incr i]] }
      -to { set to [lindex $args [incr i]] }
    }
  }
  if {$hold == 1} { puts [list EXCEPTION [info script] $from $to] }
}
source [lindex $argv 0]
"""


class Group:
    def __init__(self, sources, cells, pin):
        self.sources = sources
        self.cells = cells
        self.pin = pin
        self.pins = []


def sdc_groups(sdc):
    """Hold exceptions of an SDC that end on named pins of cells."""
    result = subprocess.run(["tclsh", "/dev/stdin", str(netlist.need(sdc, "SDC"))], input=SDC_SHELL,
                            text=True, capture_output=True, cwd=ROOT)
    if result.returncode != 0:
        raise Refused(f"SDC {sdc} did not read: {result.stderr.strip()[:300]}")
    groups, skipped = [], []
    for line in result.stdout.splitlines():
        if not line.startswith("EXCEPTION "):
            continue
        _, _, source, target = tcl_list(line)
        source, target = tcl_list(source), tcl_list(target)
        if not target:
            skipped.append(f"-from {' '.join(tcl_list(source[1]) if len(source) > 1 else source)} (no -to)")
            continue
        if target[0] != "pins" or tcl_list(target[1])[:1] != ["cells"]:
            raise Refused(f"hold exception to {target} is not a pin of named cells")
        match = re.fullmatch(r"\s*name\s*==\s*(\w+)\s*", target[2])
        if not match:
            raise Refused(f"hold exception filter '{target[2]}' is not 'name == PIN'")
        if source[:1] != ["cells"]:
            raise Refused(f"hold exception from {source} does not start on cells")
        groups.append(Group(tcl_list(source[1]), tcl_list(tcl_list(target[1])[1]), match.group(1)))
    return groups, skipped


def tcl_list(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def glob(pattern):
    return re.compile(fnmatch.translate(pattern.replace("[", "[[]")))


def resolve(groups, level):
    """Pins of each group. A pattern that matches no cell, or no cell with
    the pin, refuses the whole run."""
    for group in groups:
        for pattern in group.sources:
            if not any(glob(pattern).match(name) for name in level.instances):
                raise Refused(f"source pattern {pattern} matches no cell")
        for pattern in group.cells:
            matched = [name for name in level.instances if glob(pattern).match(name)]
            with_pin = [name for name in matched if level.net(name, group.pin) is not None]
            if not matched:
                raise Refused(f"capture pattern {pattern} matches no cell")
            if not with_pin:
                raise Refused(f"capture pattern {pattern} matches {len(matched)} cells, none with pin {group.pin}")
            group.pins += [(name, group.pin) for name in with_pin]
    return sorted({pin for group in groups for pin in group.pins})


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = [token for token in EXPRESSION.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Refused(f"function '{text}' does not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = ("xor", [left, unary()])
        return left

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                raise Refused(f"function '{text}' does not read")
        elif token in ("0", "1"):
            term = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            term = ("var", token)
        else:
            raise Refused(f"function '{text}' does not read")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    term = either()
    if position != len(tokens):
        raise Refused(f"function '{text}' does not read")
    return term


def evaluate(term, values):
    kind, body = term
    if kind == "var":
        return values[body]
    if kind == "const":
        return body
    if kind == "not":
        return 1 - evaluate(body, values)
    results = [evaluate(part, values) for part in body]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


def variables(term):
    kind, body = term
    if kind == "var":
        return {body}
    if kind == "const":
        return set()
    if kind == "not":
        return variables(body)
    return set().union(*(variables(part) for part in body))


def verilog(term, names):
    kind, body = term
    if kind == "var":
        return names[body]
    if kind == "const":
        return f"1'b{body}"
    if kind == "not":
        return f"~{verilog(body, names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog(part, names) for part in body) + ")"


class Cell:
    """Function of one library cell. State cells hold one state variable,
    their outputs as functions of it and of their inputs, and the functions
    that set its next value (the compared terms)."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.terms = {}

    @property
    def sequential(self):
        return self.state is not None


def read_liberty(names):
    wanted = set(names)
    cells = {}
    for file_name in LIBERTY_FILES:
        path = netlist.need(LIBERTY / file_name, "Liberty")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, flags=re.M):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = cell_function(match.group(1), group_body(text, match.end()))
    missing = wanted - set(cells)
    if missing:
        raise Refused(f"no Liberty function of {', '.join(sorted(missing))}")
    return cells


BRACE = re.compile(r"[{}]")


def group_body(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start:match.start()]
    raise Refused("Liberty group does not end")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"([^\"]*)\"", body)
    return match.group(1) if match else None


def cell_function(name, body):
    cell = Cell(name)
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body, flags=re.M):
        pin_body = group_body(body, match.end())
        pin_body = re.sub(r"\b(timing|internal_power)\s*\(\s*\)\s*\{.*", "", pin_body, flags=re.S)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body).group(1)
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "input":
            cell.inputs.append(match.group(1))
        elif direction == "output":
            if function is None:
                raise Refused(f"{name}/{match.group(1)} has no function")
            cell.outputs[match.group(1)] = parse_function(function)

    register = re.search(r"^\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body, flags=re.M)
    table = re.search(r"^\s*statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"(\w+)\"\s*\)\s*\{", body, flags=re.M)
    if register:
        group = group_body(body, register.end())
        cell.state = (register.group(2), register.group(3))
        keys = (("next_state", "next"), ("clocked_on", "clock"), ("clear", "clear"), ("preset", "preset")) \
            if register.group(1) == "ff" else (("data_in", "data"), ("enable", "enable"))
        for key, term in keys:
            value = attribute(group, key)
            if value is not None:
                cell.terms[term] = parse_function(value)
        if any(setting != "L" for setting in re.findall(r"\bclear_preset_var[12]\s*:\s*\"?(\w+)", group)):
            raise Refused(f"{name}: clear and preset together leave the state other than low")
    elif table:
        cell.state = (table.group(2), None)
        cell.terms = statetable_terms(name, table.group(1).split(), group_body(body, table.end()))
    return cell


def statetable_terms(name, inputs, body):
    """A table whose rows give the next state from the inputs alone, or keep
    it (N): enable and data of a latch."""
    rows = re.search(r"table\s*:\s*\"(.*?)\"", body.replace("\\\n", " "), flags=re.S).group(1)
    enable, data = [], []
    for row in rows.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
            raise Refused(f"{name}: statetable row '{row.strip()}' is not read")
        cube = [("var", pin) if value == "H" else ("not", ("var", pin))
                for pin, value in zip(inputs, fields[0]) if value != "-"]
        term = ("and", cube) if cube else ("const", 1)
        if fields[2] == ["N"]:
            continue
        if fields[2] not in (["L"], ["H"]):
            raise Refused(f"{name}: statetable row '{row.strip()}' is not read")
        enable.append(term)
        if fields[2] == ["H"]:
            data.append(term)
    return {"enable": ("or", enable) if enable else ("const", 0),
            "data": ("or", data) if data else ("const", 0)}


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
class Design:
    """One level as library cells, state elements and boxes (SRAMs, which
    the library gives no function, and partitions)."""

    def __init__(self, level, cells):
        self.level = level
        self.cells = cells
        self.state = {}
        self.boxes = {}
        self.logic = {}
        for name, instance, master in level.cells():
            if master.physical or not (master.inputs() or master.outputs()):
                continue
            if master.block or master.kind == "MODULE":
                self.boxes[name] = master
            elif cells[instance.master].sequential:
                self.state[name] = cells[instance.master]
            else:
                self.logic[name] = cells[instance.master]


def trace_chains(design):
    """Chain elements, found from every scan_out port and every scan_in pin
    of a partition back to a scan_in port or a partition's scan_out pin."""
    level = design.level
    ends = [("", bit) for bit in level.port_nets if bit.startswith("scan_out[")]
    ends += [(name, pin) for name, master in design.boxes.items() if master.kind == "MODULE"
             for pin in sorted(level.instances[name].pins) if pin.startswith("scan_in[")]
    if not ends:
        raise Refused("no scan_out port")
    chains, members = [], {}
    for end_cell, end_pin in sorted(ends):
        net = level.port_nets[end_pin] if end_cell == "" else level.net(end_cell, end_pin)
        flops = lockups = 0
        seen = set()
        while True:
            if net in seen:
                raise Refused(f"chain to {end_cell or 'port'}/{end_pin} closes on itself at net {net}")
            seen.add(net)
            driver = level.driver(net)
            if driver is None:
                raise Refused(f"chain to {end_cell or 'port'}/{end_pin}: net {net} has no driver")
            name, pin = driver
            if name == "":
                start = f"port {pin}"
                break
            master = level.master(name)
            if name in design.boxes:
                start = f"{name}/{pin}"
                break
            if netlist.BUFFER.match(master.name) or netlist.INVERTER.match(master.name):
                net = level.net(name, "A")
            elif name in design.state and level.net(name, "SI") is not None:
                flops += 1
                members[name] = "flop"
                net = level.net(name, "SI")
            elif name in design.state and netlist.LATCH.match(master.name):
                lockups += 1
                members[name] = "lockup"
                net = level.net(name, "D")
            else:
                raise Refused(f"chain to {end_cell or 'port'}/{end_pin} runs through {name} ({master.name})")
        chains.append((f"{end_cell + '/' if end_cell else ''}{end_pin}", start, flops, lockups))
    return chains, members


def undriven(design):
    """A load without a driver would leave its compared terms open, so the
    run stops on it."""
    level = design.level
    for name, instance in level.instances.items():
        if name not in design.logic and name not in design.state and name not in design.boxes:
            continue
        for pin, net in instance.pins.items():
            if level.driver(net) is None and not net.startswith("1'b"):
                raise Refused(f"{name}/{pin}: net {net} has no driver")


def constants(design, held):
    """Nets held constant in shift, through logic only."""
    level = design.level
    value = {"1'b0": 0, "1'b1": 1}
    for port, bit in held.items():
        if port not in level.port_nets:
            raise Refused(f"no input port {port} to hold")
        value[level.port_nets[port]] = bit
    for name, cell in design.logic.items():
        for pin, term in cell.outputs.items():
            if not cell.inputs and level.net(name, pin) is not None:
                value[level.net(name, pin)] = evaluate(term, {})
    queue = list(value)
    while queue:
        net = queue.pop()
        for name, _ in level.loads.get(net, []):
            if name not in design.logic:
                continue
            cell = design.logic[name]
            known = {pin: value.get(level.net(name, pin)) for pin in cell.inputs}
            for pin, term in cell.outputs.items():
                output = level.net(name, pin)
                if output is None or output in value:
                    continue
                result = fixed(term, known)
                if result is not None:
                    value[output] = result
                    queue.append(output)
    return value


def fixed(term, known):
    free = sorted(pin for pin in variables(term) if known.get(pin) is None)
    results = set()
    for bits in itertools.product((0, 1), repeat=len(free)):
        results.add(evaluate(term, {**known, **dict(zip(free, bits))}))
        if len(results) > 1:
            return None
    return results.pop()


def depends(term, pin, known):
    if pin not in variables(term) or known.get(pin) is not None:
        return False
    free = sorted(other for other in variables(term) if other != pin and known.get(other) is None)
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = {**known, **dict(zip(free, bits))}
        if evaluate(term, {**values, pin: 0}) != evaluate(term, {**values, pin: 1}):
            return True
    return False


def reach(design, cut, value, kept):
    """State elements whose next state can take up a cut pin's value, over
    logic and other such elements, with the held nets at their values.
    Elements in kept (chains and partitions) are reported and compared, the
    others are given a state of their own in each copy."""
    level = design.level
    tainted, own, reached = set(), set(), set()

    def known(name, pins):
        return {pin: value.get(level.net(name, pin)) for pin in pins}

    def element_reached(name):
        if name in design.boxes:
            return any(level.net(name, pin) in tainted and level.net(name, pin) not in value
                       for pin in level.instances[name].pins if design.boxes[name].pins.get(pin) != "OUTPUT")
        cell = design.state[name]
        held = known(name, cell.inputs)
        for term in cell.terms.values():
            for pin in cell.inputs:
                if ((name, pin) in cut or level.net(name, pin) in tainted) and depends(term, pin, held):
                    return True
        return False

    queue = []

    def take(name):
        if name in own or name in reached or not element_reached(name):
            return
        if name in kept:
            reached.add(name)
            return
        own.add(name)
        outputs = design.boxes[name].outputs() if name in design.boxes else list(design.state[name].outputs)
        for pin in outputs:
            net = level.net(name, pin)
            if net is not None and net not in tainted:
                tainted.add(net)
                queue.append(net)

    for name, _ in cut:
        take(name)
    while queue:
        net = queue.pop()
        for name, pin in level.loads.get(net, []):
            if name in design.logic:
                cell = design.logic[name]
                held = known(name, cell.inputs)
                for output_pin, term in cell.outputs.items():
                    output = level.net(name, output_pin)
                    if output is not None and output not in tainted and output not in value \
                            and depends(term, pin, held):
                        tainted.add(output)
                        queue.append(output)
            elif name in design.state or name in design.boxes:
                take(name)
    return own, reached


# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
def escaped(name):
    return name if name.startswith("1'b") else f"\\{name} "


def write_copy(path, design, module_name, cut, own, held, side, outputs):
    """One copy of the level in which every state element is replaced by its
    state as an input and its compared terms as outputs. The gold side keeps
    the cut pins on their nets, the gate side takes them from inputs."""
    level = design.level
    inputs, compared, lines = [], [], []
    nets = set()

    def net_of(name, pin):
        net = level.net(name, pin)
        if net is None:
            return "1'b0"
        nets.add(net)
        return escaped(net)

    for port, direction in level.module.ports.items():
        for bit in level.module.port_bits(port):
            net = level.port_nets[bit]
            if direction == "input" and bit not in held:
                inputs.append(bit)
                if net != bit:
                    lines.append(f"  assign {escaped(net)} = {escaped(bit)};")
                    nets.add(net)
            elif direction == "input":
                lines.append(f"  assign {escaped(net)} = 1'b{held[bit]};")
                nets.add(net)
            elif bit in outputs:
                compared.append(bit)
                if net != bit:
                    lines.append(f"  assign {escaped(bit)} = {escaped(net)};")
                    nets.add(net)

    lines.append("")
    for name, cell in sorted(design.logic.items()):
        pins = [f".{pin}({net_of(name, pin)})" for pin in cell.inputs]
        pins += [f".{pin}({net_of(name, pin)})" for pin in cell.outputs if level.net(name, pin) is not None]
        lines.append(f"  {level.instances[name].master} {escaped(name)}({', '.join(pins)});")

    lines.append("")
    state_inputs = []
    for name in sorted(design.state):
        cell = design.state[name]
        mine = f"shift_{side}" if name in own else "shift_state"
        for prefix in (("shift_gold", "shift_gate") if name in own else ("shift_state",)):
            state_inputs.append(f"{prefix}.{name}")
        names = {pin: net_of(name, pin) for pin in cell.inputs}
        names[cell.state[0]] = escaped(f"{mine}.{name}")
        if cell.state[1]:
            names[cell.state[1]] = f"~{escaped(f'{mine}.{name}')}"
        for pin, term in cell.outputs.items():
            if level.net(name, pin) is not None:
                lines.append(f"  assign {net_of(name, pin)} = {verilog(term, names)};")
        if name in own:
            continue
        if side == "gate":
            for pin in cell.inputs:
                if (name, pin) in cut:
                    names[pin] = escaped(f"shift_cut.{name}.{pin}")
        for term_name, term in cell.terms.items():
            compared.append(f"{name}.{term_name}")
            lines.append(f"  assign {escaped(compared[-1])} = {verilog(term, names)};")

    for name, master in sorted(design.boxes.items()):
        mine = f"shift_{side}" if name in own else "shift_state"
        for pin, net in sorted(level.instances[name].pins.items()):
            if master.pins.get(pin) == "OUTPUT":
                for prefix in (("shift_gold", "shift_gate") if name in own else ("shift_state",)):
                    state_inputs.append(f"{prefix}.{name}.{pin}")
                lines.append(f"  assign {net_of(name, pin)} = {escaped(f'{mine}.{name}.{pin}')};")
            elif name not in own:
                compared.append(f"{name}.{pin}")
                lines.append(f"  assign {escaped(compared[-1])} = {net_of(name, pin)};")

    cut_inputs = [f"shift_cut.{name}.{pin}" for name, pin in sorted(cut)]
    every_input = inputs + state_inputs + cut_inputs
    ports = every_input + compared
    declared = set(ports)
    text = [f"module {module_name} ({', '.join(escaped(port) for port in ports)});"]
    text += [f"  input {escaped(port)};" for port in every_input]
    text += [f"  output {escaped(port)};" for port in compared]
    text += [f"  wire {escaped(net)};" for net in sorted(nets - declared) if not net.startswith("1'b")]
    text += lines + ["endmodule", ""]
    Path(path).write_text("\n".join(text))
    return len(compared), len(every_input)


# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------
def rewire_scan_enable(source, copy, design, cut, members):
    """Copy of the netlist in which the first chain flop with a cut D pin
    takes its scan enable from the net of that D pin."""
    level = design.level
    for name, pin in cut:
        if members.get(name) == "flop" and pin == "D" and level.net(name, "SE") is not None:
            break
    else:
        raise Refused("no chain flop has a cut D pin")
    text = Path(source).read_text()
    head = re.search(rf"^\s*\S+\s+(\\{re.escape(name)}|{re.escape(name)})\s+\(", text, flags=re.M)
    end = text.index(";", head.end())
    statement = text[head.end():end]
    data = re.search(r"\.D\(([^()]*)\)", statement).group(1)
    changed, count = re.subn(r"\.SE\([^()]*\)", f".SE({data})", statement)
    if count != 1:
        raise Refused(f"{name}: {count} SE connections")
    Path(copy).write_text(text[:head.end()] + changed + text[end:])
    return name, data.strip()


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the two copies of a level that the shift-mode "
                                                 "hold exception proof compares.")
    parser.add_argument("--level", required=True, choices=["rtsa_top", "rtsa_channel"])
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--module", action="append", default=[], help="netlist of a partition in this level")
    parser.add_argument("--sdc", required=True, help="the level's shift-mode SDC")
    parser.add_argument("--hold", action="append", metavar="PORT=VALUE",
                        help="input port held in shift (scan_en=1 and test_mode=1 if none is given)")
    parser.add_argument("--out", required=True, help="folder of the copies (gold.v, gate.v)")
    parser.add_argument("--rewire-scan-enable", metavar="NETLIST",
                        help="write the failing case's netlist here and stop")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    held = {}
    for item in args.hold or ["scan_en=1", "test_mode=1"]:
        port, _, bit = item.partition("=")
        held[port] = int(bit)

    print(f"{args.level}: {args.netlist}")

    # exceptions, cells and chains
    try:
        groups, skipped = sdc_groups(args.sdc)
        if not groups:
            raise Refused(f"{args.sdc} drops no hold check to a pin")
        modules = netlist.read_verilog([args.netlist, *args.module])
        if args.level not in modules:
            raise Refused(f"{args.netlist} holds no module {args.level}")
        submodules = {name: module for name, module in modules.items() if name != args.level}
        level = netlist.Level(modules[args.level], netlist.kit_masters(), submodules)
        used = set()
        for _, instance, master in level.cells():
            if not (master.physical or master.block) and (master.inputs() or master.outputs()):
                used.add(instance.master)
        design = Design(level, read_liberty(used))
        cut = resolve(groups, level)
        for name, _ in cut:
            if name not in design.state:
                raise Refused(f"capture pin {name} is not on a register")
        chains, members = trace_chains(design)
        undriven(design)
    except (Refused, netlist.Unreadable) as error:
        print(f"FAIL  inputs                 {error}")
        return 1

    print(f"      {'hold exception to':<48} {'cells':>6}  from")
    for group in groups:
        print(f"      {' '.join(group.cells) + '/' + group.pin:<48} {len(group.pins):>6}  {' '.join(group.sources)}")
    for line in skipped:
        print(f"INFO  not a capture pin        {line}")

    if args.rewire_scan_enable:
        try:
            name, data = rewire_scan_enable(args.netlist, args.rewire_scan_enable, design, cut, members)
        except Refused as error:
            print(f"FAIL  failing case           {error}")
            return 1
        (out / "rewired.txt").write_text(name + "\n")
        print(f"failing case: {name} takes SE from its D net {data}, in {args.rewire_scan_enable}")
        return 0

    # chains
    flops = sum(kind == "flop" for kind in members.values())
    lockups = len(members) - flops
    with open(out / "chains.txt", "w") as listing:
        for end, start, chain_flops, chain_lockups in chains:
            listing.write(f"{end} {start} {chain_flops} {chain_lockups}\n")
        for name in sorted(members):
            listing.write(f"{members[name]} {name}\n")
    scan_cells = {name for name in design.state if level.net(name, "SI") is not None}
    print(f"      {len(chains)} chain ends, {flops} flops and {lockups} lockup latches on them "
          f"({out / 'chains.txt'})")
    if scan_cells - set(members):
        print(f"INFO  scan flops off chains    {len(scan_cells - set(members))}, compared as other registers")

    # registers that take up a cut pin
    value = constants(design, held)
    kept = set(members) | {name for name, master in design.boxes.items() if master.kind == "MODULE"}
    own, reached = reach(design, set(cut), value, kept)
    print(f"      {len(cut)} capture pins cut, {len(own)} elements off the chains take them up:")
    for name in sorted(own):
        print(f"        {name}")
    if reached:
        print(f"INFO  reached and compared     {len(reached)}: {', '.join(sorted(reached)[:4])}")

    # copies
    outputs = {bit for bit in level.port_nets if bit.startswith("scan_out[")}
    for side in ("gold", "gate"):
        points, inputs = write_copy(out / f"{side}.v", design, args.level, set(cut), own, held, side, outputs)
    print(f"      copies {out / 'gold.v'} and {out / 'gate.v'}: {points} compared terms, {inputs} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
