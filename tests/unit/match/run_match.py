#!/usr/bin/env python3
# ============================================================================
# run_match.py : match subsystem against the reference model
# ============================================================================

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lom_model as model  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = [os.path.join(FLOW_HOME, "platforms/asap7/verilog", name)
              for name in ("fakeram_256x64.v", "fakeram_256x128.v")]

RTL = ["lom_pkg.sv", "lom_round.sv", "lom_clock_gate.sv", "lom_sram_256x64.sv",
       "lom_sram_256x128.sv", "lom_feature_store.sv", "lom_map_store.sv",
       "lom_match_control.sv", "lom_transform.sv", "lom_lane.sv",
       "lom_list_merge.sv", "lom_merge.sv", "lom_match.sv",
       "lom_rsqrt_table.sv", "lom_fit_delay.sv", "lom_fit_covariance.sv",
       "lom_fit_matrix.sv", "lom_fit_norm11.sv", "lom_fit_power.sv",
       "lom_fit_unit.sv", "lom_fit_edge.sv", "lom_fit_residual.sv",
       "lom_fit_scale.sv", "lom_fit.sv", "lom_accumulator.sv"]

DEFAULT_CASES = ["workload", "dense", "collide", "map_full", "random_small",
                 "sel_edges", "sel_none", "stall_lane0", "round_ties", "random_s2",
                 "random_s5", "random_s10"]

LATENCY_LIMIT = 96
THREADS = 4


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Case:
    """Feature words, map stream and configuration of one unit run."""

    def __init__(self, name, config, feature_words, map_words):
        self.name = name
        self.config = config
        self.feature_words = feature_words
        self.map_words = map_words
        store = model.FeatureStore()
        store.load(feature_words)
        self.map_store = model.MapStore()
        self.map_store.fill(map_words, config.shift())
        self.accumulator, self.traces = model.match_pass(
            store, len(feature_words), self.map_store, config)
        self.slot_sums = {lanes: sum(trace.slots[lanes] for trace in self.traces)
                          for lanes in (4, 8)}
        self.listed_sums = None


def model_case(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    counts, writes, points, map_words = model.read_case(folder)
    result = model.run_case(writes, points, map_words)
    words = [word for _, word in result.feature_words]
    stream = []
    for tlast, word in map_words:
        stream.append((tlast, word))
        if tlast:
            break
    case = Case(name, result.config, words, stream)
    case.listed_sums = {4: counts[5], 8: counts[6]}
    return case


def cluster(rng, corner, size, count, edge_share, tie=None):
    """Map words inside one voxel whose low corner is given."""
    words = []
    for _ in range(count):
        point = [corner[axis] + rng.randrange(size) for axis in range(3)]
        edge = 1 if rng.random() < edge_share else 0
        words.append(model.feature_word(*point, edge, rng.randrange(1000)))
    if tie is not None:
        words.extend(tie)
    return words


def stall_case():
    """Lane 0 has 12 points for feature n right after feature n - 1, with
    distance ties across banks and slots, at voxel shift 6."""
    rng = random.Random(4041)
    config = model.Config()
    config.voxel_shift = 6
    config.max_dist2 = 1 << 23
    size = 64
    regions = [(2, 4, 6), (2, 12, 6), (10, 4, 22), (18, 20, 2)]
    map_words = []
    for index, (vx, vy, vz) in enumerate(regions[:3]):
        low = (vx * size, vy * size, vz * size)
        high = ((vx + 1) * size, vy * size, vz * size)
        centre = ((vx + 1) * size, (vy + 1) * size, (vz + 1) * size)
        # Points at one distance from the centre in both banks of lane 0
        tie_low = [model.feature_word(centre[0] - 9, centre[1] - 12, centre[2] - 20, 0, 1)]
        tie_high = [model.feature_word(centre[0] + 9, centre[1] - 12, centre[2] - 20, 0, 2),
                    model.feature_word(centre[0] + 12, centre[1] - 9, centre[2] - 20, 0, 3)]
        map_words += cluster(rng, low, size, 7, 0.3 * index, tie_low)
        map_words += cluster(rng, high, size, 2, 0.3 * index, tie_high)
        # A few points in the other banks of the neighbourhood
        for bank in (2, 4, 7):
            corner = tuple(((vx, vy, vz)[axis] + ((bank >> axis) & 1)) * size
                           for axis in range(3))
            map_words += cluster(rng, corner, size, 1 + bank % 3, 0.2)
    # A lone point in the last region, which is never enough
    last = regions[3]
    map_words += cluster(rng, tuple(last[axis] * size for axis in range(3)), size, 2, 0.0)
    stream = [(1 if k == len(map_words) - 1 else 0, word)
              for k, word in enumerate(map_words)]

    def feature(region, edge, dx=0, dy=0, dz=0):
        x, y, z = ((region[axis] + 1) * size for axis in range(3))
        return model.feature_word(x + dx, y + dy, z + dz, edge, 500)

    a, b, c, d = regions
    features = [feature(d, 0), feature(a, 0), feature(b, 0), feature(a, 0, 3, -2, 1),
                feature(d, 0), feature(c, 0), feature(c, 1), feature(b, 1),
                feature(a, 0, -5, 4, 0), feature(b, 0, 2, 2, 2), feature(d, 1),
                feature(a, 1)]
    return Case("stall_lane0", config, features, stream)


def random_case(name, shift, seed):
    """Random pose and features at one voxel shift, with map points placed
    around each transformed feature, some at the ends of the 16-bit range."""
    rng = random.Random(seed)
    config = model.Config()
    config.voxel_shift = shift
    config.max_dist2 = rng.choice([1 << 23, 1 << 16, 1 << (2 * shift + 1)])
    config.pose_r = tuple(rng.randrange(-32768, 32768) if rng.random() < 0.3
                          else rng.randrange(-20000, 20000) for _ in range(9))
    config.pose_t = tuple(rng.randrange(-32768, 32768) for _ in range(3))
    size = 1 << shift
    features = []
    map_words = []
    for _ in range(160):
        edge = rng.randrange(2)
        point = [rng.randrange(-32768, 32768) if rng.random() < 0.2
                 else rng.randrange(-4000, 4000) for _ in range(3)]
        features.append(model.feature_word(*point, edge, rng.randrange(32768)))
        _, q = model.transform(config.pose_r, config.pose_t, point)
        for _ in range(rng.randrange(14)):
            reach = size // 2 if rng.random() < 0.75 else 2 * size
            spot = [min(32767, max(-32768, q[axis] + rng.randrange(-reach, reach)))
                    for axis in range(3)]
            map_words.append(model.feature_word(*spot, rng.randrange(2) if rng.random() < 0.3
                                                else edge, rng.randrange(32768)))
    rng.shuffle(map_words)
    stream = [(1 if k == len(map_words) - 1 else 0, word)
              for k, word in enumerate(map_words[:4000])]
    return Case(name, config, features, stream)


def tie_case():
    """Half-scale rotation, so that every odd coordinate rounds a tie, of
    both signs, in h = rnd(R p, 14)."""
    rng = random.Random(5151)
    config = model.Config()
    config.voxel_shift = 5
    config.max_dist2 = 1 << 23
    config.pose_r = (8192, 0, 0, 0, -8192, 0, 0, 0, 8192)
    config.pose_t = (3, -5, 0)
    features = []
    map_words = []
    for _ in range(96):
        point = [2 * rng.randrange(-1000, 1000) + 1 for _ in range(3)]
        features.append(model.feature_word(*point, 0, 1))
        _, q = model.transform(config.pose_r, config.pose_t, point)
        for _ in range(6):
            spot = [q[axis] + rng.randrange(-16, 16) for axis in range(3)]
            map_words.append(model.feature_word(*spot, 0, 1))
    stream = [(1 if k == len(map_words) - 1 else 0, word)
              for k, word in enumerate(map_words)]
    return Case("round_ties", config, features, stream)


def load_case(name):
    if name == "stall_lane0":
        return stall_case()
    if name == "round_ties":
        return tie_case()
    match = re.fullmatch(r"random_s(\d+)", name)
    if match:
        shift = int(match.group(1))
        return random_case(name, shift, 7000 + shift)
    return model_case(name)


# ----------------------------------------------------------------------------
# Files for the testbench
# ----------------------------------------------------------------------------

def write_inputs(case, folder):
    os.makedirs(folder, exist_ok=True)
    config = case.config
    setup = [config.shift()]
    setup += [value & 0xFFFF for value in config.pose_r]
    setup += [value & 0xFFFF for value in config.pose_t]
    setup += [config.max_dist2, 0, len(case.feature_words), len(case.map_words)]
    setup += [0] * (32 - len(setup))
    with open(os.path.join(folder, "setup.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in setup)
    with open(os.path.join(folder, "features.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in case.feature_words or [0])
    with open(os.path.join(folder, "map.hex"), "w") as handle:
        handle.writelines(f"{tlast << 64 | word:017x}\n"
                          for tlast, word in case.map_words or [(0, 0)])


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(lanes, build_root):
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    sources += [os.path.join(ROOT, "tb", "models", "icg_cell.sv")] + KIT_MODELS
    sources += [os.path.join(HERE, "match_harness.sv")]
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    key = digest.hexdigest()[:16]
    folder = os.path.join(build_root, f"obj_lanes{lanes}")
    binary = os.path.join(folder, "Vmatch_harness")
    stamp = os.path.join(folder, f"stamp.{key}")
    if os.path.exists(stamp) and os.path.exists(binary):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--top-module", "match_harness", f"-GLANES={lanes}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--Mdir", folder, "-o", "Vmatch_harness"] + sources
    log = os.path.join(build_root, f"build_lanes{lanes}.log")
    os.makedirs(build_root, exist_ok=True)
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        raise RuntimeError(f"testbench build failed at LANES {lanes}, see {log}")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return binary


def run(binary, folder, map_gap, abort_at, reset_at):
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        done = subprocess.run([binary, f"+dir={folder}", f"+map_gap={map_gap}",
                               f"+abort_at={abort_at}", f"+reset_at={reset_at}"],
                              stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if done.returncode != 0:
        raise RuntimeError(f"simulation exited with {done.returncode}, see {log}")
    with open(log) as handle:
        text = handle.read()
    if "%Error" in text or "%Warning" in text:
        raise RuntimeError(f"simulation reported a fault, see {log}")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def expected_fit(trace):
    enough = 1 if trace.usable >= 5 else 0
    far = trace.nearest[4][0] if enough else 0
    points = [entry[3] for entry in trace.nearest]
    points += [(0, 0, 0)] * (5 - len(points))
    values = [trace.edge, *trace.q, *trace.h, enough, far]
    for point in points:
        values += list(point)
    return values


FIELD_NAMES = (["type", "q_x", "q_y", "q_z", "h_x", "h_y", "h_z", "enough", "far"]
               + [f"m{rank}_{axis}" for rank in range(5) for axis in "xyz"])


def compare(case, lanes, folder, corrupt):
    """Returns a list of (check, passed, text)."""
    path = os.path.join(folder, "rtl.txt")
    if not os.path.exists(path):
        return [("log", False, "no rtl.txt")]
    fits = []
    slots = []
    values = {}
    sums = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "abort":
                fits = []
                slots = []
            elif fields[0] == "slot":
                slots.append([int(field) for field in fields[1:]])
            elif fields[0] == "fit":
                fits.append([int(field) for field in fields[2:]])
            elif fields[0] in ("jtj", "jtr"):
                sums[(fields[0], int(fields[1]))] = int(fields[2])
            elif fields[0] == "end":
                ended = True
            elif fields[0] in ("map", "pass_cycles", "stall_cycles", "counts", "marks"):
                values[fields[0]] = [int(field) for field in fields[1:]]
            else:
                return [("log", False, f"unparsed line: {line.strip()}")]
    if not ended or len(sums) != 27 or len(values) != 5:
        return [("log", False, "rtl.txt is incomplete")]

    results = []
    expected = [expected_fit(trace) for trace in case.traces]
    if corrupt and expected:
        # Self-test: one expected coordinate is moved by 1 cm
        expected[len(expected) // 2][9] += 1
    faults = []
    if len(fits) != len(expected):
        faults.append(f"{len(fits)} fit inputs for {len(expected)} features")
    for k, (got, want) in enumerate(zip(fits, expected)):
        if got != want:
            wrong = [name for name, left, right in zip(FIELD_NAMES, got, want) if left != right]
            faults.append(f"feature {k}: {' '.join(wrong)} differ"
                          f" (rtl {got} model {want})")
    text = f"{len(fits)} features" if not faults else "; ".join(faults[:3])
    if len(faults) > 3:
        text += f"; {len(faults) - 3} more"
    results.append(("fit_inputs", not faults, text))

    # Slot length and the eight bucket counts of every feature
    want_slots = [[trace.slots[lanes], *trace.counts] for trace in case.traces]
    faults = [f"feature {k}: rtl {got} model {want}"
              for k, (got, want) in enumerate(zip(slots, want_slots)) if got != want]
    if len(slots) != len(want_slots):
        faults.insert(0, f"{len(slots)} slots for {len(want_slots)} features")
    results.append(("slots", not faults,
                    f"{len(slots)} slots" if not faults else "; ".join(faults[:3])))

    count, dropped = values["map"]
    want = (case.map_store.count, case.map_store.dropped)
    results.append(("map_counts", (count, dropped) == want,
                    f"MAP_COUNT {count} MAP_DROPPED {dropped}, model {want[0]} {want[1]}"))

    slot_sum = case.slot_sums[lanes]
    if case.listed_sums is not None and case.listed_sums[lanes] != slot_sum:
        results.append(("slot_sum", False,
                        f"counts.hex {case.listed_sums[lanes]} model {slot_sum}"))
    cycles = values["pass_cycles"][0]
    latency = cycles - slot_sum
    first_read, last_fit, flushed, fit_idle = values["marks"]
    results.append(("pass_cycles", 0 <= latency <= LATENCY_LIMIT,
                    f"{cycles} for slot sum {slot_sum}, latency {latency},"
                    f" {values['stall_cycles'][0]} stall cycles, first read {first_read},"
                    f" last fit input {last_fit}, end token {flushed}, fit idle {fit_idle}"))

    used, skipped = values["counts"]
    want_sums = {("jtj", k): value for k, value in enumerate(case.accumulator.jtj)}
    want_sums.update({("jtr", k): value for k, value in enumerate(case.accumulator.jtr)})
    wrong = [f"{name}[{k}]" for (name, k), value in want_sums.items() if sums[(name, k)] != value]
    good = not wrong and (used, skipped) == (case.accumulator.used, case.accumulator.skipped)
    results.append(("sums", good,
                    f"USED {used} SKIPPED {skipped}, model {case.accumulator.used}"
                    f" {case.accumulator.skipped}" + (f", wrong {' '.join(wrong[:4])}" if wrong else "")))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="match subsystem unit test")
    parser.add_argument("cases", nargs="*", default=DEFAULT_CASES)
    parser.add_argument("--lanes", type=int, nargs="+", default=[8, 4])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "h_match"))
    parser.add_argument("--map-gap", type=int, default=0,
                        help="idle cycles inserted into the map stream")
    parser.add_argument("--abort-at", type=int, default=0,
                        help="cancel a first pass this many cycles after its start")
    parser.add_argument("--reset-at", type=int, default=0,
                        help="core reset this many cycles into a first pass")
    parser.add_argument("--corrupt", action="store_true",
                        help="move one expected point to show that the comparison fails")
    arguments = parser.parse_args()

    failures = 0
    for lanes in arguments.lanes:
        try:
            binary = build(lanes, arguments.build)
        except RuntimeError as error:
            print(f"LANES {lanes} FAIL {error}")
            failures += 1
            continue
        for name in arguments.cases:
            case = load_case(name)
            folder = os.path.join(arguments.build, "run", f"{name}_lanes{lanes}")
            write_inputs(case, folder)
            try:
                run(binary, folder, arguments.map_gap, arguments.abort_at, arguments.reset_at)
                results = compare(case, lanes, folder, arguments.corrupt)
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                results = [("simulation", False, str(error))]
            for check, passed, text in results:
                verdict = "PASS" if passed else "FAIL"
                failures += 0 if passed else 1
                print(f"{name:13s} LANES {lanes}  {check:12s} {verdict}  {text}")
    print("MATCH UNIT PASS" if failures == 0 else f"MATCH UNIT FAIL ({failures} checks)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
