import collections
import re

from netlist import CannotRun

Register = collections.namedtuple("Register", "pin clock edge arrival")


def read_dump(path):
    """Register clock pins with their clocks and late arrivals (ps), and the port registers."""
    registers, ports = [], set()
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 5:
            pin, clock, edge, arrival = fields[1:]
            if clock == "-":
                registers.append(Register(pin, None, None, None))
                continue
            try:
                registers.append(Register(pin, clock, edge, float(arrival)))
            except ValueError:
                raise CannotRun(f"{path}:{number}: no arrival in '{line}'")
        elif fields[0] == "port" and len(fields) == 2:
            ports.add(fields[1])
        elif fields[0] == "clock" and len(fields) == 3:
            continue
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
    if not registers:
        raise CannotRun(f"{path} lists no register")
    return registers, ports


def read_periods(path):
    """Period in ps of each clock of a dump."""
    periods = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "clock":
            continue
        if len(fields) != 3:
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        try:
            periods[fields[1]] = float(fields[2])
        except ValueError:
            raise CannotRun(f"{path}:{number}: no period in '{line}'")
        if periods[fields[1]] <= 0:
            raise CannotRun(f"{path}:{number}: period not above 0 in '{line}'")
    if not periods:
        raise CannotRun(f"{path} gives no clock period")
    return periods


def dump_label(path):
    """Mode and corner from a dump named like flat_fab_slow.tsv."""
    match = re.search(r"_(fab|sonet|shift)_(slow|fast)\.tsv$", str(path))
    if not match:
        raise CannotRun(f"{path}: the name gives no mode and corner")
    return match.group(1), match.group(2)


def lane_owner(pin):
    """Lane number for a pin inside a lane instance, and the pin's name inside the lane."""
    match = re.match(r"u_lane(\d+)/(.*)$", pin)
    if not match:
        return None, pin
    return int(match.group(1)), match.group(2)


def append_rows(path, rows, run):
    if not path:
        return
    with open(path, "a") as stream:
        for figure, limit, value, verdict in rows:
            stream.write(f"{figure}\t{limit}\t{value}\t{verdict}\t{run}\n")


class Figures:
    """The worst value of each figure over modes and corners, and every miss."""

    def __init__(self):
        self.worst = {}
        self.failures = []

    def at_most(self, figure, limit, value, unit, where, digits=1):
        self._add(figure, f"at most {limit:g} {unit}", value, value <= limit, f"{value:.{digits}f} {unit}", where, value)

    def within(self, figure, limit_text, limit, value, unit, where, digits=1):
        """A value against a limit that changes with the clock, judged by its share of that limit."""
        self._add(figure, limit_text, value, value <= limit, f"{value:.{digits}f} {unit} against {limit:g} {unit}",
                  where, value / limit)

    def near(self, figure, target, band, value, unit, where, digits=1):
        """A value to match, which may lie at the target or up to band under it."""
        low = target - band
        self._add(figure, f"{target:g} {unit}, {low:g} to {target:g} {unit}", value, low <= value <= target,
                  f"{value:.{digits}f} {unit}", where, max(value - target, low - value))

    def at_least(self, figure, limit, value, unit, where, digits=1):
        self._add(figure, f"at least {limit:g} {unit}", value, value >= limit, f"{value:.{digits}f} {unit}", where, -value)

    def _add(self, figure, limit, value, passed, text, where, badness):
        if not passed:
            self.failures.append(f"{figure}: {text}, {limit} ({where})")
        entry = self.worst.get(figure)
        if entry is None or badness > entry["badness"]:
            self.worst[figure] = {"limit": limit, "value": f"{text} ({where})", "badness": badness,
                                  "passed": passed and (entry is None or entry["passed"])}
        elif not passed:
            entry["passed"] = False

    def missing(self, figure, limit, error):
        self.failures.append(f"cannot run: {error}")
        self.worst.setdefault(figure, {"limit": limit, "value": "not measured", "badness": float("inf"), "passed": False})
        self.worst[figure]["passed"] = False

    def rows(self):
        return [(figure, entry["limit"], entry["value"], "pass" if entry["passed"] else "FAIL")
                for figure, entry in self.worst.items()]
