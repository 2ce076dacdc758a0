#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ("fab", "sonet", "shift")
MODE_NAMES = {"fab": "FAB", "sonet": "SONET", "shift": "Shift"}
CORNERS = ("SS", "TT", "FF")
CLOCKS = {
    "pmon_top": ("clk_core", "clk_sonet", "clk_ring"),
    "pmon_lane": ("clk_lane", "clk_core", "clk_ring"),
}

# No register of the top's own clk_sonet tree meets a port, so the run gives that clock no port item.
PORT_CLOCKS = {
    "pmon_top": ("clk_core", "clk_ring"),
    "pmon_lane": ("clk_lane", "clk_core", "clk_ring"),
}

PORT_TEXT = re.compile(r"([-+\d.eE]+) ns \(at most [-+\d.eE]+\), \S+ at [-+\d.eE]+, mean [-+\d.eE]+; "
                       r"\d+ of (\d+) port registers over")


class Missing(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Missing(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Missing(f"{where}: '{text}' is no finite number")
    return value


def load(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON report: {error}")
    design = report.get("top")
    if design not in CLOCKS:
        raise Missing(f"{path} is a run of {design!r}, not of {' or '.join(CLOCKS)}")
    check = report.get("checks", {}).get("clocks")
    if not isinstance(check, dict):
        raise Missing(f"{path}: the run has no clocks check")
    return report, design, check


def insertions(check, design, failures):
    figures = check.get("figures", {})
    found = {}
    for clock in CLOCKS[design]:
        for mode in MODES:
            for corner in CORNERS:
                name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                try:
                    if name not in figures:
                        raise Missing(f"figure {name} is missing")
                    found[clock, mode, corner] = 1000 * number(figures[name].get("value"), name)
                except (Missing, AttributeError) as error:
                    failures.append(str(error))
    return found


def port_offsets(check, design, failures):
    items = {item.get("name"): item for item in check.get("items", []) if isinstance(item, dict)}
    found = {}
    for clock in CLOCKS[design]:
        for mode in MODES:
            for corner in CORNERS:
                name = f"port_skew/{mode}/{corner}/{clock}"
                item = items.get(name)
                if item is None:
                    if clock in PORT_CLOCKS[design]:
                        failures.append(f"item {name} is missing")
                    continue
                if item.get("status") not in ("pass", "fail"):
                    failures.append(f"item {name} has status {item.get('status')!r}: {item.get('text', '')[:200]}")
                    continue
                match = PORT_TEXT.fullmatch(item.get("text", ""))
                if not match:
                    failures.append(f"item {name}: cannot read '{item.get('text')}'")
                    continue
                offset, count = match.groups()
                try:
                    found[clock, mode, corner] = (1000 * number(offset, name), int(count))
                except Missing as error:
                    failures.append(str(error))
    return found


def skews(report_path, design, failures):
    """Spread of the clock-pin latencies of every sink of a clock, from the run's timing dump."""
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(report_path).parent / "timing" / mode / corner / "sta.tsv"
            latencies = {}
            try:
                with open(path) as stream:
                    for line_number, line in enumerate(stream, 1):
                        if not line.startswith("sink\t"):
                            continue
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) != 4:
                            raise Missing(f"{path}:{line_number}: cannot read sink line '{line.strip()}'")
                        latencies.setdefault(fields[1], []).append(
                            number(fields[3], f"{path}:{line_number}"))
            except OSError as error:
                failures.append(f"cannot read {path}: {error.strerror}")
                continue
            except Missing as error:
                failures.append(str(error))
                continue
            for clock in CLOCKS[design]:
                if clock not in latencies:
                    failures.append(f"{path}: no sink of {clock}")
                    continue
                values = latencies[clock]
                found[clock, mode, corner] = (1000 * (max(values) - min(values)), len(values))
    return found


def table(design, clock, run, insertion, skew, port):
    lines = [
        f".. list-table:: ``{clock}`` in ``{design}``, run {run} (ps)",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Mean insertion",
        "     - Skew",
        "     - Port registers from the mean",
    ]
    for mode in MODES:
        for corner in CORNERS:
            key = (clock, mode, corner)
            if key in port:
                offset, count = port[key]
                port_text = f"{offset:.1f} ({count} registers)"
            else:
                port_text = "no port registers"
            lines += [
                f"   * - {MODE_NAMES[mode]}",
                f"     - {corner}",
                f"     - {insertion[key]:.1f}",
                f"     - {skew[key][0]:.1f}",
                f"     - {port_text}",
            ]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measured clock tables of one sign-off run, in reStructuredText.")
    parser.add_argument("report", help="report.json of a whole sign-off run of pmon_top or pmon_lane")
    parser.add_argument("run", help="name of the run, as in the runs table")
    parser.add_argument("--output", help="file to write, only when every figure was read")
    arguments = parser.parse_args()

    failures = []
    try:
        _, design, check = load(arguments.report)
        insertion = insertions(check, design, failures)
        port = port_offsets(check, design, failures)
        skew = skews(arguments.report, design, failures)
    except Missing as error:
        failures.append(str(error))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        print(f"INTEGRATION CLOCKS FAILED on {arguments.report}", file=sys.stderr)
        return 1

    lines = [f".. generated by tests/targets/integration_clocks.py from {arguments.run}", ""]
    for clock in CLOCKS[design]:
        lines += table(design, clock, arguments.run, insertion, skew, port) + [""]
    lines.append(".. end of generated table")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
