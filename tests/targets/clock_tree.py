#!/usr/bin/env python3
import argparse
import collections
import sys

from netlist import CannotRun
from results import Figures, append_rows, dump_label, lane_owner, read_dump

# The insertion of a tree is that of its latest register. At the slow corner it must match the
# neighbours' trees, so it lies at the figure or at most one skew figure under it (clk_core in every
# mode, each lane clock in FAB and SONET). Elsewhere the figure is a ceiling.
CORE_SKEW, CORE_INSERTION = 80.0, 350.0
LANE_SKEW, LANE_INSERTION = 100.0, 600.0
MATCHED_MODES = ("fab", "sonet")
# Every register of a clock, top and lanes together, at the slow corner: insertion and spread
EVERY_REGISTER = {"clk_core": (350.0, 80.0), "clk_sonet": (600.0, None)}
MODES = ("fab", "sonet", "shift")
CORNERS = ("slow", "fast")
LANE_SOURCE = {"fab": "clk_core", "sonet": "clk_sonet", "shift": "clk_core"}


def lane_domains(path):
    """Clock of each lane register, by its pin name inside the lane."""
    registers, _ = read_dump(path)
    domains = {}
    for register in registers:
        if register.clock:
            domains[register.pin] = register.clock
    if "clk_lane" not in domains.values():
        raise CannotRun(f"{path}: no lane register on clk_lane")
    return domains


def spread(arrivals):
    values = [arrival for arrival, _ in arrivals]
    latest = max(arrivals)
    return max(values) - min(values), latest[0], latest[1]


def measure(flat, domains, mode, corner, figures):
    registers, _ = read_dump(flat)
    where = f"{mode}, {corner}"
    unclocked = [register.pin for register in registers if register.clock is None]
    figures.at_most("registers without a clock", 0, len(unclocked), "registers",
                    f"{where}{', such as ' + unclocked[0] if unclocked else ''}", digits=0)

    core, lanes, by_clock = [], collections.defaultdict(list), collections.defaultdict(list)
    unknown, astray = [], []
    for register in registers:
        if register.clock is None:
            continue
        by_clock[register.clock].append((register.arrival, register.pin))
        lane, inner = lane_owner(register.pin)
        domain = "clk_core" if lane is None else domains.get(inner)
        if lane is not None and domain is None:
            unknown.append(register.pin)
            continue
        if domain == "clk_lane":
            if register.clock != LANE_SOURCE[mode]:
                astray.append(register.pin)
            lanes[lane].append((register.arrival, register.pin))
        elif domain == "clk_core" and register.clock == "clk_core":
            core.append((register.arrival, register.pin))
    if unknown:
        raise CannotRun(f"{len(unknown)} lane registers, such as {unknown[0]}, are not in the lane's own netlist")
    if not core or len(lanes) != 8:
        raise CannotRun(f"{mode}, {corner}: found {len(core)} clk_core registers and {len(lanes)} lane clocks")

    figures.at_most("lane registers off the lane clock's source", 0, len(astray), "registers",
                    f"{where}{', such as ' + astray[0] if astray else ''}", digits=0)

    skew, latest, pin = spread(core)
    print(f"  {where}: clk_core, {len(core)} registers, skew {skew:.1f} ps, insertion {latest:.1f} ps at {pin}")
    figures.at_most("clk_core skew", CORE_SKEW, skew, "ps", where)
    if corner == "slow":
        figures.near("clk_core insertion, slow corner", CORE_INSERTION, CORE_SKEW, latest, "ps", where)
    else:
        figures.at_most("clk_core insertion, fast corner", CORE_INSERTION, latest, "ps", where)

    for lane, arrivals in sorted(lanes.items()):
        skew, latest, pin = spread(arrivals)
        print(f"  {where}: lane {lane} clock, {len(arrivals)} registers, skew {skew:.1f} ps, insertion {latest:.1f} ps at {pin}")
        figures.at_most("lane clock skew", LANE_SKEW, skew, "ps", f"lane {lane}, {where}")
        if corner == "slow" and mode in MATCHED_MODES:
            figures.near("lane clock insertion, FAB and SONET, slow corner", LANE_INSERTION, LANE_SKEW, latest, "ps",
                         f"lane {lane}, {where}")
        else:
            figures.at_most("lane clock insertion, shift and fast corner", LANE_INSERTION, latest, "ps",
                            f"lane {lane}, {where}")

    # Every register of the mode's lane clock, top and lanes alike, at the slow corner.
    if corner == "slow" and mode in ("fab", "sonet"):
        clock = LANE_SOURCE[mode]
        if clock not in by_clock:
            raise CannotRun(f"{mode}: no register on {clock}")
        skew, latest, pin = spread(by_clock[clock])
        insertion_limit, skew_limit = EVERY_REGISTER[clock]
        print(f"  {where}: {clock}, every register ({len(by_clock[clock])}), skew {skew:.1f} ps, insertion {latest:.1f} ps at {pin}")
        figures.at_most(f"{clock} insertion, every register", insertion_limit, latest, "ps", f"{mode}, slow")
        if skew_limit is not None:
            figures.at_most(f"{clock} spread, every register", skew_limit, skew, "ps", f"{mode}, slow")


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion from the block pins, flat.")
    parser.add_argument("--flat", nargs="+", required=True, help="arrivals of the flat sessions, flat_MODE_CORNER.tsv")
    parser.add_argument("--lane", nargs="+", required=True, help="arrivals of the lane sessions, lane_MODE_CORNER.tsv")
    parser.add_argument("--results")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    figures = Figures()
    try:
        flats = {dump_label(path): path for path in arguments.flat}
        lanes = {dump_label(path): path for path in arguments.lane}
        for mode in MODES:
            for corner in CORNERS:
                if (mode, corner) not in flats or (mode, corner) not in lanes:
                    raise CannotRun(f"no arrivals for {mode} at the {corner} corner")
                measure(flats[mode, corner], lane_domains(lanes[mode, corner]), mode, corner, figures)
    except CannotRun as error:
        figures.missing("clock skew and insertion", "as specified", error)

    append_rows(arguments.results, figures.rows(), arguments.run)
    failures = figures.failures
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"CLOCK TREE {'FAILED' if failures else 'PASSED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
