"""Bit-accurate reference model of lmc_interpolator.

Every multiply goes through one signed 32 x 32 multiply-accumulate and every shift after it is an
arithmetic right shift with saturation, as in the RTL. The issue cycle of every operation is in
SCHEDULE below, so the latency from setpoint_tick to setpoint_valid is read off the same table
that the RTL controller follows.
"""

from fractions import Fraction

AXES = 6
ONE = 1 << 24

# RTL SCHEDULE
# Cycles are counted from the cycle in which traj_valid is high (one cycle after setpoint_tick).
# The divider produces two quotient bits per cycle. A multiply issued in cycle c can feed an
# operand in cycle c + 4, and an accumulation chain of n products in cycle c + n + 3.
DIVIDE_U = 0              # u = s / L, 12 iterations, u usable in cycle 13
DIVIDE_G = 13             # speed / L, 16 iterations
MAC_SCHEDULE = [
    (13, "u2"), (14, "t2"), (17, "u3"), (18, "t3"),
    (19, "db1"), (21, "db3"), (22, "db2"), (25, "db0"), (26, "b1"), (28, "b2"),
    (31, "weighted basis sum"), (35, "wdb0"), (36, "wb0"), (37, "wb1"), (38, "wb2"), (39, "wb3"),
    (40, "wdb1"), (41, "wdb2"), (42, "wdb3"),
]
BASIS_SHIFT_READY = 38    # chain of four from cycle 31, its shift used in the sum stage from 38
WEIGHT_SUM_READY = 43     # last weighted basis written at the end of cycle 42
DIVIDE_R = 45             # W added in 43 and normalized in 44, 16 iterations, R usable in cycle 62
N_START = 43              # six chains of four products, cycles 43 to 66
RG_ISSUE = 67
POS_START = 68            # one product per axis, cycles 68 to 73
X_START = 74              # chains of four, with one velocity product after each following chain
VEL_LAST = 106
SETPOINT_VALID = VEL_LAST + 4          # cycle of setpoint_valid counted from traj_valid
LATENCY = SETPOINT_VALID + 1           # counted from setpoint_tick


def x_schedule():
    """Issue cycles of the X chains and velocity products."""
    cycle = X_START
    chains = []
    velocity = []
    for axis in range(AXES):
        chains.append(cycle)
        cycle += 4
        if axis >= 1:
            velocity.append(cycle)
            cycle += 1
    velocity.append(VEL_LAST)
    return chains, velocity


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def leading_zeros(value, bits):
    count = 0
    for bit in range(bits - 1, -1, -1):
        if value >> bit & 1:
            break
        count += 1
    return count


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_point(point):
    coordinates = [signed(point >> (32 * axis), 32) for axis in range(AXES)]
    weight = (point >> 192) & 0xFFFFFFFF
    return coordinates, weight


def basis(u):
    t = ONE - u
    u2 = (u * u) >> 24
    t2 = (t * t) >> 24
    u3 = (u2 * u) >> 24
    t3 = (t2 * t) >> 24
    values = [t3, 4 * ONE - 6 * u2 + 3 * u3, 2 * ONE - t3 + 6 * u2 - 4 * u3, u3]
    slopes = [-3 * t2, -12 * u + 9 * u2, 12 * u - 12 * u2 + 3 * t2, 3 * u2]
    return values, slopes


def evaluate(points, s, length, speed):
    """Position (Q24.8) and velocity (Q16.8 per tick) of every axis.

    points are the four 256-bit control points k-3 .. k. Point k is not read when s = 0,
    because its basis value and slope are exactly zero there.
    """
    if s == 0 or length == 0:
        u = 0
    else:
        u = (s << 24) // length
    values, slopes = basis(u)
    coordinates = []
    weights = []
    for index, point in enumerate(points):
        if index == 3 and s == 0:
            coordinates.append([0] * AXES)
            weights.append(0)
            continue
        axes, weight = split_point(point)
        coordinates.append(axes)
        weights.append(weight)

    # WEIGHT SCALE
    # The four weights share one left shift that sets bit 31 of the largest, and the operand
    # is the scaled weight over two with the dropped bit kept as a sticky bit.
    weight_scale = min(leading_zeros(weights[0] | weights[1] | weights[2] | weights[3], 32), 31)
    half_weights = []
    for weight in weights:
        scaled = (weight << weight_scale) & 0xFFFFFFFF
        half_weights.append((scaled >> 1) | (scaled & 1))

    # WEIGHTED BASIS
    # The slopes can exceed the basis values near the ends of the segment, so their products
    # keep the fixed shift of 27, and slope_shift makes up the difference to basis_shift.
    products = [half_weights[i] * values[i] for i in range(4)]
    basis_shift = max(sum(products).bit_length() - 31, 0)
    weighted = [product >> basis_shift for product in products]
    weighted_slope = [saturate((half_weights[i] * slopes[i]) >> 27, 32) for i in range(4)]
    weight_sum = sum(weighted) & 0xFFFFFFFF
    shift = min(leading_zeros(weight_sum, 32), 31)
    normalized = (weight_sum << shift) & 0xFFFFFFFF
    reciprocal = (1 << 31) - 1 if normalized == 0 else min((1 << 62) // normalized, (1 << 31) - 1)
    slope_shift = 5 - shift + basis_shift

    # SPEED OVER LENGTH
    if length == 0:
        length_shift = 0
        speed_ratio = 0
    else:
        length_shift = leading_zeros(length, 24)
        speed_ratio = (speed << 38) // (length << length_shift)
    scale = (reciprocal * speed_ratio) >> 31

    positions = []
    velocities = []
    for axis in range(AXES):
        numerator = sum(coordinates[i][axis] * weighted[i] for i in range(4))
        numerator = saturate(numerator >> (32 - shift), 32)
        position = saturate((numerator * reciprocal) >> 30, 32)
        slope = sum(saturate(coordinates[i][axis] - position, 32) * weighted_slope[i]
                    for i in range(4))
        slope = saturate(slope >> slope_shift, 32)
        velocity = saturate((slope * scale) >> (43 - length_shift), 24)
        positions.append(position)
        velocities.append(velocity)
    return positions, velocities


def reference(points, s, length, speed):
    """Exact curve at u = s / L, for the accuracy check of the fixed-point model."""
    u = Fraction(s, length) if length else Fraction(0)
    t = 1 - u
    values = [t ** 3, 3 * u ** 3 - 6 * u ** 2 + 4, -3 * u ** 3 + 3 * u ** 2 + 3 * u + 1, u ** 3]
    slopes = [-3 * t ** 2, 9 * u ** 2 - 12 * u, -9 * u ** 2 + 6 * u + 3, 3 * u ** 2]
    parsed = [split_point(point) for point in points[:3]]
    parsed.append(([0] * AXES, 0) if s == 0 else split_point(points[3]))
    weight = sum(parsed[i][1] * values[i] for i in range(4))
    weight_slope = sum(parsed[i][1] * slopes[i] for i in range(4))
    advance = Fraction(speed, 64 * length) if length else Fraction(0)
    positions = []
    velocities = []
    for axis in range(AXES):
        numerator = sum(parsed[i][0][axis] * parsed[i][1] * values[i] for i in range(4))
        numerator_slope = sum(parsed[i][0][axis] * parsed[i][1] * slopes[i] for i in range(4))
        position = numerator / weight
        positions.append(position)
        velocities.append((numerator_slope - position * weight_slope) / weight * advance)
    return positions, velocities
