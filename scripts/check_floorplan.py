#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import PAD_ORDER, SIDE_SUFFIX, SUPPLY_MASTER, read_lef_sizes  # noqa: E402

UTILIZATION = (0.47, 0.57)
ROUTING_LAYERS = ("Metal2", "Metal5")
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [" ".join(s.split()) for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(m.group(1)) / dbu, int(m.group(2)) / dbu, int(m.group(3)), int(m.group(4)),
             int(m.group(5)) / dbu, int(m.group(6)) / dbu)
            for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4), place.group(1)) if place else None
        components[words[1].replace("\\", "")] = (words[2], location)
    nets = {}
    for statement in statements(text, "SPECIALNETS") + statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        nets[name] = nets.get(name, []) + [tuple(p.replace("\\", "").split()) for p in re.findall(r"\( ([^()]+?) \)", statement)]
    blockages = []
    match = re.search(r"^BLOCKAGES\b.*?;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (match.group(1).split(";") if match else []):
        if "PLACEMENT" in statement:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                blockages.append(("SOFT" in statement, [int(v) / dbu for v in rect.groups()]))
    return dbu, die, rows, components, nets, blockages


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.txt written with the floorplan")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    _, die, rows, components, nets, blockages = read_def(args.def_file)
    plan = [line.split() for line in Path(args.plan).read_text().splitlines() if line.startswith("macro ")]
    settings = read_make_settings(args.config)
    failures = []
    results = []

    # UTILIZATION
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] + r[3] * r[5] + 3.78 for r in rows)] if rows else None
    if core is None:
        failures.append("the DEF has no rows")
    cell_area = macro_area = 0.0
    for name, (master, _) in components.items():
        if master.startswith("bondpad"):
            continue
        if master not in sizes:
            failures.append(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += width * height
        elif not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_fill",
                                    "sg13g2_decap")):
            cell_area += width * height
    if core:
        free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
        utilization = cell_area / free
        results.append(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, core less macros {free:.0f} um2)")
        if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
            failures.append(f"utilization {100 * utilization:.1f}% lies outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")

    # MACROS
    macros = {name: loc for name, (master, loc) in components.items() if master.startswith("RM_IHPSG13_")}
    if len(plan) != len(macros):
        failures.append(f"{len(macros)} macros placed, {len(plan)} planned")
    for _, wrapper, inst, x, y, orient in plan:
        location = macros.get(inst)
        if location is None:
            failures.append(f"planned macro {inst} is missing")
            continue
        if DEF_ORIENT.get(location[2]) != orient:
            failures.append(f"{wrapper} is {DEF_ORIENT.get(location[2])}, planned {orient}")
        if abs(location[0] - float(x)) > 1.0 or abs(location[1] - float(y)) > 1.0:
            failures.append(f"{wrapper} at ({location[0]}, {location[1]}), planned ({x}, {y})")
        if location[3] not in ("FIXED", "FIRM"):
            failures.append(f"{wrapper} is {location[3]}, not fixed")
    results.append(f"macros {len(macros)} placed")

    # KEEP-OUTS
    hard = [rect for soft, rect in blockages if not soft]
    for inst, location in macros.items():
        width, height = sizes[components[inst][0]]
        if location[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if not any(r[0] < box[0] and r[1] < box[1] and r[2] > box[2] and r[3] > box[3] for r in hard):
            failures.append(f"macro {inst} has no halo")
    soft_count = sum(1 for soft, _ in blockages if soft)
    if soft_count == 0:
        failures.append("no soft blockage in the channels")
    results.append(f"keep-outs: {len(hard)} hard, {soft_count} soft")

    # PADS
    port_pad = {}
    for net, pins in nets.items():
        for pin in pins:
            if len(pin) == 2 and pin[1] == "pad" and pin[0] in components:
                port_pad[net] = pin[0]
    for side, order in PAD_ORDER.items():
        expected = []
        for entry in order:
            if entry in SUPPLY_MASTER:
                name = next((n for n, (m, _) in components.items()
                             if m == SUPPLY_MASTER[entry] and n.endswith("_" + SIDE_SUFFIX[side])), None)
            else:
                name = port_pad.get(entry)
            expected.append(name)
        if None in expected:
            failures.append(f"{side}: a pad of {order[expected.index(None)]} is missing")
            continue
        found = []
        for name in expected:
            location = components[name][1]
            if location is None:
                failures.append(f"pad {name} is not placed")
                break
            x, y = location[0], location[1]
            edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
            found.append((edge, x if side in ("south", "north") else y, name))
        else:
            wrong_side = [n for edge, _, n in found if edge != side]
            if wrong_side:
                failures.append(f"{side}: pads on another side: {wrong_side}")
            elif [n for _, _, n in sorted(found, key=lambda f: f[1])] != expected:
                failures.append(f"{side}: pads out of order")
    results.append("pads checked on four sides")

    # SCAN
    plain = [n for n, (m, _) in components.items() if PLAIN_FLOP.match(m)]
    scan = [n for n, (m, _) in components.items() if SCAN_FLOP.match(m)]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if not scan:
        failures.append("no scan flops")
    pins_of = {}
    for net, pins in nets.items():
        for pin in pins:
            if len(pin) == 2:
                pins_of.setdefault(pin[0], {})[pin[1]] = net
    # Repair may buffer scan_en with buffers or with pairs of inverters, so the net is followed
    # through both and a flop counts only where the inversions on its way are even.
    enabled = set()
    inverted = set()
    pending = [(net, False) for net, pins in nets.items() if ("u_pad_scan_en", "p2c") in pins]
    seen = set()
    while pending:
        net, flipped = pending.pop()
        if (net, flipped) in seen:
            continue
        seen.add((net, flipped))
        for pin in nets.get(net, []):
            if len(pin) != 2 or pin[0] not in components:
                continue
            master = components[pin[0]][0]
            if pin[1] == "SCE":
                (inverted if flipped else enabled).add(pin[0])
            elif pin[1] == "A" and master.startswith("sg13g2_buf_"):
                pending.append((pins_of[pin[0]].get("X"), flipped))
            elif pin[1] == "A" and master.startswith("sg13g2_inv_"):
                pending.append((pins_of[pin[0]].get("Y"), not flipped))
    if inverted:
        failures.append(f"{len(inverted)} scan enable pins on an inverted scan_en, such as {sorted(inverted)[0]}")
    loose = [n for n in scan if n not in enabled and n not in inverted]
    if loose:
        failures.append(f"{len(loose)} scan flops not on scan_en, such as {loose[0]}")
    results.append(f"scan flops {len(scan)}, plain flops {len(plain)}")

    # ROUTING LAYERS
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        failures.append(f"signal layers {layers[0]} to {layers[1]}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    results.append(f"signal layers {layers[0]} to {layers[1]}")

    for line in results:
        print(line)
    for line in failures:
        print(f"FAIL {line}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
