#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT = 8.0                                      # hold buffers, percent of standard-cell area
HOLD_NAME = re.compile(r"hold\d+$")              # the names that hold repair gives its buffers
DELAY_CELL = re.compile(r"sg13g2_dlygate\w*$")
# Physical-only classes of CORE cells, left out of the standard-cell area.
PHYSICAL = {"SPACER", "WELLTAP"}

DEFINITION = """\
Hold buffers: every instance named hold<N> (the name hold repair gives), of any master, and every
sg13g2_dlygate* instance that the DEF marks SOURCE TIMING (placed by repair, whatever its name).
Standard-cell area: every instance of a CLASS CORE master, tie and antenna cells included, less
filler and decap cells (CORE SPACER) and tap cells (CORE WELLTAP), which do not count; the
SG13G2 library has no tap cell. Macros (BLOCK), pads, corners and I/O fillers (PAD) and bond pads
(COVER) are outside it."""


class InputError(Exception):
    pass


def read_lef(path, masters):
    macro = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            masters[macro] = {"class": None, "area": None}
        elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
            masters[macro]["class"] = tuple(words[1:3])
        elif macro and words[0] == "SIZE":
            try:
                masters[macro]["area"] = float(words[1]) * float(words[3])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: SIZE of {macro} unparsed: {line.strip()}")
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
            if masters[macro]["class"] is None or masters[macro]["area"] is None:
                raise InputError(f"{path}: {macro} has no CLASS or no SIZE")
            macro = None


def read_components(path):
    components = []
    expected = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if expected is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            statement.append(line)
            if ";" not in line:
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"{path}: component unparsed: {' '.join(words)}")
            source = words[words.index("SOURCE") + 1] if "SOURCE" in words[3:] else None
            components.append((words[1], words[2], source))
        else:
            raise InputError(f"{path}: no COMPONENTS section" if expected is None else f"{path}: no END COMPONENTS")
    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS {expected} declared, {len(components)} listed")
    return components


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area as a share of standard-cell area.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of every master in the DEF: standard cells, I/O, bond pad, SRAMs")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share allowed, percent")
    args = parser.parse_args()

    masters = {}
    try:
        for lef in args.lef:
            read_lef(lef, masters)
        components = read_components(args.def_file)
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        return 1

    unknown = sorted({master for _, master, _ in components if master not in masters})
    if unknown:
        print(f"FAIL masters in no LEF given: {' '.join(unknown[:10])}")
        return 1

    standard_area = 0.0
    standard_count = 0
    hold_area = defaultdict(float)
    hold_count = defaultdict(int)
    other_area = defaultdict(float)
    other_count = defaultdict(int)
    unmarked_delay_cells = 0
    for name, master, source in components:
        kind, subclass = (masters[master]["class"] + (None,))[:2]
        area = masters[master]["area"]
        if kind != "CORE" or subclass in PHYSICAL:
            label = f"{kind} {subclass}" if subclass else kind
            other_area[label] += area
            other_count[label] += 1
            continue
        standard_area += area
        standard_count += 1
        delay_cell = DELAY_CELL.match(master) is not None
        if HOLD_NAME.match(name) or (delay_cell and source == "TIMING"):
            hold_area[master] += area
            hold_count[master] += 1
        elif delay_cell:
            unmarked_delay_cells += 1

    print(DEFINITION)
    print()
    print(f"{'hold buffer master':<24} {'count':>7} {'area um2':>12}")
    for master in sorted(hold_area):
        print(f"{master:<24} {hold_count[master]:>7} {hold_area[master]:>12.1f}")
    print()
    print(f"{'left out (class)':<24} {'count':>7} {'area um2':>12}")
    for label in sorted(other_area):
        print(f"{label:<24} {other_count[label]:>7} {other_area[label]:>12.1f}")
    if unmarked_delay_cells:
        print(f"delay cells not placed by repair, not counted: {unmarked_delay_cells}")
    print()

    if standard_area <= 0:
        print("FAIL no standard cells in the DEF")
        return 1
    total_hold = sum(hold_area.values())
    share = 100.0 * total_hold / standard_area
    print(f"standard cells:  {standard_count:>7} {standard_area:>12.1f} um2")
    print(f"hold buffers:    {sum(hold_count.values()):>7} {total_hold:>12.1f} um2")
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"hold buffer share {share:.2f} % of standard-cell area, limit {args.limit:g} %: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
