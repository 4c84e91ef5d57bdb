#!/usr/bin/env python3
"""Compare the results of the project's own checks with the open rows of signoff/pending."""
import argparse
import re
import sys


def read_results(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or fields[1] not in ("PASS", "FAIL"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            results[fields[0]] = fields[1]
    return results


def read_own_rows(path):
    rows = {}
    try:
        handle = open(path)
    except FileNotFoundError:
        return rows
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"(\S+)\s+(\S.*)$", text)
            if not match:
                sys.exit(f"{path}:{number}: a row needs a key and a reason")
            key, reason = match.groups()
            if ":" not in key:
                rows[key] = reason
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="one line 'TARGET PASS|FAIL' for each own check that was run")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--subset", action="store_true", help="rows of checks that were not run are left alone")
    parser.add_argument("--release", action="store_true", help="an open check fails too")
    args = parser.parse_args()

    results = read_results(args.results)
    rows = read_own_rows(args.pending)
    if not results:
        sys.exit(f"{args.results}: no check was run")

    errors = 0
    for check, result in results.items():
        if result == "PASS" and check in rows:
            print(f"FAIL  {check}: passed, so its row in {args.pending} must be removed")
            errors += 1
        elif result == "PASS":
            print(f"PASS  {check}")
        elif check in rows:
            print(f"OPEN  {check}: {rows[check]}")
        else:
            print(f"FAIL  {check}: failed and has no row in {args.pending}")
            errors += 1
    for key in rows:
        if key not in results and not args.subset:
            print(f"FAIL  {key}: row in {args.pending} names no check of this run")
            errors += 1

    opened = sum(1 for check, result in results.items() if result == "FAIL" and check in rows)
    if opened and args.release:
        print(f"FAIL  {opened} own checks are open, and a release run allows none")
        errors += 1
    passed = sum(1 for result in results.values() if result == "PASS")
    print(f"own checks: {passed} passed, {opened} open, {errors} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
