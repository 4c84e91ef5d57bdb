#!/usr/bin/env python3
import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path


def drop_output_ports(text, top, ports):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"error: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"error: the netlist has no port {sorted(missing)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;",
                              rf"wire \g<1>{port};", text, count=1)
        if count != 1:
            sys.exit(f"error: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--libs", default="")
    parser.add_argument("--clocks", default="core_clk")
    parser.add_argument("--constants", default="")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--registers", choices=("auto", "paired", "free"), default="auto")
    parser.add_argument("--wall", type=int, default=1500)
    args = parser.parse_args()

    work = args.work.resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # netlist without the ports that the reference lacks
    text = args.netlist.read_text()
    text = drop_output_ports(text, args.top, args.remove_ports.split())
    (inputs / "netlist.v").write_text(text)

    # libraries as plain files, since links and packed files are refused
    libraries = []
    for lib in args.libs.split():
        source = Path(lib).resolve()
        name = source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as origin, open(inputs / name, "wb") as copy:
            shutil.copyfileobj(origin, copy)
        libraries.append(f"in/{name}")

    # hints from the synthesis stages
    if not args.stages.is_dir():
        sys.exit(f"error: no synthesis stages at {args.stages}")
    shutil.copytree(args.stages.resolve(), inputs / "stages", dirs_exist_ok=True)

    # An x that the reference leaves may take any value in the netlist.
    findings = inputs / "reference.found"
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()} \
        if findings.exists() else set()
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    # Registers are left free by default. Pairing them one to one needs equal
    # names, and unpacked-array registers are named apart in the reference and
    # the netlist, so a paired job ends without an answer.
    registers = args.registers
    if registers == "auto":
        registers = "free"

    boxes = inputs / "reference.v.boxes"
    golden = ["in/reference.v"] + (["in/reference.v.boxes"] if boxes.exists() else [])
    candidate = ["in/netlist.v"] + (["in/reference.v.boxes"] if boxes.exists() else [])
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=") for pair in args.constants.split()))
    clocks = args.clocks.split()

    job = [
        "input_paths:",
        f"  - {golden}",
        f"  - {candidate}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {libraries}",
        f"registers: {registers}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {clocks}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    if registers == "free":
        job.append("mode: settled")
    if constants:
        job.append(f"constants: {{{constants}}}")
    if len(clocks) > 1:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
