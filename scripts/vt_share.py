#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a layout or a netlist.

usage: vt_share.py LAYOUT.odb|NETLIST.v
Exit 0 at or under the limit, 1 above it, 2 when the input cannot be read or holds no standard cell.
"""
import os
import pathlib
import re
import subprocess
import sys
import tempfile

LIMIT = 0.32
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

DUMP = r"""
read_db $::env(VT_SHARE_LAYOUT)
set block [ord::get_db_block]
set out [open $::env(VT_SHARE_DUMP) w]
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  puts $out "[$master getName]\t[$master getType]\t$area"
}
puts $out "END"
close $out
"""


class InputError(Exception):
    pass


# one (master, type, area) per instance; a netlist gives no type and no area
def layout_cells(path):
    with tempfile.TemporaryDirectory(prefix="checks_vt_share.") as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        dump = pathlib.Path(scratch) / "cells.txt"
        script.write_text(DUMP)
        env = dict(os.environ, VT_SHARE_LAYOUT=str(path), VT_SHARE_DUMP=str(dump))
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                env=env, capture_output=True, text=True, timeout=600)
        lines = dump.read_text().splitlines() if dump.is_file() else []
        if result.returncode != 0 or not lines or lines[-1] != "END":
            raise InputError(f"openroad could not read it:\n{(result.stdout + result.stderr)[-1500:]}")
    cells = []
    for line in lines[:-1]:
        master, kind, area = line.split("\t")
        cells.append((master, kind, float(area)))
    return cells


def netlist_cells(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
        if match and match.group(1) not in keywords:
            cells.append((match.group(1), "", 0.0))
    return cells


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        sys.exit(2)
    path = pathlib.Path(sys.argv[1])
    try:
        if not path.is_file():
            raise InputError("no such file")
        if path.suffix == ".odb":
            cells = layout_cells(path.resolve())
        elif path.suffix == ".v":
            cells = netlist_cells(path)
        else:
            raise InputError("neither .odb nor .v")
    except (InputError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"vt_share: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)

    kit_cells = [(master, kind, area) for master, kind, area in cells if STANDARD_CELL.search(master)]
    standard = [(master, area) for master, kind, area in kit_cells
                if not PHYSICAL_ONLY.match(master) and kind not in PHYSICAL_TYPES]
    if not standard:
        print(f"vt_share: FAIL {path} holds no standard cell")
        sys.exit(2)
    counts = {"R": 0, "L": 0, "SL": 0}
    areas = {"R": 0.0, "L": 0.0, "SL": 0.0}
    for master, area in standard:
        flavour = STANDARD_CELL.search(master).group(1)
        counts[flavour] += 1
        areas[flavour] += area
    share = counts["SL"] / len(standard)
    breakdown = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("L", "R", "SL"))
    print(f"vt_share: {len(standard)} standard cells ({breakdown}), {len(kit_cells) - len(standard)} fill, tap "
          f"and decap cells and {len(cells) - len(kit_cells)} macros left out")
    total_area = sum(areas.values())
    if total_area > 0:
        print(f"vt_share: SLVT area {areas['SL']:.1f} of {total_area:.1f} um2, {100 * areas['SL'] / total_area:.1f}%")
    verdict = "FAIL" if share > LIMIT else "pass"
    print(f"vt_share: {verdict} SLVT share {100 * share:.1f}% of cells (limit {100 * LIMIT:.0f}%)")
    sys.exit(1 if share > LIMIT else 0)


if __name__ == "__main__":
    main()
