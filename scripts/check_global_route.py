#!/usr/bin/env python3
"""Global route overflow from the router's log: the last round's overflow must be zero.

The router logs 'Overflow: N tracks on M gcell edges' after each round of rip-up and reroute, the
last of which stands. A log without such a line fails, as does one whose last round left tracks.
"""
import argparse
import re
import sys
from pathlib import Path

ROUND = re.compile(r"Overflow: (\d+) tracks on (\d+) gcell edges")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the global route stage's log")
    args = parser.parse_args()
    try:
        rounds = [match for line in Path(args.log).read_text().splitlines()
                  if "Overflow of the first routes" not in line and (match := ROUND.search(line))]
    except OSError as error:
        print(f"global route: cannot read the log: {error}")
        return 1
    if not rounds:
        print(f"global route: no overflow line in {args.log}")
        return 1
    tracks, edges = int(rounds[-1].group(1)), int(rounds[-1].group(2))
    print(f"global route: {tracks} tracks over capacity on {edges} gcell edges after {len(rounds)} rounds")
    return 0 if tracks == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
