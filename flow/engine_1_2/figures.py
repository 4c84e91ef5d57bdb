#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class FigureError(Exception):
    pass


def key_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[" ".join(words[:-1])] = words[-1]
    return values


def need(values, key, path):
    if key not in values:
        raise FigureError(f"{path} has no line '{key}'")
    return values[key]


def last_match(path, pattern):
    matches = re.findall(pattern, Path(path).read_text(), flags=re.M)
    if not matches:
        raise FigureError(f"{path} has no line matching '{pattern}'")
    return matches[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=Path, required=True, help="reports folder of the start database")
    parser.add_argument("--build", type=Path, required=True, help="folder of the ECO build")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    reports = args.build / "reports"
    logs = args.build / "logs"

    try:
        # CONES AND PATCH
        cones = reports / "1_cones.txt"
        cone_lines = {line.split("  ")[0].strip(): line.split()[2] for line in cones.read_text().splitlines()
                      if line.startswith("endpoints") or line.startswith("registers") or line.startswith("patch")}
        patch = key_values(reports / "2_patch.txt")
        isolation = sum(1 for line in (reports / "2_patch.txt").read_text().splitlines()
                        if line.startswith("added eco12_isolation_"))
        repair = key_values(reports / "4_repair.txt")

        # ROUTING
        route_log = logs / "3_route.log"
        drc = int(last_match(route_log, r"Number of violations = (\d+)"))
        antenna_nets = int(last_match(route_log, r"ANT-0002\] Found (\d+) net violations"))
        antenna_pins = int(last_match(route_log, r"ANT-0001\] Found (\d+) pin violations"))
        if int(need(repair, "cells changed", reports / "4_repair.txt")) > 0:
            repair_log = logs / "4_repair.log"
            drc = int(last_match(repair_log, r"Number of violations = (\d+)"))
            antenna_nets = int(last_match(repair_log, r"ANT-0002\] Found (\d+) net violations"))
            antenna_pins = int(last_match(repair_log, r"ANT-0001\] Found (\d+) pin violations"))

        # TIMING AND AREA
        before = key_values(args.start / "6_final.summary")
        after = key_values(reports / "6_final.summary")
        shift = key_values(reports / "6_final_shift.summary")
        corners = {}
        for line in (reports / "6_final.corners").read_text().splitlines():
            words = line.split()
            corners[words[0]] = dict(zip(words[1::2], words[2::2]))
        for corner in ("slow", "fast"):
            if corner not in corners:
                raise FigureError(f"{reports / '6_final.corners'} has no corner {corner}")
    except (FigureError, OSError, IndexError, ValueError) as error:
        sys.exit(f"error: {error}")

    rows = [
        ("endpoints compared", cone_lines.get("endpoints compared")),
        ("endpoints of another shape", cone_lines.get("endpoints reshaped")),
        ("endpoints changed", cone_lines.get("endpoints changed")),
        ("registers added", cone_lines.get("registers added")),
        ("cells of the patch", cone_lines.get("patch cells")),
        ("isolation buffers", isolation),
        ("cells added", patch.get("cells added")),
        ("cells removed", patch.get("cells removed")),
        ("nets touched by the patch", patch.get("nets touched")),
        ("cells changed by repair", repair.get("cells changed")),
        ("nets touched by repair", repair.get("nets touched")),
        ("routing violations", drc),
        ("antenna violations (nets, pins)", f"{antenna_nets}, {antenna_pins}"),
        ("setup worst, slow (ns)", corners["slow"]["setup_worst_ns"]),
        ("hold worst, slow (ns)", corners["slow"]["hold_worst_ns"]),
        ("setup worst, fast (ns)", corners["fast"]["setup_worst_ns"]),
        ("hold worst, fast (ns)", corners["fast"]["hold_worst_ns"]),
        ("shift setup worst (ns)", shift.get("setup_worst_ns")),
        ("shift hold worst (ns)", shift.get("hold_worst_ns")),
    ]
    compared = [
        ("cells", "cells"),
        ("cell area (um2)", "cell_area_um2"),
        ("utilization (%)", "utilization_pct"),
        ("SLVT (%)", "slvt_pct"),
        ("setup worst (ns)", "setup_worst_ns"),
        ("hold worst (ns)", "hold_worst_ns"),
    ]
    missing = [name for name, value in rows if value is None]
    missing += [key for _, key in compared if key not in before or key not in after]
    if missing:
        sys.exit(f"error: no figure for {', '.join(missing)}")

    width = max(len(name) for name, _ in rows)
    lines = ["ECO figures", ""]
    lines += [f"{name:<{width}}  {value}" for name, value in rows]
    lines += ["", f"{'':<{width}}  {'1.1':>10}  {'1.2':>10}"]
    lines += [f"{name:<{width}}  {before[key]:>10}  {after[key]:>10}" for name, key in compared]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
