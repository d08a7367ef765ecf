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
net = re.search(r"^    - \S+ (\( u_pad_scan_en p2c \).*?);", text, re.M | re.S)
if not net:
    sys.exit("flip_scan_enable: no net on the scan_en pad")
component = None
for name in re.findall(r"\( (\S+) A \)", net.group(1)):
    component = re.search(rf"^(    - {re.escape(name)} sg13g2_)(buf|inv)_(\d+)", text, re.M)
    if component:
        break
if not component:
    sys.exit("flip_scan_enable: scan_en pad drives no buffer or inverter")
first = re.match(r"    - (\S+) ", component.group(0))
cell = re.escape(first.group(1))

old_pin, new_master, new_pin = ("X", "inv", "Y") if component.group(2) == "buf" else ("Y", "buf", "X")
text = text[:component.start()] + f"{component.group(1)}{new_master}_{component.group(3)}" + text[component.end():]
text, count = re.subn(rf"\( {cell} {old_pin} \)", f"( {first.group(1)} {new_pin} )", text)
if count != 1:
    sys.exit(f"flip_scan_enable: {count} nets on {first.group(1)} {old_pin}")
open(args.out, "w").write(text)
print(f"{first.group(1)}: {component.group(2)} made {new_master}")
