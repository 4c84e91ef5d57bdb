#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
import numpy
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SURVIVORS = ROOT / "tests" / "survivors"
ICG_MODEL = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"
RAM_MODEL = SURVIVORS / "fakeram_window.sv"
WRAPPER = SURVIVORS / "proof_top.sv"


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def design_files():
    design = json.loads((ROOT / "designs" / "sqrd_engine.json").read_text())
    return design["files"]


def make_mutant(entry, folder, work):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    patch = folder / entry["patch"]
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: {patch.name} does not apply: {result.stdout}{result.stderr}")
    changed = [path.name for path in sorted(rtl.iterdir())
               if path.read_bytes() != (ROOT / "rtl" / path.name).read_bytes()]
    if not changed:
        sys.exit(f"error: {patch.name} changes nothing")
    return changed


def read_design(files, top_name):
    return "\n".join([
        "read_slang --top sqrd_engine --single-unit --ignore-assertions --ignore-timing "
        + " ".join(str(path) for path in files) + f" {ICG_MODEL} {RAM_MODEL}",
        "hierarchy -top sqrd_engine",
        "proc",
        "flatten",
        f"rename sqrd_engine {top_name}",
        f"hierarchy -top {top_name}",
        f"design -stash {top_name}",
    ])


def build_combined(work, timeout):
    gold = [ROOT / path for path in design_files()]
    gate = [work / path for path in design_files()]
    script = "\n".join([
        read_design(gold, "gold"),
        read_design(gate, "gate"),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"read_verilog -sv -formal {WRAPPER}",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "clk2fflogic",
        "opt_clean",
        f"write_rtlil {work / 'combined.il'}",
    ]) + "\n"
    (work / "combined.ys").write_text(script)
    code = run(["yosys", "-q", "-l", str(work / "combined.log"), "-s", str(work / "combined.ys")],
               work / "combined.out", timeout)
    if code != 0:
        sys.exit(f"error: building the miter failed (see {work / 'combined.log'})")


# SHADOW STATE
# Every register of the mutant outside the list that may differ reads the design's register of
# the same name, and the register that the mutant would have computed is compared with it. The
# first cycle in which a mutant register would leave the design's value fails the check, so a
# pass means the two never part, and their outputs are the same.
SIGNAL = re.compile(r"\\\S+(?: \[\d+(?::\d+)?\])?|\$\S+(?: \[\d+(?::\d+)?\])?|\d+'[01xz]+")


def signal_parts(spec):
    spec = spec.strip()
    if spec.startswith("{"):
        spec = spec.strip("{} ")
    return SIGNAL.findall(spec)


def shadow_state(work, may_differ, cut):
    text = (work / "combined.il").read_text()
    start = text.index("module \\proof_top")
    end = text.index("\nend\n", start)
    body = text[start:end]
    widths = dict((name, int(width or 1)) for width, name in
                  re.findall(r"^  wire (?:width (\d+) )?(?:(?:input|output) \d+ )?(?:signed )?(\S+)$",
                             body, re.M))
    ports = [int(index) for index in re.findall(r"^  wire .*(?:input|output) (\d+) ", body, re.M)]

    cell = re.compile(r"(  cell \$mux (\S*clk2fflogic\S*)\n((?:    .*\n)*?))(  end\n)")
    added_wires = []
    added_cells = []
    added_connects = []
    compares = []
    names = []
    counts = {"shadowed": 0, "may differ": 0, "private": 0, "cut": 0}
    cut_wires = set()

    def replace(match):
        head, name, lines, tail = match.group(1), match.group(2), match.group(3), match.group(4)
        target = re.search(r"^    connect \\Y (.*)$", lines, re.M).group(1)
        parts = signal_parts(target)
        if parts and all(part.startswith("\\u_gold.") for part in parts):
            local = [part[len("\\u_gold."):].split(" ")[0] for part in parts]
            if not any(fnmatch.fnmatchcase(item, pattern) for item in local for pattern in cut):
                return match.group(0)
            # A cut register still changes only at its own clock edge, with any value.
            width = int(re.search(r"parameter \\WIDTH (\d+)", lines).group(1))
            free = f"\\proof_free_{len(cut_wires)}"
            cut_wires.add(free)
            added_wires.append(f"  wire width {width} {free}\n")
            added_cells.append(f"  cell $anyseq {free}_cell\n    parameter \\WIDTH {width}\n"
                               f"    connect \\Y {free}\n  end\n")
            return re.sub(r"^    connect \\B .*$", lambda _: f"    connect \\B {free}", match.group(0), count=1, flags=re.M)
        if not any(part.startswith("\\u_gate.") for part in parts):
            return match.group(0)
        if not all(part.startswith("\\u_gate.") for part in parts):
            counts["private"] += 1
            return match.group(0)
        local = [part[len("\\u_gate."):].split(" ")[0] for part in parts]
        if any(fnmatch.fnmatchcase(item, pattern) for item in local for pattern in may_differ):
            counts["may differ"] += 1
            return match.group(0)
        golden = target.replace("\\u_gate.", "\\u_gold.")
        for part in signal_parts(golden):
            if part.split(" ")[0] not in widths:
                sys.exit(f"error: the design has no {part}")
        width = int(re.search(r"parameter \\WIDTH (\d+)", lines).group(1))
        if any(fnmatch.fnmatchcase(item, pattern) for item in local for pattern in cut):
            unused = f"\\proof_unused_{counts['cut']}"
            added_wires.append(f"  wire width {width} {unused}\n")
            added_connects.append(f"  connect {target} {golden}\n")
            counts["cut"] += 1
            return head.replace(f"connect \\Y {target}", f"connect \\Y {unused}") + tail
        index = len(compares)
        shadow = f"\\proof_shadow_{index}"
        differs = f"\\proof_differs_{index}"
        added_wires.append(f"  wire width {width} {shadow}\n  wire {differs}\n")
        added_cells.append(
            f"  cell $ne \\proof_compare_{index}\n"
            f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
            f"    parameter \\A_WIDTH {width}\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A {shadow}\n    connect \\B {golden}\n    connect \\Y {differs}\n  end\n")
        added_connects.append(f"  connect {target} {golden}\n")
        compares.append(differs)
        names.append(target)
        counts["shadowed"] += 1
        return head.replace(f"connect \\Y {target}", f"connect \\Y {shadow}") + tail

    body = cell.sub(replace, body)
    outside = sorted(name for name in widths if name.endswith("u_ram.outside"))
    if len(outside) != 8:
        sys.exit(f"error: expected the window flag of 8 macros, found {len(outside)}")
    if not compares:
        sys.exit("error: no register of the mutant was shadowed")
    bits = compares + outside
    port = max(ports) + 1
    added_wires.append(f"  wire width {len(bits)} \\proof_flags\n  wire output {port} \\state_differ\n")
    added_cells.append(
        f"  cell $reduce_or \\proof_any\n    parameter \\A_SIGNED 0\n"
        f"    parameter \\A_WIDTH {len(bits)}\n    parameter \\Y_WIDTH 1\n"
        f"    connect \\A \\proof_flags\n    connect \\Y \\state_differ\n  end\n")
    added_connects.append(f"  connect \\proof_flags {{ {' '.join(reversed(bits))} }}\n")
    header = body.index("\n") + 1
    body = (body[:header] + "".join(added_wires) + body[header:] + "\n"
            + "".join(added_cells) + "".join(added_connects))
    (work / "proof.il").write_text(text[:start] + body + text[end:])
    flags = body.replace(f"  wire width {len(bits)} \\proof_flags\n",
                         f"  wire width {len(bits)} output {port + 1} \\proof_flags\n", 1)
    (work / "replay.il").write_text(text[:start] + flags + text[end:])
    (work / "flags.txt").write_text("".join(f"{name}\n" for name in names + outside))
    return counts


def write_aiger(work, timeout, model="proof"):
    script = "\n".join([
        f"read_rtlil {work / (model + '.il')}",
        "hierarchy -top proof_top",
        "opt_clean",
        "setundef -undriven -zero",
        "setundef -zero",
        "opt -fast",
        "zinit -all",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit -map {work / (model + '.aim')} {work / (model + '.aig')}",
    ]) + "\n"
    (work / f"{model}.ys").write_text(script)
    code = run(["yosys", "-q", "-l", str(work / f"{model}.log"), "-s", str(work / f"{model}.ys")],
               work / f"{model}.out", timeout)
    if code != 0:
        sys.exit(f"error: writing the proof model failed (see {work / (model + '.log')})")


# COUNTEREXAMPLE REPLAY
# The solver reports only the step of a difference. The trace is run again on a copy of the
# model whose compare bits are outputs, to name the registers that part first.
def read_aiger(path):
    data = path.read_bytes()
    end = data.index(b"\n")
    maximum, inputs, latches, outputs, ands = map(int, data[:end].split()[1:6])
    lines = data[end + 1:].split(b"\n", latches + outputs)
    latch = [list(map(int, line.split())) for line in lines[:latches]]
    output = [int(line) for line in lines[latches:latches + outputs]]
    rest = lines[latches + outputs]
    left = numpy.zeros(ands, dtype=numpy.int64)
    right = numpy.zeros(ands, dtype=numpy.int64)
    position = 0

    def number():
        nonlocal position
        value = shift = 0
        while True:
            byte = rest[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if byte < 0x80:
                return value

    for index in range(ands):
        target = 2 * (inputs + latches + index + 1)
        left[index] = target - number()
        right[index] = left[index] - number()
    return maximum, inputs, latch, output, left, right


def name_difference(work, engine, timeout):
    write_aiger(work, timeout, "replay")
    maximum, inputs, latch, output, left, right = read_aiger(work / "replay.aig")
    frames = {}
    for line in (work / f"{engine}.cex").read_text().splitlines():
        found = re.match(r"pi(\d+)@(\d+)=([01])", line)
        if found:
            frames.setdefault(int(found.group(2)), {})[int(found.group(1))] = int(found.group(3))
    flag_outputs = {}
    for line in (work / "replay.aim").read_text().splitlines():
        field = line.split()
        if field[0] == "output" and field[3] == "proof_flags":
            flag_outputs[int(field[1])] = int(field[2])
    names = (work / "flags.txt").read_text().splitlines()

    level = numpy.zeros(maximum + 1, dtype=numpy.int64)
    first = inputs + len(latch) + 1
    for index in range(len(left)):
        level[first + index] = 1 + max(level[left[index] >> 1], level[right[index] >> 1])
    order = [numpy.nonzero(level[first:] == step)[0] for step in range(1, int(level.max()) + 1)]

    value = numpy.zeros(maximum + 1, dtype=bool)
    latch_variable = numpy.arange(inputs + 1, inputs + len(latch) + 1)
    latch_next = numpy.array([entry[0] for entry in latch])
    for frame in sorted(frames):
        for index in range(inputs):
            value[index + 1] = frames[frame].get(index, 0)
        for gates in order:
            a = value[left[gates] >> 1] ^ (left[gates] & 1).astype(bool)
            b = value[right[gates] >> 1] ^ (right[gates] & 1).astype(bool)
            value[first + gates] = a & b
        literal = lambda item: bool(value[item >> 1] ^ (item & 1))
        parted = sorted(names[bit] for index, bit in flag_outputs.items() if literal(output[index]))
        if parted:
            return frame, parted
        value[latch_variable] = value[latch_next >> 1] ^ (latch_next & 1).astype(bool)
    return None, []


# Every register of the mutant matches the design's register of the same name, and each
# next-state function and output is proved equal for every state, so nothing needs depth.
def prove_registers(work, timeout):
    gold = [ROOT / path for path in design_files()]
    gate = [work / path for path in design_files()]
    script = "\n".join([
        read_design(gold, "gold"),
        read_design(gate, "gate"),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -undef",
        "equiv_status -assert",
    ]) + "\n"
    (work / "equiv.ys").write_text(script)
    started = time.time()
    code = run(["yosys", "-l", str(work / "equiv.log"), "-s", str(work / "equiv.ys")],
               work / "equiv.out", timeout)
    seconds = time.time() - started
    text = (work / "equiv.log").read_text() if (work / "equiv.log").exists() else ""
    found = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                      text, re.S)
    if code is None:
        return "unproved", f"stopped after {seconds:.0f} s", seconds
    if code == 0 and found and found.group(3) == "0":
        return "proved", f"all {found.group(1)} matched signals equal in every state", seconds
    unproven = found.group(3) if found else "some"
    return "differs", f"{unproven} matched signals not proved equal", seconds


def check(work, cycles, engine, timeout):
    # Two solver steps make one core_clk cycle.
    frames = 2 * cycles
    reduce = "read {aig}; strash; &get; &scl; &lcorr; &scorr; &put; print_stats; "
    commands = {
        "bmc": reduce + "bmc3 -F {frames} -T {seconds}; write_cex -n {cex}",
        "pdr": reduce + "pdr -T {seconds}; write_cex -n {cex}",
    }
    command = commands[engine].format(aig=work / "proof.aig", frames=frames, seconds=timeout,
                                      cex=work / f"{engine}.cex")
    log = work / f"{engine}.log"
    started = time.time()
    code = run(["yosys-abc", "-c", command], log, timeout + 60)
    seconds = time.time() - started
    text = log.read_text()
    if code is None:
        return "unproved", f"stopped after {seconds:.0f} s", seconds
    asserted = re.search(r"asserted in frame (\d+)", text)
    if asserted:
        step = int(asserted.group(1))
        return "differs", f"the mutant leaves the design at step {step} (cycle {step // 2})", seconds
    if engine == "bmc":
        reached = re.search(r"No output asserted in (\d+) frames", text)
        if reached and int(reached.group(1)) >= frames:
            return "bounded", f"no difference in {frames} steps ({cycles} cycles)", seconds
        depth = int(reached.group(1)) // 2 if reached else 0
        return "unproved", f"stopped after {depth} cycles of {cycles}", seconds
    if re.search(r"Property proved", text):
        return "proved", "an inductive invariant closes", seconds
    return "unproved", "no invariant within the limit", seconds


# REGISTER CORRESPONDENCE
# Registers of the design and the mutant are paired by name and the pairs are proved equal by
# induction. A pass holds for every cycle from any common state, so it needs no depth.
def match_registers(work, timeout):
    gold = [ROOT / path for path in design_files()]
    gate = [work / path for path in design_files()]
    lines = []
    for files, name in ((gold, "gold"), (gate, "gate")):
        lines += [
            "read_slang --top sqrd_engine --single-unit --ignore-assertions --ignore-timing "
            + " ".join(str(path) for path in files) + f" {ICG_MODEL} {RAM_MODEL}",
            "hierarchy -top sqrd_engine",
            "proc",
            "memory -nomap",
            "memory_map",
            "flatten",
            f"rename sqrd_engine {name}",
            f"design -stash {name}",
        ]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "async2sync",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status",
    ]
    (work / "match.ys").write_text("\n".join(lines) + "\n")
    started = time.time()
    code = run(["yosys", "-q", "-l", str(work / "match.log"), "-s", str(work / "match.ys")],
               work / "match.out", timeout)
    seconds = time.time() - started
    if code is None:
        return "unproved", f"stopped after {seconds:.0f} s", seconds
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", (work / "match.log").read_text())
    if code != 0 or not status:
        sys.exit(f"error: the register match did not run (see {work / 'match.log'})")
    if int(status.group(2)):
        return "unmatched", f"{status.group(2)} of {int(status.group(1)) + int(status.group(2))} signals not proved equal", seconds
    return "proved", f"all {status.group(1)} signals proved equal by induction", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--table", type=Path, default=SURVIVORS / "survivors.toml")
    parser.add_argument("--engine", choices=("bmc", "pdr", "match", "equiv"))
    parser.add_argument("--cycles", type=int)
    parser.add_argument("--timeout", type=int, default=720)
    parser.add_argument("--reuse", action="store_true")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "mutant_work")
    args = parser.parse_args()

    table = tomllib.loads(args.table.read_text())
    if args.all == bool(args.names):
        parser.error("name one or more survivors, or give --all")
    names = list(table) if args.all else args.names
    failed = False
    for name in names:
        if name not in table:
            sys.exit(f"error: no survivor {name} in survivors.toml")
        entry = table[name]
        work = args.work / name
        work.mkdir(parents=True, exist_ok=True)
        changed = make_mutant(entry, args.table.parent, work)
        if (args.engine or entry.get("engine")) == "match":
            verdict, detail, seconds = match_registers(work, args.timeout)
            print(f"{name}: {verdict}, {detail}, {seconds:.0f} s ({', '.join(changed)} changed)", flush=True)
            failed = failed or verdict != "proved"
            continue
        engine = args.engine or entry.get("engine", "bmc")
        counts = {"shadowed": 0, "may differ": 0, "cut": 0, "private": 0}
        if engine == "equiv":
            verdict, detail, seconds = prove_registers(work, args.timeout)
        else:
            if not (args.reuse and (work / "combined.il").exists()):
                build_combined(work, args.timeout)
            counts = shadow_state(work, entry.get("may_differ", []), entry.get("cut", []))
            write_aiger(work, args.timeout)
            cycles = args.cycles or entry["cycles"]
            verdict, detail, seconds = check(work, cycles, engine, args.timeout)
        if verdict == "differs" and engine in ("bmc", "pdr"):
            step, parted = name_difference(work, engine, args.timeout)
            parted = ", ".join(parted) if parted else "no register (the trace does not replay)"
            detail += f", first at step {step} in {parted}"
        print(f"{name}: {verdict}, {detail}, {seconds:.0f} s "
              f"({', '.join(changed)} changed; {counts['shadowed']} registers shadowed, "
              f"{counts['may differ']} may differ, {counts['cut']} cut, {counts['private']} unnamed)", flush=True)
        expected = entry.get("expect", "equal")
        if verdict not in (("bounded", "proved") if expected == "equal" else ("differs",)):
            failed = True
    print("SURVIVOR CHECK FAIL" if failed else "SURVIVOR CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
