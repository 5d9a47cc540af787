#!/usr/bin/env python3
"""Router DRC count of a routed level, held against the pending list."""
import collections
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: router_drc.py LEVEL DRC_REPORT PENDING")
        return 2
    level, report, pending = sys.argv[1:]
    key = f"{level}-router-drc"

    # A missing or unreadable report fails, as does any line the count cannot place
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        print(f"FAIL {key}: {error}")
        return 1
    counts = collections.Counter()
    for line in lines:
        if line.startswith("violation type:"):
            counts[line.split(":", 1)[1].strip()] += 1
        elif not re.match(r"^\s+(srcs|bbox|comment)\b|^\s*$", line):
            print(f"FAIL {key}: unparsed line in {report}: {line[:80]}")
            return 1

    total = sum(counts.values())
    for kind, count in counts.most_common():
        print(f"  {count:7d}  {kind}")

    listed = False
    try:
        for row in open(pending):
            if row.split() and row.split()[0] == key:
                listed = True
    except OSError:
        pass

    if total == 0:
        if listed:
            print(f"FAIL {key}: no violations, remove the pending row")
            return 1
        print(f"PASS {key}: no router violations")
        return 0
    if listed:
        print(f"OPEN {key}: {total} router violations, listed in {pending}")
        return 0
    print(f"FAIL {key}: {total} router violations in {report}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
