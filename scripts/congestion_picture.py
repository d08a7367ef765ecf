#!/usr/bin/env python3
# Global route congestion over the placed core, from the DEF and the router's congestion report.

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (24, 24, 28)
CORE = (44, 44, 52)
MACRO = (120, 120, 130)
SOFT = (60, 90, 60)
PARTIAL = (90, 80, 40)
STRAP = (70, 110, 160)
OVERFLOW = (255, 40, 30)
MARGIN = 40.0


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


def section(text, name):
    match = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"congestion_picture: no {name} section in the DEF")
    return match.group(1)


def read_def(path, sizes):
    text = Path(path).read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / dbu for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                           text, re.M).groups()]
    cells, macros = [], []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+\S+\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not match or match.group(1) not in sizes:
            continue
        master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        if master.startswith("RM_IHPSG13_"):
            macros.append(box)
        elif not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad", "sg13g2_fill")):
            cells.append(box)
    blockages = []
    for statement in section(text, "BLOCKAGES").split(";") if "\nBLOCKAGES" in text else []:
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if "PLACEMENT" in statement and rect:
            kind = "soft" if "SOFT" in statement else "partial" if "PARTIAL" in statement else "hard"
            blockages.append((kind, [int(v) / dbu for v in rect.groups()]))
    straps = []
    stripe = r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+) \)"
    for match in re.finditer(stripe, text):
        width, x, y1, x2, y2 = match.groups()
        if x2 in ("*", x):
            width, x, y1, y2 = (int(v) / dbu for v in (width, x, y1, y2))
            straps.append((x - width / 2, min(y1, y2), x + width / 2, max(y1, y2)))
    return die, cells, macros, blockages, straps


def read_report(path):
    text = Path(path).read_text()
    entries = re.findall(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                         r"\(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not entries:
        sys.exit(f"congestion_picture: no entry of {path} could be read")
    return [(int(over), tuple(float(v) for v in box)) for _, _, over, *box in entries]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=640)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells, macros, blockages, straps = read_def(args.def_file, sizes)
    overflow = read_report(args.report)
    if not cells or not macros:
        sys.exit("congestion_picture: no placed cells or macros in the DEF")

    # CANVAS
    # The core and a margin for the wires to the pads.
    core = [min(b[0] for b in cells + macros), min(b[1] for b in cells + macros),
            max(b[2] for b in cells + macros), max(b[3] for b in cells + macros)]
    die = [core[0] - MARGIN, core[1] - MARGIN, core[2] + MARGIN, core[3] + MARGIN]
    size = args.pixels
    scale = size / max(die[2] - die[0], die[3] - die[1])
    pixels = bytearray(BACKGROUND * (size * size))

    def fill(box, color, blend=1.0, grow=0):
        x0 = max(0, int((box[0] - die[0]) * scale) - grow)
        x1 = min(size, max(x0 + 1, int((box[2] - die[0]) * scale) + grow))
        y0 = max(0, int((die[3] - box[3]) * scale) - grow)
        y1 = min(size, max(y0 + 1, int((die[3] - box[1]) * scale) + grow))
        for y in range(y0, y1):
            for x in range(x0, x1):
                i = 3 * (y * size + x)
                for c in range(3):
                    pixels[i + c] = int(pixels[i + c] * (1 - blend) + color[c] * blend)

    # CELL DENSITY
    # Cell area in bins of 3 by 3 pixels, drawn from dark to light.
    bin_px = 3
    bins = size // bin_px + 1
    area = [0.0] * (bins * bins)
    for box in cells:
        bx = min(bins - 1, max(0, int((box[0] - die[0]) * scale) // bin_px))
        by = min(bins - 1, max(0, int((die[3] - box[1]) * scale) // bin_px))
        area[by * bins + bx] += (box[2] - box[0]) * (box[3] - box[1])
    bin_area = (bin_px / scale) ** 2
    fill(core, CORE)
    for by in range(bins):
        for bx in range(bins):
            share = min(1.0, area[by * bins + bx] / bin_area)
            if share > 0:
                level = int(50 + 150 * share)
                for y in range(by * bin_px, min(size, (by + 1) * bin_px)):
                    for x in range(bx * bin_px, min(size, (bx + 1) * bin_px)):
                        i = 3 * (y * size + x)
                        pixels[i:i + 3] = bytes((level, level, level + 10))

    # FLOORPLAN
    for kind, box in blockages:
        if kind == "soft":
            fill(box, SOFT, 0.5)
        elif kind == "partial":
            fill(box, PARTIAL, 0.5)
    for box in straps:
        fill(box, STRAP, 0.6)
    for box in macros:
        fill(box, MACRO)

    # OVERFLOW
    # Each gcell over capacity is drawn at least seven pixels wide, so that one track shows.
    for over, box in overflow:
        fill(box, OVERFLOW, grow=2 + min(over, 4))

    write_png(args.out, pixels, size, size)
    print(f"{args.out}: {len(overflow)} gcells over capacity by {sum(o for o, _ in overflow)} tracks, "
          f"{len(cells)} cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
