import argparse
import re
import sys

from cell_models import LibertyError, delay_paths, read_liberty, write_model

LANES = 8
MUX = re.compile(r'u_clock_mux(\d)\.')
SELECT_REGISTER = re.compile(r'u_station\.clock_select\[(\d)\]\$')
STOPPED_REGISTER = re.compile(r'u_sonet_watch\.sonet_stopped\$')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)')
SDF_VALUE = re.compile(r'\(([-\d.:]*)\)')
TIED_PINS = {'SE': "1'b0", 'SI': "1'b0"}


class ConeError(Exception):
    pass


def net_key(text):
    text = text.strip()
    return text.rstrip() if text.startswith('\\') else re.sub(r'\s+', '', text)


def net_text(key):
    return key + ' ' if key.startswith('\\') else key


def constant(net):
    return re.fullmatch(r"\d+'[bh][01]", net) is not None


def plain(name):
    return name[1:] if name.startswith('\\') else name


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', handle.read(), flags=re.S)
    body = re.search(r'\bmodule\s+pmon_top\b(.*?)\bendmodule\b', text, re.S)
    if not body:
        raise ConeError(f'{path}: no module pmon_top')
    ports, instances, aliases = {}, {}, {}
    statements = body.group(1).split(';')[1:]
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'inout'):
            declaration = re.match(r'(\w+)\s*(\[[^]]*\])?\s*(.*)$', statement, re.S)
            for name in declaration.group(3).split(','):
                ports[net_key(name)] = (declaration.group(1), declaration.group(2))
        elif words[0] == 'wire':
            continue
        elif words[0] == 'assign':
            target, source = statement[len('assign'):].split('=')
            aliases[net_key(target)] = net_key(source)
        else:
            instance = re.match(r'(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
            if not instance:
                raise ConeError(f'{path}: cannot read "{statement[:80]}"')
            connections = {pin: net_key(net) for pin, net in CONNECTION.findall(instance.group(3))}
            if len(connections) != len(re.findall(r'\.\w+\s*\(', instance.group(3))):
                raise ConeError(f'{path}: cannot read the pins of {instance.group(2)}')
            instances[plain(instance.group(2))] = {'type': instance.group(1), 'pins': connections}
    return ports, instances, aliases


def find_drivers(instances, cells, ports, aliases):
    drivers = {}
    for name, instance in instances.items():
        cell = cells.get(instance['type'])
        if cell is None:
            continue
        for pin, net in instance['pins'].items():
            if cell['pins'].get(pin, {}).get('direction') == 'output':
                if net in drivers:
                    raise ConeError(f'net {net} has two drivers')
                drivers[net] = (name, pin)
    for net, (direction, width) in ports.items():
        if direction == 'input':
            drivers[net] = ('port', width)
    for target, source in aliases.items():
        drivers[target] = ('alias', source)
    return drivers


def signal_pins(expression):
    return set(re.findall(r'\b[A-Za-z_]\w*\b', expression))


def trace(instances, cells, drivers):
    """Walk back from each lane's clk_lane pin. Registers outside the muxes keep only their clock."""
    cone, cuts, inputs = {}, {}, set()
    lanes = {}
    for name, instance in instances.items():
        lane = re.fullmatch(r'u_lane(\d)', name)
        if lane and instance['type'] == 'pmon_lane':
            lanes[int(lane.group(1))] = instance['pins'].get('clk_lane')
    if sorted(lanes) != list(range(LANES)) or None in lanes.values():
        raise ConeError(f'expected clk_lane pins on u_lane0 to u_lane{LANES - 1}, found {sorted(lanes)}')

    pending = list(lanes.values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or constant(net):
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ConeError(f'net {net} of the clock cone has no kit cell or port driving it')
        if driver[0] == 'port':
            if driver[1]:
                raise ConeError(f'the clock cone reaches bus port {net}')
            inputs.add(net)
            continue
        if driver[0] == 'alias':
            pending.append(driver[1])
            continue
        name = driver[0]
        if name in cone:
            continue
        instance = instances[name]
        cell = cells[instance['type']]
        cone[name] = instance
        inputs_of_cell = [pin for pin, data in cell['pins'].items() if data['direction'] == 'input']
        if cell['ff'] is None or MUX.match(name):
            pending.extend(instance['pins'][pin] for pin in inputs_of_cell)
            continue
        if SELECT_REGISTER.match(name):
            role = f'select_d[{SELECT_REGISTER.match(name).group(1)}]'
        elif STOPPED_REGISTER.match(name):
            role = 'stopped_d'
        else:
            raise ConeError(f'register {name} outside the muxes reaches a clk_lane pin')
        clock_pins = signal_pins(cell['ff']['clocked_on'])
        for pin in inputs_of_cell:
            if pin in clock_pins:
                pending.append(instance['pins'][pin])
            elif pin == 'D':
                cuts[(name, pin)] = role
            elif pin in TIED_PINS:
                cuts[(name, pin)] = TIED_PINS[pin]
            else:
                raise ConeError(f'register {name} has pin {pin}, which the bench does not drive')
    return cone, cuts, inputs, lanes


# SDF
def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def split_pin(text):
    parts = re.split(r'(?<!\\)\.', text)
    if len(parts) == 1:
        return None, parts[0]
    return unescape('.'.join(parts[:-1])), parts[-1]


def pick(triple, corner):
    fields = [field for field in triple.split(':') if field != '']
    if not fields:
        return '()'
    try:
        value = float(fields[-1] if corner == 'slow' else fields[0])
    except ValueError:
        raise ConeError(f'cannot read SDF delay ({triple})') from None
    return f'({value:.3f})'


def read_sdf(path, wanted, corner):
    """Return the delays of the wanted cells and every interconnect, each triple reduced to the corner's end."""
    iopaths = {name: {} for name in wanted}
    interconnects = []
    instance = None
    condition = None
    timescale = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith('(TIMESCALE'):
                timescale = line
            elif line.startswith('(INSTANCE'):
                name = unescape(line[len('(INSTANCE'):].rstrip(')').strip())
                instance = name if name in iopaths else None
            elif line.startswith('(INTERCONNECT'):
                fields = line[1:].split(None, 3)
                values = [pick(value, corner) for value in SDF_VALUE.findall(fields[3])]
                interconnects.append((split_pin(fields[1]), split_pin(fields[2]), values))
            elif instance is None:
                continue
            elif line.startswith('(COND'):
                condition = line
            elif '(IOPATH' in line:
                path = re.search(r'\(IOPATH\s+(\S+|\((?:posedge|negedge)\s+\S+\))\s+(\S+)\s+(.*)$', line)
                source = re.sub(r'\((?:posedge|negedge)\s+(\S+)\)', r'\1', path.group(1))
                values = [pick(value, corner) for value in SDF_VALUE.findall(path.group(3))]
                entry = iopaths[instance].setdefault((source, path.group(2)), {'plain': None, 'conditional': []})
                if condition is None and '(COND' not in line:
                    entry['plain'] = values
                else:
                    entry['conditional'].append(values)
                condition = None
    if timescale != '(TIMESCALE 1ps)':
        raise ConeError(f'{path}: expected TIMESCALE 1ps, found {timescale}')
    return iopaths, interconnects


def cell_delay(entry, corner):
    if entry['plain'] is not None:
        return entry['plain']
    choose = max if corner == 'slow' else min
    columns = zip(*entry['conditional'])
    delays = []
    for column in columns:
        values = [float(value[1:-1]) for value in column if value != '()']
        delays.append(f'({choose(values):.3f})' if values else '()')
    return delays


# OUTPUT
def identifier(name):
    text = re.sub(r'[^A-Za-z0-9_]', '_', name)
    return text if re.match(r'[A-Za-z_]', text) else '_' + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('sdf')
    parser.add_argument('--corner', choices=('slow', 'fast'), required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-sdf', required=True)
    parser.add_argument('--out-cells', required=True)
    args = parser.parse_args()

    try:
        ports, instances, aliases = read_netlist(args.netlist)
        cells = read_liberty(args.liberty, {instance['type'] for instance in instances.values()})
        drivers = find_drivers(instances, cells, ports, aliases)
        cone, cuts, inputs, lanes = trace(instances, cells, drivers)
        expected_inputs = {'clk_core', 'clk_sonet', 'clk_ring', 'test_mode'}
        if inputs != expected_inputs:
            raise ConeError(f'the clock cone starts at {sorted(inputs)}, expected {sorted(expected_inputs)}')
        roles = sorted(role for role in cuts.values() if not role.startswith("1'b"))
        if roles != sorted([f'select_d[{lane}]' for lane in range(LANES)] + ['stopped_d']):
            raise ConeError(f'the bench inputs of the cone are {roles}')

        names = {name: identifier(name) for name in cone}
        names.update({f'u_lane{lane}': f'u_lane{lane}' for lane in lanes})
        if len(set(names.values())) != len(names):
            raise ConeError('two instances of the cone get the same name')
        iopaths, interconnects = read_sdf(args.sdf, set(cone), args.corner)
    except (ConeError, LibertyError, OSError) as error:
        print(f'clock_cone: {error}', file=sys.stderr)
        return 1

    # CELL DELAYS
    sdf_cells = []
    for name, instance in sorted(cone.items()):
        cell = cells[instance['type']]
        lines = []
        for path in delay_paths(cell):
            entry = iopaths[name].get(path)
            if entry is None:
                print(f'clock_cone: no SDF delay for {name} {path[0]} -> {path[1]}', file=sys.stderr)
                return 1
            lines.append(f'    (IOPATH {path[0]} {path[1]} {" ".join(cell_delay(entry, args.corner))})')
        if not lines:
            continue
        sdf_cells.append(f' (CELL\n  (CELLTYPE "{instance["type"]}")\n  (INSTANCE {names[name]})\n'
                         f'  (DELAY\n   (ABSOLUTE\n' + '\n'.join(lines) + '\n   )\n  )\n )')

    # WIRE DELAYS
    # A load pin takes its delay only from the driver of its own net, so a cut pin keeps none.
    loads = {}
    for name, instance in cone.items():
        cell = cells[instance['type']]
        for pin, net in instance['pins'].items():
            if cell['pins'][pin]['direction'] == 'input' and (name, pin) not in cuts and not constant(net):
                loads[(name, pin)] = net
    for lane, net in lanes.items():
        loads[(f'u_lane{lane}', 'clk_lane')] = net
    sources = {}
    for net in set(loads.values()):
        driver = drivers[net]
        while driver[0] == 'alias':
            driver = drivers[driver[1]]
        sources[net] = (None, net) if driver[0] == 'port' else driver
    wires = []
    for (source_instance, source_pin), (load_instance, load_pin), values in interconnects:
        net = loads.get((load_instance, load_pin))
        if net is None or sources[net] != (source_instance, source_pin):
            continue
        source = source_pin if source_instance is None else f'{names[source_instance]}.{source_pin}'
        wires.append(f'    (INTERCONNECT {source} {names[load_instance]}.{load_pin} {" ".join(values)})')
        del loads[(load_instance, load_pin)]
    if loads:
        missing = ', '.join(f'{instance}/{pin}' for instance, pin in sorted(loads)[:5])
        print(f'clock_cone: {len(loads)} load pins of the cone have no wire delay in the SDF ({missing})',
              file=sys.stderr)
        return 1

    with open(args.out_sdf, 'w') as handle:
        handle.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "pmon_top_clock_cone")\n (DIVIDER .)\n'
                     ' (TIMESCALE 1ps)\n (CELL\n  (CELLTYPE "pmon_top_clock_cone")\n  (INSTANCE)\n'
                     '  (DELAY\n   (ABSOLUTE\n' + '\n'.join(wires) + '\n   )\n  )\n )\n')
        handle.write('\n'.join(sdf_cells) + '\n)\n')

    # NETLIST
    nets = set()
    body = []
    for name, instance in sorted(cone.items()):
        connections = []
        for pin, net in sorted(instance['pins'].items()):
            if pin not in cells[instance['type']]['pins']:
                continue
            net = cuts.get((name, pin), net)
            if not constant(net) and not re.fullmatch(r'select_d\[\d\]|stopped_d', net) and net not in inputs:
                nets.add(net)
            connections.append(f'.{pin}({net_text(net)})')
        body.append(f'  {instance["type"]} {names[name]} ({", ".join(connections)});')
    for lane, net in sorted(lanes.items()):
        body.append(f'  pmon_lane u_lane{lane} (.clk_lane({net_text(net)}));')
    for lane in range(LANES):
        for branch, flop in (('core', 'u_core_enable'), ('sonet', 'u_sonet_enable')):
            net = instances[f'u_clock_mux{lane}.{flop}']['pins']['QN']
            body.append(f'  assign {branch}_enabled[{lane}] = {net_text(net)};')
    with open(args.out_netlist, 'w') as handle:
        handle.write('`timescale 1ps / 1fs\n\nmodule pmon_top_clock_cone (clk_core, clk_sonet, clk_ring, test_mode, '
                     'select_d, stopped_d, core_enabled, sonet_enabled);\n'
                     '  input clk_core, clk_sonet, clk_ring, test_mode, stopped_d;\n'
                     f'  input [{LANES - 1}:0] select_d;\n'
                     f'  output [{LANES - 1}:0] core_enabled, sonet_enabled;\n')
        handle.write(''.join(f'  wire {net_text(net)};\n' for net in sorted(nets)))
        handle.write('\n'.join(body) + '\nendmodule\n')

    try:
        models = [write_model(cell, cells[cell]) for cell in sorted({instance['type'] for instance in cone.values()})]
    except LibertyError as error:
        print(f'clock_cone: {error}', file=sys.stderr)
        return 1
    with open(args.out_cells, 'w') as handle:
        handle.write('`timescale 1ps / 1fs\n\n' + '\n'.join(models))

    kinds = {}
    for instance in cone.values():
        kinds[instance['type']] = kinds.get(instance['type'], 0) + 1
    flops = sum(count for cell, count in kinds.items() if cells[cell]['ff'] is not None)
    print(f'clock_cone {args.corner}: {len(cone)} cells ({flops} registers), {len(wires)} wire delays, '
          f'{len(kinds)} cell types, cut pins: ' + ', '.join(
              f'{name}/{pin}={role}' for (name, pin), role in sorted(cuts.items()) if not role.startswith("1'b")))
    print(f'clock_cone {args.corner}: SE and SI of {sum(1 for role in cuts.values() if role.startswith("1"))} '
          f'register pins tied low')
    return 0


if __name__ == '__main__':
    sys.exit(main())
