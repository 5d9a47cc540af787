#!/usr/bin/env python3
"""Block abstract whose obstructions leave its pins open.

Usage: open_slice_pins.py IN.lef SHAPES.lef OUT.lef

The block's merged abstract (IN.lef) joins the wires along its outer edge into obstructions that
cover its pins on the same layer, so the router finds no way into them. The output cuts each
obstruction back from every pin of its layer and puts the block's drawn metal back into the cut,
the metal of other nets as obstructions and each pin's own wire as more of that pin. Holes in the
obstructions that no wire from outside the block can reach are filled. SHAPES.lef is an abstract
of the same block written without merging.
"""
import sys

import klayout.db as db

# Sizes are in nm.
# The router takes an obstruction at its drawn size, and the merged strips along the edge are
# wider than 0.025 um, so a wire beside one needs the wide spacing of M5 (0.072 um), not the
# minimum (0.024 um). Along the pin's track the cut also leaves room for a via down from M6 at
# the pin's inner end, whose M5 cover and patch reach 0.04 um past the pin.
ACROSS = 72
ALONG = 120
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}

# Wire width and spacing to a wide shape on the signal layers of the kit. A hole in the
# obstructions narrower than a wire with that spacing on both sides carries no wire.
WIRE = {"M2": (18, 18), "M3": (18, 18), "M4": (24, 72), "M5": (24, 72), "M6": (32, 72), "M7": (32, 72)}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def abuts(a, b):
    """Touching along an edge, not only at a corner."""
    return touches(a, b) and (min(a[2], b[2]) > max(a[0], b[0]) or min(a[3], b[3]) > max(a[1], b[1]))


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


def clip(rect, window):
    return (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))


def nm(value):
    return int(round(float(value) * 1000))


def um(value):
    return f"{value / 1000:.3f}"


class Buckets:
    """Rectangles binned by x, for overlap queries."""

    def __init__(self, rects, size=1000):
        self.size = size
        self.bins = {}
        for rect in rects:
            self.add(rect)

    def add(self, rect):
        for column in range(rect[0] // self.size, rect[2] // self.size + 1):
            self.bins.setdefault(column, []).append(rect)

    def near(self, rect):
        found = set()
        for column in range(rect[0] // self.size, rect[2] // self.size + 1):
            found.update(self.bins.get(column, ()))
        return found


def read_shapes(path, layers=None):
    """Pin and obstruction rectangles of a one-macro LEF, by layer, the pin of each pin rectangle
    and the outline."""
    pins, obstructions, owners = {}, {}, {}
    pin = layer = None
    size = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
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
                rect = tuple(nm(value) for value in words[1:5])
                (pins if pin is not None else obstructions).setdefault(layer, []).append(rect)
                if pin is not None:
                    owners.setdefault((layer, rect), []).append(pin)
    return pins, obstructions, owners, size


def covered(rect, drawn_bins):
    """True where drawn metal covers the whole rectangle."""
    left = [rect]
    for shape in drawn_bins.near(rect):
        left = [piece for part in left for piece in subtract(part, shape)]
        if not left:
            return True
    return not left


def region(rects):
    shapes = db.Region()
    for rect in rects:
        shapes.insert(db.Box(*rect))
    shapes.merge()
    return shapes


def rectangles(shapes):
    return sorted((box.left, box.bottom, box.right, box.top)
                  for polygon in shapes.each() for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                  for box in [piece.bbox()])


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    lines = open(argv[1]).read().splitlines()
    pins, obstructions, owners, size = read_shapes(argv[1])
    windows = {}
    for layer, rects in pins.items():
        x_cut, y_cut = (ACROSS, ALONG) if layer in VERTICAL else (ALONG, ACROSS)
        windows[layer] = [(x0 - x_cut, y0 - y_cut, x1 + x_cut, y1 + y_cut) for x0, y0, x1, y1 in rects]

    # Drawn metal in the windows
    # Metal that touches a pin, directly or through other metal in the windows, is that pin's
    # own wire and goes back in as more of the pin, cut to its windows. Everything else is
    # another net's and goes back in as an obstruction.
    _, drawn, _, _ = read_shapes(argv[2], set(pins))
    for layer in pins:
        if not drawn.get(layer):
            sys.exit(f"open_slice_pins: {argv[2]} has no drawn {layer} shapes to put back")
    restored = {}
    own = {}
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
        pin_rects = set(pins[layer])
        for index, names in owned.items():
            rect = candidates[index]
            for window in window_bins.near(rect):
                piece = clip(rect, window)
                if piece[0] < piece[2] and piece[1] < piece[3] and piece not in pin_rects:
                    for name in names:
                        own.setdefault((name, layer), set()).add(piece)

    # Obstructions cut back from the pins
    cut_count = 0
    kept = {}
    for layer, rects in obstructions.items():
        if layer not in windows:
            kept[layer] = list(rects)
            continue
        window_bins = Buckets(windows[layer])
        kept[layer] = []
        for rect in rects:
            pieces = [rect]
            for cut in sorted(window_bins.near(rect)):
                if overlaps(cut, rect):
                    pieces = [piece for part in pieces for piece in subtract(part, cut)]
            if pieces != [rect]:
                cut_count += 1
            kept[layer].extend(pieces)

    # Own wire beyond the windows
    # Where a pin's wire runs on past its window, the cut leaves the rest of it as an obstruction
    # that ends exactly on the pin, and a check that reads the two as different nets finds an
    # end-of-line fault between them. An obstruction that touches the pin and is wholly drawn
    # metal is that same wire, so it joins the pin, and so on along the wire.
    joined = {}
    for layer in pins:
        drawn_bins = Buckets(drawn[layer])
        obstruction_bins = Buckets(kept[layer])
        claims = {}
        for (name, stub_layer), pieces in own.items():
            if stub_layer != layer:
                continue
            frontier = list(pieces) + [rect for rect in pins[layer] if name in owners[(layer, rect)]]
            seen = set()
            while frontier:
                shape = frontier.pop()
                for rect in obstruction_bins.near(shape):
                    if rect in seen or not abuts(rect, shape) or overlaps(rect, shape):
                        continue
                    seen.add(rect)
                    if covered(rect, drawn_bins):
                        claims.setdefault(rect, set()).add(name)
                        frontier.append(rect)
        for rect, names in claims.items():
            # Metal that two pins reach is left alone.
            if len(names) == 1:
                joined.setdefault((names.pop(), layer), set()).add(rect)
        taken = set(rect for (name, joined_layer), rects in joined.items() if joined_layer == layer for rect in rects)
        kept[layer] = [rect for rect in kept[layer] if rect not in taken]
    for key, rects in joined.items():
        own.setdefault(key, set()).update(rects)

    # Holes that no wire reaches
    # The merged abstract leaves gaps between its obstructions deep inside the block, which the
    # global router counts as tracks but a wire can only reach through the obstructions around
    # them. A hole is kept where a wire with its spacing fits and either the hole opens at the
    # block's edge or nothing above covers it. The rest is filled, outside the pins' windows.
    outline = region([(0, 0, size[0], size[1])])
    edge = region([(-1, -1, size[0] + 1, size[1] + 1)]) - outline
    filled = {}
    for layer in sorted(WIRE, key=lambda name: int(name[1:]), reverse=True):
        if layer not in kept:
            continue
        above = f"M{int(layer[1:]) + 1}"
        width, spacing = WIRE[layer]
        shapes = kept[layer] + restored.get(layer, [])
        pin_shapes = pins.get(layer, []) + [rect for (name, pin_layer), rects in own.items()
                                            if pin_layer == layer for rect in rects]
        holes = outline - region(shapes) - region(pin_shapes)
        reach = (width + 2 * spacing) // 2 - 1
        usable = holes.sized(-reach).sized(reach) & holes
        if kept.get(above):
            usable = usable.interacting(edge)
        fill = holes - usable - region(windows.get(layer, []))
        filled[layer] = rectangles(fill)

    # Output
    output = []
    inside = False
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin is not None and words[:1] == ["END"] and len(words) == 1:
            indent = line[:len(line) - len(line.lstrip())] + "  "
            for (name, own_layer), pieces in sorted(own.items()):
                if name != pin:
                    continue
                output.append(f"{indent}LAYER {own_layer} ;")
                for piece in sorted(pieces):
                    output.append(f"{indent}  RECT  {' '.join(um(value) for value in piece)} ;")
            pin = None
        elif words[:1] == ["OBS"]:
            inside = True
            output.append(line)
            for layer, rects in kept.items():
                rects = sorted(set(rects + restored.get(layer, []) + filled.get(layer, [])))
                if rects:
                    output.append(f"    LAYER {layer} ;")
                for rect in rects:
                    output.append(f"      RECT  {' '.join(um(value) for value in rect)} ;")
            continue
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside:
            continue
        output.append(line)

    open(argv[3], "w").write("\n".join(output) + "\n")
    print(f"open_slice_pins: {cut_count} obstructions cut back from "
          f"{sum(len(shapes) for shapes in pins.values())} pin shapes, "
          f"{sum(len(rects) for rects in restored.values())} shapes of other nets put back, "
          f"{sum(len(pieces) for pieces in own.values())} pieces of the pins' own wire added to "
          f"{len(set(name for name, _ in own))} pins, of which "
          f"{sum(len(rects) for rects in joined.values())} beyond the windows; holes filled: "
          + ", ".join(f"{layer} {sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects) / 1e6:.1f} um2"
                      for layer, rects in sorted(filled.items())))


if __name__ == "__main__":
    main(sys.argv)
