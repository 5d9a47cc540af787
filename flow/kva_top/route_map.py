#!/usr/bin/env python3
"""Draw route_map.tcl's wires over tracks as an indexed PNG, one pixel a gcell, north up.

Dark is free, green half full, yellow 80%, red full and white over the tracks. The slices are
outlined in grey and the held scan repeaters are cyan. Usage: route_map.py MAP.txt OUT.png
"""
import struct
import sys
import zlib

OUTLINE = 253
REPEATER = 254
BLOCKED = 255


def ramp(percent):
    stops = [(0, (16, 16, 40)), (50, (30, 150, 60)), (80, (230, 210, 40)), (100, (220, 40, 30))]
    if percent > 100:
        return (255, 255, 255)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(source, target):
    rows = {}
    slices = []
    repeaters = []
    with open(source) as lines:
        for line in lines:
            fields = line.split()
            if fields[0] == "gcells":
                width, height, _, step = (int(value) for value in fields[1:5])
            elif fields[0] == "slice":
                slices.append([int(value) // step for value in fields[1:5]])
            elif fields[0] == "repeater":
                repeaters.append((int(fields[1]) // step, int(fields[2]) // step))
            elif fields[0] == "row":
                rows[int(fields[1])] = [min(int(value), 252) for value in fields[2:]]
    if len(rows) != height or any(len(row) != width for row in rows.values()):
        sys.exit(f"route map: {source} does not hold {height} rows of {width} gcells")

    image = [rows[y][:] for y in range(height)]
    for x0, y0, x1, y1 in slices:
        for x in range(x0, min(x1, width - 1) + 1):
            image[y0][x] = image[min(y1, height - 1)][x] = OUTLINE
        for y in range(y0, min(y1, height - 1) + 1):
            image[y][x0] = image[y][min(x1, width - 1)] = OUTLINE
    for x, y in repeaters:
        image[min(y, height - 1)][min(x, width - 1)] = REPEATER

    palette = [ramp(percent) for percent in range(253)] + [(150, 150, 150), (0, 230, 255), (0, 0, 0)]
    raw = b"".join(b"\x00" + bytes(image[y]) for y in reversed(range(height)))
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(target, "wb") as out:
        out.write(png)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
