#!/usr/bin/env python3
# ============================================================================
# lom_model.py : bit-exact reference model of Yangqin-LOM
# ============================================================================

import math
import os
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

BANKS            = 8
BUCKETS          = 32
SLOTS            = 8
FEATURES         = 1024
POWER_ITERATIONS = 6
CURVATURE_CLIP   = 32767
RESIDUAL_SCALE   = 13107

# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------


def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat12(value):
    return sat(value, 12)


def sat16(value):
    return sat(value, 16)


def bitlen(value):
    return value.bit_length()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def norm11(vector):
    length = bitlen(max(abs(component) for component in vector))
    if length == 0:
        return tuple(0 for _ in vector)
    if length > 11:
        return tuple(rnd(component, length - 11) for component in vector)
    return tuple(component << (11 - length) for component in vector)


# ----------------------------------------------------------------------------
# Reciprocal square root table
# ----------------------------------------------------------------------------

RSQ_FIRST = 64
RSQ_LAST  = 255


def rsq_entry(index):
    odd = 2 * index + 1
    limit = 1 << 41
    root = math.isqrt(limit // odd)
    entry = (root + 1) // 2
    assert (2 * entry - 1) ** 2 * odd <= limit < (2 * entry + 1) ** 2 * odd
    return entry


RSQ_TABLE = [rsq_entry(index) for index in range(RSQ_FIRST, RSQ_LAST + 1)]


def rsq(index):
    return RSQ_TABLE[index - RSQ_FIRST]


# ----------------------------------------------------------------------------
# Unit vector
# ----------------------------------------------------------------------------


@dataclass
class UnitSteps:
    a: tuple
    e: int
    z: int
    i: int
    rsq: int
    unit: tuple


def unit_steps(vector):
    a = norm11(vector)
    if not any(a):
        return UnitSteps(a, 0, 0, 0, 0, (0, 0, 0))
    e = sum(component * component for component in a)
    z = 20 if e < (1 << 22) else 22
    index = e >> (z - 6)
    table = rsq(index)
    shift = 12 + (z - 20) // 2
    result = tuple(rnd(component * table, shift) for component in a)
    return UnitSteps(a, e, z, index, table, result)


def unit(vector):
    return unit_steps(vector).unit


# ----------------------------------------------------------------------------
# Vector helpers
# ----------------------------------------------------------------------------


def dot(left, right):
    return sum(x * y for x, y in zip(left, right))


def cross(left, right):
    return (left[1] * right[2] - left[2] * right[1],
            left[2] * right[0] - left[0] * right[2],
            left[0] * right[1] - left[1] * right[0])


def mat_vec(matrix, vector):
    return tuple(dot(row, vector) for row in matrix)


# ----------------------------------------------------------------------------
# Transform and neighbourhood
# ----------------------------------------------------------------------------


def transform(pose_r, pose_t, point):
    """pose_r: nine Q2.14 entries, row major. Returns (h, q)."""
    h = tuple(rnd(pose_r[3 * a] * point[0] + pose_r[3 * a + 1] * point[1]
                  + pose_r[3 * a + 2] * point[2], 14) for a in range(3))
    q = tuple(sat16(h[a] + pose_t[a]) for a in range(3))
    return h, q


def voxel(point, shift):
    return tuple(component >> shift for component in point)


def bank_of(vox):
    return (vox[0] & 1) + 2 * (vox[1] & 1) + 4 * (vox[2] & 1)


def rotl5(value, count):
    value &= 31
    return ((value << count) | (value >> (5 - count))) & 31


def bucket_of(vox):
    a = (vox[0] >> 1) & 31
    b = (vox[1] >> 1) & 31
    c = (vox[2] >> 1) & 31
    return a ^ rotl5(b, 1) ^ rotl5(c, 2)


def low_corner(q, shift):
    return tuple((component - (1 << (shift - 1))) >> shift for component in q)


def wanted_voxel(corner, bank):
    bits = (bank & 1, (bank >> 1) & 1, (bank >> 2) & 1)
    return tuple(corner[a] if (corner[a] & 1) == bits[a] else corner[a] + 1
                 for a in range(3))


def neighbourhood(q, shift):
    """Returns v0 and, for every bank, its wanted voxel and bucket."""
    corner = low_corner(q, shift)
    wanted = [wanted_voxel(corner, bank) for bank in range(BANKS)]
    buckets = [bucket_of(vox) for vox in wanted]
    return corner, wanted, buckets


def distance2(left, right):
    return sum((x - y) * (x - y) for x, y in zip(left, right))


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------


@dataclass
class FitResult:
    used: bool
    reason: str = ""
    u: list = field(default_factory=list)
    s: tuple = ()
    A: list = field(default_factory=list)
    M: list = field(default_factory=list)
    T: int = 0
    N: list = field(default_factory=list)
    start: tuple = ()
    iterations: list = field(default_factory=list)
    n: tuple = ()
    n_steps: UnitSteps = None
    W: tuple = ()
    P: int = 0
    G: tuple = ()
    nu: tuple = ()
    nu_steps: UnitSteps = None
    r: int = 0
    J: tuple = ()


def fit_feature(edge, q, h, enough, points, far_distance, max_dist2):
    """One feature's fit. edge: 1 for an edge, 0 for a plane. points: the
    five nearest map points (x, y, z), m_0 first. Returns a FitResult whose
    J and r are the row added to the sums when used is True."""
    if not enough:
        return FitResult(False, "fewer than five usable points")
    if far_distance > max_dist2:
        return FitResult(False, "d(m_4) above MAX_DIST2")
    result = FitResult(False)

    # local coordinates
    u = [tuple(sat12(m[a] - q[a]) for a in range(3)) for m in points]
    s = tuple(sum(ui[a] for ui in u) for a in range(3))
    result.u = u
    result.s = s

    # scaled covariance
    A = [[5 * sum(ui[a] * ui[b] for ui in u) - s[a] * s[b] for b in range(3)]
         for a in range(3)]
    result.A = A

    if edge:
        M = [row[:] for row in A]
    else:
        trace_a = A[0][0] + A[1][1] + A[2][2]
        M = [[(trace_a if a == b else 0) - A[a][b] for b in range(3)]
             for a in range(3)]
    result.M = M

    T = M[0][0] + M[1][1] + M[2][2]
    result.T = T
    if T == 0:
        result.reason = "trace of M is zero"
        return result
    length = bitlen(T)
    if length > 11:
        N = [[rnd(M[a][b], length - 11) for b in range(3)] for a in range(3)]
    else:
        N = [[M[a][b] << (11 - length) for b in range(3)] for a in range(3)]
    result.N = N

    # power iteration
    diagonal = [N[a][a] for a in range(3)]
    column = diagonal.index(max(diagonal))
    v = norm11(tuple(N[a][column] for a in range(3)))
    result.start = v
    for _ in range(POWER_ITERATIONS):
        v = norm11(mat_vec(N, v))
        result.iterations.append(v)
    if not any(v):
        result.reason = "power iteration reached zero"
        return result

    result.n_steps = unit_steps(v)
    n = result.n_steps.unit
    result.n = n

    # normal of the residual
    if edge:
        W = tuple(-component for component in s)
        P = rnd(dot(W, n), 14)
        G = tuple(W[a] * (1 << 14) - P * n[a] for a in range(3))
        result.W = W
        result.P = P
        result.G = G
        if not any(G):
            result.reason = "feature lies on the fitted line"
            return result
        result.nu_steps = unit_steps(G)
        nu = result.nu_steps.unit
    else:
        nu = n
    result.nu = nu

    # residual and Jacobian row
    r = sat16(rnd(-dot(nu, s) * RESIDUAL_SCALE, 26))
    rotation = tuple(sat16(rnd(component, 14)) for component in cross(h, nu))
    result.r = r
    result.J = rotation + tuple(nu)
    result.used = True
    return result


# ----------------------------------------------------------------------------
# Accumulator
# ----------------------------------------------------------------------------

JTJ_PAIRS = [(a, b) for a in range(6) for b in range(a, 6)]


class Accumulator:
    def __init__(self):
        self.jtj = [0] * len(JTJ_PAIRS)
        self.jtr = [0] * 6
        self.used = 0
        self.skipped = 0

    def add(self, row, residual):
        for index, (a, b) in enumerate(JTJ_PAIRS):
            self.jtj[index] += row[a] * row[b]
        for a in range(6):
            self.jtr[a] += row[a] * residual
        self.used += 1

    def skip(self):
        self.skipped += 1

    def take(self, fit):
        if fit.used:
            self.add(fit.J, fit.r)
        else:
            self.skip()


def words48(value):
    """Low and high register words of a 48-bit sum."""
    value &= (1 << 48) - 1
    low = value & 0xFFFFFFFF
    high = to_signed(value >> 32, 16) & 0xFFFFFFFF
    return low, high


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------


def point_fields(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16),
            to_signed(word >> 32, 16), (word >> 48) & 0xFFFF)


def point_word(x, y, z, range_cm):
    return ((x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32
            | (range_cm & 0xFFFF) << 48)


def feature_word(x, y, z, edge, curvature):
    attributes = (edge & 1) << 15 | min(curvature, CURVATURE_CLIP)
    return point_word(x, y, z, attributes)


def feature_fields(word):
    x, y, z, attributes = point_fields(word)
    return (x, y, z), attributes >> 15, attributes & 0x7FFF


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ADDR_VOXEL_SHIFT     = 0x014
ADDR_LINES_PER_SWEEP = 0x018
ADDR_LINE_CAP        = 0x01C
ADDR_MIN_GAP         = 0x020
ADDR_EDGE_THR        = 0x024
ADDR_PLANE_THR       = 0x028
ADDR_MAX_DIST2       = 0x02C
ADDR_POSE_R0         = 0x040
ADDR_POSE_T0         = 0x064
ADDR_FEAT_COUNT      = 0x080
ADDR_MAP_COUNT       = 0x084
ADDR_MAP_DROPPED     = 0x088
ADDR_USED            = 0x08C
ADDR_SKIPPED         = 0x090
ADDR_JTJ0            = 0x100
ADDR_JTR0            = 0x1A8


@dataclass
class Config:
    voxel_shift: int = 6
    lines_per_sweep: int = 16
    line_cap: int = 64
    min_gap: int = 2
    edge_thr: int = 256
    plane_thr: int = 26
    max_dist2: int = 16384
    pose_r: tuple = (16384, 0, 0, 0, 16384, 0, 0, 0, 16384)
    pose_t: tuple = (0, 0, 0)

    def write(self, address, data):
        if address == ADDR_VOXEL_SHIFT:
            self.voxel_shift = data & 0xF
        elif address == ADDR_LINES_PER_SWEEP:
            self.lines_per_sweep = data & 0xFF
        elif address == ADDR_LINE_CAP:
            self.line_cap = data & 0x7FF
        elif address == ADDR_MIN_GAP:
            self.min_gap = data & 0xF
        elif address == ADDR_EDGE_THR:
            self.edge_thr = data & 0xFFFF
        elif address == ADDR_PLANE_THR:
            self.plane_thr = data & 0xFFFF
        elif address == ADDR_MAX_DIST2:
            self.max_dist2 = data & 0xFFFFFF
        elif ADDR_POSE_R0 <= address < ADDR_POSE_R0 + 36 and address % 4 == 0:
            rotation = list(self.pose_r)
            rotation[(address - ADDR_POSE_R0) // 4] = to_signed(data, 16)
            self.pose_r = tuple(rotation)
        elif ADDR_POSE_T0 <= address < ADDR_POSE_T0 + 12 and address % 4 == 0:
            translation = list(self.pose_t)
            translation[(address - ADDR_POSE_T0) // 4] = to_signed(data, 16)
            self.pose_t = tuple(translation)

    # Values as the core copies them at a start
    def shift(self):
        return min(10, max(2, self.voxel_shift))

    def lines(self):
        return max(1, self.lines_per_sweep)

    def writes(self):
        """Register writes that set every configuration and pose field."""
        result = [(ADDR_VOXEL_SHIFT, self.voxel_shift),
                  (ADDR_LINES_PER_SWEEP, self.lines_per_sweep),
                  (ADDR_LINE_CAP, self.line_cap),
                  (ADDR_MIN_GAP, self.min_gap),
                  (ADDR_EDGE_THR, self.edge_thr),
                  (ADDR_PLANE_THR, self.plane_thr),
                  (ADDR_MAX_DIST2, self.max_dist2)]
        result += [(ADDR_POSE_R0 + 4 * k, value & 0xFFFF)
                   for k, value in enumerate(self.pose_r)]
        result += [(ADDR_POSE_T0 + 4 * k, value & 0xFFFF)
                   for k, value in enumerate(self.pose_t)]
        return result


# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

WINDOW = 5


@dataclass
class Feature:
    point: tuple
    edge: int
    curvature: int
    line: int
    index: int

    def word(self):
        return feature_word(*self.point, self.edge, self.curvature)


def classify(ranges, j, config):
    """Returns (edge, curvature) for a candidate, or None."""
    if j < WINDOW or j + WINDOW >= len(ranges):
        return None
    window = ranges[j - WINDOW:j + WINDOW + 1]
    if 0 in window:
        return None
    centre = ranges[j]
    curvature = abs(sum(window) - centre - 10 * centre)
    if 256 * curvature > config.edge_thr * centre:
        return 1, curvature
    if 256 * curvature < config.plane_thr * centre:
        return 0, curvature
    return None


def split_lines(stream, config):
    """Cuts the point stream into the sweep's lines. Returns the lines and
    the number of stream words taken."""
    lines = []
    current = []
    taken = 0
    for tlast, word in stream:
        if len(lines) == config.lines():
            break
        current.append(word)
        taken += 1
        if tlast:
            lines.append(current)
            current = []
    if current:
        lines.append(current)
    return lines, taken


def select_sweep(stream, config):
    """stream: (tlast, tdata) words. Returns the features in stream order."""
    lines, _ = split_lines(stream, config)
    features = []
    for line_number, words in enumerate(lines):
        points = [point_fields(word) for word in words]
        ranges = [point[3] for point in points]
        last_selected = None
        in_line = 0
        for j in range(len(points)):
            decision = classify(ranges, j, config)
            if decision is None:
                continue
            if in_line >= config.line_cap or len(features) >= FEATURES:
                continue
            if last_selected is not None and j - last_selected <= config.min_gap:
                continue
            edge, curvature = decision
            features.append(Feature(points[j][:3], edge, curvature, line_number, j))
            last_selected = j
            in_line += 1
    return features


def feature_stream(features):
    """Expected m_feat_ words: (tlast, tdata)."""
    return [(1 if k == len(features) - 1 else 0, feature.word())
            for k, feature in enumerate(features)]


# ----------------------------------------------------------------------------
# Feature store
# ----------------------------------------------------------------------------


def store_location(k):
    """Macro, address and half of feature k."""
    return (k >> 9) & 1, (k >> 1) & 0xFF, k & 1


class FeatureStore:
    def __init__(self):
        self.macros = [[0] * 256 for _ in range(2)]

    def load(self, words):
        for k in range(0, len(words), 2):
            even = words[k]
            odd = words[k + 1] if k + 1 < len(words) else 0
            macro, address, _ = store_location(k)
            self.macros[macro][address] = even | odd << 64

    def read(self, k):
        macro, address, half = store_location(k)
        return (self.macros[macro][address] >> (64 * half)) & ((1 << 64) - 1)


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------


class MapStore:
    def __init__(self):
        self.clear()

    def clear(self):
        self.banks = [[[] for _ in range(BUCKETS)] for _ in range(BANKS)]
        self.count = 0
        self.dropped = 0

    def fill(self, stream, shift):
        """Map fill of (tlast, tdata) words up to the first TLAST."""
        self.clear()
        for tlast, word in stream:
            point, edge, _ = feature_fields(word)
            vox = voxel(point, shift)
            bucket = self.banks[bank_of(vox)][bucket_of(vox)]
            if len(bucket) < SLOTS:
                bucket.append((point, edge))
                self.count += 1
            else:
                self.dropped = min(0xFFFF, self.dropped + 1)
            if tlast:
                break

    def counts(self):
        return [[len(bucket) for bucket in bank] for bank in self.banks]


# ----------------------------------------------------------------------------
# Match pass
# ----------------------------------------------------------------------------


def slot_length(counts, lanes):
    """Cycles of one feature: counts are the eight bucket counts."""
    per_lane = BANKS // lanes
    lane_counts = [sum(counts[k * per_lane:(k + 1) * per_lane])
                   for k in range(lanes)]
    return max(32 // lanes, max(lane_counts))


@dataclass
class MatchTrace:
    k: int
    p: tuple
    edge: int
    h: tuple
    q: tuple
    v0: tuple
    wanted: list
    buckets: list
    counts: list
    nearest: list
    usable: int
    fit: FitResult
    slots: dict


def match_feature(k, word, map_store, config, accumulator):
    p, edge, _ = feature_fields(word)
    shift = config.shift()
    h, q = transform(config.pose_r, config.pose_t, p)
    corner, wanted, buckets = neighbourhood(q, shift)
    counts = [len(map_store.banks[bank][buckets[bank]]) for bank in range(BANKS)]

    usable = []
    for bank in range(BANKS):
        for slot, (point, point_edge) in enumerate(map_store.banks[bank][buckets[bank]]):
            if point_edge == edge and voxel(point, shift) == wanted[bank]:
                usable.append((distance2(point, q), bank, slot, point))
    usable.sort()
    nearest = usable[:5]

    enough = len(usable) >= 5
    far_distance = nearest[4][0] if enough else 0
    fit = fit_feature(edge, q, h, enough, [entry[3] for entry in nearest],
                      far_distance, config.max_dist2)
    accumulator.take(fit)
    slots = {lanes: slot_length(counts, lanes) for lanes in (4, 8)}
    return MatchTrace(k, p, edge, h, q, corner, wanted, buckets, counts,
                      nearest, len(usable), fit, slots)


def match_pass(store, feat_count, map_store, config):
    accumulator = Accumulator()
    traces = [match_feature(k, store.read(k), map_store, config, accumulator)
              for k in range(feat_count)]
    return accumulator, traces


# ----------------------------------------------------------------------------
# Whole case
# ----------------------------------------------------------------------------


@dataclass
class CaseResult:
    config: Config
    features: list
    feature_words: list
    map_store: MapStore
    accumulator: Accumulator
    traces: list
    slot_sums: dict

    def results(self):
        """Expected register reads after the match pass: (address, data)."""
        reads = [(ADDR_FEAT_COUNT, len(self.features)),
                 (ADDR_MAP_COUNT, self.map_store.count),
                 (ADDR_MAP_DROPPED, self.map_store.dropped),
                 (ADDR_USED, self.accumulator.used),
                 (ADDR_SKIPPED, self.accumulator.skipped)]
        for k, value in enumerate(self.accumulator.jtj):
            low, high = words48(value)
            reads += [(ADDR_JTJ0 + 8 * k, low), (ADDR_JTJ0 + 8 * k + 4, high)]
        for k, value in enumerate(self.accumulator.jtr):
            low, high = words48(value)
            reads += [(ADDR_JTR0 + 8 * k, low), (ADDR_JTR0 + 8 * k + 4, high)]
        return reads


def run_case(writes, points, map_words):
    """writes: (address, data); points and map_words: (tlast, tdata)."""
    config = Config()
    for address, data in writes:
        config.write(address, data)

    features = select_sweep(points, config)
    words = [feature.word() for feature in features]
    store = FeatureStore()
    store.load(words)

    map_store = MapStore()
    map_store.fill(map_words, config.shift())

    accumulator, traces = match_pass(store, len(features), map_store, config)
    slot_sums = {lanes: sum(trace.slots[lanes] for trace in traces)
                 for lanes in (4, 8)}
    return CaseResult(config, features, feature_stream(features), map_store,
                      accumulator, traces, slot_sums)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"))

    def load(name, count):
        return read_hex(os.path.join(folder, name))[:count]

    writes = [(value >> 32, value & 0xFFFFFFFF)
              for value in load("regs.hex", counts[0])]
    points = [(value >> 64, value & ((1 << 64) - 1))
              for value in load("points.hex", counts[1])]
    map_words = [(value >> 64, value & ((1 << 64) - 1))
                 for value in load("map.hex", counts[2])]
    return counts, writes, points, map_words


# ----------------------------------------------------------------------------
# Trace printing
# ----------------------------------------------------------------------------


def text(values):
    return " ".join(str(value) for value in values)


def matrix_text(matrix):
    return " | ".join(text(row) for row in matrix)


def print_trace(trace, out=sys.stdout):
    fit = trace.fit
    kind = "edge" if trace.edge else "plane"
    write = out.write
    write(f"feature {trace.k} {kind}\n")
    write(f"  p        {text(trace.p)}\n")
    write(f"  h        {text(trace.h)}\n")
    write(f"  q        {text(trace.q)}\n")
    write(f"  v0       {text(trace.v0)}\n")
    for bank in range(BANKS):
        write(f"  bank {bank}   voxel {text(trace.wanted[bank])}"
              f"  bucket {trace.buckets[bank]}  count {trace.counts[bank]}\n")
    write(f"  slots    lanes4 {trace.slots[4]}  lanes8 {trace.slots[8]}\n")
    for rank, (distance, bank, slot, point) in enumerate(trace.nearest):
        write(f"  m{rank}       {text(point)}  d {distance}  bank {bank} slot {slot}\n")
    write(f"  U        {trace.usable}\n")
    if fit.u:
        write(f"  u        {' | '.join(text(ui) for ui in fit.u)}\n")
        write(f"  s        {text(fit.s)}\n")
        write(f"  A        {matrix_text(fit.A)}\n")
        write(f"  M        {matrix_text(fit.M)}\n")
        write(f"  T        {fit.T}\n")
    if fit.N:
        write(f"  N        {matrix_text(fit.N)}\n")
        write(f"  v start  {text(fit.start)}\n")
        for step, v in enumerate(fit.iterations, 1):
            write(f"  v{step}       {text(v)}\n")
    if fit.n_steps is not None:
        steps = fit.n_steps
        write(f"  n        {text(fit.n)}  (a {text(steps.a)} e {steps.e} z {steps.z}"
              f" i {steps.i} rsq {steps.rsq})\n")
    if fit.G:
        write(f"  W        {text(fit.W)}  P {fit.P}\n")
        write(f"  G        {text(fit.G)}\n")
    if fit.nu_steps is not None:
        steps = fit.nu_steps
        write(f"  nu       {text(fit.nu)}  (a {text(steps.a)} e {steps.e} z {steps.z}"
              f" i {steps.i} rsq {steps.rsq})\n")
    elif fit.nu:
        write(f"  nu       {text(fit.nu)}\n")
    if fit.used:
        write(f"  r        {fit.r}\n")
        write(f"  J        {text(fit.J)}\n")
        write("  used\n")
    else:
        write(f"  skipped  ({fit.reason})\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def usage():
    sys.stderr.write("usage: lom_model.py trace CASE [--feature K]\n"
                     "       lom_model.py cycles CASE\n"
                     "       lom_model.py results CASE\n")
    return 2


def main(arguments):
    if len(arguments) < 2:
        return usage()
    command, folder = arguments[0], arguments[1]
    _, writes, points, map_words = read_case(folder)
    result = run_case(writes, points, map_words)

    if command == "trace":
        only = None
        if len(arguments) == 4 and arguments[2] == "--feature":
            only = int(arguments[3])
        elif len(arguments) != 2:
            return usage()
        for trace in result.traces:
            if only is None or trace.k == only:
                print_trace(trace)
        accumulator = result.accumulator
        print(f"FEAT_COUNT {len(result.features)} MAP_COUNT {result.map_store.count}"
              f" MAP_DROPPED {result.map_store.dropped}"
              f" USED {accumulator.used} SKIPPED {accumulator.skipped}")
        return 0

    if command == "cycles":
        count = len(result.features)
        print(f"FEAT_COUNT {count}")
        for lanes in (4, 8):
            print(f"LANES {lanes} slot_sum {result.slot_sums[lanes]}")
        for lanes in (4, 8):
            figure = result.slot_sums[lanes] / count if count else 0.0
            print(f"LANES {lanes} cycles_per_feature {figure:.2f}")
        print("PASS_CYCLES of the RTL adds its fixed pipeline latency to the slot sum.")
        return 0

    if command == "results":
        for address, data in result.results():
            print(f"{address:03x} {data:08x}")
        return 0

    return usage()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
