#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-check of the reference model and cases
# ============================================================================

import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from model import lom_model as lom  # noqa: E402

# Tolerances against the float eigenvectors. The fit runs a fixed six power
# iterations, so they hold only for well-conditioned point sets, which is
# what the generator below produces. A plane converges more slowly than a
# line because the two largest eigenvalues of trace(A) * I - A are close
# when the points spread evenly in the plane.
ANGLE_LIMIT_DEG  = {0: 2.0, 1: 0.5}
LENGTH_LIMIT_PCT = 0.5
SHAPES           = 200

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# ----------------------------------------------------------------------------
# Float eigenvectors by Jacobi rotations
# ----------------------------------------------------------------------------


def jacobi(matrix):
    """Eigenvalues and column eigenvectors of a symmetric 3x3 matrix."""
    a = [row[:] for row in matrix]
    v = [[1.0 if i == j else 0.0 for j in range(3)] for i in range(3)]
    for _ in range(60):
        p, q = max(((0, 1), (0, 2), (1, 2)), key=lambda pair: abs(a[pair[0]][pair[1]]))
        if abs(a[p][q]) < 1e-14 * (abs(a[p][p]) + abs(a[q][q]) + 1e-300):
            break
        theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
        t = (1.0 if theta >= 0 else -1.0) / (abs(theta) + math.sqrt(theta * theta + 1))
        c = 1 / math.sqrt(t * t + 1)
        s = t * c
        for k in range(3):
            akp, akq = a[k][p], a[k][q]
            a[k][p] = c * akp - s * akq
            a[k][q] = s * akp + c * akq
        for k in range(3):
            apk, aqk = a[p][k], a[q][k]
            a[p][k] = c * apk - s * aqk
            a[q][k] = s * apk + c * aqk
        for k in range(3):
            vkp, vkq = v[k][p], v[k][q]
            v[k][p] = c * vkp - s * vkq
            v[k][q] = s * vkp + c * vkq
    values = [a[i][i] for i in range(3)]
    vectors = [[v[k][i] for k in range(3)] for i in range(3)]
    return values, vectors


def covariance(points):
    mean = [sum(point[a] for point in points) / len(points) for a in range(3)]
    return [[sum((point[a] - mean[a]) * (point[b] - mean[b]) for point in points)
             for b in range(3)] for a in range(3)]


# ----------------------------------------------------------------------------
# (a) fit against eigenvectors
# ----------------------------------------------------------------------------


def random_unit(rng):
    while True:
        vector = [rng.uniform(-1, 1) for _ in range(3)]
        length = math.sqrt(sum(value * value for value in vector))
        if 0.2 < length <= 1:
            return [value / length for value in vector]


def basis(normal):
    helper = [1.0, 0.0, 0.0] if abs(normal[0]) < 0.9 else [0.0, 1.0, 0.0]
    first = [normal[1] * helper[2] - normal[2] * helper[1],
             normal[2] * helper[0] - normal[0] * helper[2],
             normal[0] * helper[1] - normal[1] * helper[0]]
    length = math.sqrt(sum(value * value for value in first))
    first = [value / length for value in first]
    second = [normal[1] * first[2] - normal[2] * first[1],
              normal[2] * first[0] - normal[0] * first[2],
              normal[0] * first[1] - normal[1] * first[0]]
    return first, second


def plane_points(rng, q):
    normal = random_unit(rng)
    first, second = basis(normal)
    radius = rng.uniform(20, 150)
    start = rng.uniform(0, 2 * math.pi)
    offset = rng.uniform(-30, 30)
    points = []
    for i in range(5):
        angle = start + 2 * math.pi * i / 5 + rng.uniform(-0.15, 0.15)
        a, b = radius * math.cos(angle), radius * math.sin(angle)
        points.append(tuple(round(q[k] + offset * normal[k] + a * first[k] + b * second[k]
                                  + rng.uniform(-0.5, 0.5)) for k in range(3)))
    return points


def line_points(rng, q):
    direction = random_unit(rng)
    first, _ = basis(direction)
    spacing = rng.uniform(10, 60)
    offset = rng.uniform(5, 60)
    points = []
    for i in range(5):
        along = (i - 2) * spacing + rng.uniform(-2, 2)
        points.append(tuple(round(q[k] + offset * first[k] + along * direction[k]
                                  + rng.uniform(-0.5, 0.5)) for k in range(3)))
    return points


def check_fit():
    rng = random.Random(4242)
    worst_angle = {0: 0.0, 1: 0.0}
    worst_length = 0.0
    for shape in range(2 * SHAPES):
        edge = shape % 2
        q = tuple(rng.randint(-20000, 20000) for _ in range(3))
        h = tuple(rng.randint(-20000, 20000) for _ in range(3))
        points = line_points(rng, q) if edge else plane_points(rng, q)
        fit = lom.fit_feature(edge, q, h, True, points, 0, 0xFFFFFF)
        if not fit.used:
            fail(f"fit skipped a regular {'line' if edge else 'plane'}: {fit.reason}")
            continue

        values, vectors = jacobi(covariance(points))
        order = sorted(range(3), key=lambda i: values[i])
        reference = vectors[order[2]] if edge else vectors[order[0]]

        n = [value / 16384.0 for value in fit.n]
        length = math.sqrt(sum(value * value for value in n))
        cosine = abs(sum(n[k] * reference[k] for k in range(3))) / length
        angle = math.degrees(math.acos(min(1.0, cosine)))
        worst_angle[edge] = max(worst_angle[edge], angle)
        worst_length = max(worst_length, abs(length - 1) * 100)
        if angle > ANGLE_LIMIT_DEG[edge] or abs(length - 1) * 100 > LENGTH_LIMIT_PCT:
            fail(f"fit {shape}: angle {angle:.3f} deg, length {length:.5f}")
    print(f"fit: {SHAPES} planes, worst normal angle {worst_angle[0]:.3f} deg"
          f" (limit {ANGLE_LIMIT_DEG[0]}); {SHAPES} lines, worst direction angle"
          f" {worst_angle[1]:.3f} deg (limit {ANGLE_LIMIT_DEG[1]});"
          f" worst length error {worst_length:.3f}% (limit {LENGTH_LIMIT_PCT})")


# ----------------------------------------------------------------------------
# (b) rounding
# ----------------------------------------------------------------------------


def reference_round(value, shift):
    """Nearest integer to value / 2^shift, ties away from zero, by exact
    comparison of twice the remainder with the divisor."""
    divisor = 1 << shift
    magnitude = abs(value)
    quotient, remainder = divmod(magnitude, divisor)
    if 2 * remainder >= divisor:
        quotient += 1
    return quotient if value >= 0 else -quotient


def check_rounding():
    checked = 0
    for shift in range(1, 30):
        half = 1 << (shift - 1)
        for k in range(0, 40):
            tie = (2 * k + 1) * half
            if lom.rnd(tie, shift) != k + 1 or lom.rnd(-tie, shift) != -(k + 1):
                fail(f"rnd tie {tie} >> {shift}")
            checked += 2
    rng = random.Random(99)
    for _ in range(20000):
        shift = rng.randint(0, 30)
        value = rng.randint(-(1 << 40), 1 << 40)
        if lom.rnd(value, shift) != reference_round(value, shift):
            fail(f"rnd({value}, {shift})")
        checked += 1
    for value, bits, expected in [(40000, 16, 32767), (-40000, 16, -32768),
                                  (2047, 12, 2047), (2048, 12, 2047), (-2049, 12, -2048)]:
        if lom.sat(value, bits) != expected:
            fail(f"sat{bits}({value})")
    print(f"rounding: {checked} values, ties away from zero")


# ----------------------------------------------------------------------------
# (c) reciprocal square root table
# ----------------------------------------------------------------------------


def check_table():
    if len(lom.RSQ_TABLE) != 192:
        fail(f"RSQ table has {len(lom.RSQ_TABLE)} entries")
    for index in range(64, 256):
        expected = round(2 ** 19 / math.sqrt(index + 0.5))
        entry = lom.rsq(index)
        if entry != expected or not 0 < entry < 65536:
            fail(f"RSQ[{index}] = {entry}, float rule gives {expected}")
    print("rsq: 192 entries equal round(2^19 / sqrt(i + 0.5))")


# ----------------------------------------------------------------------------
# (d) regenerated cases
# ----------------------------------------------------------------------------


def check_cases(reference):
    with tempfile.TemporaryDirectory() as scratch:
        run = subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"),
                              "--out", scratch], capture_output=True, text=True)
        if run.returncode != 0:
            fail("make_cases.py failed: " + run.stderr.strip().splitlines()[-1]
                 if run.stderr.strip() else "make_cases.py failed")
            return
        names = sorted(os.listdir(scratch))
        committed = sorted(name for name in os.listdir(reference)
                           if os.path.isdir(os.path.join(reference, name)))
        if names != committed:
            fail(f"case folders differ: generated {names}, committed {committed}")
        compared = 0
        for name in names:
            generated = os.path.join(scratch, name)
            for file_name in sorted(os.listdir(generated)):
                other = os.path.join(reference, name, file_name)
                if not os.path.isfile(other):
                    fail(f"{name}/{file_name} missing")
                elif not filecmp.cmp(os.path.join(generated, file_name), other, shallow=False):
                    fail(f"{name}/{file_name} differs from the generator's output")
                compared += 1
        print(f"cases: {compared} files in {len(names)} folders compared byte for byte")


def main(arguments):
    reference = os.path.join(os.path.dirname(HERE), "tests", "cases")
    if arguments[:1] == ["--cases"] and len(arguments) == 2:
        reference = arguments[1]
    elif arguments:
        sys.stderr.write("usage: check_model.py [--cases DIR]\n")
        return 2

    for check in (check_fit, check_rounding, check_table, lambda: check_cases(reference)):
        try:
            check()
        except Exception as error:  # a crash is a failure, never a skip
            fail(f"{type(error).__name__}: {error}")

    if failures:
        print(f"MODEL CHECK FAIL ({len(failures)} mismatches)")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
