#!/usr/bin/env python3
"""Write a copy of a memory LEF whose supply bars keep the metal spacing to its signal pins.

Usage: trim_macro_lef.py SPACING_UM OUT_DIR MACRO.lef..
"""
import os
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def pin_shapes(lines):
    """Yield (line index, pin use, layer, rect) for every RECT inside a PIN."""
    pin = None
    use = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            use = "SIGNAL"
            layer = None
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is None:
            continue
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if match is None:
                sys.exit(f"trim_macro_lef: cannot read line {index + 1}: {line.strip()}")
            yield index, use, layer, [float(value) for value in match.group(2, 3, 4, 5)]


def trim(lines, spacing):
    shapes = list(pin_shapes(lines))
    signals = [(layer, rect) for _, use, layer, rect in shapes if use == "SIGNAL"]
    moved = 0
    for index, use, layer, rect in shapes:
        if use not in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = rect
        for signal_layer, (sx0, sy0, sx1, sy1) in signals:
            if signal_layer != layer or sy0 - y1 >= spacing or y0 - sy1 >= spacing:
                continue
            # Only a bar's end moves: the pin must sit beyond it, never along its length.
            if sx1 <= x0 and x0 - sx1 < spacing:
                x0 = sx1 + spacing
            elif sx0 >= x1 and sx0 - x1 < spacing:
                x1 = sx0 - spacing
            elif sx0 < x1 and x0 < sx1:
                sys.exit(f"trim_macro_lef: a signal pin overlaps the supply bar on line {index + 1}")
        if [x0, y0, x1, y1] != rect:
            if x1 - x0 < spacing:
                sys.exit(f"trim_macro_lef: the supply bar on line {index + 1} would vanish")
            match = RECT.match(lines[index])
            lines[index] = f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{match.group(6)}\n"
            moved += 1
    return moved


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip())
    spacing = float(argv[1])
    out_dir = argv[2]
    os.makedirs(out_dir, exist_ok=True)
    for lef in argv[3:]:
        with open(lef) as source:
            lines = source.readlines()
        moved = trim(lines, spacing)
        if moved == 0:
            sys.exit(f"trim_macro_lef: no supply bar of {lef} lies within {spacing} um of a signal pin")
        out = os.path.join(out_dir, os.path.basename(lef))
        with open(out, "w") as target:
            target.writelines(lines)
        print(f"{os.path.basename(lef)}: {moved} supply bar ends drawn back to {spacing} um from the signal pins")


if __name__ == "__main__":
    main(sys.argv)
