#!/usr/bin/env python3
"""Order the flops of one scan chain by clock branch and location.

Reads lines "index x y gate leaf" (x and y in um) and writes the indexes in
chain order. The order is a nearest-neighbour walk from the first line's
flop, in which each step costs its Manhattan length plus a penalty when it
leaves the current leaf net and a larger one when it leaves the current
clock gate: a link inside one leaf shares the whole clock path, so it needs
no hold buffer, while a link between gates shares only the trunk above them.
Flops under a gate named by --last-gate, which the clock reaches earlier than
the rest, end the chain, so that no link runs from an early flop to a late
one.
"""

import argparse
import sys


def walk_from(flops, current, remaining, gate_penalty, leaf_penalty):
    """Extend a walk from a flop over a set of others, nearest step first.

    Equal costs go to the first flop that the set yields.
    """
    walk = []
    while remaining:
        _, x, y, gate, leaf = flops[current]
        best = None
        best_cost = None
        for other in remaining:
            _, ox, oy, ogate, oleaf = flops[other]
            cost = abs(ox - x) + abs(oy - y)
            if ogate != gate:
                cost += gate_penalty
            elif oleaf != leaf:
                cost += leaf_penalty
            if best_cost is None or cost < best_cost:
                best = other
                best_cost = cost
        remaining.discard(best)
        walk.append(best)
        current = best
    return walk


def order(flops, gate_penalty, leaf_penalty, last_gate=None):
    """Walk the flops, leaving those under last_gate to the end."""
    early = set(i for i in range(len(flops)) if flops[i][3] == last_gate)
    if len(early) in (0, len(flops)):
        early = set()
    late = set(range(len(flops)))
    late -= early
    if 0 in late:
        first = 0
    else:
        _, x, y, _, _ = flops[0]
        first = min(sorted(late), key=lambda i: abs(flops[i][1] - x) + abs(flops[i][2] - y))
    late.discard(first)
    walk = [first]
    walk += walk_from(flops, first, late, gate_penalty, leaf_penalty)
    walk += walk_from(flops, walk[-1], early, gate_penalty, leaf_penalty)
    return [flops[i][0] for i in walk]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--gate-penalty", type=float, required=True)
    parser.add_argument("--leaf-penalty", type=float, required=True)
    parser.add_argument("--last-gate", default=None,
                        help="gate key whose flops end the chain (clocked earlier than the rest)")
    args = parser.parse_args()
    flops = []
    with open(args.input) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{args.input}:{number}: expected 5 fields, found {len(fields)}")
            flops.append((fields[0], float(fields[1]), float(fields[2]), fields[3], fields[4]))
    if not flops:
        sys.exit(f"{args.input}: no flops")
    walk = order(flops, args.gate_penalty, args.leaf_penalty, args.last_gate)
    if sorted(walk) != sorted(f[0] for f in flops):
        sys.exit("the walk lost or repeated a flop")
    with open(args.output, "w") as handle:
        handle.write("\n".join(walk) + "\n")


if __name__ == "__main__":
    main()
