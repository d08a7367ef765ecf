#!/usr/bin/env python3

import re
import sys
from pathlib import Path

WIDE = 5.0        # a line wider than this
RUN = 50.0        # side by side for longer than this
SPACING = 5.0     # keeps at least this apart


def rectangles(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("check_tm2_spacing: the DEF has no SPECIALNETS")
    shapes = []
    for statement in section.group(0).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for match in re.finditer(r"(?:ROUTED|NEW) TopMetal2 (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 statement):
            width = int(match.group(1)) / dbu
            x1, y1 = int(match.group(2)) / dbu, int(match.group(3)) / dbu
            x2 = x1 if match.group(4) == "*" else int(match.group(4)) / dbu
            y2 = y1 if match.group(5) == "*" else int(match.group(5)) / dbu
            half = width / 2
            if y1 == y2:
                shapes.append((net, min(x1, x2) - half, y1 - half, max(x1, x2) + half, y1 + half, width))
            else:
                shapes.append((net, x1 - half, min(y1, y2) - half, x1 + half, max(y1, y2) + half, width))
        for match in re.finditer(r"RECT TopMetal2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x1, y1, x2, y2 = (int(v) / dbu for v in match.groups())
            shapes.append((net, x1, y1, x2, y2, min(x2 - x1, y2 - y1)))
    return shapes


def main():
    shapes = rectangles(sys.argv[1])
    faults = []
    for i, a in enumerate(shapes):
        for b in shapes[i + 1:]:
            if max(a[5], b[5]) <= WIDE:
                continue
            for low, high in ((1, 3), (2, 4)):
                # side by side across the other axis
                along = (2, 4) if low == 1 else (1, 3)
                run = min(a[along[1]], b[along[1]]) - max(a[along[0]], b[along[0]])
                gap = max(b[low] - a[high], a[low] - b[high])
                if run > RUN and 0 < gap < SPACING:
                    faults.append(f"{a[0]} and {b[0]}: {gap:.2f} um apart over {run:.1f} um near "
                                  f"({a[1]:.1f}, {a[2]:.1f})")
    print(f"TopMetal2 supply shapes: {len(shapes)}, wide-line spacing faults: {len(faults)}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    return 1 if faults or not shapes else 0


if __name__ == "__main__":
    sys.exit(main())
