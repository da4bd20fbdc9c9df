#!/usr/bin/env python3
# Spare groups on a layout picture

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"mark_spares: FAIL: {message}")
    sys.exit(1)


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        elif kind == b"IEND":
            break
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        fail(f"{path}: only 8-bit RGB or RGBA without interlace is read (depth {depth}, color {color})")

    # Undo the row filters
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + predictor) & 0xFF
            elif kind != 0:
                fail(f"{path}: unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    color = 6 if channels == 4 else 2

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a frame around each spare group of an inventory on a picture of the whole die.")
    parser.add_argument("--image", required=True, help="picture of the die area, as save_image -area writes it")
    parser.add_argument("--inventory", required=True, help="spare inventory of scripts/spare_inventory.tcl")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the groups' boxes
    # A cell's place is its origin, so a group's box is widened by a cell height to cover its last row.
    boxes = {}
    with open(args.inventory) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        try:
            group = row["group"]
            kind = row["kind"]
            x = float(row["x_um"])
            y = float(row["y_um"])
        except (KeyError, ValueError) as error:
            fail(f"unreadable inventory row {row}: {error}")
        box = boxes.setdefault(group, [kind, x, y, x, y])
        box[1] = min(box[1], x)
        box[2] = min(box[2], y)
        box[3] = max(box[3], x + 3.78)
        box[4] = max(box[4], y + 3.78)
    if not boxes:
        fail(f"{args.inventory} lists no spares")
    print(f"mark_spares: {len(boxes)} groups in {args.inventory}")

    # Frame each group
    # Macro groups get a cyan frame and plain groups a white one, at least 14 pixels across.
    width, height, channels, rows = read_png(args.image)
    scale_x = width / args.die[0]
    scale_y = height / args.die[1]
    colors = {"macro": (0, 255, 255), "plain": (255, 255, 255)}
    for kind, x1, y1, x2, y2 in boxes.values():
        center_x = (x1 + x2) / 2 * scale_x
        center_y = height - (y1 + y2) / 2 * scale_y
        half_x = max((x2 - x1) * scale_x / 2, 7) + 2
        half_y = max((y2 - y1) * scale_y / 2, 7) + 2
        left, right = int(center_x - half_x), int(center_x + half_x)
        top, bottom = int(center_y - half_y), int(center_y + half_y)
        color = colors.get(kind, (255, 0, 255))
        for thickness in range(2):
            for column in range(left - thickness, right + thickness + 1):
                for line in (top - thickness, bottom + thickness):
                    if 0 <= column < width and 0 <= line < height:
                        rows[line][column * channels:column * channels + 3] = bytes(color)
            for line in range(top - thickness, bottom + thickness + 1):
                for column in (left - thickness, right + thickness):
                    if 0 <= column < width and 0 <= line < height:
                        rows[line][column * channels:column * channels + 3] = bytes(color)
    write_png(args.out, width, height, channels, rows)
    print(f"mark_spares: wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
