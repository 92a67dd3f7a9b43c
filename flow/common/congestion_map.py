#!/usr/bin/env python3
"""Sum a global-route congestion report into windows, to show where the overflow lies.

usage: congestion_map.py REPORT [WINDOW_X WINDOW_Y]
"""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 4):
        sys.exit("usage: congestion_map.py REPORT [WINDOW_X WINDOW_Y]")
    width, height = (float(sys.argv[2]), float(sys.argv[3])) if len(sys.argv) == 4 else (20.0, 6.0)
    text = open(sys.argv[1]).read()
    entries = text.split("violation type: ")[1:]
    grid = collections.Counter()
    blocked = 0
    total = 0
    for entry in entries:
        found = re.search(r"capacity:(\d+) usage:(\d+) overflow:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not found or not box:
            sys.exit(f"unparsed entry: {entry[:120]!r}")
        capacity, _, overflow = map(int, found.groups())
        x, y = float(box.group(1)), float(box.group(2))
        total += overflow
        if capacity == 0:
            blocked += overflow
        grid[(int(x // width), int(y // height))] += overflow
    print(f"overflow {total}, of it {blocked} where the capacity is zero")
    if not grid:
        return
    columns = max(key[0] for key in grid) + 1
    print("  y \\ x " + "".join(f"{int(column * width):6d}" for column in range(columns)))
    for row in sorted({key[1] for key in grid}, reverse=True):
        print(f"{row * height:7.0f} " + "".join(f"{grid.get((column, row), 0):6d}" for column in range(columns)))


if __name__ == "__main__":
    main()
