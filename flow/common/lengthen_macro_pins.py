#!/usr/bin/env python3
"""Write a copy of a memory LEF whose edge signal pins reach into the macro by at least LENGTH_UM.

Usage: lengthen_macro_pins.py LENGTH_UM OUT_DIR MACRO.lef..
"""
import os
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")


def lengthen(lines, length):
    """Draw each signal pin on the outline's left or right edge LENGTH into the macro."""
    width = None
    pin = None
    use = None
    lengthened = 0
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if width is None and SIZE.match(line):
            width = float(SIZE.match(line).group(1))
        elif words[0] == "PIN":
            pin = words[1]
            use = "SIGNAL"
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is None:
            continue
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "RECT" and use == "SIGNAL":
            match = RECT.match(line)
            if match is None:
                sys.exit(f"lengthen_macro_pins: cannot read line {index + 1}: {line.strip()}")
            if width is None:
                sys.exit("lengthen_macro_pins: a pin comes before the macro's SIZE")
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            if x1 - x0 >= length:
                continue
            if abs(x0) < 1e-6:
                x1 = x0 + length
            elif abs(x1 - width) < 1e-6:
                x0 = x1 - length
            else:
                continue
            lines[index] = f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{match.group(6)}\n"
            lengthened += 1
    return lengthened


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__.strip())
    length = float(argv[1])
    out_dir = argv[2]
    os.makedirs(out_dir, exist_ok=True)
    for lef in argv[3:]:
        with open(lef) as source:
            lines = source.readlines()
        lengthened = lengthen(lines, length)
        if lengthened == 0:
            sys.exit(f"lengthen_macro_pins: no edge signal pin of {lef} is shorter than {length} um")
        with open(os.path.join(out_dir, os.path.basename(lef)), "w") as target:
            target.writelines(lines)
        print(f"{os.path.basename(lef)}: {lengthened} signal pins drawn {length} um into the macro")


if __name__ == "__main__":
    main(sys.argv)
