#!/usr/bin/env python3
import argparse
import itertools
import sys

CHAINS = 8
STRIPE_UM = 30.0


def split_even(flops, parts):
    """Cut the registers into parts of equal count, always across the wider side."""
    if parts == 1:
        return [flops]
    xs = [f[1] for f in flops]
    ys = [f[2] for f in flops]
    axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
    ordered = sorted(flops, key=lambda f: (f[axis], f[3 - axis]))
    left_parts = parts // 2
    cut = round(len(ordered) * left_parts / parts)
    return split_even(ordered[:cut], left_parts) + split_even(ordered[cut:], parts - left_parts)


def centroid(flops):
    return (sum(f[1] for f in flops) / len(flops), sum(f[2] for f in flops) / len(flops))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def serpentine(flops, start, from_low, forward):
    """Walk the registers in stripes along the longer side."""
    xs = [f[1] for f in flops]
    ys = [f[2] for f in flops]
    across, along = (2, 1) if max(xs) - min(xs) >= max(ys) - min(ys) else (1, 2)
    low = min(f[across] for f in flops)
    high = max(f[across] for f in flops)
    stripes = {}
    for flop in flops:
        offset = flop[across] - low if from_low else high - flop[across]
        stripes.setdefault(int(offset // STRIPE_UM), []).append(flop)
    order = []
    for index in sorted(stripes):
        order += sorted(stripes[index], key=lambda f: f[along], reverse=not forward)
        forward = not forward
    return order


def best_walk(flops, start, finish):
    """The serpentine, of the four that start in a corner, nearest start and finish."""
    walks = [serpentine(flops, start, from_low, forward) for from_low in (True, False) for forward in (True, False)]
    return min(walks, key=lambda walk: distance(start, walk[0][1:3]) + distance(walk[-1][1:3], finish))


def off_first_stage(segment):
    """A walk whose last register is a synchronizer's first stage ends on another register instead:
    whatever follows, a lockup latch or the scan-out mux, would be a second load on that stage."""
    if "sync_q1" not in segment[-1][0]:
        return segment
    movable = [flop for flop in segment if "sync_q1" not in flop[0]]
    if not movable:
        sys.exit(f"scan_order: a walk of {len(segment)} registers holds only synchronizer first stages")
    segment = [flop for flop in segment if flop is not movable[-1]]
    return segment + [movable[-1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = []
    with open(args.flops) as handle:
        for line in handle:
            name, x, y, tree = line.split()
            flops.append((name, float(x), float(y), tree))
    ports = {}
    with open(args.ports) as handle:
        for line in handle:
            index, in_x, in_y, out_x, out_y = line.split()
            ports[int(index)] = ((float(in_x), float(in_y)), (float(out_x), float(out_y)))
    if len(ports) != CHAINS or len(flops) < CHAINS:
        sys.exit(f"scan_order: {len(ports)} chain ends and {len(flops)} registers")

    groups = split_even(flops, CHAINS)
    centres = [centroid(group) for group in groups]

    # Each region goes to the chain whose pads it lies nearest, over all assignments.
    best = None
    for assignment in itertools.permutations(range(CHAINS)):
        cost = sum(distance(ports[chain][0], centres[group]) + distance(centres[group], ports[chain][1])
                   for chain, group in enumerate(assignment))
        if best is None or cost < best[0]:
            best = (cost, assignment)

    # Each chain ends on the io_clk register nearest its scan-out mux. In shift that tree is the
    # earliest, which the output pad's 12 ns tester budget needs.
    taken = set()
    tails = {}
    io_flops = [flop for flop in flops if flop[3] == "io_clk" and "sync_q1" not in flop[0]]
    for chain in range(CHAINS):
        candidates = [flop for flop in io_flops if flop[0] not in taken]
        if candidates:
            tail = min(candidates, key=lambda flop: distance(flop[1:3], ports[chain][1]))
            taken.add(tail[0])
            tails[chain] = tail

    lines = []
    lengths = []
    latches = 0
    for chain, group in enumerate(best[1]):
        by_tree = {}
        for flop in groups[group]:
            if flop[0] not in taken:
                by_tree.setdefault(flop[3], []).append(flop)
        here = ports[chain][0]
        elements = []
        last_segment = []
        # Trees follow one another by distance from the chain's input, with a lockup latch
        # between them, and the last walk ends nearest the scan output.
        trees = sorted(by_tree, key=lambda t: distance(here, centroid(by_tree[t])))
        for position, tree in enumerate(trees):
            finish = ports[chain][1] if position == len(trees) - 1 else centroid(by_tree[trees[position + 1]])
            segment = off_first_stage(best_walk(by_tree[tree], here, finish))
            if elements:
                elements.append("LOCKUP")
                latches += 1
            elements += [flop[0] for flop in segment]
            last_segment = segment
            here = (segment[-1][1], segment[-1][2])

        if chain in tails:
            if last_segment and last_segment[-1][3] != "io_clk":
                elements.append("LOCKUP")
                latches += 1
            elements.append(tails[chain][0])
            last_segment = [tails[chain]]

        if "sync_q1" in elements[-1]:
            sys.exit(f"scan_order: chain {chain} ends on a synchronizer's first stage")
        lines.append(f"{chain} " + " ".join(elements))
        lengths.append(sum(1 for element in elements if element != "LOCKUP"))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_order: {len(flops)} registers, chain lengths {lengths}, {latches} lockup latches")


if __name__ == "__main__":
    main()
