#!/usr/bin/env python3
"""Checks that every hand-off view of a level is there and is of its kind.

Usage: check_views.py LEVEL FILE...

Each file must exist, hold more than its header and begin as its format does. A Liberty,
LEF or Verilog view must also name the level's cell, and no pin of an abstract may lie under
an obstruction of its own layer, where the level above could not reach it.
"""
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"
HEAD_BYTES = 1 << 20
CHUNK_BYTES = 1 << 24
BIN = 2.0


def head(path):
    with open(path, "rb") as view:
        return view.read(HEAD_BYTES)


def contains(path, pattern):
    """Whether the file holds a match of the pattern, read in overlapping chunks."""
    overlap = b""
    with open(path, "rb") as view:
        while True:
            chunk = view.read(CHUNK_BYTES)
            if not chunk:
                return False
            if re.search(pattern, overlap + chunk, re.M):
                return True
            overlap = chunk[-4096:]


def covered_pins(path):
    """Pins of a one-macro LEF whose every shape overlaps an obstruction of its layer."""
    pins, obstructions = {}, {}
    pin = layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "OBS":
                inside = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and (pin is not None or inside):
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pins.setdefault(pin, []).append((layer, rect))
                else:
                    obstructions.setdefault(layer, {}).setdefault(int(rect[0] // BIN), []).append(rect)
                    for column in range(int(rect[0] // BIN) + 1, int(rect[2] // BIN) + 1):
                        obstructions[layer].setdefault(column, []).append(rect)

    def blocked(layer, rect):
        bins = obstructions.get(layer, {})
        for column in range(int(rect[0] // BIN), int(rect[2] // BIN) + 1):
            for other in bins.get(column, ()):
                if rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]:
                    return True
        return False

    return len(pins), sorted(name for name, shapes in pins.items()
                             if all(blocked(layer, rect) for layer, rect in shapes))


def problem(level, path):
    try:
        text = head(path)
    except FileNotFoundError:
        return "missing"
    except OSError as error:
        return f"unreadable ({error.strerror or error})"
    if not text:
        return "empty"
    name = re.escape(level.encode())
    if path.endswith(".gds"):
        if not text.startswith(GDS_HEADER) or len(text) < 1024:
            return "no GDS header or no structure"
    elif path.endswith(".lef"):
        if not re.search(rb"^MACRO " + name + rb"\s", text, re.M):
            return f"no MACRO {level}"
        if not re.search(rb"^\s*PIN ", text, re.M):
            return "no PIN"
        count, covered = covered_pins(path)
        if covered:
            return f"{len(covered)} of {count} pins under an obstruction of their layer ({', '.join(covered[:3])} ...)"
    elif path.endswith(".lib"):
        if not re.search(rb"^\s*library\s*\(", text, re.M):
            return "no library group"
        if not contains(path, rb"cell\s*\(\s*\"?" + name + rb"\"?\s*\)"):
            return f"no cell {level}"
        if not contains(path, rb"related_pin\s*:"):
            return "no timing arc"
    elif path.endswith(".v"):
        if not re.search(rb"^module " + name + rb"\b", text, re.M):
            return f"no module {level}"
        if not contains(path, rb"_ASAP7_75t_"):
            return "no kit cell"
    elif path.endswith(".spef"):
        if not text.startswith(b"*SPEF"):
            return "no SPEF header"
        if not re.search(rb'^\*DESIGN "' + name + rb'"', text, re.M):
            return f"not the SPEF of {level}"
        if not contains(path, rb"^\*D_NET "):
            return "no net"
    elif path.endswith(".sdc"):
        if not re.search(rb"^create_clock\b", text, re.M):
            return "no clock"
    else:
        return "of no known view format"
    return None


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    level, paths = argv[1], argv[2:]
    failed = 0
    for path in paths:
        reason = problem(level, path)
        if reason:
            print(f"FAIL {path}: {reason}")
            failed += 1
    if failed:
        print(f"FAIL {level}: {failed} of {len(paths)} views missing or wrong")
        return 1
    print(f"PASS {level}: {len(paths)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
