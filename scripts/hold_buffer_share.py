#!/usr/bin/env python3
"""Area of the hold buffers as a share of the standard-cell area of a layout.

usage: hold_buffer_share.py LAYOUT.odb
Exit 0 at or under the limit, 1 above it, 2 when the database cannot be read or holds no standard cell.
"""
import os
import pathlib
import re
import subprocess
import sys
import tempfile

LIMIT = 0.10
# cells inserted for hold: the resizer's hold<N> (hold_<N> in some releases), the ECO's delay cells
# eco_hold_<N> and the top sizing stage's eco_size_hold_<N>
HOLD_BUFFER = re.compile(r"^(hold_?|eco_hold_|eco_size_hold_)\d+$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}

DUMP = r"""
read_db $::env(HOLD_SHARE_LAYOUT)
set block [ord::get_db_block]
set out [open $::env(HOLD_SHARE_DUMP) w]
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  puts $out "[$inst getName]\t[$master getName]\t[$master getType]\t$area"
}
puts $out "END"
close $out
"""


def read_layout(path):
    with tempfile.TemporaryDirectory(prefix="checks_hold_share.") as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        dump = pathlib.Path(scratch) / "cells.txt"
        script.write_text(DUMP)
        env = dict(os.environ, HOLD_SHARE_LAYOUT=str(path), HOLD_SHARE_DUMP=str(dump))
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                env=env, capture_output=True, text=True, timeout=600)
        lines = dump.read_text().splitlines() if dump.is_file() else []
        if result.returncode != 0 or not lines or lines[-1] != "END":
            raise RuntimeError(f"openroad could not read it:\n{(result.stdout + result.stderr)[-1500:]}")
    cells = []
    for line in lines[:-1]:
        name, master, kind, area = line.split("\t")
        cells.append((name, master, kind, float(area)))
    return cells


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        sys.exit(2)
    path = pathlib.Path(sys.argv[1])
    try:
        if not path.is_file() or path.suffix != ".odb":
            raise RuntimeError("no .odb file")
        cells = read_layout(path.resolve())
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"hold_buffer_share: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)

    standard = [(name, master, area) for name, master, kind, area in cells
                if kind.startswith("CORE") and kind not in PHYSICAL_TYPES and not PHYSICAL_ONLY.match(master)]
    total = sum(area for _name, _master, area in standard)
    if not standard or total <= 0:
        print(f"hold_buffer_share: FAIL {path} holds no standard cell")
        sys.exit(2)
    hold = [(name, master, area) for name, master, area in standard if HOLD_BUFFER.match(name.split("/")[-1])]
    hold_area = sum(area for _name, _master, area in hold)
    share = hold_area / total
    print(f"hold_buffer_share: {len(hold)} hold buffers of {len(standard)} standard cells, {hold_area:.2f} of "
          f"{total:.2f} um2 (fill, taps and decaps left out)")
    verdict = "FAIL" if share > LIMIT else "pass"
    print(f"hold_buffer_share: {verdict} hold buffer area {100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
    sys.exit(1 if share > LIMIT else 0)


if __name__ == "__main__":
    main()
