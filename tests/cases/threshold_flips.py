#!/usr/bin/env python3
# Threshold bit flips seen by model_extremes

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import generate  # noqa: E402
from tau_model import classify, signed  # noqa: E402


def phases(trees, edges_only):
    """Return (name, configuration, minimum score, grids) for each configuration of model_extremes."""
    found = []
    if not edges_only:
        config = generate.extremes_config(trees)
        minimum_score, boundary = generate.boundary_grids(config)
        grids = [grid for _, grid in generate.extreme_grids() + boundary]
        found.append(("extremes", config, minimum_score, grids))
        grids = [grid for _, grid in generate.extreme_grids()]
        found.append(("saturating", generate.saturating_config(trees), -2048, grids))
    grids = [grid for _, grid in generate.edge_grids()]
    for shape in (0, 1):
        found.append(("edge thresholds %d" % shape, generate.edge_config(trees, shape), -2048, grids))
    return found


def outputs(config, minimum_score, grids):
    return [classify(grid, config, minimum_score) for grid in grids]


def flipped(config, tree, node, bit):
    other = config.copy()
    other.thresholds[tree][node] = signed((config.thresholds[tree][node] & 0xFFFF) ^ (1 << bit), 16)
    return other


def main():
    parser = argparse.ArgumentParser(description="Count the threshold bit flips that change a candidate of model_extremes.")
    parser.add_argument("--trees", type=int, default=4)
    parser.add_argument("--edges-only", action="store_true", help="judge only the two edge threshold phases")
    arguments = parser.parse_args()

    # Work out the unflipped candidates of every phase
    runs = phases(arguments.trees, arguments.edges_only)
    for name, config, minimum_score, grids in runs:
        print("%s: %d crossings, minimum score %d" % (name, len(grids), minimum_score))
    expected = [outputs(config, minimum_score, grids) for _, config, minimum_score, grids in runs]

    # Flip each threshold bit of every tree in every phase
    seen = 0
    total = 0
    for tree in range(arguments.trees):
        for node in range(7):
            bits = []
            for bit in range(16):
                total += 1
                if any(outputs(flipped(config, tree, node, bit), minimum_score, grids) != want
                       for (_, config, minimum_score, grids), want in zip(runs, expected)):
                    seen += 1
                    bits.append(bit)
            print("tree %d node %d: %2d of 16 bits seen %s" % (tree, node, len(bits), bits))
    print("threshold bit flips seen: %d of %d (%.1f%%)" % (seen, total, 100.0 * seen / total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
