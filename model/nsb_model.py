#!/usr/bin/env python3
# ----------------------------------------------------------------------
# nsb_model.py    NSB bit-exact reference model
# ----------------------------------------------------------------------

import math
import random
import sys

ELEMENTS        = 8
BINS            = 256
NULLS           = 3

# Widths
SAMPLE_W        = 12
DELAY_W         = 24
CARRIER_W       = 16
VECTOR_W        = 16
WEIGHT_W        = 16
WORK_W          = 18
ACCUMULATOR_W   = 40
CORDIC_XY_W     = 18
CORDIC_Z_W      = 21

TAPER_ONE       = 0x8000
DROP_THRESHOLD  = 1 << 24

# Register map
ADDR_LOOK_DELAY = 0x00
ADDR_TAPER      = 0x20
ADDR_CARRIER    = 0x28
ADDR_NULL_COUNT = 0x29
ADDR_COMMIT     = 0x2F

# CORDIC constants
CORDIC_GAIN     = 39797
CORDIC_ANGLES = (
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652,    326,   163,   81,    41,    20,   10,   5,
)


# ======================================================================
# Rounding, saturation and width checks
# ======================================================================

class WidthError(ArithmeticError):
    pass


# Largest magnitude seen of every checked quantity, for the width report
peaks = {}


def round_shift(x, n):
    return (x + (1 << (n - 1))) >> n


def clamp(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def fit(value, bits, name):
    magnitude = abs(value)
    if magnitude > peaks.get(name, 0):
        peaks[name] = magnitude
    if bits is not None:
        if value < -(1 << (bits - 1)) or value >= (1 << (bits - 1)):
            raise WidthError(f"{name} = {value} needs {signed_bits(value)} bits, "
                             f"{bits} claimed")
    return value


def signed_bits(value):
    if value < 0:
        return (-value - 1).bit_length() + 1
    return value.bit_length() + 1


def check_range(value, low, high, name):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low} to {high}")
    return value


# ======================================================================
# Configuration
# ======================================================================

class Config:
    def __init__(self, carrier=0, null_count=0, delay=None, taper=None):
        self.carrier = carrier
        self.null_count = null_count
        if delay is None:
            delay = [[0] * ELEMENTS for _ in range(NULLS + 1)]
        if taper is None:
            taper = [0] * ELEMENTS
        self.delay = [list(row) for row in delay]
        self.taper = list(taper)
        self.validate()

    def validate(self):
        check_range(self.carrier, 0, (1 << CARRIER_W) - 1, "carrier")
        check_range(self.null_count, 0, NULLS, "null_count")
        if len(self.delay) != NULLS + 1 or len(self.taper) != ELEMENTS:
            raise ValueError("delay must be 4 x 8 and taper 8 long")
        for row in self.delay:
            if len(row) != ELEMENTS:
                raise ValueError("delay must be 4 x 8 and taper 8 long")
            for value in row:
                check_range(value, 0, (1 << DELAY_W) - 1, "delay")
        for value in self.taper:
            check_range(value, 0, TAPER_ONE, "taper")

    def write(self, address, data):
        """One configuration word into this set, as the staging registers take it."""
        if address < ADDR_TAPER:
            self.delay[address >> 3][address & 7] = data & 0xFFFFFF
        elif address < ADDR_TAPER + ELEMENTS:
            self.taper[address - ADDR_TAPER] = min(data & 0xFFFF, TAPER_ONE)
        elif address == ADDR_CARRIER:
            self.carrier = data & 0xFFFF
        elif address == ADDR_NULL_COUNT:
            self.null_count = data & 0x3

    @classmethod
    def from_words(cls, words):
        config = cls()
        for address, data in words:
            config.write(address, data)
        return config

    def words(self):
        result = []
        for direction in range(NULLS + 1):
            for e in range(ELEMENTS):
                result.append((ADDR_LOOK_DELAY + 8 * direction + e, self.delay[direction][e]))
        for e in range(ELEMENTS):
            result.append((ADDR_TAPER + e, self.taper[e]))
        result.append((ADDR_CARRIER, self.carrier))
        result.append((ADDR_NULL_COUNT, self.null_count))
        return result

    def copy(self):
        return Config(self.carrier, self.null_count, self.delay, self.taper)

    def key(self):
        return (self.carrier, self.null_count,
                tuple(tuple(row) for row in self.delay), tuple(self.taper))

    def __eq__(self, other):
        return isinstance(other, Config) and self.key() == other.key()

    def __hash__(self):
        return hash(self.key())

    def __repr__(self):
        return (f"Config(carrier={self.carrier}, null_count={self.null_count}, "
                f"delay={self.delay}, taper={self.taper})")


# ======================================================================
# Steering vectors
# ======================================================================

def cordic(theta):
    """Steering element (cos, sin) of a 16-bit angle, 14 fraction bits."""
    check_range(theta, 0, 0xFFFF, "theta")
    quadrant = theta >> 14
    z = (theta & 0x3FFF) << 4
    x = CORDIC_GAIN
    y = 0

    try:
        for i, angle in enumerate(CORDIC_ANGLES):
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - angle
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + angle
            fit(x, CORDIC_XY_W, "CORDIC x")
            fit(y, CORDIC_XY_W, "CORDIC y")
            fit(z, CORDIC_Z_W, "CORDIC z")
    except WidthError as error:
        raise WidthError(f"theta {theta}: {error}") from None

    cx = round_shift(x, 2)
    cy = round_shift(y, 2)

    if quadrant == 0:
        return cx, cy
    if quadrant == 1:
        return -cy, cx
    if quadrant == 2:
        return -cx, -cy
    return cy, -cx


def steering_angle(cfg, k, s, e):
    m = (cfg.carrier + k - BINS // 2) % (1 << DELAY_W)
    p = (m * cfg.delay[s][e]) % (1 << DELAY_W)
    return p >> 8


def steering(cfg, k, s, e):
    return cordic(steering_angle(cfg, k, s, e))


def steering_vector(cfg, k, s):
    return [steering(cfg, k, s, e) for e in range(ELEMENTS)]


# ======================================================================
# Solver
# ======================================================================

def inner(u, r):
    sum_i = 0
    sum_q = 0
    for (ui, uq), (ri, rq) in zip(u, r):
        sum_i += fit(ui * ri, ACCUMULATOR_W, "product u r") + fit(uq * rq, ACCUMULATOR_W, "product u r")
        sum_q += fit(ui * rq, ACCUMULATOR_W, "product u r") - fit(uq * ri, ACCUMULATOR_W, "product u r")
        fit(sum_i, ACCUMULATOR_W, "inner product sum")
        fit(sum_q, ACCUMULATOR_W, "inner product sum")
    return (fit(round_shift(sum_i, 14), WORK_W, "coefficient c"),
            fit(round_shift(sum_q, 14), WORK_W, "coefficient c"))


def subtract(r, c, u):
    ci, cq = c
    result = []
    for (ri, rq), (ui, uq) in zip(r, u):
        pi = fit(ci * ui, ACCUMULATOR_W, "product c u") - fit(cq * uq, ACCUMULATOR_W, "product c u")
        pq = fit(ci * uq, ACCUMULATOR_W, "product c u") + fit(cq * ui, ACCUMULATOR_W, "product c u")
        fit(pi, ACCUMULATOR_W, "complex product c u")
        fit(pq, ACCUMULATOR_W, "complex product c u")
        result.append((fit(ri - round_shift(pi, 14), WORK_W, "working vector"),
                       fit(rq - round_shift(pq, 14), WORK_W, "working vector")))
    return result


def normalize(r):
    """Basis vector of a residual, or None when the null is dropped."""
    norm = 0
    for ri, rq in r:
        norm += fit(ri * ri, ACCUMULATOR_W, "square r") + fit(rq * rq, ACCUMULATOR_W, "square r")
        fit(norm, ACCUMULATOR_W, "norm N")
    if norm < DROP_THRESHOLD:
        return None

    root = fit(math.isqrt(16 * norm), None, "square root s")
    reciprocal = fit((1 << 32) // root, None, "reciprocal g")
    u = []
    for ri, rq in r:
        ui = round_shift(fit(ri * reciprocal, ACCUMULATOR_W, "product r g"), 16)
        uq = round_shift(fit(rq * reciprocal, ACCUMULATOR_W, "product r g"), 16)
        fit(ui, None, "basis before saturation")
        fit(uq, None, "basis before saturation")
        u.append((clamp(ui, VECTOR_W), clamp(uq, VECTOR_W)))
    return u


def solve_bin(cfg, k):
    """Weights, basis and drop flags of bin k.

    Returns (weights, basis, dropped): weights is 8 pairs (W.I, W.Q) with
    13 fraction bits, basis is u1 to u3 as 3 x 8 pairs with 14 fraction
    bits, dropped holds the status bit of each null.
    """
    check_range(k, 0, BINS - 1, "bin")
    zero = [(0, 0)] * ELEMENTS
    basis = []
    dropped = []

    try:
        # Quiescent vector
        look = steering_vector(cfg, k, 0)
        quiescent = []
        for (ai, aq), t in zip(look, cfg.taper):
            qi = round_shift(fit(t * ai, ACCUMULATOR_W, "product t a"), 15)
            qq = round_shift(fit(t * aq, ACCUMULATOR_W, "product t a"), 15)
            quiescent.append((fit(qi, WORK_W, "quiescent q"), fit(qq, WORK_W, "quiescent q")))

        # Modified Gram-Schmidt over the nulls in use
        for n in range(1, NULLS + 1):
            if n > cfg.null_count:
                basis.append(zero)
                dropped.append(False)
                continue
            r = steering_vector(cfg, k, n)
            for u in basis:
                r = subtract(r, inner(u, r), u)
            u = normalize(r)
            dropped.append(u is None)
            basis.append(zero if u is None else u)

        # Projection onto the complement of the basis
        w = quiescent
        for u in basis:
            w = subtract(w, inner(u, w), u)
        weights = []
        for wi, wq in w:
            wi = fit(round_shift(wi, 1), None, "weight before saturation")
            wq = fit(round_shift(wq, 1), None, "weight before saturation")
            weights.append((clamp(wi, WEIGHT_W), clamp(wq, WEIGHT_W)))
    except WidthError as error:
        raise WidthError(f"bin {k} of {cfg!r}: {error}") from None

    return weights, basis, dropped


def solve_all(cfg):
    return [solve_bin(cfg, k) for k in range(BINS)]


def null_depth_db(cfg, k, weights=None):
    """Response toward each null in use against the look response, in dB."""
    if weights is None:
        weights = solve_bin(cfg, k)[0]
    w = [complex(wi, wq) for wi, wq in weights]

    def response(s):
        a = [complex(ai, aq) for ai, aq in steering_vector(cfg, k, s)]
        return abs(sum(ae.conjugate() * we for ae, we in zip(a, w)))

    look = response(0)
    depths = []
    for n in range(1, cfg.null_count + 1):
        toward = response(n)
        if toward == 0:
            depths.append(-math.inf)
        elif look == 0:
            depths.append(math.inf)
        else:
            depths.append(20 * math.log10(toward / look))
    return depths


# ======================================================================
# Application
# ======================================================================

def apply(sample, weight):
    """One element output ((y.I, y.Q), saturated) of a sample and a weight."""
    xi, xq = sample
    wi, wq = weight
    for value in (xi, xq):
        check_range(value, -(1 << (SAMPLE_W - 1)), (1 << (SAMPLE_W - 1)) - 1, "sample")
    for value in (wi, wq):
        check_range(value, -(1 << (WEIGHT_W - 1)), (1 << (WEIGHT_W - 1)) - 1, "weight")

    yi = round_shift(xi * wi - xq * wq, 15)
    yq = round_shift(xi * wq + xq * wi, 15)
    yi_sat = clamp(yi, SAMPLE_W)
    yq_sat = clamp(yq, SAMPLE_W)
    return (yi_sat, yq_sat), (yi_sat != yi or yq_sat != yq)


def output_word(outputs):
    """The 192-bit out_data of eight element outputs."""
    word = 0
    for e, (yi, yq) in enumerate(outputs):
        word |= (((yi & 0xFFF) << 12) | (yq & 0xFFF)) << (24 * e)
    return word


# ======================================================================
# Memory words
# ======================================================================

def element_word(value):
    vi, vq = value
    return ((vi & 0xFFFF) << 16) | (vq & 0xFFFF)


def weight_word(w):
    return element_word(w)


def basis_words(cfg, k, basis=None):
    """Basis macro contents of bin k as {(macro, address): 64-bit word}."""
    if basis is None:
        basis = solve_bin(cfg, k)[1]
    words = {}
    for i in range(NULLS):
        for half in range(2):
            for pair in range(2):
                even = 4 * half + 2 * pair
                word = (element_word(basis[i][even + 1]) << 32) | element_word(basis[i][even])
                words[(2 * i + half, 2 * k + pair)] = word
    return words


# ======================================================================
# Refresh time
# ======================================================================

# Plan section 4.3: cycles from the commit beat to the first beat that can
# swap the set in, for a commit to an idle block (no refresh running, no
# complete bank waiting), by null count, for each lane count measured. The
# step schedule depends on the null count alone. The bound is 184 lane
# cycles a bin, refresh_cycles times solver_lanes at most 47,250.
REFRESH_CYCLES = {
    2: (1059, 5213, 11604, 20183),
}
REFRESH_LANE_CYCLES_MAX = 47250


def refresh_cycles(null_count, lanes=2):
    """Exact refresh time T of plan section 4.3, from an idle block."""
    if lanes not in REFRESH_CYCLES:
        raise ValueError(f"no refresh time recorded for {lanes} solver lanes")
    if not 0 <= null_count <= NULLS:
        raise ValueError(f"null count {null_count} is not 0 to {NULLS}")
    return REFRESH_CYCLES[lanes][null_count]


# ======================================================================
# Sets and bank swap
# ======================================================================

class FrameModel:
    """Staging, pending and running sets and the two weight banks.

    Events are given in beat order. A frame beat calls frame() before its
    own sample(), because the swap takes effect at that beat. This model
    counts no cycles, so the testbench calls refresh_done() where the block
    finishes its refresh. For a commit to an idle block that is
    refresh_cycles(null count) cycles after the commit beat (plan section
    4.3).
    """

    def __init__(self):
        self.solutions = {}
        self.reset()

    def reset(self):
        self.staging = Config()
        self.pending = None
        self.running = None
        self.last_started = None
        self.banks = [None, None]
        self.active = 0
        self.bist = False
        self.dropped = [False] * NULLS
        self.saturated = False

    def solution(self, cfg):
        key = cfg.key()
        if key not in self.solutions:
            self.solutions[key] = solve_all(cfg)
        return self.solutions[key]

    def shadow_complete(self):
        return self.banks[1 - self.active] is not None

    def start_refresh(self):
        self.running = self.pending
        self.last_started = self.pending
        self.pending = None

    def write(self, address, data):
        if address != ADDR_COMMIT:
            self.staging.write(address, data)
            return
        number = data & 0xF
        if number == 0:
            return
        self.pending = (number, self.staging.copy())

        # A commit during BIST waits as pending, because the solver is stopped.
        if self.running is None and not self.shadow_complete() and not self.bist:
            self.start_refresh()

    def refresh_done(self):
        if self.running is None:
            raise RuntimeError("no refresh runs")
        results = self.solution(self.running[1])
        self.dropped = [any(result[2][n] for result in results) for n in range(NULLS)]
        self.banks[1 - self.active] = self.running
        self.running = None

    def frame(self):
        if not self.shadow_complete():
            return False
        self.active = 1 - self.active
        self.banks[1 - self.active] = None
        if self.pending is not None:
            self.start_refresh()
        return True

    def bist_start(self):
        self.bist = True
        self.running = None
        self.banks = [None, None]

    def bist_end(self):
        self.bist = False
        if self.pending is None and self.last_started is not None:
            self.pending = self.last_started
        if self.pending is not None:
            self.start_refresh()

    def active_set(self):
        bank = self.banks[self.active]
        return 0 if bank is None else bank[0]

    def sample(self, k, sample):
        """(out_set, eight element outputs, saturated) of one sample beat."""
        bank = self.banks[self.active]
        if bank is None:
            return 0, [(0, 0)] * ELEMENTS, False
        weights = self.solution(bank[1])[k][0]
        outputs = []
        clipped = False
        for w in weights:
            y, saturated = apply(sample, w)
            outputs.append(y)
            clipped = clipped or saturated
        self.saturated = self.saturated or clipped
        return bank[0], outputs, clipped

    def status(self):
        return {
            "active_set": self.active_set(),
            "complete":   int(self.shadow_complete()),
            "refresh":    int(self.running is not None),
            "pending":    int(self.pending is not None),
            "dropped":    sum(int(bit) << n for n, bit in enumerate(self.dropped)),
            "saturated":  int(self.saturated),
        }


# ======================================================================
# Self-test
# ======================================================================

# The CORDIC keeps 16 fraction bits and truncates in every shift, which
# costs up to 3.3 LSB after rounding. The limit follows that datapath,
# because 2 LSB would need one more fraction bit.
CORDIC_ERROR_LIMIT      = 3.5
DEPTH_LIMIT_DB          = -40.0
SEPARATION_MIN          = 0.3
FLOAT_ERROR_LIMIT       = 4.0
ORTHOGONALITY_LIMIT     = 2.0 ** -10
ORTHOGONALITY_LIMIT_ANY = 2.0 ** -7
NORM_LIMIT              = 2.0 ** -10
FULL_SCALE              = (-2048, 2047)


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, condition, label, detail=""):
        verdict = "PASS" if condition else "FAIL"
        print(f"{verdict}  {label:<56} {detail}")
        if not condition:
            self.failures += 1

    def run(self, test):
        try:
            test(self)
        except Exception as error:
            self.check(False, test.__name__, f"{type(error).__name__}: {error}")


def complex_vector(vector, scale=1 << 14):
    return [complex(vi, vq) / scale for vi, vq in vector]


def complex_dot(a, b):
    return sum(x.conjugate() * y for x, y in zip(a, b))


def separation(cfg, k):
    """Residual fraction of every null against the earlier ones and of the look against all."""
    vectors = [complex_vector(steering_vector(cfg, k, s)) for s in range(cfg.null_count + 1)]
    basis = []
    fractions = []
    for r in vectors[1:] + vectors[:1]:
        for u in basis:
            c = complex_dot(u, r)
            r = [x - c * y for x, y in zip(r, u)]
        norm = math.sqrt(abs(complex_dot(r, r)))
        fractions.append(norm / math.sqrt(ELEMENTS))
        if norm > 1e-9:
            basis.append([x / norm for x in r])
    return min(fractions)


def physical_delays(carrier, angles):
    """Half-wavelength linear array, true time delay from the look or null angle."""
    delays = []
    for angle in angles:
        step = round(0.5 * math.sin(math.radians(angle)) * (1 << DELAY_W) / carrier)
        delays.append([(e * step) % (1 << DELAY_W) for e in range(ELEMENTS)])
    return delays


def random_config(rng, kind):
    taper = [rng.randint(TAPER_ONE // 2, TAPER_ONE) for _ in range(ELEMENTS)]
    carrier = rng.randrange(1 << CARRIER_W)
    null_count = NULLS if rng.random() < 0.75 else rng.randint(1, NULLS)
    if kind == "random":
        delay = [[rng.randrange(1 << DELAY_W) for _ in range(ELEMENTS)] for _ in range(NULLS + 1)]
    elif kind == "linear":
        steps = [rng.randrange(1 << DELAY_W) for _ in range(NULLS + 1)]
        delay = [[(e * step) % (1 << DELAY_W) for e in range(ELEMENTS)] for step in steps]
    elif kind == "close":
        base = rng.randrange(1 << DELAY_W)
        steps = [base] + [base + rng.randint(-400, 400) for _ in range(NULLS)]
        delay = [[(e * step) % (1 << DELAY_W) for e in range(ELEMENTS)] for step in steps]
    else:
        carrier = rng.randint(500, 60000)
        angles = [rng.uniform(-60.0, 60.0) for _ in range(NULLS + 1)]
        delay = physical_delays(carrier, angles)
    return Config(carrier, null_count, delay, taper)


def float_weights(cfg, k):
    """Projection in floating point from the integer steering vectors, 13 fraction bits."""
    look = complex_vector(steering_vector(cfg, k, 0))
    w = [a * t / TAPER_ONE for a, t in zip(look, cfg.taper)]
    basis = []
    for n in range(1, cfg.null_count + 1):
        r = complex_vector(steering_vector(cfg, k, n))
        for u in basis:
            c = complex_dot(u, r)
            r = [x - c * y for x, y in zip(r, u)]
        norm = math.sqrt(abs(complex_dot(r, r)))
        if norm >= 0.25:
            basis.append([x / norm for x in r])
    for u in basis:
        c = complex_dot(u, w)
        w = [x - c * y for x, y in zip(w, u)]
    return [x * (1 << 13) for x in w]


def look_gain(cfg, k, weights):
    """Look response of the weights against that of the quiescent taper."""
    look = complex_vector(steering_vector(cfg, k, 0))
    w = complex_vector(weights, 1 << 13)
    quiescent = sum(abs(a) ** 2 * t / TAPER_ONE for a, t in zip(look, cfg.taper))
    return abs(complex_dot(look, w)) / quiescent


# Tests
# ----------------------------------------------------------------------

def test_constants(test):
    angles = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 20)) for i in range(16))
    gain = round(math.prod((1 + 2.0 ** (-2 * i)) ** -0.5 for i in range(16)) * (1 << 16))
    test.check(angles == CORDIC_ANGLES, "CORDIC angle table A[i]")
    test.check(gain == CORDIC_GAIN, "CORDIC start value", f"{CORDIC_GAIN} against {gain}")


def test_cordic(test):
    worst = 0.0
    worst_theta = 0
    over_two = 0
    for theta in range(1 << 16):
        angle = 2 * math.pi * theta / (1 << 16)
        cx, cy = cordic(theta)
        for value, exact in ((cx, math.cos(angle)), (cy, math.sin(angle))):
            error = abs(value - exact * (1 << 14))
            over_two += error > 2.0
            if error > worst:
                worst = error
                worst_theta = theta
    test.check(worst <= CORDIC_ERROR_LIMIT, "CORDIC over all 65536 angles",
               f"worst {worst:.3f} LSB at theta {worst_theta}, {over_two} components above 2 LSB")


def test_registers(test):
    words = [(0x00, 0x123456), (0x0F, 0xABCDEF), (0x1F, 0xFFFFFF), (0x20, 0x7FFF),
             (0x21, 0x8000), (0x22, 0x8001), (0x27, 0xFFFF), (0x23, 0xF1234),
             (0x28, 0xF4321), (0x29, 0x000007), (0x2A, 0x5), (0x2F, 0x3),
             (0x30, 0x1), (0xFF, 0xFFFFFF)]
    cfg = Config.from_words(words)
    test.check(cfg.delay[0][0] == 0x123456 and cfg.delay[1][7] == 0xABCDEF
               and cfg.delay[3][7] == 0xFFFFFF, "delay registers")
    test.check(cfg.taper[:4] == [0x7FFF, 0x8000, 0x8000, 0x1234] and cfg.taper[7] == 0x8000,
               "taper clamp at 0x8000 and unused bits", f"{cfg.taper}")
    test.check(cfg.carrier == 0x4321 and cfg.null_count == 3, "carrier and null count")
    test.check(sum(map(sum, cfg.delay)) == 0x123456 + 0xABCDEF + 0xFFFFFF,
               "unknown addresses ignored")
    test.check(Config.from_words(cfg.words()) == cfg, "configuration words round trip")


def test_random(test):
    rng = random.Random(20240611)
    kinds = ["random", "linear", "physical", "close"] * 6
    bins = 0
    worst_depth = -math.inf
    worst_depth_case = None
    worst_orthogonality = 0.0
    worst_orthogonality_any = 0.0
    worst_norm = 0.0
    worst_float = 0.0
    worst_ratio = 0.0
    worst_weight = (0, 0)
    unused_ok = True
    dropped_bins = 0

    for kind in kinds:
        cfg = random_config(rng, kind)
        top = max(cfg.taper)
        for k, (weights, basis, dropped) in enumerate(solve_all(cfg)):
            bins += 1
            dropped_bins += any(dropped)
            separated = separation(cfg, k) >= SEPARATION_MIN

            # Orthonormal basis
            used = [complex_vector(basis[n]) for n in range(cfg.null_count) if not dropped[n]]
            for i, u in enumerate(used):
                worst_norm = max(worst_norm, abs(abs(complex_dot(u, u)) - 1))
                for v in used[i + 1:]:
                    product = abs(complex_dot(u, v))
                    worst_orthogonality_any = max(worst_orthogonality_any, product)
                    if separated:
                        worst_orthogonality = max(worst_orthogonality, product)
            for n in range(cfg.null_count, NULLS):
                unused_ok = unused_ok and not dropped[n] and not any(map(any, basis[n]))

            # Weight bound
            for wi, wq in weights:
                worst_ratio = max(worst_ratio, math.hypot(wi, wq) / (math.sqrt(8) * top / 4))
                if abs(wi) + abs(wq) > abs(worst_weight[0]) + abs(worst_weight[1]):
                    worst_weight = (wi, wq)

            # Floating-point projection and null depth
            if separated:
                for w, exact in zip(weights, float_weights(cfg, k)):
                    worst_float = max(worst_float, abs(complex(*w) - exact))
                depth = max(null_depth_db(cfg, k, weights))
                if depth > worst_depth:
                    worst_depth = depth
                    worst_depth_case = (kind, k)

    test.check(worst_orthogonality <= ORTHOGONALITY_LIMIT, "basis orthogonality, well separated nulls",
               f"worst {worst_orthogonality:.2e}")
    test.check(worst_orthogonality_any <= ORTHOGONALITY_LIMIT_ANY, "basis orthogonality, every bin",
               f"worst {worst_orthogonality_any:.2e} over {bins} bins")
    test.check(worst_norm <= NORM_LIMIT, "basis norm |u| = 1", f"worst error {worst_norm:.2e}")
    test.check(unused_ok, "unused nulls zero with no status bit")
    test.check(worst_float <= FLOAT_ERROR_LIMIT, "weights against floating point",
               f"worst {worst_float:.2f} LSB")
    test.check(worst_depth < DEPTH_LIMIT_DB, "null depth, well separated nulls",
               f"worst {worst_depth:.1f} dB in bin {worst_depth_case[1]} of a "
               f"{worst_depth_case[0]} set, {dropped_bins} bins with a drop")
    test.check(worst_ratio <= 1.0, "weight |W| within sqrt(8) x largest taper",
               f"largest {worst_ratio:.3f} of the bound")
    test.worst_weight = worst_weight


def test_drop(test):
    rng = random.Random(7)
    taper = [rng.randint(TAPER_ONE // 2, TAPER_ONE) for _ in range(ELEMENTS)]
    delays = physical_delays(3000, [0.0, 25.0, -40.0, 55.0])

    # Repeated null
    repeated = Config(3000, 2, [delays[0], delays[1], delays[1], delays[3]], taper)
    single = Config(3000, 1, repeated.delay, taper)
    results = solve_all(repeated)
    test.check(all(result[2] == [False, True, False] for result in results),
               "repeated null dropped in every bin")
    test.check(all(not any(map(any, result[1][1])) for result in results),
               "dropped null has a zero basis vector")
    test.check(all(result[0] == other[0] for result, other in zip(results, solve_all(single))),
               "dropped null leaves the weights unchanged")

    # Null on the look direction
    onlook = Config(3000, 1, [delays[0], delays[0], delays[2], delays[3]], taper)
    gains = []
    for k in (0, 64, 128, 200, 255):
        weights, _, dropped = solve_bin(onlook, k)
        test.check(dropped == [False, False, False], f"null on the look direction, bin {k}")
        gains.append(look_gain(onlook, k, weights))
    test.check(max(gains) < 1e-3, "look response removed by a null on it",
               f"largest {max(gains):.1e}")

    # Dependent third null
    quarter = 1 << 21
    half = 1 << 23
    dependent = Config(1, 3, [
        [(e * (1 << 20)) % (1 << DELAY_W) for e in range(ELEMENTS)],
        [0] * ELEMENTS,
        [0] * 4 + [half] * 4,
        [quarter] * 4 + [(1 << DELAY_W) - quarter] * 4,
    ], taper)
    _, _, dropped = solve_bin(dependent, 128)
    test.check(dropped == [False, False, True], "dependent third null dropped",
               "u3 = (u1 + j u2) / sqrt(2) at bin 128")

    # Threshold, crossed near a 15.4 degree turn of one element of a repeated null
    for degrees, expected in ((14.0, True), (17.0, False)):
        turned = [0] * ELEMENTS
        turned[3] = round(degrees / 360 * (1 << DELAY_W))
        near = Config(1, 2, [dependent.delay[0], [0] * ELEMENTS, turned, [0] * ELEMENTS], taper)
        dropped = solve_bin(near, 128)[2]
        test.check(dropped == [False, expected, False],
                   f"null 2 at one element turned {degrees:.0f} degrees", f"dropped {dropped[1]}")


def test_band_centre(test):
    taper = [TAPER_ONE] * ELEMENTS
    angles = [0.0, 20.0, -35.0, 50.0]

    # Nonzero carrier
    carrier = 2000
    cfg = Config(carrier, 3, physical_delays(carrier, angles), taper)
    for k in (127, 128, 129):
        weights, _, dropped = solve_bin(cfg, k)
        depth = max(null_depth_db(cfg, k, weights))
        gain = look_gain(cfg, k, weights)
        test.check(not any(dropped) and depth < DEPTH_LIMIT_DB and gain > 0.5,
                   f"carrier {carrier}, bin {k}",
                   f"depth {depth:.1f} dB, look gain {gain:.3f}")

    # Carrier 0 collapses every direction at bin 128
    collapsed = Config(0, 3, physical_delays(carrier, angles), taper)
    weights, _, dropped = solve_bin(collapsed, 128)
    largest = max(max(abs(wi), abs(wq)) for wi, wq in weights)
    test.check(dropped == [False, True, True] and largest <= 2,
               "carrier 0, bin 128 collapses", f"nulls 2 and 3 dropped, |W| at most {largest}")


def test_apply(test):
    # One null equal to the look except element 7 turned by half a turn
    look = [1 << 21] * ELEMENTS
    null = look[:7] + [(1 << 21) + (1 << 23)]
    cfg = Config(1, 1, [look, null, [0] * ELEMENTS, [0] * ELEMENTS], [TAPER_ONE] * ELEMENTS)
    weights = solve_bin(cfg, 128)[0]
    largest = max(weights, key=lambda w: abs(w[0]) + abs(w[1]))

    for label, weight in (("worst weight of the random sets", test.worst_weight),
                          ("one-null weight of 1.75 at 45 degrees", largest)):
        clipped = False
        peak = 0
        for xi in FULL_SCALE:
            for xq in FULL_SCALE:
                (yi, yq), saturated = apply((xi, xq), weight)
                clipped = clipped or saturated
                peak = max(peak, abs(yi), abs(yq))
        test.check(not clipped, f"full-scale samples, {label}", f"W {weight}, peak |y| {peak}")

    # Saturation guard
    y, saturated = apply((-2048, -2048), (-16384, 16384))
    test.check(saturated and y == (2047, 0), "saturation guard, weight sqrt(8) at 135 degrees", f"y {y}")


def test_memory_words(test):
    cfg = Config(1234, 3, physical_delays(1234, [0.0, 20.0, -35.0, 50.0]), [TAPER_ONE] * ELEMENTS)
    k = 77
    basis = solve_bin(cfg, k)[1]
    words = basis_words(cfg, k, basis)
    decoded = True
    for i in range(NULLS):
        for e in range(ELEMENTS):
            word = words[(2 * i + (e >> 2), 2 * k + ((e >> 1) & 1))]
            element = (word >> (32 * (e & 1))) & 0xFFFFFFFF
            vi = ((element >> 16) ^ 0x8000) - 0x8000
            vq = ((element & 0xFFFF) ^ 0x8000) - 0x8000
            decoded = decoded and (vi, vq) == basis[i][e]
    test.check(len(words) == 12 and decoded, "basis words decode to the basis")
    test.check(weight_word((-2, 3)) == 0xFFFE0003, "weight word, I above Q")
    test.check(output_word([(1, -1)] + [(0, 0)] * 6 + [(-2048, 2047)]) == (0x001FFF | (0x8007FF << 168)),
               "output word, element 0 at the bottom")


def test_width_guard(test):
    saved = dict(peaks)
    try:
        subtract([(131071, 0)] * ELEMENTS, (-16384, 0), [(16384, 0)] * ELEMENTS)
        tripped = False
    except WidthError:
        tripped = True
    peaks.clear()
    peaks.update(saved)
    test.check(tripped, "width check trips on an 18-bit overflow")


def test_frames(test):
    model = FrameModel()
    first = Config(2500, 2, physical_delays(2500, [10.0, -30.0, 45.0, 0.0]), [TAPER_ONE] * ELEMENTS)
    second = Config(900, 1, physical_delays(900, [-5.0, 40.0, 0.0, 0.0]), [24000] * ELEMENTS)

    def load(cfg, number):
        for address, data in cfg.words():
            model.write(address, data)
        model.write(ADDR_COMMIT, number)

    def active_weights_match(cfg, k=5):
        number, outputs, _ = model.sample(k, (700, -300))
        expected = [apply((700, -300), w)[0] for w in solve_bin(cfg, k)[0]]
        return number, outputs == expected

    test.check(model.sample(3, (100, 100))[:2] == (0, [(0, 0)] * ELEMENTS), "no set after reset")

    load(first, 0)
    test.check(model.status()["refresh"] == 0, "commit of set 0 ignored")

    load(first, 3)
    test.check(not model.frame() and model.status()["refresh"] == 1, "no swap while refreshing")
    model.write(ADDR_CARRIER, 7)
    model.refresh_done()
    test.check(model.active_set() == 0 and model.status()["complete"] == 1, "complete bank waits")
    test.check(model.frame() and active_weights_match(first) == (3, True),
               "swap at the frame beat, staging writes not taken")

    load(second, 4)
    load(second, 5)
    test.check(model.status()["pending"] == 1 and model.running[0] == 4,
               "commit during a refresh held as pending")
    model.refresh_done()
    test.check(model.frame() and model.active_set() == 4 and model.running[0] == 5,
               "pending set starts at the swap")

    model.bist_start()
    test.check(model.sample(9, (1, 1))[0] == 0 and not model.frame(), "BIST clears both banks")
    model.bist_end()
    test.check(model.running is not None and model.running[0] == 5, "BIST end restarts the last set")
    model.refresh_done()
    model.frame()
    test.check(active_weights_match(second) == (5, True), "restarted set swapped in")


def test_refresh_time(test):
    for lanes, times in REFRESH_CYCLES.items():
        test.check(len(times) == NULLS + 1 and list(times) == sorted(set(times)),
                   f"refresh time grows with the null count, {lanes} lanes")
        test.check(all(t * lanes <= REFRESH_LANE_CYCLES_MAX for t in times),
                   f"refresh time within 184 lane cycles a bin, {lanes} lanes",
                   f"{max(times) * lanes} lane cycles")


def selftest():
    test = SelfTest()
    for case in (test_constants, test_cordic, test_registers, test_random, test_drop,
                 test_band_centre, test_apply, test_memory_words):
        test.run(case)

    print()
    print(f"{'Quantity':<26} {'Peak':>12} {'Bits':>5}")
    for name in sorted(peaks):
        print(f"{name:<26} {peaks[name]:>12} {signed_bits(peaks[name]):>5}")
    print()

    test.run(test_width_guard)
    test.run(test_frames)
    test.run(test_refresh_time)
    print()
    print(f"{'FAILED' if test.failures else 'PASSED'}: {test.failures} failures")
    return 1 if test.failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: nsb_model.py --selftest", file=sys.stderr)
    sys.exit(2)
