#!/usr/bin/env python3
"""Draw the overflowing gcells of a global route over the top's outline and slices as a PNG.

Usage: congestion_map.py CONGESTION_RPT DEF SLICE_LEF OUT.png [PIXELS_PER_UM]
"""
import re
import struct
import sys
import zlib


def die_and_slices(def_path, lef_path):
    lef = open(lef_path).read()
    size = re.search(r"MACRO kva_slice.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    slice_width, slice_height = float(size.group(1)), float(size.group(2))
    units = 1000.0
    die = None
    slices = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif " kva_slice " in line:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                slices.append((x, y, x + slice_width, y + slice_height))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None or len(slices) != 8:
        sys.exit(f"congestion map: {def_path} gave no die area or not eight slices")
    return die, slices


def overflow_boxes(report_path):
    boxes = []
    for block in open(report_path).read().split("violation type:")[1:]:
        over = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not over or not box:
            sys.exit(f"congestion map: unparsed entry in {report_path}: {block[:80]!r}")
        boxes.append((int(over.group(1)), *(float(v) for v in box.groups())))
    return boxes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    report, def_path, lef_path, out = sys.argv[1:5]
    scale = float(sys.argv[5]) if len(sys.argv) == 6 else 1.5
    (die_width, die_height), slices = die_and_slices(def_path, lef_path)
    boxes = overflow_boxes(report)
    width, height = int(die_width * scale) + 1, int(die_height * scale) + 1
    white, slice_fill, outline = (255, 255, 255), (215, 222, 232), (90, 100, 120)
    image = [[c for _ in range(width) for c in white] for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        left, right = max(0, int(x0 * scale)), min(width - 1, int(x1 * scale))
        top, bottom = max(0, int((die_height - y1) * scale)), min(height - 1, int((die_height - y0) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                image[row][3 * column:3 * column + 3] = colour

    for x0, y0, x1, y1 in slices:
        paint(x0, y0, x1, y1, outline)
        paint(x0 + 1 / scale, y0 + 1 / scale, x1 - 1 / scale, y1 - 1 / scale, slice_fill)
    paint(0, 0, die_width, 1 / scale, outline)
    paint(0, die_height - 1 / scale, die_width, die_height, outline)
    paint(0, 0, 1 / scale, die_height, outline)
    paint(die_width - 1 / scale, 0, die_width, die_height, outline)

    # Each overflowing gcell edge is drawn at least two pixels wide, from orange (1 track) to red
    for over, x0, y0, x1, y1 in sorted(boxes):
        colour = (230, 150, 0) if over == 1 else (220, 60, 0) if over == 2 else (170, 0, 0)
        grow = max(0.0, (2.0 / scale - (x1 - x0)) / 2)
        paint(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colour)

    write_png(out, width, height, image)
    total = sum(box[0] for box in boxes)
    print(f"congestion map: {len(boxes)} gcell edges, {total} tracks over, written to {out}")


if __name__ == "__main__":
    main()
