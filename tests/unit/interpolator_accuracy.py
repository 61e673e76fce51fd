#!/usr/bin/env python3

import argparse
import math
import pathlib
import random
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import interpolator  # noqa: E402

AXES = 6
CASE_FILE = ROOT / "tests" / "cases" / "motion" / "interpolator_accuracy.txt"
EQUAL_WEIGHTS = [1 << 24, 4096, 256, 16, 2]
PATH_POINTS = 12
PATH_LENGTH = 40
PATH_SPEED = 6 << 6            # 6 PU per tick, Q10.6
SPAN_BASE = 64                 # ring address of the first random span


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def pack_point(coordinates, weight):
    point = weight << 192
    for axis, value in enumerate(coordinates):
        point |= (value & 0xFFFFFFFF) << (32 * axis)
    return point


# EXACT CURVE
# Uniform cubic B-spline basis times 6 (the factor cancels in the weight division), with
# u = s / L exactly. Position is sum(w P B) / sum(w B), in Q24.8 counts. Velocity is the
# derivative by u times du/dt = speed / L, in Q16.8 counts per tick, saturated to 24 bits as
# the setpoint port is.
def exact_setpoint(coordinates, weights, s, length, speed):
    u = Fraction(s, length)
    t = 1 - u
    values = [t ** 3, 3 * u ** 3 - 6 * u ** 2 + 4, -3 * u ** 3 + 3 * u ** 2 + 3 * u + 1, u ** 3]
    slopes = [-3 * t ** 2, 9 * u ** 2 - 12 * u, -9 * u ** 2 + 6 * u + 3, 3 * u ** 2]
    weight_sum = sum(w * b for w, b in zip(weights, values))
    weight_slope = sum(w * b for w, b in zip(weights, slopes))
    positions = []
    velocities = []
    for axis in range(AXES):
        numerator = sum(c[axis] * w * b for c, w, b in zip(coordinates, weights, values))
        numerator_slope = sum(c[axis] * w * b for c, w, b in zip(coordinates, weights, slopes))
        position = numerator / weight_sum
        derivative = (numerator_slope - position * weight_slope) / weight_sum
        velocity = derivative * Fraction(speed, 64) / length
        positions.append(position)
        if abs(velocity) >= 1 << 23:
            velocity = Fraction(saturate(math.floor(velocity), 24))
        velocities.append(velocity)
    return positions, velocities


# CASES
# The equal-weight path is a smooth six-axis curve of about 2^25 LSB (131,000 counts), with
# 1.0 to 2^-23 as the common weight. The random spans follow a connected path anywhere in the
# coordinate range, with steps of 2^4 to 2^28 LSB between points and weights drawn
# log-uniformly from the whole nonzero Q8.24 range.
def equal_weight_cases():
    cases = []
    coordinates = [[round((1 << 25) * math.cos(0.2 * index + axis)) + axis * 1000000
                    for axis in range(AXES)] for index in range(PATH_POINTS)]
    for group, weight in enumerate(EQUAL_WEIGHTS):
        base = group * PATH_POINTS
        for segment in range(3, PATH_POINTS):
            span = coordinates[segment - 3:segment + 1]
            for s in range(PATH_LENGTH):
                cases.append(dict(name=f"weight {weight}", address=base + segment - 3,
                                  coordinates=span, weights=[weight] * 4, s=s,
                                  length=PATH_LENGTH, speed=PATH_SPEED))
    return cases


def random_weight(rng):
    exponent = rng.randrange(32)
    return rng.randint(1 << exponent, (1 << (exponent + 1)) - 1)


def random_span_cases(seed, count):
    rng = random.Random(seed)
    cases = []
    for number in range(count):
        step = 1 << rng.choice([4, 8, 12, 16, 20, 24, 28])
        reach = (1 << 31) - 4 * step
        current = [rng.randint(-reach, reach) for _ in range(AXES)]
        span = []
        for _ in range(4):
            current = [value + rng.randint(-step, step) for value in current]
            span.append(current)
        kind = rng.randrange(3)
        if kind == 0:
            weights = [random_weight(rng)] * 4
        elif kind == 1:
            middle = random_weight(rng)
            weights = [max(1, min((1 << 32) - 1, int(middle * 2 ** rng.uniform(-4, 4))))
                       for _ in range(4)]
        else:
            weights = [random_weight(rng) for _ in range(4)]
        bits = rng.randint(1, 24)
        length = rng.randint(1 << (bits - 1), (1 << bits) - 1)
        s = rng.choice([0, rng.randrange(length), length - 1])
        # at most one segment length per tick, as the forward pass runs it
        speed = min(rng.choice([rng.randint(0, 0xFFFF), rng.randint(0, 0x3FF)]), 64 * length)
        cases.append(dict(name=f"span {number}", address=SPAN_BASE + 4 * number,
                          coordinates=span, weights=weights, s=s, length=length, speed=speed))
    return cases


# BOUNDS
# Interface, Control point: D is the largest difference between one axis's coordinates over
# the points read (point k is not read at s = 0), r the ratio of their largest to smallest
# weight and q = v / L. The velocity bound holds for r up to 256 and r D below 2^31. A velocity
# whose exact value does not fit the 24-bit port is not held to it.
def bounds(case):
    used = 4 if case["s"] else 3
    weights = case["weights"][:used]
    ratio = Fraction(max(weights), min(weights))
    advance = Fraction(case["speed"], 64 * case["length"])
    position_bounds = []
    velocity_bounds = []
    for axis in range(AXES):
        values = [point[axis] for point in case["coordinates"][:used]]
        spread = max(values) - min(values)
        position_bounds.append(5 + (16 + ratio) * spread / Fraction(1 << 26))
        if ratio <= 256 and ratio * spread < 1 << 31:
            velocity_bounds.append(2 + advance * (16 + Fraction(spread, 1 << 13)))
        else:
            velocity_bounds.append(None)
    return position_bounds, velocity_bounds


def case_group(case):
    return case["name"] if case["name"].startswith("weight") else "random spans"


def run_cases(cases):
    groups = {}
    for case in cases:
        points = [pack_point(c, w) for c, w in zip(case["coordinates"], case["weights"])]
        positions, velocities = interpolator.evaluate(points, case["s"], case["length"],
                                                      case["speed"])
        exact_positions, exact_velocities = exact_setpoint(
            case["coordinates"], case["weights"], case["s"], case["length"], case["speed"])
        position_bounds, velocity_bounds = bounds(case)
        entry = groups.setdefault(case_group(case), dict(cases=0, failed=0, worst=0.0,
                                                         worst_ratio=0.0, velocities=0,
                                                         worst_velocity=0.0, first=None))
        entry["cases"] += 1
        worst = 0.0
        worst_velocity = 0.0
        for axis in range(AXES):
            error = abs(positions[axis] - exact_positions[axis])
            worst = max(worst, float(error))
            entry["worst_ratio"] = max(entry["worst_ratio"], float(error / position_bounds[axis]))
            if velocity_bounds[axis] is not None and abs(exact_velocities[axis]) < (1 << 23) - 1:
                error = abs(velocities[axis] - exact_velocities[axis])
                entry["velocities"] += 1
                worst_velocity = max(worst_velocity, float(error))
                entry["worst_ratio"] = max(entry["worst_ratio"],
                                           float(error / velocity_bounds[axis]))
        entry["worst"] = max(entry["worst"], worst)
        entry["worst_velocity"] = max(entry["worst_velocity"], worst_velocity)
        bad = any(abs(positions[axis] - exact_positions[axis]) > position_bounds[axis]
                  for axis in range(AXES))
        bad = bad or any(velocity_bounds[axis] is not None
                         and abs(exact_velocities[axis]) < (1 << 23) - 1
                         and abs(velocities[axis] - exact_velocities[axis]) > velocity_bounds[axis]
                         for axis in range(AXES))
        if bad:
            entry["failed"] += 1
            if entry["first"] is None:
                entry["first"] = (f"{case['name']} s {case['s']} of {case['length']}, weights "
                                  f"{case['weights']}: position off by {worst:.1f} LSB, "
                                  f"velocity by {worst_velocity:.1f} LSB")
    return groups


# RTL CASE FILE
# An A line gives the trajectory, and an X line for each axis the exact position and velocity
# and their bounds, times 256, with -1 for a velocity that is not held to a bound.
def write_case_file(cases, file_name):
    points = {}
    lines = ["# generated by tests/unit/interpolator_accuracy.py --write, do not edit"]
    for case in cases:
        for index, (c, w) in enumerate(zip(case["coordinates"], case["weights"])):
            address = case["address"] + index
            point = pack_point(c, w)
            if points.setdefault(address, point) != point:
                sys.exit(f"ring address {address} holds two points")
    if max(points) >= 1024:
        sys.exit("cases do not fit in the ring")
    lines += [f"P {address} {point:064x}" for address, point in sorted(points.items())]
    groups = []
    for case in cases:
        group = case_group(case)
        if group not in groups:
            groups.append(group)
            lines.append(f"G {len(groups) - 1} {group.replace(' ', '_')}")
        positions, velocities = exact_setpoint(case["coordinates"], case["weights"], case["s"],
                                               case["length"], case["speed"])
        position_bounds, velocity_bounds = bounds(case)
        lines.append(f"A {groups.index(group)} {case['address'] + 3} {case['s']} "
                     f"{case['length']} {case['speed']}")
        for axis in range(AXES):
            velocity_bound = velocity_bounds[axis]
            if abs(velocities[axis]) >= (1 << 23) - 1:
                velocity_bound = None
            velocity_bound = -1 if velocity_bound is None else math.floor(velocity_bound * 256)
            lines.append(f"X {round(positions[axis] * 256)} {round(velocities[axis] * 256)} "
                         f"{math.floor(position_bounds[axis] * 256)} {velocity_bound}")
    pathlib.Path(file_name).write_text("\n".join(lines) + "\n")
    print(f"wrote {file_name}: {len(cases)} setpoints, {len(points)} points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spans", type=int, default=2000, help="random spans for the model")
    parser.add_argument("--write", action="store_true",
                        help="write the RTL case file with the ring's worth of random spans")
    parser.add_argument("--out", default=str(CASE_FILE), help="case file that --write writes")
    arguments = parser.parse_args()

    cases = equal_weight_cases()
    if arguments.write:
        ring_spans = (1024 - SPAN_BASE) // 4
        write_case_file(cases + random_span_cases(arguments.seed, ring_spans), arguments.out)
        return 0

    cases += random_span_cases(arguments.seed, arguments.spans)
    groups = run_cases(cases)
    failed = 0
    for group, entry in groups.items():
        verdict = "ok  " if entry["failed"] == 0 else "FAIL"
        print(f"  {verdict}  {group}: {entry['cases'] - entry['failed']} of {entry['cases']} "
              f"within bound, worst position {entry['worst']:.1f} LSB, worst velocity "
              f"{entry['worst_velocity']:.1f} LSB ({entry['velocities']} held), worst error "
              f"{entry['worst_ratio']:.3g} x its bound")
        if entry["first"]:
            print(f"        first: {entry['first']}")
        failed += 1 if entry["failed"] else 0
    print(f"interpolator accuracy: {len(groups) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
