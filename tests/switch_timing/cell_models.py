import gzip
import re

ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
FUNCTION_TOKEN = re.compile(r'\s*(?:(\w+)|([!*+^&|()]))')
PATH_TYPES = {'combinational', 'rising_edge', 'falling_edge', 'preset', 'clear'}


class LibertyError(Exception):
    pass


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_library(handle, path, cells, wanted)
    return cells


def read_library(handle, path, cells, wanted):
    stack = []
    cell = pin = timing = None
    for line in handle:
        opened = line.count('{')
        closed = line.count('}')
        if opened:
            group = GROUP.match(line)
            name = group.group(1) if group else None
            depth = len(stack)
            if name == 'cell' and depth == 1:
                cell_name = group.group(2)
                cell = None
                if wanted is None or cell_name in wanted:
                    cell = cells.setdefault(cell_name, {'pins': {}, 'ff': None, 'source': path})
            elif cell is not None and name == 'pin' and depth == 2:
                pin = cell['pins'].setdefault(group.group(2), {'direction': None, 'function': None, 'arcs': []})
            elif cell is not None and name == 'ff' and depth == 2:
                state, inverse = [part.strip() for part in group.group(2).split(',')]
                cell['ff'] = {'state': state, 'inverse': inverse}
            elif pin is not None and name == 'timing' and depth == 3:
                timing = {'related': None, 'type': 'combinational'}
                pin['arcs'].append(timing)
            stack.extend([name] * opened)
        elif cell is not None and stack:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                innermost = stack[-1]
                if innermost == 'timing' and timing is not None:
                    if key == 'related_pin':
                        timing['related'] = value
                    elif key == 'timing_type':
                        timing['type'] = value
                elif innermost == 'pin' and pin is not None and key in ('direction', 'function'):
                    pin[key] = value
                elif innermost == 'ff' and cell['ff'] is not None:
                    cell['ff'][key] = value
        for _ in range(closed):
            if not stack:
                raise LibertyError(f'{path}: unbalanced braces')
            name = stack.pop()
            if name == 'timing':
                timing = None
            elif name == 'pin':
                pin = None
            elif name == 'cell':
                cell = None
    if stack:
        raise LibertyError(f'{path}: file ends inside a group')


def expression(text, names, cell_name):
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        token = FUNCTION_TOKEN.match(text, position)
        if not token:
            raise LibertyError(f'{cell_name}: cannot read function "{text}"')
        word, symbol = token.groups()
        if word in ('0', '1'):
            out.append(f"1'b{word}")
        elif word is not None:
            if word not in names:
                raise LibertyError(f'{cell_name}: unknown name {word} in "{text}"')
            out.append(names[word])
        else:
            out.append({'!': '~', '*': '&', '+': '|'}.get(symbol, symbol))
        position = token.end()
    return ' '.join(out)


def delay_paths(cell):
    pins = cell['pins']
    paths = []
    for pin, data in pins.items():
        if data['direction'] != 'output':
            continue
        for arc in data['arcs']:
            related = arc['related']
            if arc['type'] in PATH_TYPES and pins.get(related, {}).get('direction') == 'input' \
                    and (related, pin) not in paths:
                paths.append((related, pin))
    return paths


def write_model(name, cell):
    pins = cell['pins']
    inputs = [pin for pin, data in pins.items() if data['direction'] == 'input']
    outputs = [pin for pin, data in pins.items() if data['direction'] == 'output']
    if not outputs or any(pins[pin]['function'] is None for pin in outputs):
        raise LibertyError(f'{name}: an output has no function')
    names = {pin: pin for pin in inputs}
    lines = [f'module {name} ({", ".join(inputs + outputs)});']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin};' for pin in outputs]

    # STATE
    ff = cell['ff']
    if ff is not None:
        names[ff['state']] = 'state'
        names[ff['inverse']] = '~state'
        lines.append('  reg state;')
        lines.append(f'  wire clock_event = {expression(ff["clocked_on"], names, name)};')
        events = ['posedge clock_event']
        actions = []
        for key, value in (('clear', "1'b0"), ('preset', "1'b1")):
            if key in ff:
                lines.append(f'  wire {key}_event = {expression(ff[key], names, name)};')
                events.append(f'posedge {key}_event')
                actions.append(f'if ({key}_event) state <= {value};')
        actions.append(f'state <= {expression(ff["next_state"], names, name)};')
        lines.append(f'  always @({" or ".join(events)}) {" else ".join(actions)}')

    # OUTPUTS
    for pin in outputs:
        lines.append(f'  assign {pin} = {expression(pins[pin]["function"], names, name)};')

    # PATHS
    paths = delay_paths(cell)
    if inputs and not paths:
        raise LibertyError(f'{name}: no delay arcs')
    if paths:
        lines.append('  specify')
        lines += [f'    ({source} => {sink}) = 0;' for source, sink in paths]
        lines.append('  endspecify')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'
