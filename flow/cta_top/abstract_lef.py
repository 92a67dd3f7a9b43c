#!/usr/bin/env python3
"""Write the top's run-time copy of a partition's abstract with each obstruction over the whole outline.

The partition owns its layers up to M5 over its whole outline, but the abstract written from its placed
database stops its obstructions where its rows end (2.1 um short of the south edge and 1.1 um of the east
edge on the slice), and the one written from the routed database where its fill ends. The top is routed
against the placed abstract before the partitions are routed, so both are widened to the outline: the
top then never routes over a partition's own layers, and the routed abstract differs from the placed one
only where the pins differ.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_lef.py INPUT OUTPUT")
    text = open(sys.argv[1]).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if len(macros) != 1:
        sys.exit(f"abstract_lef: {sys.argv[1]} has {len(macros)} macros, one expected")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"abstract_lef: {sys.argv[1]} has no SIZE")
    width, height = size.group(1), size.group(2)
    obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.MULTILINE | re.DOTALL)
    if not obs:
        sys.exit(f"abstract_lef: {sys.argv[1]} has no OBS section")
    lines = []
    layers = 0
    for line in obs.group(2).splitlines(keepends=True):
        if re.match(r"\s*LAYER\s+\S+\s*;", line):
            layers += 1
            lines.append(line)
        elif re.match(r"\s*RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;", line):
            lines.append(f"     RECT  0 0 {width} {height} ;\n")
        else:
            sys.exit(f"abstract_lef: unread line in OBS of {sys.argv[1]}: {line.strip()}")
    if layers == 0:
        sys.exit(f"abstract_lef: OBS of {sys.argv[1]} names no layer")
    # one rectangle a layer is enough once each covers the outline
    seen = []
    kept = []
    for line in lines:
        if line.lstrip().startswith("LAYER"):
            kept.append(line)
            seen.append(False)
        elif not seen[-1]:
            kept.append(line)
            seen[-1] = True
    result = text[:obs.start(2)] + "".join(kept) + text[obs.end(2):]
    with open(sys.argv[2], "w") as handle:
        handle.write("# run-time copy of a partition's abstract, written by flow/cta_top/abstract_lef.py: "
                     "obstructions over the whole outline\n")
        handle.write(result)
    print(f"abstract_lef: {macros[0]} {width} x {height} um, {layers} layers obstructed over the outline")


if __name__ == "__main__":
    main()
