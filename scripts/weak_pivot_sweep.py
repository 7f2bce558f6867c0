#!/usr/bin/env python3
"""Weak-pivot sweep

Usage: python3 scripts/weak_pivot_sweep.py [--draws N] [--first SEED] [--processes P] [--beam-channel]
"""

import argparse
import collections
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases
import irc_model as m
import selftest


def figures(job):
    seed, beam_channel = job
    return selftest.weak_pivot_figures(seed, beam_channel=beam_channel)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", type=int, default=10000)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--beam-channel", action="store_true",
                        help="channel parts up to %d where beam mod 4 equals the layer and %d elsewhere"
                        % gen_cases.BEAM_CHANNEL)
    args = parser.parse_args()
    beam_channel = gen_cases.BEAM_CHANNEL if args.beam_channel else None
    channel = ("beam-concentrated channels %d and %d" % beam_channel if beam_channel else
               "uniform channels")
    print("weak-pivot sweep: draws %d to %d, %s, s%d solve entries, Y2 u2.%d, back-substitution floor %d + e_r - p, "
          "%d processes" % (args.first, args.first + args.draws - 1, channel, m.SOLVE_BITS, m.RECIPROCAL_BITS,
                            m.WEIGHT_FLOOR, args.processes),
          flush=True)

    # Run every draw and keep the failures
    counts = collections.Counter()
    worst = collections.defaultdict(float)
    failed = []
    jobs = [(seed, beam_channel) for seed in range(args.first, args.first + args.draws)]
    with multiprocessing.Pool(args.processes) as pool:
        for done, result in enumerate(pool.imap(figures, jobs, chunksize=4), 1):
            counts["clamped"] += result["clamps"] > 0
            counts["saturated"] += result["sat"] > 0
            counts["solve saturations"] += result["saturations"] > 0
            counts["over rms limit"] += result["rms"] > selftest.WEAK_LAYER_RMS_LIMIT
            counts["over own-F limit"] += result["own_worst"] > selftest.WEAK_LAYER_OWN_LIMIT
            counts["past the float32 solve"] += result["own_excess"] > 0
            counts["float pivot not positive"] += result["float_pivot"] <= 0
            for key in ("rms", "worst", "own_worst", "single_worst", "wm_peak", "s_peak", "own_scale_peak"):
                worst[key] = max(worst[key], result[key])
            if result["own_scale_peak"] >= 1:
                counts["weights past 2^29 at the own pivot's scale"] += 1
                print("draw %d: a weight needs %.3f of 2^29 at its own pivot's scale; rms %.2e, own F %.1f LSB "
                      "(float32 %.1f)" % (result["seed"], result["own_scale_peak"], result["rms"], result["own_worst"],
                                          result["single_worst"]), flush=True)
            if not selftest.weak_pivot_passed(result):
                failed.append(result)
                print("FAIL draw %d: rms %.2e, worst %.1f LSB, own F %.1f LSB (float32 %.1f), CLAMP_COUNT %d, "
                      "SAT_COUNT %d, solve saturations %d"
                      % (result["seed"], result["rms"], result["worst"], result["own_worst"], result["single_worst"],
                         result["clamps"], result["sat"], result["saturations"]), flush=True)
            if done % 1000 == 0:
                print("%d draws, %d failed" % (done, len(failed)), flush=True)

    # Summarize
    print("draws with: " + ", ".join("%s %d" % (key, value) for key, value in sorted(counts.items())))
    print("largest rms %.2e, worst layer %.1f LSB against the float MMSE-IRC, %.1f LSB against the own F "
          "(float32 LDL^H solve %.1f)" % (worst["rms"], worst["worst"], worst["own_worst"], worst["single_worst"]))
    print("largest |Wm| part %.4f of 2^29, largest |S| part %.4f of 2^29, before saturation; largest weight at its "
          "own pivot's scale %.4f of 2^29" % (worst["wm_peak"], worst["s_peak"], worst["own_scale_peak"]))
    print("%s: %d draws, %d failed" % ("PASS" if not failed else "FAIL", args.draws, len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
