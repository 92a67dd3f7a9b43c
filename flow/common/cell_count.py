#!/usr/bin/env python3
"""Count the cells of a synthesized partition from yosys' stat report: flavours, flops, macros and area."""
import re
import sys

ROW = re.compile(r"^\s+(\d+)\s+(\d[0-9.eE+-]*)\s+(\w+)\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py NETLIST STAT")
    netlist, stat = sys.argv[1:]
    rows = []
    with open(stat) as handle:
        for line in handle:
            match = ROW.match(line)
            if match and match.group(3) != "cells":
                rows.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    if not rows:
        sys.exit(f"cell_count: no cell rows in {stat}")

    cells = area = flops = 0
    macros = macro_area = 0
    flavours = {"L": 0, "R": 0, "SL": 0}
    for count, total, name in rows:
        flavour = FLAVOUR.search(name)
        if not flavour:
            macros += count
            macro_area += total
            continue
        cells += count
        area += total
        flavours[flavour.group(1)] += count
        if name.startswith(("DFF", "SDF")):
            flops += count

    print(f"netlist {netlist}")
    print(f"cells {cells}")
    print(f"cell_area_um2 {area:.1f}")
    print(f"flops {flops}")
    print(f"macros {macros}")
    print(f"macro_area_um2 {macro_area:.1f}")
    for flavour, count in flavours.items():
        print(f"share_{flavour.lower()}vt_pct {100.0 * count / cells:.1f}")


if __name__ == "__main__":
    main()
