#!/usr/bin/env python3
import argparse
import gzip
import json
import shutil
import subprocess
import sys
from pathlib import Path

VERDICTS = {0: "equal", 1: "differs", 2: "undecided"}


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--source", type=Path, required=True, help="source copy that the patch applies to")
    parser.add_argument("--design", type=Path, required=True, help="design file that lists the RTL")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--expect", choices=("equal", "differs"), default="equal")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--unset-registers", choices=("fixed", "chosen_after_reset"), default="fixed",
                        help="chosen_after_reset is a weaker claim, and its pass line says so")
    args = parser.parse_args()

    for path in (args.patch, args.netlist, args.stages, args.source / "rtl"):
        if not path.exists():
            sys.exit(f"MUTANT FAIL {args.name}: no {path}")

    # MUTATED COPY
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    copy = work / "src"
    shutil.copytree(args.source / "rtl", copy / "rtl")
    if run(["patch", "-p1", "--batch", "-d", str(copy), "-i", str(args.patch.resolve())], work / "patch.log") != 0:
        sys.exit(f"MUTANT FAIL {args.name}: {args.patch} does not apply, see {work / 'patch.log'}")
    changed = [path.name for path in sorted((copy / "rtl").iterdir())
               if path.read_bytes() != (args.source / "rtl" / path.name).read_bytes()]
    if not changed:
        sys.exit(f"MUTANT FAIL {args.name}: {args.patch} changes nothing")

    # REFERENCE OF THE MUTANT
    design = json.loads(args.design.read_text())
    files = [str(copy / "rtl" / Path(name).name) for name in design["files"]]
    libs = args.libs.split()
    command = ["gatesyn", "ref", "--top", design["top"], "--findings", str(inputs / "reference.found"),
               "-o", str(inputs / "reference.v")]
    for lib in libs:
        command += ["--lib", lib]
    if run(command + files, work / "reference.log") != 0:
        sys.exit(f"MUTANT FAIL {args.name}: no reference, see {work / 'reference.log'}")
    kinds = {line.split()[0] for line in (inputs / "reference.found").read_text().splitlines() if line.strip()}
    if kinds & {"x", "z", "undriven", "full_case", "parallel_case", "latch", "stop"}:
        sys.exit(f"MUTANT FAIL {args.name}: the reference has findings {sorted(kinds)}")

    # NETLIST, LIBRARIES AND HINTS
    # The checker refuses links and packed files, so everything is copied one folder below the job.
    shutil.copy(args.netlist, inputs / "netlist.v")
    shutil.copytree(args.stages.resolve(), inputs / "stages")
    names = []
    for lib in libs:
        source = Path(lib).resolve()
        name = source.name.removesuffix(".gz")
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rb") as origin, open(inputs / name, "wb") as target:
            shutil.copyfileobj(origin, target)
        names.append(f"in/{name}")

    # JOB
    # Both designs start from a reset of the port and are compared in every later cycle with
    # every input free, core_rst_n included. Macros are cut and compared at their pins.
    job = [
        "input_paths:",
        "  - ['in/reference.v']",
        "  - ['in/netlist.v']",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {names}",
        "coarse_cells: true",
        "golden_x: free",
        f"clock: ['{design['clocks'][0]['port']}']",
        "mode: reset",
        "registers: free",
        f"reset: {{{design['reset']['port']}: {0 if design['reset']['active'] == 'low' else 1}}}",
        f"reset_cycles: {args.reset_cycles}",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "trace_vcd: difference.vcd",
    ]
    if args.unset_registers != "fixed":
        job.append(f"unset_registers: {args.unset_registers}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # PROOF
    status = run(["eqcheck", "--config", "job.yaml"], work / "check.log", cwd=work)
    verdict = VERDICTS.get(status, f"error (exit {status})")
    keys = ("Verdict", "Found difference", "points that differ")
    lines = [line for line in (work / "check.log").read_text().splitlines() if any(key in line for key in keys)]
    for line in lines[-3:]:
        print(line.split("] ", 2)[-1][:400])
    print(f"{args.name}: {', '.join(changed)} patched, {verdict}")
    if verdict != args.expect:
        sys.exit(f"MUTANT FAIL {args.name}: {verdict}, expected {args.expect}")
    print(f"MUTANT PASS {args.name}: {verdict} as expected")


if __name__ == "__main__":
    main()
