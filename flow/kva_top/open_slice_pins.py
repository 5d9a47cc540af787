#!/usr/bin/env python3
"""Copy of a block abstract whose obstructions leave its pins open.

Usage: open_slice_pins.py IN.lef OUT.lef

The slice's abstract merges the wires along its outer edge into obstructions that cover its
channel pins on the same layer, so the router finds no way into them. The copy cuts each
obstruction back from every pin of its layer by one minimum spacing. What stays covers the
slice's own metal, so the top still keeps clear of it.
"""
import sys

SPACING = 0.024


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [rect]
    pieces = []
    if c0 > x0:
        pieces.append((x0, y0, c0, y1))
    if c1 < x1:
        pieces.append((c1, y0, x1, y1))
    left, right = max(x0, c0), min(x1, c1)
    if d0 > y0:
        pieces.append((left, y0, right, d0))
    if d1 < y1:
        pieces.append((left, d1, right, y1))
    return pieces


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    lines = open(argv[1]).read().splitlines()

    # Pin shapes by layer
    pins = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins.setdefault(layer, []).append(
                (x0 - SPACING, y0 - SPACING, x1 + SPACING, y1 + SPACING))

    # Obstructions cut back from the pins
    output = []
    inside = False
    cut_count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"] and layer in pins:
            rect = tuple(float(value) for value in words[1:5])
            pieces = [rect]
            for cut in pins[layer]:
                if cut[0] >= rect[2] or cut[2] <= rect[0] or cut[1] >= rect[3] or cut[3] <= rect[1]:
                    continue
                pieces = [piece for part in pieces for piece in subtract(part, cut)]
            if pieces != [rect]:
                cut_count += 1
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(f"{indent}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")
            continue
        output.append(line)

    open(argv[2], "w").write("\n".join(output) + "\n")
    print(f"open_slice_pins: {cut_count} obstructions cut back from "
          f"{sum(len(shapes) for shapes in pins.values())} pin shapes")


if __name__ == "__main__":
    main(sys.argv)
