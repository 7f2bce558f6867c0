"""Fuengirola-IRC test vectors

Usage: python3 model/gen_cases.py [case ...]   (writes tests/cases/<case>/ from the project root)
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import irc_model as m

OUTPUT_ROOT = os.path.join("tests", "cases")
GENERATOR = "model/gen_cases.py"

CYCLES_GUARD = 12
CYCLES_DATA = 11
CYCLES_SOLVE_RB = 365
CYCLES_FOLD = 400
CYCLES_AHB = 120
CYCLES_WAIT = 100
CYCLES_RESET = 80


# Command stream

class Stream:
    def __init__(self):
        self.commands = []
        self.beats = 0
        self.data = {}

    def beat(self, y, tag, last=False, symbols=None):
        if symbols is not None:
            self.data[self.beats] = (y, symbols)
        self.commands.append(["beat", m.pack_beat(y), tag, int(bool(last))])
        self.beats += 1

    def raw_beat(self, value, tag, last=False):
        self.commands.append(["beat", value, tag, int(bool(last))])
        self.beats += 1

    def write(self, address, value):
        self.commands.append(["write", address, value])

    def read(self, address):
        self.commands.append(["read", address, 0, 0])

    def wait(self):
        self.commands.append(["wait"])

    def idle(self, cycles):
        self.commands.append(["idle", cycles])

    def reset(self, kind, length=0):
        self.commands.append([kind, length])

    def config(self, num_rb=None, forget_k=None, diag_load=None, out_shift=None):
        for address, value in ((m.ADDR_NUM_RB, num_rb), (m.ADDR_FORGET_K, forget_k),
                               (m.ADDR_DIAG_LOAD, diag_load), (m.ADDR_OUT_SHIFT, out_shift)):
            if value is not None:
                self.write(address, value)

    def clear(self):
        self.write(m.ADDR_CLEAR, 1)
        self.idle(200)

    def status(self, registers=(m.ADDR_FLAGS, m.ADDR_SAT_COUNT, m.ADDR_CLAMP_COUNT, m.ADDR_STATUS)):
        self.wait()
        self.idle(200)
        for address in registers:
            self.read(address)

    def end(self):
        self.commands.append(["end"])


# Signal scene

def crandn(rng, power):
    scale = math.sqrt(power / 2)
    return complex(rng.gauss(0, scale), rng.gauss(0, scale))


def quantize(values, clipped):
    out = []
    for v in values:
        re = int(round(v.real))
        im = int(round(v.imag))
        sre = m.sat(re, 16)
        sim = m.sat(im, 16)
        if (sre, sim) != (re, im):
            clipped[0] += 1
        out.append((sre, sim))
    return out


QPSK = [complex(a, b) / math.sqrt(2) for a in (1, -1) for b in (1, -1)]


class Scene:
    """Channel, interference and noise of one slot, in sample units."""

    def __init__(self, seed, num_rb, channel_power=2.0 ** 20, interference_power=(2.0 ** 21, 2.0 ** 21),
                 noise_power=2.0 ** 14, equal_subbands=False, periodic_guard=False):
        self.rng = random.Random(seed)
        self.num_rb = num_rb
        self.clipped = [0]
        rng = self.rng
        self.H = [[[crandn(rng, channel_power) for _ in range(m.NUM_LAYERS)] for _ in range(m.NUM_BEAMS)]
                  for _ in range(num_rb)]
        self.interference_power = interference_power
        self.noise_power = noise_power
        subbands = 1 if equal_subbands else m.NUM_SUBBANDS
        self.signatures = [[[cmath.exp(2j * math.pi * rng.random()) for _ in range(m.NUM_BEAMS)]
                            for _ in interference_power] for _ in range(subbands)]
        self.periodic_guard = periodic_guard
        self.guard_period = [self.interference(sc, random_symbols=True) for sc in range(m.RB_SUBCARRIERS)]

    def signature(self, sc):
        return self.signatures[min(sc // m.SUBBAND_SUBCARRIERS, len(self.signatures) - 1)]

    def interference(self, sc, random_symbols=True):
        rng = self.rng
        y = [crandn(rng, self.noise_power) for _ in range(m.NUM_BEAMS)]
        for g, power in zip(self.signature(sc), self.interference_power):
            x = crandn(rng, power)
            y = [yi + gi * x for yi, gi in zip(y, g)]
        return y

    def guard(self, sc):
        if self.periodic_guard:
            return quantize(self.guard_period[sc % m.RB_SUBCARRIERS], self.clipped)
        return quantize(self.interference(sc), self.clipped)

    def estimates(self):
        beats = []
        for r in range(self.num_rb):
            for l in range(m.NUM_LAYERS):
                beats.append(quantize([self.H[r][i][l] for i in range(m.NUM_BEAMS)], self.clipped))
        return beats

    def data(self, sc):
        r = min(sc // m.RB_SUBCARRIERS, self.num_rb - 1)
        s = [self.rng.choice(QPSK) for _ in range(m.NUM_LAYERS)]
        y = self.interference(sc)
        y = [y[i] + sum(self.H[r][i][l] * s[l] for l in range(m.NUM_LAYERS)) for i in range(m.NUM_BEAMS)]
        return quantize(y, self.clipped), s


def send_guard(stream, scene, count, last=True, reserved_at=()):
    for sc in range(count):
        if sc in reserved_at:
            stream.raw_beat(0x5A5A << 16, m.TAG_RESERVED)
        stream.beat(scene.guard(sc), m.TAG_GUARD, last and sc == count - 1)


def send_estimates(stream, scene, count=None, last=True, reserved_at=()):
    beats = scene.estimates()
    if count is not None:
        beats = beats[:count]
    for n, y in enumerate(beats):
        if n in reserved_at:
            stream.raw_beat(0x1234, m.TAG_RESERVED)
        stream.beat(y, m.TAG_ESTIMATE, last and n == len(beats) - 1)


def send_data(stream, scene, count, last=True, reserved_at=()):
    for sc in range(count):
        if sc in reserved_at:
            stream.raw_beat(0, m.TAG_RESERVED)
        y, s = scene.data(sc)
        stream.beat(y, m.TAG_DATA, last and sc == count - 1, symbols=s)


def slot(stream, scene, guard=None, estimates=None, data=None):
    num_rb = scene.num_rb
    send_guard(stream, scene, guard if guard is not None else 12 * num_rb)
    send_estimates(stream, scene, estimates)
    send_data(stream, scene, data if data is not None else 12 * num_rb)


# Cases

def case_workload():
    stream = Stream()
    stream.reset("both_reset")
    scene = Scene(1, 137)
    send_guard(stream, scene, 1644)
    send_estimates(stream, scene)
    send_data(stream, scene, 1644)
    send_data(stream, scene, 1644)
    stream.status(registers=(m.ADDR_FLAGS, m.ADDR_SAT_COUNT, m.ADDR_CLAMP_COUNT, m.ADDR_STATUS, m.ADDR_NUM_RB))
    return stream, [scene]


def case_subbands(num_rb, seed):
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=num_rb)
    scene = Scene(seed, num_rb, equal_subbands=True, periodic_guard=True)
    slot(stream, scene)
    stream.status()
    return stream, [scene]


def case_numrb136():
    return case_subbands(136, 2)


def case_numrb100():
    return case_subbands(100, 18)


def case_numrb129():
    return case_subbands(129, 3)


def case_errors():
    stream = Stream()
    stream.reset("both_reset")
    scene = Scene(4, 8)

    # Data before any weights
    send_data(stream, scene, 3)
    stream.status()
    stream.clear()
    stream.status()

    # NUM_RB and FORGET_K above and below their ranges
    stream.config(num_rb=200, forget_k=0)
    send_guard(stream, scene, 1)
    send_data(stream, scene, 1)
    stream.status(registers=(m.ADDR_FLAGS, m.ADDR_NUM_RB, m.ADDR_FORGET_K))
    stream.clear()
    stream.config(num_rb=0, forget_k=12, diag_load=0, out_shift=31)
    send_guard(stream, scene, 1)
    send_estimates(stream, scene, 4)
    send_data(stream, scene, 12)
    stream.status()
    stream.clear()

    # Reserved tags, long guard symbol, short estimates, data beyond NUM_RB
    stream.config(num_rb=8, forget_k=3, diag_load=0x100, out_shift=12)
    send_guard(stream, scene, 100, reserved_at=(10, 50))
    send_estimates(stream, scene, 30, reserved_at=(17,))
    send_data(stream, scene, 98, reserved_at=(40,))
    stream.status()
    stream.clear()
    stream.status()
    return stream, [scene]


MANYFOLD_PERIODS = 12
MANYFOLD_GUARD = 48


def manyfold_prefix(stream, scene):
    stream.reset("both_reset")
    stream.config(num_rb=16, forget_k=2)
    for _ in range(MANYFOLD_PERIODS):
        send_guard(stream, scene, MANYFOLD_GUARD)
        send_data(stream, scene, 1)


def case_manyfold():
    stream = Stream()
    scene = Scene(5, 16, equal_subbands=True)
    manyfold_prefix(stream, scene)
    stream.status()
    stream.clear()
    slot(stream, scene)
    stream.status()
    return stream, [scene]


def case_config_apply():
    stream = Stream()
    stream.reset("both_reset")
    first = Scene(6, 20)
    second = Scene(7, 12)

    # Written after reset, applied by the first guard period
    stream.config(num_rb=20, forget_k=2, diag_load=0x200, out_shift=11)
    send_guard(stream, first, 240)

    # Written inside the slot, applied by the next one
    stream.config(num_rb=12, forget_k=5, diag_load=0x40, out_shift=13)
    send_estimates(stream, first)
    send_data(stream, first, 240)
    slot(stream, second)
    stream.status()

    # Sent again after a core reset
    third = Scene(8, 12)
    stream.reset("core_reset")
    slot(stream, third)
    stream.status(registers=(m.ADDR_FLAGS, m.ADDR_SAT_COUNT, m.ADDR_CLAMP_COUNT, m.ADDR_NUM_RB))
    return stream, [first, second, third]


def case_fold_copy():
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=20, forget_k=1)
    first = Scene(34, 20)
    second = Scene(35, 20)
    third = Scene(36, 20)
    third.signatures = second.signatures

    # Fill subbands 0 and 1 in both copies, each fold with its own interferers
    send_guard(stream, first, 240)
    send_data(stream, first, 1)
    send_guard(stream, second, 240)
    send_data(stream, second, 1)
    stream.status()
    stream.clear()

    # Sample subband 0 alone, so that the fold copies subband 1, then combine RBs of both subbands
    send_guard(stream, third, 96)
    send_estimates(stream, third)
    send_data(stream, third, 240)
    stream.status()
    return stream, [first, second, third]


class StrongLayerScene(Scene):
    """Four layers 36 dB above an interference block on beams 4 to 7."""

    def __init__(self, seed, num_rb):
        self.rng = random.Random(seed)
        self.num_rb = num_rb
        self.clipped = [0]
        rng = self.rng
        self.H = []
        for _ in range(num_rb):
            H = [[0j] * m.NUM_LAYERS for _ in range(m.NUM_BEAMS)]
            for i in range(4):
                for l in range(m.NUM_LAYERS):
                    H[i][l] = 2 ** 14 if i == l else crandn(rng, 2.0 ** 16)
            self.H.append(H)
        phases = [cmath.exp(2j * math.pi * rng.random()) for _ in range(m.NUM_BEAMS)]
        self.signatures = [[[p * (256 if i >= 4 else 16) for i, p in enumerate(phases)]]]
        self.interference_power = (1.0,)
        self.noise_power = 1024.0
        self.periodic_guard = False


def case_cholesky_range():
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=8, forget_k=4, diag_load=0, out_shift=12)
    scene = StrongLayerScene(9, 8)
    slot(stream, scene)
    stream.status()
    return stream, [scene]


def case_resets():
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=12, forget_k=3, diag_load=0x80, out_shift=12)
    slot(stream, Scene(10, 12))

    # Core reset: configuration sent again, covariance empty, weights invalid
    stream.wait()
    stream.reset("core_reset")
    scene = Scene(11, 12)
    send_data(stream, scene, 12)
    send_estimates(stream, scene)
    send_data(stream, scene, 144)
    slot(stream, Scene(12, 12))
    stream.status(registers=(m.ADDR_FLAGS, m.ADDR_SAT_COUNT, m.ADDR_CLAMP_COUNT, m.ADDR_NUM_RB))

    # AHB reset: registers back to reset values, core keeps its weights and flags
    stream.reset("ahb_reset")
    stream.status(registers=(m.ADDR_ID, m.ADDR_NUM_RB, m.ADDR_FORGET_K, m.ADDR_DIAG_LOAD, m.ADDR_OUT_SHIFT,
                             m.ADDR_FLAGS, m.ADDR_SAT_COUNT, m.ADDR_CLAMP_COUNT))
    send_data(stream, Scene(13, 12), 12)

    # Both resets
    stream.wait()
    stream.reset("both_reset")
    stream.status(registers=(m.ADDR_ID, m.ADDR_NUM_RB, m.ADDR_FORGET_K, m.ADDR_DIAG_LOAD, m.ADDR_OUT_SHIFT,
                             m.ADDR_FLAGS, m.ADDR_SAT_COUNT, m.ADDR_CLAMP_COUNT, m.ADDR_STATUS))
    stream.config(num_rb=4)
    slot(stream, Scene(14, 4))
    stream.status()
    return stream, []


def case_back_to_back():
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=8, forget_k=3)
    scenes = [Scene(seed, 8) for seed in (15, 16, 17)]

    # Keep one interferer and change the channels
    for scene in scenes[1:]:
        scene.signatures = scenes[0].signatures

    # End the first slot on a one-RB symbol. Its last data beats read RB 0, which the next estimates overwrite first.
    send_guard(stream, scenes[0], 96)
    send_estimates(stream, scenes[0])
    send_data(stream, scenes[0], 12)

    # Send the next estimates straight after data, with no guard period and no fold
    send_estimates(stream, scenes[1])
    send_data(stream, scenes[1], 96)

    # Start the third slot's guard period straight after data
    slot(stream, scenes[2], data=12)
    stream.status()
    return stream, scenes


def case_weights_reset():
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=6)
    scenes = [Scene(seed, num_rb) for seed, num_rb in ((19, 6), (20, 2), (21, 4), (22, 2), (23, 6), (24, 6))]
    before, small, larger, smaller, after_small, after_smaller = scenes

    # Keep one interferer, and give each data symbol the channels of the weights that serve it
    for scene in scenes[1:]:
        scene.signatures = before.signatures
    after_small.H[0:2] = small.H
    after_smaller.H[0:4] = smaller.H + larger.H[2:4]

    send_estimates(stream, before)
    stream.status()

    # Core reset alone: the weight macros keep RBs 0 to 5 of the solve before it
    stream.reset("core_reset")
    stream.config(num_rb=2)
    send_estimates(stream, small)
    send_data(stream, small, 24)
    stream.status()

    # Data of RBs 2 to 5, which no solve since the reset has covered
    stream.config(num_rb=6)
    send_guard(stream, after_small, 12)
    send_data(stream, after_small, 72)
    stream.status()
    stream.clear()

    # A solve of 4 RBs, then one of 2: RBs 2 and 3 keep the larger solve's weights
    stream.config(num_rb=4)
    send_guard(stream, larger, 12)
    send_estimates(stream, larger)
    stream.config(num_rb=2)
    send_guard(stream, smaller, 12)
    send_estimates(stream, smaller)
    send_data(stream, smaller, 24)
    stream.status()
    stream.config(num_rb=6)
    send_guard(stream, after_smaller, 12)
    send_data(stream, after_smaller, 72)
    stream.status()
    return stream, scenes


WEAK_PIVOT_CONFIG = dict(num_rb=16, forget_k=8, diag_load=1, out_shift=14)


class DrawScene:
    """Scene of a case drawn beat by beat, with nothing clipped."""

    def __init__(self):
        self.clipped = [0]


def weak_pivot_slots(seed, gain=200, channel=7000, diag_load=1, qpsk_layers=False, beam_channel=None):
    """Four slots of strong channels over a weak interferer, with the float MMSE-IRC layers of every data beat as
    (slot, layers). Layer symbols are 1, -1, j or -j, or +-1 +-j with qpsk_layers. With beam_channel = (strong,
    weak), each part of beam i, layer l is drawn up to strong where i mod 4 = l and up to weak elsewhere, in place
    of channel."""
    import numpy
    rng = random.Random(seed)
    cfg = dict(WEAK_PIVOT_CONFIG, diag_load=diag_load)
    stream = Stream()
    stream.reset("both_reset")
    stream.config(**cfg)
    gains = numpy.array([complex(rng.randint(-gain, gain), rng.randint(-gain, gain)) for _ in range(m.NUM_BEAMS)])

    def interferer():
        return complex(rng.choice((1, -1)), rng.choice((1, -1)))

    def noise():
        return numpy.array([complex(rng.randint(-12, 12), rng.randint(-12, 12)) for _ in range(m.NUM_BEAMS)])

    def parts(y):
        return [(int(round(c.real)), int(round(c.imag))) for c in y]

    # Channel part limits by beam and layer
    if beam_channel is None:
        limits = [[channel] * m.NUM_LAYERS for _ in range(m.NUM_BEAMS)]
    else:
        strong, weak = beam_channel
        limits = [[strong if i % 4 == l else weak for l in range(m.NUM_LAYERS)] for i in range(m.NUM_BEAMS)]

    R = None
    reference = []
    for slot_index in range(4):
        # Two guard symbols, folded with the block's forgetting
        M = numpy.zeros((m.NUM_BEAMS, m.NUM_BEAMS), dtype=complex)
        for _ in range(2):
            for sc in range(192):
                y = gains * interferer() + noise()
                M += numpy.outer(y, y.conj())
                stream.beat(parts(y), m.TAG_GUARD, sc == 191)
        M /= 384
        R = M if R is None else R + (M - R) / 2 ** cfg["forget_k"]

        # Estimates and the float weights
        channels = []
        weights = []
        for r in range(cfg["num_rb"]):
            H = numpy.array([[complex(rng.randint(-limits[i][l], limits[i][l]),
                                      rng.randint(-limits[i][l], limits[i][l]))
                              for l in range(m.NUM_LAYERS)] for i in range(m.NUM_BEAMS)])
            channels.append(H)
            for l in range(m.NUM_LAYERS):
                stream.beat(parts(H[:, l]), m.TAG_ESTIMATE, r == cfg["num_rb"] - 1 and l == m.NUM_LAYERS - 1)
            A = H @ H.conj().T + R + 64 * cfg["diag_load"] * numpy.eye(m.NUM_BEAMS)
            weights.append(numpy.linalg.solve(A, H))

        # One data symbol
        for sc in range(192):
            r = sc // m.RB_SUBCARRIERS
            if qpsk_layers:
                s = numpy.array([interferer() for _ in range(m.NUM_LAYERS)])
            else:
                s = numpy.array([rng.choice((1, -1, 1j, -1j)) for _ in range(m.NUM_LAYERS)])
            y = channels[r] @ s + gains * interferer() + noise()
            stream.beat(parts(y), m.TAG_DATA, sc == 191)
            reference.append((slot_index, 2 ** cfg["out_shift"] * (weights[r].conj().T @ y)))
    return stream, reference


BEAM_CHANNEL = (24000, 2000)


def case_beam_weak_pivots():
    """Draw 491 of the weak-pivot slots with beam-concentrated channels. The s28 solve clamps one of its pivots and
    misses the own F by 49,166 LSB there. Layers of slots 2 to 4 get bounds from float solves of the own F."""
    stream, _ = weak_pivot_slots(491, beam_channel=BEAM_CHANNEL)
    stream.status()
    stream.bounds_first_solve = 1
    return stream, [DrawScene()]


def case_weak_pivots():
    stream, _ = weak_pivot_slots(0)
    stream.status()
    return stream, [DrawScene()]


def case_weak_pivots_clamp():
    """Draw 699, whose last pivot of slot 4, RB 5 is 28.5 in floating point and clamped by an s26 solve."""
    stream, _ = weak_pivot_slots(699)
    stream.status()
    return stream, [DrawScene()]


def case_weak_pivots_range():
    """Draw 776, whose slot 3, RB 12 needs a weight of 2^25 in the s26 format of Wm."""
    stream, _ = weak_pivot_slots(776)
    stream.status()
    return stream, [DrawScene()]


def case_beam_interferer():
    """An interferer on beam 2 alone, 39 dB over the noise, so that 64 C[2,2] sets the largest diagonal; then the same
    interferer over a channel of 0.85 2^29 on beam 2, so that 64 C[2,2] lifts F_22 over 2^29 and sets the block
    exponent to 1, which F_22 with any other beam's covariance would leave at 0."""
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=4)
    scene = Scene(30, 4, interference_power=(2.0 ** 27,), noise_power=2.0 ** 14)

    # Keep the interferer's phase on beam 2 and take it off the other beams
    scene.signatures = [[[g if i == 2 else 0j for i, g in enumerate(signature)] for signature in subband]
                        for subband in scene.signatures]
    slot(stream, scene)
    stream.status()

    # Second slot: the channel of beam 2 at 0.85 2^29 over its four layers, each with a random phase
    amplitude = math.sqrt(0.85 * 2.0 ** 29 / m.NUM_LAYERS)
    for r in range(scene.num_rb):
        for l in range(m.NUM_LAYERS):
            scene.H[r][2][l] = amplitude * cmath.exp(2j * math.pi * scene.rng.random())
    slot(stream, scene)
    stream.status()
    return stream, [scene]


CLOSE_LAYER_DELTAS = (8000, 4000, 2000, 500)


def close_layer_slot(seed, deltas=CLOSE_LAYER_DELTAS, diag_load=None):
    """Two layers on the same strong beams that differ by delta on beam 4 only, delta 8000, 4000, 2000 and 500 in RBs
    0 to 3, at the reset's DIAG_LOAD: the weights that separate them are about 1/delta on beams 0 and 4, and beam 0
    has a strong pivot. One guard symbol, 16 estimate beats and one data symbol, parts of the noise in [-8, 8]. Other
    deltas and DIAG_LOAD may be given."""
    rng = random.Random(seed)
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=len(deltas), diag_load=diag_load)

    def noise():
        return [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(m.NUM_BEAMS)]

    for sc in range(12 * len(deltas)):
        stream.beat(noise(), m.TAG_GUARD, sc == 12 * len(deltas) - 1)
    channels = []
    for r, delta in enumerate(deltas):
        H = [[0j] * m.NUM_LAYERS for _ in range(m.NUM_BEAMS)]
        H[0][0] = H[4][0] = complex(16000, 16000)
        H[0][1] = complex(16000, 16000)
        H[4][1] = complex(16000 - delta, 16000)
        H[1][2] = complex(16000, 0)
        H[5][2] = complex(0, 16000)
        H[2][3] = complex(16000, 0)
        H[6][3] = complex(0, -16000)
        channels.append(H)
        for l in range(m.NUM_LAYERS):
            column = [(int(H[i][l].real), int(H[i][l].imag)) for i in range(m.NUM_BEAMS)]
            stream.beat(column, m.TAG_ESTIMATE, r == len(deltas) - 1 and l == m.NUM_LAYERS - 1)
    for sc in range(12 * len(deltas)):
        H = channels[sc // m.RB_SUBCARRIERS]
        x = [rng.choice((1, -1, 1j, -1j)) for _ in range(m.NUM_LAYERS)]
        n = noise()
        y = []
        for i in range(m.NUM_BEAMS):
            v = sum(H[i][l] * x[l] for l in range(m.NUM_LAYERS)) + complex(*n[i])
            y.append((int(v.real), int(v.imag)))
        stream.beat(y, m.TAG_DATA, sc == 12 * len(deltas) - 1)
    return stream


def case_close_layers():
    """The close-layer slot of seed 1: every layer value is bounded by the float solve of its RB's own F."""
    stream = close_layer_slot(1)
    stream.status()
    stream.bounds_first_solve = 0
    return stream, [DrawScene()]


SOLVE_RESET_IDLE = range(298, 401, 6)


def case_solve_reset():
    """Core resets during the substitution of a weak-channel RB at DIAG_LOAD 1, each followed by a solve of strong
    channels at DIAG_LOAD 0x100. The weak RB's weights need a shift of 15 and the strong RB's 8, so a weight result
    left in a lane by the reset would change the strong RB's weight words."""
    stream = Stream()
    stream.reset("both_reset")
    stream.config(num_rb=1)
    weak = Scene(32, 1, channel_power=2.0 ** 5)
    strong = Scene(33, 1, channel_power=2.0 ** 24)

    # Reset the core in every sixth cycle from the first weight result to the last
    for idle in SOLVE_RESET_IDLE:
        stream.config(diag_load=1)
        send_estimates(stream, weak)
        stream.idle(idle)
        stream.reset("core_reset")
        stream.config(diag_load=0x100)
        send_estimates(stream, strong)
        send_data(stream, strong, 12)
    stream.status()
    return stream, [weak, strong]


CASES = {
    "workload": case_workload,
    "numrb136": case_numrb136,
    "numrb129": case_numrb129,
    "numrb100": case_numrb100,
    "errors": case_errors,
    "manyfold": case_manyfold,
    "config_apply": case_config_apply,
    "fold_copy": case_fold_copy,
    "cholesky_range": case_cholesky_range,
    "resets": case_resets,
    "back_to_back": case_back_to_back,
    "weights_reset": case_weights_reset,
    "weak_pivots": case_weak_pivots,
    "weak_pivots_clamp": case_weak_pivots_clamp,
    "weak_pivots_range": case_weak_pivots_range,
    "beam_interferer": case_beam_interferer,
    "beam_weak_pivots": case_beam_weak_pivots,
    "close_layers": case_close_layers,
    "solve_reset": case_solve_reset,
}


# Figures

def estimate_cycles(commands, model):
    cycles = 0
    for command in commands:
        kind = command[0]
        if kind == "beat":
            cycles += {m.TAG_GUARD: CYCLES_GUARD, m.TAG_DATA: CYCLES_DATA}.get(command[2], 1)
        elif kind in ("write", "read"):
            cycles += CYCLES_AHB
        elif kind == "wait":
            cycles += CYCLES_WAIT
        elif kind in ("core_reset", "ahb_reset", "both_reset"):
            cycles += CYCLES_RESET + (command[1] or 16)
        elif kind == "idle":
            cycles += command[1]
    cycles += model.folds * CYCLES_FOLD
    cycles += sum(CYCLES_SOLVE_RB * solve["config"]["num_rb"] for solve in model.solve_log)
    return cycles


def accuracy(stream, model):
    """Weight error against numpy and layer SINR of fixed point against float MMSE."""
    errors = []
    output_errors = []
    for solve in model.solve_log:
        for result in solve["results"]:
            if result is not None and not result["clamps"]:
                errors.append(m.weight_error(result))
                output_errors.append(m.output_error(result))
    fixed = []
    reference = []
    symbols = []
    for output, solve_id in zip(model.outputs, model.output_solve):
        value, _, index = output
        if solve_id is None or index not in stream.data:
            continue
        solve = model.solve_log[solve_id]
        y, s = stream.data[index]
        rb = stream.rb_of[index]
        if rb >= len(solve["results"]) or solve["results"][rb] is None or solve["results"][rb]["clamps"]:
            continue
        layers = m.unpack_layers(value)
        if any(abs(part) >= 32767 for layer in layers for part in layer):
            continue
        symbols.append(s)
        fixed.append([complex(*layer) / 2 ** solve["config"]["out_shift"] for layer in layers])
        reference.append(float_layers(solve, y, rb))
    figures = {}
    if errors:
        figures["weight_error_max"] = max(errors)
        figures["weight_error_mean"] = sum(errors) / len(errors)
        figures["output_error_max"] = max(output_errors)
    if symbols:
        figures["sinr_fixed_db"] = m.layer_sinr_db(fixed, symbols)
        figures["sinr_float_db"] = m.layer_sinr_db(reference, symbols)
    return figures


def float_layers(solve, y, rb):
    import numpy
    result = solve["results"][rb]
    _, weights = m.float_weights(result)
    vector = numpy.array([complex(*c) for c in y])
    return list(weights.conj().T @ vector)


def data_rbs(commands):
    """Map every data beat's stream index to its RB."""
    rb_of = {}
    index = 0
    previous = None
    last = False
    s = 0
    for command in commands:
        if command[0] != "beat":
            continue
        tag = command[2]
        if tag == m.TAG_DATA:
            if previous != m.TAG_DATA or last:
                s = 0
            rb_of[index] = s // m.RB_SUBCARRIERS
            s += 1
            last = bool(command[3])
        if tag != m.TAG_RESERVED:
            previous = tag
        index += 1
    return rb_of


def float32_ldl_solve(F, H):
    """F^-1 H from an LDL^H decomposition of F in single precision, or NaN weights where a pivot is not positive,
    since the decomposition has then failed."""
    import numpy
    single = numpy.complex64
    A = numpy.asarray(F, dtype=single)
    L = numpy.eye(m.NUM_BEAMS, dtype=single)
    d = numpy.zeros(m.NUM_BEAMS, dtype=numpy.float32)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        for j in range(m.NUM_BEAMS):
            d[j] = A[j, j].real - numpy.sum(numpy.abs(L[j, :j]) ** 2 * d[:j], dtype=numpy.float32)
            for i in range(j + 1, m.NUM_BEAMS):
                L[i, j] = (A[i, j] - numpy.sum(L[i, :j] * L[j, :j].conj() * d[:j], dtype=single)) / d[j]

    # Substitute forward, scale by 1/d, substitute back
    Z = numpy.asarray(H, dtype=single).copy()
    with numpy.errstate(divide="ignore", invalid="ignore"):
        for i in range(m.NUM_BEAMS):
            Z[i] -= L[i, :i] @ Z[:i]
        Z /= d[:, None]
        W = Z.copy()
        for i in reversed(range(m.NUM_BEAMS)):
            W[i] -= L[i + 1:, i].conj() @ W[i + 1:]
    if not numpy.all(d > 0):
        W[:] = numpy.nan
    return W


def own_solve_layers(commands, model):
    """Layers of every output beat from a float solve and from a float32 LDL^H solve of its RB's own F, as
    {output number: (float layers, float32 layers)}, for the beats that a solve serves."""
    import numpy
    beats = [command[1] for command in commands if command[0] == "beat"]
    rb_of = data_rbs(commands)
    weights = {}
    layers = {}
    for number, ((_, _, index), solve_id) in enumerate(zip(model.outputs, model.output_solve)):
        if solve_id is None or index not in rb_of:
            continue
        solve = model.solve_log[solve_id]
        rb = rb_of[index]
        if rb >= len(solve["results"]) or solve["results"][rb] is None:
            continue
        if (solve_id, rb) not in weights:
            result = solve["results"][rb]
            F = m.full_matrix(result["F"])
            H = numpy.array([[complex(*result["H"][i][l]) for l in range(m.NUM_LAYERS)]
                             for i in range(m.NUM_BEAMS)])
            weights[solve_id, rb] = (numpy.linalg.solve(F, H), float32_ldl_solve(F, H).astype(complex))
        y = numpy.array([complex(*c) for c in m.unpack_beat(beats[index])])
        scale = 2.0 ** solve["config"]["out_shift"]
        exact, single = weights[solve_id, rb]
        layers[number] = (scale * (exact.conj().T @ y), scale * (single.conj().T @ y))
    return layers


OWN_LIMIT = 128
BOUND_OPEN = (-(1 << 31), (1 << 31) - 1)


def single_distance(single, exact):
    """Distance of a float32 layer part from the float one, zero where the float32 solve broke down, so that a
    failed float32 solve never widens a bound."""
    import numpy
    distance = numpy.abs(single - exact)
    return numpy.where(numpy.isfinite(distance), distance, 0.0)


def layer_bounds(commands, model, first_solve):
    """Bounds on every layer part of the outputs served by solve first_solve or later: within OWN_LIMIT of the float
    solve of the RB's own F, or no further from it than the float32 LDL^H solve. Other outputs are left open."""
    own = own_solve_layers(commands, model)
    bounds = []
    widest = 0.0
    for number, solve_id in enumerate(model.output_solve):
        if solve_id is None or solve_id < first_solve or number not in own:
            bounds.append([BOUND_OPEN] * (2 * m.NUM_LAYERS))
            continue
        exact, single = own[number]
        parts = []
        for l in range(m.NUM_LAYERS):
            for value, other in ((exact[l].real, single[l].real), (exact[l].imag, single[l].imag)):
                tolerance = max(OWN_LIMIT, float(single_distance(other, value)))
                widest = max(widest, tolerance)
                parts.append((math.ceil(value - tolerance), math.floor(value + tolerance)))
        bounds.append(parts)
    return bounds, widest


def encode_bounds(parts, index):
    value = index << 512
    for k, (low, high) in enumerate(parts):
        value |= ((low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)) << (64 * k)
    return "%0136x" % value


def write_case(name, stream, scenes, model):
    folder = os.path.join(OUTPUT_ROOT, name)
    os.makedirs(folder, exist_ok=True)
    header = "generated by %s, do not edit" % GENERATOR
    with open(os.path.join(folder, "stim.hex"), "w") as f:
        f.write("// %s\n" % header)
        f.write("".join(m.encode_command(c) + "\n" for c in stream.commands))
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        f.write("// %s\n" % header)
        f.write("".join(m.encode_output(o) + "\n" for o in model.outputs))
        f.write("f" * 40 + "\n")

    # Layer bounds from float solves of the own F, which do not depend on the fixed-point arithmetic
    bounded = None
    if hasattr(stream, "bounds_first_solve"):
        bounds, widest = layer_bounds(stream.commands, model, stream.bounds_first_solve)
        with open(os.path.join(folder, "bounds.hex"), "w") as f:
            f.write("// %s\n" % header)
            f.write("".join(encode_bounds(parts, output[2]) + "\n" for parts, output in zip(bounds, model.outputs)))
        count = sum(1 for parts in bounds if parts[0] != BOUND_OPEN)
        bounded = "layer bounds: %d of %d layer beats (solves %d to %d), widest tolerance %.1f LSB" % (
            count, len(bounds), stream.bounds_first_solve + 1, len(model.solve_log), widest)

    tags = [c[2] for c in stream.commands if c[0] == "beat"]
    counts = {name_: tags.count(tag) for tag, name_ in ((0, "guard"), (1, "estimate"), (2, "data"), (3, "reserved"))}
    registers = model.register_values()
    cycles = estimate_cycles(stream.commands, model)
    stream.rb_of = data_rbs(stream.commands)
    figures = accuracy(stream, model)
    clipped = sum(scene.clipped[0] for scene in scenes)
    lines = [
        "# " + header,
        "case: %s" % name,
        "commands: %d, sample beats: %d (%s)" % (len(stream.commands), len(tags),
                                                ", ".join("%s %d" % kv for kv in counts.items())),
        "expected outputs: %d" % len(model.outputs),
        "solves (NUM_RB, FORGET_K, DIAG_LOAD, OUT_SHIFT): %s" % ", ".join(
            "(%d, %d, 0x%x, %d)" % (s["config"]["num_rb"], s["config"]["forget_k"], s["config"]["diag_load"],
                                    s["config"]["out_shift"]) for s in model.solve_log),
        "folds: %d" % model.folds,
        "final FLAGS 0x%02x, SAT_COUNT %d, CLAMP_COUNT %d" % (registers["FLAGS"], registers["SAT_COUNT"],
                                                            registers["CLAMP_COUNT"]),
        "clk cycles (estimate): %d" % cycles,
        "samples clipped to s16 by the generator: %d" % clipped,
    ]
    if bounded:
        lines.append(bounded)
    if "weight_error_max" in figures:
        lines.append("weight error against numpy: max %.2e, mean %.2e" % (figures["weight_error_max"],
                                                                          figures["weight_error_mean"]))
        lines.append("weight error in the metric of A: max %.2e" % figures["output_error_max"])
    if "sinr_fixed_db" in figures:
        lines.append("layer SINR fixed point (dB): %s" % " ".join("%.2f" % v for v in figures["sinr_fixed_db"]))
        lines.append("layer SINR float MMSE (dB): %s" % " ".join("%.2f" % v for v in figures["sinr_float_db"]))
    with open(os.path.join(folder, "info.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    return lines, figures, cycles


def build(name, inject_gain=False):
    stream, scenes = CASES[name]()
    stream.end()
    model = m.IrcModel(inject_gain=inject_gain)
    model.run(stream.commands)
    return stream, scenes, model


def main(names):
    for name in names or list(CASES):
        print("generating %s" % name, flush=True)
        stream, scenes, model = build(name)
        lines, _, _ = write_case(name, stream, scenes, model)
        for line in lines[2:]:
            print("  " + line)


if __name__ == "__main__":
    main(sys.argv[1:])
