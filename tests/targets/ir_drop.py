#!/usr/bin/env python3
import argparse
import json
import re
import sys

from netlist import CannotRun
from results import Figures, append_rows

# The drops of the two levels add. The 3% are shared as 2% at the top and 1% in the lane, which
# each level's own sign-off run holds.
COMBINED = 3.0


def drops(path, design):
    """Static drop per supply net, in % of the supply, from a whole sign-off run of one level."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is no JSON report: {error}")
    if report.get("top") != design:
        raise CannotRun(f"{path} is a run of {report.get('top')}, not {design}")
    if report.get("early"):
        raise CannotRun(f"{path} is an early run, which measures no drop")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path}: the run left out the check ir")
    for item in check.get("items", []):
        if item.get("status") == "error" and not item.get("name", "").startswith("drop/"):
            raise CannotRun(f"{path}: ir could not run: {item.get('text', '')[:200]}")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        if item.get("status") == "error":
            raise CannotRun(f"{path}: ir could not measure {match.group(1)}: {item.get('text')}")
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: cannot read the drop of {match.group(1)} in '{item.get('text')}'")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise CannotRun(f"{path}: the check ir gives no drop per supply net")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and the lane together, per rail.")
    parser.add_argument("--top", required=True, help="report.json of the top's whole sign-off run")
    parser.add_argument("--lane", required=True, help="report.json of the lane's whole sign-off run")
    parser.add_argument("--results")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    figures = Figures()
    try:
        top = drops(arguments.top, "pmon_top")
        lane = drops(arguments.lane, "pmon_lane")
        if set(top) != set(lane):
            raise CannotRun(f"the top's rails {sorted(top)} are not the lane's {sorted(lane)}")
        for net in sorted(top):
            total = top[net] + lane[net]
            print(f"  {net}: top {top[net]:.3f} % + lane {lane[net]:.3f} % = {total:.3f} %")
            figures.at_most(f"static IR drop {net}, top and lane", COMBINED, total, "%",
                            f"top {top[net]:.2f} + lane {lane[net]:.2f}", digits=2)
    except CannotRun as error:
        figures.missing("static IR drop, top and lane", f"at most {COMBINED:g} %", error)

    append_rows(arguments.results, figures.rows(), arguments.run)
    for failure in figures.failures:
        print(f"FAIL {failure}")
    print(f"IR DROP {'FAILED' if figures.failures else 'PASSED'}")
    return 1 if figures.failures else 0


if __name__ == "__main__":
    sys.exit(main())
