import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import CannotRun, read_liberty, read_verilog

MODES = ("fab", "sonet", "shift")
CLASSES = ("scan link", "port input", "flop to flop", "other")
HOLD_BUFFER = re.compile(r"hold\d+$")
ROW = re.compile(r"^(\S+)\t(\S+)\t(-?\d+(?:\.\d+)?)$")
CRITICAL = 100.0  # ps of lane slack, wide enough to hold every path the repairer touched


# SESSION DUMPS
def read_dump(path):
    if not path.exists():
        raise CannotRun(f"no session dump {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ROW.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: cannot read '{line[:80]}'")
        copy, pin, slack = match.groups()
        rows[(copy, pin)] = float(slack)
    if not rows:
        raise CannotRun(f"{path} has no endpoint")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def compare(mode, alone, flat):
    lane = {pin: slack for (_, pin), slack in alone.items()}
    pairs = [(copy, pin, lane[pin], slack) for (copy, pin), slack in flat.items() if pin in lane]
    if not pairs:
        raise CannotRun(f"{mode}: no lane endpoint of the flat session matches the lane alone")
    copies = {copy for copy, _, _, _ in pairs}
    losses = [alone_slack - flat_slack for _, _, alone_slack, flat_slack in pairs]
    critical = [alone_slack - flat_slack for _, _, alone_slack, flat_slack in pairs if alone_slack < CRITICAL]
    worst_pair = max(pairs, key=lambda pair: pair[2] - pair[3])
    unmatched = [slack for (_, pin), slack in flat.items() if pin not in lane]
    return {
        "mode": mode,
        "lane": len(lane),
        "copies": len(copies),
        "matched": len(pairs),
        "flat only": len(unmatched),
        "flat only negative": sum(1 for slack in unmatched if slack < 0),
        "flat only worst": min(unmatched) if unmatched else None,
        "worst loss": max(losses),
        "p99 loss": percentile(losses, 0.99),
        "median loss": statistics.median(losses),
        "negative": sum(1 for pair in pairs if pair[3] < 0),
        "worst flat": min(pair[3] for pair in pairs),
        "worst alone": min(lane.values()),
        "critical": len(critical),
        "critical loss": max(critical) if critical else None,
        "worst endpoint": f"{worst_pair[0]}/{worst_pair[1]} ({worst_pair[2]:.1f} alone, {worst_pair[3]:.1f} flat)",
    }


# HOLD BUFFERS
def classify_buffers(netlist_path, liberty_paths):
    cells = read_liberty(liberty_paths)
    module = read_verilog(netlist_path).get("pmon_lane")
    if module is None:
        raise CannotRun(f"{netlist_path} has no module pmon_lane")

    # Nets joined by assign statements are one node.
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in module.assigns:
        for target, source in zip(left, right):
            if source != "'const" and root(target) != root(source):
                alias[root(target)] = root(source)

    drivers, loads, instances = {}, defaultdict(list), {}
    for kind, name, connections in module.instances:
        cell = cells.get(kind)
        if cell is None:
            raise CannotRun(f"no Liberty cell {kind} for {name}")
        instances[name] = (kind, connections)
        for pin, bits in connections.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise CannotRun(f"{kind} has no pin {pin} ({name})")
            for bit in bits:
                if bit == "'const":
                    continue
                if direction == "output":
                    drivers[root(bit)] = (name, pin)
                else:
                    loads[root(bit)].append((name, pin))
    inputs = {root(bit) for bit in module.port_bits("input") if not bit.startswith("clk_")}
    outputs = {root(bit) for bit in module.port_bits("output")}

    def sequential(name):
        return cells[instances[name][0]]["sequential"]

    def output_nets(name):
        kind, connections = instances[name]
        return [root(bit) for pin, bits in connections.items() if cells[kind]["pins"][pin] == "output"
                for bit in bits if bit != "'const"]

    def input_nets(name):
        kind, connections = instances[name]
        return [root(bit) for pin, bits in connections.items() if cells[kind]["pins"][pin] == "input"
                for bit in bits if bit != "'const"]

    # Forward to the register pins and output ports that the buffer feeds.
    def endpoints(name):
        found, seen, stack = set(), {name}, list(output_nets(name))
        while stack:
            net = stack.pop()
            if net in outputs:
                found.add("port")
            for load, pin in loads.get(net, []):
                if sequential(load):
                    found.add(pin if pin in ("D", "SI", "SE") else "other")
                elif load not in seen:
                    seen.add(load)
                    stack.extend(output_nets(load))
        return found

    # Back through the logic cone to the lane inputs and registers that launch into it.
    def sources(name):
        found, seen, stack = set(), {name}, list(input_nets(name))
        while stack:
            net = stack.pop()
            if net in inputs:
                found.add("port")
            driver = drivers.get(net)
            if driver is None:
                continue
            if sequential(driver[0]):
                found.add("register")
            elif driver[0] not in seen:
                seen.add(driver[0])
                stack.extend(input_nets(driver[0]))
        return found

    counts, others = Counter(), Counter()
    buffers = [name for name in instances if HOLD_BUFFER.match(name)]
    if not buffers:
        raise CannotRun(f"{netlist_path} has no hold buffer (hold*)")
    for name in buffers:
        reached = endpoints(name)
        if reached and reached <= {"SI", "SE"}:
            counts["scan link"] += 1
        elif reached == {"D"}:
            launched = sources(name)
            if "port" in launched:
                counts["port input"] += 1
            elif launched == {"register"}:
                counts["flop to flop"] += 1
            else:
                counts["other"] += 1
                others["D from " + (" and ".join(sorted(launched)) or "constants")] += 1
        else:
            counts["other"] += 1
            others[" and ".join(sorted(reached)) or "nothing"] += 1
    return len(instances), len(buffers), counts, others


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", type=Path, required=True)
    parser.add_argument("--lane", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", type=Path)
    options = parser.parse_args()

    lines = []
    try:
        results = [compare(mode, read_dump(options.sessions / f"lane_{mode}.tsv"),
                           read_dump(options.sessions / f"flat_{mode}.tsv")) for mode in MODES]
        cells, buffers, counts, others = classify_buffers(options.lane, options.liberty)
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        print("HOLD MARGIN FAILED")
        return 1
    for result in results:
        if result["copies"] != 8:
            print(f"FAIL {result['mode']}: lane endpoints found in {result['copies']} copies, expected 8")
            print("HOLD MARGIN FAILED")
            return 1

    lines.append("Lane hold slack, alone and flat, fast corner (ps)")
    lines.append("")
    header = ("mode", "lane endpoints", "matched", "worst loss", "p99 loss", "median loss",
              "negative flat", "worst flat", "worst alone", f"loss below {CRITICAL:.0f} alone")
    lines.append("  ".join(f"{title:>14}" for title in header))
    for result in results:
        critical = "-" if result["critical loss"] is None else f"{result['critical loss']:.1f}"
        values = (result["mode"], result["lane"], result["matched"], f"{result['worst loss']:.1f}",
                  f"{result['p99 loss']:.1f}", f"{result['median loss']:.1f}", result["negative"],
                  f"{result['worst flat']:.1f}", f"{result['worst alone']:.1f}", critical)
        lines.append("  ".join(f"{value!s:>14}" for value in values))
    lines.append("")
    for result in results:
        lines.append(f"{result['mode']}: largest loss at {result['worst endpoint']}")
    lines.append("")
    lines.append("Endpoints timed flat but cut in the lane alone (crossings that become one clock at the top):")
    for result in results:
        worst = "-" if result["flat only worst"] is None else f"{result['flat only worst']:.1f} ps"
        lines.append(f"  {result['mode']:<6}{result['flat only']:>5} endpoints, {result['flat only negative']} negative, worst {worst}")
    losses = [result["critical loss"] for result in results if result["critical loss"] is not None]
    needed = max(0.0, max(losses)) if losses else 0.0
    lines.append("")
    lines.append(f"Margin needed in the lane flow: {needed:.1f} ps, the largest loss of an endpoint "
                 f"with less than {CRITICAL:.0f} ps alone, over the three modes.")
    lines.append("")
    lines.append(f"Hold buffers in the lane: {buffers} of {cells} cells")
    for name in CLASSES:
        lines.append(f"  {name:<14}{counts[name]:>6}")
    for reached, count in others.most_common():
        lines.append(f"  other, reaching {reached}: {count}")
    text = "\n".join(lines)
    print(text)
    if options.report:
        options.report.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
