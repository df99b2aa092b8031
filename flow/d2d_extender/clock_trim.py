#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_trim.py : picks clock cell flavours against skew at both corners
# ----------------------------------------------------------------------------
"""Reads the sinks and measured swap moves that clock_trim.tcl wrote, and
prints the swaps ("pick CELL MASTER") that a greedy search finds best."""

import argparse
import sys

import numpy as np


def read_moves(path):
    sinks, kinds, swaps = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "sink":
                kinds.append(fields[2])
                sinks.append((float(fields[3]), float(fields[4])))
            elif fields[0] == "swap":
                below = np.array([int(index) for index in fields[5:]], dtype=int)
                swaps.append((fields[1], fields[2], float(fields[3]), float(fields[4]), below))
            else:
                raise SystemExit(f"clock_trim.py: unreadable line: {line.strip()}")
    if not sinks or not swaps:
        raise SystemExit("clock_trim.py: no sinks or no swaps to judge")
    return np.array(sinks), np.array(kinds), swaps


def figures(arrival, registers, partitions):
    """Skew over the registers and spread of the partitions against their
    mean, for each corner."""
    result = []
    for corner in (0, 1):
        own = arrival[registers, corner]
        mean = own.mean()
        part = arrival[partitions, corner]
        skew = own.max() - own.min()
        spread = max(part.max(), mean) - min(part.min(), mean)
        result.append((skew, spread))
    return result


def cost(arrival, registers, partitions, limit):
    """Worst figure against the limit, then their sum, so that a swap that
    leaves the worst alone but eases the others still counts."""
    values = [value for pair in figures(arrival, registers, partitions) for value in pair]
    return (max(max(values) - limit, 0.0), sum(max(value - 0.8 * limit, 0.0) for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("moves")
    parser.add_argument("--limit", type=float, required=True, help="skew and spread limit, ps")
    parser.add_argument("--rounds", type=int, default=60)
    parser.add_argument("--max-slvt", type=int, default=60, help="most cells swapped to SL")
    args = parser.parse_args()

    arrival, kinds, swaps = read_moves(args.moves)
    registers = np.flatnonzero(kinds == "register")
    partitions = np.flatnonzero(kinds == "partition")
    if len(registers) == 0 or len(partitions) == 0:
        raise SystemExit("clock_trim.py: registers or partitions missing")

    for corner, name in ((0, "slow"), (1, "fast")):
        skew, spread = figures(arrival, registers, partitions)[corner]
        print(f"before {name}: skew {skew:.1f} ps, spread {spread:.1f} ps")

    # A cell may change its pick in a later round: its move is then the
    # difference between the new flavour's move and the one taken.
    moves = {}
    for cell, master, late, early, below in swaps:
        moves.setdefault(cell, {})[master] = (late, early, below)
    current = {}
    best = cost(arrival, registers, partitions, args.limit)
    slvt = 0
    for _ in range(args.rounds):
        choice = None
        for cell, options in moves.items():
            taken = current.get(cell)
            base_late, base_early = (options[taken][0], options[taken][1]) if taken else (0.0, 0.0)
            for master, (late, early, below) in options.items():
                if master == taken:
                    continue
                gained_slvt = master.endswith("_SL") - (taken or "").endswith("_SL")
                if slvt + gained_slvt > args.max_slvt:
                    continue
                trial = arrival.copy()
                trial[below, 0] += late - base_late
                trial[below, 1] += early - base_early
                value = cost(trial, registers, partitions, args.limit)
                if value < best and (choice is None or value < choice[0]):
                    choice = (value, cell, master, trial, gained_slvt)
        if choice is None:
            break
        best, cell, master, arrival, gained_slvt = choice
        current[cell] = master
        slvt += gained_slvt

    for cell in sorted(current):
        print(f"pick {cell} {current[cell]}")

    for corner, name in ((0, "slow"), (1, "fast")):
        skew, spread = figures(arrival, registers, partitions)[corner]
        print(f"after {name}: skew {skew:.1f} ps, spread {spread:.1f} ps (predicted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
