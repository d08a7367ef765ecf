"""Writes a copy of a placed DEF in which the first cell after the scan_en pad inverts where it
buffered, or buffers where it inverted, as a bad case for scripts/check_floorplan.py."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
first = re.search(r"\( u_pad_scan_en p2c \) \( (\S+) A \)", text)
if not first:
    sys.exit("flip_scan_enable: scan_en pad drives no buffer or inverter")
cell = re.escape(first.group(1))
component = re.search(rf"^(    - {cell} sg13g2_)(buf|inv)_(\d+)", text, re.M)
if not component:
    sys.exit(f"flip_scan_enable: {first.group(1)} is neither a buffer nor an inverter")

old_pin, new_master, new_pin = ("X", "inv", "Y") if component.group(2) == "buf" else ("Y", "buf", "X")
text = text[:component.start()] + f"{component.group(1)}{new_master}_{component.group(3)}" + text[component.end():]
text, count = re.subn(rf"\( {cell} {old_pin} \)", f"( {first.group(1)} {new_pin} )", text)
if count != 1:
    sys.exit(f"flip_scan_enable: {count} nets on {first.group(1)} {old_pin}")
open(args.out, "w").write(text)
print(f"{first.group(1)}: {component.group(2)} made {new_master}")
