#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

HEADER = ["group", "insertion", "target", "skew", "target", "OCV", "skew", "verdict"]


class InputError(Exception):
    pass


def read_targets(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise InputError(f"{path}: no target table header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words or line.startswith("clock report:"):
            continue
        if len(words) != 7:
            raise InputError(f"{path} line {number}: unparsed: {line}")
        group, insertion, insertion_target, skew, skew_target, ocv_skew, verdict = words
        try:
            figures = [float(insertion), float(skew), float(ocv_skew)]
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed figures: {line}")
        rows[group] = (figures, insertion_target, skew_target, verdict)
    if not rows:
        raise InputError(f"{path}: no groups")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    args = parser.parse_args()

    try:
        reference = read_targets(args.reference)
        other = read_targets(args.other)
    except (InputError, OSError) as error:
        print(f"CLOCK COMPARE FAIL: {error}")
        return 1

    faults = []
    if list(reference) != list(other):
        faults.append(f"groups differ: {sorted(set(reference) ^ set(other))[:5]}")
    largest = (0.0, "")
    for group in reference:
        if group not in other:
            continue
        figures, *limits = reference[group]
        other_figures, *other_limits = other[group]
        if limits != other_limits:
            faults.append(f"{group}: targets or verdict {limits} against {other_limits}")
        for name, value, other_value in zip(("insertion", "skew", "OCV skew"), figures, other_figures):
            difference = abs(value - other_value)
            if difference > largest[0]:
                largest = (difference, f"{group} {name}")
            if difference > args.tolerance + 1e-9:
                faults.append(f"{group}: {name} {value:.3f} against {other_value:.3f} ns")

    print(f"clock compare: {len(reference)} groups, largest difference {largest[0]:.3f} ns ({largest[1] or 'none'}), "
          f"tolerance {args.tolerance:.3f} ns")
    for fault in faults[:20]:
        print(f"CLOCK COMPARE FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
