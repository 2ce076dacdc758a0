#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

HEADER = re.compile(r"^# Pin centres in um from the south-west corner of the die, ([\d.]+) x ([\d.]+) um\.$")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
WRAP = 95


class PinOrderError(Exception):
    pass


# DUMP
def nanometres(text, line_number):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise PinOrderError(f"line {line_number}: '{text}' is not a number")


def read_dump(path):
    die = None
    pins = {}
    with open(path) as dump:
        for line_number, line in enumerate(dump, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = HEADER.match(line)
                if match:
                    die = (nanometres(match.group(1), line_number), nanometres(match.group(2), line_number))
                continue
            fields = line.split()
            if len(fields) != 7 or fields[1] not in ("west", "east", "north", "south"):
                raise PinOrderError(f"line {line_number}: cannot read '{line}'")
            name, edge, _, x, y, layer, width = fields
            if name in pins:
                raise PinOrderError(f"line {line_number}: pin {name} appears twice")
            pins[name] = {
                "edge": edge,
                "x": nanometres(x, line_number),
                "y": nanometres(y, line_number),
                "layer": layer,
                "width": nanometres(width, line_number),
            }
    if die is None:
        raise PinOrderError("the dump gives no die size")
    if not pins:
        raise PinOrderError("the dump holds no pins")
    return die, pins


def one_value(pins, key, what):
    values = sorted({pin[key] for pin in pins})
    if len(values) != 1:
        raise PinOrderError(f"{what} differ: {', '.join(str(value) for value in values)}")
    return values[0]


# SLOTS
def side_slots(pins):
    side = {name: pin for name, pin in pins.items() if pin["edge"] in ("west", "east")}
    heights = sorted({pin["y"] for pin in side.values()})
    if len(heights) < 2:
        raise PinOrderError("fewer than two slot heights on the west and east edges")
    first = heights[0]
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    slots = {}
    for name, pin in side.items():
        offset = pin["y"] - first
        if offset % pitch:
            raise PinOrderError(f"pin {name} at y {pin['y'] / 1000:.3f} um is off the slot grid")
        key = (offset // pitch, pin["edge"])
        if key in slots:
            raise PinOrderError(f"pins {slots[key]} and {name} share {pin['edge']} slot {key[0]}")
        slots[key] = name
    count = max(slot for slot, _ in slots) + 1
    vacant = [slot for slot in range(count) if (slot, "west") not in slots and (slot, "east") not in slots]
    if vacant:
        raise PinOrderError(f"no pin at {pitch / 1000:.3f} um pitch in slot {vacant[0]}, a pin is off the slot grid")
    west = [slots.get((slot, "west")) for slot in range(count)]
    east = [slots.get((slot, "east")) for slot in range(count)]
    return first, pitch, west, east


# Bit i of out_X must sit in the slot of bit i of in_X.
def check_partners(west, east):
    for slot, (west_pin, east_pin) in enumerate(zip(west, east)):
        if west_pin and east_pin and west_pin != "in_" + east_pin.removeprefix("out_"):
            raise PinOrderError(f"slot {slot} holds {west_pin} on the west and {east_pin} on the east")


def follows(previous, name):
    if previous is None or name is None:
        return False
    last, this = BIT.match(previous), BIT.match(name)
    return bool(last and this and last.group(1) == this.group(1) and int(this.group(2)) == int(last.group(2)) + 1)


def cell(names):
    if names[0] is None:
        return "empty"
    if len(names) == 1:
        return f"``{names[0]}``"
    base, low = BIT.match(names[0]).groups()
    high = BIT.match(names[-1]).group(2)
    return f"``{base}[{low}:{high}]``"


def span(first, last):
    return str(first) if first == last else f"{first} to {last}"


# The floorplan check expands a run such as in_data[0:63] bit by bit, and a single "empty" west cell
# next to an east run stands for as many empty slots. Runs are grouped only in those two shapes.
def side_rows(west, east):
    rows = []
    start = 0
    for slot in range(1, len(east) + 1):
        if slot < len(east) and follows(east[slot - 1], east[slot]) and (
            follows(west[slot - 1], west[slot]) or (west[slot - 1] is None and west[slot] is None)
        ):
            continue
        rows.append((span(start, slot - 1), cell(west[start:slot]), cell(east[start:slot])))
        start = slot
    return rows


# Two buses whose bits alternate, such as ring_in_addr[0], ring_out_addr[0], ring_in_addr[1], are
# written as one row "A[0:15] interleaved with B[0:15]".
def pair_length(north, start):
    count = 0
    while start + 2 * count + 1 < len(north):
        first, second = north[start + 2 * count], north[start + 2 * count + 1]
        one, other = BIT.match(first or ""), BIT.match(second or "")
        if not (one and other and one.group(1) != other.group(1) and one.group(2) == other.group(2)):
            break
        if count and not (follows(north[start + 2 * count - 2], first) and follows(north[start + 2 * count - 1], second)):
            break
        count += 1
    return count


def north_rows(north):
    rows = []
    position = 0
    while position < len(north):
        pairs = pair_length(north, position)
        if pairs > 1:
            last = position + 2 * pairs
            rows.append((span(position, last - 1),
                         f"{cell(north[position:last:2])} interleaved with {cell(north[position + 1:last:2])}"))
            position = last
            continue
        end = position + 1
        while end < len(north) and follows(north[end - 1], north[end]) and pair_length(north, end) < 2:
            end += 1
        rows.append((span(position, end - 1), cell(north[position:end])))
        position = end
    return rows


def runs(names):
    groups = []
    for name in names:
        if groups and follows(groups[-1][-1], name):
            groups[-1].append(name)
        else:
            groups.append([name])
    return [cell(group) for group in groups]


# NOTE
def microns(value):
    return f"{value / 1000:.3f}"


# A number is kept on one line with its unit.
def paragraph(text):
    text = " ".join(text.split()).replace(" um", "\0um")
    return textwrap.fill(text, WRAP).replace("\0", " ") + "\n"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def join_names(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def write_note(die, pins):
    width, height = die
    if any(pin["edge"] == "south" for pin in pins.values()):
        raise PinOrderError("the lane has pins on the south edge, which the note has no table for")

    first, pitch, west, east = side_slots(pins)
    check_partners(west, east)
    side = [pin for pin in pins.values() if pin["edge"] in ("west", "east")]
    side_layer = one_value(side, "layer", "layers of the west and east pins")
    side_width = one_value(side, "width", "widths of the west and east pins")

    north_pins = sorted((pin["x"], name) for name, pin in pins.items() if pin["edge"] == "north")
    north = [name for _, name in north_pins]
    if not north:
        raise PinOrderError("the lane has no north pins")
    if len({x for x, _ in north_pins}) != len(north_pins):
        raise PinOrderError("two north pins share one place")
    north_layer = one_value([pins[name] for name in north], "layer", "layers of the north pins")
    north_width = one_value([pins[name] for name in north], "width", "widths of the north pins")
    west_end, east_end = north_pins[0][0], north_pins[-1][0]

    # Prose follows the data: the control slots and the pins without a partner are read from the dump.
    control = [slot for slot, name in enumerate(east) if name and not name.startswith("out_data[")]
    if not control or control != list(range(control[0], control[-1] + 1)):
        raise PinOrderError("the east control pins do not form one block of slots")
    below = BIT.match(east[control[0] - 1] or "") if control[0] > 0 else None
    above = BIT.match(east[control[-1] + 1] or "") if control[-1] + 1 < len(east) else None
    if not below or not above:
        raise PinOrderError("the control slots do not lie between two data bits")
    middle = "at mid-height" if control[0] + control[-1] == len(east) - 1 else "off mid-height"
    lonely_east = [name for name, partner in zip(east, west) if name and not partner]
    lonely_west = [name for name, partner in zip(west, east) if name and not partner]

    text = ["Lane pin order\n==============\n"]
    text.append(paragraph(
        "This note is generated from the routed lane by ``make pin-order`` and must not be edited by hand."))
    text.append(paragraph(
        f"""Every signal pin of ``pmon_lane`` has a fixed edge, layer and place, so that the eight lanes
        line up under each other and the top can place its edge buffers and clock muxes once. The die is
        {microns(width)} um wide and {microns(height)} um high. Its origin is the south-west corner, and
        every position below is the centre of a pin shape. Side pins are {microns(side_width)} um wide on
        {side_layer} and north pins {microns(north_width)} um wide on {north_layer}. The placed lane is
        checked against the tables below by ``tests/check_floorplan.tcl``."""))

    text.append("Data pins\n---------\n")
    data = (
        f"""Words enter on the west edge and leave on the east edge, on {side_layer}. Bit ``i`` of
        ``out_data`` leaves at the height at which bit ``i`` of ``in_data`` enters, and the same holds for
        valid and the channel tag, so the pass-through registers and the top's edge buffers sit on straight
        horizontal lines. Valid and the channel tag sit between data bits {below.group(2)} and {above.group(2)}, {middle},
        because they reach every channel context. The control pins take slots {control[0]} to
        {control[-1]}.""")
    if lonely_east:
        data += f" The pins {join_names(runs(lonely_east))} have no west partner, and their west slots stay empty."
    if lonely_west:
        data += f" The pins {join_names(runs(lonely_west))} have no east partner, and their east slots stay empty."
    text.append(paragraph(data))
    text.append(paragraph(
        f"""Slots are counted from 0 at the south end, empty slots included, and slot ``n`` lies at height
        ``y0 + n * p``. The pitch is the widest whole number of {side_layer} tracks at which the
        {len(east)} slots fit the lane with 0.5 um to spare at each end, and the block is centred and
        snapped to an {side_layer} track."""))
    text.append(list_table("Edge slot geometry", ("Figure", "Value"),
                           [("Slot 0 height", f"{microns(first)} um"), ("Slot pitch", f"{microns(pitch)} um")]))
    text.append(list_table("West and east edges", ("Slots", f"West ({side_layer})", f"East ({side_layer})"),
                           side_rows(west, east)))

    text.append("North pins\n----------\n")
    text.append(paragraph(
        f"""Clocks, resets, records, ring, scan and ``lane_id`` leave the north edge on {north_layer}, near
        the lane's centre, where the record FIFO and the ring station sit. The clocks are in the middle,
        right under the top's clock mux for the lane. Each ring output lies one position east of the ring
        input of the same bit, so the ring net from a lane's ``ring_out_*`` to the next lane's ``ring_in_*``
        drops straight down over the lane. The first half of the ring pairs lies west of the clocks and
        records, the rest east of them. A row such as ``ring_in_addr[0:15]`` interleaved with
        ``ring_out_addr[0:15]`` stands for ``ring_in_addr[0]``, ``ring_out_addr[0]``, ``ring_in_addr[1]``
        and so on."""))
    text.append(paragraph(
        f"""The pins take every twelfth {north_layer} track, nearest the centre first, and skip the tracks
        that would come within {north_layer} spacing of a supply strap. The {len(north)} pins run from
        {microns(west_end)} um to {microns(east_end)} um, a span of {microns(east_end - west_end)} um
        about the centre at {microns(width / 2)} um. Positions are counted from 0 at the west end."""))
    text.append(list_table("North edge", ("Position", "Pin"), north_rows(north)).rstrip("\n"))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the lane pin order note from a dump of the placed pins.")
    parser.add_argument("dump", help="pin list written by flow/handoff/pin_order.tcl")
    parser.add_argument("note", help="reStructuredText note to write")
    arguments = parser.parse_args()
    try:
        note = write_note(*read_dump(arguments.dump))
    except (OSError, PinOrderError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1
    with open(arguments.note, "w") as output:
        output.write(note)
    print(f"pin order: {arguments.note} written from {arguments.dump}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
