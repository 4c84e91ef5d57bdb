#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from equivalence_registers import bare, instance, module_body, statements  # noqa: E402

WORDS = 32


def fail(message):
    sys.exit(f"error: {message}")


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}: {result.stderr.strip()[-400:]}")


def yosys_name(name):
    return re.sub(r"([\[\]\\.*?$])", r"\\\1", name)


# GATE MODELS
# Both designs are flattened and mapped to Yosys's gate cells, the netlist
# through the functions of its libraries, and written as JSON.

def write_models(args, scratch, names, readers):
    reference_script = scratch / "reference.ys"
    reference_script.write_text("\n".join([
        f"read_verilog -icells {args.work / 'in' / 'reference_cut.v'}",
        f"hierarchy -top {args.top}",
        "flatten",
        "opt_clean",
        *[f"expose w:{yosys_name(name)}" for name in names],
        "select -set cone " + " ".join(f"w:{yosys_name(name)}" for name in names) + " %ci*",
        "delete * @cone %d",
        "techmap",
        "opt_clean",
        f"write_json {scratch / 'reference.json'}",
    ]) + "\n")
    yosys(reference_script, scratch / "reference.log")

    # compare points that the readers of the cut reach in the reference
    reach_script = scratch / "reach.ys"
    reach_script.write_text("\n".join([
        f"read_verilog -icells {args.work / 'in' / 'reference_cut.v'}",
        f"hierarchy -top {args.top}",
        "flatten",
        "opt_clean",
        *[f"select -set reach w:{yosys_name(reader)} %co* o:* %i" for reader in readers[:1]],
        *[f"select -set reach @reach w:{yosys_name(reader)} %co* o:* %i %u" for reader in readers[1:]],
        f"select -write {scratch / 'reach.txt'} @reach",
    ]) + "\n")
    yosys(reach_script, scratch / "reach.log")
    reached = {line.split("/", 1)[1].strip() for line in (scratch / "reach.txt").read_text().splitlines() if "/" in line}

    sequential = [lib for lib in args.libs if "_SEQ_" in lib.name or "fakeram" in lib.name]
    combinational = [lib for lib in args.libs if lib not in sequential]
    netlist_script = scratch / "netlist.ys"
    netlist_script.write_text("\n".join([
        *[f"read_liberty -lib {lib}" for lib in sequential],
        *[f"read_liberty -ignore_miss_func {lib}" for lib in combinational],
        f"read_verilog {args.work / 'in' / 'netlist_cut.v'}",
        f"hierarchy -top {args.top}",
        "flatten",
        "techmap",
        "opt_clean",
        f"write_json {scratch / 'netlist.json'}",
    ]) + "\n")
    yosys(netlist_script, scratch / "netlist.log")
    return json.loads((scratch / "reference.json").read_text())["modules"][args.top], \
        json.loads((scratch / "netlist.json").read_text())["modules"][args.top], reached


# SIMULATION
# Random words on every input, by port name, and the same words in both
# designs. Outputs of black boxes get words of their own.

GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: ~p["A"],
    "$_AND_": lambda p: p["A"] & p["B"],
    "$_NAND_": lambda p: ~(p["A"] & p["B"]),
    "$_OR_": lambda p: p["A"] | p["B"],
    "$_NOR_": lambda p: ~(p["A"] | p["B"]),
    "$_XOR_": lambda p: p["A"] ^ p["B"],
    "$_XNOR_": lambda p: ~(p["A"] ^ p["B"]),
    "$_ANDNOT_": lambda p: p["A"] & ~p["B"],
    "$_ORNOT_": lambda p: p["A"] | ~p["B"],
    "$_MUX_": lambda p: (p["A"] & ~p["S"]) | (p["B"] & p["S"]),
    "$_NMUX_": lambda p: ~((p["A"] & ~p["S"]) | (p["B"] & p["S"])),
    "$_AOI3_": lambda p: ~((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p: ~((p["A"] | p["B"]) & p["C"]),
    "$_AOI4_": lambda p: ~((p["A"] & p["B"]) | (p["C"] & p["D"])),
    "$_OAI4_": lambda p: ~((p["A"] | p["B"]) & (p["C"] | p["D"])),
}


# Half the patterns are uniform. In the other half every input word takes
# one of its corner values (least, greatest, zero or all ones), because the
# top bits of a sum of products change only near the corners.

def vector_bit(name, position, width):
    match = re.fullmatch(r"(.*)_(\d+)_", name)
    if width == 1 and match:
        return match.group(1), int(match.group(2))
    return name, position


class Stimulus:
    def __init__(self, generator, modules):
        self.generator = generator
        self.top = defaultdict(int)
        for module in modules:
            for name, port in module["ports"].items():
                if port["direction"] == "input":
                    for position in range(len(port["bits"])):
                        word, index = vector_bit(name, position, len(port["bits"]))
                        self.top[word] = max(self.top[word], index)
        self.corners = {}
        self.bits = {}

    def bit(self, word, index):
        half = 64 * WORDS // 2
        if word not in self.corners:
            self.corners[word] = np.concatenate([np.full(half, -1), self.generator.integers(0, 4, half)])
        if (word, index) not in self.bits:
            corner = self.corners[word]
            top = int(index == self.top[word])
            uniform = self.generator.integers(0, 2, 2 * half)
            # 0 least (top bit alone), 1 greatest, 2 zero, 3 all ones
            chosen = np.choose(np.maximum(corner, 0), [top, 1 - top, 0, 1])
            self.bits[(word, index)] = np.where(corner < 0, uniform, chosen)
        return pack(self.bits[(word, index)])


def pack(bits):
    return np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)


def simulate(module, stimulus, constants, generator):
    values = {}
    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(WORDS, dtype=np.uint64)

    def value(bit):
        if bit == "1":
            return ones
        if bit in ("0", "x", "z"):
            return zeros
        return values[bit]

    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        for position, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                continue
            if name in constants:
                values[bit] = ones if constants[name] else zeros
                continue
            word, index = vector_bit(name, position, len(port["bits"]))
            values[bit] = stimulus.bit(word, index)

    for cell in module["cells"].values():
        if cell["type"] in GATES:
            continue
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        values[bit] = generator.integers(0, 2**64, WORDS, dtype=np.uint64)

    # readers, then cells in topological order
    pending = {}
    readers = defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] not in GATES:
            continue
        output = cell["connections"]["Y"][0]
        inputs = [bits[0] for pin, bits in cell["connections"].items() if pin != "Y"]
        waiting = {bit for bit in inputs if not isinstance(bit, str) and bit not in values}
        pending[name] = len(waiting)
        for bit in waiting:
            readers[bit].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    done = 0
    while ready:
        name = ready.pop()
        cell = module["cells"][name]
        pins = {pin: value(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        output = cell["connections"]["Y"][0]
        values[output] = GATES[cell["type"]](pins)
        done += 1
        for reader in readers.get(output, []):
            pending[reader] -= 1
            if pending[reader] == 0:
                ready.append(reader)
    if done != len(pending):
        fail(f"{len(pending) - done} gates are on a loop or read an undriven net")
    return values


# NETLIST NETS
# Only nets of the netlist's own text that reach a cell pin are taken.

def connected_pins(text, top, libs):
    cells = set()
    for lib in libs:
        cells |= set(re.findall(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", lib.read_text()))
    header, end = module_body(text, top)
    pins = defaultdict(list)
    for statement in statements(text[header.end():end]):
        parsed = None if re.match(r"\s*assign\b", statement) else instance(statement)
        if parsed is None or bare(parsed[0]) not in cells:
            continue
        for pin, net in parsed[3].items():
            if re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", net.strip()):
                pins[bare(net.strip())].append((bare(parsed[2]), pin))
    return pins


# CUT POINTS
# NET[HIGH:LOW]@READER names bits of a reference net and the reference cell
# that will read the copy. Every netlist net whose values in the random
# patterns equal a bit, or its complement, is listed for it.

def parse_cut(text):
    match = re.fullmatch(r"([^@\[]+)\[(\d+):(\d+)\]@(.+)", text)
    if match is None:
        fail(f"a cut point is NET[HIGH:LOW]@READER, not {text}")
    return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)


def find(args):
    scratch = args.work / "cuts"
    scratch.mkdir(parents=True, exist_ok=True)
    cuts = [parse_cut(text) for text in args.cut]
    reference, netlist, reached = write_models(args, scratch, sorted({name for name, _, _, _ in cuts}),
                                               sorted({reader for _, _, _, reader in cuts}))
    if not reached:
        fail("the readers of the cut points reach no compare point of the reference")
    generator = np.random.default_rng(args.seed)
    stimulus = Stimulus(generator, [reference, netlist])
    constants = {name: int(value) for name, value in (pair.split("=") for pair in args.constants.split())}
    reference_values = simulate(reference, stimulus, constants, generator)
    netlist_values = simulate(netlist, stimulus, constants, generator)

    # Flattening may keep a net under the name of a cell pin.
    text = (args.work / "in" / "netlist_cut.v").read_text()
    by_signature = defaultdict(list)
    netnames = netlist["netnames"]
    bit_of = {}
    for name, pins in connected_pins(text, args.top, args.libs).items():
        for net in [netnames.get(name)] + [netnames.get(f"{cell}.{pin}") for cell, pin in pins]:
            if net is not None and len(net["bits"]) == 1 and net["bits"][0] in netlist_values:
                by_signature[netlist_values[net["bits"][0]].tobytes()].append(name)
                bit_of[name] = net["bits"][0]
                break

    # Nets in the netlist's cone of those compare points come first, so that
    # the copy holds the logic that the netlist's own path reads.
    driver = {}
    for cell in netlist["cells"].values():
        if cell["type"] in GATES:
            driver[cell["connections"]["Y"][0]] = cell
    cone = set()
    stack = [bit for name in reached for bit in netlist["ports"].get(name, {}).get("bits", [])]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in cone:
            continue
        cone.add(bit)
        if bit in driver:
            stack += [bits[0] for pin, bits in driver[bit]["connections"].items() if pin != "Y"]

    rows = []
    missing = []
    for name, high, low, reader in cuts:
        net = reference["netnames"].get(name)
        if net is None:
            fail(f"the reference has no net {name}")
        for index in range(high, low - 1, -1):
            label = f"{name}[{index}]"
            bit = net["bits"][index]
            if isinstance(bit, str):
                fail(f"{label} is constant in the reference")
            signature = reference_values[bit]
            if not signature.any() or not (~signature).any():
                fail(f"{label} stays constant in {64 * WORDS} patterns")
            matches = [(net_name, "same") for net_name in by_signature.get(signature.tobytes(), [])] + \
                      [(net_name, "inverted") for net_name in by_signature.get((~signature).tobytes(), [])]
            if not matches:
                missing.append(label)
            matches.sort(key=lambda match: (bit_of.get(match[0]) not in cone, match[0]))
            rows += [f"{label}\t{name}@{reader}\t{net_name}\t{polarity}\n" for net_name, polarity in matches]
    if missing:
        fail(f"no netlist net matches {len(missing)} cut points in {64 * WORDS} patterns, such as {missing[:4]}")
    args.out.write_text("# cut point\tread as\tnetlist net\tpolarity\n" + "".join(rows))
    print(f"{len(rows)} netlist nets match {sum(high - low + 1 for _, high, low, _ in cuts)} cut points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--libs", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.libs = [args.work / "in" / Path(lib).name.removesuffix(".gz") for lib in args.libs.split()]
    for lib in args.libs:
        if not lib.is_file():
            fail(f"no library copy at {lib}")
    if not args.cut:
        fail("no cut point named")
    find(args)


if __name__ == "__main__":
    main()
