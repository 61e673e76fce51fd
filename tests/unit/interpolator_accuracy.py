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
VELOCITY_RATIO = 8             # weight ratio within which velocity is held to its bound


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
# 1.0 to 2^-23 as the common weight. The random spans follow a connected path (steps of up to
# 2^20 LSB between points, so the 24-bit u adds at most about 0.2 LSB) anywhere in the
# coordinate range, with weights drawn log-uniformly from the whole nonzero Q8.24 range.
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
        current = [rng.randint(-(1 << 30), 1 << 30) for _ in range(AXES)]
        span = []
        for _ in range(4):
            current = [value + rng.randint(-(1 << 20), 1 << 20) for value in current]
            span.append(current)
        kind = rng.randrange(3)
        if kind == 0:
            weights = [random_weight(rng)] * 4
        elif kind == 1:
            middle = random_weight(rng)
            weights = [max(1, min((1 << 32) - 1, int(middle * 2 ** rng.uniform(-1.5, 1.5))))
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


# CHECK
def velocity_checked(case):
    return max(case["weights"]) <= VELOCITY_RATIO * min(case["weights"])


def velocity_bound(reference, arguments):
    return arguments.velocity_bound + abs(reference) * 2.0 ** -arguments.velocity_relative


def case_group(case):
    return case["name"] if case["name"].startswith("weight") else "random spans"


def run_cases(cases, arguments):
    groups = {}
    for case in cases:
        points = [pack_point(c, w) for c, w in zip(case["coordinates"], case["weights"])]
        positions, velocities = interpolator.evaluate(points, case["s"], case["length"],
                                                      case["speed"])
        exact_positions, exact_velocities = exact_setpoint(
            case["coordinates"], case["weights"], case["s"], case["length"], case["speed"])
        group = case_group(case)
        entry = groups.setdefault(group, dict(cases=0, failed=0, worst=0.0, worst_velocity=0.0,
                                              first=None))
        entry["cases"] += 1
        position_error = max(abs(p - float(e)) for p, e in zip(positions, exact_positions))
        bad = position_error > arguments.position_bound
        velocity_error = 0.0
        if velocity_checked(case):
            for v, e in zip(velocities, exact_velocities):
                error = abs(v - float(e))
                velocity_error = max(velocity_error, error)
                bad = bad or error > velocity_bound(float(e), arguments)
        entry["worst"] = max(entry["worst"], position_error)
        entry["worst_velocity"] = max(entry["worst_velocity"], velocity_error)
        if bad:
            entry["failed"] += 1
            if entry["first"] is None:
                entry["first"] = (f"{case['name']} s {case['s']} of {case['length']}, weights "
                                  f"{case['weights']}: position off by {position_error:.1f} LSB, "
                                  f"velocity by {velocity_error:.1f} LSB")
    return groups


# RTL CASE FILE
def write_case_file(cases, arguments, file_name):
    points = {}
    lines = [f"# generated by tests/unit/interpolator_accuracy.py --write, do not edit",
             f"B {round(arguments.position_bound * 256)} {round(arguments.velocity_bound * 256)} "
             f"{arguments.velocity_relative}"]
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
        fields = [groups.index(group), case["address"] + 3, case["s"], case["length"],
                  case["speed"], 1 if velocity_checked(case) else 0]
        fields += [round(value * 256) for value in positions + velocities]
        lines.append("A " + " ".join(str(field) for field in fields))
    pathlib.Path(file_name).write_text("\n".join(lines) + "\n")
    print(f"wrote {file_name}: {len(cases)} setpoints, {len(points)} points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--position-bound", type=float, default=4.0,
                        help="largest position error, LSB of Q24.8")
    parser.add_argument("--velocity-bound", type=float, default=4.0,
                        help="velocity error allowed at zero velocity, LSB of Q16.8 per tick")
    parser.add_argument("--velocity-relative", type=int, default=16,
                        help="velocity error grows by 2^-N of the velocity")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spans", type=int, default=1000, help="random spans for the model")
    parser.add_argument("--write", action="store_true",
                        help="write the RTL case file with the ring's worth of random spans")
    parser.add_argument("--out", default=str(CASE_FILE), help="case file that --write writes")
    arguments = parser.parse_args()

    cases = equal_weight_cases()
    if arguments.write:
        ring_spans = (1024 - SPAN_BASE) // 4
        write_case_file(cases + random_span_cases(arguments.seed, ring_spans), arguments,
                        arguments.out)
        return 0

    cases += random_span_cases(arguments.seed, arguments.spans)
    groups = run_cases(cases, arguments)
    failed = 0
    for group, entry in groups.items():
        verdict = "ok  " if entry["failed"] == 0 else "FAIL"
        print(f"  {verdict}  {group}: {entry['cases'] - entry['failed']} of {entry['cases']} "
              f"within bound, worst position {entry['worst']:.1f} LSB, worst velocity "
              f"{entry['worst_velocity']:.1f} LSB")
        if entry["first"]:
            print(f"        first: {entry['first']}")
        failed += 1 if entry["failed"] else 0
    print(f"interpolator accuracy (position {arguments.position_bound} LSB, velocity "
          f"{arguments.velocity_bound} LSB + 2^-{arguments.velocity_relative} x |v|): "
          f"{len(groups) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
