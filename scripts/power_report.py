#!/usr/bin/env python3
"""Power of the sign-off's power runs by group of cells and by unit, with the clock gates' enable duty."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_PORTS = ["core_clk", "io_clk", "spi_sclk"]
# Share of a packet spent in the block window; the idle window fills the rest.
PACKET_BLOCK_SHARE = 0.165

MACRO = re.compile(r"^RM_IHPSG13_")
PAD_RING = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp|\w*tap\w*)$")
REGISTER = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")
LATCH = re.compile(r"^sg13g2_dl[hl]\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp\w*$")
MUX = re.compile(r"^sg13g2_mux\d\w*$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
STANDARD = re.compile(r"^sg13g2_\w+$")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
MACRO_CLOCK = re.compile(r"^[AB]_(BIST_)?CLK$")
MUX_DATA_PINS = {"A0", "A1"}
ENABLE_NAME = "$_DFFE"
PLAIN_NAME = "$_DFF_"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
# Scan insertion numbers its cells (u_scan_out_mux0 to 7, u_scan_lockup_3_5); each kind is one unit.
NUMBERED = re.compile(r"(_?\d+)+$")

GROUPS = [
    ("clock", "clock tree"),
    ("clock.buffer", "buffers, inverters and delay cells"),
    ("clock.synthesis_gate", "synthesis clock gates"),
    ("clock.unit_gate", "unit clock gates of the RTL"),
    ("clock.mux", "clock muxes"),
    ("register", "registers"),
    ("register.flop", "flip-flops"),
    ("register.latch", "latches"),
    ("logic", "logic"),
    ("macro", "macros (SRAMs)"),
    ("pad", "pads (I/O cells, corners, pad fillers, bond pads)"),
    ("physical", "physical cells (fill, decap, antenna, tap)"),
    ("total", "total"),
    ("leakage", "leakage of the whole design, within the rows above"),
]
MAIN_GROUPS = ["clock", "register", "logic", "macro", "pad", "physical"]
SIGNOFF_FIGURES = [
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
    ("leakage_power_mw", "leakage"),
    ("power_mw", "total"),
]
UNIT_COLUMNS = [("register", "registers"), ("logic", "logic"), ("clock", "clock tree"), ("macro", "macros"),
                ("total", "total")]
REGISTER_COLUMNS = [
    ("synthesis_gate", "behind a synthesis gate"),
    ("unit_gate.enable", "unit gate, with enable"),
    ("unit_gate.plain", "unit gate, without enable"),
    ("root.enable", "root, with enable"),
    ("root.plain", "root, without enable"),
    ("other", "latches and other names"),
    ("total", "total"),
]
TOP = "top"
UNLOADED = "unloaded"
OUTSIDE = "pads and physical cells"


def fail(message):
    print(f"POWER REPORT FAIL: {message}")
    sys.exit(1)


def unit_of(name):
    if not name.startswith("u_"):
        return None
    levels = []
    depth = 0
    start = 0
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            levels.append(name[start:position])
            start = position + 1
            if len(levels) == 2:
                break
    else:
        levels.append(name[start:])
    if levels[0] == "u_core" and len(levels) > 1:
        return f"{levels[0]}.{levels[1]}"
    return NUMBERED.sub("", levels[0])


def classify(cell):
    if MACRO.match(cell):
        return "macro"
    if PAD_RING.match(cell):
        return "pad"
    if PHYSICAL.match(cell):
        return "physical"
    if not STANDARD.match(cell):
        return None
    if REGISTER.match(cell):
        return "register"
    return "logic"


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (MACRO.match(cell) is not None and pin.endswith("_DOUT"))


# NETLIST

def read_netlist(path):
    """Cells, pin connections and ports of a flat Verilog netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    cells = {}
    pins = {}
    inputs = set()
    outputs = set()
    vectors = {}
    aliases = {}
    modules = 0
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected, found '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def bits(name):
        if name not in vectors:
            return [name]
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression():
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets.extend(read_expression())
                separator = take()
                if separator == "}":
                    return nets
                if separator != ",":
                    fail(f"{path}: ',' or '}}' expected in a concatenation, found '{separator}'")
        token = take()
        if "'" in token:
            return [None]
        if not (token[0] in "\\_" or token[0].isalpha()):
            fail(f"{path}: net expected, found '{token}' near token {position}")
        if peek() == "[":
            take("[")
            index = take()
            if peek() == ":":
                fail(f"{path}: part-select of {token} is not read")
            take("]")
            return [f"{token}[{index}]"]
        return bits(token)

    while position < len(tokens):
        word = take()
        if word == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module; the netlist must be flat")
            take()
            if peek() == "(":
                while take() != ")":
                    pass
            take(";")
        elif word in ("input", "output", "inout", "wire"):
            span = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                span = (high, int(take()))
                take("]")
            while True:
                name = take()
                if span:
                    vectors[name] = span
                if word == "input":
                    inputs.update(bits(name))
                elif word == "output":
                    outputs.update(bits(name))
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"{path}: ',' or ';' expected after {name}, found '{separator}'")
        elif word == "assign":
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right) or None in left:
                fail(f"{path}: assign to {left[0]} is not a plain net alias")
            aliases.update(zip(left, right))
        elif word == "endmodule":
            continue
        elif word[0] in "\\_" or word[0].isalpha():
            instance = take()
            name = instance[1:] if instance.startswith("\\") else instance
            if name in cells:
                fail(f"{path}: instance {name} given twice")
            take("(")
            connections = []
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                nets = [] if peek() == ")" else read_expression()
                take(")")
                connections.extend((pin, net) for net in nets if net is not None)
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            cells[name] = word
            pins[name] = connections
        else:
            fail(f"{path}: unparsed statement at '{word}' near token {position}")
    if modules != 1 or not cells:
        fail(f"{path}: no module with instances")

    def resolve(net):
        for _ in range(len(aliases) + 1):
            if net not in aliases:
                return net
            net = aliases[net]
        fail(f"{path}: assign loop at {net}")

    if aliases:
        pins = {name: [(pin, resolve(net)) for pin, net in connections] for name, connections in pins.items()}
        outputs = {resolve(net) for net in outputs}
    return cells, pins, inputs, outputs


# DESIGN

class Design:
    """What the netlist alone decides: groups, units, clock tree, register gating."""

    def __init__(self, path, clock_ports):
        self.path = path
        self.clock_ports = clock_ports
        self.cells, self.pins, self.inputs, self.outputs = read_netlist(path)
        self.kind = {}
        for name, cell in self.cells.items():
            self.kind[name] = classify(cell)
            if self.kind[name] is None:
                fail(f"{path}: cell {cell} of {name} is neither a standard cell, a pad nor an SRAM")
            # Pin directions come from OUTPUT_PINS, so a cell with an output of another name stops the report.
            if self.kind[name] in ("logic", "register") and not any(is_output(cell, pin) for pin, _ in self.pins[name]):
                fail(f"{path}: {name} ({cell}) has no output pin among {' '.join(sorted(OUTPUT_PINS))}")
        self.unit = {name: unit_of(name) for name in self.cells}
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            for pin, net in connections:
                if is_output(self.cells[name], pin):
                    if net in self.drivers:
                        fail(f"{path}: net {net} driven by {self.drivers[net]} and {name}")
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.trace_clock_tree()
        self.count_sinks_below()
        self.trace_logic()
        self.share_cells()
        self.sort_registers()

    def output_nets(self, name):
        return [net for pin, net in self.pins[name] if is_output(self.cells[name], pin)]

    # CLOCK TREE

    def trace_clock_tree(self):
        self.clock_cells = {}
        self.clock_inputs = defaultdict(list)
        self.sinks = defaultdict(list)
        self.other_loads = []
        reached = set()
        queue = []
        for port in self.clock_ports:
            if port not in self.inputs:
                fail(f"clock port {port} is not an input of {self.path}")
            queue.append(port)
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.loads.get(net, ()):
                cell = self.cells[name]
                if cell.startswith("sg13g2_IOPadIn") and pin == "pad":
                    queue += [out for out_pin, out in self.pins[name] if out_pin == "p2c"]
                    continue
                if BUFFER.match(cell) and pin == "A":
                    self.clock_cells[name] = "clock.buffer"
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    self.clock_cells[name] = "clock.unit_gate" if self.unit[name] else "clock.synthesis_gate"
                elif MUX.match(cell) and pin in MUX_DATA_PINS:
                    self.clock_cells[name] = "clock.mux"
                elif self.kind[name] == "register" and pin in REGISTER_CLOCK_PINS:
                    self.sinks[net].append(name)
                    continue
                elif self.kind[name] == "macro" and MACRO_CLOCK.match(pin):
                    self.sinks[net].append(name)
                    continue
                else:
                    self.other_loads.append((name, pin))
                    continue
                self.clock_inputs[name].append(net)
                queue += self.output_nets(name)
        for name, cell in self.cells.items():
            if CLOCK_GATE.match(cell) and name not in self.clock_cells:
                fail(f"clock gate {name} has no clock on its CLK pin")

    def count_sinks_below(self):
        self.below = {}
        for start in self.clock_cells:
            stack = [(start, False)]
            on_path = set()
            while stack:
                name, expanded = stack.pop()
                if name in self.below:
                    continue
                nets = self.output_nets(name)
                children = {load for net in nets for load, _ in self.loads.get(net, ()) if load in self.clock_cells}
                if not expanded:
                    if name in on_path:
                        fail(f"clock tree loop through {name}")
                    on_path.add(name)
                    stack.append((name, True))
                    stack += [(child, False) for child in children if child not in self.below]
                    continue
                counts = Counter(self.unit[sink] or TOP for net in nets for sink in self.sinks.get(net, ()))
                for child in children:
                    counts.update(self.below[child])
                self.below[name] = counts
                on_path.discard(name)

    def gates_above(self, net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if net in seen or driver not in self.clock_cells:
                continue
            seen.add(net)
            if self.clock_cells[driver].endswith("_gate"):
                found.add(driver)
            stack += self.clock_inputs[driver]
        return found

    # LOGIC

    def trace_logic(self):
        """Units reached forward from every logic cell, as a bit mask over self.unit_bits."""
        self.unit_bits = {}

        def bit(unit):
            return 1 << self.unit_bits.setdefault(unit, len(self.unit_bits))

        endpoint = {}
        for name in self.clock_cells:
            endpoint[name] = 0
            for unit in self.below[name]:
                endpoint[name] |= bit(unit)
            endpoint[name] = endpoint[name] or bit(UNLOADED)
        logic = {name for name, kind in self.kind.items() if kind == "logic" and name not in self.clock_cells}
        self.reached = {}
        for start in logic:
            stack = [(start, False)]
            on_path = set()
            while stack:
                name, expanded = stack.pop()
                if name in self.reached:
                    continue
                nets = self.output_nets(name)
                if not expanded:
                    if name in on_path:
                        fail(f"combinational loop through {name}")
                    on_path.add(name)
                    stack.append((name, True))
                    stack += [(load, False) for net in nets for load, _ in self.loads.get(net, ())
                              if load in logic and load not in self.reached]
                    continue
                mask = 0
                for net in nets:
                    if net in self.outputs:
                        mask |= bit(TOP)
                    for load, _ in self.loads.get(net, ()):
                        if load in logic:
                            mask |= self.reached[load]
                        elif load in endpoint:
                            mask |= endpoint[load]
                        elif self.kind[load] in ("register", "macro"):
                            mask |= bit(self.unit[load] or TOP)
                        elif self.kind[load] == "pad":
                            mask |= bit(TOP)
                self.reached[name] = mask or bit(UNLOADED)
                on_path.discard(name)

    def share_cells(self):
        """Column of the unit table and share of the cell's power each unit takes."""
        units = sorted(self.unit_bits, key=self.unit_bits.get)
        self.shares = {}
        for name, kind in self.kind.items():
            if name in self.clock_cells:
                counts = self.below[name]
                total = sum(counts.values())
                self.shares[name] = ("clock", {unit: count / total for unit, count in counts.items()}
                                     if total else {UNLOADED: 1.0})
            elif kind in ("register", "macro"):
                self.shares[name] = (kind, {self.unit[name] or TOP: 1.0})
            elif kind == "logic" and self.unit[name]:
                self.shares[name] = ("logic", {self.unit[name]: 1.0})
            elif kind == "logic":
                reached = [unit for index, unit in enumerate(units) if self.reached[name] >> index & 1]
                self.shares[name] = ("logic", {unit: 1.0 / len(reached) for unit in reached})
            else:
                self.shares[name] = (None, {OUTSIDE: 1.0})

    # REGISTERS AND GATES

    def sort_registers(self):
        self.gates = sorted(name for name, group in self.clock_cells.items() if group.endswith("_gate"))
        self.gate_bits = {gate: Counter() for gate in self.gates}
        self.register_counts = defaultdict(Counter)
        for net, names in self.sinks.items():
            above = self.gates_above(net)
            for name in names:
                if self.kind[name] != "register":
                    continue
                unit = self.unit[name] or TOP
                for gate in above:
                    self.gate_bits[gate][unit] += 1
                kinds = {self.clock_cells[gate] for gate in above}
                if LATCH.match(self.cells[name]) or (ENABLE_NAME not in name and PLAIN_NAME not in name):
                    column = "other"
                elif "clock.synthesis_gate" in kinds:
                    column = "synthesis_gate"
                else:
                    gating = "unit_gate" if "clock.unit_gate" in kinds else "root"
                    column = f"{gating}.{'enable' if ENABLE_NAME in name else 'plain'}"
                self.register_counts[unit][column] += 1
                self.register_counts[unit]["total"] += 1
        listed = sum(counts["total"] for counts in self.register_counts.values())
        present = sum(1 for kind in self.kind.values() if kind == "register")
        if listed != present:
            fail(f"{present - listed} registers have no clock from {' '.join(self.clock_ports)}")


# RUNS

def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: header is not 'instance cell internal_w switching_w leakage_w total_w'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()[:120]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: power unparsed: {line.strip()[:120]}")
            # The table holds single-precision sums, hence the tolerance.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], leakage, total)
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def read_gate_duty(path, gates):
    probability = {}
    applying = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                if applying:
                    fail(f"{path}:{number}: activity line after the Tcl that applies them")
                match = ACTIVITY.match(line)
                if not match:
                    fail(f"{path}:{number}: activity line unparsed: {line[:120]}")
                pin = TCL_ESCAPE.sub(r"\1", match.group(1))
                if pin.endswith(".GATE"):
                    try:
                        probability[pin[:-len(".GATE")]] = float(match.group(3))
                    except ValueError:
                        fail(f"{path}:{number}: static probability unparsed: {line[:120]}")
            elif line.startswith("foreach"):
                # The Tcl that applies the list follows it and is not read.
                applying = True
            elif line.strip() and not applying:
                fail(f"{path}:{number}: line unparsed: {line[:120]}")
    missing = [gate for gate in gates if gate not in probability]
    if missing:
        fail(f"{path}: no GATE pin activity for {len(missing)} clock gates, e.g. {missing[0]}.GATE")
    for gate in gates:
        if not 0.0 <= probability[gate] <= 1.0:
            fail(f"{path}: {gate}.GATE static probability {probability[gate]} outside 0 to 1")
    return {gate: probability[gate] for gate in gates}


def read_signoff_figures(path):
    if not path.is_file():
        return None
    try:
        figures = json.loads(path.read_text())["figures"]
        return {key: float(figures[key]) * 1e-3 for key, _ in SIGNOFF_FIGURES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: power figures unreadable: {error}")


def measure(run, folder, design):
    table_path = folder / "power" / "instances.tsv"
    rows = read_instances(table_path)
    missing = [name for name in design.cells if name not in rows]
    if missing:
        fail(f"{table_path}: {len(missing)} instances of the netlist have no row, e.g. {missing[0]}; "
             f"the table is cut or from another layout")
    for name, (cell, _, _) in rows.items():
        if name in design.cells:
            if cell != design.cells[name]:
                fail(f"{table_path}: {name} is {cell}, the netlist has {design.cells[name]}")
        elif classify(cell) not in ("pad", "physical"):
            fail(f"{table_path}: {name} ({cell}) is not in the netlist; the table is from another layout")

    groups = Counter()
    counts = Counter()
    units = defaultdict(Counter)
    table_total = 0.0
    for name, (cell, leakage, total) in rows.items():
        table_total += total
        groups["leakage"] += leakage
        if name in design.clock_cells:
            keys = ["clock", design.clock_cells[name]]
        elif name not in design.cells:
            keys = [classify(cell)]
        elif design.kind[name] == "register":
            keys = ["register", "register.latch" if LATCH.match(cell) else "register.flop"]
        else:
            keys = [design.kind[name]]
        for key in keys:
            groups[key] += total
            counts[key] += 1
        column, parts = design.shares[name] if name in design.cells else (None, {OUTSIDE: 1.0})
        for unit, share in parts.items():
            if column:
                units[unit][column] += share * total
            units[unit]["total"] += share * total
    groups["total"] = sum(groups[key] for key in MAIN_GROUPS)
    counts["total"] = counts["leakage"] = sum(counts[key] for key in MAIN_GROUPS)

    # TOTALS
    tolerance = 1e-9 * abs(table_total) + 1e-12
    if abs(groups["total"] - table_total) > tolerance:
        fail(f"run {run}: groups add up to {groups['total'] * 1e3:.6f} mW, {table_path} to {table_total * 1e3:.6f} mW")
    unit_total = sum(values["total"] for values in units.values())
    if abs(unit_total - table_total) > tolerance:
        fail(f"run {run}: units add up to {unit_total * 1e3:.6f} mW, {table_path} to {table_total * 1e3:.6f} mW")
    signoff = read_signoff_figures(folder / "report.json")
    if signoff and abs(signoff["power_mw"] - table_total) > 1e-6 * abs(table_total) + 1e-9:
        fail(f"run {run}: report.json gives {signoff['power_mw'] * 1e3:.4f} mW, {table_path} adds up to "
             f"{table_total * 1e3:.4f} mW")

    duty = read_gate_duty(folder / "activity" / "activity.tcl", design.gates)
    return {"groups": groups, "counts": counts, "units": units, "duty": duty, "signoff": signoff}


def packet_mean(block, idle):
    return PACKET_BLOCK_SHARE * block + (1 - PACKET_BLOCK_SHARE) * idle


def add_packet(results):
    block, idle = results["block"], results["idle"]
    units = defaultdict(Counter)
    for unit in set(block["units"]) | set(idle["units"]):
        for key, _ in UNIT_COLUMNS:
            units[unit][key] = packet_mean(block["units"][unit][key], idle["units"][unit][key])
    signoff = None
    if block["signoff"] and idle["signoff"]:
        signoff = {key: packet_mean(block["signoff"][key], idle["signoff"][key]) for key, _ in SIGNOFF_FIGURES}
    results["packet"] = {
        "groups": {key: packet_mean(block["groups"][key], idle["groups"][key]) for key, _ in GROUPS},
        "counts": block["counts"],
        "units": units,
        "duty": {gate: packet_mean(block["duty"][gate], idle["duty"][gate]) for gate in block["duty"]},
        "signoff": signoff,
    }


# TABLES

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def group_table(results, columns):
    headings = ["group", "cells"] + [f"{column} mW" for column in columns] + [f"{column} %" for column in columns]
    rows = []
    for key, label in GROUPS:
        row = [("   " if "." in key else "") + label, results[columns[0]]["counts"][key]]
        row += [milliwatts(results[column]["groups"][key]) for column in columns]
        row += [f"{100 * results[column]['groups'][key] / results[column]['groups']['total']:.1f}" for column in columns]
        rows.append(row)
    for key, label in SIGNOFF_FIGURES:
        row = [f"sign-off {label}", ""]
        for column in columns:
            figures = results[column]["signoff"]
            row.append(milliwatts(figures[key]) if figures else "no report.json")
        rows.append(row + [""] * len(columns))
    return headings, rows


def unit_tables(results, columns):
    first = results[columns[0]]["units"]
    order = sorted(first, key=lambda unit: (unit == OUTSIDE, -first[unit]["total"], unit))
    headings = ["unit"] + [label for _, label in UNIT_COLUMNS]
    tables = {}
    for column in columns:
        units = results[column]["units"]
        rows = [[unit] + [milliwatts(units[unit][key]) for key, _ in UNIT_COLUMNS] for unit in order]
        rows.append(["total"] + [milliwatts(sum(units[unit][key] for unit in order)) for key, _ in UNIT_COLUMNS])
        tables[column] = rows
    return headings, order, tables


def duty_figures(design, results, columns):
    """Per unit and run: synthesis gates, registers below them, weighted mean, minimum and maximum enable."""
    gates = [gate for gate in design.gates if design.clock_cells[gate] == "clock.synthesis_gate"]
    units = sorted({unit for gate in gates for unit in design.gate_bits[gate]},
                   key=lambda unit: (-sum(design.gate_bits[gate][unit] for gate in gates), unit))
    figures = {}
    for unit in units:
        members = [gate for gate in gates if design.gate_bits[gate][unit]]
        weight = sum(design.gate_bits[gate][unit] for gate in members)
        for column in columns:
            duty = results[column]["duty"]
            mean = sum(duty[gate] * design.gate_bits[gate][unit] for gate in members) / weight
            values = [duty[gate] for gate in members]
            figures[unit, column] = (len(members), weight, mean, min(values), max(values))
    empty = [gate for gate in gates if not design.gate_bits[gate]]
    return units, figures, empty


def text_table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    return ["  ".join([str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])])
            for row in [headings] + rows]


def rst_table(title, headings, rows, note=None):
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    if not rows:
        return lines + ["None in this netlist.", ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


# REPORT

def write_report(path, design, runs, results, columns):
    ports = ", ".join(design.clock_ports)
    lines = ["Power by group and by unit", "=" * 26, "", f"Netlist ``{design.path}``. Runs:", ""]
    lines += [f"- {run}: ``{folder}``" for run, folder in runs]
    if "packet" in columns:
        lines.append(f"- packet: {PACKET_BLOCK_SHARE} x block + {1 - PACKET_BLOCK_SHARE:.3f} x idle, row by row")
    lines += ["", (
        f"A clock net is a net reached from the clock ports ({ports}) through the input pads, buffers, inverters, "
        "delay cells, clock gates (CLK to GCLK) and clock muxes (A0 or A1 to X). The clock tree is every buffer, "
        "inverter and delay cell driven by a clock net, and those clock gates and muxes. A synthesis clock gate is "
        "one named by synthesis (``clockgate$_N``), a unit clock gate one in the RTL's hierarchy "
        "(``u_core.u_cg_rls.u_cell``). Registers are flip-flops and latches, the scan lockup latches included. "
        "Logic is every other standard cell, tie cells and repair buffers included. The sign-off rows are the "
        "figures of the run's report.json, in the sign-off's own split."), ""]
    headings, rows = group_table(results, columns)
    lines += rst_table("Groups", headings, rows)

    headings, _, tables = unit_tables(results, columns)
    note = (
        "A unit is the first two levels of an instance name under u_core (u_core.u_rls holds the RLS lanes) or the "
        "first level of any other name that starts with ``u_``, numbers at its end dropped. Registers, macros and "
        "logic cells with such a name go by it. Other logic cells are followed forward through logic to the "
        "register, SRAM, clock gate, clock mux and port inputs they reach, and their power is shared equally among "
        f"the units reached: a port counts as ``{TOP}``, a clock gate or mux as the units below it. A clock tree "
        "cell is shared among the units of the register and SRAM clock pins below it, by the count of those pins. "
        f"``{UNLOADED}`` takes cells that reach none of them.")
    for column in columns:
        lines += rst_table(f"Units, {column} run, mW" if column != "packet" else "Units, packet mean, mW",
                           headings, tables[column], note if column == columns[0] else None)

    idle_tree = sorted(name for name in design.clock_cells if not design.below[name])
    if idle_tree:
        lines += [f"Clock tree cells with no register or SRAM clock pin below them: {len(idle_tree)}, e.g. "
                  f"``{idle_tree[0]}`` ({design.cells[idle_tree[0]]}).", ""]

    flop_units = sorted(design.register_counts, key=lambda unit: (-design.register_counts[unit]["total"], unit))
    rows = [[unit] + [design.register_counts[unit][key] for key, _ in REGISTER_COLUMNS] for unit in flop_units]
    rows.append(["total"] + [sum(design.register_counts[unit][key] for unit in flop_units) for key, _ in REGISTER_COLUMNS])
    note = (
        "Registers by the clock gates above them: behind at least one synthesis clock gate, or else behind a unit "
        "clock gate or straight on the clock root. Those two are split by the name synthesis gave the flop: with "
        "``$_DFFE`` the enable is a recirculating multiplexer, with ``$_DFF_`` there is no enable.")
    lines += rst_table("Registers by clock gating", ["unit"] + [label for _, label in REGISTER_COLUMNS], rows, note)

    units, figures, empty = duty_figures(design, results, columns)
    note = (
        "Static probability of the GATE pin of every synthesis clock gate, from the run's activity file, by unit "
        "of the registers below the gate: the mean weighted by the registers below each gate, the minimum and the "
        "maximum.")
    for column in columns:
        rows = [[unit] + list(figures[unit, column][:2]) + [f"{value:.4f}" for value in figures[unit, column][2:]]
                for unit in units]
        title = f"Synthesis clock gate enable, {column} run" if column != "packet" else "Synthesis clock gate enable, packet mean"
        lines += rst_table(title, ["unit", "gates", "registers", "mean", "minimum", "maximum"], rows,
                           note if column == columns[0] else None)
    if empty:
        lines += [f"Synthesis clock gates with no register below them: {len(empty)}, e.g. ``{empty[0]}``.", ""]

    unit_gates = [gate for gate in design.gates if design.clock_cells[gate] == "clock.unit_gate"]
    rows = [[gate, " ".join(sorted(design.gate_bits[gate])) or "none", sum(design.gate_bits[gate].values())]
            + [f"{results[column]['duty'][gate]:.4f}" for column in columns] for gate in unit_gates]
    lines += rst_table("Unit clock gates", ["gate", "units below", "registers below"]
                       + [f"{column} enable" for column in columns], rows)
    if design.other_loads:
        name, pin = design.other_loads[0]
        lines += [f"Pins on clock nets that are neither register or SRAM clock pins nor clock tree inputs, not "
                  f"counted as sinks: {len(design.other_loads)}, e.g. ``{name}/{pin}``.", ""]
    try:
        Path(path).write_text("\n".join(lines))
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def write_tsv(path, design, results, columns):
    lines = ["table\trow\tcolumn\trun\tvalue"]
    for key, _ in GROUPS:
        lines.append(f"group\t{key}\tcells\t\t{results[columns[0]]['counts'][key]}")
        lines += [f"group\t{key}\tmW\t{column}\t{results[column]['groups'][key] * 1e3:.6f}" for column in columns]
    for column in columns:
        if results[column]["signoff"]:
            lines += [f"signoff\t{key}\tmW\t{column}\t{results[column]['signoff'][key] * 1e3:.6f}"
                      for key, _ in SIGNOFF_FIGURES]
    _, order, _ = unit_tables(results, columns)
    for column in columns:
        units = results[column]["units"]
        lines += [f"unit\t{unit}\t{key}\t{column}\t{units[unit][key] * 1e3:.6f}" for unit in order for key, _ in UNIT_COLUMNS]
    for unit, counts in sorted(design.register_counts.items()):
        lines += [f"registers\t{unit}\t{key}\t\t{counts[key]}" for key, _ in REGISTER_COLUMNS]
    units, figures, _ = duty_figures(design, results, columns)
    for unit in units:
        for column in columns:
            for label, value in zip(["gates", "registers", "mean", "minimum", "maximum"], figures[unit, column]):
                lines.append(f"duty\t{unit}\t{label}\t{column}\t{value:.6f}" if isinstance(value, float)
                             else f"duty\t{unit}\t{label}\t{column}\t{value}")
    for gate in design.gates:
        lines.append(f"gate\t{gate}\tunits\t\t{' '.join(sorted(design.gate_bits[gate]))}")
        lines.append(f"gate\t{gate}\tregisters\t\t{sum(design.gate_bits[gate].values())}")
        lines += [f"gate\t{gate}\tenable\t{column}\t{results[column]['duty'][gate]:.6f}" for column in columns]
    try:
        Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=SIGNOFF_OUT_DIR",
                        help="a power run: NAME and the sign-off's --out folder; runs named block and idle "
                             "also give the packet mean")
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout that the runs analysed")
    parser.add_argument("--clock", action="append", metavar="PORT",
                        help=f"clock root port, given once per port (default {' '.join(CLOCK_PORTS)})")
    parser.add_argument("--out", required=True, help="reStructuredText report")
    parser.add_argument("--tsv", required=True, help="the same figures, one a line")
    args = parser.parse_args()

    runs = []
    for text in args.run:
        name, separator, folder = text.partition("=")
        if not separator or not name or not folder:
            fail(f"--run {text}: not NAME=SIGNOFF_OUT_DIR")
        if name == "packet" or name in dict(runs):
            fail(f"run name {name} given twice or reserved")
        runs.append((name, Path(folder)))

    design = Design(args.netlist, args.clock or CLOCK_PORTS)
    results = {}
    for run, folder in runs:
        results[run] = measure(run, folder, design)
        if results[run]["counts"] != results[runs[0][0]]["counts"]:
            fail(f"run {run} counts other cells than run {runs[0][0]}; the runs are of different layouts")
    columns = [run for run, _ in runs]
    if "block" in results and "idle" in results:
        add_packet(results)
        columns.append("packet")

    # SUMMARY
    sinks = sum(len(names) for names in design.sinks.values())
    print(f"netlist {design.path}: {len(design.cells)} instances, {len(design.clock_cells)} clock tree cells, "
          f"{sinks} clock sinks, {len(design.other_loads)} other pins on clock nets")
    for run, folder in runs:
        print(f"run {run}: {folder}")
    if "packet" in columns:
        print(f"packet: {PACKET_BLOCK_SHARE} x block + {1 - PACKET_BLOCK_SHARE:.3f} x idle")
    print()
    headings, rows = group_table(results, columns)
    print("\n".join(text_table(headings, rows)))

    write_report(args.out, design, runs, results, columns)
    write_tsv(args.tsv, design, results, columns)
    print()
    print(f"power report written: {args.out}, {args.tsv}")


if __name__ == "__main__":
    main()
