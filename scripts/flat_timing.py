#!/usr/bin/env python3
"""Flat timing of the top with every partition read as its netlist, and the clock arrivals across the levels.

usage: flat_timing.py --top TOP.v --slice SLICE.v --elig ELIG.v (--spef NAME[:CORNER]=FILE ... | --no-spef)
                      [--sdc MODE=FILE] [--modes MODE ...] [--corners CORNER ...] [--out DIR] [--timeout SECONDS]
                      [--jobs 1|2]
NAME is top, u_slice0 to u_slice3 or u_elig, and every one of them needs a SPEF.
Exit 0 when every mode and corner meets timing and the clock targets, 1 on a miss, 2 when a session cannot run
or its inputs are incomplete.
"""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
INSTANCES = ["u_slice0", "u_slice1", "u_elig", "u_slice2", "u_slice3"]
SPEF_NAMES = ["top"] + INSTANCES
UNANNOTATED_LIMIT = 0.02
TAP_SPREAD_PS = 20.0
WINDOW_PS = (270.0, 350.0)
INSERTION_PS = 595.0
SKEW_PS = 100.0
# the window, the insertion and the skew are budgets of the slow corner; the spread holds at both
BUDGET_CORNER = "ss"
SPEF_WARNING = re.compile(r"^Warning \d+: .*\.spef line \d+.*$", re.M)
STA_ERROR = re.compile(r"^Error\b.*$", re.M)


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(usage="\n".join(__doc__.strip().splitlines()[2:5]).removeprefix("usage: "))
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--slice", required=True, type=pathlib.Path)
    parser.add_argument("--elig", required=True, type=pathlib.Path)
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--no-spef", action="store_true")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "ff"])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
    return parser.parse_args()


def existing(path, what):
    if not path.is_file():
        raise InputError(f"missing {what}: {path}")
    return path.resolve()


# {(name, corner): file}; a file without a corner serves both
def spef_files(arguments):
    if arguments.no_spef:
        if arguments.spef:
            raise InputError("--spef and --no-spef together")
        return {}
    files = {}
    for entry in arguments.spef:
        match = re.fullmatch(r"([\w]+)(?::(ss|ff))?=(.+)", entry)
        if not match or match.group(1) not in SPEF_NAMES:
            raise InputError(f"--spef {entry}: expected NAME[:CORNER]=FILE with NAME one of {' '.join(SPEF_NAMES)}")
        name, corner, path = match.groups()
        for each in [corner] if corner else arguments.corners:
            files[(name, each)] = existing(pathlib.Path(path), f"SPEF of {name}")
    for name in SPEF_NAMES:
        for corner in arguments.corners:
            if (name, corner) not in files:
                raise InputError(f"missing SPEF of {name} at {corner} (give --spef {name}=FILE)")
    return files


def sdc_files(arguments):
    files = {mode: ROOT / f"constraints/cta_top.{mode}.sdc" for mode in arguments.modes}
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        if mode not in files or not path:
            raise InputError(f"--sdc {entry}: expected MODE=FILE for one of the modes {' '.join(arguments.modes)}")
        files[mode] = pathlib.Path(path)
    return {mode: existing(path, f"SDC of {mode}") for mode, path in files.items()}


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run_session(mode, corner, netlists, spefs, sdc, out, timeout):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    pairs = []
    for name in SPEF_NAMES:
        if (name, corner) in spefs:
            pairs += [name, spefs[(name, corner)]]
    env = dict(os.environ, FLAT_ROOT=str(ROOT), FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
               FLAT_SDC=str(sdc), FLAT_NETLISTS=tcl_list(netlists), FLAT_SPEFS=tcl_list(pairs),
               FLAT_CLOCKS="1" if mode == "func" else "0")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")]
    log = folder / "session.log"
    try:
        result = subprocess.run(command, env=env, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else expired.stdout or ""
        status = f"time-out after {timeout} s"
    except OSError as error:
        output, status = "", f"sta could not start: {error}"
    log.write_text(output)
    return folder, status, output


def read_records(path):
    records = []
    if path.is_file():
        for line in path.read_text().splitlines():
            if line:
                records.append(line.split("\t"))
    return records


# lines of the verdict, whether the session could not run or missed, and what it measured
def judge_session(mode, corner, folder, status, output, with_spef):
    label = f"{mode} {corner}"
    lines = []
    broken = False
    missed = False

    def broken_line(text):
        nonlocal broken
        broken = True
        lines.append(f"flat_timing: ERROR {label}: {text}")

    def verdict(failed, text):
        nonlocal missed
        missed = missed or failed
        lines.append(f"flat_timing: {'FAIL' if failed else 'pass'} {label} {text}")

    records = read_records(folder / "result.txt")
    if status != 0:
        broken_line(f"sta session ended with {status}")
    errors = STA_ERROR.findall(output)
    for error in errors[:5]:
        broken_line(error)
    if not records or records[-1] != ["END"]:
        broken_line(f"the session did not finish (see {folder / 'session.log'})")
    spef_warnings = list(dict.fromkeys(SPEF_WARNING.findall(output)))
    if spef_warnings:
        broken_line(f"{len(spef_warnings)} SPEF lines not read, first: {spef_warnings[0]}")

    values = {}
    for record in records:
        kind = record[0]
        if kind == "UNLINKED":
            broken_line(f"{record[2]} instances of {record[1]} have no Liberty view")
        elif kind == "PARTITION":
            if record[2] not in ("cta_slice", "cta_elig"):
                broken_line(f"{record[1]} is {record[2]}, not the netlist of its partition")
            elif int(record[3]) == 0:
                broken_line(f"{record[1]} holds no cell")
        elif kind == "PATH":
            values.setdefault(f"path_{record[1]}", []).append(record[2:])
        else:
            values[kind] = record[1:]

    if "PARTITION" not in {record[0] for record in records} and records:
        broken_line("no partition was checked")
    if "LEAVES" in values:
        cells, physical = values["LEAVES"]
        lines.append(f"flat_timing: {label} {cells} leaf cells, {physical} of them fill, taps and decaps "
                     "without timing")
    if with_spef and "DRIVERS" in values and "UNANNOTATED" in values:
        drivers = int(values["DRIVERS"][0])
        unannotated = int(values["UNANNOTATED"][0]) + int(values["UNANNOTATED"][1])
        share = unannotated / drivers if drivers else 1.0
        text = (f"{unannotated} of {drivers} drivers without parasitics ({100 * share:.2f}%, "
                f"limit {100 * UNANNOTATED_LIMIT:.0f}%, listed in {folder / 'unannotated.txt'})")
        if share > UNANNOTATED_LIMIT:
            broken_line(text)
        else:
            lines.append(f"flat_timing: {label} {text}")
    elif not with_spef:
        lines.append(f"flat_timing: {label} no parasitics read (--no-spef), wires count as zero")

    for check in ("SETUP", "HOLD"):
        if check not in values:
            continue
        wns, tns = (float(value) for value in values[check])
        verdict(wns < 0, f"{check.lower()} WNS {wns:.1f} ps TNS {tns:.1f} ps")
        for rank, slack, endpoint in values.get(f"path_{check.lower()}", [])[:3]:
            lines.append(f"flat_timing:   {check.lower()} {rank}: {float(slack):.1f} ps at {endpoint}")
    return lines, broken, missed, values


def judge_clocks(corner, folder):
    lines = []
    missed = False
    broken = False
    records = read_records(folder / "clock.txt")

    def verdict(failed, text):
        nonlocal missed
        missed = missed or failed
        lines.append(f"clock_arrivals: {'FAIL' if failed else 'pass'} {corner} {text}")

    taps = [record for record in records if record[0] == "TAP"]
    trees = {record[2]: record for record in records if record[0] == "TREE"}
    if len(taps) != len(INSTANCES) + 1 or set(trees) != set(INSTANCES) | {"top"}:
        lines.append(f"clock_arrivals: ERROR {corner}: the session measured {len(taps)} taps and the trees "
                     f"{' '.join(sorted(trees)) or 'none'}")
        return lines, True, missed
    for record in records:
        if record[0] == "UNCLOCKED":
            broken = True
            lines.append(f"clock_arrivals: ERROR {corner}: no arrival of clk at {record[3]}")

    arrivals = []
    for _kind, _corner, _tree, tap, arrival, at in taps:
        arrivals.append(float(arrival))
        lines.append(f"clock_arrivals: {corner} tap {tap:18} {float(arrival):7.1f} ps (at {at})")
    spread = max(arrivals) - min(arrivals)
    verdict(spread > TAP_SPREAD_PS, f"tap spread {spread:.1f} ps (limit {TAP_SPREAD_PS:.0f})")

    budget = corner == BUDGET_CORNER
    earliest = min(float(record[5]) for record in trees.values())
    latest = max(float(record[7]) for record in trees.values())
    for tree in INSTANCES + ["top"]:
        _kind, _corner, _tree, count, tap, low, mean, high = trees[tree]
        tap, low, mean, high = float(tap), float(low), float(mean), float(high)
        text = (f"tree {tree:8} from its tap: min {low - tap:.1f} mean {mean - tap:.1f} max {high - tap:.1f} ps "
                f"over {count} clock pins")
        if budget:
            verdict(low - tap < WINDOW_PS[0] or high - tap > WINDOW_PS[1],
                    f"{text} (window {WINDOW_PS[0]:.0f} to {WINDOW_PS[1]:.0f})")
        else:
            lines.append(f"clock_arrivals: {corner} {text}")
        if budget:
            ends = {record[0]: record[3:] for record in records
                    if record[0] in ("EARLIEST", "LATEST") and record[2] == tree}
            first, last = ends["EARLIEST"], ends["LATEST"]
            lines.append(f"clock_arrivals:   {tree} earliest {first[0]} {float(first[1]):.1f} ps, "
                         f"latest {last[0]} {float(last[1]):.1f} ps")
    text_insertion = f"insertion from the clock port at most {latest:.1f} ps"
    text_skew = f"skew across the levels {latest - earliest:.1f} ps"
    if budget:
        verdict(latest > INSERTION_PS, f"{text_insertion} (limit {INSERTION_PS:.0f})")
        verdict(latest - earliest > SKEW_PS, f"{text_skew} (limit {SKEW_PS:.0f})")
    else:
        lines.append(f"clock_arrivals: {corner} {text_insertion}")
        lines.append(f"clock_arrivals: {corner} {text_skew}")
    return lines, broken, missed


def main():
    arguments = parse_arguments()
    try:
        netlists = [existing(arguments.top, "top netlist"), existing(arguments.slice, "cta_slice netlist"),
                    existing(arguments.elig, "cta_elig netlist")]
        netlists = list(dict.fromkeys(netlists))
        spefs = spef_files(arguments)
        sdcs = sdc_files(arguments)
    except InputError as error:
        print(f"flat_timing: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {session: pool.submit(run_session, *session, netlists, spefs, sdcs[session[0]], out,
                                        arguments.timeout) for session in sessions}
    broken = False
    missed = False
    summary = []
    rows = []
    for (mode, corner), future in futures.items():
        folder, status, output = future.result()
        lines, session_broken, session_missed, values = judge_session(mode, corner, folder, status, output,
                                                                      bool(spefs))
        if mode == "func" and not session_broken:
            clock_lines, clock_broken, clock_missed = judge_clocks(corner, folder)
            lines += clock_lines
            session_broken |= clock_broken
            session_missed |= clock_missed
        broken |= session_broken
        missed |= session_missed
        summary += lines
        setup = values.get("SETUP", ["nan", "nan"])
        hold = values.get("HOLD", ["nan", "nan"])
        state = "ERROR" if session_broken else "FAIL" if session_missed else "pass"
        rows.append(f"{mode:6} {corner:6} {float(setup[0]):9.1f} {float(setup[1]):11.1f} "
                    f"{float(hold[0]):9.1f} {float(hold[1]):11.1f}  {state}")
    if "func" not in arguments.modes:
        summary.append("clock_arrivals: not measured, as they are taken in the func mode")
    for line in summary:
        print(line)

    verdict = "ERROR" if broken else "FAIL" if missed else "pass"
    table = ["mode   corner  setup WNS   setup TNS  hold WNS    hold TNS  verdict", *rows]
    inputs = [f"netlist {path}" for path in netlists]
    inputs += [f"spef {name}:{corner} {path}" for (name, corner), path in sorted(spefs.items())] or ["spef none"]
    inputs += [f"sdc {mode} {path}" for mode, path in sdcs.items()]
    (out / "summary.txt").write_text("\n".join(["Flat timing of cta_top, slack in ps", "", *table, "", *inputs, "",
                                                *summary, "", f"flat_timing: {verdict}"]) + "\n")
    print(f"flat_timing: {verdict}, reports in {out}")
    sys.exit(2 if broken else 1 if missed else 0)


if __name__ == "__main__":
    main()
