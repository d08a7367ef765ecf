#!/usr/bin/env python3
"""Packet mean power from the sign-off's block and idle window runs, against a baseline."""
import argparse
import json
import sys
from pathlib import Path

BLOCK_SHARE = 0.165
IDLE_SHARE = 0.835


def fail(message):
    print(f"PACKET POWER FAIL: {message}")
    sys.exit(1)


def window_power(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{path}: no power_mw figure")
    return float(power)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="the block window's sign-off folder")
    parser.add_argument("--idle", required=True, help="the idle window's sign-off folder")
    parser.add_argument("--baseline-block", type=float, required=True, help="the baseline's block window power, mW")
    parser.add_argument("--baseline-idle", type=float, required=True, help="the baseline's idle window power, mW")
    parser.add_argument("--saving", type=float, default=0.10, help="least share below the baseline's packet mean")
    args = parser.parse_args()

    block = window_power(args.block)
    idle = window_power(args.idle)
    mean = BLOCK_SHARE * block + IDLE_SHARE * idle
    baseline = BLOCK_SHARE * args.baseline_block + IDLE_SHARE * args.baseline_idle
    limit = (1.0 - args.saving) * baseline
    print(f"block {block:.3f} mW, idle {idle:.3f} mW, packet mean {mean:.3f} mW; baseline {baseline:.3f} mW, "
          f"limit {limit:.3f} mW, {100.0 * (1.0 - mean / baseline):.1f}% below")
    if mean > limit:
        fail(f"packet mean {mean:.3f} mW is over {limit:.3f} mW")
    print("PACKET POWER PASS")


if __name__ == "__main__":
    main()
