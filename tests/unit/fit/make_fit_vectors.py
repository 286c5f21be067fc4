#!/usr/bin/env python3
# ============================================================================
# make_fit_vectors.py : fit and accumulator vectors from the model
# ============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import lom_model as lom  # noqa: E402

# ----------------------------------------------------------------------------
# Command word
# ----------------------------------------------------------------------------

OP_RECORD = 1
OP_START  = 2
OP_CHECK  = 3
OP_ABORT  = 4
OP_RESET  = 5
OP_END    = 15

COMMAND_BITS = 512
SUMS_BITS    = 1320


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack_vector(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= field(value, bits) << (bits * index)
    return word


def record_inputs(edge, q, h, enough, points, far_distance):
    flat = [component for point in points for component in point]
    word = field(far_distance, 23)
    word |= pack_vector(flat, 16) << 23
    word |= pack_vector(h, 19) << 263
    word |= pack_vector(q, 16) << 320
    word |= (enough & 1) << 368
    word |= (edge & 1) << 369
    return word


def record_expected(fit):
    if not fit.used:
        return 0
    word = field(fit.r, 16)
    word |= pack_vector(fit.J, 16) << 16
    word |= 1 << 112
    return word


def command(op, body):
    return (op << 508) | body


def sums_word(accumulator):
    word = pack_vector(accumulator.jtj, 48)
    word |= pack_vector(accumulator.jtr, 48) << 1008
    word |= field(accumulator.skipped, 11) << 1296
    word |= field(accumulator.used, 11) << 1307
    return word


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

class Vectors:
    def __init__(self, rng):
        self.rng = rng
        self.commands = []
        self.sums = []
        self.records = 0
        self.reasons = {}
        self.passes = []

    def start(self, max_dist2, stall_percent, name):
        self.max_dist2 = max_dist2
        self.accumulator = lom.Accumulator()
        self.name = name
        body = field(max_dist2, 24) | (stall_percent << 24) | (len(self.sums) << 32)
        self.commands.append(command(OP_START, body))

    def record(self, edge, q, h, enough, points, far_distance, gap=0):
        fit = lom.fit_feature(edge, q, h, enough, points, far_distance, self.max_dist2)
        self.accumulator.take(fit)
        reason = "used" if fit.used else fit.reason
        self.reasons[reason] = self.reasons.get(reason, 0) + 1
        if fit.iterations and max(abs(c) for c in fit.iterations[-1]) == 1 << 11:
            self.reasons["v rounded up to 2^11"] = self.reasons.get("v rounded up to 2^11", 0) + 1
        body = record_inputs(edge, q, h, enough, points, far_distance)
        body |= record_expected(fit) << 370
        body |= field(gap, 16) << 483
        self.commands.append(command(OP_RECORD, body))
        self.records += 1
        return fit

    def check(self):
        index = len(self.sums)
        self.sums.append(sums_word(self.accumulator))
        self.commands.append(command(OP_CHECK, index))
        self.passes.append((self.name, self.accumulator.used, self.accumulator.skipped))

    def abort(self, delay):
        self.commands.append(command(OP_ABORT, delay))

    def reset(self, delay):
        self.commands.append(command(OP_RESET, delay))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.commands.append(command(OP_END, 0))
        with open(os.path.join(folder, "commands.hex"), "w") as out:
            for word in self.commands:
                out.write(f"{word:0{COMMAND_BITS // 4}x}\n")
        with open(os.path.join(folder, "sums.hex"), "w") as out:
            for word in self.sums:
                out.write(f"{word:0{SUMS_BITS // 4}x}\n")
        with open(os.path.join(folder, "counts.txt"), "w") as out:
            out.write(f"commands {len(self.commands)}\n")
            out.write(f"sums {len(self.sums)}\n")
            out.write(f"records {self.records}\n")


# ----------------------------------------------------------------------------
# Random records
# ----------------------------------------------------------------------------

SHAPES = ["cloud", "line", "plane", "same", "symmetric", "axis", "tie",
          "saturate", "tiny", "two"]


def clamp16(value):
    return lom.sat16(value)


def random_position(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-32768, -32767, 32767, 32766])
    if choice < 0.5:
        return rng.randint(-2000, 2000)
    return rng.randint(-32768, 32767)


def random_rotated(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-(1 << 18), (1 << 18) - 1, -196608, 196607])
    if choice < 0.5:
        return rng.randint(-3000, 3000)
    return rng.randint(-(1 << 18), (1 << 18) - 1)


def random_direction(rng, scale):
    while True:
        direction = [rng.randint(-scale, scale) for _ in range(3)]
        if any(direction):
            return direction


def random_points(rng, shape, q):
    scale = 1 << rng.randint(0, 12)
    base = [q[a] + rng.randint(-scale, scale) for a in range(3)]
    if shape == "cloud":
        offsets = [[rng.randint(-scale, scale) for _ in range(3)] for _ in range(5)]
    elif shape == "line":
        direction = random_direction(rng, 64)
        noise = rng.randint(0, 3)
        offsets = []
        for _ in range(5):
            step = rng.randint(-scale, scale) // 64
            offsets.append([step * direction[a] + rng.randint(-noise, noise)
                            for a in range(3)])
    elif shape == "plane":
        first = random_direction(rng, 64)
        second = random_direction(rng, 64)
        noise = rng.randint(0, 3)
        offsets = []
        for _ in range(5):
            s = rng.randint(-scale, scale) // 64
            t = rng.randint(-scale, scale) // 64
            offsets.append([s * first[a] + t * second[a] + rng.randint(-noise, noise)
                            for a in range(3)])
    elif shape == "same":
        offsets = [[0, 0, 0]] * 5
    elif shape == "symmetric":
        # Points in pairs about q and one at q, so that s is zero
        base = list(q)
        first = [rng.randint(-scale, scale) for _ in range(3)]
        second = [rng.randint(-scale, scale) for _ in range(3)]
        if rng.random() < 0.5:
            second = [2 * component for component in first]
        offsets = [first, [-c for c in first], second, [-c for c in second], [0, 0, 0]]
    elif shape == "axis":
        axis = rng.randrange(3)
        offsets = []
        for _ in range(5):
            offset = [0, 0, 0]
            offset[axis] = rng.randint(-scale, scale)
            offsets.append(offset)
    elif shape == "tie":
        value = rng.randint(1, scale)
        offsets = [[value, 0, 0], [-value, 0, 0], [0, value, 0], [0, -value, 0],
                   [0, 0, rng.choice([0, value, -value])]]
    elif shape == "saturate":
        offsets = [[rng.choice([-1, 1]) * rng.randint(1500, 40000) for _ in range(3)]
                   for _ in range(5)]
    elif shape == "tiny":
        offsets = [[rng.randint(-1, 1) for _ in range(3)] for _ in range(5)]
    else:
        first = [rng.randint(-scale, scale) for _ in range(3)]
        offsets = [first if rng.random() < 0.5 else [0, 0, 0] for _ in range(5)]
    return [tuple(clamp16(base[a] + offset[a]) for a in range(3)) for offset in offsets]


def random_far_distance(rng, max_dist2, points, q):
    limit = (1 << 23) - 1
    choice = rng.random()
    if choice < 0.35:
        return min(limit, max_dist2, lom.distance2(points[4], q))
    if choice < 0.7:
        return rng.randint(0, min(limit, max_dist2))
    if choice < 0.8:
        return min(limit, max_dist2)
    if choice < 0.9:
        return min(limit, max_dist2 + 1)
    return rng.randint(0, limit)


def random_max_dist2(rng):
    return rng.choice([0, 1, 16384, 40000, (1 << 23) - 2, (1 << 23) - 1, 1 << 23,
                       (1 << 24) - 1, rng.randint(0, (1 << 24) - 1),
                       rng.randint(0, (1 << 24) - 1)])


def random_record(vectors, rng, gap_percent):
    edge = rng.randrange(2)
    q = tuple(random_position(rng) for _ in range(3))
    h = tuple(random_rotated(rng) for _ in range(3))
    shape = rng.choice(SHAPES)
    points = random_points(rng, shape, q)
    enough = 0 if rng.random() < 0.04 else 1
    if not enough and rng.random() < 0.5:
        points = [tuple(rng.randint(-32768, 32767) for _ in range(3)) for _ in range(5)]
    far_distance = random_far_distance(rng, vectors.max_dist2, points, q)
    gap = 0
    if rng.random() * 100 < gap_percent:
        gap = rng.choice([1, 1, 2, 3, 5, 9, 17])
    return vectors.record(edge, q, h, enough, points, far_distance, gap)


def random_passes(vectors, rng, count, size):
    for number in range(count):
        stall_percent = rng.choice([0, 0, 5, 20, 50, 80])
        gap_percent = rng.choice([0, 10, 50])
        vectors.start(random_max_dist2(rng), stall_percent, f"random {number}")
        for _ in range(size):
            random_record(vectors, rng, gap_percent)
        vectors.check()


def saturated_pass(vectors, rng, size):
    # Rows near the end of the sum range: J_0..2 and r saturate and keep
    # their sign, so the largest sums approach 2^40
    vectors.start((1 << 24) - 1, 10, "saturated")
    sign = [rng.choice([-1, 1]) for _ in range(3)]
    for _ in range(size):
        q = (0, 0, 0)
        h = tuple(sign[a] * ((1 << 18) - rng.randint(1, 40)) for a in range(3))
        spread = [(2047, 2047, 2047), (2047, 2000, 1990), (2040, 2047, 2030),
                  (2047, 2045, 2047), (2030, 2047, 2047)]
        points = [tuple(sign[a] * component for a, component in enumerate(point))
                  for point in spread]
        vectors.record(0, q, h, 1, points, 0)
    vectors.check()


def rounding_pass(vectors, rng, count):
    # Records whose last iteration rounds a component of v up to 2^11, where
    # unit() rounds v once more. About one random record in 4,000 does, so
    # they are drawn until enough are found.
    vectors.start((1 << 24) - 1, 20, "rounding")
    found = 0
    while found < count:
        edge = rng.randrange(2)
        q = tuple(random_position(rng) for _ in range(3))
        h = tuple(random_rotated(rng) for _ in range(3))
        points = random_points(rng, rng.choice(SHAPES), q)
        fit = lom.fit_feature(edge, q, h, 1, points, 0, 1 << 24)
        if fit.iterations and max(abs(c) for c in fit.iterations[-1]) == 1 << 11:
            vectors.record(edge, q, h, 1, points, 0)
            found += 1
    vectors.check()


def interrupted_passes(vectors, rng, count):
    for number in range(count):
        vectors.start(random_max_dist2(rng), rng.choice([0, 30]), f"interrupted {number}")
        for _ in range(rng.randint(1, 12)):
            random_record(vectors, rng, 20)
        if number % 2:
            vectors.reset(rng.randint(0, 40))
        else:
            vectors.abort(rng.randint(0, 40))


# ----------------------------------------------------------------------------
# Records of the model's cases
# ----------------------------------------------------------------------------

def case_passes(vectors, rng, folders):
    for folder in folders:
        _, writes, points, map_words = lom.read_case(folder)
        result = lom.run_case(writes, points, map_words)
        vectors.start(result.config.max_dist2, rng.choice([0, 20]),
                      "case " + os.path.basename(folder))
        for trace in result.traces:
            enough = trace.usable >= 5
            nearest = [entry[3] for entry in trace.nearest]
            # The merge sends whatever its unused entries hold: junk here
            while len(nearest) < 5:
                nearest.append(tuple(rng.randint(-32768, 32767) for _ in range(3)))
            far_distance = trace.nearest[4][0] if enough else 0
            fit = vectors.record(trace.edge, trace.q, trace.h, int(enough), nearest,
                                 far_distance)
            if (fit.used, fit.J, fit.r) != (trace.fit.used, trace.fit.J, trace.fit.r):
                raise SystemExit(f"model fit differs from its trace in {folder}")
        vectors.check()
        model_sums = (vectors.accumulator.jtj, vectors.accumulator.jtr,
                      vectors.accumulator.used, vectors.accumulator.skipped)
        case_sums = (result.accumulator.jtj, result.accumulator.jtr,
                     result.accumulator.used, result.accumulator.skipped)
        if model_sums != case_sums:
            raise SystemExit(f"sums differ from the case result in {folder}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the fit and accumulator vectors.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=22)
    parser.add_argument("--size", type=int, default=1000)
    parser.add_argument("--rounding", type=int, default=48)
    parser.add_argument("--no-cases", action="store_true")
    parser.add_argument("--corrupt-row", type=int, default=-1,
                        help="flip the used flag of this record, to see the bench fail")
    parser.add_argument("--corrupt-sum", type=int, default=-1,
                        help="flip one bit of JTR[5] of the pass that holds this record")
    parser.add_argument("--early", type=int, default=-1,
                        help="send this record one step before the issue interval ends")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    vectors = Vectors(rng)

    if not arguments.no_cases:
        cases = os.path.join(ROOT, "tests", "cases")
        folders = sorted(os.path.join(cases, name) for name in os.listdir(cases)
                         if os.path.isfile(os.path.join(cases, name, "counts.hex")))
        case_passes(vectors, rng, folders)
    saturated_pass(vectors, rng, 1024)
    rounding_pass(vectors, rng, arguments.rounding)
    interrupted_passes(vectors, rng, 8)
    random_passes(vectors, rng, arguments.passes, arguments.size)

    # Faults for the self-test
    seen = 0
    for index, word in enumerate(vectors.commands):
        if word >> 508 != OP_RECORD:
            continue
        if seen == arguments.early:
            vectors.commands[index] |= 1 << 499
        if seen == arguments.corrupt_row:
            vectors.commands[index] ^= 1 << 482
        if seen == arguments.corrupt_sum:
            following = [later for later in vectors.commands[index:] if later >> 508 == OP_CHECK]
            vectors.sums[following[0] & 0xFFFF] ^= 1 << 1295
        seen += 1

    vectors.write(arguments.out)
    with open(os.path.join(arguments.out, "passes.txt"), "w") as out:
        for name, used, skipped in vectors.passes:
            out.write(f"{name:<24} used {used:5d} skipped {skipped:5d}\n")
        for reason, count in sorted(vectors.reasons.items()):
            out.write(f"{reason:<32} {count:6d}\n")
    print(f"{vectors.records} records, {len(vectors.sums)} checked passes in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
