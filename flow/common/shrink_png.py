#!/usr/bin/env python3
"""Rewrite a layout picture as an indexed PNG so that a run record stays small.

Each channel is cut to six levels, which leaves the flat colours of a layout view as they were
and costs only the smoothing of its text. Usage: shrink_png.py IN OUT
"""
import struct
import sys
import zlib


def read_chunks(data):
    position = 8
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def unfilter(raw, width, height, stride):
    rows = []
    previous = bytearray(width * stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + width * stride])
        position += 1 + width * stride
        for i in range(len(line)):
            left = line[i - stride] if i >= stride else 0
            up = previous[i]
            corner = previous[i - stride] if i >= stride else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                near = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up), (abs(estimate - corner), 2, corner))
                line[i] = (line[i] + near[2]) & 0xFF
        rows.append(line)
        previous = line
    return rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main(source, target):
    data = open(source, "rb").read()
    chunks = list(read_chunks(data))
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunks[0][1])
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{source}: only 8-bit RGB or RGBA pictures without interlace are handled")
    stride = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    levels = [round(level * 255 / 5) for level in range(6)]
    palette = b"".join(bytes((red, green, blue)) for red in levels for green in levels for blue in levels)
    lines = bytearray()
    for row in unfilter(raw, width, height, stride):
        lines.append(0)
        for x in range(width):
            red, green, blue = (round(value * 5 / 255) for value in row[x * stride:x * stride + 3])
            lines.append(36 * red + 6 * green + blue)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", palette))
        out.write(chunk(b"IDAT", zlib.compress(bytes(lines), 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
