#!/usr/bin/env python3
"""Mend the model writer's I/O supply voltage and output slew limits in a hand-off Liberty model."""
import argparse
import difflib
import math
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|\s+|"[^"]*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
BOARD_LOAD = re.compile(r'^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$', re.M)
NUMBER = re.compile(r'[-0-9.eE+]+(?=\s*[);])')
CAPACITANCE = 'total_output_net_capacitance'


class Fault(Exception):
    pass


# LIBERTY PARSER
# Each statement keeps the line of its name, because the mending rewrites whole lines.
class Statement:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.args = []
        self.value = None
        self.children = None

    def find(self, name):
        return [child for child in self.children or [] if child.name == name]

    def attribute(self, name):
        found = self.find(name)
        return found[0] if found else None


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        if not token.isspace() and not token.startswith('/*') and token != '\\\n':
            yield token.strip('"') if token.startswith('"') else token, line, token.startswith('"')
        line += token.count('\n')


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Fault('model ends inside a group')
        token, line, quoted = stream[position]
        if expected is not None and (quoted or token != expected):
            raise Fault(f'line {line}: "{expected}" expected, "{token}" found')
        position += 1
        return token, line

    def peek():
        return stream[position][0] if position < len(stream) and not stream[position][2] else None

    def group_body():
        children = []
        while peek() != '}':
            name, line = take()
            statement = Statement(name, line)
            if peek() == ':':
                take(':')
                values = []
                while peek() != ';':
                    values.append(take()[0])
                take(';')
                statement.value = ' '.join(values)
            elif peek() == '(':
                take('(')
                while peek() != ')':
                    token, _ = take()
                    if token != ',':
                        statement.args.append(token)
                take(')')
                if peek() == '{':
                    take('{')
                    statement.children = group_body()
                    take('}')
                elif peek() == ';':
                    take(';')
            else:
                raise Fault(f'line {line}: statement {name} not understood')
            children.append(statement)
        return children

    name, line = take()
    library = Statement(name, line)
    take('(')
    library.args.append(take()[0])
    take(')')
    take('{')
    library.children = group_body()
    take('}')
    return library


# TABLE LOOKUP
def numbers(text):
    return [float(value) for value in text.replace(' ', '').split(',') if value]


def at_load(table, templates, load, where):
    """Worst transition of a table at the load, over every input transition in the table."""
    template = templates.get(table.args[0])
    if template is None:
        raise Fault(f'{where}: no template {table.args[0]}')
    variables = [template.attribute(f'variable_{axis}') for axis in (1, 2)]
    variables = [variable.value for variable in variables if variable is not None]
    indices = []
    for axis in range(1, len(variables) + 1):
        index = table.attribute(f'index_{axis}') or template.attribute(f'index_{axis}')
        if index is None:
            raise Fault(f'{where}: no index_{axis}')
        indices.append(numbers(index.args[0]))
    if CAPACITANCE not in variables:
        raise Fault(f'{where}: no {CAPACITANCE} axis in {table.args[0]}')
    rows = [numbers(row) for row in table.attribute('values').args]
    if len(variables) == 1:
        rows = [rows[0]]
    elif variables.index(CAPACITANCE) == 0:
        rows = [list(column) for column in zip(*rows)]
    loads = indices[variables.index(CAPACITANCE)]
    if not loads[0] <= load <= loads[-1]:
        raise Fault(f'{where}: table spans {loads[0]:g} to {loads[-1]:g} pF, not the board load of {load:g} pF')
    worst = None
    for row in rows:
        if len(row) != len(loads):
            raise Fault(f'{where}: {len(row)} values against {len(loads)} loads')
        upper = next(number for number, value in enumerate(loads) if value >= load)
        lower = max(upper - 1, 0)
        if loads[upper] == loads[lower]:
            value = row[upper]
        else:
            fraction = (load - loads[lower]) / (loads[upper] - loads[lower])
            value = row[lower] + fraction * (row[upper] - row[lower])
        worst = value if worst is None else max(worst, value)
    return worst


def output_pins(cell):
    for child in cell.children:
        if child.name == 'pin':
            yield child
        elif child.name == 'bus':
            yield from child.find('pin')


# LINE EDITS
def replace_number(lines, line, pattern, text):
    """Replace the number in the pattern's one group on a line, and tell whether the line changed."""
    old = lines[line - 1]
    matches = list(re.finditer(pattern, old))
    if len(matches) != 1:
        raise Fault(f'line {line}: {len(matches)} matches of {pattern}')
    start, end = matches[0].span(1)
    lines[line - 1] = old[:start] + text + old[end:]
    return lines[line - 1] != old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True, help="the model writer's Liberty")
    parser.add_argument('--io-lib', required=True, help="the kit's I/O Liberty of the model's corner")
    parser.add_argument('--io-supply', action='append', required=True, metavar='NAME',
                        help='a supply of the pad ring, whose voltage is taken from the I/O Liberty')
    parser.add_argument('--sdc', required=True, help='the functional constraints, which give the board load')
    parser.add_argument('--out', required=True, help='the mended Liberty')
    args = parser.parse_args()

    with open(args.model) as stream:
        raw = stream.read()
    with open(args.io_lib) as stream:
        io_lib = stream.read()
    with open(args.sdc) as stream:
        loads = BOARD_LOAD.findall(stream.read())
    if len(loads) != 1:
        raise Fault(f'{len(loads)} lines "set_load VALUE [all_outputs]" in {args.sdc}, not one')
    board_load = float(loads[0])

    library = parse(raw)
    lines = raw.split('\n')
    report = []
    changes = {'supply': 0, 'max_transition': 0, 'max_capacitance': 0}

    # I/O SUPPLIES
    # The model writer maps every supply to the core voltage. Only the named pad-ring supplies are
    # set to the I/O Liberty's value, so that a wrong core supply still reaches the read-back.
    corner = {}
    for name, value in re.findall(r'^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-0-9.eE+]+)\s*\)', io_lib, re.M):
        corner[name.lower()] = float(value)
    for supply in args.io_supply:
        voltage = corner.get(supply.lower())
        if voltage is None:
            raise Fault(f'supply {supply}: not in the voltage_map of {args.io_lib}')
        text = f'{voltage:.2f}'
        maps = [entry for entry in library.find('voltage_map') if entry.args[:1] == [supply]]
        if len(maps) != 1:
            raise Fault(f'{len(maps)} voltage_map entries of {supply} in the model, not one')
        if replace_number(lines, maps[0].line, rf'voltage_map\s*\(\s*"?{supply}"?\s*,\s*([-0-9.eE+]+)\s*\)', text):
            changes['supply'] += 1
        report.append(f'supply {supply} {float(maps[0].args[1]):.2f} V to {text} V, from {args.io_lib}')
        for conditions in library.find('operating_conditions'):
            for rail in conditions.find('power_rail'):
                if rail.args[:1] == [supply]:
                    if replace_number(lines, rail.line, rf'power_rail\s*\(\s*"?{supply}"?\s*,\s*([-0-9.eE+]+)\s*\)', text):
                        changes['supply'] += 1
                    report.append(f'operating conditions {conditions.args[0]}: power_rail {supply} to {text} V')

    # OUTPUT LIMITS
    # max_transition is raised to the worst transition of the pin's own tables at the board load,
    # rounded up to the next 10 ps. A limit that already covers it is kept.
    templates = {template.args[0]: template for template in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise Fault(f'{len(cells)} cells in the model, not one')
    outputs = 0
    worst = 0.0
    for pin in output_pins(cells[0]):
        direction = pin.attribute('direction')
        if direction is None or direction.value != 'output':
            continue
        name = pin.args[0]
        outputs += 1
        tables = [table for timing in pin.find('timing') for table in timing.children
                  if table.name in ('rise_transition', 'fall_transition')]
        if not tables:
            raise Fault(f'pin {name}: no transition table')
        transition = max(at_load(table, templates, board_load, f'pin {name} {table.name} at line {table.line}')
                         for table in tables)
        worst = max(worst, transition)
        limit = math.ceil(round(transition * 100, 6)) / 100
        for attribute, needed, value, reason in (
                ('max_transition', transition, limit, f'ns, transition {transition:.4f} ns at {board_load:g} pF'),
                ('max_capacitance', board_load, board_load, 'pF, the board load')):
            entry = pin.attribute(attribute)
            if entry is None:
                raise Fault(f'pin {name}: no {attribute}')
            if float(entry.value) >= needed:
                continue
            text = f'{value:.5f}'
            if replace_number(lines, entry.line, rf'{attribute}\s*:\s*([0-9.eE+-]+)\s*;', text):
                changes[attribute] += 1
            report.append(f'pin {name} {attribute} {entry.value} to {text} {reason}')
    if outputs == 0:
        raise Fault('no output pin in the model')

    # CHANGED LINES
    # Every line that differs must be one of the mended attributes with only its number changed.
    raw_lines = raw.split('\n')
    allowed = re.compile(r'^\s*(?:voltage_map\s*\(\s*"?(?:' + '|'.join(args.io_supply) + r')"?\s*,|'
                         r'power_rail\s*\(\s*"?(?:' + '|'.join(args.io_supply) + r')"?\s*,|'
                         r'max_transition\s*:|max_capacitance\s*:)')
    changed = 0
    matcher = difflib.SequenceMatcher(None, raw_lines, lines, autojunk=False)
    for operation, raw_start, raw_end, start, end in matcher.get_opcodes():
        if operation == 'equal':
            continue
        if operation != 'replace' or raw_end - raw_start != end - start:
            raise Fault(f'lines {raw_start + 1} to {raw_end} {operation}d, not rewritten in place')
        for old, new in zip(raw_lines[raw_start:raw_end], lines[start:end]):
            if not allowed.match(old) or NUMBER.sub('#', old) != NUMBER.sub('#', new):
                raise Fault(f'line changed beyond a mended number: "{old.strip()}" to "{new.strip()}"')
            changed += 1
    if changed != sum(changes.values()):
        raise Fault(f'{changed} lines changed, {sum(changes.values())} mended')

    with open(args.out, 'w') as stream:
        stream.write('\n'.join(lines))
    for line in report:
        print(line)
    print(f'mended {args.model} into {args.out}: {changed} lines changed ({changes["supply"]} supply, '
          f'{changes["max_transition"]} max_transition, {changes["max_capacitance"]} max_capacitance), '
          f'{outputs} outputs, transition at the board load of {board_load:g} pF {worst:.4f} ns at most')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Fault as fault:
        print(f'MEND FAIL: {fault}')
        sys.exit(1)
