#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_cells import read_areas  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=#]")
CONSTANT = re.compile(r"\d+'[bBhHdD]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
SEQUENTIAL = re.compile(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIES = {"TIEHI", "TIELO"}
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# Layout-added cells by name, first match wins
ADDED_CLASSES = [
    (re.compile(r"hold"), "hold buffers"),
    (re.compile(r"(clkbuf|clknet|cts)"), "clock tree"),
    (re.compile(r"(rebuffer|split|load)"), "repair buffers"),
    (re.compile(r"(input|output)\d"), "port buffers"),
    (re.compile(r"scan"), "scan buffers"),
    (re.compile(r"remap"), "remapped gates"),
    (re.compile(r"eco"), "ECO patch"),
]

NO_UNIT_PORTS = "(ports only)"
NO_UNIT_LOAD = "(no load)"


# LIBRARY

def read_lef(paths):
    sizes = {}
    classes = {}
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif master and words[0] == "CLASS" and pin is None:
                classes[master] = " ".join(words[1:])
            elif master and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[master].add(pin)
            elif master and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif master and words[0] == "END" and words[1:] == [master]:
                master = None
    return sizes, classes, outputs


def family(master):
    name = master.split("_ASAP7")[0]
    return re.sub(r"x\d*(p\d+)?(f|DC)?$", "", name)


def drive(master):
    return master.split("_ASAP7")[0]


def function(master):
    name = family(master)
    name = SCAN_TWINS.get(name, name)
    if name in ("CKINVDC",):
        return "INV"
    if re.fullmatch(r"(BUF|CKBUF|HB\d)", name):
        return "BUF"
    return name


def is_buffer(master):
    return function(master) in ("BUF", "INV")


def same_function(synthesized, routed):
    return function(synthesized) == function(routed)


def scan_twin(master):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain + "x"):
            return scan + master[len(plain):]
    return None


def plain_twin(master):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(scan + "x"):
            return plain + master[len(scan):]
    return None


# NETLIST

class Netlist:
    def __init__(self, path, outputs_of, known):
        self.path = path
        self.known = known
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs_of = outputs_of
        self.read(outputs_of)

    def fail(self, message):
        sys.exit(f"area_breakdown: {self.path}: {message}")

    def read(self, outputs_of):
        if not Path(self.path).is_file():
            self.fail("no such file")
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            self.fail(f"expected one flat module, found {len(modules)}")
        body = text[text.index("module"):]
        end = body.rfind("endmodule")
        if end < 0:
            self.fail("no endmodule")
        statements = body[:end].split(";")
        self.header(statements[0])
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            leftover = TOKEN.sub("", statement).strip()
            if leftover:
                self.fail(f"cannot read '{leftover[:40]}' in: {' '.join(statement.split())[:160]}")
            if tokens[0] in DECLARATIONS:
                self.declaration(tokens)
            elif tokens[0] == "assign":
                self.fail(f"assign is not supported: {' '.join(statement.split())[:160]}")
            else:
                self.instance(tokens, statement, outputs_of)

    def header(self, statement):
        if not re.match(r"\s*module\s+\S+\s*\(", statement):
            self.fail("module header not understood")
        self.module = statement.split()[1].split("(")[0]

    def declaration(self, tokens):
        kind = tokens[0]
        width = None
        names = tokens[1:]
        if names[:1] == ["["]:
            if len(names) < 5 or names[2] != ":" or names[4] != "]":
                self.fail(f"range not understood in: {' '.join(tokens)}")
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                low, high = sorted(width) if width else (None, None)
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)] if width else [name]
                for bit in bits:
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = (None, bit)
                    else:
                        self.loads[bit].append((None, bit))

    def instance(self, tokens, statement, outputs_of):
        master = tokens[0]
        position = 1
        if tokens[position] == "#":
            self.fail(f"parameters on a cell instance: {' '.join(statement.split())[:160]}")
        name = tokens[position].lstrip("\\")
        position += 1
        if tokens[position:position + 1] != ["("] or tokens[-1] != ")":
            self.fail(f"instance not understood: {' '.join(statement.split())[:160]}")
        if name in self.cells:
            self.fail(f"instance {name} appears twice")
        if master not in self.known:
            self.fail(f"master {master} of {name} is in no LEF")
        inner = tokens[position + 1:-1]
        pins = {}
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != "." or index + 2 >= len(inner) or inner[index + 2] != "(":
                self.fail(f"pin list of {name} not understood near {' '.join(inner[index:index + 6])}")
            pin = inner[index + 1]
            depth = 0
            stop = index + 2
            while True:
                if stop >= len(inner):
                    self.fail(f"unbalanced pin {pin} of {name}")
                if inner[stop] == "(":
                    depth += 1
                elif inner[stop] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                stop += 1
            pins[pin] = self.expression(inner[index + 3:stop], name, pin)
            index = stop + 1
        self.cells[name] = master
        self.pins[name] = pins
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in outputs_of[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def expression(self, tokens, name, pin):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                self.fail(f"concatenation at {name}.{pin} not understood")
            nets = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    nets.extend(self.expression(part, name, pin))
                    part = []
                else:
                    part.append(token)
            return nets
        if CONSTANT.match(tokens[0]) or re.fullmatch(r"\d+", tokens[0]):
            return [None]
        base = tokens[0].lstrip("\\")
        if len(tokens) == 1:
            if base in self.widths:
                msb, lsb = self.widths[base]
                step = -1 if msb >= lsb else 1
                return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [base]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{base}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{base}[{bit}]" for bit in range(msb, lsb + step, step)]
        self.fail(f"connection of {name}.{pin} not understood: {' '.join(tokens)}")

    def fanout(self, name):
        for pin, nets in self.pins[name].items():
            if pin in self.outputs_of[self.cells[name]]:
                for net in nets:
                    if net is not None:
                        yield from self.loads.get(net, [])


# UNITS

def unit_key(name, lanes_together):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return "g_lane[*].u_lane" if lanes_together else f"g_lane[{lane.group(1)}].u_lane"
    match = re.match(r"(u_\w+)\.(g_\w+\[\d+\])?", name)
    if match:
        return match.group(1) + ("." + match.group(2) if match.group(2) else "")
    if re.fullmatch(r"_\d+_", name):
        return None
    return "engine"


def top_unit(key):
    return key.split(".")[0] if key.startswith("u_") else key


def add(target, fractions, weight=1.0):
    for key, share in fractions.items():
        target[key] += share * weight


def normalized(counter):
    total = sum(counter.values())
    return {key: value / total for key, value in counter.items()} if total else {}


class Attribution:
    """Unit shares of every cell of a netlist, by what the cell drives.

    Registers, clock gates and macros carry their unit in their names. Any
    other cell takes the mean of the shares of its first non-buffer loads,
    and an output port counts as a load without a unit.
    """

    def __init__(self, netlist, endpoint):
        self.netlist = netlist
        self.endpoint = endpoint
        self.shares = {}

    def of(self, start):
        stack = [(start, False)]
        path = set()
        while stack:
            name, expanded = stack.pop()
            if name in self.shares:
                continue
            fixed = self.endpoint(name)
            if fixed is not None:
                self.shares[name] = fixed
                continue
            ends = buffer_ends(self.netlist, name)
            if not expanded:
                if name in path:
                    continue
                path.add(name)
                stack.append((name, True))
                for load, _ in ends:
                    if load is not None and load not in self.shares and load not in path:
                        stack.append((load, False))
                continue
            total = Counter()
            for load, _ in ends:
                if load is None:
                    total[NO_UNIT_PORTS] += 1.0
                elif load in self.shares or self.endpoint(load) is not None:
                    add(total, self.shares.get(load) or self.endpoint(load))
                else:
                    total[NO_UNIT_LOAD] += 1.0  # combinational loop
            self.shares[name] = normalized(total) or {NO_UNIT_LOAD: 1.0}
            path.discard(name)
        return self.shares[start]


_ENDS = {}


def buffer_ends(netlist, name):
    """First non-buffer loads of a cell, through chains of buffers and inverters."""
    key = (id(netlist), name)
    if key in _ENDS:
        return _ENDS[key]
    ends = []
    seen = {name}
    stack = [name]
    while stack:
        cell = stack.pop()
        for load, pin in netlist.fanout(cell):
            if load is not None and is_buffer(netlist.cells[load]):
                if load not in seen:
                    seen.add(load)
                    stack.append(load)
            else:
                ends.append((load, pin))
    _ENDS[key] = ends
    return ends


# RELEASE

class Release:
    def __init__(self, label, synthesized, routed, areas, lef, lanes_together):
        self.label = label
        sizes, classes, outputs = lef
        self.sizes, self.classes, self.outputs = sizes, classes, outputs
        self.areas = areas
        self.synth = Netlist(synthesized, outputs, classes)
        self.routed = Netlist(routed, outputs, classes)
        self.lanes_together = lanes_together
        self.units = Counter()
        self.unit_flops = Counter()
        self.classes_area = Counter()
        self.classes_count = Counter()
        self.hold_ends = Counter()
        self.hold_pins = Counter()
        self.hold_launch = Counter()
        self.notes = Counter()
        self.measure()

    def price(self, master, name):
        if master in self.areas:
            return self.areas[master]
        sys.exit(f"area_breakdown: {self.label}: no Liberty area for {master} ({name})")

    def kind(self, master):
        lef_class = self.classes.get(master, "")
        if lef_class.startswith("BLOCK"):
            return "macro"
        if "WELLTAP" in lef_class or master.startswith("TAPCELL"):
            return "tap"
        if "SPACER" in lef_class or re.match(r"(FILLER|DECAP)", master):
            return "physical"
        return "cell"

    def measure(self):
        synth, routed = self.synth, self.routed

        def named(netlist, name):
            master = netlist.cells[name]
            if SEQUENTIAL.match(master) or self.kind(master) == "macro":
                return {unit_key(name, self.lanes_together) or "engine": 1.0}
            return None

        synth_units = Attribution(synth, lambda name: named(synth, name))

        def routed_endpoint(name):
            if name in synth.cells:
                return synth_units.of(name)
            return named(routed, name)

        routed_units = Attribution(routed, routed_endpoint)

        mismatched = []
        for name, master in routed.cells.items():
            kind = self.kind(master)
            if kind == "physical":
                self.notes["fill and decap cells (not counted)"] += 1
                continue
            if kind in ("macro", "tap"):
                if master not in self.sizes:
                    sys.exit(f"area_breakdown: {self.label}: no LEF size for {master}")
                self.count("macros (LEF area)" if kind == "macro" else "taps (LEF area)", self.sizes[master])
                continue
            area = self.price(master, name)
            self.notes["routed cell area"] += area
            shares = routed_units.of(name)
            if name in synth.cells:
                original = synth.cells[name]
                if not same_function(original, master):
                    mismatched.append((name, original, master))
                self.synthesized_cell(name, original, master, area, shares)
            else:
                self.added_cell(name, master, area, shares)

        matched = sum(1 for name in routed.cells if name in synth.cells)
        if matched == 0 or len(mismatched) > max(10, 0.01 * matched):
            sample = ", ".join(f"{n} {a} -> {b}" for n, a, b in mismatched[:3])
            sys.exit(f"area_breakdown: {self.label}: {len(mismatched)} of {matched} cells of "
                     f"{routed.path} have another function under the same name in {synth.path} "
                     f"(for example {sample}), so the layout was not built from this netlist")
        self.notes["same name, other function"] = len(mismatched)

        removed = [name for name in synth.cells if name not in routed.cells]
        self.notes["synthesized cells not in the layout"] = len(removed)
        self.notes["their synthesized area"] = sum(self.price(synth.cells[n], n) for n in removed)
        self.hold_muxes()

        total = sum(area for key, area in self.classes_area.items() if "(LEF area)" not in key)
        if abs(total - self.notes["routed cell area"]) > 1e-6 or abs(sum(self.units.values()) - total) > 1e-6:
            sys.exit(f"area_breakdown: {self.label}: classes {total:.4f} and units "
                     f"{sum(self.units.values()):.4f} do not add up to {self.notes['routed cell area']:.4f}")

    def count(self, row, area, number=1):
        self.classes_area[row] += area
        self.classes_count[row] += number

    def synthesized_cell(self, name, original, master, area, shares):
        original_area = self.price(original, name)
        family_name = family(original)
        if SEQUENTIAL.match(original) and family_name.startswith("ICG"):
            self.count("clock gates", original_area)
        elif SEQUENTIAL.match(original):
            self.count("flops (synthesized size)", original_area)
            add(self.unit_flops, shares)
        elif family_name in TIES:
            self.count("tie cells", original_area)
        else:
            for key, share in shares.items():
                self.count(f"logic {top_unit(key)}", original_area * share, share)
        expected = original
        twin = scan_twin(original)
        if twin and family(master) == family(twin):
            expected = twin
            self.count("scan swap (SDFH over DFFHQN)", self.price(twin, name) - original_area)
        if master != expected:
            self.count("resized cells (delta)", area - self.price(expected, name))
        add(self.units, shares, area)

    def added_cell(self, name, master, area, shares):
        row = None
        for pattern, label in ADDED_CLASSES:
            if pattern.match(name):
                row = label
                break
        if family(master) in TIES:
            row = "tie cells"
        elif SEQUENTIAL.match(master):
            plain = plain_twin(master)
            if plain:
                self.count("flops (synthesized size)", self.price(plain, name))
                self.count("scan swap (SDFH over DFFHQN)", area - self.price(plain, name))
            else:
                self.count("flops (synthesized size)", area)
            add(self.unit_flops, shares)
            add(self.units, shares, area)
            return
        elif row is None:
            row = "other added buffers" if is_buffer(master) else "other added gates"
        self.count(row, area)
        add(self.units, shares, area)
        if row == "hold buffers":
            ends = buffer_ends(self.routed, name)
            labels = sorted({"port" if load is None else f"{drive(self.routed.cells[load])}.{pin}"
                             for load, pin in ends})
            self.hold_ends[" + ".join(labels) or "nothing"] += 1
            pins = sorted({"port" if load is None else pin for load, pin in ends})
            self.hold_pins[" + ".join(pins) or "nothing"] += 1
            if pins == ["SI"]:
                self.hold_launch[self.scan_launch(name, ends)] += 1

    def scan_launch(self, name, ends):
        # Clock nets of the flop that launches into the chain and of the flops at its end
        routed = self.routed
        cell = name
        while cell is not None and is_buffer(routed.cells[cell]):
            net = routed.pins[cell].get("A", [None])[0]
            cell = routed.driver.get(net, (None, None))[0]
        if cell is None or "CLK" not in routed.pins[cell]:
            return "from a port or a gate"
        launch = routed.pins[cell]["CLK"][0]
        captures = {routed.pins[load]["CLK"][0] for load, _ in ends}
        return "same clock net" if captures == {launch} else "other clock net"

    def hold_muxes(self):
        # The gate at each enabled register's D pin that takes the register's
        # own output back, directly or through one inverter
        synth = self.synth
        inverted = {}
        for name, master in synth.cells.items():
            if family(master) == "INV":
                source = synth.pins[name].get("A", [None])[0]
                target = synth.pins[name].get("Y", [None])[0]
                inverted[target] = source
        enabled = 0
        for name, master in synth.cells.items():
            if not SEQUENTIAL.match(master) or family(master).startswith("ICG") or "$_DFFE" not in name:
                continue
            enabled += 1
            outputs = {net for pin, nets in synth.pins[name].items()
                       if pin in self.outputs[master] for net in nets}
            data = synth.pins[name].get("D", [None])[0]
            driver = synth.driver.get(data, (None, None))[0]
            if driver is None:
                continue
            inputs = [net for pin, nets in synth.pins[driver].items()
                      if pin not in self.outputs[synth.cells[driver]] for net in nets]
            if any(net in outputs or inverted.get(net) in outputs for net in inputs):
                cell = synth.cells[driver]
                area = self.price(self.routed.cells.get(driver, cell), driver)
                self.notes["hold muxes"] += 1
                self.notes["hold mux area"] += area
                if family(cell) == "AO32" and len(inputs) != len(set(inputs)):
                    self.notes["of them AO32 as AO22"] += 1
                    self.notes["their area"] += area
        self.notes["enabled flops ($_DFFE)"] = enabled


# REPORT

def table(title, rows, releases, counts=None, what="n", digits=1):
    labels = [r.label for r in releases]
    head = f"{title:<38}" + "".join(f"{label:>12}" for label in labels)
    if len(releases) > 1:
        head += f"{labels[-1] + '-' + labels[0]:>14}"
    print(head)
    for row, values in rows:
        line = f"{row:<38}" + "".join(f"{value:>12,.{digits}f}" for value in values)
        if len(values) > 1:
            line += f"{values[-1] - values[0]:>+14,.{digits}f}"
        if counts:
            line += f"   {what} " + " / ".join(f"{c:,.0f}" for c in counts[row])
        print(line)
    print()


CLASS_ORDER = [
    "flops (synthesized size)", "scan swap (SDFH over DFFHQN)", "clock gates", "tie cells",
    "LOGIC", "remapped gates", "ECO patch", "resized cells (delta)", "repair buffers",
    "port buffers", "scan buffers", "hold buffers", "clock tree", "other added buffers",
    "other added gates",
]


def report(releases, core_area):
    unit_names = sorted({top_unit(k) for r in releases for k in r.units},
                        key=lambda k: -max(sum(v for key, v in r.units.items() if top_unit(key) == k)
                                           for r in releases))
    rows = []
    counts = {}
    for unit in unit_names:
        rows.append((unit, [sum(v for key, v in r.units.items() if top_unit(key) == unit) for r in releases]))
        counts[unit] = [sum(v for key, v in r.unit_flops.items() if top_unit(key) == unit) for r in releases]
    rows.append(("total routed cell area", [r.notes["routed cell area"] for r in releases]))
    counts["total routed cell area"] = [sum(r.unit_flops.values()) for r in releases]
    table("unit (routed cell area, um2)", rows, releases, counts, "flops")

    detail = sorted({k for r in releases for k in r.units if "." in k and k.startswith("u_")})
    rows = [(key, [r.units.get(key, 0.0) for r in releases]) for key in detail]
    counts = {key: [r.unit_flops.get(key, 0.0) for r in releases] for key in detail}
    table("generate blocks (routed cell area, um2)", rows, releases, counts, "flops")

    logic_rows = sorted({k for r in releases for k in r.classes_area if k.startswith("logic ")},
                        key=lambda k: -max(r.classes_area.get(k, 0.0) for r in releases))
    names = []
    for name in CLASS_ORDER:
        names.extend(logic_rows if name == "LOGIC" else [name])
    extra = sorted({k for r in releases for k in r.classes_area} - set(names) - {"taps (LEF area)", "macros (LEF area)"})
    names.extend(extra)
    rows = [(name, [r.classes_area.get(name, 0.0) for r in releases]) for name in names
            if any(name in r.classes_area for r in releases)]
    rows.append(("total routed cell area", [r.notes["routed cell area"] for r in releases]))
    rows.append(("taps (LEF area)", [r.classes_area["taps (LEF area)"] for r in releases]))
    rows.append(("macros (LEF area)", [r.classes_area["macros (LEF area)"] for r in releases]))
    counts = {name: [r.classes_count.get(name, 0) for r in releases] for name, _ in rows}
    counts["total routed cell area"] = [sum(c for k, c in r.classes_count.items()
                                            if not k.startswith("logic ") and "(LEF" not in k) for r in releases]
    table("class (um2)", rows, releases, counts, "cells")

    if core_area:
        rows = [("utilization, %", [100.0 * (r.notes["routed cell area"] + r.classes_area["taps (LEF area)"]
                                             + r.classes_area["macros (LEF area)"]) / core_area for r in releases])]
        table(f"core {core_area:,.1f} um2", rows, releases, digits=2)

    print("hold buffers by first non-buffer load (master.pin)")
    for release in releases:
        total = sum(release.hold_ends.values())
        top = ", ".join(f"{label} {count}" for label, count in release.hold_ends.most_common(6))
        print(f"  {release.label}: {total} buffers: {top}")
        print(f"  {release.label}: by pin: " + ", ".join(f"{label} {count}"
                                                      for label, count in release.hold_pins.most_common(6)))
        print(f"  {release.label}: ending at SI only, launching flop on the: " + ", ".join(
            f"{label} {count}" for label, count in release.hold_launch.most_common()))
    print()

    keys = ["enabled flops ($_DFFE)", "hold muxes", "hold mux area", "of them AO32 as AO22", "their area"]
    keys += ["synthesized cells not in the layout", "their synthesized area", "same name, other function",
             "fill and decap cells (not counted)"]
    table("notes", [(k, [r.notes.get(k, 0) for r in releases]) for k in keys], releases)


def main():
    parser = argparse.ArgumentParser(description="Routed cell area of a partition by unit and by class.")
    parser.add_argument("--release", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SYNTHESIZED", "ROUTED"))
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--core-area", type=float, help="core area in um2, to give the utilization")
    parser.add_argument("--lanes-together", action="store_true")
    args = parser.parse_args()

    lib_dir = args.platform / "lib" / "NLDM"
    lef_dir = args.platform / "lef"
    if not lib_dir.is_dir() or not lef_dir.is_dir():
        sys.exit(f"area_breakdown: no lib/NLDM or lef folder under {args.platform}")
    areas = read_areas(lib_dir)
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(lef_dir.glob("fakeram_*.lef"))
    lef = read_lef(lefs)
    if not areas or not lef[0]:
        sys.exit("area_breakdown: no Liberty areas or no LEF sizes read")

    releases = [Release(label, synthesized, routed, areas, lef, args.lanes_together)
                for label, synthesized, routed in args.release]
    for release in releases:
        print(f"{release.label}: {release.synth.path} -> {release.routed.path}")
    print()
    report(releases, args.core_area)


if __name__ == "__main__":
    main()
