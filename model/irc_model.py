"""Fuengirola-IRC reference model

Usage: python3 model/irc_model.py tests/cases/<case>   (replays stim.hex and compares with expect.hex)
"""

import math
import sys

NUM_BEAMS = 8
NUM_LAYERS = 4
NUM_ENTRIES = 36
NUM_SUBBANDS = 9
SUBBAND_SUBCARRIERS = 192
RB_SUBCARRIERS = 12
WEIGHT_WORDS = 768
MAX_NUM_RB = 137
COUNT_MAX = 65535

ADDR_ID = 0x000
ADDR_NUM_RB = 0x004
ADDR_FORGET_K = 0x008
ADDR_DIAG_LOAD = 0x00C
ADDR_OUT_SHIFT = 0x010
ADDR_CLEAR = 0x014
ADDR_STATUS = 0x020
ADDR_SOLVE_CYCLES = 0x024
ADDR_FLAGS = 0x028
ADDR_SAT_COUNT = 0x02C
ADDR_CLAMP_COUNT = 0x030

BLOCK_ID = 0x49524301
RESET_CONFIG = {"num_rb": 137, "forget_k": 4, "diag_load": 0x100, "out_shift": 12}
CONFIG_BITS = {"num_rb": 8, "forget_k": 4, "diag_load": 24, "out_shift": 5}
CONFIG_ADDRESS = {ADDR_NUM_RB: "num_rb", ADDR_FORGET_K: "forget_k",
                  ADDR_DIAG_LOAD: "diag_load", ADDR_OUT_SHIFT: "out_shift"}

FLAG_RESERVED_TAG = 1 << 0
FLAG_ESTIMATE_COUNT = 1 << 1
FLAG_DATA_NO_WEIGHTS = 1 << 2
FLAG_CONFIG_CLAMP = 1 << 3
FLAG_SOLVE_OVERRUN = 1 << 4
FLAG_GUARD_LENGTH = 1 << 5

TAG_GUARD = 0
TAG_ESTIMATE = 1
TAG_DATA = 2
TAG_RESERVED = 3


# Rounding and saturation

def rne(x, s):
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and (q & 1)):
        return q + 1
    return q


def sat(x, n):
    top = (1 << (n - 1)) - 1
    bottom = -(1 << (n - 1))
    return top if x > top else bottom if x < bottom else x


def crne(a, s):
    return (rne(a[0], s), rne(a[1], s))


def csat(a, n):
    return (sat(a[0], n), sat(a[1], n))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(a):
    return (a[0], -a[1])


def bitlen(x):
    return x.bit_length() if x > 0 else 0


def signed_bitlen(x):
    return x.bit_length() if x >= 0 else (-x - 1).bit_length()


def entry_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


ENTRY_PAIRS = [(i, j) for i in range(NUM_BEAMS) for j in range(i, NUM_BEAMS)]


# Bit fields

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex16(c):
    return (c[0] & 0xFFFF) | ((c[1] & 0xFFFF) << 16)


def unpack_complex16(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_beat(y):
    value = 0
    for b, c in enumerate(y):
        value |= pack_complex16(c) << (32 * b)
    return value


def unpack_beat(value):
    return [unpack_complex16(value >> (32 * b)) for b in range(NUM_BEAMS)]


# Reciprocal square root seed

def seed_value(index):
    if index < 128:
        f = (128 + index + 0.5) / 512
    else:
        f = (index + 0.5) / 256
    return math.floor(2 ** 14 / math.sqrt(f) + 0.5)


SEED = [seed_value(i) for i in range(256)]


# Guard-period terms

def guard_terms(y):
    return [crne(cmul_conj(y[i], y[j]), 6) for i, j in ENTRY_PAIRS]


def accumulate_guard(G, terms):
    if G is None:
        return [csat(t, 32) for t in terms]
    return [csat((g[0] + t[0], g[1] + t[1]), 32) for g, t in zip(G, terms)]


# Fold

def fold_subband(G, N, old, old_valid, k, inject_gain=False):
    if N == 0:
        return list(old)
    Q = ((1 << 24) + N // 2) // N
    new = []
    for e in range(NUM_ENTRIES):
        M = csat(crne((G[e][0] * Q, G[e][1] * Q), 24), 32)
        if not old_valid:
            new.append(M)
            continue
        R_old = old[e]
        if inject_gain:
            # Superseded update R - R 2^-k + M, which settles at 2^k M
            R = csat((R_old[0] - rne(R_old[0], k) + M[0], R_old[1] - rne(R_old[1], k) + M[1]), 32)
        else:
            R = csat((R_old[0] + rne(M[0] - R_old[0], k), R_old[1] + rne(M[1] - R_old[1], k)), 32)
        new.append(R)
    return new


# Pivot unit

SOLVE_BITS = 30  # solve entries (A, q, T, Z, S, W) and lane operands are s30
RECIPROCAL_BITS = 27  # Y2 is u2.27, about 2^57 / n
FORWARD_SHIFT = 10  # T starts from H 2^10
WEIGHT_POWER = 40  # Wc = Wm 2^z' holds the weight w as w 2^(40 + e_r)
WEIGHT_FLOOR = 9  # the back substitution holds row i at z'_i >= 9 + e_r - p, p from DIAG_LOAD


def weight_floor(e, diag_load):
    """Least scale shift z' of the back substitution's rows: every weight of F^-1 H is below
    1 / (16 sqrt(DIAG_LOAD)) for a positive semidefinite covariance, which is 2^(36 + e_r - z') / 2^p in Wm with
    2^p <= sqrt(DIAG_LOAD), so z' = 9 + e_r - p keeps it below 2^27."""
    p = (bitlen(diag_load) - 1) // 2 if diag_load > 0 else 0
    return min(max(WEIGHT_FLOOR + e - p, 0), 27)


def pivot(d):
    clamped = d < 1
    if clamped:
        d = 1
    z = 0
    while (d << z) < (1 << 28):
        z += 2
    n = d << z
    if n >= (1 << 29):
        index = 128 + ((n >> 22) & 0x7F)
    else:
        index = (n >> 21) & 0x7F
    Y0 = SEED[index]
    S0 = rne(Y0 * Y0, 14)
    E = (1 << 44) - n * S0
    Ek = rne(E, 12)
    Eh = rne(abs(E), 19)
    Esq = rne(Eh * Eh, 18)
    Et = rne(E, 28)
    Ec = rne(Esq * Et, 16)
    Y2 = min(rne(S0 * ((1 << 32) + Ek + Esq + Ec), 19), (1 << 29) - 1)
    return dict(z=z, Y0=Y0, S0=S0, E=E, Ek=Ek, Eh=Eh, Esq=Esq, Et=Et, Ec=Ec, Y2=Y2, clamped=clamped, n=n,
                index=index, d=d)


# Solve of one RB

def form_matrix(H, C, diag_load):
    F = {}
    for i in range(NUM_BEAMS):
        for j in range(i + 1):
            re = 0
            im = 0
            for l in range(NUM_LAYERS):
                p = cmul_conj(H[i][l], H[j][l])
                re += p[0]
                im += p[1]
            if C is not None:
                c = C[entry_index(j, i)]
                re += 64 * c[0]
                im -= 64 * c[1]
            if i == j:
                re += 64 * diag_load
            F[i, j] = (re, im)
    largest = max(F[i, i][0] for i in range(NUM_BEAMS))
    e = max(0, bitlen(largest) - (SOLVE_BITS - 1))
    a = {key: csat(crne(value, e), SOLVE_BITS) for key, value in F.items()}
    return F, e, a


def fit(value, saturations):
    """csat to SOLVE_BITS, counting in saturations[0] the entries that do not fit"""
    fitted = csat(value, SOLVE_BITS)
    if fitted != tuple(value):
        saturations[0] += 1
    return fitted


def factorize(a, saturations):
    a = dict(a)
    pivots = []
    for j in range(NUM_BEAMS):
        pv = pivot(a[j, j][0])
        pivots.append(pv)
        z = pv["z"]
        Y2 = pv["Y2"]
        for k in range(j + 1, NUM_BEAMS):
            for i in range(k, NUM_BEAMS):
                p = cmul_conj(a[i, j], a[k, j])
                q = fit(crne(p, 30 - z), saturations)
                u = crne((q[0] * Y2, q[1] * Y2), RECIPROCAL_BITS)
                old = a[i, k]
                a[i, k] = fit((old[0] - u[0], old[1] - u[1]), saturations)
    return a, pivots


def substitute(a, pivots, H, saturations, floor=0):
    z = [pv["z"] for pv in pivots]
    Y2 = [pv["Y2"] for pv in pivots]
    # Scale shifts of the back substitution: z'_i = max(z_i, floor), x_i = z'_i - z_i
    zb = [max(z[i], floor) for i in range(NUM_BEAMS)]
    Zm = [[None] * NUM_LAYERS for _ in range(NUM_BEAMS)]
    Wm = [[None] * NUM_LAYERS for _ in range(NUM_BEAMS)]
    peaks = dict(S=0, Wm=0, Wm_own=0)
    for l in range(NUM_LAYERS):
        for i in range(NUM_BEAMS):
            re = H[i][l][0] << FORWARD_SHIFT
            im = H[i][l][1] << FORWARD_SHIFT
            for k in range(i):
                t = crne(cmul(a[i, k], Zm[k][l]), 30 - z[k])
                re -= t[0]
                im -= t[1]
            T = fit((re, im), saturations)
            Zm[i][l] = fit(crne((T[0] * Y2[i], T[1] * Y2[i]), RECIPROCAL_BITS), saturations)
        T7 = T
        for i in reversed(range(NUM_BEAMS)):
            x = zb[i] - z[i]
            re = 0
            im = 0
            for k in range(i + 1, NUM_BEAMS):
                t = crne(cmul_conj(Wm[k][l], a[k, i]), 30 - zb[k] + x)
                re += t[0]
                im += t[1]
            peaks["S"] = max(peaks["S"], abs(re), abs(im))
            S = fit((re, im), saturations)
            if i == NUM_BEAMS - 1:
                # Row 7 has no back sum: its weight is T_7 Y2_7, rounded once at 2^(x - 27) and once by x
                w = crne(crne((T7[0] * Y2[i], T7[1] * Y2[i]), RECIPROCAL_BITS - x), x)
            else:
                v = crne((S[0] * Y2[i], S[1] * Y2[i]), RECIPROCAL_BITS)
                Zb = crne(Zm[i][l], x)
                w = (Zb[0] - v[0], Zb[1] - v[1])
            peaks["Wm"] = max(peaks["Wm"], abs(w[0]), abs(w[1]))
            peaks["Wm_own"] = max(peaks["Wm_own"], (abs(w[0]) << x), (abs(w[1]) << x))
            Wm[i][l] = fit(w, saturations)
    return Zm, Wm, zb, peaks


def weight_words(w, E):
    words = []
    for j in range(4):
        value = 0
        for b in (2 * j, 2 * j + 1):
            for l in range(NUM_LAYERS):
                m = 4 * (b - 2 * j) + l
                value |= pack_complex16(w[b][l]) << (32 * m)
        words.append(value)
    words.append(E & 0x1F)
    return words


def decode_weight_words(words):
    w = [[None] * NUM_LAYERS for _ in range(NUM_BEAMS)]
    for j in range(4):
        for b in (2 * j, 2 * j + 1):
            for l in range(NUM_LAYERS):
                m = 4 * (b - 2 * j) + l
                w[b][l] = unpack_complex16(words[j] >> (32 * m))
    return w, words[4] & 0x1F


def solve_rb(H, C, diag_load, out_shift):
    F, e, a_formed = form_matrix(H, C, diag_load)
    saturations = [0]
    a, pivots = factorize(a_formed, saturations)
    floor = weight_floor(e, diag_load)
    Zm, Wm, zb, peaks = substitute(a, pivots, H, saturations, floor)
    z = [pv["z"] for pv in pivots]
    clamps = sum(1 for pv in pivots if pv["clamped"])
    Wc = [[(Wm[i][l][0] << zb[i], Wm[i][l][1] << zb[i])
           for l in range(NUM_LAYERS)] for i in range(NUM_BEAMS)]
    b = max(signed_bitlen(part) for row in Wc for c in row for part in c)
    sh = max(0, b - 15)
    w = [[csat(crne(Wc[i][l], sh), 16) for l in range(NUM_LAYERS)] for i in range(NUM_BEAMS)]
    X = WEIGHT_POWER + e - sh - out_shift
    E = min(max(X, 0), 31)
    if E != X:
        clamps += 1
    return dict(words=weight_words(w, E), e=e, z=z, clamps=clamps, a=a_formed, factor=a,
                pivots=pivots, Zm=Zm, Wm=Wm, zb=zb, floor=floor, peaks=peaks, w=w, sh=sh, E=E, X=X, F=F, saturations=saturations[0])


# Data combining

def combine(y, words):
    w, E = decode_weight_words(words)
    value = 0
    saturated = False
    for l in range(NUM_LAYERS):
        re = 0
        im = 0
        for b in range(NUM_BEAMS):
            p = cmul_conj(y[b], w[b][l])
            re += p[0]
            im += p[1]
        x = crne((re, im), E)
        out = csat(x, 16)
        if out != x:
            saturated = True
        value |= pack_complex16(out) << (32 * l)
    return value, saturated


def unpack_layers(value):
    return [unpack_complex16(value >> (32 * l)) for l in range(NUM_LAYERS)]


# Floating-point checks

def full_matrix(F):
    import numpy
    A = numpy.zeros((NUM_BEAMS, NUM_BEAMS), dtype=complex)
    for (i, j), (re, im) in F.items():
        A[i, j] = complex(re, im)
        A[j, i] = complex(re, -im)
    return A


def float_weights(result):
    """Return (fixed-point weights scaled to A^-1 H, float A^-1 H) for one solved RB."""
    import numpy
    A = full_matrix(result["F"])
    H = numpy.array([[complex(*result["H"][i][l]) for l in range(NUM_LAYERS)] for i in range(NUM_BEAMS)])
    reference = numpy.linalg.solve(A, H)
    scale = 2.0 ** (result["sh"] - WEIGHT_POWER - result["e"])
    fixed = numpy.array([[complex(*result["w"][i][l]) * scale for l in range(NUM_LAYERS)]
                         for i in range(NUM_BEAMS)])
    return fixed, reference


def weight_error(result):
    import numpy
    fixed, reference = float_weights(result)
    return float(numpy.linalg.norm(fixed - reference) / numpy.linalg.norm(reference))


def output_error(result):
    """Weight error in the metric of A, which weighs it by its effect on the combined output."""
    import numpy
    fixed, reference = float_weights(result)
    A = full_matrix(result["F"])
    delta = fixed - reference
    excess = numpy.real(numpy.trace(delta.conj().T @ A @ delta))
    power = numpy.real(numpy.trace(reference.conj().T @ A @ reference))
    return float(numpy.sqrt(excess / power))


def layer_sinr_db(estimates, symbols):
    """SINR of x = g s + e after the best complex gain g, in dB, one value a layer."""
    import numpy
    x = numpy.asarray(estimates)
    s = numpy.asarray(symbols)
    values = []
    for l in range(x.shape[1]):
        gain = numpy.vdot(s[:, l], x[:, l]) / numpy.vdot(s[:, l], s[:, l])
        error = x[:, l] - gain * s[:, l]
        values.append(10 * numpy.log10(abs(gain) ** 2 * numpy.mean(abs(s[:, l]) ** 2) /
                                       numpy.mean(abs(error) ** 2)))
    return values


# Block model

class IrcModel:
    """Command-level model of the block. SOLVE_CYCLES and the STATUS phase depend on timing and are not modelled."""

    def __init__(self, inject_gain=False):
        self.inject_gain = inject_gain
        self.weight_store = [0] * WEIGHT_WORDS
        self.cov = [[(0, 0)] * NUM_ENTRIES for _ in range(NUM_SUBBANDS)]
        self.outputs = []
        self.beat_index = 0
        self.solves = 0
        self.folds = 0
        self.solve_log = []
        self.output_solve = []
        self.registers = dict(RESET_CONFIG)
        self.reset_core()

    # Resets and configuration

    def reset_ahb(self):
        self.registers = dict(RESET_CONFIG)
        self.pending = dict(self.registers)

    def reset_core(self):
        self.pending = dict(self.registers)
        self.applied = dict(RESET_CONFIG)
        self.configured = True
        self.flags = 0
        self.sat_count = 0
        self.clamp_count = 0
        self.previous_tag = None
        self.guard_last = False
        self.guard_index = 0
        self.G = [None] * NUM_SUBBANDS
        self.N = [0] * NUM_SUBBANDS
        self.cov_valid = [False] * NUM_SUBBANDS
        self.estimates_open = False
        self.estimate_count = 0
        self.weights_valid = False
        self.weights_rb = 0
        self.data_last = False
        self.data_index = 0

    def ahb_write(self, address, data):
        if address in CONFIG_ADDRESS:
            name = CONFIG_ADDRESS[address]
            self.registers[name] = data & ((1 << CONFIG_BITS[name]) - 1)
        if address == ADDR_CLEAR and (data & 1):
            self.flags = 0
            self.sat_count = 0
            self.clamp_count = 0
        if ADDR_NUM_RB <= address <= ADDR_CLEAR:
            self.pending = dict(self.registers)

    def ahb_read(self, address):
        """Return the value and a compare mask that leaves out what the model does not define."""
        if address == ADDR_ID:
            return BLOCK_ID, 0xFFFFFFFF
        if address in CONFIG_ADDRESS:
            return self.registers[CONFIG_ADDRESS[address]], 0xFFFFFFFF
        if address == ADDR_STATUS:
            return (0x100 if self.configured else 0), 0xFFFFFFF8
        if address == ADDR_SOLVE_CYCLES:
            return 0, 0
        if address == ADDR_FLAGS:
            return self.flags, 0xFFFFFFFF
        if address == ADDR_SAT_COUNT:
            return self.sat_count, 0xFFFFFFFF
        if address == ADDR_CLAMP_COUNT:
            return self.clamp_count, 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def apply_config(self):
        p = self.pending
        num_rb = min(max(p["num_rb"], 1), MAX_NUM_RB)
        forget_k = min(max(p["forget_k"], 1), 8)
        if num_rb != p["num_rb"] or forget_k != p["forget_k"]:
            self.flags |= FLAG_CONFIG_CLAMP
        self.applied = dict(num_rb=num_rb, forget_k=forget_k, diag_load=p["diag_load"], out_shift=p["out_shift"])

    # Phase work

    def fold(self):
        k = self.applied["forget_k"]
        for sb in range(NUM_SUBBANDS):
            if self.N[sb] == 0:
                continue
            self.cov[sb] = fold_subband(self.G[sb], self.N[sb], self.cov[sb], self.cov_valid[sb], k,
                                        inject_gain=self.inject_gain)
            self.cov_valid[sb] = True
        self.G = [None] * NUM_SUBBANDS
        self.N = [0] * NUM_SUBBANDS
        self.folds += 1

    def solve(self):
        cfg = self.applied
        num_rb = cfg["num_rb"]
        if self.estimate_count != 4 * num_rb:
            self.flags |= FLAG_ESTIMATE_COUNT
        results = []
        for r in range(num_rb):
            if self.estimate_count < 4 * r + 4:
                for j in range(5):
                    self.weight_store[5 * r + j] = 0
                results.append(None)
                continue
            beats = [unpack_beat(self.weight_store[5 * r + l]) for l in range(NUM_LAYERS)]
            H = [[beats[l][i] for l in range(NUM_LAYERS)] for i in range(NUM_BEAMS)]
            sb = r // 16
            C = self.cov[sb] if self.cov_valid[sb] else None
            result = solve_rb(H, C, cfg["diag_load"], cfg["out_shift"])
            result["H"] = H
            result["C"] = C
            for j in range(5):
                self.weight_store[5 * r + j] = result["words"][j]
            self.clamp_count = min(COUNT_MAX, self.clamp_count + result["clamps"])
            results.append(result)
        self.weights_valid = True
        self.weights_rb = max(self.weights_rb, num_rb)
        self.estimates_open = False
        self.solves += 1
        self.solve_log.append(dict(config=dict(cfg), results=results))

    def beat(self, data, tag, last):
        index = self.beat_index
        self.beat_index += 1
        if tag == TAG_RESERVED:
            self.flags |= FLAG_RESERVED_TAG
            return None

        # Finish the previous phase
        if tag in (TAG_ESTIMATE, TAG_DATA) and any(self.N):
            self.fold()
        if tag in (TAG_GUARD, TAG_DATA) and self.estimates_open:
            self.solve()

        # Start a slot
        previous = self.previous_tag
        if tag == TAG_GUARD and previous != TAG_GUARD:
            self.apply_config()
        if tag == TAG_ESTIMATE and previous not in (TAG_GUARD, TAG_ESTIMATE):
            self.apply_config()
        self.previous_tag = tag

        if tag == TAG_GUARD:
            self.guard_beat(data, last, previous)
            return None
        if tag == TAG_ESTIMATE:
            self.estimate_beat(data, last, previous)
            return None
        return self.data_beat(data, last, previous, index)

    def guard_beat(self, data, last, previous):
        if previous != TAG_GUARD or self.guard_last:
            self.guard_index = 0
        s = self.guard_index
        self.guard_index += 1
        self.guard_last = bool(last)
        if s >= RB_SUBCARRIERS * self.applied["num_rb"]:
            self.flags |= FLAG_GUARD_LENGTH
            return
        sb = s // SUBBAND_SUBCARRIERS
        self.G[sb] = accumulate_guard(self.G[sb], guard_terms(unpack_beat(data)))
        self.N[sb] = min(COUNT_MAX, self.N[sb] + 1)

    def estimate_beat(self, data, last, previous):
        if not self.estimates_open:
            self.estimates_open = True
            self.estimate_count = 0
            self.weights_valid = False
        c = self.estimate_count
        self.estimate_count += 1
        if c < 4 * self.applied["num_rb"]:
            self.weight_store[5 * (c // 4) + c % 4] = data
        if last:
            self.solve()

    def data_beat(self, data, last, previous, index):
        if previous != TAG_DATA or self.data_last:
            self.data_index = 0
        s = self.data_index
        self.data_index += 1
        self.data_last = bool(last)
        r = s // RB_SUBCARRIERS
        if not self.weights_valid or r >= self.applied["num_rb"] or r >= self.weights_rb:
            self.flags |= FLAG_DATA_NO_WEIGHTS
            value = 0
        else:
            words = self.weight_store[5 * r:5 * r + 5]
            value, saturated = combine(unpack_beat(data), words)
            if saturated:
                self.sat_count = min(COUNT_MAX, self.sat_count + 1)
        self.outputs.append((value, bool(last), index))
        self.output_solve.append(len(self.solve_log) - 1 if self.weights_valid else None)
        return value

    # Command stream

    def run(self, commands):
        """Apply the commands and fill in the expected value and mask of every read."""
        for command in commands:
            kind = command[0]
            if kind == "beat":
                self.beat(command[1], command[2], command[3])
            elif kind == "write":
                self.ahb_write(command[1], command[2])
            elif kind == "read":
                value, mask = self.ahb_read(command[1])
                command[2] = value
                command[3] = mask
            elif kind == "core_reset":
                self.reset_core()
            elif kind == "ahb_reset":
                self.reset_ahb()
            elif kind == "both_reset":
                self.reset_ahb()
                self.reset_core()
            elif kind in ("wait", "idle", "end"):
                pass
            else:
                raise ValueError("unknown command %r" % (kind,))
        return self.outputs, self.register_values()

    def register_values(self):
        names = {"ID": ADDR_ID, "NUM_RB": ADDR_NUM_RB, "FORGET_K": ADDR_FORGET_K, "DIAG_LOAD": ADDR_DIAG_LOAD,
                 "OUT_SHIFT": ADDR_OUT_SHIFT, "STATUS": ADDR_STATUS, "FLAGS": ADDR_FLAGS,
                 "SAT_COUNT": ADDR_SAT_COUNT, "CLAMP_COUNT": ADDR_CLAMP_COUNT}
        return {name: self.ahb_read(address)[0] for name, address in names.items()}


# Vector files

COMMAND_CODES = {"beat": 0x0, "write": 0x1, "read": 0x2, "wait": 0x3, "core_reset": 0x4, "ahb_reset": 0x5,
                 "both_reset": 0x6, "idle": 0x7, "end": 0xF}
COMMAND_NAMES = {code: name for name, code in COMMAND_CODES.items()}


def encode_command(command):
    kind = command[0]
    value = COMMAND_CODES[kind] << 268
    if kind == "beat":
        value |= command[1] | (command[2] << 256) | (int(command[3]) << 258)
    elif kind == "write":
        value |= command[1] | (command[2] << 32)
    elif kind == "read":
        value |= command[1] | (command[2] << 32) | (command[3] << 64)
    elif kind in ("core_reset", "ahb_reset", "both_reset", "idle"):
        value |= command[1] & 0xFFFF
    return "%068x" % value


def decode_command(line):
    value = int(line, 16)
    kind = COMMAND_NAMES[value >> 268]
    if kind == "beat":
        return [kind, value & ((1 << 256) - 1), (value >> 256) & 3, (value >> 258) & 1]
    if kind == "write":
        return [kind, value & 0xFFF, (value >> 32) & 0xFFFFFFFF]
    if kind == "read":
        return [kind, value & 0xFFF, (value >> 32) & 0xFFFFFFFF, (value >> 64) & 0xFFFFFFFF]
    if kind in ("core_reset", "ahb_reset", "both_reset", "idle"):
        return [kind, value & 0xFFFF]
    return [kind]


def encode_output(output):
    value, last, index = output
    return "%040x" % (value | (int(last) << 128) | (index << 140))


def replay(case_dir):
    with open(case_dir + "/stim.hex") as f:
        commands = [decode_command(line) for line in f if line.strip() and not line.startswith("//")]
    expected_reads = [list(c) for c in commands if c[0] == "read"]
    model = IrcModel()
    outputs, _ = model.run(commands)
    lines = [encode_output(o) for o in outputs] + ["f" * 40]
    with open(case_dir + "/expect.hex") as f:
        expected = [line.strip() for line in f if line.strip() and not line.startswith("//")]
    errors = 0
    if lines != expected:
        print("FAIL %s: expect.hex differs (%d against %d lines)" % (case_dir, len(lines), len(expected)))
        errors += 1
    replayed_reads = [c for c in commands if c[0] == "read"]
    for old, new in zip(expected_reads, replayed_reads):
        if (old[2] ^ new[2]) & old[3] & new[3]:
            print("FAIL %s: read of 0x%03x expects 0x%x, model gives 0x%x" % (case_dir, old[1], old[2], new[2]))
            errors += 1
    if not errors:
        print("PASS %s: %d outputs, %d reads" % (case_dir, len(outputs), len(replayed_reads)))
    return errors


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__.strip())
        sys.exit(2)
    sys.exit(1 if sum(replay(path.rstrip("/")) for path in sys.argv[1:]) else 0)
