#!/usr/bin/env python3
# DC current density of the supply grid

import argparse
import glob
import os
import re
import sys

NUMBER = r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?"
BUCKET = 5.0
VIA_REACH = 5.0
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def fail(message):
    print(f"current_density: FAIL: {message}", flush=True)
    sys.exit(1)


def read_vias(text, layers):
    """Return {via: (bottom, top, cuts)} for the VIA definitions of a LEF text."""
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
    return vias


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
    return layers, read_vias(text, layers)


def polygon_boxes(points):
    """Return a rectilinear polygon as boxes, cut once into rows and once into columns, or None if an edge is slanted."""
    edges = list(zip(points, points[1:] + points[:1]))
    if any(x0 != x1 and y0 != y1 for (x0, y0), (x1, y1) in edges):
        return None
    boxes = []
    for axis, other in ((1, 0), (0, 1)):
        steps = sorted({point[axis] for point in points})
        for low, high in zip(steps, steps[1:]):
            middle = (low + high) / 2
            crossings = sorted(start[other] for start, end in edges if start[other] == end[other]
                               and min(start[axis], end[axis]) < middle < max(start[axis], end[axis]))
            for first, last in zip(crossings[::2], crossings[1::2]):
                boxes.append((first, low, last, high) if axis == 1 else (low, first, high, last))
    return boxes


def read_macros(path, layers, vias):
    """Return {macro: (width, height, shapes, cuts)}, with the supply pins' shapes as (layer, box) and their cuts
    as (bottom, top, x, y, cuts), all in the macro's own frame."""
    text = re.sub(r"#.*", "", open(path).read())
    vias = dict(vias, **read_vias(text, layers))
    order = list(layers)
    found = re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not found or len(found) != len(re.findall(r"^\s*MACRO\s+\S+\s*$", text, re.M)):
        fail(f"unparsed MACRO in {path}")
    macros = {}
    for macro, body in found:
        size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", body, re.M)
        if not size:
            fail(f"no SIZE of {macro} in {path}")
        origin = re.search(rf"^\s*ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;", body, re.M)
        shift_x, shift_y = map(float, origin.groups()) if origin else (0.0, 0.0)
        pins = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
        if len(pins) != len(re.findall(r"^\s*PIN\s", body, re.M)):
            fail(f"unparsed PIN of {macro} in {path}")
        shapes = []
        cuts = []
        for pin, pin_body in pins:
            if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
                continue
            ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin_body, re.M | re.S)
            if len(ports) != len(re.findall(r"^\s*PORT\b", pin_body, re.M)):
                fail(f"unparsed PORT of {macro} {pin} in {path}")
            for port in ports:
                layer = None
                for statement in filter(str.strip, port.split(";")):
                    words = statement.split()
                    if words[1:2] == ["MASK"]:
                        del words[1:3]
                    numbers = words[1:] if words[0] in ("RECT", "POLYGON") else words[1:3] if words[0] == "VIA" else []
                    if not all(re.fullmatch(NUMBER, word) for word in numbers):
                        fail(f"unparsed port of {macro} {pin} in {path}: {statement.strip()}")
                    numbers = [float(word) for word in numbers]
                    points = [(x + shift_x, y + shift_y) for x, y in zip(numbers[::2], numbers[1::2])]

                    # Take the layer, then the shapes and vias on it
                    if words[0] == "LAYER":
                        if words[1] not in layers:
                            fail(f"unknown layer {words[1]} in {macro} {pin} of {path}")
                        layer = words[1]
                    elif words[0] == "CLASS":
                        continue
                    elif words[0] == "VIA" and len(words) == 4:
                        if words[3] not in vias:
                            fail(f"unknown via {words[3]} in {macro} {pin} of {path}")
                        cuts.append((*vias[words[3]][:2], *points[0], vias[words[3]][2]))
                    elif words[0] == "RECT" and len(points) == 2 and layer:
                        (x0, y0), (x1, y1) = points
                        boxes = [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
                    elif words[0] == "POLYGON" and len(points) >= 4 and len(numbers) % 2 == 0 and layer:
                        boxes = polygon_boxes(points)
                        if boxes is None:
                            fail(f"slanted polygon in {macro} {pin} of {path}")
                    else:
                        fail(f"unparsed port of {macro} {pin} in {path}: {statement.strip()}")
                    if words[0] not in ("RECT", "POLYGON"):
                        continue

                    # Count a cut shape as a via of one cut, and keep a routing shape as a wire
                    kind = layers[layer][0]
                    if kind == "CUT":
                        index = order.index(layer)
                        bottom, top = order[index - 1] if index else "", order[index + 1] if index + 1 < len(order) else ""
                        if layers.get(bottom, ("",))[0] != "ROUTING" or layers.get(top, ("",))[0] != "ROUTING":
                            fail(f"cut layer {layer} of {macro} {pin} in {path} is not between two routing layers")
                        xs, ys = [x for x, _ in points], [y for _, y in points]
                        cuts.append((bottom, top, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, 1))
                    elif kind == "ROUTING":
                        shapes.extend((layer, box) for box in boxes)
        macros[macro] = (float(size.group(1)), float(size.group(2)), shapes, cuts)
    if not any(shapes or cuts for _, _, shapes, cuts in macros.values()):
        fail(f"no supply pin shapes in {path}")
    return macros


def add_box(wires, layer, box):
    """File a wire box under every bucket that it touches."""
    for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            wires.setdefault(layer, {}).setdefault((bx, by), []).append(box)


def read_def(path, vias, macros):
    """Return the supply wires as {layer: {bucket: [box]}}, the placed vias as {(bottom, top): {bucket: [via]}} and
    the macro instances as {instance: macro}. A box or via ends with its macro instance, or "" for the DEF's own."""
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
                placed.setdefault((bottom, top), {}).setdefault((int(x // BUCKET), int(y // BUCKET)), []).append((x, y, cuts, ""))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                add_box(wires, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, ""))

    # Place the supply pins of the macros, with the placed outline's lower left corner on the location
    instances = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        words = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not words or words.group(2) not in macros:
            continue
        instance, macro = words.group(1), words.group(2)
        spot = re.search(rf"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*(\w+)", words.group(3))
        if not spot or spot.group(3) not in ORIENTATIONS:
            fail(f"unparsed placement of {instance} in {path}: {statement.strip()[:100]}")
        width, height, shapes, cuts = macros[macro]
        a, b, c, d = ORIENTATIONS[spot.group(3)]
        left = min(0.0, a * width, b * height, a * width + b * height) - float(spot.group(1)) / scale
        low = min(0.0, c * width, d * height, c * width + d * height) - float(spot.group(2)) / scale

        def place(x, y):
            return a * x + b * y - left, c * x + d * y - low

        for layer, box in shapes:
            (x0, y0), (x1, y1) = place(*box[:2]), place(*box[2:4])
            add_box(wires, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), instance))
        for bottom, top, x, y, count in cuts:
            x, y = place(x, y)
            placed.setdefault((bottom, top), {}).setdefault((int(x // BUCKET), int(y // BUCKET)), []).append((x, y, count, instance))
        instances[instance] = macro
    return wires, placed, instances


def wire_width(wires, layer, ends):
    """Return the widest extent across the segment of a wire that holds both ends, else the narrower of the widest
    wires that hold each end (a pin), else None, with the unit and the wire's macro instance."""
    (x0, y0), (x1, y1) = ends
    found = {}
    for x, y in ends:
        for box in wires.get(layer, {}).get((int(x // BUCKET), int(y // BUCKET)), []):
            held = tuple(box[0] - 1e-6 <= px <= box[2] + 1e-6 and box[1] - 1e-6 <= py <= box[3] + 1e-6 for px, py in ends)
            across = box[3] - box[1] if abs(x1 - x0) >= abs(y1 - y0) else box[2] - box[0]
            key = "both" if all(held) else held.index(True) if any(held) else None
            if key is not None and across > found.get(key, (0.0,))[0]:
                found[key] = (across, box[4])
    if "both" in found:
        return found["both"][0], "um", found["both"][1]
    if 0 in found and 1 in found:
        across, instance = min(found.values())
        return across, "um, pin", instance
    return None, "", ""


def via_cuts(placed, bottom, top, points):
    """Return the cuts and macro instance of the nearest via between two layers within reach of either end, or None."""
    found = (VIA_REACH, None, "")
    reach = int(VIA_REACH // BUCKET) + 1
    for px, py in points:
        for bx in range(int(px // BUCKET) - reach, int(px // BUCKET) + reach + 1):
            for by in range(int(py // BUCKET) - reach, int(py // BUCKET) + reach + 1):
                for x, y, cuts, instance in placed.get((bottom, top), {}).get((bx, by), []):
                    found = min(found, (abs(x - px) + abs(y - py), cuts, instance), key=lambda item: item[0])
    return found[1:]


def main():
    library = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef")
    parser = argparse.ArgumentParser(description="Check the supply grid's DC current density against the technology LEF")
    parser.add_argument("ir", help="folder of a sign-off run's ir check, holding NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the ir check read")
    parser.add_argument("--lef", default=os.path.join(library, "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(library, "sg13g2_stdcell.lef"),
                        help="LEF of the standard cells, whose supply pins the ir check joins to the rails")
    parser.add_argument("--macro-lef", action="append", default=[], metavar="PATH",
                        help="LEF of macros placed in the DEF whose supply pins the ir check takes into its grid (repeatable)")
    arguments = parser.parse_args()
    files = sorted(glob.glob(os.path.join(arguments.ir, "*.current.csv")))
    libraries = [arguments.cell_lef] + arguments.macro_lef

    # Check the inputs
    for path in [arguments.lef, arguments.def_file] + libraries + files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not files:
        fail(f"no *.current.csv in {arguments.ir}")

    # Read the limits and the supply pins of the cells and macros
    print(f"current_density: reading {arguments.lef}", flush=True)
    layers, vias = read_lef(arguments.lef)
    macros = {}
    sources = {}
    for path in libraries:
        print(f"current_density: reading {path}", flush=True)
        found = read_macros(path, layers, vias)
        shapes = sum(len(macro[2]) for macro in found.values())
        cuts = sum(len(macro[3]) for macro in found.values())
        print(f"current_density: {len(found)} macros with {shapes} supply pin shapes and {cuts} supply pin cuts", flush=True)
        macros.update(found)
        sources.update((macro, os.path.basename(path)) for macro in found)

    # Read the grid and place the pins
    print(f"current_density: reading {arguments.def_file}", flush=True)
    wires, placed, instances = read_def(arguments.def_file, vias, macros)
    for path in libraries:
        count = sum(sources[macro] == os.path.basename(path) for macro in instances.values())
        if not count:
            fail(f"no macro of {path} is placed in {arguments.def_file}")
        print(f"current_density: placed the supply pins of {count} instances from {os.path.basename(path)}", flush=True)
    print(f"current_density: a via, also one inside a macro, is judged by the cuts of the nearest DEF via or supply pin via "
          f"within {VIA_REACH:g} um (one cut for each cut shape of a pin), and fails when there is none", flush=True)
    order = list(layers)

    # Judge every segment against its layer's limit, by width for a wire and by cuts for a via
    over = 0
    for path in files:
        print(f"current_density: reading {path}", flush=True)
        worst = {}
        inside = {}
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
                    size, unit, instance = wire_width(wires, layer, ends)
                else:
                    cuts = [name for name in order[order.index(first):order.index(second)] if layers[name][0] == "CUT"]
                    layer = cuts[0] if len(cuts) == 1 else f"{first} to {second}"
                    size, instance = via_cuts(placed, first, second, ends)
                    unit = "cuts"
                if layer not in layers or layers[layer][1] is None:
                    fail(f"line {number} of {path}: {layer} has no DCCURRENTDENSITY in {arguments.lef}")
                if size is None:
                    inputs = " or ".join([arguments.def_file] + libraries)
                    fail(f"line {number} of {path}: no {layer} shape at {ends} in {inputs}")
                if instance:
                    source = sources[instances[instance]]
                    inside[source] = inside.get(source, 0) + 1
                milliamperes = abs(float(fields[6])) * 1000.0
                ratio = milliamperes / (layers[layer][1] * size)
                over += ratio > 1.0
                if ratio > worst.get(layer, (-1.0,))[0]:
                    worst[layer] = (ratio, milliamperes, size, unit + (f", {instance}" if instance else ""), *ends[0])

        # Report the worst segment of each layer and the segments on pins
        for layer in sorted(worst, key=order.index):
            ratio, milliamperes, size, unit, x, y = worst[layer]
            print(f"current_density: {os.path.basename(path)} {layer:9s} worst {ratio:7.1%} of its limit "
                  f"({milliamperes:.4f} mA on {size:g} {unit} at {x:.2f}, {y:.2f}){' OVER' if ratio > 1.0 else ''}", flush=True)
        for source in dict.fromkeys(sources.values()):
            print(f"current_density: {os.path.basename(path)} {inside.get(source, 0)} segments judged on supply pins from {source}",
                  flush=True)
    if over:
        fail(f"{over} segments over their limit")
    print("current_density: PASS, every segment within the technology LEF's limits", flush=True)


if __name__ == "__main__":
    main()
