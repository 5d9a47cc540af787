#!/usr/bin/env python3
"""Block abstract whose obstructions leave its pins open.

Usage: open_slice_pins.py IN.lef SHAPES.lef OUT.lef

The slice's merged abstract (IN.lef) joins the wires along its outer edge into obstructions that
cover its channel pins on the same layer, so the router finds no way into them. The output cuts
each obstruction back from every pin of its layer and puts the slice's drawn metal back into the
cut, the metal of other nets as obstructions and each pin's own wire as more of that pin.
SHAPES.lef is an abstract of the same slice written without merging.
"""
import sys

# The router takes an obstruction at its drawn size, and the merged strips along the edge are
# wider than 0.025 um, so a wire beside one needs the wide spacing of M5 (0.072 um), not the
# minimum (0.024 um). Along the pin's track the cut also leaves room for a via down from M6 at
# the pin's inner end, whose M5 cover and patch reach 0.04 um past the pin.
ACROSS = 0.072
ALONG = 0.12
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    c0, d0, c1, d1 = cut
    if not overlaps(rect, cut):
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


class Buckets:
    """Rectangles binned by x, for overlap queries."""

    def __init__(self, rects, size=1.0):
        self.size = size
        self.bins = {}
        for rect in rects:
            for column in range(int(rect[0] // size), int(rect[2] // size) + 1):
                self.bins.setdefault(column, []).append(rect)

    def near(self, rect):
        found = set()
        for column in range(int(rect[0] // self.size), int(rect[2] // self.size) + 1):
            found.update(self.bins.get(column, ()))
        return found


def read_shapes(path, layers=None):
    """Pin and obstruction rectangles of a one-macro LEF, by layer, and the pin of each pin rectangle."""
    pins, obstructions, owners = {}, {}, {}
    pin = layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                inside = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (pin is not None or inside):
                if layers is not None and layer not in layers:
                    continue
                rect = tuple(float(value) for value in words[1:5])
                (pins if pin is not None else obstructions).setdefault(layer, []).append(rect)
                if pin is not None:
                    owners.setdefault((layer, rect), []).append(pin)
    return pins, obstructions, owners


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    lines = open(argv[1]).read().splitlines()
    pins, _, owners = read_shapes(argv[1])
    windows = {}
    for layer, rects in pins.items():
        x_cut, y_cut = (ACROSS, ALONG) if layer in VERTICAL else (ALONG, ACROSS)
        windows[layer] = [(x0 - x_cut, y0 - y_cut, x1 + x_cut, y1 + y_cut) for x0, y0, x1, y1 in rects]

    # Drawn metal in the windows
    # Metal that touches a pin, directly or through other metal in the windows, is that pin's
    # own wire and goes back in as more of the pin, cut to its windows. Everything else is
    # another net's and goes back in as an obstruction.
    _, drawn, _ = read_shapes(argv[2], set(pins))
    for layer in pins:
        if not drawn.get(layer):
            sys.exit(f"open_slice_pins: {argv[2]} has no drawn {layer} shapes to put back")
    restored = {}
    stubs = {}
    for layer, rects in drawn.items():
        window_bins = Buckets(windows[layer])
        pin_bins = Buckets(pins[layer])
        candidates = sorted(set(rect for rect in rects
                                if any(overlaps(rect, window) for window in window_bins.near(rect))))
        owned = {}
        frontier = []
        for index, rect in enumerate(candidates):
            names = set(name for pin in pin_bins.near(rect) if touches(rect, pin)
                        for name in owners[(layer, pin)])
            if names:
                owned[index] = names
                frontier.append(index)
        while frontier:
            current = frontier.pop()
            rect = candidates[current]
            for index, other in enumerate(candidates):
                if touches(rect, other) and not owned[current] <= owned.get(index, set()):
                    owned[index] = owned.get(index, set()) | owned[current]
                    frontier.append(index)
        restored[layer] = sorted(set(rect for index, rect in enumerate(candidates) if index not in owned))
        for index, names in owned.items():
            rect = candidates[index]
            for window in window_bins.near(rect):
                piece = clip(rect, window)
                if piece[0] < piece[2] and piece[1] < piece[3]:
                    for name in names:
                        stubs.setdefault((name, layer), set()).add(piece)

    # Obstructions cut back from the pins, and each pin's own wire added to its port
    output = []
    inside = False
    layer = None
    pin = None
    cut_count = 0
    window_bins = {layer: Buckets(rects) for layer, rects in windows.items()}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin is not None and words[:1] == ["END"] and len(words) == 1:
            indent = line[:len(line) - len(line.lstrip())] + "  "
            for (name, stub_layer), pieces in sorted(stubs.items()):
                if name != pin:
                    continue
                output.append(f"{indent}LAYER {stub_layer} ;")
                for piece in sorted(pieces):
                    output.append(f"{indent}  RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")
            pin = None
        elif words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
            for restored_layer, rects in restored.items():
                if rects:
                    output.append(f"    LAYER {restored_layer} ;")
                for rect in rects:
                    output.append(f"      RECT  {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f} ;")
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"] and layer in windows:
            rect = tuple(float(value) for value in words[1:5])
            pieces = [rect]
            for cut in sorted(window_bins[layer].near(rect)):
                if overlaps(cut, rect):
                    pieces = [piece for part in pieces for piece in subtract(part, cut)]
            if pieces != [rect]:
                cut_count += 1
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                output.append(f"{indent}RECT  {piece[0]:.3f} {piece[1]:.3f} {piece[2]:.3f} {piece[3]:.3f} ;")
            continue
        output.append(line)

    open(argv[3], "w").write("\n".join(output) + "\n")
    print(f"open_slice_pins: {cut_count} obstructions cut back from "
          f"{sum(len(shapes) for shapes in pins.values())} pin shapes, "
          f"{sum(len(rects) for rects in restored.values())} shapes of other nets put back, "
          f"{sum(len(pieces) for pieces in stubs.values())} pieces of the pins' own wire added to "
          f"{len(set(name for name, _ in stubs))} pins")


if __name__ == "__main__":
    main(sys.argv)
