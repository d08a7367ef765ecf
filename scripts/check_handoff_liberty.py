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


def output_limits(text):
    """Each output pin's max_capacitance, or None where the pin has none."""
    limits = {}
    default = re.search(r'^\s*default_max_capacitance\s*:\s*([0-9.]+)\s*;', text, re.M)
    blocks = re.split(r'^\s*pin\("([^"]+)"\)\s*\{', text, flags=re.M)
    for name, body in zip(blocks[1::2], blocks[2::2]):
        header = body.split('timing()')[0]
        if not re.search(r'^\s*direction\s*:\s*output\s*;', header, re.M):
            continue
        limit = re.search(r'^\s*max_capacitance\s*:\s*([0-9.]+)\s*;', header, re.M)
        if limit:
            limits[name] = float(limit.group(1))
        else:
            limits[name] = float(default.group(1)) if default else None
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True, help='the hand-off Liberty model')
    parser.add_argument('--io-lib', required=True, help="the kit's I/O Liberty of the model's corner")
    parser.add_argument('--sdc', required=True, help='the functional constraints, which give the board load')
    parser.add_argument('--open-supply', action='append', default=[], metavar='NAME',
                        help='a supply that the model writer is known to map to the core voltage')
    args = parser.parse_args()

    model = read(args.model)
    failures = []
    notes = []

    # SUPPLIES
    corner = {name.lower(): float(value) for name, value in VOLTAGE_MAP.findall(read(args.io_lib))}
    supplies = VOLTAGE_MAP.findall(model)
    if not supplies:
        failures.append('no voltage_map in the model')
    if 'vdd' not in corner:
        failures.append(f'no vdd in the voltage_map of {args.io_lib}')
    for name, text in supplies:
        value = float(text)
        expected = corner.get(name.lower())
        if expected is None:
            failures.append(f'supply {name}: not in the voltage_map of {args.io_lib}')
        elif abs(value - expected) > 0.005:
            if name in args.open_supply and abs(value - corner.get('vdd', -1.0)) <= 0.005:
                notes.append(f'open: supply {name} {value:.2f} V in the model, {expected:.2f} V at the corner')
            else:
                failures.append(f'supply {name} {value:.2f} V in the model, {expected:.2f} V at the corner')

    # OUTPUT LIMITS
    loads = BOARD_LOAD.findall(read(args.sdc))
    if len(loads) != 1:
        failures.append(f'{len(loads)} lines "set_load VALUE [all_outputs]" in {args.sdc}, not one')
        board_load = None
    else:
        board_load = float(loads[0])
    limits = output_limits(model)
    if not limits:
        failures.append('no output pin in the model')
    for name, limit in limits.items():
        if board_load is not None and limit is not None and limit < board_load:
            failures.append(f'pin {name} max_capacitance {limit:g} pF, below the board load of {board_load:g} pF')

    summary = (f'{args.model}: supplies ' + ' '.join(f'{name} {float(value):.2f} V' for name, value in supplies)
               + f', {len(limits)} outputs against a board load of {board_load} pF')
    for line in notes:
        print(line)
    if failures:
        print('\n'.join(failures))
        print(f'HANDOFF FAIL liberty: {summary}, {len(failures)} faults')
        return 1
    print(f'HANDOFF PASS liberty: {summary}' + (f', {len(notes)} open' if notes else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
