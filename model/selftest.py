"""Fuengirola-IRC model self-test

Usage: python3 model/selftest.py [--inject-gain] [--inject-row-scale] [--every-pivot]
  --inject-gain uses the superseded fold and must FAIL
  --inject-row-scale holds every back-substitution row at its own pivot's scale, as the s30 solve did, and must FAIL
  --every-pivot adds the pivot unit's check over every normalized pivot (about a minute)
"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import gen_cases as g
import irc_model as m

WEIGHT_ERROR_LIMIT = 1e-2
SINR_LOSS_LIMIT_DB = 0.1
WEAK_PIVOT_LIMIT = 0.2
WEAK_DIAG_LOAD = 8
WEAK_LAYER_RMS_LIMIT = 2e-3
WEAK_LAYER_WORST_LIMIT = 64
WEAK_LAYER_OWN_LIMIT = g.OWN_LIMIT
WEAK_PIVOT_DRAWS = 8
BEAM_PIVOT_DRAWS = 64
# Draws of the weak-pivot slots on which the s26 solve clamped a pivot, saturated Wm or missed the own F by over
# 128 LSB
WEAK_PIVOT_SEEDS = [699, 3576, 1634, 2587, 776, 3169, 2051, 2489, 3775]
# Draws with beam-concentrated channels on which the s28 solve clamped a pivot, saturated a solve value or missed
# the own F by over 128 LSB
BEAM_PIVOT_SEEDS = [491, 9531, 272, 17, 42, 3560, 583, 324, 2806, 4088]

results = []


def report(name, passed, detail):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)


# Rounding

def check_rounding():
    rng = random.Random(20)
    bad = 0
    for _ in range(20000):
        x = rng.randrange(-2 ** 40, 2 ** 40)
        s = rng.randrange(0, 30)
        exact = x / 2 ** s
        r = m.rne(x, s)
        if m.rne(-x, s) != -r or abs(r - exact) > 0.5 or (abs(r - exact) == 0.5 and r % 2):
            bad += 1
    report("rne", bad == 0 and m.rne(6, 2) == 2 and m.rne(10, 2) == 2 and m.rne(-6, 2) == -2,
           "%d mismatches in 20000 random cases" % bad)


# Pivot unit

PIVOT_UNIT_LIMIT = 0.87
PIVOT_RELATIVE_LIMIT = 6.5e-9
PIVOT_LOW = 1 << 28
PIVOT_HIGH = 1 << 30
# Worst n of the sweep over every n: largest |Y2 - 2^57 / n| first, then the largest relative error
PIVOT_WORST = [276803167, 270542713, 268507671, 274714184, 1073485121, 1070754101]


def seed_interval_ends():
    """Both ends of every seed interval of n, and their neighbours."""
    values = []
    for i in range(256):
        if i < 128:
            low, high = PIVOT_LOW + (i << 21), PIVOT_LOW + ((i + 1) << 21)
        else:
            low, high = (1 << 29) + ((i - 128) << 22), (1 << 29) + ((i - 127) << 22)
        values += [low, low + 1, high - 2, high - 1]
    return [n for n in values if PIVOT_LOW < n < PIVOT_HIGH]


def pivot_misses(n, Y2):
    """Units of Y2 from 2^57 / n and relative error of 1/d, exact for integers."""
    residual = abs(Y2 * n - (1 << 57))
    return residual / n, residual / 2 ** 57


def vector_rne(x, s):
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    return q + ((r > half) | ((r == half) & (q & 1 == 1)))


def vector_y2(n):
    """Y2 of the Pivot unit for normalized pivots n in [2^28, 2^30), on int64 arrays."""
    seeds = numpy.array(m.SEED, dtype=numpy.int64)
    index = numpy.where(n >= (1 << 29), 128 + ((n >> 22) & 0x7F), (n >> 21) & 0x7F)
    Y0 = seeds[index]
    S0 = vector_rne(Y0 * Y0, 14)
    E = (1 << 44) - n * S0
    Ek = vector_rne(E, 12)
    Eh = vector_rne(numpy.abs(E), 19)
    Esq = vector_rne(Eh * Eh, 18)
    Et = vector_rne(E, 28)
    Ec = vector_rne(Esq * Et, 16)
    return numpy.minimum(vector_rne(S0 * ((1 << 32) + Ek + Esq + Ec), 19), (1 << 29) - 1)


def check_pivot():
    rng = random.Random(21)
    pivots = (list(range(1, 4096)) + [rng.randrange(1, 2 ** 29) for _ in range(50000)] +
              [2 ** 29 - 1, 2 ** 28 + 1, 2 ** 28, 2 ** 28 - 1, 2 ** 27, 2 ** 26 + 15, 2 ** 22, 2 ** 14 + 1])
    normalized = (seed_interval_ends() + [PIVOT_LOW + 1, PIVOT_HIGH - 1] + PIVOT_WORST +
                  [rng.randrange(PIVOT_LOW + 1, PIVOT_HIGH) for _ in range(50000)])
    worst_unit = 0.0
    worst_relative = 0.0
    bad_shift = 0

    # Pivots through the normalization
    for d in pivots:
        p = m.pivot(d)
        if p["z"] % 2 or p["z"] < 0 or p["n"] != d << p["z"] or not PIVOT_LOW <= p["n"] < PIVOT_HIGH:
            bad_shift += 1
        if p["n"] == PIVOT_LOW:
            continue
        unit, relative = pivot_misses(p["n"], p["Y2"])
        worst_unit = max(worst_unit, unit)
        worst_relative = max(worst_relative, relative)

    # Normalized pivots, each standing for d = n
    for n in normalized:
        unit, relative = pivot_misses(n, m.pivot(n)["Y2"])
        worst_unit = max(worst_unit, unit)
        worst_relative = max(worst_relative, relative)

    low_end = m.pivot(PIVOT_LOW)["Y2"] == (1 << 29) - 1 and m.pivot(1)["Y2"] == (1 << 29) - 1
    clamped = m.pivot(0)["clamped"] and m.pivot(-5)["clamped"] and not m.pivot(1)["clamped"]
    clamped = clamped and m.pivot(0)["Y2"] == m.pivot(1)["Y2"] and m.pivot(0)["z"] == 28
    report("pivot", worst_unit <= PIVOT_UNIT_LIMIT and worst_relative < PIVOT_RELATIVE_LIMIT and low_end and
           clamped and bad_shift == 0,
           "largest |Y2 - 2^57 / n| %.3f units, worst relative error of 1/d %.2e over %d pivots, Y2 at n = 2^28 %s, "
           "clamp %s, normalization misses %d"
           % (worst_unit, worst_relative, len(pivots) + len(normalized), "2^29 - 1" if low_end else "wrong",
              "right" if clamped else "wrong", bad_shift))


def check_pivot_exhaustive():
    """Every n in (2^28, 2^30), vectorized and checked against m.pivot on a sample first."""
    rng = random.Random(24)
    sample = numpy.array(seed_interval_ends() + [rng.randrange(PIVOT_LOW, PIVOT_HIGH) for _ in range(20000)],
                         dtype=numpy.int64)
    differ = int(numpy.sum(vector_y2(sample) != numpy.array([m.pivot(int(n))["Y2"] for n in sample])))
    worst_unit = 0.0
    worst_relative = 0.0
    step = 1 << 23
    for first in range(PIVOT_LOW + 1, PIVOT_HIGH, step):
        n = numpy.arange(first, min(first + step, PIVOT_HIGH), dtype=numpy.int64)
        residual = numpy.abs(vector_y2(n) * n - (1 << 57))
        worst_unit = max(worst_unit, float(numpy.max(residual / n)))
        worst_relative = max(worst_relative, float(numpy.max(residual)) / 2 ** 57)
        if (first - PIVOT_LOW - 1) % (1 << 27) == 0:
            print("  pivot sweep at n = 0x%08x" % first, flush=True)
    report("pivot, every n", differ == 0 and worst_unit <= PIVOT_UNIT_LIMIT and worst_relative < PIVOT_RELATIVE_LIMIT,
           "largest |Y2 - 2^57 / n| %.4f units, worst relative error of 1/d %.3e over n in (2^28, 2^30), "
           "%d of %d sampled Y2 differ from the model" % (worst_unit, worst_relative, differ, len(sample)))


# Weights and layers against float MMSE

def check_float_slot():
    stream = g.Stream()
    stream.reset("both_reset")
    stream.config(num_rb=32)
    scene = g.Scene(30, 32)
    g.slot(stream, scene)
    stream.end()
    model = m.IrcModel()
    model.run(stream.commands)
    stream.rb_of = g.data_rbs(stream.commands)
    figures = g.accuracy(stream, model)
    loss = max(f - x for f, x in zip(figures["sinr_float_db"], figures["sinr_fixed_db"]))
    report("float weights", figures["weight_error_max"] < WEIGHT_ERROR_LIMIT,
           "relative error max %.2e, mean %.2e, in the metric of A max %.2e (32 RBs)"
           % (figures["weight_error_max"], figures["weight_error_mean"], figures["output_error_max"]))
    report("float SINR", loss < SINR_LOSS_LIMIT_DB,
           "fixed %s dB, float %s dB, worst loss %.3f dB"
           % (" ".join("%.2f" % v for v in figures["sinr_fixed_db"]),
              " ".join("%.2f" % v for v in figures["sinr_float_db"]), loss))


# Fold gain

def check_fold_gain(inject_gain):
    rng = random.Random(22)
    y = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)) for _ in range(m.NUM_BEAMS)]
    terms = m.guard_terms(y)
    G = None
    for _ in range(48):
        G = m.accumulate_guard(G, terms)
    worst = 0
    for k in (1, 2, 4, 8):
        R = [(0, 0)] * m.NUM_ENTRIES
        valid = False
        for _ in range(40):
            R = m.fold_subband(G, 48, R, valid, k, inject_gain=inject_gain)
            valid = True
        M = m.fold_subband(G, 48, R, False, k)
        worst = max(worst, max(abs(a - b) for r, mm in zip(R, M) for a, b in zip(r, mm)))
    report("fold gain, constant input", worst <= 1,
           "largest |R - M| after 40 folds at k = 1, 2, 4, 8: %d LSB" % worst)


def check_manyfold(inject_gain):
    stream = g.Stream()
    scene = g.Scene(5, 16, equal_subbands=True)
    g.manyfold_prefix(stream, scene)
    model = m.IrcModel(inject_gain=inject_gain)
    model.run(stream.commands)
    signatures = numpy.array(scene.signatures[0])
    true = scene.noise_power * numpy.eye(m.NUM_BEAMS, dtype=complex)
    for signature, power in zip(signatures, scene.interference_power):
        true += power * numpy.outer(signature, signature.conj())
    true /= 64
    R = numpy.zeros((m.NUM_BEAMS, m.NUM_BEAMS), dtype=complex)
    for (i, j), (re, im) in zip(m.ENTRY_PAIRS, model.cov[0]):
        R[i, j] = complex(re, im)
        R[j, i] = complex(re, -im)
    ratio = numpy.real(numpy.trace(R)) / numpy.real(numpy.trace(true))
    deviation = numpy.linalg.norm(R - true) / numpy.linalg.norm(true)
    report("fold gain, manyfold case", 0.9 < ratio < 1.1 and deviation < 0.2,
           "%d folds at k = 2: trace ratio to the true normalized covariance %.3f, relative deviation %.3f"
           % (model.folds, ratio, deviation))


# Subband normalization

def check_subbands():
    worst = 0
    for num_rb in (137, 136, 129):
        scene = g.Scene(31, num_rb, equal_subbands=True, periodic_guard=True)
        model = m.IrcModel()
        model.ahb_write(m.ADDR_NUM_RB, num_rb)
        model.reset_core()
        for sc in range(12 * num_rb):
            model.beat(m.pack_beat(scene.guard(sc)), m.TAG_GUARD, sc == 12 * num_rb - 1)
        model.beat(0, m.TAG_DATA, True)
        used = (num_rb + 15) // 16
        diagonals = [[model.cov[sb][m.entry_index(i, i)][0] for i in range(m.NUM_BEAMS)] for sb in range(used)]
        worst = max(worst, max(abs(d[i] - diagonals[0][i]) for d in diagonals for i in range(m.NUM_BEAMS)))
    report("subband normalization", worst <= 2,
           "largest covariance diagonal difference between subbands at NUM_RB 137, 136, 129: %d LSB" % worst)


# Factorization range

def review_matrix(leakage):
    """Four layers at 2^22 and a block on beams 4 to 7 with diagonals 1040 and off-diagonals 1024."""
    rng = random.Random(23)
    H = [[(0, 0)] * m.NUM_LAYERS for _ in range(m.NUM_BEAMS)]
    for i in range(4):
        H[i][i] = (2 ** 14, 0)
    for i in range(4, 8):
        H[i] = [(rng.randrange(-leakage, leakage + 1), rng.randrange(-leakage, leakage + 1))
                for _ in range(m.NUM_LAYERS)]
    C = [(0, 0)] * m.NUM_ENTRIES
    for i in range(4):
        C[m.entry_index(i, i)] = (16, 0)
    for i in range(4, 8):
        for j in range(i, 8):
            C[m.entry_index(i, j)] = (1040 if i == j else 1024, 0)
    return H, C


def float_ldl_pivots(result):
    """Pivots of a floating-point LDL^H of the solve's matrix A."""
    a = numpy.zeros((m.NUM_BEAMS, m.NUM_BEAMS), dtype=complex)
    for (i, j), (re, im) in result["a"].items():
        a[i, j] = complex(re, im)
        a[j, i] = complex(re, -im)
    return numpy.abs(numpy.diag(numpy.linalg.cholesky(a))) ** 2


def check_constructed(name, leakage, pivot_limit):
    H, C = review_matrix(leakage)
    result = m.solve_rb(H, C, 0, 12)
    result["H"] = H
    a_diag = [result["a"][i, i][0] for i in range(m.NUM_BEAMS)]
    pivots = [result["factor"][j, j][0] for j in range(m.NUM_BEAMS)]
    float_pivots = float_ldl_pivots(result)
    pivot_error = max(abs(p - f) / f for p, f in zip(pivots, float_pivots))
    error = m.output_error(result)
    passed = (min(pivots) > 0 and result["clamps"] == 0 and result["e"] == 0 and pivot_error < pivot_limit and
              error < WEIGHT_ERROR_LIMIT)
    report(name, passed,
           "A diagonal %s, pivots %s (float %s, largest deviation %.0f%%), z %s, clamps %d, "
           "error in the metric of A %.2e, plain relative error %.2e"
           % (a_diag, pivots, [round(float(f), 1) for f in float_pivots], 100 * pivot_error, result["z"],
              result["clamps"], error, m.weight_error(result)))


def check_cholesky_range():
    check_constructed("factorization range, constructed", 0, 0.05)

    # Leakage of the strong layers into beams 4 to 7 moves the weak pivots by a few units, because the update of
    # a strong pivot reaches the weak block with a step of up to 4
    check_constructed("factorization range, constructed with leakage", 64, 0.5)

    stream, _, model = g.build("cholesky_range")
    stream.rb_of = g.data_rbs(stream.commands)
    figures = g.accuracy(stream, model)
    solved = [r for r in model.solve_log[0]["results"] if r is not None]
    smallest = min(r["factor"][j, j][0] for r in solved for j in range(m.NUM_BEAMS))
    clamps = sum(r["clamps"] for r in solved)
    loss = max(f - x for f, x in zip(figures["sinr_float_db"], figures["sinr_fixed_db"]))
    report("factorization range, vector case", smallest > 0 and clamps == 0 and
           figures["output_error_max"] < WEIGHT_ERROR_LIMIT and loss < 1.0,
           "smallest pivot %d, clamps %d, error in the metric of A %.2e, plain relative error %.2e, "
           "SINR fixed %s dB against float %s dB"
           % (smallest, clamps, figures["output_error_max"], figures["weight_error_max"],
              " ".join("%.1f" % v for v in figures["sinr_fixed_db"]),
              " ".join("%.1f" % v for v in figures["sinr_float_db"])))


# Weak pivots under strong layers

def weak_block_case(amplitude, interference, noise):
    """Four layers on odd beam frequencies, H[i][l] = amplitude e^(j 2 pi i (2l + 1) / 16), and one interferer on an
    even one, g_i = interference e^(j (2 pi 3i / 8 + 0.3)), so the interference lies where H has no power. Every part
    of H and g is rounded, and C[e(i, j)] = round((g_i conj(g_j) + noise [i = j]) / 64)."""
    H = [[None] * m.NUM_LAYERS for _ in range(m.NUM_BEAMS)]
    for i in range(m.NUM_BEAMS):
        for l in range(m.NUM_LAYERS):
            value = amplitude * cmath.exp(2j * math.pi * i * (2 * l + 1) / 16)
            H[i][l] = (round(value.real), round(value.imag))
    gains = [interference * cmath.exp(1j * (2 * math.pi * 3 * i / 8 + 0.3)) for i in range(m.NUM_BEAMS)]
    gains = [complex(round(value.real), round(value.imag)) for value in gains]
    C = [None] * m.NUM_ENTRIES
    for i, j in m.ENTRY_PAIRS:
        value = (gains[i] * gains[j].conjugate() + (noise if i == j else 0)) / 64
        C[m.entry_index(i, j)] = (round(value.real), round(value.imag))
    return H, C


def check_weak_block(name, amplitude, interference, noise, diag_load):
    H, C = weak_block_case(amplitude, interference, noise)
    result = m.solve_rb(H, C, diag_load, 12)
    pivots = [result["factor"][j, j][0] for j in range(m.NUM_BEAMS)]
    float_pivots = float_ldl_pivots(result)
    deviation = max(abs(p - f) / f for p, f in zip(pivots, float_pivots))
    report(name, result["clamps"] == 0 and min(pivots) > 0 and deviation < WEAK_PIVOT_LIMIT,
           "pivots %s (float LDL^H %s, largest deviation %.0f%%), e_r %d, clamps %d"
           % (pivots, [round(float(f), 1) for f in float_pivots], 100 * deviation, result["e"], result["clamps"]))


def check_weak_blocks():
    check_weak_block("weak block under strong layers", 3000, 40, 10, 1)
    check_weak_block("weak block under stronger layers", 14000, 200, 100, 1)
    check_weak_block("weak block under stronger layers, reset DIAG_LOAD", 14000, 200, 100, 256)


def check_weak_block_slots():
    stream, reference = g.weak_pivot_slots(41, gain=60, channel=3500, diag_load=WEAK_DIAG_LOAD, qpsk_layers=True)
    stream.end()
    reference = numpy.array([layers for _, layers in reference])
    model = m.IrcModel()
    _, registers = model.run(stream.commands)
    fixed = numpy.array([[complex(*c) for c in m.unpack_layers(value)] for value, _, _ in model.outputs])
    error = fixed - reference
    rms = float(numpy.sqrt(numpy.sum(abs(error) ** 2) / numpy.sum(abs(reference) ** 2)))
    worst = float(max(abs(error.real).max(), abs(error.imag).max()))
    report("weak interferer, four slots", registers["CLAMP_COUNT"] == 0 and rms <= WEAK_LAYER_RMS_LIMIT and
           worst <= WEAK_LAYER_WORST_LIMIT,
           "%d layer beats against the float MMSE-IRC: relative rms error %.2e, worst %.1f LSB, CLAMP_COUNT %d"
           % (len(fixed), rms, worst, registers["CLAMP_COUNT"]))


def weak_pivot_figures(seed, beam_channel=None):
    """Figures of one draw of the weak-pivot slots: layers of slots 2 to 4 against the float MMSE-IRC and against
    float and float32 LDL^H solves of each RB's own matrix F, with the clamp and saturation counts."""
    stream, reference = g.weak_pivot_slots(seed, beam_channel=beam_channel)
    stream.end()
    model = m.IrcModel()
    _, registers = model.run(stream.commands)
    solved = [result for solve in model.solve_log for result in solve["results"] if result is not None]
    fixed = numpy.array([[complex(*c) for c in m.unpack_layers(value)] for value, _, _ in model.outputs])
    kept = [n for n, (slot_index, _) in enumerate(reference) if slot_index >= 1]
    expected = numpy.array([reference[n][1] for n in kept])
    error = fixed[kept] - expected
    rms = float(numpy.sqrt(numpy.sum(abs(error) ** 2) / numpy.sum(abs(expected) ** 2)))
    worst = float(max(abs(error.real).max(), abs(error.imag).max()))

    # Distance from the float solve of the own F, and how far past the float32 LDL^H solve's distance it goes
    own = g.own_solve_layers(stream.commands, model)
    own_worst = 0.0
    single_worst = 0.0
    excess = -float("inf")
    for n in kept:
        exact, single = own[n]
        for part in (numpy.real, numpy.imag):
            distance = abs(part(fixed[n] - exact))
            single_distance = g.single_distance(part(single), part(exact))
            own_worst = max(own_worst, float(distance.max()))
            single_worst = max(single_worst, float(single_distance.max()))
            excess = max(excess, float((distance - numpy.maximum(WEAK_LAYER_OWN_LIMIT, single_distance)).max()))
    return dict(seed=seed, rms=rms, worst=worst, own_worst=own_worst, single_worst=single_worst, own_excess=excess,
                clamps=registers["CLAMP_COUNT"], sat=registers["SAT_COUNT"],
                saturations=sum(result["saturations"] for result in solved),
                wm_peak=max(result["peaks"]["Wm"] for result in solved) / 2.0 ** (m.SOLVE_BITS - 1),
                s_peak=max(result["peaks"]["S"] for result in solved) / 2.0 ** (m.SOLVE_BITS - 1),
                own_scale_peak=max(result["peaks"]["Wm_own"] for result in solved) / 2.0 ** (m.SOLVE_BITS - 1),
                float_pivot=min(min(float_ldl_pivots(result)) for result in solved))


def weak_pivot_passed(figures):
    return (figures["float_pivot"] > 0 and figures["clamps"] == 0 and figures["sat"] == 0 and
            figures["saturations"] == 0 and figures["rms"] <= WEAK_LAYER_RMS_LIMIT and figures["own_excess"] <= 0)


def weak_pivot_detail(figures):
    return ("slots 2 to 4: relative rms error %.2e and worst %.1f LSB against the float MMSE-IRC, worst %.1f LSB "
            "against the float solve of the own F (float32 LDL^H %.1f), CLAMP_COUNT %d, SAT_COUNT %d, solve "
            "saturations %d, smallest float LDL^H pivot %.1f"
            % (figures["rms"], figures["worst"], figures["own_worst"], figures["single_worst"], figures["clamps"],
               figures["sat"], figures["saturations"], figures["float_pivot"]))


def check_weak_pivot_slots():
    for seed in list(range(WEAK_PIVOT_DRAWS)) + WEAK_PIVOT_SEEDS:
        figures = weak_pivot_figures(seed)
        report("weak pivots at DIAG_LOAD 1, draw %d" % seed, weak_pivot_passed(figures), weak_pivot_detail(figures))


def check_beam_weak_pivot_slots():
    for seed in BEAM_PIVOT_SEEDS:
        figures = weak_pivot_figures(seed, beam_channel=g.BEAM_CHANNEL)
        report("beam-concentrated weak pivots, draw %d" % seed, weak_pivot_passed(figures), weak_pivot_detail(figures))

    # Summarize the other draws in one line
    failed = []
    worst = dict(rms=0.0, own_worst=0.0, single_worst=0.0)
    for seed in range(BEAM_PIVOT_DRAWS):
        figures = weak_pivot_figures(seed, beam_channel=g.BEAM_CHANNEL)
        if not weak_pivot_passed(figures):
            failed.append(seed)
            print("  draw %d: %s" % (seed, weak_pivot_detail(figures)), flush=True)
        for key in worst:
            worst[key] = max(worst[key], figures[key])
    report("beam-concentrated weak pivots, draws 0 to %d" % (BEAM_PIVOT_DRAWS - 1), not failed,
           "%d of %d failed %s, largest rms error %.2e, worst %.1f LSB against the own F (float32 LDL^H %.1f)"
           % (len(failed), BEAM_PIVOT_DRAWS, failed, worst["rms"], worst["own_worst"], worst["single_worst"]))


# Close layers on strong beams

CLOSE_LAYER_DRAWS = [
    ("close layers, vector case", g.CLOSE_LAYER_DELTAS, None),
    ("close layers, deltas 500 to 1, DIAG_LOAD 1", (500, 100, 20, 1), 1),
    ("close layers, deltas 4 to 0, DIAG_LOAD 1", (4, 2, 1, 0), 1),
]


def check_close_layers():
    """Two layers that differ by delta on a strong beam: every layer value within the own-F limit of the float solve
    of its RB's own F, or no further from it than a float32 LDL^H solve, with no solve value saturated."""
    for name, deltas, diag_load in CLOSE_LAYER_DRAWS:
        stream = g.close_layer_slot(1, deltas, diag_load)
        stream.end()
        model = m.IrcModel()
        _, registers = model.run(stream.commands)
        solved = [r for r in model.solve_log[0]["results"] if r is not None]
        own = g.own_solve_layers(stream.commands, model)
        fixed = [numpy.array([complex(*c) for c in m.unpack_layers(value)]) for value, _, _ in model.outputs]
        worst = [0.0] * len(deltas)
        excess = -float("inf")
        for n, (exact, single) in own.items():
            rb = n // m.RB_SUBCARRIERS
            for part in (numpy.real, numpy.imag):
                distance = abs(part(fixed[n] - exact))
                allowed = numpy.maximum(WEAK_LAYER_OWN_LIMIT, g.single_distance(part(single), part(exact)))
                worst[rb] = max(worst[rb], float(distance.max()))
                excess = max(excess, float((distance - allowed).max()))
        saturations = sum(r["saturations"] for r in solved)
        passed = (len(own) == len(fixed) and excess <= 0 and saturations == 0 and registers["SAT_COUNT"] == 0 and
                  registers["CLAMP_COUNT"] == 0)
        report(name, passed,
               "deltas %s: worst layer part %s LSB from the own F, solve saturations %d, largest |Wm| %.3f of 2^29 "
               "(%.2f at its own pivot's scale), SAT_COUNT %d, CLAMP_COUNT %d"
               % (list(deltas), " ".join("%.1f" % v for v in worst), saturations,
                  max(r["peaks"]["Wm"] for r in solved) / 2.0 ** 29,
                  max(r["peaks"]["Wm_own"] for r in solved) / 2.0 ** 29,
                  registers["SAT_COUNT"], registers["CLAMP_COUNT"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject-gain", action="store_true")
    parser.add_argument("--inject-row-scale", action="store_true")
    parser.add_argument("--every-pivot", action="store_true")
    args = parser.parse_args()
    if args.inject_row_scale:
        # A floor far below zero clamps to 0, so every row keeps z' = z
        m.WEIGHT_FLOOR = -64
    check_rounding()
    check_pivot()
    check_float_slot()
    check_fold_gain(args.inject_gain)
    check_manyfold(args.inject_gain)
    check_subbands()
    check_cholesky_range()
    check_weak_blocks()
    check_weak_block_slots()
    check_weak_pivot_slots()
    check_beam_weak_pivot_slots()
    check_close_layers()
    if args.every_pivot:
        check_pivot_exhaustive()
    failed = results.count(False)
    print("%s: %d checks, %d failed" % ("PASS" if not failed else "FAIL", len(results), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
