#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# NETLIST READING

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.widths = {}
        self.ports = []
        self.instances = []
        self.aliases = []
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def bits(self, signal, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{signal}[{i}]" for i in range(high, low + step, step)]
        if signal in self.widths and self.widths[signal] is not None:
            high, low = self.widths[signal]
            step = -1 if high >= low else 1
            return [f"{signal}[{i}]" for i in range(high, low + step, step)]
        return [signal]


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        inside = words[index + 1:close]
        if ":" in inside:
            colon = inside.index(":")
            return (int(inside[colon - 1]), int(inside[colon + 1])), close + 1
        return (int(inside[0]), int(inside[0])), close + 1
    return None, index


def parse_expression(module, words, index):
    """Return the bits of an expression, most significant first, and the next index."""
    word = words[index]
    if word == "{":
        bits = []
        index += 1
        while words[index] != "}":
            part, index = parse_expression(module, words, index)
            bits += part
            if words[index] == ",":
                index += 1
        return bits, index + 1
    constant = re.match(r"^(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", word)
    if constant:
        width = int(constant.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
        digits = constant.group(3).replace("_", "")
        value = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)], index + 1
    signal = name(word)
    index += 1
    if index < len(words) and words[index] == "[":
        select, index = parse_range(words, index)
        return module.bits(signal, select), index
    return module.bits(signal), index


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise NetlistError(f"{path} is missing")
        text = path.read_text()
        if not re.search(r"^\s*endmodule\b", text, re.M):
            raise NetlistError(f"{path} holds no complete module")
        words = tokens(text)
        index = 0
        while index < len(words):
            if words[index] != "module":
                index += 1
                continue
            module = Module(name(words[index + 1]))
            end = words.index("endmodule", index)
            read_module(module, words[index + 2:end])
            modules[module.name] = module
            index = end + 1
    return modules


def read_module(module, words):
    statements = []
    current = []
    depth = 0
    for word in words:
        depth += word == "("
        depth -= word == ")"
        if word == ";" and depth == 0:
            statements.append(current)
            current = []
        else:
            current.append(word)

    # An ANSI header carries the port directions in the port list.
    header = statements.pop(0) if statements else []
    segments = []
    for word in header[1:-1]:
        if word in ("input", "output", "inout"):
            segments.append([])
        if segments:
            segments[-1].append(word)
    for statement in statements + segments:
        if statement and statement[0] in DECLARATIONS:
            read_declaration(module, statement)
    for statement in statements:
        if not statement or statement[0] in DECLARATIONS:
            continue
        if statement[0] == "assign":
            equal = statement.index("=")
            left, _ = parse_expression(module, statement, 1)
            right, _ = parse_expression(module, statement, equal + 1)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["const0"] * (len(left) - len(right)) + right
            module.aliases += list(zip(left, right))
            continue
        read_instance(module, statement)
    for left, right in module.aliases:
        module.join(left, right)


def read_declaration(module, statement):
    kind = statement[0]
    index = 1
    while index < len(statement) and statement[index] in ("wire", "reg", "logic", "signed"):
        index += 1
    width, index = parse_range(statement, index)
    for word in statement[index:]:
        if word == ",":
            continue
        signal = name(word)
        module.widths[signal] = width
        if kind in ("input", "output", "inout"):
            module.ports.append((kind, signal))


def read_instance(module, statement):
    master = name(statement[0])
    index = 1
    if statement[index] == "#":
        raise NetlistError(f"{module.name}: parameters on an instance of {master} are not read")
    instance = name(statement[index])
    index += 1
    if statement[index] != "(":
        raise NetlistError(f"{module.name}: cannot read the statement of {instance}")
    index += 1
    pins = {}
    while statement[index] != ")":
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != ".":
            raise NetlistError(f"{module.name}: {instance} connects by order, which is not read")
        pin = name(statement[index + 1])
        index += 3
        if statement[index] == ")":
            pins[pin] = []
        else:
            pins[pin], index = parse_expression(module, statement, index)
        index += 1
    module.instances.append((master, instance, pins))


# CHAIN TRACING

class Tracer:
    def __init__(self, modules, clocks=False):
        self.modules = modules
        self.clocks = clocks
        self.results = {}
        self.clock_nets = {}

    def connections(self, module):
        loads = {}
        drivers = {}
        for master, instance, pins in module.instances:
            child = self.modules.get(master)
            for pin, bits in pins.items():
                if child is not None:
                    width = len(child.bits(pin))
                    pin_bits = child.bits(pin) if width == len(bits) else [pin] * len(bits)
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for pin_bit, bit in zip(pin_bits, bits):
                    loads.setdefault(module.find(bit), []).append((master, instance, pin_bit))
        for master, instance, pins in module.instances:
            for pin in ("Y", "QN", "Q"):
                if pin in pins and pins[pin]:
                    drivers[(instance, pin)] = module.find(pins[pin][0])
            child = self.modules.get(master)
            if child is not None:
                for kind, port in child.ports:
                    if kind == "output" and port in pins:
                        for pin_bit, bit in zip(child.bits(port), pins[port]):
                            drivers[(instance, pin_bit)] = module.find(bit)
        return loads, drivers

    # CLOCK ROOTS
    # A flop's clock is followed back through buffers, inverters and clock
    # gates to an input port of its module. A partition's ports are then
    # followed on in its parent, so that every clock ends on a port of the top.
    def clock_drivers(self, module):
        if module.name in self.clock_nets:
            return self.clock_nets[module.name]
        inputs = {}
        for kind, port in module.ports:
            if kind == "input":
                for bit in module.bits(port):
                    inputs[module.find(bit)] = bit
        drivers = {}
        for master, instance, pins in module.instances:
            child = self.modules.get(master)
            if child is not None:
                for kind, port in child.ports:
                    if kind == "output" and port in pins:
                        for bit in pins[port]:
                            drivers[module.find(bit)] = (instance, master, None)
                continue
            if (BUFFER.match(master) or CLOCK_INVERTER.match(master)) and pins.get("Y") and pins.get("A"):
                drivers[module.find(pins["Y"][0])] = (instance, master, module.find(pins["A"][0]))
            elif CLOCK_GATE.match(master) and pins.get("GCLK") and pins.get("CLK"):
                drivers[module.find(pins["GCLK"][0])] = (instance, master, module.find(pins["CLK"][0]))
            else:
                for pin in OUTPUT_PINS:
                    if pins.get(pin):
                        drivers[module.find(pins[pin][0])] = (instance, master, None)
        self.clock_nets[module.name] = (inputs, drivers, {})
        return self.clock_nets[module.name]

    def clock_root(self, module, net, what):
        inputs, drivers, roots = self.clock_drivers(module)
        path = []
        while net not in roots and net not in inputs:
            if net in path or len(path) > 1000:
                raise NetlistError(f"{module.name}: the clock of {what} runs in a loop")
            if net not in drivers:
                raise NetlistError(f"{module.name}: the clock of {what} ({net}) has no driver")
            instance, master, source = drivers[net]
            if source is None:
                raise NetlistError(f"{module.name}: the clock of {what} comes from {instance} ({master}), "
                                   f"which is not a buffer, inverter or clock gate")
            path.append(net)
            net = source
        root = roots.get(net, inputs.get(net))
        for step in path:
            roots[step] = root
        return root

    def flop_clock(self, module, pins, instance):
        if not pins.get("CLK"):
            raise NetlistError(f"{module.name}: {instance} has no clock")
        return self.clock_root(module, module.find(pins["CLK"][0]), instance)

    def trace_module(self, module_name, chains):
        if module_name in self.results:
            return self.results[module_name]
        module = self.modules.get(module_name)
        if module is None:
            raise NetlistError(f"no netlist holds module {module_name}")
        loads, drivers = self.connections(module)
        on_chain = set()
        result = []
        for chain in range(chains):
            result.append(self.trace_chain(module, chain, loads, drivers, on_chain))

        flops = [(master, instance) for master, instance, _ in module.instances if FLOP.match(master)]
        left_out = [instance for master, instance in flops if instance not in on_chain]
        plain = [instance for master, instance in flops if not SCAN_FLOP.match(master)]
        if plain:
            raise NetlistError(f"{module_name}: {len(plain)} flops without scan, such as {plain[0]}")
        if left_out:
            raise NetlistError(f"{module_name}: {len(left_out)} scan flops on no chain, such as {left_out[0]}")
        self.results[module_name] = result
        return result

    def trace_chain(self, module, chain, loads, drivers, on_chain):
        end = module.find(f"scan_out[{chain}]")
        net = module.find(f"scan_in[{chain}]")
        length = 0
        inverted = 0
        steps = []
        blocks = []
        own_flops = 0
        clocks = set()
        last_flop = None
        instance_pins = {instance: pins for _, instance, pins in module.instances}
        while True:
            found = []
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == end:
                    found.append(("end", None, None, parity))
                for master, instance, pin in loads.get(current, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", master, instance, parity))
                    elif pin.startswith("scan_in[") and master in self.modules:
                        found.append(("block", master, (instance, pin), parity))
                    elif pin.startswith("scan_in[") and "_ASAP7_" not in master:
                        raise NetlistError(f"{module.name}: chain {chain} enters {instance}, "
                                           f"but no netlist holds module {master}")
                    elif BUFFER.match(master) and pin == "A" and (instance, "Y") in drivers:
                        pending.append((drivers[(instance, "Y")], parity))
                    elif INVERTER.match(master) and pin == "A" and (instance, "Y") in drivers:
                        pending.append((drivers[(instance, "Y")], parity ^ 1))
            if len(found) != 1:
                where = steps[-1] if steps else f"scan_in[{chain}]"
                what = "nothing" if not found else " and ".join(str(item[2] or "scan_out") for item in found)
                raise NetlistError(f"{module.name}: chain {chain} after {where} reaches {what}")
            kind, master, target, parity = found[0]
            inverted ^= parity
            if kind == "end":
                return {"length": length, "inverted": inverted, "first": steps[0] if steps else None,
                        "last": steps[-1] if steps else None, "last_flop": last_flop, "blocks": blocks,
                        "own_flops": own_flops, "clocks": clocks, "steps": steps}
            if kind == "flop":
                if target in on_chain:
                    raise NetlistError(f"{module.name}: chain {chain} runs through {target} twice")
                on_chain.add(target)
                length += 1
                own_flops += 1
                steps.append(target)
                last_flop = target
                if self.clocks:
                    clocks.add(self.flop_clock(module, instance_pins[target], target))
                if (target, "QN") in drivers:
                    inverted ^= 1
                    net = drivers[(target, "QN")]
                elif (target, "Q") in drivers:
                    net = drivers[(target, "Q")]
                else:
                    raise NetlistError(f"{module.name}: chain {chain} stops at {target}, whose output is open")
            else:
                instance, pin = target
                inner = int(pin[len("scan_in["):-1])
                block = self.trace_module(master, inner + 1)[inner]
                length += block["length"]
                inverted ^= block["inverted"]
                steps.append(instance)
                blocks.append((instance, inner))
                last_flop = f"{instance}.{block['last_flop']}"
                for port in block["clocks"]:
                    signal = re.sub(r"\[\d+\]$", "", port)
                    bits = self.modules[master].bits(signal)
                    pins = instance_pins[instance].get(signal, [])
                    if len(pins) != len(bits):
                        raise NetlistError(f"{module.name}: {instance}.{signal} clocks chain {inner} but is open")
                    net = module.find(pins[bits.index(port)])
                    clocks.add(self.clock_root(module, net, f"{instance}.{port}"))
                out_pin = f"scan_out[{inner}]"
                if (instance, out_pin) not in drivers:
                    raise NetlistError(f"{module.name}: {instance}.{out_pin} is open")
                net = drivers[(instance, out_pin)]


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# RELEASE RULES

def check_ports(module, chains):
    faults = []
    for port in ("scan_in", "scan_out"):
        width = len(module.bits(port)) if port in module.widths else 0
        if width != chains:
            faults.append(f"{module.name}.{port} has {width} bits, {chains} chains expected")
    return faults


def check_plan(module, chains, modules, stride):
    """Chain stride*p + c runs through chain c of the p-th partition alone, and later chains hold top flops only."""
    partitions = sorted((instance for master, instance, _ in module.instances if master in modules),
                        key=natural_key)
    faults = []
    for number, chain in enumerate(chains):
        if number < stride * len(partitions):
            expected = [(partitions[number // stride], number % stride)]
            if chain["blocks"] != expected or chain["own_flops"] != 0:
                faults.append(f"chain {number} runs through {chain['blocks']} and {chain['own_flops']} top flops, "
                              f"only chain {expected[0][1]} of {expected[0][0]} expected")
        elif chain["blocks"]:
            faults.append(f"chain {number} runs through {chain['blocks']}, top flops only expected")
    return faults


def check_chains(chains, max_length, first_stage):
    faults = []
    for number, chain in enumerate(chains):
        if chain["length"] == 0:
            faults.append(f"chain {number} holds no flops")
        if max_length is not None and chain["length"] > max_length:
            faults.append(f"chain {number} holds {chain['length']} flops, more than {max_length}")
        if len(chain["clocks"]) > 1:
            faults.append(f"chain {number} crosses clocks {' and '.join(sorted(chain['clocks']))}")
        if first_stage is not None and chain["last_flop"] and first_stage.search(chain["last_flop"]):
            faults.append(f"chain {number} ends on the synchronizer stage {chain['last_flop']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist, then the netlists of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-chains", type=int, default=4, help="chains of each partition")
    parser.add_argument("--out", type=Path, help="one line a chain: length and inversion")
    parser.add_argument("--max-length", type=int, help="fail on a chain of more flops")
    parser.add_argument("--single-clock", action="store_true",
                        help="trace each flop's clock to a port of the top and fail on a chain with two clocks")
    parser.add_argument("--first-stage", type=re.compile, metavar="REGEX",
                        help="hierarchical names of synchronizer first stages, on which no chain may end")
    parser.add_argument("--partition-chains", type=int, metavar="N",
                        help="chain N*p + c must be chain c of the p-th partition alone, later chains top flops only")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no netlist holds module {args.top}")
        tracer = Tracer(modules, clocks=args.single_clock)
        for module_name, module in modules.items():
            if module_name != args.top and any(master == module_name for m in modules.values()
                                               for master, _, _ in m.instances):
                tracer.trace_module(module_name, args.block_chains)
        faults = check_ports(modules[args.top], args.chains)
        if faults:
            raise NetlistError("; ".join(faults))
        chains = tracer.trace_module(args.top, args.chains)
    except NetlistError as error:
        sys.exit(f"scan_chains: FAIL {error}")
    except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"scan_chains: FAIL cannot read the netlists ({error})")

    for number, chain in enumerate(chains):
        clock = f", {' and '.join(sorted(chain['clocks']))}" if args.single_clock else ""
        print(f"chain {number}: {chain['length']} flops, {'inverting' if chain['inverted'] else 'not inverting'}, "
              f"{chain['first']} to {chain['last']}{clock}")

    # A pattern that names no flop would pass every chain unseen.
    faults = check_chains(chains, args.max_length, args.first_stage)
    if args.first_stage is not None:
        stages = sum(1 for module in modules.values() for master, instance, _ in module.instances
                     if FLOP.match(master) and args.first_stage.search(instance))
        print(f"synchronizer first stages: {stages}")
        if stages == 0:
            faults.append(f"no flop matches the first stage pattern {args.first_stage.pattern}")
    if args.partition_chains:
        faults += check_plan(modules[args.top], chains, modules, args.partition_chains)
    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}", file=sys.stderr)
        sys.exit(f"scan_chains: FAIL {len(faults)} faults")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("".join(f"{chain['length']} {chain['inverted']}\n" for chain in chains))


if __name__ == "__main__":
    main()
