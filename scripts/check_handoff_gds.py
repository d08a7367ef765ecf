#!/usr/bin/env python3
"""The routed netlist's cells against the cell references of the GDS's top cell."""
import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as kdb

# Cells without logic (standard-cell fill and decap, antenna diodes, pad-ring fillers and corners,
# bond pads) are left out of the routed netlist, so their GDS count is held against the routed DEF.
# The DEF's via cells are wiring and are not counted. The seal ring and metal fill lie in the top
# cell as shapes.
PHYSICAL_ONLY = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp", "sg13g2_Filler*", "sg13g2_Corner",
                 "bondpad_70x70"]
VIA_CELLS = "VIA_*"
KEYWORDS = {"input", "output", "inout", "wire", "assign"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def physical_only(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in PHYSICAL_ONLY)


def netlist_cells(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if modules != [top]:
        sys.exit(f"HANDOFF FAIL gds: {path} holds modules {modules}, expected only {top}")
    body = text[text.index("module"):]
    body = body[:body.rindex("endmodule")]
    counts = collections.Counter()
    for number, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if not statement or number == 0:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"HANDOFF FAIL gds: unparsed statement in {path}: {statement[:120]}")
        counts[match.group(1)] += 1
    return counts


def def_cells(path):
    counts = collections.Counter()
    declared = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if fields and fields[0] == "-":
                    counts[fields[2]] += 1
    if declared is None or sum(counts.values()) != declared:
        sys.exit(f"HANDOFF FAIL gds: {path} declares {declared} components, {sum(counts.values())} read")
    return counts


def gds_cells(path, top):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"HANDOFF FAIL gds: top cells {tops} in {path}, expected only {top}")
    counts = collections.Counter()
    for instance in layout.cell(top).each_inst():
        size = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[layout.cell(instance.cell_index).name] += size
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="lofoten_tdfe")
    args = parser.parse_args()

    netlist = netlist_cells(args.netlist, args.top)
    placed = def_cells(args.def_file)
    gds = gds_cells(args.gds, args.top)
    vias = sum(count for name, count in gds.items() if fnmatch.fnmatchcase(name, VIA_CELLS))
    faults = []

    for name in sorted(set(netlist) | set(gds)):
        if fnmatch.fnmatchcase(name, VIA_CELLS):
            continue
        if physical_only(name):
            if name in netlist:
                faults.append(f"{name}: {netlist[name]} in the netlist, a cell without logic")
            if gds[name] != placed[name]:
                faults.append(f"{name}: {gds[name]} in the GDS, {placed[name]} in the routed DEF")
        elif netlist[name] != gds[name]:
            faults.append(f"{name}: {netlist[name]} in the netlist, {gds[name]} in the GDS")
    for name in sorted(placed):
        if physical_only(name) and name not in gds:
            faults.append(f"{name}: {placed[name]} in the routed DEF, none in the GDS")

    logic = sum(netlist.values())
    filler = {name: gds[name] for name in sorted(gds) if physical_only(name)}
    print(f"netlist: {logic} instances of {len(netlist)} cells")
    print(f"cells without logic, GDS against routed DEF: "
          + ", ".join(f"{name} {count}" for name, count in filler.items()))
    print(f"via cells of the wiring, not counted: {vias}")
    for fault in faults:
        print(fault)
    if faults:
        print(f"HANDOFF FAIL gds: {len(faults)} cells differ between {args.netlist} and {args.gds}")
        sys.exit(1)
    print(f"HANDOFF PASS gds: every cell of {args.netlist} referenced as often in {args.top} of {args.gds}")


if __name__ == "__main__":
    main()
