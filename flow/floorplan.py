#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

# PAD RING
# Signal pads by port, supply pads by kind, each side in the order in which place_pads
# fills its row (south and north left to right, east and west bottom to top).
PAD_ORDER = {
    "west": ["smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]", "smp_data[4]",
             "IOVSS", "IOVDD", "VSS", "VDD",
             "smp_data[5]", "smp_data[6]", "smp_data[7]", "smp_first", "smp_valid"],
    "south": ["core_clk", "io_clk", "rst_n", "VDD", "VSS",
              "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "IOVDD", "IOVSS",
              "irq", "test_mode", "scan_en"],
    "east": ["llr_out_data[0]", "llr_out_data[1]", "llr_out_data[2]", "llr_out_data[3]",
             "llr_out_data[4]", "VDD", "VSS", "IOVDD", "IOVSS",
             "llr_out_data[5]", "llr_out_data[6]", "llr_out_data[7]", "llr_out_valid", "llr_out_ready"],
    "north": ["llr_in_data[0]", "llr_in_data[1]", "llr_in_data[2]", "llr_in_data[3]", "llr_in_data[4]",
              "IOVSS", "IOVDD", "VSS", "VDD",
              "llr_in_data[5]", "llr_in_data[6]", "llr_in_data[7]", "llr_in_valid", "llr_in_ready"],
}
ROW = {"west": "IO_WEST", "south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH"}
SUPPLY_MASTER = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                 "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
SIDE_SUFFIX = {"west": "w", "south": "s", "east": "e", "north": "n"}

# RING DEPTH (um)
SEAL_RING_OFFSET = 70.0
BOND_PAD = 70.0
CORE_RING_SPACE = 35.0   # pad ring to core edge, for the supply ring

# OUTLINE
# Fixed at RTL freeze: the scan netlist's 1,191,212 um2 of cells at 52%, with 859,340 um2 of SRAM.
FROZEN_CORE_SIDE = 1776.6

# MACROS
SRAM_1P = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_2P = "RM_IHPSG13_2P_512x32_c2_bm_bist"
HALO = 10.0              # hard keep-out around each macro
SOUTH_STRIP = 200.0      # SPI, register file, sequencer, resets and clock roots
WEST_FIFO_STRIP = 60.0   # sample port and FIFO between the west pads and the column
SAMPLE_CHANNEL = 60.0    # sample write logic between the two macros of a pair
PAIR_GAP = 40.0
COLUMN_GAP = 120.0       # west column to centre, where the sample read buses turn east
NORTH_MARGIN = 20.0
NORTH_CHANNEL = 150.0    # tap selector, mapper and LLR input FIFO under the north band
SOFT_CHANNEL_MAX = 50.0  # channels this narrow between stacked macros are kept for wires
SOFT_COLUMN_MAX = 125.0  # and between macros side by side: the column gap, not the north band's gaps
CORNER_REACH = 40.0      # partial keep-out around each P memory corner
CORNER_DENSITY = 30.0    # percent of the area there that cells may take

SCAN_SWAP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
GRID = 0.005
ROW_HEIGHT = 3.78


def snap(value, step=GRID):
    return round(round(value / step) * step, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path):
    """Instances as (name, master, {pin: net}) of the flat top module."""
    text = Path(path).read_text()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);",
                          re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = []
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in keywords:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances.append((name.lstrip("\\"), master, pins))
    return instances


def find_pads(instances):
    pads = {}
    for name, master, pins in instances:
        if not master.startswith("sg13g2_IOPad"):
            continue
        if "pad" in pins:
            pads[pins["pad"]] = name
        else:
            kind = next((k for k, m in SUPPLY_MASTER.items() if m == master), None)
            if kind is None:
                sys.exit(f"floorplan: pad {name} of {master} has no pad pin and no supply kind")
            side = name.rsplit("_", 1)[-1]
            pads[(kind, side)] = name
    return pads


def find_macros(instances):
    macros = {}
    for name, master, _ in instances:
        if master.startswith("RM_IHPSG13_"):
            wrapper = name.split(".")[-2] if "." in name else name
            macros[wrapper] = (name, master)
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.52, help="size the core afresh at this utilization")
    parser.add_argument("--core-side", type=float, default=FROZEN_CORE_SIDE,
                        help="the core side in um; 0 sizes it from --utilization")
    parser.add_argument("--out", required=True, help="folder for the scripts")
    parser.add_argument("--corner-keepouts", default="u_p0,u_p1",
                        help="wrappers whose macro corners get partial keep-outs, comma separated")
    parser.add_argument("--mouth-keepouts", default="",
                        help="wrappers whose two east corners, at the mouth of their channel, get partial "
                             "keep-outs, comma separated")
    parser.add_argument("--corner-reach", type=float, default=CORNER_REACH,
                        help="reach of each corner keep-out from the corner, um")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances = read_netlist(args.netlist)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # AREA
    cell_area = 0.0
    flops = 0
    for _, master, _ in instances:
        if master.startswith("sg13g2_IOPad") or master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        scan_master = SCAN_SWAP.get(master, master)
        flops += master in SCAN_SWAP
        width, height = sizes[scan_master]
        cell_area += width * height
    macros = find_macros(instances)
    if len(macros) != 9:
        sys.exit(f"floorplan: expected nine SRAMs, found {sorted(macros)}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for _, m in macros.values())
    core_side = math.sqrt(cell_area / args.utilization + macro_area)
    needed = WEST_FIFO_STRIP + sizes[SRAM_1P][0] + COLUMN_GAP + sizes[SRAM_2P][0] + 2 * HALO + 100.0
    if args.core_side:
        core_side = args.core_side
    elif core_side < needed:
        sys.exit(f"floorplan: a core of {core_side:.0f} um is too narrow for the macro plan ({needed:.0f} um)")
    core_side = snap(core_side, 2 * ROW_HEIGHT)

    pad_depth = sizes["sg13g2_IOPadIn"][1]
    ring_depth = SEAL_RING_OFFSET + BOND_PAD + pad_depth
    core_low = snap(ring_depth + CORE_RING_SPACE, 1.0)
    die_side = snap(2 * core_low + core_side, 1.0)
    core_high = snap(core_low + core_side)
    utilization = cell_area / (core_side * core_side - macro_area)

    # DIE AND CORE
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_side} {die_side}\n"
        f"export CORE_AREA = {core_low} {core_low} {core_high} {core_high}\n")
    (out / "floorplan.txt").write_text(
        f"cells_scan_area_um2 {cell_area:.0f}\nflops {flops}\nmacro_area_um2 {macro_area:.0f}\n"
        f"core_side_um {core_side:.1f}\ndie_side_um {die_side:.1f}\npad_ring_depth_um {ring_depth:.0f}\n"
        f"utilization_pct {100 * utilization:.1f}\n")

    # PADS
    pads = find_pads(instances)
    placed_pads = []
    lines = ["set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]", "",
             "add_global_connection -net VDD -pin_pattern {^vdd$} -power",
             "add_global_connection -net VSS -pin_pattern {^vss$} -ground",
             "add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power",
             "add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground", "",
             "make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)",
             "make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)",
             "make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
             "-offset $io_offset", ""]
    for side, order in PAD_ORDER.items():
        names = []
        for entry in order:
            key = (entry, SIDE_SUFFIX[side]) if entry in SUPPLY_MASTER else entry
            if key not in pads:
                sys.exit(f"floorplan: no pad for {entry} on the {side} side")
            names.append(pads.pop(key))
        placed_pads += names
        lines.append(f"# {side.upper()}")
        lines.append(f"place_pads -row {ROW[side]} \\\n  " + " \\\n  ".join(names))
        lines.append("")
    if pads:
        sys.exit(f"floorplan: pads outside the plan: {sorted(map(str, pads))}")
    lines += ["place_corners sg13g2_Corner", "",
              "set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 "
              "sg13g2_Filler400 sg13g2_Filler200}"]
    lines += [f"place_io_fill -row {row} {{*}}$io_fillers" for row in ROW.values()]
    lines += ["connect_by_abutment", "",
              "set bond_offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]"]
    lines += [f"place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset $bond_offset {name}"
              for name in placed_pads]
    lines += ["", "remove_io_rows", ""]
    (out / "pads.tcl").write_text("\n".join(lines))

    # MACRO PLAN
    w1, h1 = sizes[SRAM_1P]
    w2, h2 = sizes[SRAM_2P]
    x0 = y0 = core_low
    top = core_high
    places = {}
    west_x = x0 + WEST_FIFO_STRIP
    y = y0 + SOUTH_STRIP
    for lower, upper in (("u_sample0", "u_sample1"), ("u_sample2", "u_sample3")):
        places[lower] = (west_x, y, "MX")
        places[upper] = (west_x, y + h1 + SAMPLE_CHANNEL, "R0")
        y += 2 * h1 + SAMPLE_CHANNEL + PAIR_GAP
    west_top = y - PAIR_GAP
    north_y = top - NORTH_MARGIN - h1
    gap = (core_side - 3 * w1) / 4
    for index, name in enumerate(("u_energy", "u_soft", "u_snapshot")):
        places[name] = (x0 + gap + index * (w1 + gap), north_y, "R0")
    centre_x = west_x + w1 + COLUMN_GAP
    p0_y = north_y - NORTH_CHANNEL - h2
    places["u_p1"] = (centre_x, y0 + SOUTH_STRIP, "MX")
    places["u_p0"] = (centre_x, p0_y, "R0")
    if west_top > north_y - NORTH_CHANNEL or p0_y < y0 + SOUTH_STRIP + h2 + 200:
        sys.exit("floorplan: the core is too short for the macro plan")

    lines = ["set block [ord::get_db_block]"]
    for wrapper, (x, y, orient) in sorted(places.items()):
        if wrapper not in macros:
            sys.exit(f"floorplan: no SRAM in {wrapper}")
        inst = macros[wrapper][0]
        lines.append(f"place_macro -macro_name {{{inst}}} -location {{{snap(x)} {snap(y)}}} "
                     f"-orientation {orient}")
    lines.append("")

    # KEEP-OUTS
    rects = []
    for wrapper, (x, y, _) in sorted(places.items()):
        width, height = sizes[macros[wrapper][1]]
        rects.append((wrapper, x, y, x + width, y + height))
    lines.append("# HALOS")
    for wrapper, lx, ly, ux, uy in rects:
        lines.append(f"odb::dbBlockage_create $block {dbu(lx - HALO)} {dbu(ly - HALO)} "
                     f"{dbu(ux + HALO)} {dbu(uy + HALO)}")
    lines.append("")
    lines.append("# ROUTING CHANNELS")
    lines.append("# Narrow channels between macros are kept for wires: the placer fills them otherwise, and")
    lines.append("# global routing overflows at their mouths.")
    for channel in soft_channels(rects):
        lines.append("set blockage [odb::dbBlockage_create $block " + " ".join(dbu(v) for v in channel) + "]")
        lines.append("$blockage setSoft")
    lines.append("")
    lines.append("# P MEMORY CORNERS")
    lines.append("# Wires between the logic under u_p1 or over u_p0 and the centre turn round these corners,")
    lines.append("# beside the P memories' own pins, so the cells there are kept sparse.")
    keepouts = args.corner_keepouts.split(",") if args.corner_keepouts else []
    unknown = [name for name in keepouts if name not in places]
    if unknown:
        sys.exit(f"floorplan: no macro in {', '.join(unknown)} for a corner keep-out")
    if keepouts != ["u_p0", "u_p1"]:
        lines.append(f"# Corners kept sparse here: {', '.join(keepouts)}, {args.corner_reach:g} um from each corner.")
    mouths = args.mouth_keepouts.split(",") if args.mouth_keepouts else []
    unknown = [name for name in mouths if name not in places]
    if unknown:
        sys.exit(f"floorplan: no macro in {', '.join(unknown)} for a mouth keep-out")
    if mouths:
        lines.append(f"# Channel mouths kept sparse too: the east corners of {', '.join(mouths)}, where the wires")
        lines.append("# of both macros of a pair leave their channel beside the cells that serve them.")
    for wrapper, lx, ly, ux, uy in rects:
        corners = ((lx, ly), (ux, ly), (lx, uy), (ux, uy)) if wrapper in keepouts else ()
        if wrapper in mouths:
            corners = tuple(dict.fromkeys(corners + ((ux, ly), (ux, uy))))
        for cx, cy in corners:
            reach = args.corner_reach
            box = (max(cx - reach, x0), max(cy - reach, y0),
                   min(cx + reach, top), min(cy + reach, top))
            lines.append("set blockage [odb::dbBlockage_create $block " + " ".join(dbu(v) for v in box) + "]")
            lines.append(f"$blockage setMaxDensity {CORNER_DENSITY}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    with open(out / "floorplan.txt", "a") as report:
        for wrapper, (x, y, orient) in sorted(places.items()):
            report.write(f"macro {wrapper} {macros[wrapper][0]} {snap(x)} {snap(y)} {orient}\n")
    print((out / "floorplan.txt").read_text(), end="")


def dbu(value):
    return str(int(round(value * 1000)))


def soft_channels(rects):
    """Gaps between facing macro edges no wider than SOFT_CHANNEL_MAX (stacked) or SOFT_COLUMN_MAX
    (side by side), less the halos; a column runs the full height of both macros."""
    channels = []
    for i, (_, alx, aly, aux, auy) in enumerate(rects):
        for _, blx, bly, bux, buy in rects[i + 1:]:
            overlap_x = (max(alx, blx), min(aux, bux))
            overlap_y = (max(aly, bly), min(auy, buy))
            if overlap_x[1] - overlap_x[0] > 50:
                low, high = (auy, bly) if auy <= bly else (buy, aly)
                if 0 < high - low <= SOFT_CHANNEL_MAX and high - low > 2 * HALO:
                    channels.append((overlap_x[0], low + HALO, overlap_x[1], high - HALO))
            if overlap_y[1] - overlap_y[0] > 50:
                low, high = (aux, blx) if aux <= blx else (bux, alx)
                if 0 < high - low <= SOFT_COLUMN_MAX and high - low > 2 * HALO:
                    # The whole taller side and its halo, so that no cells gather at the ends.
                    channels.append((low + HALO, min(aly, bly) - HALO, high - HALO, max(auy, buy) + HALO))
    return channels


if __name__ == "__main__":
    main()
