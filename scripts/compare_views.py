#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = ["in_valid", "in_data*", "in_ready", "out_valid", "out_data*", "out_ready",
          "sts_*", "scan_en", "scan_in*", "scan_out*", "core_rst_n"]
CHECKS = [("func", "ss", "setup"), ("func", "ff", "hold"),
          ("shift", "ss", "setup"), ("shift", "ff", "hold")]


def group_of(port):
    base = port.split("[")[0]
    for group in GROUPS:
        if fnmatch.fnmatchcase(base, group):
            return group
    return None


def read_ports(path):
    if not path.is_file():
        sys.exit(f"compare: no port slacks at {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"compare: cannot parse {path}:{number}: {line!r}")
        instance, port, _, slack = fields
        slacks[(instance, port)] = None if slack == "none" else float(slack)
    if not slacks:
        sys.exit(f"compare: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, default=10.0)
    parser.add_argument("--flat-prefix", default="", help="prefix of the flat sessions' port files")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    groups = {}
    failures = []
    compared = {(group, side): 0 for group in GROUPS for side in ("setup", "hold")}
    for mode, corner, side in CHECKS:
        flat = read_ports(args.reports / f"{args.flat_prefix}{mode}_{corner}_{side}_ports.txt")
        view = read_ports(args.reports / f"view_{mode}_{corner}_{side}_ports.txt")
        if set(flat) != set(view):
            odd = sorted(set(flat) ^ set(view))[:5]
            failures.append(f"{mode} {side}: ports differ between flat and view, for example {odd}")
        stats = {}
        for key in sorted(set(flat) & set(view)):
            instance, port = key
            group = group_of(port)
            if group is None:
                failures.append(f"{mode} {side}: port {port} belongs to no group")
                continue
            entry = stats.setdefault((instance, group), {"pins": 0, "worst": 0.0, "pin": "", "flat": None,
                                                         "view": None, "one_sided": 0})
            if flat[key] is None and view[key] is None:
                continue
            if flat[key] is None or view[key] is None:
                entry["one_sided"] += 1
                failures.append(f"{mode} {side}: {instance}/{port} is timed only "
                                f"{'flat' if view[key] is None else 'through the view'}")
                continue
            entry["pins"] += 1
            compared[(group, side)] += 1
            difference = view[key] - flat[key]
            if abs(difference) >= abs(entry["worst"]):
                entry.update(worst=difference, pin=port, flat=flat[key], view=view[key])
        for (instance, group), entry in sorted(stats.items(), key=lambda item: (GROUPS.index(item[0][1]), item[0][0])):
            instances, pins, worst, where = groups.get((mode, side, group), (0, 0, 0.0, ""))
            if entry["pins"]:
                instances += 1
                pins += entry["pins"]
                if abs(entry["worst"]) >= abs(worst):
                    worst, where = entry["worst"], f"{instance}/{entry['pin']}"
            groups[(mode, side, group)] = (instances, pins, worst, where)
            if entry["pins"] == 0:
                rows.append(f"{mode:5} {side:5} {group:10} {instance:9} {'-':>5} {'no check either way':>38}")
                continue
            verdict = "ok" if abs(entry["worst"]) <= args.tolerance else "DIFFERS"
            rows.append(f"{mode:5} {side:5} {group:10} {instance:9} {entry['pins']:5d} {entry['pin']:14} "
                        f"{entry['flat']:9.2f} {entry['view']:9.2f} {entry['worst']:+8.2f} {verdict}")
            if verdict != "ok":
                failures.append(f"{mode} {side}: {instance}/{entry['pin']} view {entry['view']:.2f} ps, "
                                f"flat {entry['flat']:.2f} ps")

    # Every group must be compared somewhere: setup always, hold where either side checks it.
    for group in GROUPS:
        if compared[(group, "setup")] == 0:
            failures.append(f"group {group} has no setup comparison in any mode")

    header = f"{'mode':5} {'check':5} {'group':10} {'instance':9} {'pins':>5} {'worst pin':14} " \
             f"{'flat ps':>9} {'view ps':>9} {'view-flat':>8}"
    text = "\n".join([header] + rows)
    summary = f"views: {len(failures)} differences over {args.tolerance:g} ps or gaps"
    args.out.write_text(text + "\n" + "\n".join(failures) + ("\n" if failures else "") + summary + "\n")
    print(f"{'mode':5} {'check':5} {'group':10} {'instances':>9} {'pins':>5} {'worst difference':>17}")
    for (mode, side, group), (instances, pins, worst, where) in groups.items():
        shown = f"{worst:+.2f} ps {where}" if pins else "no check either way"
        print(f"{mode:5} {side:5} {group:10} {instances:9d} {pins:5d} {shown}")
    for failure in failures[:40]:
        print(f"views: {failure}")
    print(summary)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
