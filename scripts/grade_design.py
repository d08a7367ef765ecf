#!/usr/bin/env python3
"""Write the design description of a speed grade from that of the release whose function it keeps.

Release 2.0 is release 1.1's function at another core clock. Its description is release 1.1's
(the ECO copy's design.json, whose files and bench cases lie in the copy) with the core clock's
period and target, and the flow's settings and functional constraints, of the grade. Every bench
run stays, and the sign-off then runs each at the grade's period. The script fails on a clock or
file it does not find.
"""
import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"grade_design: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", type=Path, required=True, help="the design.json of the release whose function is kept")
    parser.add_argument("--clock", default="core_clk", help="the clock port whose period the grade sets")
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    parser.add_argument("--config", required=True, help="the grade's flow settings")
    parser.add_argument("--sdc", action="append", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    design = json.loads(args.base.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        fail(f"{args.base} has {len(clocks)} clocks on port {args.clock}")
    if design["clocks"][0] is not clocks[0]:
        fail(f"{args.clock} is not the first clock, whose period the bench runs take")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    for name in [args.config] + args.sdc:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    design["flow"] = {"config": args.config, "sdc": args.sdc}
    for name in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not Path(name).exists():
            fail(f"{args.base} names {name}, which does not exist")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {args.out}: {args.clock} {args.period:.2f} ns, {len(design['bench']['plusargs'])} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
