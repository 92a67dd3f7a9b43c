#!/usr/bin/env python3
"""Run one stage's script in openroad, keep its log and fail on the warnings that the flow treats as errors."""
import os
import pathlib
import re
import subprocess
import sys
import time

# a name in the constraints that matches nothing, or a Tcl error that openroad only reports
FAILING = [
    re.compile(r"\[WARNING STA-\d+\] (port|pin|cell|instance|net|clock|library) '[^']*' not found"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"^Error: ", re.MULTILINE),
]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: run_stage.py STAGE SCRIPT [OUTPUT...]")
    stage, script, outputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    build = pathlib.Path(os.environ["BUILD_DIR"])
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    log = logs / f"{stage}.log"
    threads = os.environ.get("PARTITION_THREADS", "4")
    env = dict(os.environ, STAGE=stage)

    # openroad reads its command file as it goes, so it gets a one-line file that sources the script whole
    entry = logs / f"{stage}.tcl"
    entry.write_text(f"source {{{pathlib.Path(script).resolve()}}}\n")

    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-threads", threads, str(entry)],
            stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=build)
    seconds = time.time() - start
    text = log.read_text(errors="replace")

    problems = []
    if result.returncode != 0:
        problems.append(f"openroad exited with {result.returncode}")
    for pattern in FAILING:
        problems += [match.group(0) for match in pattern.finditer(text)][:20]
    (logs / f"{stage}.seconds").write_text(f"{seconds:.0f}\n")

    if problems:
        for output in outputs:
            pathlib.Path(output).unlink(missing_ok=True)
        print(f"{stage}: failed after {seconds:.0f} s, see {log}")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)
    print(f"{stage}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
