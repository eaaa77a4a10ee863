#!/usr/bin/env python3
# ==============================================================================
# check_gate_latency.py : symbol gate register stages across the levels
# ==============================================================================

import argparse
import fnmatch
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

DATA_PINS = {"D"}


class Hierarchy:
    """The top and one netlist of its partition, walked flop to flop along
    data pins."""

    def __init__(self, top, partition, partition_name, clocks):
        self.levels = {"": top}
        self.partition_name = partition_name
        self.clocks = clocks
        for name, instance in top.instances.items():
            if instance.master == partition_name:
                self.levels[name] = partition
        self.cones = {}

    def level(self, path):
        return self.levels[path]

    def is_flop(self, master):
        return netlist.SEQUENTIAL.match(master.name) and not netlist.LATCH.match(master.name)

    def ends(self, path, net):
        """Flops whose data pin the net reaches through logic, across the
        partition boundary in both directions."""
        key = (path, net)
        if key in self.cones:
            return self.cones[key]
        found = set()
        seen = {key}
        queue = deque([key])
        while queue:
            where, current = queue.popleft()
            level = self.level(where)
            for name, pin in level.loads.get(current, []):
                if name == "":
                    if where == "":
                        continue
                    step = ("", self.level("").net(where, pin))
                else:
                    master = level.master(name)
                    if master.kind == "MODULE":
                        step = (name, self.levels[name].port_nets.get(pin))
                    elif self.is_flop(master):
                        if pin in DATA_PINS:
                            found.add((where, name))
                        continue
                    elif master.block or netlist.SEQUENTIAL.match(master.name) \
                            or netlist.CLOCK_GATE.match(master.name):
                        continue
                    else:
                        instance = level.instances[name]
                        for output in master.outputs():
                            if output in instance.pins and (where, instance.pins[output]) not in seen:
                                seen.add((where, instance.pins[output]))
                                queue.append((where, instance.pins[output]))
                        continue
                if step[1] is not None and step not in seen:
                    seen.add(step)
                    queue.append(step)
        self.cones[key] = found
        return found

    def output_nets(self, path, name):
        level = self.level(path)
        instance = level.instances[name]
        return [instance.pins[pin] for pin in level.master(name).outputs() if pin in instance.pins]

    def clock(self, path, name):
        level = self.level(path)
        if path == "":
            return self.clocks[""].of_instance(name)
        inner = self.clocks["partition"].of_instance(name)
        outer = self.clocks[""].of_net(self.level("").net(path, inner)) if inner in level.port_nets else inner
        return outer


def label(node):
    path, name = node
    return f"{path}/{name}" if path else name


def main():
    parser = argparse.ArgumentParser(description="Count the register stages of the symbol gate decision.")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--partition-sdc", required=True)
    parser.add_argument("--partition-module", default="rtsa_channel")
    parser.add_argument("--launch", default="u_gate.g_channel[[]*[]].reply_*",
                        help="top flops that launch the decision")
    parser.add_argument("--capture", default="u_sequencer.*",
                        help="partition flops that take the decision")
    parser.add_argument("--limit", type=int, default=4, help="clk_core cycles")
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    print(f"rtsa_top: {args.top}, {args.partition_module}: {args.partition}")
    try:
        modules = netlist.read_verilog([args.top, args.partition])
        for name in ("rtsa_top", args.partition_module):
            if name not in modules:
                raise netlist.Unreadable(f"no module {name} in the netlists")
        masters = netlist.kit_masters()
        partition = netlist.Level(modules[args.partition_module], masters)
        top = netlist.Level(modules["rtsa_top"], masters, {args.partition_module: modules[args.partition_module]})
        clocks = {"": netlist.Clocks(top, args.top_sdc), "partition": netlist.Clocks(partition, args.partition_sdc)}
    except netlist.Unreadable as error:
        print(f"FAIL  inputs                 {error}")
        return 1

    hierarchy = Hierarchy(top, partition, args.partition_module, clocks)
    copies = sorted(path for path in hierarchy.levels if path)
    launches = sorted(name for name, _, master in top.cells()
                      if hierarchy.is_flop(master) and fnmatch.fnmatchcase(name, args.launch))
    if not copies or not launches:
        print(f"FAIL  inputs                 {len(copies)} partition copies, {len(launches)} launch flops "
              f"matching '{args.launch}'")
        return 1
    print(f"INFO  launch flops           {len(launches)} matching '{args.launch}'")

    # Breadth first from each launch flop, so the first sequencer flop met in
    # each copy gives that flop's fewest stages.
    failures = 0
    worst = {}
    for launch in launches:
        start = ("", launch)
        previous = {start: None}
        depth = {start: 0}
        queue = deque([start])
        reached = {}
        while queue and len(reached) < len(copies):
            node = queue.popleft()
            if depth[node] > args.limit + 2:
                break
            for net in hierarchy.output_nets(*node):
                for successor in hierarchy.ends(node[0], net):
                    if successor in previous:
                        continue
                    previous[successor] = node
                    depth[successor] = depth[node] + 1
                    queue.append(successor)
                    path, name = successor
                    if path and path not in reached and fnmatch.fnmatchcase(name, args.capture):
                        reached[path] = successor
        for path, end in reached.items():
            chain = [end]
            while previous[chain[-1]] is not None:
                chain.append(previous[chain[-1]])
            chain.reverse()
            if path not in worst or len(chain) > len(worst[path]):
                worst[path] = chain

    for path in copies:
        chain = worst.get(path)
        if chain is None:
            print(f"FAIL  {path:<22} no path from a launch flop to a flop matching '{args.capture}' "
                  f"within {args.limit + 2} stages")
            failures += 1
            continue
        cycles = len(chain) - 1
        foreign = [label(node) for node in chain if hierarchy.clock(*node) != args.clock]
        passed = cycles <= args.limit and not foreign
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {path:<22} {cycles} {args.clock} cycles, limit {args.limit}"
              + (f"; not on {args.clock}: {', '.join(foreign)}" if foreign else ""))
        for stage, node in enumerate(chain):
            print(f"        {stage}  {label(node)}")

    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
