#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_PIN = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class DefError(Exception):
    pass


# DEF READING

def statements(text):
    return [statement.split() for statement in text.split(";")]


def read_def(path):
    if not path.is_file():
        raise DefError(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path} lacks its UNITS, DIEAREA or PINS section")

    pins = []
    for words in statements(section.group(2)):
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"{path}: cannot read the pin statement '{' '.join(words[:6])}'")
        pins.append((words[1], words[2:]))
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return {"units": int(units.group(1)), "die": die.group(1).split(), "pins": pins}


# COMPARISON
# A pin is compared as the words of its statement after its name: net,
# direction and use, and each port's layers, shapes, status, place and
# orientation.

def compare(design, reference, scan_width):
    faults = []
    if design["units"] != reference["units"]:
        faults.append(f"units {design['units']} per micron, {reference['units']} in the reference")
    if design["die"] != reference["die"]:
        faults.append(f"die area {' '.join(design['die'])}, {' '.join(reference['die'])} in the reference")

    functional = [(name, words) for name, words in design["pins"] if not SCAN_PIN.match(name)]
    expected = [(name, words) for name, words in reference["pins"] if not SCAN_PIN.match(name)]
    names = [name for name, _ in functional]
    expected_names = [name for name, _ in expected]
    for name in sorted(set(expected_names) - set(names)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(names) - set(expected_names)):
        faults.append(f"pin {name} is not in the reference")
    if len(set(names)) != len(names):
        faults.append("a functional pin is listed twice")

    shared = [name for name in names if name in set(expected_names)]
    shared_expected = [name for name in expected_names if name in set(names)]
    if shared != shared_expected:
        differ = [index for index, (a, b) in enumerate(zip(shared, shared_expected)) if a != b]
        first = differ[0] if differ else min(len(shared), len(shared_expected)) - 1
        faults.append(f"pin order differs from pin {first}: {shared[first]} where the reference has "
                      f"{shared_expected[first]}")

    reference_words = dict(expected)
    for name, words in functional:
        if name in reference_words and words != reference_words[name]:
            faults.append(f"pin {name}: {' '.join(words)}; reference: {' '.join(reference_words[name])}")

    if scan_width is not None:
        for direction in ("in", "out"):
            bits = sorted(int(SCAN_PIN.match(name).group(2)) for name, _ in design["pins"]
                          if SCAN_PIN.match(name) and SCAN_PIN.match(name).group(1) == direction)
            if bits != list(range(scan_width)):
                faults.append(f"scan_{direction} has pins for bits {bits[:3]}..., bits 0 to {scan_width - 1} expected")
    return faults, len(functional)


def main():
    parser = argparse.ArgumentParser(description="Compare the functional pins of a top DEF with a reference DEF.")
    parser.add_argument("design", type=Path)
    parser.add_argument("reference", type=Path)
    parser.add_argument("--scan-width", type=int, help="scan_in and scan_out bits that the design must have")
    parser.add_argument("--max-reports", type=int, default=20)
    args = parser.parse_args()

    try:
        design = read_def(args.design)
        reference = read_def(args.reference)
    except (DefError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"top ports FAIL: {error}")

    faults, checked = compare(design, reference, args.scan_width)
    if checked == 0:
        faults.append("no functional pin to compare")
    for fault in faults[:args.max_reports]:
        print(f"top ports: {fault}")
    if faults:
        sys.exit(f"top ports FAIL: {len(faults)} faults")
    scan = len(design["pins"]) - checked
    print(f"top ports PASS: {checked} functional pins as in {args.reference} ({scan} scan pins left aside)")


if __name__ == "__main__":
    main()
