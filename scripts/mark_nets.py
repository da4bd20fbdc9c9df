#!/usr/bin/env python3
# Routed nets on a layout picture

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mark_spares import read_png, write_png  # noqa: E402


def fail(message):
    print(f"mark_nets: FAIL: {message}")
    sys.exit(1)


# Read the routed segments of the nets whose names match
# A DEF route is a list of points in database units, where '*' repeats the previous coordinate.
def read_segments(path, patterns):
    segments = {index: [] for index in range(len(patterns))}
    units = None
    net = None
    group = None
    in_nets = False
    previous = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if not in_nets:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                group = next((index for index, pattern in enumerate(patterns) if pattern.fullmatch(net)), None)
            if group is None:
                continue
            if "ROUTED" in words or "NEW" in words:
                previous = None
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None and (x, y) != previous:
                    segments[group].append((previous, (x, y)))
                previous = (x, y)
    if units is None:
        fail(f"{path} gives no distance units")
    return {index: [((a[0] / units, a[1] / units), (b[0] / units, b[1] / units)) for a, b in found]
            for index, found in segments.items()}


def main():
    parser = argparse.ArgumentParser(description="Draw the routed wires of chosen nets on a picture of the whole die.")
    parser.add_argument("--image", required=True, help="picture of the die area, as save_image -area writes it")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same layout")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--nets", action="append", required=True, metavar="REGEX=R,G,B",
                        help="net names (a full-match regular expression) and their colour")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patterns = []
    colors = []
    for item in args.nets:
        pattern, _, color = item.rpartition("=")
        try:
            patterns.append(re.compile(pattern))
            colors.append(tuple(int(value) for value in color.split(",")))
        except (re.error, ValueError) as error:
            fail(f"cannot read --nets {item}: {error}")
    segments = read_segments(args.def_path, patterns)
    for index, pattern in enumerate(patterns):
        print(f"mark_nets: {len(segments[index])} segments of nets matching {pattern.pattern}")
        if not segments[index]:
            fail(f"no routed net matches {pattern.pattern} in {args.def_path}")

    # Draw each segment three pixels wide
    width, height, channels, rows = read_png(args.image)
    scale_x = width / args.die[0]
    scale_y = height / args.die[1]
    for index, found in segments.items():
        color = bytes(colors[index])
        for (x1, y1), (x2, y2) in found:
            left, right = sorted((int(x1 * scale_x), int(x2 * scale_x)))
            top, bottom = sorted((int(height - y1 * scale_y), int(height - y2 * scale_y)))
            for line in range(top - 1, bottom + 2):
                for column in range(left - 1, right + 2):
                    if 0 <= column < width and 0 <= line < height:
                        rows[line][column * channels:column * channels + 3] = color
    write_png(args.out, width, height, channels, rows)
    print(f"mark_nets: wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
