#!/usr/bin/env python3
"""A floorplan picture of a routed DEF: pad ring, power grid, macros and standard-cell density."""
import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

TILE = 40.0  # um, side of a density tile
LABEL_HEIGHT = 50.0  # um
ROW_HEIGHT = 3780  # nm, the kit's core site
DENSITY_STEPS = [0.2, 0.4, 0.6, 0.8]
WITHOUT_LOGIC = re.compile(r"sg13g2_(fill|decap)_")
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Filler|Corner)")
BOND_PAD = "bondpad_70x70"

# LAYERS
# Drawn in this order, each over the ones before: name, fill and frame colour, dither pattern
# (0 solid, 1 hollow), frame width in pixels
STYLE = [
    ("die", 0xFFFFFF, 0x303030, 1, 2),
    ("density0", 0xF1F6EC, 0xF1F6EC, 0, 0),
    ("density1", 0xD4E6C3, 0xD4E6C3, 0, 0),
    ("density2", 0xA9CE8C, 0xA9CE8C, 0, 0),
    ("density3", 0x74AE55, 0x74AE55, 0, 0),
    ("density4", 0x3E7F2A, 0x3E7F2A, 0, 0),
    ("pad", 0xC8C8C8, 0x808080, 0, 1),
    ("bond", 0xE0B040, 0x8A6A10, 0, 1),
    ("TopMetal1", 0xE05030, 0xE05030, 0, 0),
    ("TopMetal2", 0x3050C0, 0x3050C0, 0, 0),
    ("macro", 0x56607A, 0x101010, 0, 3),
    ("label", 0xFFFFFF, 0xFFFFFF, 0, 0),
    ("key", 0x303030, 0x303030, 0, 0),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    die = None
    rows = []
    components = []
    straps = []
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(TopMetal[12])\s+(\d+)\s+(?:\+ SHAPE \w+\s+)?(\(.*?\))\s*(\(.*?\))")
    pending = ""
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("ROW "):
            fields = line.split()
            rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("SPECIALNETS "):
            section = "special"
        elif line.startswith("END "):
            if section == "components" and pending:
                sys.exit(f"layout_map: unparsed component {pending.strip()}")
            section = None
        elif section == "components":
            pending += line
            if pending.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 pending, re.S)
                if not match:
                    sys.exit(f"layout_map: unparsed component {pending.strip()}")
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
                pending = ""
        elif section == "special":
            match = wire.search(line)
            if match and int(match.group(2)) > 0:
                (x0, y0), (x1, y1) = point.findall(match.group(3))[0], point.findall(match.group(4))[0]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                straps.append((match.group(1), int(match.group(2)), int(x0), int(y0), int(x1), int(y1)))
    if die is None or not rows or not components:
        sys.exit(f"layout_map: {path} lacks a die area, rows or components")
    return die, rows, components, straps


def short_name(name):
    unit = name.replace("u_core.", "").replace(".u_sram", "").replace("u_", "")
    if re.fullmatch(r"p\d", unit):
        return unit.upper()
    return re.sub(r"(\D)(\d+)$", r"\1 \2", unit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, rows, components, straps = read_def(args.def_file)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layer = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(STYLE, 1)}
    die_box = kdb.Box(*die)
    top.shapes(layer["die"]).insert(die_box)

    # CELLS
    tile = round(TILE * 1000)
    cell_area = collections.Counter()
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"layout_map: no LEF size for {master}")
        width, height = (round(value * 1000) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13"):
            macros.append((name, box))
        elif master == BOND_PAD:
            top.shapes(layer["bond"]).insert(box)
        elif PAD_CELLS.match(master):
            top.shapes(layer["pad"]).insert(box)
        elif not WITHOUT_LOGIC.match(master):
            cell_area[(box.center().x // tile, box.center().y // tile)] += box.area()

    # DENSITY
    # Each tile's cell area is taken against the rows it holds, so that tiles beside a macro or at
    # the core edge are not shown emptier than they are.
    row_area = collections.Counter()
    for x, y, sites, step in rows:
        right = x + sites * step
        column = x // tile
        while column * tile < right:
            left_edge = max(x, column * tile)
            right_edge = min(right, (column + 1) * tile)
            row_area[(column, y // tile)] += (right_edge - left_edge) * ROW_HEIGHT
            column += 1
    regions = [kdb.Region() for _ in range(len(DENSITY_STEPS) + 1)]
    for key, area in row_area.items():
        if area < 0.25 * tile * tile:
            continue
        density = cell_area[key] / area
        step = sum(density >= limit for limit in DENSITY_STEPS)
        regions[step].insert(kdb.Box(key[0] * tile, key[1] * tile, (key[0] + 1) * tile, (key[1] + 1) * tile))
    for step, region in enumerate(regions):
        top.shapes(layer[f"density{step}"]).insert(region.merged())

    # POWER GRID
    for metal, width, x0, y0, x1, y1 in straps:
        half = width // 2
        top.shapes(layer[metal]).insert(kdb.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                max(x0, x1) + half, max(y0, y1) + half))

    # MACROS
    font = kdb.TextGenerator.default_generator()
    for name, box in macros:
        top.shapes(layer["macro"]).insert(box)
        text = font.text(short_name(name), layout.dbu, LABEL_HEIGHT / font.dheight())
        text.move(box.center() - text.bbox().center())
        top.shapes(layer["label"]).insert(text)

    # LEGEND
    # One line under the die: the density steps, then a swatch of each top metal.
    swatch = round(LABEL_HEIGHT * 1000)
    gap = swatch // 3
    x = die_box.left
    y = die_box.bottom - 3 * swatch

    def legend_text(words):
        nonlocal x
        text = font.text(words, layout.dbu, 0.8 * LABEL_HEIGHT / font.dheight())
        text.move(x - text.bbox().left, y + swatch // 2 - text.bbox().center().y)
        top.shapes(layer["key"]).insert(text)
        x = text.bbox().right + gap

    def legend_swatch(name):
        nonlocal x
        top.shapes(layer[name]).insert(kdb.Box(x, y, x + swatch, y + swatch))
        x += swatch + gap // 2

    legend_text("CELL DENSITY 0")
    for step in range(len(DENSITY_STEPS) + 1):
        legend_swatch(f"density{step}")
    x += gap // 2
    legend_text("100%")
    x += 2 * gap
    legend_swatch("TopMetal1")
    legend_text("TOPMETAL1")
    x += 2 * gap
    legend_swatch("TopMetal2")
    legend_text("TOPMETAL2")

    # PICTURE
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, fill, frame, dither, width) in enumerate(STYLE, 1):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = die_box.width() // 100
    frame = kdb.Box(die_box.left - margin, y - margin, die_box.right + margin, die_box.top + margin)
    view.zoom_box(kdb.DBox(frame) * layout.dbu)
    view.save_image(args.out, args.size, round(args.size * frame.height() / frame.width()))
    print(f"layout_map: {len(macros)} macros, {len(straps)} TopMetal straps, {len(row_area)} tiles -> {args.out}")


if __name__ == "__main__":
    main()
