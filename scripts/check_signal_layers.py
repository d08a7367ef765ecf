#!/usr/bin/env python3
"""Every routed wire and via of the regular nets of a DEF lies on the signal layers."""
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA = re.compile(r"^Via(\d)")


def fail(message):
    print(f"SIGNAL LAYERS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--top", default="Metal5", choices=LAYERS)
    args = parser.parse_args()
    allowed = set(LAYERS[:LAYERS.index(args.top) + 1])

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not match:
        fail(f"no NETS section in {args.def_file}")

    # WIRES
    layers = {}
    above = {}
    for statement in match.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            layers[layer] = layers.get(layer, 0) + 1
            if layer not in allowed:
                above.setdefault(name.group(1), layer)
        for via in re.findall(r"\)\s+(\w*Via\w*)", statement):
            level = VIA.match(via)
            if not level or int(level.group(1)) >= LAYERS.index(args.top) + 1:
                above.setdefault(name.group(1), via)

    if not layers:
        fail(f"no routed wire in the NETS section of {args.def_file}")
    print("wire segments by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    if above:
        examples = ", ".join(f"{net} on {layer}" for net, layer in list(above.items())[:5])
        fail(f"{len(above)} regular nets above {args.top}: {examples}")
    print(f"SIGNAL LAYERS PASS: every regular net routes on Metal1 to {args.top}")


if __name__ == "__main__":
    main()
