#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LOCKUP = "sg13g2_dllrq_1"
# Cells that repair may put on a chain's wires: buffers (A to X) and inverters (A to Y), in pairs.
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd\d|dlygate|clkbuf)_")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_")
CHAINS = 8


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    pins_of_net = {}
    with open(path) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"check_scan_chains: no COMPONENTS or NETS section in {path}")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        masters[unescape(match.group(1))] = match.group(2)
    for statement in nets.group(1).split(";"):
        header = re.match(r"\s*- (\S+)", statement)
        if not header:
            continue
        # Routing follows the first '+'; connections come before it.
        connections = statement.split("\n+")[0].split(" + ")[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        pins_of_net[unescape(header.group(1))] = pins
    return masters, pins_of_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain order written at stitching")
    parser.add_argument("--order-out", help="traced order, lockup latches included, for the shift simulation")
    args = parser.parse_args()

    masters, pins_of_net = read_def(args.def_file)
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for pin in pins:
            net_of_pin[pin] = net

    def next_on_chain(net):
        """Scan inputs, lockup latch inputs and mux inputs reached from a net through buffers and
        inverters, each with the count of inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in pins_of_net.get(current, []):
                master = masters.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((inst, inversions))
                elif master == LOCKUP and pin == "D":
                    found.append((inst, inversions))
                elif re.match(r"^u_scan_out_mux\d\.u_cell$", inst) and pin == "A1":
                    found.append((inst, inversions))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = net_of_pin.get((inst, "X"))
                    if output:
                        pending.append((output, inversions))
                elif INVERTER.match(master) and pin == "A":
                    output = net_of_pin.get((inst, "Y"))
                    if output:
                        pending.append((output, inversions + 1))
        return found

    expected = {}
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                expected[int(fields[0])] = [unescape(name) for name in fields[1:] if name != "LOCKUP"]
    if sorted(expected) != list(range(CHAINS)):
        sys.exit(f"check_scan_chains: {args.chains} lists chains {sorted(expected)}, not 0 to {CHAINS - 1}")

    errors = []
    on_chain = {}
    lengths = []
    latches = 0
    traced = []
    for chain in range(CHAINS):
        start = net_of_pin.get((f"u_pad_llr_in_data_{chain}", "p2c"))
        if start is None:
            errors.append(f"chain {chain}: pad u_pad_llr_in_data_{chain} has no p2c net")
            continue
        net = start
        registers = []
        last_register = None
        while True:
            successors = next_on_chain(net)
            if len(successors) != 1:
                errors.append(f"chain {chain}: after {last_register or 'scan_in'} {len(successors)} next cells "
                              f"{[cell for cell, _ in successors[:4]]}")
                break
            cell, inversions = successors[0]
            if inversions % 2:
                errors.append(f"chain {chain}: the link into {cell} inverts the scan data")
            if cell.startswith("u_scan_out_mux"):
                if cell != f"u_scan_out_mux{chain}.u_cell":
                    errors.append(f"chain {chain}: ends at {cell}")
                break
            traced.append((chain, cell, masters[cell]))
            if masters[cell] == LOCKUP:
                latches += 1
                net = net_of_pin.get((cell, "Q"))
                continue
            if cell in on_chain:
                errors.append(f"chain {chain}: {cell} is already on chain {on_chain[cell]}")
                break
            on_chain[cell] = chain
            registers.append(cell)
            last_register = cell
            net = net_of_pin.get((cell, "Q"))
            if net is None:
                errors.append(f"chain {chain}: {cell} has no Q net")
                break
        lengths.append(len(registers))
        if last_register and "sync_q1" in last_register:
            errors.append(f"chain {chain} ends on a synchronizer's first stage {last_register}")
        if registers != expected[chain]:
            errors.append(f"chain {chain}: order differs from {args.chains} ({len(registers)} traced, {len(expected[chain])} listed)")

    flops = [inst for inst, master in masters.items() if SCAN_FLOP.match(master)]
    missing = [inst for inst in flops if inst not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan registers on no chain, e.g. {missing[:3]}")
    if not flops:
        errors.append("no scan registers in the layout")

    if args.order_out:
        with open(args.order_out, "w") as handle:
            position = {}
            for chain, cell, master in traced:
                position[chain] = position.get(chain, -1) + 1
                handle.write(f"{chain} {position[chain]} {cell} {master}\n")

    print(f"check_scan_chains: {len(flops)} scan registers, {len(on_chain)} on chains, lengths {lengths}, "
          f"{latches} lockup latches")
    if errors:
        print("\n".join(errors[:20]))
        sys.exit(1)
    print("check_scan_chains: every register is on exactly one chain, in the stitched order")


if __name__ == "__main__":
    main()
