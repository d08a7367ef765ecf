#!/usr/bin/env python3
"""Sort the endpoints of flow/endpoint_report.tcl by class of path, with counts, WNS and TNS.

Each report is one mode at one corner. The class is decided in this order: a path from or to a
port, a path from the reset synchronizers or the reset control, an SRAM read by macro type (the
path starts at an SRAM), an SRAM input (the path ends at one), then the unit of the endpoint: the
tap selector, the RLS lanes, the reciprocal and gain unit, the rest of the RLS tracker, the SIC
equalizer, and any other unit by its instance name. Endpoints that pass, by less than the report's
SLACK_MAX, are counted apart as near. The script fails on a report without its closing line, on a
line it cannot read and on counts that disagree.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

P_MEMORIES = ("u_core.u_p0.u_sram", "u_core.u_p1.u_sram")
RESET_SOURCES = ("u_core.u_rst_core_sync.", "u_core.u_rst_io_sync.", "u_core.u_reset_ctrl.", "u_core.u_port_reset.")
ENDPOINT = re.compile(r"^ENDPOINT (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$")
DONE = re.compile(r"^ENDPOINTS DONE setup (\d+) hold (\d+)$")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def classify(end, start):
    if "/" not in end or "/" not in start or ".u_pad" in end or start.startswith("u_pad") or end.startswith("u_pad"):
        return "ports"
    if start.startswith(RESET_SOURCES) or end.endswith("/RESET_B"):
        return "resets"
    source = instance(start)
    if source.endswith(".u_sram"):
        return "SRAM read, 2P (u_p0, u_p1)" if source in P_MEMORIES else "SRAM read, 1P"
    target = instance(end)
    if target.endswith(".u_sram"):
        return "SRAM inputs"
    if target.startswith("u_core.u_tapsel."):
        return "tap selector"
    if target.startswith("u_core.u_rls.g_lane"):
        return "RLS lanes"
    if target.startswith("u_core.u_rls.u_gain."):
        return "reciprocal and gain"
    if target.startswith("u_core.u_rls."):
        return "RLS sums and control"
    if target.startswith("u_core.u_sic."):
        return "SIC equalizer"
    unit = re.match(r"^(u_core\.u_[a-z0-9_]+|[^.]+)", target)
    return f"other: {unit.group(1) if unit else target}"


def read(path):
    rows = []
    done = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("ENDPOINTS DONE"):
            match = DONE.match(line)
            if not match:
                sys.exit(f"{path}: cannot read '{line}'")
            done = {"setup": int(match.group(1)), "hold": int(match.group(2))}
        elif line.startswith("ENDPOINT"):
            match = ENDPOINT.match(line)
            if not match:
                sys.exit(f"{path}: cannot read '{line}'")
            rows.append((match.group(1), float(match.group(2)), match.group(3), match.group(4)))
    if done is None:
        sys.exit(f"{path}: no closing 'ENDPOINTS DONE' line; the report did not finish")
    for kind in ("setup", "hold"):
        if sum(1 for row in rows if row[0] == kind) != done[kind]:
            sys.exit(f"{path}: {kind} endpoints listed do not match the closing count")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="endpoint reports, named MODE_CORNER*.rpt")
    parser.add_argument("--worst", type=int, default=1, help="worst endpoints to name per class")
    args = parser.parse_args()
    total_failing = 0
    for report in args.reports:
        rows = read(report)
        print(f"{Path(report).stem}")
        for kind in ("setup", "hold"):
            classes = defaultdict(list)
            for row in rows:
                if row[0] == kind:
                    classes[classify(row[2], row[3])].append(row)
            failing = sum(1 for row in rows if row[0] == kind and row[1] < 0)
            total_failing += failing
            if not classes:
                print(f"  {kind}: no endpoint listed")
                continue
            print(f"  {kind}: {failing} failing")
            print(f"    {'class':32} {'failing':>7} {'WNS ns':>8} {'TNS ns':>8} {'near':>5}  worst endpoint (start)")
            order = sorted(classes.items(), key=lambda item: min(row[1] for row in item[1]))
            for name, members in order:
                fails = [row for row in members if row[1] < 0]
                worst = min(members, key=lambda row: row[1])
                tns = sum(row[1] for row in fails)
                wns = f"{worst[1]:8.3f}"
                print(f"    {name:32} {len(fails):7d} {wns} {tns:8.3f} {len(members) - len(fails):5d}  "
                      f"{worst[2]} ({worst[3]})")
    print(f"failing endpoints in all reports: {total_failing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
