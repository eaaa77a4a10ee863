#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift a pattern through every scan chain
# ==============================================================================

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = netlist.PLATFORM / "verilog" / "stdcell"
COMBINATIONAL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                       "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("fakeram*.sv"))
FLAVORS = ["R", "L", "SL"]


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.lockups = 0
        self.inversions = 0
        self.exit = None
        self.fault = None


class Tracer:
    """Follows a chain from its scan_in port over SI pins, lockup latches,
    buffers and inverters, into and out of partition copies."""

    def __init__(self, levels):
        self.levels = levels

    def hops(self, path, net):
        """Scan loads reached from a net through buffers and inverters only:
        (kind, path, name, pin, inversions)."""
        found = []
        queue = [(path, net, 0)]
        seen = {(path, net)}
        while queue:
            where, current, inversions = queue.pop()
            level = self.levels[where]
            for name, pin in level.loads.get(current, []):
                if name == "":
                    if pin.startswith("scan_out["):
                        if where == "":
                            found.append(("exit", where, "", pin, inversions))
                        else:
                            outer = self.levels[""].net(where, pin)
                            if outer is not None and ("", outer) not in seen:
                                seen.add(("", outer))
                                queue.append(("", outer, inversions))
                    continue
                master = level.master(name)
                if master.kind == "MODULE":
                    if pin.startswith("scan_in["):
                        inner = self.levels[name].port_nets.get(pin)
                        if inner is not None and (name, inner) not in seen:
                            seen.add((name, inner))
                            queue.append((name, inner, inversions))
                elif netlist.SEQUENTIAL.match(master.name) and pin == "SI":
                    found.append(("flop", where, name, pin, inversions))
                elif netlist.LATCH.match(master.name) and pin == "D" and name.startswith("scan_lockup"):
                    found.append(("lockup", where, name, pin, inversions))
                elif netlist.BUFFER.match(master.name) or netlist.INVERTER.match(master.name):
                    output = level.net(name, "Y")
                    if output is not None and (where, output) not in seen:
                        seen.add((where, output))
                        queue.append((where, output, inversions + bool(netlist.INVERTER.match(master.name))))
        return found

    def trace(self, index, limit=200000):
        chain = Chain(index)
        top = self.levels[""]
        net = top.port_nets.get(f"scan_in[{index}]")
        if net is None:
            chain.fault = f"no port scan_in[{index}]"
            return chain
        path = ""
        for _ in range(limit):
            found = self.hops(path, net)
            if len(found) != 1:
                chain.fault = (f"after {chain.flops} flops, net {path + '/' if path else ''}{net} "
                               + ("reaches no scan load" if not found else
                                  f"reaches {len(found)} scan loads: "
                                  + ", ".join(f"{item[2] or item[3]}/{item[3]}" for item in found[:3])))
                return chain
            kind, path, name, pin, inversions = found[0]
            chain.inversions += inversions
            if kind == "exit":
                chain.exit = pin
                return chain
            level = self.levels[path]
            if kind == "flop":
                chain.flops += 1
                net = level.net(name, "QN")
                chain.inversions += net is not None
                net = net or level.net(name, "Q")
            else:
                chain.lockups += 1
                net = level.net(name, "Q")
            if net is None:
                chain.fault = f"{name} drives no net"
                return chain
        chain.fault = "chain does not end"
        return chain


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit's sequential models take their data through the timing checks'
# delayed nets, which a simulator without timing checks leaves undriven. They
# are replaced by these.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, CLK, RESETN, SETN);
  output reg QN;
  input D, CLK, RESETN, SETN;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    "DLL": """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (!CLK) Q = D;
endmodule
""",
    "DHL": """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(*) if (CLK) Q = D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def write_models(out, masters):
    files = []
    for flavor in FLAVORS:
        text = []
        for name in COMBINATIONAL_FILES:
            source = (KIT_MODELS / name).read_text()
            source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.S | re.M)
            text.append(source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
        path = out / f"cells_{flavor}.v"
        path.write_text("".join(text))
        files.append(path)

    sequential = []
    for master in sorted(masters):
        family = re.match(r"^(SDFH|DFFASRHQN|DFFHQN|DLL|DHL|ICG)x", master)
        if family:
            sequential.append(SEQUENTIAL_MODELS[family.group(1)].format(name=master))
    path = out / "cells_sequential.v"
    path.write_text("\n".join(sequential))
    files.append(path)
    return files


# Verilator refuses an instance that has the name of a net, as the clock
# trunk's cells do. The run takes a copy with such instances renamed.
def simulation_copy(path, copy):
    text = Path(path).read_text()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, flags=re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\S+)(\s+\()", rename, text, flags=re.M)
    copy.write_text(text)
    return renamed


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def write_bench(out, module, chains, clocks, pattern_length, seed):
    generator = random.Random(seed)
    cycles = max(chain.flops for chain in chains) + pattern_length + 2
    ports = module.ports
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;", "  logic scan_clock = 1'b0;",
             "  always #5 scan_clock = ~scan_clock;"]
    connections = []
    for port, direction in ports.items():
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{port}_wire;")
        connections.append(f"    .{port}({port}_wire)")
        if direction != "input":
            continue
        if port in clocks:
            lines.append(f"  assign {port}_wire = scan_clock;")
        elif port in ("test_mode", "scan_en") or re.match(r"^rst_.*_n$", port):
            lines.append(f"  assign {port}_wire = '1;")
        elif port != "scan_in":
            lines.append(f"  assign {port}_wire = '0;")

    count = len(chains)
    patterns = []
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(pattern_length))
        patterns.append(bits)
    lines += [
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH = {pattern_length};",
        f"  logic [LENGTH-1:0] pattern [{count}];",
        "  initial begin",
        *[f"    pattern[{slot}] = {pattern_length}'b{bits[::-1]};" for slot, bits in enumerate(patterns)],
        "  end",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // The pattern enters while the chain still holds its start state, so",
        "  // each chain is fed its bits from cycle 0 and then zeros.",
        f"  string seen [{count}];",
        "  initial begin",
        f"    for (int slot = 0; slot < {count}; slot++) seen[slot] = \"\";",
        "    scan_in_wire = '0;",
        "    // Each chain end is read 1 ns after the falling edge, once the latch",
        "    // that retimes it has opened.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge scan_clock);",
        "      #1;",
    ]
    for slot, chain in enumerate(chains):
        lines.append(f"      seen[{slot}] = {{seen[{slot}], $sformatf(\"%b\", scan_out_wire[{chain.index}])}};")
        lines.append(f"      scan_in_wire[{chain.index}] = cycle < LENGTH ? pattern[{slot}][cycle] : 1'b0;")
    lines += ["    end"]
    for slot, chain in enumerate(chains):
        lines.append(f"    $display(\"CHAIN {chain.index} %s\", seen[{slot}]);")
    lines += ["    $finish;", "  end", "endmodule", ""]
    path = out / "scan_shift_tb.sv"
    path.write_text("\n".join(lines))
    return path, patterns


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True, choices=["rtsa_top", "rtsa_channel"])
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--module", action="append", default=[], help="netlist of a partition in this level")
    parser.add_argument("--chains", type=int, required=True, help="scan chains the level must have")
    parser.add_argument("--clock", action="append", required=True, help="input port that takes the scan clock")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--flops", help="flops of each chain in the specification, comma-separated")
    parser.add_argument("--pattern", type=int, default=64, help="pattern bits per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"{args.level}: {args.netlist}")
    try:
        modules = netlist.read_verilog([args.netlist, *args.module])
        if args.level not in modules:
            raise netlist.Unreadable(f"{args.netlist} holds no module {args.level}")
        masters = netlist.kit_masters()
        submodules = {name: module for name, module in modules.items() if name != args.level}
        levels = {"": netlist.Level(modules[args.level], masters, submodules)}
        for name, instance in levels[""].instances.items():
            if instance.master in submodules:
                levels[name] = netlist.Level(submodules[instance.master], masters)
        for port in args.clock:
            if port not in modules[args.level].ports:
                raise netlist.Unreadable(f"no clock port {port}")
    except netlist.Unreadable as error:
        print(f"FAIL  inputs                 {error}")
        return 1

    # chains
    tracer = Tracer(levels)
    chains = [tracer.trace(index) for index in range(args.chains)]
    failures = 0
    print(f"      {'chain':<6} {'flops':>6} {'lockups':>8} {'inversions':>11}  exit")
    for chain in chains:
        print(f"      {chain.index:<6} {chain.flops:>6} {chain.lockups:>8} {chain.inversions:>11}  "
              f"{chain.exit or chain.fault}")
    for chain in chains:
        if chain.fault or chain.exit != f"scan_out[{chain.index}]":
            print(f"FAIL  chain {chain.index:<16} {chain.fault or 'leaves at ' + str(chain.exit)}")
            failures += 1
    if args.flops:
        expected = [int(count) for count in args.flops.split(",")]
        if len(expected) != len(chains):
            print(f"FAIL  inputs                 {len(expected)} chain lengths given for {len(chains)} chains")
            return 1
        for chain, count in zip(chains, expected):
            if not chain.fault and chain.flops != count:
                print(f"FAIL  chain {chain.index:<16} {chain.flops} flops, the specification gives {count}")
                failures += 1
    traced = [chain for chain in chains if not chain.fault]
    if not traced:
        print("FAIL  scan shift             no chain could be traced")
        return 1

    # simulation
    used = {instance.master for level in levels.values() for instance in level.module.instances}
    sources = write_models(out, used)
    bench, patterns = write_bench(out, modules[args.level], traced, args.clock, args.pattern, args.seed)
    for index, path in enumerate([args.netlist, *args.module]):
        copy = out / f"netlist_{index}.v"
        renamed = simulation_copy(path, copy)
        if renamed:
            print(f"INFO  renamed cells          {renamed} in {copy.name}, whose names are also nets")
        sources.append(copy)
    sources += [*SRAM_MODELS, bench]
    build = [args.verilator, "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN",
             "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(out / "obj"), "-o", "scan_shift_tb",
             *[str(path) for path in sources]]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in open(out / "build.log") if "%Error" in line][:5]
        print("".join(errors), end="")
        print(f"FAIL  scan shift             simulator build failed, see {out / 'build.log'}")
        return 1
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "obj" / "scan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}"], stdout=log, stderr=subprocess.STDOUT)
    seen = {}
    for line in open(out / "run.log"):
        match = re.match(r"^CHAIN (\d+) ([01xz]*)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)

    # The bit shifted in at cycle t leaves the chain at cycle t + flops,
    # inverted once for each inversion on the way.
    for chain, bits in zip(traced, patterns):
        observed = seen.get(chain.index)
        if observed is None:
            print(f"FAIL  chain {chain.index:<16} no output from the simulation, see {out / 'run.log'}")
            failures += 1
            continue
        expected = "".join(bit if chain.inversions % 2 == 0 else "10"[int(bit)] for bit in bits)
        came_out = observed[chain.flops:chain.flops + len(bits)]
        passed = came_out == expected
        failures += not passed
        detail = "intact" if passed else f"expected {expected[:24]}..., saw {came_out[:24]}..."
        print(f"{'PASS' if passed else 'FAIL'}  chain {chain.index:<16} {len(bits)} bits through "
              f"{chain.flops} flops, {detail}")

    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
