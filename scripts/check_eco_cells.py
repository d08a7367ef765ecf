#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^- (\S+) (\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class InputError(Exception):
    pass


def read_components(path):
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(text[start:].split()[1])
    cells = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        match = COMPONENT.match("- " + entry)
        if not match:
            raise InputError(f"{path}: component unparsed: {entry[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise InputError(f"{path}: component {name} is not placed")
        cells[name] = (master,) + place.groups()
    if len(cells) != declared:
        raise InputError(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--added", nargs="*", default=[], help="every cell the ECO adds")
    parser.add_argument("--removed", nargs="*", default=[], help="every cell the ECO takes out, fillers too")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        final = read_components(args.final)
    except (InputError, OSError) as error:
        print(f"ECO CELLS FAIL: {error}")
        return 1

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    faults = []
    if added != sorted(args.added):
        faults.append(f"added {added}, expected {sorted(args.added)}")
    if removed != sorted(args.removed):
        faults.append(f"removed {removed}, expected {sorted(args.removed)}")
    if changed:
        faults.append(f"{len(changed)} cells of the start changed master, place or orientation, such as {changed[:5]}")

    print(f"eco cells: {len(start)} in the start, {len(final)} after the ECO, {len(added)} added, "
          f"{len(removed)} removed, {len(changed)} changed")
    for name in added:
        master, status, x, y, orient = final[name]
        print(f"  added {name} {master} at {int(x) / 1000:.3f} {int(y) / 1000:.3f} {orient}")
    for name in removed:
        print(f"  removed {name} {start[name][0]}")
    for fault in faults:
        print(f"ECO CELLS FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
