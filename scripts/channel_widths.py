#!/usr/bin/env python3
"""Channels between the partition strips of the top, their east edges and their overlaps.

usage: channel_widths.py LAYOUT.odb | LAYOUT.def LEF...
A DEF needs the technology LEF, a LEF with its rows' site and the partitions' LEFs.
Exit 0 when every target is met, 1 on a miss, 2 when the layout cannot be read or holds no strip of the list.
"""
import os
import pathlib
import subprocess
import sys
import tempfile

STRIPS = ["u_slice0", "u_slice1", "u_elig", "u_slice2", "u_slice3"]
MAX_CHANNEL_UM = 10.0
TOLERANCE_UM = 0.001

DUMP = r"""
set layout $::env(CHANNEL_LAYOUT)
if {[string match *.def $layout]} {
  foreach lef $::env(CHANNEL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc box {b} {
  global unit
  return [format "%.4f\t%.4f\t%.4f\t%.4f" [expr {[$b xMin] / $unit}] [expr {[$b yMin] / $unit}] \
    [expr {[$b xMax] / $unit}] [expr {[$b yMax] / $unit}]]
}
set out [open $::env(CHANNEL_DUMP) w]
puts $out "DIE\t[box [$block getDieArea]]"
puts $out "CORE\t[box [$block getCoreArea]]"
puts $out "ROWS\t[llength [$block getRows]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "STRIP\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]"
  }
}
puts $out "END"
close $out
"""


class InputError(Exception):
    pass


def read_layout(path, lefs):
    with tempfile.TemporaryDirectory(prefix="checks_channels.") as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        dump = pathlib.Path(scratch) / "layout.txt"
        script.write_text(DUMP)
        env = dict(os.environ, CHANNEL_LAYOUT=str(path), CHANNEL_DUMP=str(dump),
                   CHANNEL_LEFS=" ".join(str(lef) for lef in lefs))
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                env=env, capture_output=True, text=True, timeout=600)
        lines = dump.read_text().splitlines() if dump.is_file() else []
        if result.returncode != 0 or not lines or lines[-1] != "END":
            raise InputError(f"openroad could not read it:\n{(result.stdout + result.stderr)[-1500:]}")
    layout = {"strips": {}}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] in ("DIE", "CORE"):
            layout[fields[0].lower()] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "ROWS":
            layout["rows"] = int(fields[1])
        elif fields[0] == "STRIP":
            layout["strips"][fields[1]] = (fields[2], fields[3], tuple(float(value) for value in fields[4:8]))
    return layout


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        sys.exit(2)
    path = pathlib.Path(sys.argv[1])
    lefs = [pathlib.Path(lef) for lef in sys.argv[2:]]
    try:
        if not path.is_file():
            raise InputError("no such file")
        if path.suffix == ".def":
            if not lefs:
                raise InputError("a DEF needs its LEFs")
            for lef in lefs:
                if not lef.is_file():
                    raise InputError(f"no LEF {lef}")
        elif path.suffix != ".odb" or lefs:
            raise InputError("expected LAYOUT.odb, or LAYOUT.def with its LEFs")
        layout = read_layout(path.resolve(), [lef.resolve() for lef in lefs])
        missing = [name for name in STRIPS if name not in layout["strips"]]
        if missing:
            raise InputError(f"no macro instance {' '.join(missing)}")
        if not layout.get("rows"):
            raise InputError("no rows, so no core area")
    except (InputError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"channel_widths: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)

    missed = False

    def verdict(failed, text):
        nonlocal missed
        missed = missed or failed
        print(f"channel_widths: {'FAIL' if failed else 'pass'} {text}")

    core_east = layout["core"][2]
    boxes = {name: layout["strips"][name][2] for name in STRIPS}
    print(f"channel_widths: core {layout['core'][0]:.3f} {layout['core'][1]:.3f} {layout['core'][2]:.3f} "
          f"{layout['core'][3]:.3f} um")
    for name in STRIPS:
        master, status, (x0, y0, x1, y1) = layout["strips"][name]
        print(f"channel_widths: strip {name:8} {master} {status} x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um")

    # north to south, each strip wholly above the next
    order = sorted(STRIPS, key=lambda name: -boxes[name][3])
    verdict(order != STRIPS, f"order north to south: {' '.join(order)}")
    for north, south in zip(STRIPS, STRIPS[1:]):
        width = boxes[north][1] - boxes[south][3]
        verdict(width > MAX_CHANNEL_UM + TOLERANCE_UM or width < -TOLERANCE_UM,
                f"channel {north} to {south}: {width:.3f} um (limit {MAX_CHANNEL_UM:.0f})")

    for index, first in enumerate(STRIPS):
        for second in STRIPS[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > TOLERANCE_UM and overlap_y > TOLERANCE_UM:
                verdict(True, f"{first} and {second} overlap by {overlap_x:.3f} x {overlap_y:.3f} um")

    for name in STRIPS:
        gap = core_east - boxes[name][2]
        verdict(abs(gap) > TOLERANCE_UM, f"{name} east edge {gap:.3f} um from the core's east edge")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
