# ==============================================================================
# netlist.py : gate netlist, cell views and clock tracing
# ==============================================================================

import fnmatch
import os
import re
import subprocess
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SRAM_NAMES = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x256"]
SRAM_LEFS = [PLATFORM / "lef" / f"{name}.lef" for name in SRAM_NAMES]


class Unreadable(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise Unreadable(f"no {what} at {path}")
    return Path(path)


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------
class Master:
    def __init__(self, name, kind="CORE"):
        self.name = name
        self.kind = kind
        self.area = 0.0
        self.pins = {}

    @property
    def physical(self):
        return any(word in self.kind for word in ("SPACER", "WELLTAP", "ENDCAP", "ANTENNA"))

    @property
    def block(self):
        return self.kind.startswith("BLOCK") or self.kind == "MODULE"

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        master = pin = None
        for line in open(need(path, "LEF")):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = pin = None
    return masters


def kit_masters(extra_lefs=()):
    return read_lef([*CELL_LEFS, *SRAM_LEFS, *extra_lefs])


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, name):
        return bit_names(name, self.widths.get(name))


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ?" else digit * 4 for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.at = 0
        self.module = module

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Unreadable(f"module {self.module.name}: expected '{expected}', found '{token}'")
        self.at += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while self.peek() != "}":
                bits += self.expression()
                if self.peek() == ",":
                    self.take()
            self.take("}")
            return bits
        if "'" in self.peek():
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[" and not name.endswith("]"):
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return bit_names(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.module.port_bits(name) if name in self.module.widths else [name]


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(need(path, "netlist")).read())
        for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            module = parse_module(match.group(1))
            modules[module.name] = module
    return modules


def parse_module(body):
    statements = body.split(";")
    header = TOKEN.findall(statements[0])
    module = Module(header[0].lstrip("\\"))
    module.port_order = [token.lstrip("\\") for token in header[1:] if token not in "(),"]
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = token.lstrip("\\")
                if width is not None:
                    module.widths[name] = width
                if keyword != "wire" and keyword != "reg":
                    module.ports[name] = keyword
        elif keyword == "assign":
            reader = Reader(tokens, module)
            reader.take()
            left = reader.expression()
            reader.take("=")
            right = reader.expression()
            module.aliases += list(zip(left, right))
        elif keyword in ("endmodule", "supply0", "supply1", "parameter", "localparam", "timescale"):
            continue
        else:
            parse_instance(tokens, module)
    return module


def parse_instance(tokens, module):
    reader = Reader(tokens, module)
    master = reader.name()
    if reader.peek() == "#":
        depth = 0
        while True:
            token = reader.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0 and token == ")":
                break
    instance = Instance(reader.name(), master)
    reader.take("(")
    while reader.peek() not in (")", ""):
        if reader.peek() == ",":
            reader.take()
            continue
        reader.take(".")
        pin = reader.name()
        reader.take("(")
        bits = reader.expression() if reader.peek() != ")" else []
        reader.take(")")
        instance.pins[pin] = bits
    module.instances.append(instance)


# ------------------------------------------------------------------------------
# Connectivity of one level
# ------------------------------------------------------------------------------
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|SDFL|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")


class Level:
    """One module flattened to bit nets, with every cell pin's direction."""

    def __init__(self, module, masters, submodules=None):
        self.module = module
        self.masters = dict(masters)
        for name, sub in (submodules or {}).items():
            view = Master(name, "MODULE")
            for port, direction in sub.ports.items():
                for bit in sub.port_bits(port):
                    view.pins[bit] = direction.upper()
            self.masters[name] = view

        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.missing = set()
        for instance in module.instances:
            master = self.masters.get(instance.master)
            if master is None:
                self.missing.add(instance.master)
                continue
            # Each level keeps its own bit-level copy, since several levels
            # can be built from one module.
            cell = Instance(instance.name, instance.master)
            self.instances[instance.name] = cell
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    net = self.find(net)
                    cell.pins[pin_bit] = net
                    if master.pins.get(pin_bit) == "OUTPUT":
                        self.drivers[net] = (instance.name, pin_bit)
                    else:
                        self.loads[net].append((instance.name, pin_bit))
        if self.missing:
            raise Unreadable(f"{module.name}: no view of {', '.join(sorted(self.missing))}")

        self.port_nets = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                net = self.find(bit)
                self.port_nets[bit] = net
                if direction == "input":
                    self.drivers[net] = ("", bit)
                else:
                    self.loads[net].append(("", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            if a in self.module.ports or any(a.startswith(port + "[") for port in self.module.ports):
                a, b = b, a
            self.parent[a] = b

    @staticmethod
    def pin_bits(master, pin, count):
        if pin in master.pins and count == 1:
            return [pin]
        names = [name for name in master.pins if name.startswith(pin + "[")]
        names.sort(key=lambda name: -int(name[len(pin) + 1:-1]))
        return names[:count] if len(names) >= count else [pin] * count

    def master(self, instance_name):
        return self.masters[self.instances[instance_name].master]

    def cells(self):
        for name, instance in self.instances.items():
            yield name, instance, self.masters[instance.master]

    def net(self, instance_name, pin):
        return self.instances[instance_name].pins.get(pin)

    def driver(self, net):
        return self.drivers.get(net)

    # --------------------------------------------------------------------------
    # Clock tracing
    # --------------------------------------------------------------------------
    def clock_source(self, net, mode="func", sources=None):
        """Follow a clock net back through buffers, inverters, clock gates
        and the root muxes. Returns (source, inversions), where the source is
        a port name, a generated clock pin 'instance/pin' or '' if the trace
        stops at other logic."""
        sources = sources or {}
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return "", inversions
            instance_name, pin = driver
            if instance_name == "":
                return pin, inversions
            key = f"{instance_name}/{pin}"
            if key in sources:
                return key, inversions
            master = self.master(instance_name)
            if BUFFER.match(master.name):
                net = self.net(instance_name, "A")
            elif INVERTER.match(master.name):
                inversions += 1
                net = self.net(instance_name, "A")
            elif CLOCK_GATE.match(master.name):
                net = self.net(instance_name, "CLK")
            elif master.name.startswith("AO22"):
                net = self.net(instance_name, "A1" if mode == "func" else "B1")
            else:
                return key, inversions
        return "", inversions


# ------------------------------------------------------------------------------
# Clocks of an SDC
# ------------------------------------------------------------------------------
# The SDC is run in a plain Tcl shell in which every command but the clock
# definitions and object queries does nothing, so that variables and loops in
# it resolve as in the timer.
SDC_SHELL = r"""
proc unknown {args} { return "" }
proc get_ports {args} { return [list port {*}[lindex $args end]] }
proc get_pins {args} { return [list pin {*}[lindex $args end]] }
proc get_clocks {args} { return [list clock {*}[lindex $args end]] }
proc all_inputs {args} { return {} }
proc all_outputs {args} { return {} }
proc all_clocks {args} { return {} }
proc create_clock {args} { clock_line create $args }
proc create_generated_clock {args} { clock_line generated $args }
proc clock_line {kind words} {
  set name ""
  set targets {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -name { set name [lindex $words [incr i]] }
      -period - -source - -master_clock - -edges - -divide_by - -multiply_by - -waveform - -edge_shift { incr i }
      -add - -invert - -combinational {}
      default { set targets $word }
    }
  }
  puts "CLOCK $kind [list $name] [list $targets]"
}
set ::env(SIGNOFF_MODE) func
source [lindex $argv 0]
"""


def sdc_clocks(sdc):
    """{'ports': {port: clock}, 'pins': [(pattern, clock)]} of an SDC."""
    need(sdc, "SDC")
    result = subprocess.run(["tclsh", "/dev/stdin", str(sdc)], input=SDC_SHELL, text=True,
                            capture_output=True, cwd=Path(__file__).resolve().parent.parent)
    if result.returncode != 0:
        raise Unreadable(f"SDC {sdc} did not read: {result.stderr.strip()[:300]}")
    clocks = {"ports": {}, "pins": []}
    for line in result.stdout.splitlines():
        if not line.startswith("CLOCK "):
            continue
        words = line.split(" ", 3)
        name = words[2].strip("{}")
        targets = words[3].strip("{}").split()
        if not targets:
            continue
        kind, patterns = targets[0], targets[1:]
        for pattern in patterns:
            if kind == "port":
                clocks["ports"][pattern] = name
            elif kind == "pin":
                clocks["pins"].append((pattern, name))
    return clocks


class Clocks:
    """Clock of every register of a level, as the SDC names them."""

    def __init__(self, level, sdc, mode="func"):
        self.level = level
        self.mode = mode
        definitions = sdc_clocks(sdc)
        self.names = dict(definitions["ports"])
        for name, instance, master in level.cells():
            for pin in master.outputs():
                key = f"{name}/{pin}"
                for pattern, clock in definitions["pins"]:
                    if fnmatch.fnmatchcase(key, pattern):
                        self.names[key] = clock
        self.cache = {}

    def of_net(self, net):
        if net not in self.cache:
            source, _ = self.level.clock_source(net, self.mode, self.names)
            self.cache[net] = self.names.get(source, f"?{source}")
        return self.cache[net]

    def of_instance(self, name, pin="CLK"):
        net = self.level.net(name, pin)
        return self.of_net(net) if net else "?"
