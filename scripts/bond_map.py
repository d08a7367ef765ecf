#!/usr/bin/env python3
"""Package pin, side, pad, pad cell and bond pad centre of every pad of a routed chip."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

PADS_PER_SIDE = 14
# Counter-clockwise from the top of the west side, as the package numbers its pins.
PIN_ORDER = {"west": "top to bottom", "south": "left to right", "east": "bottom to top", "north": "right to left"}
SORT_KEY = {
    "top to bottom": lambda pad: -pad["y"],
    "left to right": lambda pad: pad["x"],
    "bottom to top": lambda pad: pad["y"],
    "right to left": lambda pad: -pad["x"],
}
ABUTMENT_UM = 1.0        # largest gap between a bond pad and its pad cell
ROTATED = {"E", "W", "FE", "FW"}
NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?$")
RANGE = re.compile(r"^([A-Za-z_]\w*)\[(\d+)\] to ([A-Za-z_]\w*)\[(\d+)\]$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": None, "size": None, "pins": set()}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and masters[macro]["class"] is None and pin is None:
                masters[macro]["class"] = " ".join(words[1:3])
            elif words[0] == "SIZE":
                try:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number}: SIZE of {macro} unparsed: {line.strip()}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro]["pins"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if masters[macro]["class"] is None or masters[macro]["size"] is None:
                    raise InputError(f"{path}: {macro} has no CLASS or no SIZE")
                macro = None
    return masters


def is_pad_cell(master):
    return master["class"] in ("PAD INPUT", "PAD OUTPUT", "PAD INOUT", "PAD POWER")


def is_bond_pad(master):
    return master["class"].startswith("COVER") and "pad" in master["pins"]


# DEF
def statements(lines, start, end_word):
    """Statements of one DEF section as (first line number, text), up to END end_word."""
    text = []
    first = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + end_word):
            if text:
                raise InputError(f"line {first}: statement without its closing ';'")
            return
        if not stripped or stripped.startswith("#"):
            continue
        if first is None:
            first = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield first, " ".join(text)
            text = []
            first = None
    raise InputError(f"no END {end_word} after line {start}")


def read_def(path, masters):
    layout = {"units": None, "die": None, "components": {}, "nets": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        lines = enumerate(handle, 1)
        sections = set()
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if not match:
                    raise InputError(f"line {number}: UNITS unparsed: {line.strip()}")
                layout["units"] = int(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2 or not line.rstrip().endswith(";"):
                    raise InputError(f"line {number}: DIEAREA is not one rectangle: {line.strip()}")
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                layout["die"] = (x0, y0, x1, y1)
            elif words[0] == "COMPONENTS":
                expected = section_count(words, number, line)
                count = 0
                for first, text in statements(lines, number, "COMPONENTS"):
                    count += 1
                    read_component(first, text, masters, layout["components"])
                if count != expected:
                    raise InputError(f"COMPONENTS declares {expected} statements and holds {count}")
                sections.add("COMPONENTS")
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                expected = section_count(words, number, line)
                count = 0
                for first, text in net_headers(lines, number, section):
                    count += 1
                    read_net(first, text, layout["nets"])
                if count != expected:
                    raise InputError(f"{section} declares {expected} statements and holds {count}")
                sections.add(section)
    for what in ("units", "die"):
        if layout[what] is None:
            raise InputError(f"no {what.upper() if what == 'units' else 'DIEAREA'} in {path}")
    if "COMPONENTS" not in sections:
        raise InputError(f"no COMPONENTS section in {path}")
    if not sections & {"NETS", "SPECIALNETS"}:
        raise InputError(f"no NETS or SPECIALNETS section in {path}")
    return layout


def section_count(words, number, line):
    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
        raise InputError(f"line {number}: section header unparsed: {line.strip()}")
    return int(words[1])


def read_component(first, text, masters, components):
    match = COMPONENT.match(text)
    if not match:
        raise InputError(f"line {first}: component unparsed: {text[:120]}")
    name, master_name, rest = match.groups()
    master = masters.get(master_name)
    if master is None:
        raise InputError(f"line {first}: master {master_name} of {name} is in none of the LEFs")
    if not (is_pad_cell(master) or is_bond_pad(master)):
        return
    placement = PLACEMENT.search(rest)
    if not placement:
        raise InputError(f"line {first}: pad {name} has no placement: {text[:120]}")
    x, y, orient = placement.groups()
    name = unescape(name)
    if name in components:
        raise InputError(f"line {first}: component {name} appears twice")
    components[name] = {"master": master_name, "x": int(x), "y": int(y), "orient": orient, "line": first}


def net_headers(lines, start, section):
    """Each net's name and connections, the part before its first '+' or closing ';'."""
    header = None
    first = None
    in_routing = False
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if header is not None or in_routing:
                raise InputError(f"line {first}: net without its closing ';'")
            return
        if not stripped or stripped.startswith("#"):
            continue
        if header is None and not in_routing:
            if not stripped.startswith("-"):
                raise InputError(f"line {number}: net statement unparsed: {stripped[:120]}")
            header = []
            first = number
        if in_routing:
            if stripped.endswith(";"):
                in_routing = False
            continue
        plus = stripped.find("+")
        part = stripped if plus < 0 else stripped[:plus]
        header.append(part.rstrip(";"))
        if plus >= 0 and not stripped.endswith(";"):
            in_routing = True
        if plus >= 0 or stripped.endswith(";"):
            yield first, " ".join(header)
            header = None
    raise InputError(f"no END {section} after line {start}")


def read_net(first, text, nets):
    match = re.match(r"^-\s+(\S+)(.*)$", text)
    if not match:
        raise InputError(f"line {first}: net unparsed: {text[:120]}")
    name, body = match.groups()
    connections = CONNECTION.findall(body)
    leftover = CONNECTION.sub("", body).strip()
    if leftover:
        raise InputError(f"line {first}: connections of net {name} unparsed: {leftover[:120]}")
    nets.setdefault(unescape(name), []).extend((unescape(a), unescape(b)) for a, b in connections)


# PADS
def box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return x0, y0, x0 + width, y0 + height


def side_frame(side, rect, die):
    """A rectangle as (along low, along high, depth low, depth high), depth from its die edge."""
    x0, y0, x1, y1 = rect
    dx0, dy0, dx1, dy1 = die
    return {
        "west": (y0, y1, x0 - dx0, x1 - dx0),
        "east": (y0, y1, dx1 - x1, dx1 - x0),
        "south": (x0, x1, y0 - dy0, y1 - dy0),
        "north": (x0, x1, dy1 - y1, dy1 - y0),
    }[side]


def nearest_side(rect, die):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def find_pads(layout, masters):
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])
    cells = {}
    bonds = {}
    for name, component in layout["components"].items():
        rect = box(component, masters, units)
        entry = dict(component, name=name, rect=rect, side=nearest_side(rect, die))
        (cells if is_pad_cell(masters[component["master"]]) else bonds)[name] = entry

    # BOND PAD NETS
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in bonds and pin == "pad":
                if instance in net_of and net_of[instance] != net:
                    raise InputError(f"bond pad {instance} is on nets {net_of[instance]} and {net}")
                net_of[instance] = net

    # BOND PAD TO PAD CELL
    taken = {}
    pads = []
    for name, bond in sorted(bonds.items()):
        along0, along1, _, bond_depth = side_frame(bond["side"], bond["rect"], die)
        centre = (along0 + along1) / 2
        match = None
        for cell in cells.values():
            if cell["side"] != bond["side"]:
                continue
            cell_along0, cell_along1, cell_depth, _ = side_frame(cell["side"], cell["rect"], die)
            if cell_along0 <= centre <= cell_along1 and 0 <= cell_depth - bond_depth <= ABUTMENT_UM:
                match = cell
        if match is None:
            raise InputError(f"bond pad {name} (DEF line {bond['line']}) is at no pad cell")
        if match["name"] in taken:
            raise InputError(f"pad cell {match['name']} has two bond pads, {taken[match['name']]} and {name}")
        taken[match["name"]] = name
        if name not in net_of:
            raise InputError(f"bond pad {name} is on no net")
        net = net_of[name]
        cell_master = match["master"]
        kind = masters[cell_master]["class"].split()[1].lower()
        if kind == "power":
            supply = cell_master.rsplit("IOPad", 1)[-1].upper()
            if supply != net:
                raise InputError(f"supply pad cell {match['name']} ({cell_master}) has its bond pad on net {net}")
            kind = "supply"
        elif (match["name"], "pad") not in layout["nets"].get(net, []):
            raise InputError(f"bond pad {name} is on net {net}, which does not reach pad cell {match['name']}")
        elif ("PIN", net) not in layout["nets"][net]:
            raise InputError(f"bond pad {name} is on net {net}, which has no chip pin")
        x0, y0, x1, y1 = bond["rect"]
        pads.append({"pad": net, "kind": kind, "cell": cell_master, "instance": match["name"],
                     "side": bond["side"], "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
    lonely = sorted(set(cells) - set(taken))
    if lonely:
        raise InputError(f"pad cells without a bond pad: {', '.join(lonely)}")
    return pads, die


# PIN TABLE
def read_pin_table(path):
    """The interface document's pin table, section Pins, as {side: (first pin, order, [pads])}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Pins" and re.fullmatch(r"-{4,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise InputError(f"{path}: no section Pins")
    table = None
    for index in range(start, len(lines)):
        if index + 1 < len(lines) and re.fullmatch(r"[-=~^]{4,}", lines[index + 1].strip()) and lines[index].strip():
            break
        if lines[index].strip() == ".. list-table::":
            table = index + 1
            break
    if table is None:
        raise InputError(f"{path}: section Pins has no list-table")

    rows = []
    for index in range(table, len(lines)):
        line = lines[index]
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            if not stripped and rows and index + 1 < len(lines) and not lines[index + 1].startswith(" "):
                break
            continue
        if not line.startswith("   "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:].strip()])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:].strip())
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            raise InputError(f"{path} line {index + 1}: pin table line unparsed: {stripped}")
    if not rows or [cell.lower() for cell in rows[0]] != ["pins", "side, in order", "pads"]:
        raise InputError(f"{path}: the pin table's header is not pins / side, in order / pads")

    sides = {}
    for row in rows[1:]:
        if len(row) != 3:
            raise InputError(f"{path}: pin table row unparsed: {row}")
        numbers = re.fullmatch(r"(\d+)-(\d+)", row[0])
        placement = re.fullmatch(r"(west|south|east|north), (top to bottom|bottom to top|left to right|right to left)",
                                 row[1])
        if not numbers or not placement:
            raise InputError(f"{path}: pin table row unparsed: {row[0]} | {row[1]}")
        side, order = placement.groups()
        if order != PIN_ORDER[side]:
            raise InputError(f"{path}: the {side} side runs {order}; counter-clockwise numbering needs {PIN_ORDER[side]}")
        pads = []
        for item in (part.strip() for part in row[2].split(",")):
            span = RANGE.fullmatch(item)
            if span and span.group(1) == span.group(3):
                low, high = int(span.group(2)), int(span.group(4))
                step = 1 if high >= low else -1
                pads += [f"{span.group(1)}[{bit}]" for bit in range(low, high + step, step)]
            elif NAME.fullmatch(item):
                pads.append(item)
            else:
                raise InputError(f"{path}: pad '{item}' on the {side} side unparsed")
        first, last = int(numbers.group(1)), int(numbers.group(2))
        if last - first + 1 != len(pads) or len(pads) != PADS_PER_SIDE:
            raise InputError(f"{path}: pins {first}-{last} on the {side} side list {len(pads)} pads")
        if side in sides:
            raise InputError(f"{path}: the {side} side appears twice in the pin table")
        sides[side] = (first, order, pads)
    if set(sides) != set(PIN_ORDER):
        raise InputError(f"{path}: the pin table has sides {sorted(sides)}")
    firsts = sorted(first for first, _, _ in sides.values())
    if firsts != [1 + PADS_PER_SIDE * index for index in range(4)] or sides["west"][0] != 1:
        raise InputError(f"{path}: pins do not run 1 to 56 from the west side")
    return sides


# CHECKS
def number_pins(pads, table):
    by_side = {side: [pad for pad in pads if pad["side"] == side] for side in PIN_ORDER}
    problems = []
    for side, side_pads in by_side.items():
        if len(side_pads) != PADS_PER_SIDE:
            problems.append(f"{side} side has {len(side_pads)} pads, not {PADS_PER_SIDE}")

    # Missing and doubled pads, against the table's count of each name
    wanted = {}
    for _, _, names in table.values():
        for name in names:
            wanted[name] = wanted.get(name, 0) + 1
    found = {}
    for pad in pads:
        found[pad["pad"]] = found.get(pad["pad"], 0) + 1
    for name in sorted(set(wanted) | set(found)):
        if found.get(name, 0) < wanted.get(name, 0):
            problems.append(f"{name}: {wanted[name]} in the pin table, {found.get(name, 0)} in the layout (missing)")
        elif found.get(name, 0) > wanted.get(name, 0):
            problems.append(f"{name}: {wanted.get(name, 0)} in the pin table, {found[name]} in the layout (doubled)")

    numbered = []
    for side, (first, order, names) in table.items():
        side_pads = sorted(by_side[side], key=SORT_KEY[order])
        for offset, pad in enumerate(side_pads):
            expected = names[offset] if offset < len(names) else None
            if pad["pad"] != expected:
                problems.append(f"pin {first + offset} ({side}, {order}): layout has {pad['pad']}, "
                                f"pin table has {expected}")
            numbered.append(dict(pad, pin=first + offset))
    return sorted(numbered, key=lambda pad: pad["pin"]), problems


# OUTPUT
def provenance(def_path):
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    written = datetime.fromtimestamp(Path(def_path).stat().st_mtime, timezone.utc)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown (not a git checkout)"
    return written.strftime("%Y-%m-%d %H:%M UTC"), digest.hexdigest()[:16], commit


def relative(path):
    shown = os.path.relpath(os.path.abspath(path))
    return str(path) if shown.startswith("..") else shown


def write_map(out, pads, die, def_path):
    written, digest, commit = provenance(def_path)
    width = die[2] - die[0]
    height = die[3] - die[1]
    lines = [
        "Lofoten-TDFE bond map",
        "=====================",
        "",
        f"Generated by scripts/bond_map.py (``make bond-map``) from the routed layout "
        f"{relative(def_path)}, written {written} (SHA-256 {digest}), in a checkout at commit {commit}. "
        "It is not edited by hand.",
        "",
        f"The die is {width:,.3f} um by {height:,.3f} um, with the origin at its lower left (south-west) "
        "corner seen from above. The coordinates are the centres of the bond pads. Pins are numbered "
        "counter-clockwise from the top of the west side, 14 a side, and their order was checked against "
        "the pin table of the interface document, section Pins.",
        "",
        ".. csv-table::",
        "   :header: pin, side, pad, type, pad cell, instance, x (um), y (um)",
        "",
    ]
    for pad in pads:
        lines.append(f"   {pad['pin']}, {pad['side']}, {pad['pad']}, {pad['kind']}, {pad['cell']}, "
                     f"{pad['instance']}, {pad['x']:.3f}, {pad['y']:.3f}")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad cells and bond pads")
    parser.add_argument("--pins", required=True, help="interface document with the section Pins")
    parser.add_argument("--out", required=True, help="bond map to write")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        table = read_pin_table(args.pins)
        layout = read_def(args.def_file, masters)
        pads, die = find_pads(layout, masters)
    except InputError as error:
        print(f"BOND MAP FAIL: {error}")
        sys.exit(1)
    numbered, problems = number_pins(pads, table)
    if problems:
        for problem in problems:
            print(f"BOND MAP FAIL: {problem}")
        sys.exit(1)
    write_map(args.out, numbered, die, args.def_file)
    print(f"BOND MAP PASS: {len(numbered)} pads on a {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um die, "
          f"in the order of the pin table; written to {args.out}")


if __name__ == "__main__":
    main()
