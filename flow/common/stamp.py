#!/usr/bin/env python3
"""Write a content stamp of a stage's inputs, touching it only when the content changes."""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that count as inputs")
    args = parser.parse_args()

    lines = []
    for text in args.text:
        lines.append("text " + hashlib.sha256(text.encode()).hexdigest())
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    content = "\n".join(lines) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
