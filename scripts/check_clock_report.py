#!/usr/bin/env python3

import argparse
import math
import sys
from pathlib import Path

INSERTION = 3.5       # core_clk and scan_clk, from the pad, ns
SKEW = 0.6            # every clock's sinks and each macro group, ns
IO_INSERTION = 2.0    # io_clk input capture registers in func, ns
SRAM_GROUPS = 9
LATCHES = 11
CORNERS = ("slow", "fast")
CLOCKS = {"func": ("core_clk", "io_clk", "spi_clk"), "shift": ("scan_clk",), "capture": ("scan_clk",)}
CORE_CLOCKS = ("core_clk", "scan_clk")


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


def rows_of(mode, corner, figures):
    """(group, insertion target, skew target, counts as (figure, relation, value)) for one session"""
    prefix = f"{mode}.{corner}"
    reached = [("pins", ">=", 1), ("unreached", "==", 0)]
    rows = []
    for clock in CLOCKS[mode]:
        insertion = INSERTION if clock in CORE_CLOCKS else None
        rows.append((f"{prefix}.{clock}.all", insertion, SKEW, reached))
        rows.append((f"{prefix}.{clock}.sinks", insertion, SKEW, reached))
        if figures.get(f"{prefix}.{clock}.latches.pins"):
            rows.append((f"{prefix}.{clock}.latches", insertion, None, reached))
    groups = sorted(name[:-len(".sram_pins")] for name in figures
                    if name.startswith(prefix + ".") and name.endswith(".sram_pins"))
    for group in groups:
        rows.append((group, INSERTION, SKEW, reached + [("sram_pins", ">=", 1), ("read_registers", ">=", 1)]))
    if mode == "func":
        rows.append((f"{prefix}.io_clk.capture", IO_INSERTION, None, reached))
        rows.append((f"{prefix}.io_clk.llr_out", None, None, reached))
    return rows, len(groups)


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of the clock report against their targets.")
    parser.add_argument("report", help="report of flow/clock_report.tcl, every mode at both corners")
    parser.add_argument("--sram-groups", type=int, default=SRAM_GROUPS, help="macro groups each session must hold")
    parser.add_argument("--latches", type=int, default=LATCHES, help="lockup latches each session must hold")
    parser.add_argument("--chains", help="the scan stitching's chains.txt, whose LOCKUP entries give the latches "
                        "each session must hold, in place of --latches")
    args = parser.parse_args()
    if args.chains:
        try:
            args.latches = Path(args.chains).read_text().split().count("LOCKUP")
        except OSError as error:
            print(f"FAIL cannot read the scan chains: {error}")
            return 1

    try:
        figures, faults = read_figures(args.report)
    except OSError as error:
        print(f"FAIL cannot read the clock report: {error}")
        return 1
    if not figures:
        faults.append("no FIGURE lines in the report")

    # Skew is the spread of late arrivals, as the sign-off gives it. The OCV skew, latest late
    # against earliest early, is shown.
    print(f"{'group':<34} {'insertion':>9} {'target':>6} {'skew':>6} {'target':>6} {'OCV skew':>8}  verdict")
    failures = 0
    count = 0
    for mode in CLOCKS:
        for corner in CORNERS:
            prefix = f"{mode}.{corner}"
            if not any(name.startswith(prefix + ".") for name in figures):
                faults.append(f"{mode} at the {corner} corner: no figures")
                continue
            rows, groups = rows_of(mode, corner, figures)
            sram_groups = figures.get(f"{prefix}.sram_groups")
            if sram_groups != args.sram_groups or groups != args.sram_groups:
                faults.append(f"{prefix}: macro groups counted {sram_groups}, listed {groups}, "
                              f"{args.sram_groups} expected")
            latches = figures.get(f"{prefix}.latches")
            if latches != args.latches:
                faults.append(f"{prefix}: {latches} lockup latches, {args.latches} expected")
            for group, insertion_target, skew_target, counts in rows:
                count += 1
                problems = []
                values = {}
                for quantity in ["insertion_max", "skew", "skew_ocv"] + [entry[0] for entry in counts]:
                    name = f"{group}.{quantity}"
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
                print(f"{group:<34} {cell(insertion, 9)} {cell(insertion_target, 6)} {cell(skew, 6)} "
                      f"{cell(skew_target, 6)} {cell(values['skew_ocv'], 8)}  "
                      f"{'FAIL ' + ', '.join(problems) if problems else 'pass'}")

    for fault in faults:
        print(f"FAIL {fault}")
    failures += len(faults)

    print(f"clock report: {count} groups in {len(CLOCKS)} modes at {len(CORNERS)} corners, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
