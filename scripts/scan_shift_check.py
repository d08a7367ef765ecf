#!/usr/bin/env python3
"""Shift a random pattern through the eight scan chains of a gate netlist and check each chain's length."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP = "sg13g2_dllrq_1"
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+): (\d+) bits compared, (\d+) mismatches$")
ROOT = Path(__file__).resolve().parent.parent
FLOW = "build/route/flow"


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chain_order(path):
    """Scan registers per chain from the traced order; lockup latches take no shift cycle."""
    registers = {chain: [] for chain in range(CHAINS)}
    positions = {chain: 0 for chain in range(CHAINS)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: not 'chain position instance cell': {line.strip()}")
            chain, position, instance, cell = int(fields[0]), int(fields[1]), fields[2], fields[3]
            if chain not in registers:
                fail(f"{path}:{number}: chain {chain} outside 0 to {CHAINS - 1}")
            if position != positions[chain]:
                fail(f"{path}:{number}: chain {chain} position {position}, expected {positions[chain]}")
            positions[chain] += 1
            if SCAN_FLOP.match(cell):
                registers[chain].append(instance)
            elif cell != LOCKUP:
                fail(f"{path}:{number}: cell {cell} is neither a scan flop nor a lockup latch")
    empty = [chain for chain, names in registers.items() if not names]
    if empty:
        fail(f"{path}: no registers on chains {empty}")
    return registers


def netlist_instances(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*sg13g2_\w+\s+\\?(\S+)\s*\(", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=f"{FLOW}/results/ihp-sg13g2/lofoten_tdfe/route/6_final.v")
    parser.add_argument("--chains", default=f"{FLOW}/scan/chain_order.txt", help="traced chain order")
    parser.add_argument("--out", default="build/scan_shift/run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", type=int, metavar="CHAIN",
                        help="give CHAIN one register too many; the check must then fail on that chain")
    args = parser.parse_args()
    os.chdir(ROOT)

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    registers = read_chain_order(args.chains)
    instances = netlist_instances(args.netlist)
    absent = [name for names in registers.values() for name in names if name not in instances]
    if absent:
        fail(f"{len(absent)} registers of {args.chains} are not in {args.netlist}, e.g. {absent[:3]}")

    lengths = [len(registers[chain]) for chain in range(CHAINS)]
    if args.case is not None:
        if args.case not in range(CHAINS):
            fail(f"no chain {args.case}")
        lengths[args.case] += 1
    print(f"netlist {args.netlist}, chains {args.chains}, lengths {lengths}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    plusargs = " ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths))
    command = ["make", "-f", "tb/Makefile", "scan-shift", f"SCAN_NETLIST={args.netlist}", f"SCAN_DIR={out}",
               f"SCAN_PLUSARGS={plusargs} +seed={args.seed}", f"SEED={args.seed}"]
    run = subprocess.run(command, capture_output=True, text=True)
    log = out / "shift.log"
    if not log.is_file() or log.stat().st_size == 0:
        fail(f"no simulation log in {log}: {(run.stderr or run.stdout).strip()[-300:]}")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]

    results = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for line in [line for line in lines if line.startswith("ERROR")][:16]:
        print(line)
    if sorted(results) != list(range(CHAINS)):
        fail(f"{log} reports chains {sorted(results)}, not 0 to {CHAINS - 1}")
    print("chain  length  compared  mismatches")
    for chain in range(CHAINS):
        length, compared, mismatches = results[chain]
        print(f"{chain:5}  {length:6}  {compared:8}  {mismatches:10}")
        if length != lengths[chain]:
            fail(f"chain {chain} ran with length {length}, not {lengths[chain]}")
    failed = [chain for chain in range(CHAINS) if results[chain][2] > 0 or results[chain][1] == 0]

    if args.case is not None:
        if args.case in failed:
            print(f"SCAN SHIFT CASE PASS: chain {args.case} with one register too many fails")
            sys.exit(0)
        print(f"SCAN SHIFT CASE FAIL: chain {args.case} with one register too many passes")
        sys.exit(1)
    if run.returncode != 0:
        fail(f"the simulator exited with status {run.returncode}, see {log}")
    if failed:
        fail(f"chains {failed} do not return the pattern after their length, see {log}")
    if lines[-1] != "BENCH PASS":
        fail(f"no BENCH PASS at the end of {log}")
    print(f"SCAN SHIFT PASS: every chain returns the pattern after exactly its length ({log})")


if __name__ == "__main__":
    main()
