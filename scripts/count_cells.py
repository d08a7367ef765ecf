#!/usr/bin/env python3

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}

masters = Counter(m.group(1) for m in INSTANCE.finditer(open(sys.argv[1]).read())
                  if m.group(1) not in KEYWORDS)
kinds = Counter()
for master, count in masters.items():
    if master.startswith("sg13g2_IOPad"):
        kinds["pads"] += count
    elif master.startswith("RM_IHPSG13_"):
        kinds["macros"] += count
    elif re.match(r"sg13g2_(buf|dlygate)", master):
        kinds["buffers"] += count
    elif master in ("sg13g2_tiehi", "sg13g2_tielo"):
        kinds["ties"] += count
    else:
        kinds["logic"] += count
        if re.match(r"sg13g2_s?df", master):
            kinds["flops"] += count
        if "lgcp" in master:
            kinds["clock_gates"] += count

for kind in ("logic", "flops", "clock_gates", "buffers", "ties", "pads", "macros"):
    print(f"{kind} {kinds[kind]}")
print(f"all {sum(masters.values())}")
