#!/usr/bin/env python3
# DC current density of the supply grid

import argparse
import glob
import os
import re
import sys

NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
BUCKET = 20.0
VIA_REACH = 5.0
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def fail(message):
    print(f"current_density: FAIL: {message}", flush=True)
    sys.exit(1)


def read_lef(path):
    """Return {layer: (type, limit)} and {via: (bottom, top, cuts)}; limits are mA per um of width or per cut."""
    text = re.sub(r"#.*", "", open(path).read())
    layers = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        limits = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if len(limits) > 1 or (limits and not re.fullmatch(rf"\s*AVERAGE\s+{NUMBER}\s*", limits[0])):
            fail(f"unparsed DCCURRENTDENSITY of {name} in {path}: {limits}")
        layers[name] = (kind.group(1) if kind else "", float(limits[0].split()[1]) if limits else None)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        metals = []
        cuts = 0
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", body):
            if layers.get(layer, ("", None))[0] == "CUT":
                cuts += rects.count("RECT")
            else:
                metals.append(layer)
        vias[name] = (metals[0], metals[-1], cuts)
    return layers, vias


def read_def(path, vias):
    """Return the supply wires as {layer: {bucket: [box]}} and the placed vias as {(bottom, top): [(x, y, cuts)]}."""
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Count the cuts of the generated vias
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for statement in filter(str.strip, section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement).group(1)
        bottom, cut, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement).groups()
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else len(re.findall(rf"RECT\s+{cut}\b", statement))
        vias[name] = (bottom, top, max(cuts, 1))

    # Collect the special wires and vias
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"no SPECIALNETS in {path}")
    wires = {}
    placed = {}
    for statement in section.group(1).split(";"):
        for piece in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", statement)[1:]:
            words = re.fullmatch(r"\s*(\S+)\s+(\d+)((?:\s*\+\s*SHAPE\s+\w+)?(?:\s*\(\s*\S+\s+\S+\s*\))+)\s*(\w*)\s*", piece)
            if not words:
                fail(f"unparsed special wire in {path}: {piece.strip()[:100]}")
            layer, half, shape, via = words.group(1), int(words.group(2)) / scale / 2, words.group(3), words.group(4)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", shape):
                points.append((points[-1][0] if x == "*" else float(x) / scale, points[-1][1] if y == "*" else float(y) / scale))
            if via:
                if via not in vias:
                    fail(f"unknown via {via} in {path}")
                bottom, top, cuts = vias[via]
                x, y = points[-1]
                placed.setdefault((bottom, top), {}).setdefault((int(x // BUCKET), int(y // BUCKET)), []).append((x, y, cuts))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                    for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                        wires.setdefault(layer, {}).setdefault((bx, by), []).append(box)
    return wires, placed


def wire_width(wires, layer, ends):
    """Return the widest extent across the segment of a wire that holds both ends, else one end (a pin), or None."""
    (x0, y0), (x1, y1) = ends
    found = {}
    for x, y in ends:
        for box in wires.get(layer, {}).get((int(x // BUCKET), int(y // BUCKET)), []):
            held = [box[0] - 1e-6 <= px <= box[2] + 1e-6 and box[1] - 1e-6 <= py <= box[3] + 1e-6 for px, py in ends]
            across = box[3] - box[1] if abs(x1 - x0) >= abs(y1 - y0) else box[2] - box[0]
            found[all(held)] = max(found.get(all(held), 0.0), across)
    return (found[True], "um") if True in found else (found[False], "um, pin") if found else (None, "")


def via_cuts(placed, bottom, top, points):
    """Return the cuts of the nearest via between two layers within reach of either end, or None."""
    found = (VIA_REACH, None)
    for px, py in points:
        for bx in range(int(px // BUCKET) - 1, int(px // BUCKET) + 2):
            for by in range(int(py // BUCKET) - 1, int(py // BUCKET) + 2):
                for x, y, cuts in placed.get((bottom, top), {}).get((bx, by), []):
                    found = min(found, (abs(x - px) + abs(y - py), cuts), key=lambda item: item[0])
    return found[1]


def main():
    parser = argparse.ArgumentParser(description="Check the supply grid's DC current density against the technology LEF")
    parser.add_argument("ir", help="folder of a sign-off run's ir check, holding NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the ir check read")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    arguments = parser.parse_args()
    files = sorted(glob.glob(os.path.join(arguments.ir, "*.current.csv")))

    # Check the inputs
    for path in [arguments.lef, arguments.def_file] + files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not files:
        fail(f"no *.current.csv in {arguments.ir}")

    # Read the limits and the grid
    print(f"current_density: reading {arguments.lef} and {arguments.def_file}", flush=True)
    layers, vias = read_lef(arguments.lef)
    wires, placed = read_def(arguments.def_file, vias)
    order = list(layers)

    # Judge every segment against its layer's limit, by width for a wire and by cuts for a via
    over = 0
    for path in files:
        print(f"current_density: reading {path}", flush=True)
        worst = {}
        with open(path) as handle:
            header = handle.readline().strip()
            if header != HEADER:
                fail(f"unparsed header in {path}: {header}")
            for number, line in enumerate(handle, 2):
                fields = line.strip().split(",")
                if len(fields) != 7 or not all(re.fullmatch(NUMBER, field) for field in fields[1:3] + fields[4:]):
                    fail(f"unparsed line {number} of {path}: {line.strip()}")
                if fields[0] not in layers or fields[3] not in layers:
                    fail(f"line {number} of {path}: unknown layer in {line.strip()}")
                first, second = sorted((fields[0], fields[3]), key=order.index)
                ends = ((float(fields[1]), float(fields[2])), (float(fields[4]), float(fields[5])))
                if first == second:
                    layer = first
                    size, unit = wire_width(wires, layer, ends)
                else:
                    cuts = [name for name in order[order.index(first):order.index(second)] if layers[name][0] == "CUT"]
                    layer = cuts[0] if len(cuts) == 1 else f"{first} to {second}"
                    size, unit = via_cuts(placed, first, second, ends), "cuts"
                if layer not in layers or layers[layer][1] is None:
                    fail(f"line {number} of {path}: {layer} has no DCCURRENTDENSITY in {arguments.lef}")
                if size is None:
                    fail(f"line {number} of {path}: no {layer} shape at {ends} in {arguments.def_file}")
                milliamperes = abs(float(fields[6])) * 1000.0
                ratio = milliamperes / (layers[layer][1] * size)
                over += ratio > 1.0
                if ratio > worst.get(layer, (-1.0,))[0]:
                    worst[layer] = (ratio, milliamperes, size, unit, *ends[0])

        # Report the worst segment of each layer
        for layer in sorted(worst, key=order.index):
            ratio, milliamperes, size, unit, x, y = worst[layer]
            print(f"current_density: {os.path.basename(path)} {layer:9s} worst {ratio:7.1%} of its limit "
                  f"({milliamperes:.4f} mA on {size:g} {unit} at {x:.2f}, {y:.2f}){' OVER' if ratio > 1.0 else ''}", flush=True)
    if over:
        fail(f"{over} segments over their limit")
    print("current_density: PASS, every segment within the technology LEF's limits", flush=True)


if __name__ == "__main__":
    main()
