#!/usr/bin/env python3
"""Draws the static drop of one supply net from the sign-off command's NET.voltage.csv as a PNG.

Usage: scripts/ir_map.py VOLTAGE_CSV NOMINAL_V OUTPUT_PNG [SUPPLY_V]

NOMINAL_V is the net's own voltage (1.2 for VDD, 0 for VSS); the drop is given in per cent of
SUPPLY_V, which defaults to NOMINAL_V.
"""
import csv
import struct
import sys
import zlib

SIZE = 400


def colour(fraction):
    # Blue at no drop through green and yellow to red at the worst drop.
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, nominal, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    supply = float(sys.argv[4]) if len(sys.argv) == 5 else nominal
    if supply <= 0:
        sys.exit("ir_map: the supply voltage must be positive")
    points = []
    with open(source, newline="") as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), abs(nominal - float(row["Voltage"])), row["Instance"]))
    if not points:
        sys.exit(f"ir_map: no voltages in {source}")
    low_x = min(p[0] for p in points)
    low_y = min(p[1] for p in points)
    span = max(max(p[0] for p in points) - low_x, max(p[1] for p in points) - low_y) or 1.0
    worst = max(p[2] for p in points) or 1.0
    grid = [[None] * SIZE for _ in range(SIZE)]
    for x, y, drop, _ in points:
        column = min(SIZE - 1, int((x - low_x) / span * (SIZE - 1)))
        row = SIZE - 1 - min(SIZE - 1, int((y - low_y) / span * (SIZE - 1)))
        grid[row][column] = max(drop, grid[row][column] or 0.0)
    pixels = [[(255, 255, 255) if drop is None else colour(drop / worst) for drop in row] for row in grid]
    write_png(target, pixels)
    place = max(points, key=lambda p: p[2])
    print(f"ir_map: {len(points)} points, worst drop {worst * 1000:.2f} mV ({worst / supply * 100:.2f}% of {supply} V) "
          f"at ({place[0]:.0f}, {place[1]:.0f}) um, {place[3]}; red = worst")


if __name__ == "__main__":
    main()
