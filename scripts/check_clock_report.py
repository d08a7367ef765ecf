#!/usr/bin/env python3

import argparse
import math
import sys
from pathlib import Path

INSERTION = 3.5       # core_clk, from the pad, ns
SKEW = 0.6            # core_clk and each macro group, ns
IO_INSERTION = 2.0    # io_clk input capture registers, ns
SRAM_GROUPS = 9


def read_figures(path):
    figures = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("FIGURE"):
            continue
        words = line.split()
        if len(words) != 4:
            faults.append(f"line {number}: not 'FIGURE name value unit': {line.strip()}")
            continue
        name, value = words[1], words[2]
        if name in figures:
            faults.append(f"line {number}: {name} given twice")
            continue
        try:
            figures[name] = float(value) if math.isfinite(float(value)) else None
        except ValueError:
            figures[name] = None
    return figures, faults


def cell(value, width):
    return f"{value:>{width}.3f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of the clock report against their targets.")
    parser.add_argument("report", help="report of flow/clock_report.tcl")
    parser.add_argument("--sram-groups", type=int, default=SRAM_GROUPS, help="macro groups the report must hold")
    args = parser.parse_args()

    try:
        figures, faults = read_figures(args.report)
    except OSError as error:
        print(f"FAIL cannot read the clock report: {error}")
        return 1
    if not figures:
        faults.append("no FIGURE lines in the report")

    groups = sorted(name[:-len(".sram_pins")] for name in figures if name.endswith(".sram_pins"))

    # prefix, insertion target, skew target, counts as (figure, relation, value)
    nonempty = [("pins", ">=", 1), ("unreached", "==", 0)]
    rows = [("core_clk.all", INSERTION, SKEW, nonempty)]
    for group in groups:
        rows.append((group, INSERTION, SKEW, nonempty + [("sram_pins", ">=", 1), ("read_registers", ">=", 1)]))
    rows.append(("io_clk.capture", IO_INSERTION, None, nonempty))
    rows.append(("io_clk.llr_out", None, None, nonempty))

    # Skew is checked on late arrivals alone. The OCV skew, latest late against earliest early, is shown.
    print(f"{'group':<20} {'insertion':>9} {'target':>6} {'skew':>6} {'target':>6} {'OCV skew':>8}  verdict")
    failures = 0
    for prefix, insertion_target, skew_target, counts in rows:
        problems = []
        values = {}
        for quantity in ["insertion_max", "skew", "skew_ocv"] + [count[0] for count in counts]:
            name = f"{prefix}.{quantity}"
            values[quantity] = figures.get(name)
            if values[quantity] is None:
                problems.append(f"{quantity} {'missing' if name not in figures else 'unparsed'}")
        insertion, skew = values["insertion_max"], values["skew"]
        if insertion is not None and insertion_target is not None and insertion > insertion_target:
            problems.append("insertion over")
        if skew is not None and skew_target is not None and skew > skew_target:
            problems.append("skew over")
        for quantity, relation, wanted in counts:
            value = values[quantity]
            if value is not None and not (value >= wanted if relation == ">=" else value == wanted):
                problems.append(f"{quantity} {value:g}")
        failures += bool(problems)
        print(f"{prefix:<20} {cell(insertion, 9)} {cell(insertion_target, 6)} {cell(skew, 6)} "
              f"{cell(skew_target, 6)} {cell(values['skew_ocv'], 8)}  "
              f"{'FAIL ' + ', '.join(problems) if problems else 'pass'}")

    sram_groups = figures.get("core_clk.sram_groups")
    if sram_groups != args.sram_groups or len(groups) != args.sram_groups:
        faults.append(f"macro groups: report counts {sram_groups}, lists {len(groups)}, {args.sram_groups} expected")

    for fault in faults:
        print(f"FAIL {fault}")
    failures += len(faults)

    print(f"clock report: {len(rows)} groups, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
