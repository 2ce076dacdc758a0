#!/usr/bin/env python3
import argparse
import collections
import sys

from netlist import CannotRun, read_liberty, read_verilog
from results import append_rows

LIMIT = 10
FIGURE = "lane latency, west to east pins"
LIMIT_TEXT = f"at most {LIMIT} lane cycles, equal in both modes"


class Graph:
    """Nets as nodes. A combinational cell joins each input to each output, a register joins its data
    pins to its outputs with one stage, and a block instance is an end for its inputs and a start
    for its outputs."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.fanout = collections.defaultdict(list)
        self.registers = {}
        self.block_inputs = collections.defaultdict(dict)
        self.block_outputs = collections.defaultdict(dict)
        unknown = set()
        for kind, name, connections in module.instances:
            if kind in blocks:
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        label = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                        way = blocks[kind].get(pin)
                        if way == "input":
                            self.block_inputs[bit][name] = label
                        elif way == "output":
                            self.block_outputs[name][label] = bit
                        else:
                            raise CannotRun(f"{name}: pin {pin} is not a port of {kind}")
                continue
            cell = cells.get(kind)
            if cell is None and connections:
                unknown.add(kind)
            if cell is None:
                continue
            pins = {pin: bits[0] for pin, bits in connections.items() if bits}
            outputs = [pins[pin] for pin, way in cell["pins"].items() if way == "output" and pin in pins]
            if cell["sequential"]:
                clock = [pins[pin] for pin in cell["clock"] if pin in pins]
                self.registers[name] = {"clock": clock[0] if clock else None, "outputs": outputs}
                for pin in cell["data"]:
                    if pin in pins:
                        self.fanout[pins[pin]].append(("register", name))
            else:
                for pin, way in cell["pins"].items():
                    if way == "input" and pin in pins:
                        for output in outputs:
                            self.fanout[pins[pin]].append(("net", output))
        if unknown:
            raise CannotRun(f"cells with no Liberty view: {', '.join(sorted(unknown)[:5])}")
        for left, right in module.assigns:
            if len(left) != len(right):
                raise CannotRun(f"{module.name}: an assign joins {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.fanout[source].append(("net", target))
        self.driver = {}
        for kind, name, connections in module.instances:
            cell = cells.get(kind)
            if cell is None:
                continue
            for pin, bits in connections.items():
                if bits and cell["pins"].get(pin) == "output":
                    self.driver[bits[0]] = (name, kind, connections)
        self.cells = cells

    def reach(self, start):
        """Registers and nets reached from a net without passing a register."""
        seen, registers, stack = {start}, set(), [start]
        while stack:
            net = stack.pop()
            for kind, target in self.fanout.get(net, ()):
                if kind == "register":
                    registers.add(target)
                elif target not in seen:
                    seen.add(target)
                    stack.append(target)
        return seen, registers

    def clock_port(self, net):
        """The input port behind a clock pin, through buffers and inverters."""
        inputs = set(self.module.port_bits("input"))
        for _ in range(200):
            if net in inputs:
                return net
            if net not in self.driver:
                return None
            name, kind, connections = self.driver[net]
            driven = [bits[0] for pin, bits in connections.items()
                      if bits and self.cells[kind]["pins"].get(pin) == "input"]
            if len(driven) != 1 or self.cells[kind]["sequential"]:
                return None
            net = driven[0]
        return None


def stages(graph, starts, ends):
    """Fewest registers from any start net to each end net, and the registers on some start-to-end path."""
    depth = {}
    frontier = set()
    reached_ends = {}
    for start in starts:
        nets, registers = graph.reach(start)
        for net in nets & ends:
            reached_ends[net] = 0
        frontier |= registers
    level = 0
    forward = set()
    while frontier:
        level += 1
        following = set()
        for register in frontier:
            if register in depth:
                continue
            depth[register] = level
            forward.add(register)
            for output in graph.registers[register]["outputs"]:
                nets, registers = graph.reach(output)
                for net in nets & ends:
                    reached_ends.setdefault(net, level)
                following |= registers - depth.keys()
        frontier = following
    backward = set()
    feeding = collections.defaultdict(set)
    for register in forward:
        for output in graph.registers[register]["outputs"]:
            nets, registers = graph.reach(output)
            if nets & ends:
                backward.add(register)
            for target in registers:
                feeding[target].add(register)
    stack = list(backward)
    while stack:
        register = stack.pop()
        for source in feeding[register]:
            if source not in backward:
                backward.add(source)
                stack.append(source)
    return reached_ends, forward & backward


def lane_figures(lane, cells):
    graph = Graph(lane, cells, {})
    inputs = [bit for bit in lane.port_bits("input") if bit.startswith("in_")]
    outputs = [bit for bit in lane.port_bits("output") if bit.startswith("out_")]
    if not inputs or not outputs:
        raise CannotRun(f"{lane.name} has no in_* or out_* ports")
    reached, on_path = stages(graph, inputs, set(outputs))
    return graph, inputs, outputs, reached, on_path


def top_figures(top, lane, cells, instance_prefix):
    """Registers that the top adds between its lane ports and the lane pins, for each lane."""
    blocks = {lane.name: lane.ports}
    graph = Graph(top, cells, blocks)
    added = {}
    lanes = sorted({name for name in graph.block_outputs if name.startswith(instance_prefix)})
    if not lanes:
        raise CannotRun(f"{top.name} holds no instance {instance_prefix}*")
    for name in lanes:
        number = name[len(instance_prefix):]
        west = [bit for bit in top.port_bits("input") if bit.startswith(f"lane{number}_in_")]
        if not west:
            raise CannotRun(f"{top.name} has no lane{number}_in_* ports")
        for bit in west:
            nets, registers = graph.reach(bit)
            pins = {graph.block_inputs[net].get(name) for net in nets if net in graph.block_inputs}
            wanted = bit.replace(f"lane{number}_", "")
            if wanted not in pins:
                added[f"{bit} to {name}/{wanted}"] = "not reached without a register"
        for pin, net in graph.block_outputs[name].items():
            if not pin.startswith("out_"):
                continue
            port = f"lane{number}_{pin}"
            nets, registers = graph.reach(net)
            if port not in nets:
                added[f"{name}/{pin} to {port}"] = "not reached without a register"
    return lanes, added


def main():
    parser = argparse.ArgumentParser(description="Register stages from the west pins to the east pins of the lane.")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", help="top netlist, to show that the top adds no register on the lane ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", default="", help="label of the run for the results")
    parser.add_argument("--results", help="file to append the result rows to")
    arguments = parser.parse_args()

    failures = []
    rows = []
    try:
        cells = read_liberty(arguments.liberty)
        modules = read_verilog(arguments.lane)
        if "pmon_lane" not in modules:
            raise CannotRun(f"{arguments.lane} holds no module pmon_lane")
        lane = modules["pmon_lane"]
        graph, inputs, outputs, reached, on_path = lane_figures(lane, cells)

        missing = [bit for bit in outputs if bit not in reached]
        for bit in missing[:10]:
            failures.append(f"{bit} is reached from no in_* pin")
        counts = collections.Counter(reached[bit] for bit in outputs if bit in reached)
        for count, number in sorted(counts.items()):
            print(f"  {number} east pins at {count} register stages")
        if len(counts) > 1:
            early = [bit for bit in outputs if reached.get(bit) == min(counts)][:3]
            late = [bit for bit in outputs if reached.get(bit) == max(counts)][:3]
            failures.append(f"east pins leave at {sorted(counts)} stages ({', '.join(early)} against {', '.join(late)})")

        clocks = collections.Counter()
        for register in on_path:
            clock = graph.registers[register]["clock"]
            clocks[graph.clock_port(clock) if clock else None] += 1
        print(f"  {len(on_path)} registers on west-to-east paths, by clock pin: "
              + ", ".join(f"{port or 'none'} {number}" for port, number in sorted(clocks.items(), key=str)))
        if set(clocks) != {"clk_lane"}:
            failures.append("registers on west-to-east paths that clk_lane does not clock: "
                            + ", ".join(f"{port or 'none'} {number}" for port, number in clocks.items() if port != "clk_lane"))

        latency = max(counts) if counts else None
        if latency is None or latency > LIMIT:
            failures.append(f"latency {latency} over {LIMIT} lane cycles")

        if arguments.top:
            top_modules = read_verilog(arguments.top)
            if "pmon_top" not in top_modules:
                raise CannotRun(f"{arguments.top} holds no module pmon_top")
            lanes, added = top_figures(top_modules["pmon_top"], lane, cells, "u_lane")
            for path, text in list(added.items())[:10]:
                failures.append(f"top: {path} {text}")
            print(f"  top: lane ports of {len(lanes)} lanes reach the lane pins without a register"
                  if not added else f"  top: {len(added)} lane port paths pass a register")

        # The count is in cycles of clk_lane, which carries clk_core in FAB and clk_sonet in SONET.
        value = f"{latency} lane cycles in FAB and SONET" if latency is not None else "none"
        rows.append((FIGURE, LIMIT_TEXT, value))
    except CannotRun as error:
        failures.append(f"cannot run: {error}")
        rows = [(FIGURE, LIMIT_TEXT, "not measured")]

    verdict = "FAIL" if failures else "pass"
    for failure in failures:
        print(f"FAIL {failure}")
    append_rows(arguments.results, [(*row, verdict) for row in rows], arguments.run)
    print(f"LANE LATENCY {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
