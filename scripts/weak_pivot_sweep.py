#!/usr/bin/env python3
"""Weak-pivot sweep

Usage: python3 scripts/weak_pivot_sweep.py [--draws N] [--first SEED] [--processes P] [--solve-bits 26]
"""

import argparse
import collections
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import irc_model as m
import selftest

# Solve formats: entry bits, first pivot shift and weight power
FORMATS = {28: (28, -4, 36), 26: (26, -2, 34)}


def set_format(bits):
    m.SOLVE_BITS, m.PIVOT_SHIFT_MIN, m.WEIGHT_POWER = FORMATS[bits]


def figures(args):
    seed, bits = args
    set_format(bits)
    return selftest.weak_pivot_figures(seed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=10000)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--solve-bits", type=int, choices=sorted(FORMATS), default=28)
    args = parser.parse_args()
    print("weak-pivot sweep: draws %d to %d, s%d solve, %d processes"
          % (args.first, args.first + args.draws - 1, args.solve_bits, args.processes), flush=True)

    # Run every draw and keep the failures
    counts = collections.Counter()
    worst = collections.defaultdict(float)
    failed = []
    jobs = [(seed, args.solve_bits) for seed in range(args.first, args.first + args.draws)]
    with multiprocessing.Pool(args.processes) as pool:
        for done, result in enumerate(pool.imap(figures, jobs, chunksize=4), 1):
            counts["clamped"] += result["clamps"] > 0
            counts["saturated"] += result["sat"] > 0
            counts["solve saturations"] += result["saturations"] > 0
            counts["over rms limit"] += result["rms"] > selftest.WEAK_LAYER_RMS_LIMIT
            counts["over own-F limit"] += result["own_worst"] > selftest.WEAK_LAYER_OWN_LIMIT
            counts["float pivot not positive"] += result["float_pivot"] <= 0
            for key in ("rms", "worst", "own_worst"):
                worst[key] = max(worst[key], result[key])
            if not selftest.weak_pivot_passed(result):
                failed.append(result)
                print("FAIL draw %d: rms %.2e, worst %.1f LSB, own F %.1f LSB, CLAMP_COUNT %d, SAT_COUNT %d, "
                      "solve saturations %d" % (result["seed"], result["rms"], result["worst"], result["own_worst"],
                                                result["clamps"], result["sat"], result["saturations"]), flush=True)
            if done % 1000 == 0:
                print("%d draws, %d failed" % (done, len(failed)), flush=True)

    # Summarize
    print("draws with: " + ", ".join("%s %d" % (key, value) for key, value in sorted(counts.items())))
    print("largest rms %.2e, worst layer %.1f LSB against the float MMSE-IRC, %.1f LSB against the own F"
          % (worst["rms"], worst["worst"], worst["own_worst"]))
    print("%s: %d draws, %d failed" % ("PASS" if not failed else "FAIL", args.draws, len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
