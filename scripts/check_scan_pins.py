#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_top_floorplan import ORIENT, section  # noqa: E402

SIDES = ("west", "east", "south", "north")


# DEF

def read_pins(text, scale):
    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not (name and layer and place):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            sys.exit(f"FAIL: pin {name.group(1)} has orientation {place.group(3)}, which this check does not read")
        x1, y1, x2, y2 = (int(v) for v in layer.groups()[1:])
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1),
            "box": ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)}
    return pins


def read_components(text, scale):
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name, cell, x, y, orient = match.groups()
            components[name] = {"cell": cell, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    return components


def read_nets(text):
    nets = {}
    terminals = {}
    for statement in section(text, "NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|WEIGHT|SOURCE|PROPERTY)\b", statement)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[head.group(1)] = members
        for member in members:
            terminals[member] = head.group(1)
    return nets, terminals


# LEF

def read_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    x1, y1, x2, y2 = (float(v) for v in rect.groups())
                    pins[(name, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, pins


# CHAIN ENDS

def is_buffer(cell):
    return cell.startswith("BUF")


def chain_end(port, components, nets, terminals, sizes, lef_pins):
    """The first cell that is not a buffer behind or ahead of a scan port, as (x, y)."""
    net = terminals.get(("PIN", port))
    if net is None:
        return None
    output = port.startswith("scan_out")
    for _ in range(1000):
        members = [m for m in nets[net] if m[0] != "PIN"]
        if output:
            drivers = [m for m in members if m[1] in ("Y", "QN") or m[1].startswith("scan_out")]
            if len(drivers) != 1:
                return None
            step = drivers[0]
        else:
            loads = [m for m in members if m[1] in ("A", "SI") or m[1].startswith("scan_in")]
            if len(loads) != 1:
                return None
            step = loads[0]
        component = components.get(step[0])
        if component is None:
            return None
        cell = component["cell"]
        if is_buffer(cell):
            net = terminals.get((step[0], "A" if output else "Y"))
            if net is None:
                return None
            continue
        width, height = sizes.get(cell, (0.0, 0.0))
        if (cell, step[1]) in lef_pins and width > 0:
            px, py = lef_pins[(cell, step[1])]
            if ORIENT.get(component["orient"], component["orient"]) == "MX":
                py = height - py
            return component["x"] + px, component["y"] + py
        return component["x"] + width / 2, component["y"] + height / 2
    return None


# CHECKS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=36)
    parser.add_argument("--edge-layer", default="M4")
    parser.add_argument("--cross-layer", default="M7")
    parser.add_argument("--pin-pitch", type=float, default=0.48)
    parser.add_argument("--side-tolerance", type=float, default=1.0)
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"FAIL: {args.def_file} is missing")
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = read_pins(text, scale)
    components = read_components(text, scale)
    nets, terminals = read_nets(text)
    sizes, lef_pins = read_sizes(args.lef)
    bands = []
    for match in re.finditer(r"-\s+LAYER\s+(\w+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        if match.group(1) == args.cross_layer:
            bands.append([int(v) / scale for v in match.groups()[1:]])
    if not bands:
        sys.exit(f"FAIL: no {args.cross_layer} blockages in {args.def_file}")

    faults = []
    expected = {f"{kind}[{n}]" for kind in ("scan_in", "scan_out") for n in range(args.chains)}
    present = {name for name in pins if re.fullmatch(r"scan_(in|out)\[\d+\]", name)}
    for name in sorted(expected - present):
        faults.append(f"port {name} has no pin")
    for name in sorted(present - expected):
        faults.append(f"unexpected scan port {name}")

    # sides
    rows = []
    by_side = {side: [] for side in SIDES}
    for name, pin in pins.items():
        x1, y1, x2, y2 = pin["box"]
        side = ("west" if x1 <= die[0] + 1e-6 else "east" if x2 >= die[2] - 1e-6 else
                "south" if y1 <= die[1] + 1e-6 else "north" if y2 >= die[3] - 1e-6 else None)
        pin["side"] = side
        if side:
            by_side[side].append(((y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2, name))
    for name in sorted(expected & present, key=lambda n: (int(re.search(r"\d+", n).group()), n)):
        pin = pins[name]
        end = chain_end(name, components, nets, terminals, sizes, lef_pins)
        if end is None:
            faults.append(f"{name}: no chain end found behind the port")
            continue
        gaps = {"west": end[0] - die[0], "east": die[2] - end[0],
                "south": end[1] - die[1], "north": die[3] - end[1]}
        nearest = min(gaps.values())
        allowed = [side for side in SIDES if gaps[side] <= nearest + args.side_tolerance]
        if pin["side"] not in allowed:
            faults.append(f"{name} is on the {pin['side']} edge, but its chain end at "
                          f"({end[0]:.3f}, {end[1]:.3f}) is nearest the {'/'.join(allowed)} edge")
        layer = args.edge_layer if pin["side"] in ("west", "east") else args.cross_layer
        if pin["layer"] != layer:
            faults.append(f"{name} is on {pin['layer']}, not {layer}")
        if pin["layer"] == args.cross_layer:
            x1, _, x2, _ = pin["box"]
            for band in bands:
                if x1 < band[2] and x2 > band[0]:
                    faults.append(f"{name} stands in the reserved {args.cross_layer} band "
                                  f"{band[0]:.3f}-{band[2]:.3f}")
        rows.append((name, pin["side"], pin["layer"]))

    # pitch on the west and east edges
    for side in ("west", "east"):
        places = sorted(by_side[side])
        for (a, name_a), (b, name_b) in zip(places, places[1:]):
            if b - a < args.pin_pitch - 1e-6:
                faults.append(f"pins {name_a} and {name_b} on the {side} edge stand {b - a:.3f} um apart")

    for fault in faults:
        print(f"FAIL: {fault}")
    counts = {side: sum(1 for row in rows if row[1] == side) for side in SIDES}
    print("scan pins by edge: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    if faults:
        sys.exit(1)
    print("scan pins: PASS")


if __name__ == "__main__":
    main()
