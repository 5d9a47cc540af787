#!/usr/bin/env python3
"""Toggles and high time of every RTL signal bit in a window, one table per level instance"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
NET_OPEN = re.compile(r"^\s*\(NET\s*$")
NET_ENTRY = re.compile(r"^\s*\((\S+)((?:\s+\([A-Z][A-Z0-9]\s+\d+\))+)\)\s*$")
STATE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")
CLOSE = re.compile(r"^\s*\)\s*$")
HEADER = re.compile(r'^\s*(//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|VENDOR|VERSION|DATE|DESIGN)\s.*\)|'
                    r'\(DIVIDER\s.*\)|\(TIMESCALE\s+1\s*ps\)|\(DURATION\s+\d+\))\s*$')
SLICE = re.compile(r"^u_slice[0-7]$")


def main():
    saif, scope, start_ns, end_ns, out_dir = sys.argv[1:6]
    scope = scope.split("/")
    window_ps = round((float(end_ns) - float(start_ns)) * 1000)
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    tables = {}
    stack = []
    in_scope = False
    unparsed = []
    duration = None
    with open(saif) as lines:
        for number, line in enumerate(lines, 1):
            if match := INSTANCE.match(line):
                stack.append(("instance", match.group(1)))
                continue
            if NET_OPEN.match(line):
                stack.append(("net", None))
                continue
            if CLOSE.match(line):
                if stack:
                    stack.pop()
                continue
            if match := NET_ENTRY.match(line):
                path = [name for kind, name in stack if kind == "instance"]
                if path[:len(scope)] != scope:
                    continue
                inner = path[len(scope):]
                level = "top"
                if inner and SLICE.match(inner[0]):
                    level, inner = inner[0], inner[1:]
                states = dict((key, int(value)) for key, value in STATE.findall(match.group(2)))
                if "TC" not in states or "T1" not in states:
                    unparsed.append(f"{number}: {line.strip()}")
                    continue
                name = ".".join(inner + [match.group(1).replace("\\", "")])
                tables.setdefault(level, []).append(f"{name} {states['TC']} {states['T1']}\n")
                in_scope = True
                continue
            if match := re.match(r"^\s*\(DURATION\s+(\d+)\)\s*$", line):
                duration = int(match.group(1))
            if HEADER.match(line):
                continue
            unparsed.append(f"{number}: {line.strip()}")

    if unparsed:
        print(f"FAIL saif: {len(unparsed)} lines not understood, first {unparsed[:3]}")
        sys.exit(1)
    if not in_scope:
        print(f"FAIL saif: nothing under {'/'.join(scope)}")
        sys.exit(1)
    # The writer counts from the start of the dump to the end of the run, which the dump's
    # wrapper puts at the end of the window.
    end_ps = round(float(end_ns) * 1000)
    if duration != end_ps:
        print(f"FAIL saif: the dump runs to {duration} ps, the window to {end_ps} ps")
        sys.exit(1)
    # Names are dotted paths inside the level, as synthesis names registers
    # (gen_lane[0].u_lane.state_q[3]).
    for level, rows in sorted(tables.items()):
        (out / f"{level}.act").write_text(f"window_ps {window_ps}\n" + "".join(rows))
        print(f"PASS saif {level}: {len(rows)} signal bits")


if __name__ == "__main__":
    main()
