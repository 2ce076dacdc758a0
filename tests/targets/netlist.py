import gzip
import re


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Only what a structural walk needs: pin directions, and for each flop or latch its clock and data
# pins. Scan pins (SE, SI) are left out of the data pins, because scan_en is held low in the
# functional modes.
SCAN_PINS = {"SE", "SI"}
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}"]*);|(\{)|(\})')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, key, value, opening, closing = match.groups()
            if group:
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(argument.strip().strip('"'), {"pins": {}, "clock": set(), "data": set(), "sequential": False})
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pin = argument.strip().strip('"')
                    cell["pins"][pin] = None
                elif group in ("ff", "latch") and cell is not None:
                    cell["sequential"] = True
            elif opening:
                stack.append("")
            elif closing:
                if not stack:
                    raise CannotRun(f"{path}: unbalanced braces")
                ended = stack.pop()
                if ended == "cell":
                    cell = None
                elif ended == "pin":
                    pin = None
            elif key and cell is not None:
                value = value.strip().strip('"')
                if key == "direction" and pin is not None and stack[-1] == "pin":
                    cell["pins"][pin] = value
                elif key in ("clocked_on", "enable") and stack[-1] in ("ff", "latch"):
                    cell["clock"] |= set(re.findall(r"\w+", value))
                elif key in ("next_state", "data_in") and stack[-1] in ("ff", "latch"):
                    cell["data"] |= set(re.findall(r"[A-Za-z_]\w*", value)) - SCAN_PINS
        if stack:
            raise CannotRun(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise CannotRun("no Liberty cell was read")
    return cells


# VERILOG
# The flat netlists that OpenROAD and Yosys write: one module per design, scalar or bus ports,
# wire declarations, cell instances with named connections, and assign statements.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(rf"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)\s*$")
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name, way in self.ports.items() if way == direction for bit in self.bits(name)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CannotRun(f"{module.name}: cannot read the connection {text[:60]}")
        return [bit for part in split_top(text[1:-1]) for bit in expression_bits(module, part)]
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        return ["'const"] * int(constant.group(1))
    indexed = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+)\]", text)
    if indexed:
        return [f"{plain(indexed.group(1))}[{indexed.group(2)}]"]
    ranged = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+):(\d+)\]", text)
    if ranged:
        name, high, low = plain(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(IDENTIFIER, text):
        return module.bits(plain(text))
    raise CannotRun(f"{module.name}: cannot read the connection {text[:60]}")


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(plain(match.group(1)))
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, names = declared.groups()
                for name in re.split(r"\s*,\s*", names):
                    name = plain(name.strip())
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            if statement.startswith("assign"):
                left, equals, right = statement[len("assign"):].partition("=")
                if not equals:
                    raise CannotRun(f"{path}: cannot read '{statement[:80]}'")
                module.assigns.append((expression_bits(module, left), expression_bits(module, right)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CannotRun(f"{path}: cannot read '{statement[:80]}'")
            kind, name, body = instance.groups()
            connections = {}
            for pin, net in CONNECTION.findall(body):
                connections[plain(pin)] = expression_bits(module, net)
            if body.strip() and not connections:
                raise CannotRun(f"{path}: instance {plain(name)} has no named connection")
            module.instances.append((plain(kind), plain(name), connections))
        modules[module.name] = module
    if not modules:
        raise CannotRun(f"{path}: no module")
    return modules
