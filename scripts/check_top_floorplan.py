#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BOTTOM = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
TOP = ("u_engine4", "u_engine5", "u_engine6", "u_engine7")
SUPPLY_NETS = ("VDD", "VSS")


# LEF AND DEF

def read_lef_vias(paths):
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.S | re.M):
            vias[name] = set(re.findall(r"LAYER\s+(\w+)", body))
    return vias


def read_macro_size(paths, cell):
    for path in paths:
        text = Path(path).read_text()
        block = re.search(rf"MACRO\s+{cell}\b(.*?)END\s+{cell}\b", text, re.S)
        if block:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
            return float(size.group(1)), float(size.group(2))
    sys.exit(f"no LEF holds {cell}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                     text).groups()]
    design = {"scale": scale, "die": die}

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name, cell, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {"cell": cell, "x": int(x) / scale,
                                                  "y": int(y) / scale, "orient": orient}
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        if name and place:
            pins[name.group(1).replace("\\", "")] = {
                "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                "layer": layer.group(1) if layer else None}
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"-\s+LAYER\s+(\w+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        layer, *box = match.groups()
        blockages.append((layer, [int(v) / scale for v in box]))
    design["blockages"] = blockages

    design["def_vias"] = {}
    for statement in section(text, "VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if name:
            layers = set(re.findall(r"\b(M\d+|V\d+)\b", statement))
            design["def_vias"][name.group(1)] = layers

    design["routes"] = list(read_routes(section(text, "NETS"), scale, special=False)) + \
        list(read_routes(section(text, "SPECIALNETS"), scale, special=True))
    return design


def read_routes(text, scale, special):
    """Yield (net, layer, width, points, via) for every wire and via."""
    for statement in text.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", statement)[1:]:
            piece = re.split(r"\+\s+(?:USE|WEIGHT|SOURCE|PROPERTY)\b", piece)[0]
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", piece)
            if not tokens:
                continue
            layer = tokens[0]
            width = None
            index = 1
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index]) / scale
                index += 1
            points = []
            last = [0.0, 0.0]
            patch = False
            for token in tokens[index:]:
                if patch:
                    patch = False
                    continue
                if token == "RECT":
                    patch = True
                elif token.startswith("("):
                    values = token.strip("()").split()
                    x = last[0] if values[0] == "*" else int(values[0]) / scale
                    y = last[1] if values[1] == "*" else int(values[1]) / scale
                    last = [x, y]
                    points.append((x, y))
                elif token in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKRING",
                               "RING", "BLOCKWIRE", "IOWIRE", "PADRING", "DRCFILL", "FILLWIRE",
                               "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                    continue
                elif re.fullmatch(r"[A-Za-z_]\S*", token) and points:
                    yield net, layer, width, [points[-1]], token
            if len(points) >= 2:
                for a, b in zip(points, points[1:]):
                    yield net, layer, width, [a, b], None


# CHECKS

def check(design, args, faults):
    die = design["die"]
    width, height = read_macro_size(args.lef, args.partition_cell)
    components = design["components"]

    # partitions
    places = {}
    for name in BOTTOM + TOP:
        component = components.get(name)
        if not component or component["cell"] != args.partition_cell:
            faults.append(f"{name}: not a placed {args.partition_cell}")
            continue
        places[name] = component
    extra = [n for n, c in components.items()
             if c["cell"] == args.partition_cell and n not in BOTTOM + TOP]
    if extra:
        faults.append(f"unexpected partitions {extra}")
    if len(places) != 8:
        return

    for names, orient in ((BOTTOM, "R0"), (TOP, "MX")):
        for name in names:
            got = ORIENT.get(places[name]["orient"], places[name]["orient"])
            if got != orient:
                faults.append(f"{name}: orientation {got}, not {orient}")
        ys = {round(places[n]["y"], 3) for n in names}
        if len(ys) != 1:
            faults.append(f"row {names[0]}..{names[-1]} is not level: y {sorted(ys)}")
        for left, right in zip(names, names[1:]):
            channel = places[right]["x"] - places[left]["x"] - width
            if channel <= 0:
                faults.append(f"{left} and {right} overlap or stand out of order")
            elif channel > args.max_channel + 1e-6:
                faults.append(f"channel {left}-{right} is {channel:.3f} um, over "
                              f"{args.max_channel}")
    for bottom, top in zip(BOTTOM, TOP):
        if abs(places[bottom]["x"] - places[top]["x"]) > 1e-6:
            faults.append(f"{bottom} and {top} are not in one column")
    spine = places[TOP[0]]["y"] - (places[BOTTOM[0]]["y"] + height)
    if spine <= 0:
        faults.append(f"no spine between the rows ({spine:.3f} um)")
    for name in BOTTOM + TOP:
        p = places[name]
        if p["x"] < die[0] or p["y"] < die[1] or p["x"] + width > die[2] or p["y"] + height > die[3]:
            faults.append(f"{name} lies outside the die")

    # outline
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if not args.min_ratio <= ratio <= args.max_ratio:
        faults.append(f"die ratio {ratio:.3f} outside {args.min_ratio}-{args.max_ratio}")

    # M7 reservation
    pitch, offset, metal = args.m7_pitch, args.m7_offset, args.m7_width
    bands = sorted(box for layer, box in design["blockages"] if layer == "M7")
    full = [b for b in bands if b[1] <= die[1] + 1e-6 and b[3] >= die[3] - 1e-6]
    if len(full) != len(bands):
        faults.append(f"{len(bands) - len(full)} M7 blockages do not span the die height")
    tracks = int((die[2] - offset) // pitch) + 1
    reserved = 0
    for i in range(tracks):
        centre = offset + i * pitch
        if any(b[0] <= centre - metal / 2 + 1e-6 and centre + metal / 2 <= b[2] + 1e-6
               for b in full):
            reserved += 1
    share = reserved / tracks if tracks else 0.0
    if abs(share - 1 / 3) > args.share_tolerance:
        faults.append(f"M7 reservation holds {reserved} of {tracks} tracks ({100 * share:.2f}%), "
                      f"not a third")
    widths = {round(b[2] - b[0], 3) for b in full}
    steps = {round(b2[0] - b1[0], 3) for b1, b2 in zip(full, full[1:])}
    if len(widths) > 1 or len(steps) > 1:
        faults.append(f"M7 bands are not regular: widths {sorted(widths)}, steps {sorted(steps)}")
    if full and (full[0][0] - die[0] > max(steps or {0}) + 1e-6 or
                 die[2] - full[-1][2] > max(steps or {0}) + 1e-6):
        faults.append("M7 bands do not reach both ends of the die")

    vias = dict(read_lef_vias(args.tech_lef))
    vias.update(design["def_vias"])
    intrusions = {}
    for net, layer, wire, points, via in design["routes"]:
        if via is None:
            if layer != "M7":
                continue
            half = (wire if wire is not None else metal) / 2
            xs = [p[0] for p in points]
            low, high = min(xs) - half, max(xs) + half
        else:
            if "M7" not in vias.get(via, set()):
                continue
            low, high = points[0][0] - metal / 2, points[0][0] + metal / 2
        if any(low < b[2] - 1e-6 and high > b[0] + 1e-6 for b in full):
            intrusions.setdefault(net, 0)
            intrusions[net] += 1
    for net, count in sorted(intrusions.items())[:20]:
        faults.append(f"net {net}: {count} M7 wires or vias inside a reserved band")

    # layers
    for net, layer, wire, points, via in design["routes"]:
        layers = {layer} if via is None else vias.get(via, set())
        upper = layers & {"M8", "M9", "V7", "V8"}
        if upper and net not in SUPPLY_NETS:
            faults.append(f"signal net {net} uses {sorted(upper)}")
            break
    if args.max_layer != "M7":
        faults.append(f"the flow routes signals up to {args.max_layer}, not M7")

    # pins
    for name, pin in design["pins"].items():
        base = name.split("[")[0]
        if base.startswith("est_"):
            side, x = "west", die[0]
        elif base.startswith("det_"):
            side, x = "east", die[2]
        else:
            continue
        if abs(pin["x"] - x) > args.pin_reach:
            faults.append(f"pin {name} is not on the {side} edge (x {pin['x']})")
        if pin["layer"] not in args.pin_layers:
            faults.append(f"pin {name} on {pin['layer']}, not {'/'.join(args.pin_layers)}")
    for prefix in ("est_data", "det_data"):
        count = sum(1 for n in design["pins"] if n.startswith(prefix + "["))
        if count != 256:
            faults.append(f"{count} {prefix} pins placed, not 256")

    # feed points
    if args.sources:
        text = Path(args.sources).read_text()
        for net in SUPPLY_NETS:
            match = re.search(rf"^sources\.{net}\s*=\s*(\[.*\])\s*$", text, re.M)
            points = re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1)) \
                if match else []
            if not points:
                faults.append(f"no feed points for {net} in {args.sources}")
            straps = {}
            for name, layer, wire, ends, via in design["routes"]:
                if name == net and via is None and wire and len(ends) == 2:
                    # A supply strap ends at its end points, with no
                    # extension along its length.
                    (ax, ay), (bx, by) = ends
                    across_x = wire / 2 if ax == bx else 0.0
                    across_y = wire / 2 if ay == by else 0.0
                    straps.setdefault(layer, []).append(
                        (min(ax, bx) - across_x, min(ay, by) - across_y,
                         max(ax, bx) + across_x, max(ay, by) + across_y))
            off = [(x, y) for layer, x, y in points
                   if not any(b[0] <= float(x) <= b[2] and b[1] <= float(y) <= b[3]
                              for b in straps.get(layer, []))]
            if off:
                faults.append(f"{len(off)} of {len(points)} {net} feed points lie off the net's "
                              f"wires, first at {off[0]}")

    return {"ratio": ratio, "spine": spine, "reserved": reserved, "tracks": tracks,
            "bands": len(full)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", nargs="+", required=True)
    parser.add_argument("--partition-cell", default="sqrd_engine")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--min-ratio", type=float, default=1.8)
    parser.add_argument("--max-ratio", type=float, default=2.2)
    parser.add_argument("--m7-pitch", type=float, default=0.064)
    parser.add_argument("--m7-offset", type=float, default=0.016)
    parser.add_argument("--m7-width", type=float, default=0.032)
    parser.add_argument("--share-tolerance", type=float, default=0.002)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--pin-layers", nargs="+", default=["M4"])
    parser.add_argument("--pin-reach", type=float, default=0.5)
    parser.add_argument("--sources")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"FAIL: {args.def_file} is missing")
    design = read_def(args.def_file)
    faults = []
    figures = check(design, args, faults)
    for fault in faults:
        print(f"FAIL: {fault}")
    if figures:
        die = design["die"]
        print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, ratio {figures['ratio']:.3f}, "
              f"spine {figures['spine']:.3f} um")
        print(f"M7: {figures['reserved']} of {figures['tracks']} tracks reserved in "
              f"{figures['bands']} bands")
    if faults:
        sys.exit(1)
    print("top floorplan: PASS")


if __name__ == "__main__":
    main()
