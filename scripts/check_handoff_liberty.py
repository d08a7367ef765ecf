#!/usr/bin/env python3
"""Check a hand-off Liberty model's supply voltages and output limits against its corner and board."""
import argparse
import re
import sys

VOLTAGE_MAP = re.compile(r'^\s*voltage_map\s*\(\s*"?([A-Za-z0-9_!]+)"?\s*,\s*([-0-9.eE+]+)\s*\)\s*;', re.M)
BOARD_LOAD = re.compile(r'^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$', re.M)


def read(path):
    with open(path) as stream:
        return stream.read()


def templates(text):
    """Each table template's variables and indices."""
    found = {}
    for name, body in re.findall(r'^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text, re.M):
        found[name] = table_axes(body, {})
    return found


def table_axes(body, template):
    axes = dict(template)
    for key, value in re.findall(r'(variable_[12])\s*:\s*(\w+)\s*;', body):
        axes[key] = value
    for key, value in re.findall(r'(index_[12])\s*\(\s*"([^"]*)"\s*\)', body):
        axes[key] = [float(number) for number in value.split(',')]
    return axes


def transition_at(name, table, body, axes, load):
    """The worst transition of one table at the load, or a fault."""
    variables = [axes.get('variable_1'), axes.get('variable_2')]
    if 'total_output_net_capacitance' not in variables:
        return None, f'pin {name} {table}: no load axis'
    axis = variables.index('total_output_net_capacitance') + 1
    loads = axes.get(f'index_{axis}')
    match = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
    if loads is None or match is None:
        return None, f'pin {name} {table}: no index_{axis} or values'
    grid = [[float(number) for number in row.split(',')] for row in re.findall(r'"([^"]*)"', match.group(1))]
    if axis == 1 and variables[1] is not None:
        grid = [list(column) for column in zip(*grid)]
    if not loads[0] <= load <= loads[-1]:
        return None, f'pin {name} {table}: loads {loads[0]:g} to {loads[-1]:g} pF leave out the board load'
    worst = None
    for row in grid:
        if len(row) != len(loads):
            return None, f'pin {name} {table}: {len(row)} values against {len(loads)} loads'
        for low, high, low_value, high_value in zip(loads, loads[1:], row, row[1:]):
            if low <= load <= high:
                value = low_value + (high_value - low_value) * (load - low) / (high - low)
                worst = value if worst is None else max(worst, value)
                break
    if worst is None:
        return None, f'pin {name} {table}: no values'
    return worst, None


def output_pins(text):
    """Each output pin's max_capacitance, max_transition and body, with the library defaults."""
    pins = {}
    defaults = {}
    for limit in ('max_capacitance', 'max_transition'):
        default = re.search(rf'^\s*default_{limit}\s*:\s*([0-9.]+)\s*;', text, re.M)
        defaults[limit] = float(default.group(1)) if default else None
    blocks = re.split(r'^\s*pin\("([^"]+)"\)\s*\{', text, flags=re.M)
    for name, body in zip(blocks[1::2], blocks[2::2]):
        header = body.split('timing()')[0]
        if not re.search(r'^\s*direction\s*:\s*output\s*;', header, re.M):
            continue
        pins[name] = {'body': body}
        for limit in ('max_capacitance', 'max_transition'):
            value = re.search(rf'^\s*{limit}\s*:\s*([0-9.]+)\s*;', header, re.M)
            pins[name][limit] = float(value.group(1)) if value else defaults[limit]
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True, help='the hand-off Liberty model')
    parser.add_argument('--io-lib', required=True, help="the kit's I/O Liberty of the model's corner")
    parser.add_argument('--sdc', required=True, help='the functional constraints, which give the board load')
    args = parser.parse_args()

    model = read(args.model)
    failures = []

    # SUPPLIES
    corner = {name.lower(): float(value) for name, value in VOLTAGE_MAP.findall(read(args.io_lib))}
    supplies = VOLTAGE_MAP.findall(model)
    if not supplies:
        failures.append('no voltage_map in the model')
    for name, text in supplies:
        value = float(text)
        expected = corner.get(name.lower())
        if expected is None:
            failures.append(f'supply {name}: not in the voltage_map of {args.io_lib}')
        elif abs(value - expected) > 0.005:
            failures.append(f'supply {name} {value:.2f} V in the model, {expected:.2f} V at the corner')

    # OUTPUT LIMITS
    # Each output's max_transition must cover the worst transition of its own tables at the board
    # load, interpolated along the load axis and taken over every input transition.
    loads = BOARD_LOAD.findall(read(args.sdc))
    if len(loads) != 1:
        failures.append(f'{len(loads)} lines "set_load VALUE [all_outputs]" in {args.sdc}, not one')
        board_load = None
    else:
        board_load = float(loads[0])
    shapes = templates(model)
    pins = output_pins(model)
    if not pins:
        failures.append('no output pin in the model')
    slews = []
    for name, pin in pins.items():
        if board_load is None:
            break
        if pin['max_capacitance'] is None or pin['max_transition'] is None:
            failures.append(f'pin {name}: no max_capacitance or max_transition')
            continue
        if pin['max_capacitance'] < board_load:
            failures.append(f'pin {name} max_capacitance {pin["max_capacitance"]:g} pF, '
                            f'below the board load of {board_load:g} pF')
        tables = re.findall(r'((?:rise|fall)_transition)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', pin['body'])
        if not tables:
            failures.append(f'pin {name}: no transition table')
            continue
        worst = None
        for table, template, body in tables:
            if template not in shapes:
                failures.append(f'pin {name} {table}: no template {template}')
                continue
            value, fault = transition_at(name, table, body, table_axes(body, shapes[template]), board_load)
            if fault:
                failures.append(fault)
            else:
                worst = value if worst is None else max(worst, value)
        if worst is None:
            continue
        slews.append((pin['max_transition'], worst))
        if pin['max_transition'] < worst:
            failures.append(f'pin {name} max_transition {pin["max_transition"]:g} ns, below its transition of '
                            f'{worst:.4f} ns at the board load of {board_load:g} pF')

    summary = (f'{args.model}: supplies ' + ' '.join(f'{name} {float(value):.2f} V' for name, value in supplies)
               + f', {len(pins)} outputs against a board load of {board_load} pF')
    if slews:
        limits = sorted({f'{limit:g}' for limit, _ in slews}, key=float)
        summary += (f', max_transition {" to ".join(limits[::len(limits) - 1 or 1])} ns against a transition'
                    f' of {max(worst for _, worst in slews):.4f} ns at most')
    if failures:
        print('\n'.join(failures))
        print(f'HANDOFF FAIL liberty: {summary}, {len(failures)} faults')
        return 1
    print(f'HANDOFF PASS liberty: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
