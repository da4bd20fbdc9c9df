#!/usr/bin/env python3
"""IR drop map"""

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL: {message}")
    sys.exit(1)


def read_points(path):
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
                except (KeyError, TypeError, ValueError):
                    fail(f"unreadable line {row} in {path}")
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"no points in {path}")
    return points


# Map the drop from the rail's nominal voltage to a blue, green, yellow and red scale
def colour(fraction):
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop in each bin of an ir check's voltage file")
    parser.add_argument("voltages", help="voltage file of the sign-off ir check (NET.voltage.csv)")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--nominal", type=float, default=1.2, help="rail voltage, V")
    parser.add_argument("--width", type=int, default=120, help="bins across the layout")
    parser.add_argument("--scale", type=int, default=4, help="pixels a bin on each side")
    arguments = parser.parse_args()

    points = read_points(arguments.voltages)
    print(f"ir_map: {len(points)} points from {arguments.voltages}")
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    if x_high <= x_low or y_high <= y_low:
        fail("the points do not span an area")
    width = arguments.width
    height = max(1, int(round(width * (y_high - y_low) / (x_high - x_low))))

    # Keep the worst drop in each pixel
    ground = arguments.nominal < 0.6
    drops = [[None] * width for _ in range(height)]
    for x, y, volts in points:
        column = min(width - 1, int((x - x_low) / (x_high - x_low) * width))
        row = min(height - 1, int((y_high - y) / (y_high - y_low) * height))
        drop = volts - arguments.nominal if ground else arguments.nominal - volts
        if drops[row][column] is None or drop > drops[row][column]:
            drops[row][column] = drop
    worst = max(d for line in drops for d in line if d is not None)
    scale = worst if worst > 0 else 1.0
    rows = []
    for line in drops:
        pixels = []
        for drop in line:
            pixels.extend(((0, 0, 0) if drop is None else colour(max(0.0, drop) / scale)) * arguments.scale)
        rows.extend([pixels] * arguments.scale)
    write_png(arguments.output, width * arguments.scale, height * arguments.scale, rows)
    print(f"ir_map: worst drop {worst * 1000:.2f} mV ({100 * worst / max(arguments.nominal, 1.2):.3f}%), "
          f"red at that drop, {width} x {height} bins in {arguments.output}")


if __name__ == "__main__":
    main()
