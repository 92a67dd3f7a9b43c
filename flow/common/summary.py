#!/usr/bin/env python3
"""Summarize a partition's build: cells and flavours after each stage, timing per corner, run times."""
import json
import pathlib
import re
import sys

TIMING = re.compile(r"^timing: (\S+) (ss|ff) setup wns (\S+) tns (\S+) hold wns (\S+) ps")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def cell_mix(path):
    usage = json.loads(path.read_text())["cell_usage_info"]
    cells = taps = 0
    area = 0.0
    flavours = {"L": 0, "R": 0, "SL": 0}
    for entry in usage:
        flavour = FLAVOUR.search(entry["name"])
        if not flavour:
            continue
        if entry["name"].startswith("TAPCELL"):
            taps += entry["count"]
            continue
        cells += entry["count"]
        area += entry["count"] * entry["area"]
        flavours[flavour.group(1)] += entry["count"]
    return cells, taps, area, flavours


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: summary.py BUILD_DIR")
    build = pathlib.Path(sys.argv[1])
    lines = []
    synth = build / "synth_cells.txt"
    if synth.is_file():
        values = dict(line.split(" ", 1) for line in synth.read_text().splitlines())
        lines.append(f"synthesis: {values['cells']} cells, {values['flops']} flops, {values['cell_area_um2']} um2, "
                     f"SLVT {values['share_slvt_pct']}%")
    for stage in ("floorplan", "global_place", "place"):
        log = build / "logs" / f"{stage}.log"
        if not log.is_file():
            continue
        seconds = build / "logs" / f"{stage}.seconds"
        took = seconds.read_text().strip() if seconds.is_file() else "?"
        lines.append(f"{stage}: {took} s")
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("outline:", "floorplan:", "scan: chain", "timing:")):
                lines.append(f"  {line}")
        cells = build / "reports" / f"{stage}.cells"
        if cells.is_file():
            count, taps, area, flavours = cell_mix(cells)
            lines.append(f"  cells {count} (+{taps} taps), {area:.0f} um2, SLVT {100.0 * flavours['SL'] / count:.1f}%, "
                         f"LVT {100.0 * flavours['L'] / count:.1f}%, RVT {100.0 * flavours['R'] / count:.1f}%")
    if not lines:
        sys.exit(f"summary: nothing built in {build}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
