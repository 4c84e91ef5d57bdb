#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

# A netlist must show that it is whole before its search counts.
SHAPES = {
    ".v": (re.compile(r"^\s*module\s", re.M), re.compile(r"^\s*endmodule\b", re.M)),
    ".def": (re.compile(r"^\s*COMPONENTS\s+\d+", re.M), re.compile(r"^\s*END\s+DESIGN\b", re.M)),
}


def read(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read(), Path(path.stem).suffix
    return path.read_text(errors="replace"), path.suffix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--withdrawn", default="fakeram_256x128")
    parser.add_argument("--replacement", default="fakeram_256x64")
    args = parser.parse_args()

    withdrawn = re.compile(rf"\b{re.escape(args.withdrawn)}\b")
    replacement = re.compile(rf"\b{re.escape(args.replacement)}\b")
    faults = 0
    for path in args.netlists:
        if not path.is_file():
            print(f"FAIL {path}: missing")
            faults += 1
            continue
        text, kind = read(path)
        if kind not in SHAPES:
            print(f"FAIL {path}: not a Verilog or DEF netlist")
            faults += 1
            continue
        start, end = SHAPES[kind]
        if not start.search(text) or not end.search(text):
            print(f"FAIL {path}: empty or cut short")
            faults += 1
            continue
        lines = [number for number, line in enumerate(text.splitlines(), 1) if withdrawn.search(line)]
        if lines:
            print(f"FAIL {path}: {args.withdrawn} on {len(lines)} lines, first at line {lines[0]}")
            faults += 1
            continue
        print(f"ok   {path}: no {args.withdrawn}, {len(replacement.findall(text))} mentions of {args.replacement}")

    checked = len(args.netlists)
    print(f"{checked - faults} passed, {faults} failed")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
