#!/usr/bin/env python3
import argparse
import filecmp
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
VIEWS = (("lef", "lef"), ("lib/NLDM", "lib"), ("verilog", "v"))


def is_withdrawn(path):
    return path.name.split(".")[0] == WITHDRAWN


def copy_platform(source, target):
    removed = []
    for folder, dirs, files in os.walk(source):
        dirs.sort()
        relative = Path(folder).relative_to(source)
        (target / relative).mkdir(parents=True, exist_ok=True)
        for name in sorted(files):
            origin = Path(folder) / name
            if is_withdrawn(origin):
                removed.append(relative / name)
                continue
            if origin.is_symlink():
                os.symlink(os.readlink(origin), target / relative / name)
            else:
                shutil.copy2(origin, target / relative / name)
    return removed


def check_copy(source, target, removed):
    faults = []

    # every view of the withdrawn macro is gone
    expected = {Path(view) / f"{WITHDRAWN}.{suffix}" for view, suffix in VIEWS}
    missing = expected - set(removed)
    if missing:
        faults.append(f"withdrawn views not found in the kit: {sorted(map(str, missing))}")
    leftovers = [p for p in target.rglob("*") if is_withdrawn(p)]
    if leftovers:
        faults.append(f"copy still holds {leftovers}")

    # every other file is unchanged
    for path in source.rglob("*"):
        if path.is_dir() or is_withdrawn(path):
            continue
        twin = target / path.relative_to(source)
        if path.is_symlink():
            if not twin.is_symlink() or os.readlink(twin) != os.readlink(path):
                faults.append(f"link differs: {twin}")
        elif not twin.is_file() or not filecmp.cmp(path, twin, shallow=False):
            faults.append(f"file differs: {twin}")
    extra = {p.relative_to(target) for p in target.rglob("*")} - \
            {p.relative_to(source) for p in source.rglob("*")}
    if extra:
        faults.append(f"files that the kit lacks: {sorted(map(str, extra))}")

    # the replacement macro is still there
    for view, suffix in VIEWS:
        if not (target / view / f"fakeram_256x64.{suffix}").is_file():
            faults.append(f"fakeram_256x64.{suffix} missing from {view}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/platform/asap7"))
    args = parser.parse_args()

    source = args.kit.resolve()
    if not (source / "config.mk").is_file():
        sys.exit(f"error: no ASAP7 platform at {source}")

    # build beside the target and swap it in whole
    target = args.out
    staging = target.with_name(target.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    removed = copy_platform(source, staging)
    faults = check_copy(source, staging, removed)
    if faults:
        for fault in faults:
            print(f"error: {fault}", file=sys.stderr)
        shutil.rmtree(staging)
        sys.exit(1)
    if target.exists():
        shutil.rmtree(target)
    staging.rename(target)

    for path in removed:
        print(f"removed {path}")
    print(f"platform copy at {target} ({sum(1 for _ in target.rglob('*') if _.is_file())} files)")


if __name__ == "__main__":
    main()
