#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+|\S")
MASTER = re.compile(r"^([A-Za-z0-9]+?)x(p?\d+[a-z]*)_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")
FLOP = re.compile(r"^(DFF|SDF)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


# LIBRARY PINS

def read_lef_pins(paths):
    """Return {master: {pin: direction}} from LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return masters


LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
LIB_FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
OPERATORS = str.maketrans({"!": "~", "*": "&", "+": "|"})


def read_functions(paths):
    """Return {master: {output pin: Python expression}} from Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(LIB_CELL.finditer(text))
        for number, cell in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            pins = list(LIB_PIN.finditer(text, cell.end(), end))
            outputs = {}
            for index, pin in enumerate(pins):
                pin_end = pins[index + 1].start() if index + 1 < len(pins) else end
                function = LIB_FUNCTION.search(text, pin.end(), pin_end)
                if function:
                    outputs[pin.group(1)] = function.group(1).translate(OPERATORS)
            functions.setdefault(cell.group(1), outputs)
    return functions


def function_of(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


# NETLIST READING

class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.read(path, lef_pins)

    def bits(self, signal, select=None):
        if select is not None:
            return [f"{signal}[{select}]"]
        width = self.widths.get(signal)
        if width is None:
            return [signal]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{signal}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words, index):
        if words[index] == "{":
            bits = []
            index += 1
            while words[index] != "}":
                part, index = self.expression(words, index)
                bits += part
                if words[index] == ",":
                    index += 1
            return bits, index + 1
        signal = words[index].lstrip("\\")
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] != "]":
                raise NetlistError(f"{self.path}: part select on {signal} is not read")
            return self.bits(signal, int(words[index + 2])), index + 4
        return self.bits(signal), index + 1

    def read(self, path, lef_pins):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        if text.count("endmodule") != 1:
            raise NetlistError(f"{path} is not one flat module")
        words = TOKEN.findall(text)
        index = words.index(";") + 1
        while words[index] != "endmodule":
            if words[index] in DECLARATIONS:
                kind = words[index]
                index += 1
                width = None
                if words[index] == "[":
                    width = (int(words[index + 1]), int(words[index + 3]))
                    index += 5
                while True:
                    signal = words[index].lstrip("\\")
                    self.widths[signal] = width
                    if kind != "wire":
                        self.ports[signal] = kind
                    index += 1
                    if words[index] == ";":
                        break
                    index += 1
                index += 1
                continue
            if words[index] == "assign":
                raise NetlistError(f"{path}: assign statements are not read")
            master = words[index]
            name = words[index + 1].lstrip("\\")
            if words[index + 2] != "(":
                raise NetlistError(f"{path}: unexpected text at instance {name}")
            pins = lef_pins.get(master)
            if pins is None:
                raise NetlistError(f"{path}: no LEF pins for {master} ({name})")
            index += 3
            connections = {}
            while words[index] != ")":
                if words[index] != ".":
                    raise NetlistError(f"{path}: unexpected text in {name}")
                pin = words[index + 1]
                bits, index = self.expression(words, index + 3)
                if words[index] != ")":
                    raise NetlistError(f"{path}: unexpected text in {name}.{pin}")
                index += 1
                if len(bits) == 1 and pin in pins:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if words[index] == ",":
                    index += 1
            index += 2
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.owners = {}
        for name, (master, _) in self.instances.items():
            self.owners[register_name(name) if FLOP.match(master) else name] = name
        for port, kind in self.ports.items():
            for bit in self.bits(port):
                if kind == "input":
                    self.driver[bit] = (None, bit)

    def endpoint_net(self, owner, pin):
        if owner == "port":
            return pin
        return self.instances[self.owners[owner]][1][pin]

    def is_leaf(self, name):
        master = self.instances[name][0]
        return FLOP.match(master) or function_of(master) == "ICG" or not MASTER.match(master)


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# STRUCTURAL HASHING
# Every cone is reduced to an integer that two netlists share exactly when
# their cones have the same gates and pins back to the same leaves. Leaves are
# named by register, port or macro pin, so gate and net names drop out.
# Buffers and inverter pairs are passed through.

class Shapes:
    def __init__(self):
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        shape = self.table.get(key)
        if shape is None:
            shape = len(self.table)
            self.table[key] = shape
        return shape


def cone_shapes(netlist, shapes):
    memo = {}

    def shape_of(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top not in netlist.driver:
                raise NetlistError(f"{netlist.path}: {top} has no driver")
            name, pin = netlist.driver[top]
            if name is None:
                memo[top] = shapes.intern(("port", pin))
                stack.pop()
                continue
            master, connections = netlist.instances[name]
            if netlist.is_leaf(name):
                owner = register_name(name) if FLOP.match(master) else name
                memo[top] = shapes.intern(("leaf", owner, pin))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in connections.items()
                            if netlist.driver.get(n) != (name, p) and (name, p) in netlist.loads.get(n, []))
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack += waiting
                continue
            function = function_of(master)
            if function in TRANSPARENT:
                memo[top] = memo[inputs[0][1]]
            elif function == "INV" and memo[inputs[0][1]] in shapes.inverted:
                memo[top] = shapes.inverted[memo[inputs[0][1]]]
            else:
                shape = shapes.intern((function, pin, tuple((p, memo[n]) for p, n in inputs)))
                if function == "INV":
                    shapes.inverted[shape] = memo[inputs[0][1]]
                memo[top] = shape
            stack.pop()
        return memo[net]

    endpoints = {}
    for name, (master, connections) in netlist.instances.items():
        if not netlist.is_leaf(name):
            continue
        owner = register_name(name) if FLOP.match(master) else name
        for pin, net in connections.items():
            if netlist.driver.get(net) == (name, pin):
                continue
            endpoints[(owner, pin)] = shape_of(net)
    for port, kind in netlist.ports.items():
        if kind == "output":
            for bit in netlist.bits(port):
                endpoints[("port", bit)] = shape_of(bit)
    return endpoints


# SIMULATION
# Synthesis maps each run afresh, so cones that compute the same function
# rarely keep their shape. Cones that differ in shape are simulated on the
# same random leaf values, in blocks of biased bits so that wide AND and OR
# terms are also exercised. A differing signature is a counterexample; equal
# signatures are left to the equivalence check of sign-off.

BLOCK = 1024
BIASES = (0, 0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5)


def leaf_value(key):
    generator = random.Random(repr(key))
    value = 0
    for number, bias in enumerate(BIASES):
        word = generator.getrandbits(BLOCK)
        for _ in range(abs(bias)):
            word &= generator.getrandbits(BLOCK)
        if bias < 0:
            word = ~word & ((1 << BLOCK) - 1)
        value |= word << (number * BLOCK)
    return value


class Evaluator:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}
        self.mask = (1 << (BLOCK * len(BIASES))) - 1

    def cell(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                raise NetlistError(f"no Liberty function for {master}.{pin}")
            expression = expression.replace("1", "MASK") if expression.strip() == "1" else expression
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
            self.compiled[key] = (names, eval(f"lambda MASK, {', '.join(names)}: {expression}" if names
                                              else f"lambda MASK: {expression}"))
        return self.compiled[key]


def cone_signatures(netlist, evaluator, wanted):
    memo = {}

    def value_of(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            name, pin = netlist.driver[top]
            if name is None:
                memo[top] = leaf_value(("port", pin))
                stack.pop()
                continue
            master, connections = netlist.instances[name]
            if netlist.is_leaf(name):
                owner = register_name(name) if FLOP.match(master) else name
                memo[top] = leaf_value(("leaf", owner, pin))
                stack.pop()
                continue
            names, function = evaluator.cell(master, pin)
            waiting = [connections[n] for n in names if connections[n] not in memo]
            if waiting:
                stack += waiting
                continue
            memo[top] = function(evaluator.mask, *(memo[connections[n]] for n in names)) & evaluator.mask
            stack.pop()
        return memo[net]

    signatures = {}
    for owner, pin in wanted:
        signatures[(owner, pin)] = value_of(netlist.endpoint_net(owner, pin))
    return signatures


# PATCH

def cone_cells(netlist, net, cells):
    stack = [net]
    while stack:
        top = stack.pop()
        name, _ = netlist.driver[top]
        if name is None or netlist.is_leaf(name) or name in cells:
            continue
        cells.add(name)
        master, connections = netlist.instances[name]
        for pin, input_net in connections.items():
            if netlist.driver.get(input_net) != (name, pin):
                stack.append(input_net)


def clock_root(netlist, net):
    """Return the clock port that reaches a net through buffers alone."""
    while True:
        name, pin = netlist.driver[net]
        if name is None:
            return pin
        master, connections = netlist.instances[name]
        if function_of(master) not in TRANSPARENT:
            raise NetlistError(f"the clock of a new register comes from {name}, not from a port")
        net = connections["A"]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--prefix", default="eco12_")
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(args.lef)
        old = Netlist(args.old, lef_pins)
        new = Netlist(args.new, lef_pins)
        shapes = Shapes()
        old_ends = cone_shapes(old, shapes)
        new_ends = cone_shapes(new, shapes)
        old_owners = {owner for owner, _ in old_ends}
        new_owners = {owner for owner, _ in new_ends}
        added = sorted(new_owners - old_owners)
        removed = sorted(old_owners - new_owners)
        reshaped = sorted(key for key in new_ends if key in old_ends and old_ends[key] != new_ends[key])
        evaluator = Evaluator(read_functions(args.liberty))
        old_values = cone_signatures(old, evaluator, reshaped)
        new_values = cone_signatures(new, evaluator, reshaped)
    except NetlistError as error:
        sys.exit(f"error: {error}")
    changed = [key for key in reshaped if old_values[key] != new_values[key]]

    # Removed registers or changed ports and macro pins would need edits
    # that this patch does not make.
    unsupported = [f"removed {owner}" for owner in removed]
    new_registers = {}
    for name, (master, _) in new.instances.items():
        if FLOP.match(master) and register_name(name) in added:
            new_registers[register_name(name)] = name
    unsupported += [f"added {owner}" for owner in added if owner not in new_registers]
    old_registers = {register_name(name): name for name, (master, _) in old.instances.items() if FLOP.match(master)}
    new_flop_names = {register_name(name): name for name, (master, _) in new.instances.items() if FLOP.match(master)}
    for owner, pin in changed:
        if owner not in new_flop_names:
            unsupported.append(f"changed {owner}.{pin}")
        elif pin != "D":
            unsupported.append(f"changed {owner}.{pin}")
    if unsupported:
        for line in unsupported[:20]:
            print(f"eco_cones: not patched: {line}", file=sys.stderr)
        sys.exit(f"error: {len(unsupported)} differences need edits beyond new cones")

    # cone cells of the new netlist
    cells = set()
    targets = []
    for owner, pin in changed:
        instance = new_flop_names[owner]
        targets.append((instance, pin, new.instances[instance][1][pin]))
        cone_cells(new, new.instances[instance][1][pin], cells)
    for owner, instance in new_registers.items():
        for pin, net in new.instances[instance][1].items():
            if new.driver.get(net) != (instance, pin) and pin != "CLK":
                cone_cells(new, net, cells)

    # Nets inside the patch get new names. A net driven by a leaf is named
    # by that leaf, and the layout stage finds its net there.
    def net_reference(net):
        name, pin = new.driver[net]
        if name is None:
            return ["port", pin]
        if name in cells or name in new_registers.values():
            return ["new", args.prefix + "net" + net]
        if FLOP.match(new.instances[name][0]) and register_name(name) in old_registers:
            return ["pin", old_registers[register_name(name)], pin]
        if not FLOP.match(new.instances[name][0]) and name in old.instances:
            return ["pin", name, pin]
        raise NetlistError(f"leaf {name} of the patch is not in {args.old}")

    lines = ["# Generated by scripts/eco_cones.py from", f"# {args.old} and {args.new}.", ""]
    lines.append("set eco_cells {")
    try:
        for name in sorted(cells) + sorted(new_registers.values()):
            master, connections = new.instances[name]
            pins = []
            for pin, net in sorted(connections.items()):
                if name in new_registers.values() and pin == "CLK":
                    pins.append(f"{tcl_word(pin)} {{clock {tcl_word(clock_root(new, net))}}}")
                    continue
                pins.append(f"{tcl_word(pin)} {{{' '.join(tcl_word(word) for word in net_reference(net))}}}")
            kind = "register" if name in new_registers.values() else "gate"
            lines.append(f"  {{{kind} {tcl_word(args.prefix + name if kind == 'gate' else name)} {master} {{{' '.join(pins)}}}}}")
        lines.append("}")
        lines.append("")
        lines.append("set eco_targets {")
        for instance, pin, net in targets:
            layout_instance = old_registers[register_name(instance)]
            lines.append(f"  {{{tcl_word(layout_instance)} {pin} {{{' '.join(tcl_word(w) for w in net_reference(net))}}}}}")
        lines.append("}")
    except NetlistError as error:
        sys.exit(f"error: {error}")
    args.patch.write_text("\n".join(lines) + "\n")

    # report
    gates_old = sum(1 for name in old.instances if not old.is_leaf(name))
    gates_new = sum(1 for name in new.instances if not new.is_leaf(name))
    same = sum(1 for key in new_ends if key in old_ends and old_ends[key] == new_ends[key])
    report = [
        f"old netlist            {args.old} ({len(old.instances)} cells, {gates_old} gates)",
        f"new netlist            {args.new} ({len(new.instances)} cells, {gates_new} gates)",
        f"endpoints compared     {len([k for k in new_ends if k in old_ends])}",
        f"endpoints same shape   {same}",
        f"endpoints reshaped     {len(reshaped)} (equal signatures {len(reshaped) - len(changed)})",
        f"endpoints changed      {len(changed)}",
        f"registers added        {len(added)}",
        f"registers removed      {len(removed)}",
        f"patch cells            {len(cells) + len(new_registers)}",
        "",
    ]
    report += [f"changed  {owner}.{pin}" for owner, pin in changed]
    report += [f"added    {owner} ({new.instances[new_registers[owner]][0]})" for owner in added]
    report += [f"cell     {args.prefix}{name} {new.instances[name][0]}" for name in sorted(cells)]
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report[:10]))


if __name__ == "__main__":
    main()
