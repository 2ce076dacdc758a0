#!/usr/bin/env python3
import argparse
import collections
import math
import statistics
import sys

from netlist import CannotRun
from results import Figures, append_rows, dump_label, lane_owner, read_dump, read_periods

# The plan holds port registers within 80% of sign-off's port window, which is 5% of the clock's
# period: 40 ps at 1 ns, 128 ps at 3.215 ns and 400 ps at 10 ns.
WINDOW_SHARE = 0.05
OWN_SHARE = 0.8
LIMIT_TEXT = "at most 80% of 5% of the period (40 ps at 1 ns, 128 ps at 3.215 ns, 400 ps at 10 ns)"
MODES = ("fab", "sonet", "shift")
CORNERS = ("slow", "fast")


def window(period):
    """The port register limit in whole ps for a clock period in ps, rounded down."""
    return math.floor(OWN_SHARE * WINDOW_SHARE * period + 1e-6)


def measure(path, level, owned, figures):
    """Port registers against the mean arrival of the level's own registers, clock by clock."""
    mode, corner = dump_label(path)
    registers, ports = read_dump(path)
    periods = read_periods(path)
    own = collections.defaultdict(list)
    for register in registers:
        if register.clock and owned(register.pin):
            own[register.clock].append(register.arrival)
    at_ports = collections.defaultdict(list)
    for register in registers:
        if register.clock and register.pin in ports:
            at_ports[register.clock].append((register.arrival, register.pin))
    if not at_ports:
        raise CannotRun(f"{path}: no port register takes a clock")
    for clock, arrivals in sorted(at_ports.items()):
        if not own[clock]:
            raise CannotRun(f"{path}: the {level} has port registers on {clock} and no register of its own there")
        if clock not in periods:
            raise CannotRun(f"{path}: no period for {clock}")
        limit = window(periods[clock])
        mean = statistics.mean(own[clock])
        off, pin = max((abs(arrival - mean), pin) for arrival, pin in arrivals)
        over = sum(abs(arrival - mean) > limit for arrival, _ in arrivals)
        print(f"  {level}, {mode}, {corner}, {clock} ({periods[clock]:g} ps): mean {mean:.1f} ps over "
              f"{len(own[clock])} registers, {len(arrivals)} port registers, farthest {off:.1f} ps at {pin}, "
              f"{over} over {limit:g} ps")
        figures.within(f"port registers from the mean, {level}", LIMIT_TEXT, limit, off, "ps",
                       f"{clock}, {mode}, {corner}")


def main():
    parser = argparse.ArgumentParser(description="Port registers against their level's mean clock arrival.")
    parser.add_argument("--flat", nargs="+", required=True, help="arrivals of the flat sessions, flat_MODE_CORNER.tsv")
    parser.add_argument("--lane", nargs="+", required=True, help="arrivals of the lane sessions, lane_MODE_CORNER.tsv")
    parser.add_argument("--results")
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    figures = Figures()
    for level, paths, owned in (("lane", arguments.lane, lambda pin: True),
                                ("top", arguments.flat, lambda pin: lane_owner(pin)[0] is None)):
        try:
            found = {dump_label(path): path for path in paths}
            for mode in MODES:
                for corner in CORNERS:
                    if (mode, corner) not in found:
                        raise CannotRun(f"no {level} arrivals for {mode} at the {corner} corner")
                    measure(found[mode, corner], level, owned, figures)
        except CannotRun as error:
            figures.missing(f"port registers from the mean, {level}", LIMIT_TEXT, error)

    append_rows(arguments.results, figures.rows(), arguments.run)
    for failure in figures.failures:
        print(f"FAIL {failure}")
    print(f"PORT REGISTERS {'FAILED' if figures.failures else 'PASSED'}")
    return 1 if figures.failures else 0


if __name__ == "__main__":
    sys.exit(main())
