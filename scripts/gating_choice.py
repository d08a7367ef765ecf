#!/usr/bin/env python3
"""Clock gating exception list from the enable duty table of the workload run."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Energy per cycle in pJ: the gate at its clock pin, the gate while open, a stopped flop clock pin.
GATE_ENERGY = 0.022
OPEN_ENERGY = 0.018
FLOP_ENERGY = 0.025
CLOCK_HZ = 125e6
WIDE_BITS = 16

COLUMNS = ["group", "unit", "registers", "bits", "clock", "enable", "block_duty_own", "idle_duty_own",
           "block_activity", "idle_activity"]
ENTRY = re.compile(r"^(?P<register>.+?)(?:\[(?P<bits>\d+:\d+(?:,\d+:\d+)*)\])?$")
ELEMENT = re.compile(r"(\[\d+\])+$")


def fail(message):
    print(f"GATING CHOICE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# TABLE

def number(text, path, line_number, column):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: {column} is {text!r}, not a number")


def register_bits(entry, path, line_number):
    match = ENTRY.match(entry)
    if not match:
        fail(f"{path}:{line_number}: unparsed register {entry!r}")
    register = match.group("register")
    if not match.group("bits"):
        return register, [None]
    indexes = []
    for span in match.group("bits").split(","):
        high, low = (int(value) for value in span.split(":"))
        if high < low:
            fail(f"{path}:{line_number}: range {span} of {register} runs upwards")
        indexes.extend(range(high, low - 1, -1))
    return register, indexes


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    groups = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{line_number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        if row["enable"] not in ("none", "hold", "enable"):
            fail(f"{path}:{line_number}: enable kind {row['enable']!r}")
        if not row["bits"].isdigit() or int(row["bits"]) == 0:
            fail(f"{path}:{line_number}: bits is {row['bits']!r}")
        group = {"group": row["group"], "unit": row["unit"], "bits": int(row["bits"]), "clock": row["clock"],
                 "enable": row["enable"] == "enable", "hold": row["enable"] == "hold", "registers": []}
        for column in ("block_duty_own", "idle_duty_own", "block_activity", "idle_activity"):
            group[column] = number(row[column], path, line_number, column)
        for column in ("block_activity", "idle_activity"):
            if group[column] is None:
                fail(f"{path}:{line_number}: no {column}")
        for entry in row["registers"].split():
            group["registers"].append(register_bits(entry, path, line_number))
        counted = sum(len(indexes) for _, indexes in group["registers"])
        if counted != group["bits"]:
            fail(f"{path}:{line_number}: the registers hold {counted} bits, the row says {group['bits']}")
        groups.append(group)
    if not groups:
        fail(f"{path} has no group")
    if not any(group["enable"] for group in groups):
        fail(f"{path} has no group with an enable")
    return groups


# CHOICE

def saving_pj(bits, duty):
    return FLOP_ENERGY * bits * (1 - duty) - GATE_ENERGY - OPEN_ENERGY * duty


def saving_mw(group, window):
    duty = group[f"{window}_duty_own"]
    if duty is None:
        return 0.0
    return saving_pj(group["bits"], duty) * CLOCK_HZ * group[f"{window}_activity"] * 1e-9


def choose(group, min_width, ungated_clocks):
    """Reason for no gate, or None. A clock that stands still in the block window (the SPI clock)
    is judged on the idle window instead, the only one in which its gate costs or saves anything."""
    if group["clock"] in ungated_clocks:
        return f"on {group['clock']}, whose tree stays without gates"
    if group["bits"] < min_width:
        return f"fewer than {min_width} bits"
    duty = group["block_duty_own"]
    if duty is None:
        duty = group["idle_duty_own"]
    if duty is None:
        return "no own clock edge in either window"
    if saving_pj(group["bits"], duty) <= 0:
        return "below break-even"
    return None


def exception_names(groups, rejected):
    """Whole variables where every enabled bit is rejected, else array elements, else single bits."""
    variables = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for group in groups:
        if not group["enable"]:
            continue
        for register, indexes in group["registers"]:
            variable = ELEMENT.sub("", register)
            for index in indexes:
                counts = variables[variable][(register, index)]
                counts[0] += 1
                counts[1] += group["group"] in rejected
    names = []
    split = 0
    for variable in sorted(variables):
        bits = variables[variable]
        refused = {key for key, (total, count) in bits.items() if count == total}
        if not refused:
            continue
        if len(refused) == len(bits):
            names.append(variable)
            continue
        split += 1
        registers = defaultdict(list)
        for register, index in bits:
            registers[register].append(index)
        for register in sorted(registers):
            indexes = registers[register]
            if all((register, index) in refused for index in indexes):
                names.append(register)
            else:
                names.extend(f"{register}[{index}]" for index in sorted(indexes)
                             if (register, index) in refused)
    return names, split


def unmatched_gates(names, flops):
    return [name for name in names if not re.search(r"[\s\\]" + re.escape(name) + r"(\[|\$)", flops)]


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="enable duty table (enable_duty.tsv)")
    parser.add_argument("--min-width", type=int, default=2, help="fewest bits that get a gate")
    parser.add_argument("--ungated-clock", action="append", default=[],
                        help="a clock net of the table whose registers get no gate (repeatable)")
    parser.add_argument("--out", required=True, help="synthesis gating file to write")
    parser.add_argument("--netlist", help="a synthesized netlist; names that match no flop in it are left out")
    args = parser.parse_args()
    if args.min_width < 1:
        fail(f"--min-width {args.min_width} is below 1")

    groups = read_table(args.table)
    rejected = {}
    gated = []
    for group in groups:
        if not group["enable"]:
            continue
        reason = choose(group, args.min_width, args.ungated_clock)
        if reason:
            rejected[group["group"]] = reason
        else:
            gated.append(group)

    print(f"{'group':>5}  {'unit':<22} {'N':>5}  {'clock':<18} {'block d':>8} {'idle d':>8} "
          f"{'block mW':>9} {'idle mW':>9}")
    totals = [0.0, 0.0]
    for group in gated:
        block, idle = saving_mw(group, "block"), saving_mw(group, "idle")
        totals[0] += block
        totals[1] += idle
        duties = ["-" if group[f"{window}_duty_own"] is None else f"{group[f'{window}_duty_own']:.4f}"
                  for window in ("block", "idle")]
        print(f"{group['group']:>5}  {group['unit']:<22} {group['bits']:>5}  {group['clock']:<18} "
              f"{duties[0]:>8} {duties[1]:>8} {block:>9.4f} {idle:>9.4f}")
    bits = sum(group["bits"] for group in gated)
    print(f"{len(gated)} groups of {bits} bits get gates, saving {totals[0]:.3f} mW in the block window and "
          f"{totals[1]:.3f} mW in the idle window at {CLOCK_HZ / 1e6:.0f} MHz")
    narrow = [group for group in gated if group["bits"] < WIDE_BITS]
    print(f"of these, {len(narrow)} groups of {sum(group['bits'] for group in narrow)} bits are under "
          f"{WIDE_BITS} bits, saving {sum(saving_mw(group, 'block') for group in narrow):.3f} mW and "
          f"{sum(saving_mw(group, 'idle') for group in narrow):.3f} mW")

    reasons = defaultdict(lambda: [0, 0])
    for group in groups:
        reason = rejected.get(group["group"])
        if not reason:
            continue
        reasons[reason][0] += 1
        reasons[reason][1] += group["bits"]
        if reason == "below break-even":
            duties = ["-" if group[f"{window}_duty_own"] is None else f"{group[f'{window}_duty_own']:.4f}"
                      for window in ("block", "idle")]
            print(f"no gate: group {group['group']} ({group['unit']}, {group['bits']} bits, duty {duties[0]} "
                  f"and {duties[1]})")
    for reason, (count, size) in sorted(reasons.items()):
        print(f"no gate, {reason}: {count} groups of {size} bits")

    hold = [group for group in groups if group["hold"]]
    if hold:
        print(f"not judged: {sum(group['bits'] for group in hold)} bits in {len(hold)} groups hold their value "
              f"through a multiplexer that the table shows as no enable")

    names, split = exception_names(groups, rejected)
    if split:
        print(f"{split} registers have both gated and ungated enable bits; their ungated elements or bits "
              f"are listed by index")
    kept = "".join(f"{clock}, " for clock in args.ungated_clock)
    rule = (f"no gate on {kept}nor where N < {args.min_width} or {FLOP_ENERGY} N (1 - d) <= {GATE_ENERGY} + {OPEN_ENERGY} d, "
            f"with N the bits of an enable group and d its block window enable duty per own clock edge "
            f"(the idle window's where its clock stands still in the block window)")
    if args.netlist:
        try:
            flops = Path(args.netlist).read_text()
        except OSError as error:
            fail(str(error))
        unmatched = unmatched_gates(names, flops)
        for name in unmatched:
            print(f"left out: {name} names no flop in {args.netlist}")
        names = [name for name in names if name not in unmatched]
    header = (f"# Generated by scripts/gating_choice.py from the enable duty table of scripts/enable_duty.py\n"
              f"# (make lp-gating-choice): {rule}\n")
    Path(args.out).write_text(header + f"min_bits {args.min_width}\n" + "".join(f"except {name}\n" for name in names))
    print(f"{len(names)} registers kept on their multiplexer in {args.out}")


if __name__ == "__main__":
    main()
