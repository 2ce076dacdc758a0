#!/usr/bin/env python3

import argparse
import pathlib
import random
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

LANE_CHAINS = {"clk_lane": 0, "clk_core": 1, "clk_ring": 2}
TOP_CHAINS = {"clk_core": 24, "clk_ring": 25}
PATTERN_BITS = 64
MARGIN_CYCLES = 64       # a chain this much longer than counted is still found


class CheckError(Exception):
    pass


# NETLIST
def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def output_pins(cell_models):
    """Output pins of every cell model, from its port declarations."""
    outputs = {}
    module = None
    for line in cell_models.read_text().splitlines():
        found = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            continue
        found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
        if found and module:
            outputs[module].add(found.group(1))
    return outputs


def read_netlist(path, top):
    """Instances of module top as (cell, name, {pin: net}), its assigns and its input ports."""
    text = path.read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    inputs = set()
    for found in re.finditer(r"^\s*input\s+(\[[^]]*\]\s*)?(\S+)\s*;", body, re.M):
        inputs.add(strip_name(found.group(2)))

    instances = []
    assigns = {}
    statement_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "//")):
            continue
        if statement.startswith("assign"):
            found = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;?$", statement)
            if found:
                assigns[strip_name(found.group(1))] = strip_name(found.group(2))
            continue
        found = statement_pattern.match(statement + ";")
        if not found:
            continue
        pins = {pin: strip_name(net) for pin, net in pin_pattern.findall(found.group(3))}
        instances.append((found.group(1), strip_name(found.group(2)), pins))
    return instances, assigns, inputs


def scan_flops_by_clock(path, top, outputs):
    """Scan flops of the netlist grouped by the input port that clocks them."""
    instances, assigns, inputs = read_netlist(path, top)
    if not instances:
        raise CheckError(f"{path}: module {top} holds no cells")
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = (cell, pins)

    def clock_port(net):
        for _ in range(200):
            if net in inputs:
                return net
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                return ""
            cell, pins = drivers[net]
            data_inputs = [other for pin, other in pins.items() if pin not in outputs.get(cell, ())]
            if len(data_inputs) != 1:
                return ""
            net = data_inputs[0]
        return ""

    flops = {}
    for cell, name, pins in instances:
        if not cell.startswith("SDF"):
            continue
        port = clock_port(pins.get("CLK", "")) or "no input port"
        flops.setdefault(port, []).append(name)
    return flops


def chain_lengths(level, netlist, lane_netlist, outputs):
    lane_flops = scan_flops_by_clock(lane_netlist, "pmon_lane", outputs)
    stray = set(lane_flops) - set(LANE_CHAINS)
    if stray:
        raise CheckError(f"{lane_netlist}: scan flops on clocks without a chain: {sorted(stray)}")
    lane = {chain: len(lane_flops.get(clock, [])) for clock, chain in LANE_CHAINS.items()}
    if level == "lane":
        return lane
    top_flops = scan_flops_by_clock(netlist, "pmon_top", outputs)
    stray = set(top_flops) - set(TOP_CHAINS)
    if stray:
        raise CheckError(f"{netlist}: scan flops on clocks without a chain: {sorted(stray)}")
    lengths = {}
    for lane_number in range(8):
        for offset in range(3):
            lengths[3 * lane_number + offset] = lane[offset]
    for clock, chain in TOP_CHAINS.items():
        lengths[chain] = len(top_flops.get(clock, []))
    return lengths


# SIMULATION
def run(command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{command[0]} failed with code {result.returncode} (log {log}):\n{tail}")
    return result.stdout, time.time() - started


def measured_delay(sent, seen):
    """Cycles after which the sent bits leave the chain intact, or None.

    SDFH has only QN, so a chain of odd length inverts."""
    for delay in range(len(seen) - len(sent) + 1):
        window = seen[delay:delay + len(sent)]
        if all(bit == str(value ^ (delay & 1)) for bit, value in zip(window, sent)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--lane-netlist", type=pathlib.Path, help="lane netlist under the top")
    parser.add_argument("--cells", type=pathlib.Path, required=True, help="cell models from Liberty")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    lane_netlist = args.netlist if args.level == "lane" else args.lane_netlist
    for path in (args.netlist, lane_netlist, args.cells):
        if path is None or not path.is_file():
            raise CheckError(f"missing input: {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    # FLOPS OF EACH CHAIN
    outputs = output_pins(args.cells)
    lengths = chain_lengths(args.level, args.netlist, lane_netlist, outputs)
    chains = len(lengths)
    for chain in sorted(lengths):
        if lengths[chain] == 0:
            raise CheckError(f"chain {chain}: no scan flop on its clock")

    # STIMULUS
    # Each chain gets its own random pattern after a run of zeros, and zeros after it.
    generator = random.Random(args.seed)
    cycles = max(lengths.values()) + PATTERN_BITS + MARGIN_CYCLES
    patterns = {chain: [generator.randrange(2) for _ in range(PATTERN_BITS)] for chain in lengths}
    lead = 8
    stimulus = args.work / f"scan_{args.level}.stimulus"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            position = cycle - lead
            bits = [str(patterns[chain][position]) if 0 <= position < PATTERN_BITS else "0"
                    for chain in reversed(range(chains))]
            handle.write("".join(bits) + "\n")

    # COMPILE AND RUN
    bench = HERE / f"scan_{args.level}_tb.v"
    top = f"scan_{args.level}_tb"
    sources = [str(args.cells), str(lane_netlist)]
    if args.level == "top":
        sources += [str(args.netlist), str(ROOT / "rtl/models/fakeregfile_64x64.v"),
                    str(ROOT / "rtl/models/fakeregfile_32x46.v")]
    sources.append(str(bench))
    simulation = args.work / f"scan_{args.level}.vvp"
    _, compile_seconds = run(["iverilog", "-g2012", "-o", str(simulation), "-s", top,
                              f"-P{top}.CYCLES={cycles}"] + sources,
                             args.work / f"scan_{args.level}.compile.log", args.timeout)
    output, run_seconds = run(["vvp", "-n", str(simulation), f"+stimulus={stimulus}"],
                              args.work / f"scan_{args.level}.log", args.timeout)

    rows = [line.split()[1] for line in output.splitlines() if line.startswith("SCAN_OUT ")]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CheckError(f"bench printed {len(rows)} rows of scan_out, expected {cycles} of {chains} bits")

    # CHECK EACH CHAIN
    failures = 0
    for chain in sorted(lengths):
        seen = [row[chains - 1 - chain] for row in rows]
        sent = [0] * lead + patterns[chain]
        delay = measured_delay(sent, seen)
        expected = lengths[chain]
        if delay == expected:
            verdict = "intact"
        else:
            failures += 1
            verdict = "FAIL: pattern not seen" if delay is None else f"FAIL: pattern out after {delay} cycles"
        print(f"chain {chain:2d}: {expected:5d} scan flops, {verdict}")

    print(f"compile {compile_seconds:.0f} s, shift of {cycles} cycles {run_seconds:.0f} s")
    if failures:
        print(f"SCAN FAIL: {failures} of {chains} chains broken")
        return 1
    print(f"SCAN PASS: {chains} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(1)
