#!/usr/bin/env python3
"""Check that the power windows of the sign-off configurations match the workload run's window times."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (block_from_ns|block_to_ns|idle_to_ns) (-?[0-9.]+)$")
TOLERANCE_NS = 0.01


def fail(message):
    print(f"POWER WINDOWS FAIL: {message}")
    sys.exit(1)


def window(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    power = config.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        fail(f"{path}: no [power] from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the workload run's log with the window probe")
    parser.add_argument("--block", required=True, help="the block window's sign-off configuration")
    parser.add_argument("--idle", required=True, help="the idle window's sign-off configuration")
    args = parser.parse_args()

    figures = {}
    try:
        lines = Path(args.log).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "BENCH PASS" not in lines:
        fail(f"{args.log}: the workload run did not pass")
    missing = {"block_from_ns", "block_to_ns", "idle_to_ns"} - set(figures)
    if missing:
        fail(f"{args.log}: no figure {', '.join(sorted(missing))}")
    if min(figures.values()) < 0:
        fail(f"{args.log}: a window edge was not seen: {figures}")

    expected = {
        args.block: (figures["block_from_ns"], figures["block_to_ns"]),
        args.idle: (figures["block_to_ns"], figures["idle_to_ns"]),
    }
    for path, (start, end) in expected.items():
        configured = window(path)
        if abs(configured[0] - start) > TOLERANCE_NS or abs(configured[1] - end) > TOLERANCE_NS:
            fail(f"{path}: window {configured[0]:.1f} to {configured[1]:.1f} ns, the run gives {start:.1f} to {end:.1f} ns")
        print(f"{path}: {start:.1f} to {end:.1f} ns, {(end - start) / 1e6:.3f} ms")
    print("POWER WINDOWS PASS")


if __name__ == "__main__":
    main()
