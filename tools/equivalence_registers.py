#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from equivalence_job import drop_output_ports  # noqa: E402

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NUMBER = r"\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


def fail(message):
    sys.exit(f"error: {message}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def port_name(kind, register):
    return f"{kind}_" + re.sub(r"[^A-Za-z0-9_]", "_", register)


# LIBERTY
# Only the flip-flops are read: the state variable, its next state and
# clock, and the output pins that show it.

def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def flip_flops(texts):
    cells = {}
    for text in texts:
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            following = re.compile(r"\n\s*cell\s*\(").search(text, match.end())
            body = text[match.end():following.start() if following else len(text)]
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if ff is None:
                continue
            state, complement, group = ff.groups()
            fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group))
            if "clear" in fields or "preset" in fields:
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():pin.end() + 4000])
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[pin.end():pin.end() + 4000])
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1).strip()
            cells[name] = {
                "state": state,
                "complement": complement,
                "next_state": fields["next_state"],
                "clocked_on": fields["clocked_on"],
                "outputs": outputs,
            }
    return cells


def cell_functions(texts):
    # output pin functions of every combinational cell
    cells = {}
    for text in texts:
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
            following = re.compile(r"\n\s*cell\s*\(").search(text, match.end())
            body = text[match.end():following.start() if following else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                group = body[pin.end():pin.end() + 4000]
                following_pin = re.compile(r"\n\s*pin\s*\(").search(group)
                group = group[:following_pin.start()] if following_pin else group
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1).strip()
            if outputs:
                cells[match.group(1)] = outputs
    return cells


def parse_function(expression):
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced liberty function: {expression}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            fail(f"liberty function not understood: {expression}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        fail(f"liberty function not read to its end: {expression}")
    return tree


def to_verilog(tree, nets):
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in nets:
            fail(f"a liberty function names pin {tree[1]}, which the instance leaves open")
        return f"({nets[tree[1]].rstrip()} )"
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"(~{to_verilog(tree[1], nets)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1], nets)} {operator} {to_verilog(tree[2], nets)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    return set().union(*(pins_of(branch) for branch in tree[1:] if isinstance(branch, tuple)))


def stores_complement(cell):
    # The state holds D or its complement once scan is off.
    tree = parse_function(cell["next_state"])
    names = pins_of(tree)
    if "D" not in names:
        fail(f"a flip-flop whose next state has no D pin: {cell['next_state']}")
    values = [evaluate(tree, {**{name: 0 for name in names}, "D": data}) for data in (0, 1)]
    if values == [0, 1]:
        return False
    if values == [1, 0]:
        return True
    fail(f"a flip-flop whose next state does not follow D with scan off: {cell['next_state']}")


# VERILOG STATEMENTS

def module_body(text, top):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        fail(f"module {top} not found")
    end = text.find("endmodule", header.end())
    return header, end


def statements(body):
    # Escaped names end at white space, so a semicolon inside one is not an end.
    parts = []
    start = 0
    position = 0
    while position < len(body):
        character = body[position]
        if character == "\\":
            while position < len(body) and not body[position].isspace():
                position += 1
            continue
        if character == ";":
            parts.append(body[start:position + 1])
            start = position + 1
        position += 1
    parts.append(body[start:])
    return parts


def instance(statement):
    match = re.fullmatch(rf"\s*({IDENTIFIER})\s+(?:#\((.*?)\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*;\s*",
                         statement, re.S)
    if match is None:
        return None
    cell, parameters, name, pins = match.groups()
    connections = {}
    for pin in re.finditer(r"\.(\w+)\s*\(", pins):
        depth = 1
        position = pin.end()
        while depth:
            if pins[position] == "\\":
                while not pins[position].isspace():
                    position += 1
                continue
            depth += {"(": 1, ")": -1}.get(pins[position], 0)
            position += 1
        connections[pin.group(1)] = pins[pin.end():position - 1].strip() + " "
    return cell, parameters, name, connections


# REFERENCE
# Every $dff of the reference becomes an input (its output bits) and two
# outputs per bit (next state and clock).

def wire_ranges(text):
    ranges = {}
    for match in re.finditer(rf"\b(?:wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?({IDENTIFIER})\s*;", text):
        high, low, name = match.groups()
        ranges[bare(name)] = (int(high), int(low)) if high is not None else None
    return ranges


def register_bits(expression, ranges):
    match = re.fullmatch(rf"({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?", expression.strip())
    if match is None:
        fail(f"a register output that is not one wire: {expression}")
    name, high, low = match.groups()
    name = bare(name)
    if name not in ranges:
        fail(f"no declaration of the register wire {name}")
    span = ranges[name]
    if high is None:
        if span is None:
            return [(name, None)]
        high, low = span
    elif low is None:
        low = high
    high, low = int(high), int(low)
    step = 1 if high >= low else -1
    return [(name, index) for index in range(low, high + step, step)]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def bit_reference(name, index):
    return escaped(name) if index is None else f"{escaped(name)}[{index}]"


def cut_reference(text, top):
    header, end = module_body(text, top)
    body = text[header.end():end]
    ranges = wire_ranges(body)
    kept = []
    data_wires = []
    registers = {}
    for number, statement in enumerate(statements(body)):
        parsed = instance(statement) if "$dff" in statement else None
        if parsed is None or parsed[0] != "\\$dff":
            if re.search(r"\\\$(a|s)?dff|\\\$dlatch|\\\$sr|\\\$aldff|\\\$mem", statement):
                fail(f"a register kind that the cut does not take: {statement.strip()[:80]}")
            kept.append(statement)
            continue
        _, parameters, _, pins = parsed
        if not re.search(r"\.CLK_POLARITY\(1'h1\)", parameters):
            fail(f"a falling-edge register: {pins['Q']}")
        width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
        bits = register_bits(pins["Q"], ranges)
        if len(bits) != width:
            fail(f"register {pins['Q']} has {len(bits)} bits, not {width}")
        data = f"cut_data_{number}"
        data_wires.append(f"  wire [{width - 1}:0] {data};\n  assign {data} = {pins['D']} ;\n")
        for position, (name, index) in enumerate(bits):
            register = bit_name(name, index)
            if register in registers:
                fail(f"register {register} is written twice")
            registers[register] = {
                "q": f"  assign {bit_reference(name, index)} = {port_name('q', register)};\n",
                "d": f"  assign {port_name('d', register)} = {data}[{position}];\n",
                "k": f"  assign {port_name('k', register)} = {pins['CLK']} ;\n",
            }
    return header, end, "".join(kept) + "".join(data_wires), registers


# NETLIST

def cut_netlist(text, top, cells):
    header, end = module_body(text, top)
    body = text[header.end():end]
    kept = []
    registers = {}
    for statement in statements(body):
        parsed = instance(statement)
        if parsed is None or bare(parsed[0]) not in cells:
            kept.append(statement)
            continue
        cell_name, _, name, pins = parsed
        cell = cells[bare(cell_name)]
        register = REGISTER_SUFFIX.sub("", bare(name))
        if register in registers:
            fail(f"two flip-flops named {register}")
        inverted = stores_complement(cell)
        q = port_name("q", register)
        state = {cell["state"]: f"~{q}" if inverted else q,
                 cell["complement"]: q if inverted else f"~{q}"}
        shown = "".join(f"  assign {pins[pin]} = {to_verilog(parse_function(function), state)};\n"
                        for pin, function in cell["outputs"].items() if pins.get(pin, "").strip())
        nets = {pin: net for pin, net in pins.items() if net.strip()}
        next_state = to_verilog(parse_function(cell["next_state"]), nets)
        registers[register] = {
            "cell": bare(cell_name),
            "q": shown,
            "d": f"  assign {port_name('d', register)} = {'~' if inverted else ''}({next_state});\n",
            "k": f"  assign {port_name('k', register)} = {to_verilog(parse_function(cell['clocked_on']), nets)};\n",
        }
    return header, end, "".join(kept), registers


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def with_ports(text, header, end, body, inputs, outputs):
    ports = header.group(1).rstrip() + "".join(f",\n    {name}" for name in inputs + outputs)
    declarations = "".join(f"  input {name};\n" for name in inputs) + \
        "".join(f"  output {name};\n" for name in outputs)
    return (text[:header.start(1)] + ports + text[header.end(1):header.end()] + declarations +
            body + text[end:])


def prepare(args):
    work = args.work.resolve()
    inputs = work / "in"
    if args.reference_netlist is None and not (inputs / "reference.v").is_file():
        fail(f"no reference at {inputs / 'reference.v'}")
    inputs.mkdir(parents=True, exist_ok=True)

    # libraries as plain files
    libraries = []
    texts = []
    for lib in args.libs.split():
        source = Path(lib).resolve()
        if not source.is_file():
            fail(f"no library {lib}")
        name = source.name.removesuffix(".gz")
        text = read_liberty(source)
        (inputs / name).write_text(text)
        libraries.append(f"in/{name}")
        texts.append(text)
    cells = flip_flops(texts)
    if not cells:
        fail("no flip-flop in the libraries")

    # both designs with their registers cut
    netlist = args.netlist.read_text()
    if args.remove_ports:
        netlist = drop_output_ports(netlist, args.top, args.remove_ports.split())
    header, end, body, candidate = cut_netlist(netlist, args.top, cells)
    if args.reference_netlist:
        reference = args.reference_netlist.read_text()
        if args.remove_ports:
            reference = drop_output_ports(reference, args.top, args.remove_ports.split())
        golden_header, golden_end, golden_body, golden = cut_netlist(reference, args.top, cells)
        source = "reference netlist"
    else:
        reference = (inputs / "reference.v").read_text()
        golden_header, golden_end, golden_body, golden = cut_reference(reference, args.top)
        source = "RTL"

    only_golden = sorted(set(golden) - set(candidate))
    only_candidate = sorted(set(candidate) - set(golden))
    if only_candidate:
        fail(f"{len(only_candidate)} netlist registers have no {source} register of the same name, "
             f"such as {only_candidate[:4]}")
    # Two netlists of the same synthesis record must hold the same registers.
    if args.reference_netlist and only_golden:
        fail(f"{len(only_golden)} registers of the reference netlist are missing from the netlist, "
             f"such as {only_golden[:4]}")
    removed = set()
    if args.record:
        if not args.record.is_file():
            fail(f"no register record at {args.record}")
        for line in args.record.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) > 1 and fields[1] == "removed":
                removed.add(fields[0])
    unexplained = [name for name in only_golden if name not in removed]
    if unexplained:
        fail(f"{len(unexplained)} RTL registers are missing from the netlist and the register record "
             f"does not list them as removed, such as {unexplained[:4]}")

    common = sorted(candidate)
    names = [port_name(kind, register) for register in common for kind in ("q", "d", "k")]
    clash = [name for name, count in Counter(names).items() if count > 1]
    if clash:
        fail(f"register names that give the same port: {clash[:4]}")

    # Registers that synthesis removed become free inputs of both designs,
    # unread in the netlist, so nothing that is compared may rest on them.
    outputs = [port_name(kind, register) for register in common for kind in ("d", "k")]
    golden_body += "".join(golden[register]["q"] for register in only_golden)
    golden_body += "".join(golden[register][kind] for register in common for kind in ("q", "d", "k"))
    body += "".join(candidate[register][kind] for register in common for kind in ("q", "d", "k"))
    (inputs / "reference_cut.v").write_text(with_ports(
        reference, golden_header, golden_end, golden_body,
        [port_name("q", register) for register in common + only_golden], outputs))
    (inputs / "netlist_cut.v").write_text(with_ports(
        netlist, header, end, body, [port_name("q", register) for register in common + only_golden], outputs))
    (work / "registers.tsv").write_text("".join(
        f"{register}\t{candidate[register]['cell']}\t{port_name('d', register)}\n" for register in common))

    # An x that the reference leaves may take any value in the netlist.
    findings = inputs / "reference.found"
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()} \
        if findings.exists() else set()
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    boxes = ["in/reference.v.boxes"] if (inputs / "reference.v.boxes").exists() else []
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=") for pair in args.constants.split()))
    job = [
        "input_paths:",
        f"  - {['in/reference_cut.v'] + boxes}",
        f"  - {['in/netlist_cut.v'] + boxes}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {libraries}",
        "registers: paired",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {args.clocks.split()}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if not args.control_rule:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    (work / "expected.json").write_text(json.dumps({
        "registers": len(common),
        "removed": len(only_golden),
        "outputs": 2 * len(common),
        "reference": "netlist" if args.reference_netlist else "rtl",
        "reference_sha256": digest(args.reference_netlist) if args.reference_netlist else "",
        "netlist_sha256": digest(args.netlist),
        "constants": args.constants,
    }) + "\n")
    if args.reference_netlist:
        print(f"{len(common)} registers cut in both netlists")
    else:
        print(f"{len(common)} registers cut in both designs, {len(only_golden)} RTL registers removed by synthesis")


# CUT POINTS
# Synthesis merges the squares of the column norm unit into one adder tree
# with the running norm's sum, so the RTL's pair_sum has no single net in the
# netlist's path to the norms. The reference reads, in its place, a copy of
# the netlist's own logic behind the nets that compute pair_sum elsewhere.
# Two outputs per point then prove the copy sound: the copy against the
# netlist net, and the RTL net against the same netlist net.

def cut_output(kind, label, net):
    return port_name(kind, f"{label}_{net}")


def bit_label(name, index):
    return name if index is None else f"{name}[{index}]"


def connect_pin(statement, pin, old, new):
    pattern = re.compile(rf"(\.{pin}\s*\(\s*){re.escape(old)}(\s*\))")
    changed, count = pattern.subn(lambda match: f"{match.group(1)}{new} {match.group(2)}", statement)
    return changed if count == 1 else None


def read_through(text, top, name, reader, bits, source):
    # the one cell that drives the reader takes the source for the cut bits
    header, end = module_body(text, top)
    body = statements(text[header.end():end])
    ranges = wire_ranges(text[header.end():end])
    if name not in ranges:
        fail(f"the reference has no net {name}")
    span = ranges[name]
    if span is None or not bits or any(index is None for index in bits):
        fail(f"the cut points of {name} must be bits of a vector")
    found = []
    for number, statement in enumerate(body):
        parsed = instance(statement)
        if parsed and parsed[3].get("Y", "").strip() == escaped(reader).strip():
            found += [(number, pin) for pin, net in parsed[3].items()
                      if pin != "Y" and net.strip() == escaped(name).strip()]
    if len(found) != 1:
        fail(f"{len(found)} pins of the cell that drives {reader} read {name} whole, not one")
    number, pin = found[0]
    high, low = span
    parts = [source(index) if index in bits else f"{escaped(name)}[{index}]" for index in range(high, low - 1, -1)]
    body[number] = connect_pin(body[number], pin, escaped(name).strip(), f"{{ {', '.join(parts)} }}")
    return header, end, "".join(body)


def copy_cone(text, top, sources, functions):
    # the netlist's cells and assignments behind the source nets, as
    # assignments on renamed nets that read the same inputs
    header, end = module_body(text, top)
    body = text[header.end():end]
    inputs = {bare(name) for name in re.findall(rf"\binput\s+(?:\[[^\]]*\]\s*)?({IDENTIFIER})\s*;", body)}
    driver = {}
    for statement in statements(body):
        parsed = None if re.match(r"\s*assign\b", statement) else instance(statement)
        if parsed is not None and bare(parsed[0]) in functions:
            for pin in functions[bare(parsed[0])]:
                net = parsed[3].get(pin, "").strip()
                if net:
                    driver[bare(net)] = ("cell", parsed, pin)
            continue
        assignment = re.fullmatch(rf"\s*assign\s+({IDENTIFIER})\s*=(.*);\s*", statement, re.S)
        if assignment:
            driver[bare(assignment.group(1))] = ("assign", assignment.group(2), None)

    def renamed(name):
        return name if name in inputs else f"cut_copy_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"

    token = re.compile(rf"({NUMBER})|({IDENTIFIER})")
    declarations = []
    assignments = []
    seen = set()
    stack = list(sources)
    while stack:
        net = stack.pop()
        if net in seen or net in inputs:
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} of a cut has no driver that can be copied")
        kind, what, pin = driver[net]
        if kind == "cell":
            cell, _, name, connections = what
            tree = parse_function(functions[bare(cell)][pin])
            for used in pins_of(tree):
                if not connections.get(used, "").strip():
                    fail(f"cell {bare(name)} leaves pin {used} open")
                stack.append(bare(connections[used].strip()))
            nets = {used: escaped(renamed(bare(connection.strip()))) for used, connection in connections.items()
                    if connection.strip()}
            expression = to_verilog(tree, nets)
        else:
            stack += [bare(match.group(2)) for match in token.finditer(what) if match.group(2)]
            expression = token.sub(lambda match: match.group(0) if match.group(1)
                                   else escaped(renamed(bare(match.group(2)))).rstrip() + " ", what).strip()
        declarations.append(f"  wire {escaped(renamed(net))};\n")
        assignments.append(f"  assign {escaped(renamed(net))} = {expression};\n")
    return renamed, "".join(declarations), "".join(assignments), len(seen)


def cut(args):
    work = args.work.resolve()
    inputs = work / "in"
    if not args.map.is_file():
        fail(f"no cut map at {args.map}")
    rows = [tuple(line.split("\t")) for line in args.map.read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if any(len(row) != 4 or row[3] not in ("same", "inverted") for row in rows):
        fail(f"a line of {args.map} is not a cut point, its reader, a netlist net and its polarity")
    if not rows:
        fail(f"{args.map} lists no cut point")

    # the first netlist net of each point is its source
    chosen = {}
    for label, reader, net, polarity in rows:
        chosen.setdefault(label, (reader, net, polarity))
    points = {}
    for label, (reader, net, polarity) in chosen.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", label)
        if match is None or "@" not in reader:
            fail(f"cut point {label} is not a bit read as NET@READER")
        name, index = match.group(1), int(match.group(2))
        if reader.split("@")[0] != name:
            fail(f"cut point {label} is read as {reader}")
        points.setdefault((name, reader.split("@")[1]), {})[index] = (label, net, polarity)
    outputs = [cut_output(kind, label, net) for label, (_, net, _) in chosen.items() for kind in ("cutd", "cutc")]

    reference_path = inputs / "reference_cut.v"
    netlist_path = inputs / "netlist_cut.v"
    reference = reference_path.read_text()
    netlist = netlist_path.read_text()
    taken = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", reference + netlist))
    clash = [name for name in outputs if name in taken]
    if clash or len(set(outputs)) != len(outputs) or "cut_copy_" in reference or "cut_point_" in reference:
        fail(f"cut point names that clash with names of the designs or with each other: {clash[:4]}")

    # the copy, and the reader that takes it in the reference
    functions = cell_functions(read_liberty(lib) for lib in sorted(inputs.glob("*.lib")))
    renamed, declarations, assignments, count = copy_cone(
        netlist, args.top, [net for _, net, _ in chosen.values()], functions)
    point = {label: port_name("cut_point", label) for label in chosen}
    compared = []
    for label, (_, net, polarity) in chosen.items():
        inverted = "~" if polarity == "inverted" else ""
        declarations += f"  wire {point[label]};\n"
        assignments += f"  assign {point[label]} = {inverted}{escaped(renamed(net)).rstrip()};\n"
        compared.append((label, net, inverted))
    text = reference
    for (name, reader), bits in points.items():
        header, end, body = read_through(text, args.top, name, reader, bits,
                                         lambda index, bits=bits: point[bits[index][0]])
        text = text[:header.end()] + body + text[end:]
    header, end = module_body(text, args.top)
    body = text[header.end():end]
    reference = text
    golden = ""
    for label, net, _ in compared:
        name, index = re.fullmatch(r"(.+)\[(\d+)\]", label).groups()
        golden += (f"  assign {cut_output('cutd', label, net)} = {escaped(name)}[{index}];\n"
                   f"  assign {cut_output('cutc', label, net)} = {point[label]};\n")
    reference_path.write_text(with_ports(reference, header, end, declarations + body + assignments + golden, [], outputs))
    header, end = module_body(netlist, args.top)
    candidate = "".join(
        f"  assign {cut_output(kind, label, net)} = {inverted}{escaped(net)};\n"
        for label, net, inverted in compared for kind in ("cutd", "cutc"))
    netlist_path.write_text(with_ports(netlist, header, end, netlist[header.end():end] + candidate, [], outputs))

    expected = json.loads((work / "expected.json").read_text())
    expected["cuts"] = len(chosen)
    expected["copied"] = count
    expected["outputs"] += len(outputs)
    (work / "expected.json").write_text(json.dumps(expected) + "\n")
    (work / "cuts.tsv").write_text("".join(f"{label}\t{reader}\t{net}\t{polarity}\n"
                                           for label, (reader, net, polarity) in chosen.items()))
    print(f"{len(chosen)} cut points, {count} netlist nets copied into the reference")


# VERDICT
# Only an equivalent verdict over every cut register passes.

def unit(register):
    parts = register.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]


def judge(args):
    work = args.work.resolve()
    problems = []
    if args.status != "0":
        problems.append(f"the equivalence checker exited with {args.status or 'no status'}")
    expected_path = work / "expected.json"
    report_path = work / "report.json"
    if not expected_path.is_file() or not report_path.is_file():
        fail("no job or no report of the equivalence checker")
    expected = json.loads(expected_path.read_text())
    report = json.loads(report_path.read_text())
    rows = [line.split("\t") for line in (work / "registers.tsv").read_text().splitlines()]
    registers = [row[0] for row in rows]
    points = {f"{kind}_{row[2][2:]}": (row[0], what) for row in rows
              for kind, what in (("d", "next state"), ("k", "clock"))}
    if len(registers) != expected["registers"]:
        problems.append("the register list does not match the job")
    cuts = [line.split("\t") for line in (work / "cuts.tsv").read_text().splitlines()] \
        if (work / "cuts.tsv").is_file() else []
    if len(cuts) != expected.get("cuts", 0):
        problems.append("the cut point list does not match the job")
    for label, _, net, _ in cuts:
        points[cut_output("cutd", label, net)] = (label, f"RTL net against netlist net {net}")
        points[cut_output("cutc", label, net)] = (label, f"copy against netlist net {net}")

    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        problems.append(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}): {report.get('why', '')}")
        for difference in report.get("comparison", {}).get("differences", [])[:8]:
            name = difference.get("golden", "")
            register, what = points.get(name, (name, "output or macro pin"))
            problems.append(f"differs: {register} ({what})")
    comparison = report.get("comparison", {})
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        problems.append(f"{comparison.get('compare_points_compared')} of "
                        f"{comparison.get('compare_points_comparable')} compare points compared")
    for design in report.get("designs", []):
        compare = design.get("compare_points", {})
        if compare.get("open") or compare.get("broken") or compare.get("one_sided") \
                or any(compare.get("skipped", {}).values()):
            problems.append(f"{design['role']}: compare points open, broken, one-sided or skipped: {compare}")
        if compare.get("top_outputs", 0) < expected["outputs"]:
            problems.append(f"{design['role']}: {compare.get('top_outputs')} outputs compared, "
                            f"fewer than the {expected['outputs']} that the cut gives")
    if len(report.get("designs", [])) != 2:
        problems.append("the report does not describe both designs")

    # by unit, with the points that sign-off left to random cycles
    proved = Counter(unit(register) for register in registers)
    open_points = Counter()
    summary = [f"registers cut and compared: {expected['registers']}"]
    if expected.get("reference") == "netlist":
        summary.append(f"reference netlist sha256 {expected['reference_sha256'][:12]}, "
                       f"netlist sha256 {expected['netlist_sha256'][:12]}")
    else:
        summary.append(f"RTL registers that synthesis removed: {expected['removed']}")
    if cuts:
        summary.append(f"cut points proved: {len(cuts)}, read through a copy of {expected['copied']} netlist nets")
    if args.points:
        if not args.points.is_file():
            fail(f"no points file at {args.points}")
        undecided = [line.split()[-1] for line in args.points.read_text().splitlines()
                     if line.startswith("undecided registers ")]
        known = set(registers)
        missing = [name for name in undecided if name not in known]
        open_points = Counter(unit(name) for name in undecided if name in known)
        summary.append(f"points left to random cycles by sign-off: {len(undecided)}, "
                       f"cut and compared here: {len(undecided) - len(missing)}")
        if missing:
            problems.append(f"{len(missing)} points of sign-off are not cut here, such as {missing[:4]}")
    table = [f"{'unit':28s} {'registers':>9s} {'open in sign-off':>16s}"]
    table += [f"{name:28s} {count:9d} {open_points.get(name, 0):16d}" for name, count in sorted(proved.items())]
    (work / "summary.txt").write_text("\n".join(summary + [""] + table) + "\n")
    print("\n".join(summary + table))
    if problems:
        print("\n".join(f"fail: {problem}" for problem in problems))
        sys.exit(1)
    against = "the reference netlist" if expected.get("reference") == "netlist" else "the RTL"
    verdict = (f"pass: {expected['registers']} registers' next states and clocks, every output and every "
               f"macro pin proved equal to {against}" + (f", with {len(cuts)} cut points proved" if cuts else ""))
    (work / "verdict.txt").write_text(verdict + "\n")
    print(verdict)


# CHAIN
# The synthesized netlist is proved equal to the final netlist, and the final
# netlist to the RTL, in two jobs. Both must have passed on the same final
# netlist, with the same registers and the same constants.

def chain(args):
    problems = []
    jobs = {}
    for role, work in (("RTL job", args.first), ("netlist job", args.second)):
        work = work.resolve()
        status = (work / "status").read_text().strip() if (work / "status").is_file() else ""
        files = [work / name for name in ("expected.json", "report.json", "registers.tsv", "verdict.txt")]
        missing = [path.name for path in files if not path.is_file()]
        if missing or status != "0":
            problems.append(f"{role} in {work}: status {status or 'missing'}, missing {missing}")
            continue
        report = json.loads((work / "report.json").read_text())
        if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
            problems.append(f"{role}: verdict {report.get('verdict')}")
        expected = json.loads((work / "expected.json").read_text())
        registers = {line.split("\t")[0] for line in (work / "registers.tsv").read_text().splitlines()}
        jobs[role] = (expected, registers, report)
    if len(jobs) == 2:
        (rtl, rtl_registers, rtl_report), (pair, pair_registers, pair_report) = jobs["RTL job"], jobs["netlist job"]
        if rtl.get("reference") != "rtl" or pair.get("reference") != "netlist":
            problems.append("the jobs are not an RTL job and a netlist job")
        if rtl["netlist_sha256"] != digest(args.final) or pair["reference_sha256"] != digest(args.final):
            problems.append(f"the jobs did not both read the final netlist {args.final} as it is now")
        if pair["netlist_sha256"] != digest(args.netlist):
            problems.append(f"the netlist job did not read {args.netlist} as it is now")
        if rtl.get("constants") != pair.get("constants"):
            problems.append(f"the jobs hold different constants: {rtl.get('constants')} and {pair.get('constants')}")
        if rtl_registers != pair_registers:
            difference = sorted(rtl_registers ^ pair_registers)
            problems.append(f"{len(difference)} registers are cut in one job only, such as {difference[:4]}")
        for role, (expected, registers, report) in jobs.items():
            print(f"{role}: {len(registers)} registers, "
                  f"{report['comparison']['compare_points_compared']} compare points decided, "
                  f"checker {report['resources']['wall_s']:.0f} s")
    if problems:
        print("\n".join(f"fail: {problem}" for problem in problems))
        sys.exit(1)
    print(f"pass: {len(pair_registers)} registers of {args.netlist} equal to the final netlist, "
          f"which equals the RTL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "cut", "judge", "chain"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--reference-netlist", type=Path)
    parser.add_argument("--final", type=Path)
    parser.add_argument("--first", type=Path)
    parser.add_argument("--second", type=Path)
    parser.add_argument("--libs", default="")
    parser.add_argument("--clocks", default="core_clk")
    parser.add_argument("--constants", default="")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--record", type=Path)
    parser.add_argument("--points", type=Path)
    parser.add_argument("--map", type=Path)
    parser.add_argument("--status", default="")
    parser.add_argument("--no-control-rule", dest="control_rule", action="store_false")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=2400)
    args = parser.parse_args()
    if args.step != "chain" and args.work is None:
        fail("no work folder named")
    if args.step == "prepare":
        if args.netlist is None or not args.netlist.is_file():
            fail(f"no netlist at {args.netlist}")
        if args.reference_netlist is not None and not args.reference_netlist.is_file():
            fail(f"no reference netlist at {args.reference_netlist}")
        prepare(args)
    elif args.step == "chain":
        for path in (args.netlist, args.final):
            if path is None or not path.is_file():
                fail(f"no netlist at {path}")
        chain(args)
    elif args.step == "cut":
        cut(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
