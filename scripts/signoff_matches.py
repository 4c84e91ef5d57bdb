#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    # A run in progress has emptied its folder and has no report yet.
    report = args.folder / "report.json"
    if not report.is_file():
        sys.exit(f"signoff: no finished run in {args.folder}")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"signoff: cannot read the inputs of {report}: {error}")

    faults = 0
    for path in args.files:
        recorded = inputs.get(str(path))
        if not path.is_file():
            print(f"signoff: {path} is missing")
            faults += 1
        elif recorded is None:
            print(f"signoff: {args.folder} did not read {path}")
            faults += 1
        elif recorded != digest(path):
            print(f"signoff: {path} has changed since {args.folder} read it")
            faults += 1
        else:
            print(f"signoff: {args.folder} read {path} as it is now")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
