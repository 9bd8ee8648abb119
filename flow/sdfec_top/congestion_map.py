#!/usr/bin/env python3
"""Global route overflow of sdfec_top as a small PNG, from the router's congestion report."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

ENTRY = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?"
    r"overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)


def read_overflow(path):
    overflow = {"Horizontal": defaultdict(int), "Vertical": defaultdict(int)}
    gcell = None
    with open(path) as report:
        for match in ENTRY.finditer(report.read()):
            direction, amount, x0, y0, x1, y1 = match.groups()
            x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
            gcell = gcell or x1 - x0
            overflow[direction][(round(x0 / gcell), round(y0 / gcell))] += int(amount)
    return overflow, gcell


def read_boxes(path):
    boxes = []
    if path:
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) == 4:
                    boxes.append(tuple(map(float, fields)))
    return boxes


def color(amount):
    # grey where the report is silent, yellow at one wire over, red at four and more
    if amount == 0:
        return (40, 40, 40)
    level = min(amount, 4) / 4.0
    return (255, int(230 * (1 - level)), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--x-range", nargs=2, type=float, required=True, metavar=("X0", "X1"))
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--boxes", help="macro outlines, one 'x0 y0 x1 y1' a line")
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    overflow, gcell = read_overflow(args.report)
    if gcell is None:
        gcell = 0.57
    boxes = read_boxes(args.boxes)
    column0 = int(args.x_range[0] / gcell)
    columns = int(args.x_range[1] / gcell) - column0 + 1
    rows = int(args.height / gcell) + 1
    scale = args.scale

    # horizontal overflow above, vertical below, north up in both
    panels = []
    for direction in ("Horizontal", "Vertical"):
        panel = [[color(overflow[direction].get((column0 + column, rows - 1 - row), 0))
                  for column in range(columns)] for row in range(rows)]
        for x0, y0, x1, y1 in boxes:
            left, right = int(x0 / gcell) - column0, int(x1 / gcell) - column0
            top, bottom = rows - 1 - int(y1 / gcell), rows - 1 - int(y0 / gcell)
            for column in range(max(left, 0), min(right, columns - 1) + 1):
                for row in (top, bottom):
                    if 0 <= row < rows:
                        panel[row][column] = (80, 160, 255)
            for row in range(max(top, 0), min(bottom, rows - 1) + 1):
                for column in (left, right):
                    if 0 <= column < columns:
                        panel[row][column] = (80, 160, 255)
        panels.append(panel)

    pixels = []
    for index, panel in enumerate(panels):
        if index:
            pixels.extend([[(255, 255, 255)] * (columns * scale)] * (2 * scale))
        for row in panel:
            wide = [pixel for pixel in row for _ in range(scale)]
            pixels.extend([wide] * scale)
    write_png(args.image, pixels)

    for direction in ("Horizontal", "Vertical"):
        total = sum(overflow[direction].values())
        print(f"{direction.lower()} overflow {total} in {len(overflow[direction])} gcells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
