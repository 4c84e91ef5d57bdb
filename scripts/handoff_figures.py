#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

BUS = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"handoff: FAIL {message}")


# DEF

def read_def(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    units = None
    die = None
    tracks = {}
    pins = {}
    blockages = []
    straps = []
    partitions = {}
    section = None
    pin = None
    component = None
    net = None
    complete = False
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "TRACKS" and words[1] == "X":
                tracks[words[-2]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == "DESIGN":
                    complete = True
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    component = partitions.setdefault(words[1], {}) if words[2] == "sqrd_engine" else None
                match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match and component is not None:
                    component["x"], component["y"] = int(match.group(1)), int(match.group(2))
                    component["orient"] = match.group(3)
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1]}
                    pins[words[1]] = pin
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(v) for v in re.findall(r"-?\d+", line.split(words[2], 1)[1])]
                    pin["layer"] = words[2]
                    pin["size"] = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                    pin["x"], pin["y"] = int(words[3]), int(words[4])
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                blockages.append((words[2], numbers[-4:]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match:
                    width, x, y_low, x_end, y_high = match.groups()
                    if x_end in ("*", x):
                        straps.append((net, int(x), int(width), int(y_low), int(y_high)))
    if not complete:
        raise InputError(f"{path} is cut short (no END DESIGN)")
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units)
    return {
        "die": [v / scale for v in die],
        "tracks": {layer: (start / scale, count, step / scale) for layer, (start, count, step) in tracks.items()},
        "pins": [{"name": p["name"], "layer": p.get("layer"), "x": p["x"] / scale, "y": p["y"] / scale,
                  "size": tuple(v / scale for v in p.get("size", (0, 0)))}
                 for p in pins.values() if "x" in p],
        "pin_count": len(pins),
        "partitions": [(name, p["x"] / scale, p["y"] / scale, p["orient"])
                       for name, p in sorted(partitions.items()) if "x" in p],
        "blockages": [(layer, [v / scale for v in box]) for layer, box in blockages],
        "straps": [(net, x / scale, width / scale, low / scale, high / scale)
                   for net, x, width, low, high in straps],
    }


def pitch_of(values, what):
    steps = {round(b - a, 4) for a, b in zip(values, values[1:])}
    if len(steps) != 1:
        raise InputError(f"{what} are not evenly spaced: {sorted(steps)[:5]}")
    return steps.pop()


# PINS BY EDGE

def split_bit(name):
    match = BUS.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_runs(pins):
    runs = []
    for pin in sorted(pins, key=lambda p: p["y"]):
        base, index = split_bit(pin["name"])
        last = runs[-1] if runs else None
        if (last and last["base"] == base and index is not None and last["last_index"] is not None
                and abs(index - last["last_index"]) == 1 and last["layer"] == pin["layer"]):
            last["last_index"] = index
            last["ys"].append(pin["y"])
        else:
            runs.append({"base": base, "first_index": index, "last_index": index,
                         "layer": pin["layer"], "ys": [pin["y"]]})
    return runs


def report_pins(layout):
    die = layout["die"]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for pin in layout["pins"]:
        if pin["x"] <= die[0] + 0.1:
            edges["west"].append(pin)
        elif pin["x"] >= die[2] - 0.1:
            edges["east"].append(pin)
        elif pin["y"] <= die[1] + 0.1:
            edges["south"].append(pin)
        else:
            edges["north"].append(pin)
    if sum(len(p) for p in edges.values()) != layout["pin_count"]:
        raise InputError("some pins have no placement")
    for edge, pins in edges.items():
        if not pins:
            print(f"pins {edge} 0")
            continue
        ys = sorted(p["y"] for p in pins)
        layers = sorted({p["layer"] for p in pins})
        sizes = sorted({p["size"] for p in pins})
        x = pins[0]["x"]
        print(f"pins {edge} {len(pins)} layer {','.join(layers)} x {x:.3f} pitch {pitch_of(ys, edge + ' pins'):.3f} "
              f"y {ys[0]:.3f} to {ys[-1]:.3f} shape {' '.join(f'{w:.3f}x{h:.3f}' for w, h in sizes)}")
        for run in pin_runs(pins):
            name = run["base"]
            if run["first_index"] is not None and run["first_index"] != run["last_index"]:
                name += f"[{run['first_index']}:{run['last_index']}]"
            elif run["first_index"] is not None:
                name += f"[{run['first_index']}]"
            print(f"pins {edge} group {name} {len(run['ys'])} y {run['ys'][0]:.3f} to {run['ys'][-1]:.3f}")


# M7 BANDS

def report_bands(layout):
    bands = sorted((box for layer, box in layout["blockages"] if layer == "M7"), key=lambda b: b[0])
    if not bands:
        raise InputError("no M7 blockages")
    die = layout["die"]
    if "M7" not in layout["tracks"]:
        raise InputError("no M7 tracks")
    start, count, step = layout["tracks"]["M7"]
    centres = [start + k * step for k in range(count)]
    widths = {round(b[2] - b[0], 4) for b in bands}
    if len(widths) != 1:
        raise InputError(f"M7 bands differ in width: {sorted(widths)}")
    if any(b[1] > die[1] or b[3] < die[3] for b in bands):
        raise InputError("an M7 band does not span the die height")
    pitch = pitch_of([b[0] for b in bands], "M7 bands")
    inside = [sum(1 for c in centres if b[0] < c < b[2]) for b in bands]
    reserved = sum(inside)
    print(f"m7 tracks {count} first {start:.3f} pitch {step:.3f}")
    print(f"m7 bands {len(bands)} pitch {pitch:.3f} width {widths.pop():.3f} offset {bands[0][0]:.3f} "
          f"tracks per band {min(inside)} to {max(inside)}")
    print(f"m7 first band {bands[0][0]:.3f} to {bands[0][2]:.3f}, last band {bands[-1][0]:.3f} to {bands[-1][2]:.3f}")
    print(f"m7 reserved {reserved} of {count} tracks ({100.0 * reserved / count:.2f}%)")


# FEED POINTS

def read_sources(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    sources = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$", line)
        if match:
            sources[match.group(1)] = json.loads(match.group(2))
        elif line.strip() and not line.lstrip().startswith(("#", "[")):
            raise InputError(f"{path}: cannot read line {line[:60]!r}")
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise InputError(f"{path} has no feed points for {net}")
    return sources


def read_floorplan(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    plan = json.loads(path.read_text())
    if not plan.get("core") or not plan.get("bumps", {}).get("list"):
        raise InputError(f"{path} has no core or no bumps")
    return plan


def report_feed(layout, sources, bumps):
    half = bumps["pad"] / 2
    for net in ("VDD", "VSS"):
        own = [b for b in bumps["list"] if b["net"] == net]
        xs = sorted({b["x"] for b in bumps["list"]})
        ys = sorted({b["y"] for b in bumps["list"]})
        per_bump = {(b["x"], b["y"]): 0 for b in own}
        for layer, x, y in sources[net]:
            if layer != "M9":
                raise InputError(f"{net} feed point at ({x}, {y}) is on {layer}, not M9")
            under = [key for key in per_bump if abs(x - key[0]) <= half and abs(y - key[1]) <= half]
            if len(under) != 1:
                raise InputError(f"{net} feed point at ({x}, {y}) is under {len(under)} pads of its net")
            per_bump[under[0]] += 1
        straps = sorted(x for strap_net, x, _, _, _ in layout["straps"] if strap_net == net)
        widths = {w for strap_net, _, w, _, _ in layout["straps"] if strap_net == net}
        if not straps:
            raise InputError(f"no M9 straps of {net}")
        first = min(own, key=lambda b: (b["y"], b["x"]))
        last = max(own, key=lambda b: (b["y"], b["x"]))
        print(f"feed {net} points {len(sources[net])} bumps {len(own)} points per bump "
              f"{min(per_bump.values())} to {max(per_bump.values())}")
        print(f"feed {net} bump pitch x {pitch_of(xs, 'bump columns'):.3f} y {pitch_of(ys, 'bump rows'):.3f} "
              f"columns {len(xs)} rows {len(ys)} first ({first['x']:.3f}, {first['y']:.3f}) "
              f"last ({last['x']:.3f}, {last['y']:.3f}) pad {bumps['pad']:.1f}")
        print(f"feed {net} m9 straps {len(straps)} width {max(widths):.3f} pitch {pitch_of(straps, net + ' M9 straps'):.3f} "
              f"first {straps[0]:.3f} last {straps[-1]:.3f}")


# SIGN-OFF FIGURES

def read_report(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    report = json.loads(path.read_text())
    if "figures" not in report or "checks" not in report:
        raise InputError(f"{path} has no figures or checks")
    return report


def item_text(report, check, item, path):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    raise InputError(f"{path} has no item {check}/{item}")


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} has no figure {name}")
    return float(value)


def report_supply(levels, sources, bumps, budget):
    total = {"VDD": 0.0, "VSS": 0.0}
    for level, (report, path) in levels.items():
        power = figure(report, "power_mw", path)
        text = item_text(report, "power", "total", path)
        match = re.search(r"on the run (\S+), mode ([^,\s]+), corner (\S+)", text)
        if not match:
            raise InputError(f"{path}: cannot read the power item: {text}")
        run, mode, corner = match.groups()
        percent = figure(report, "ir_drop_pct", path)
        if percent <= 0:
            raise InputError(f"{path}: a drop of {percent}% gives no supply voltage")
        volts = figure(report, "ir_drop_mv", path) / percent / 10.0
        own = power - figure(report, "macro_power_mw", path)
        print(f"supply {level} power {power:.2f} mW ({own:.2f} mW outside macros) run {run} mode {mode} "
              f"corner {corner} supply {volts:.3f} V current {power / volts:.1f} mA per rail")
        if level == "top":
            for net in ("VDD", "VSS"):
                points = len(sources[net])
                pads = sum(1 for b in bumps["list"] if b["net"] == net)
                print(f"supply {level} {net} {1000 * power / volts / points:.1f} uA per feed point of {points}, "
                      f"{power / volts / pads:.2f} mA per bump of {pads}")
        for net in ("VDD", "VSS"):
            text = item_text(report, "ir", f"drop/{net}", path)
            match = re.match(r"\s*([\d.]+)\s*%\s*\(at most ([\d.]+)\),\s*([\d.]+)\s*mV at (.*)$", text)
            if not match:
                raise InputError(f"{path}: cannot read the drop item: {text}")
            drop, limit, millivolts, place = match.groups()
            total[net] += float(drop)
            print(f"ir {level} {net} {float(drop):.3f}% ({millivolts} mV) limit {limit}% at {place}")
    for net in ("VDD", "VSS"):
        print(f"ir both levels {net} {total[net]:.3f}% of {budget:.1f}%, "
              f"{100 * total[net] / budget:.1f}% of the budget used, {budget - total[net]:.3f}% left")


def report_clocks(report, path):
    for clock in ("core_clk", "est_clk"):
        for corner in ("SS", "TT", "FF"):
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            print(f"signoff mean arrival {clock} {corner} {1000 * figure(report, name, path):.1f} ps")
    for name in ("clock_skew_ns", "port_skew_ns", "clock_slew_ps"):
        scale = 1.0 if name.endswith("_ps") else 1000.0
        print(f"signoff {name.rsplit('_', 1)[0].replace('_', ' ')} {scale * figure(report, name, path):.1f} ps")


# SCAN

def report_scan(path, shift_ns):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lengths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or fields[1] not in ("0", "1"):
            raise InputError(f"{path}: cannot read line {number}: {line!r}")
        lengths.append(int(fields[0]))
        print(f"scan chain {number - 1} {fields[0]} flops, {'inverting' if fields[1] == '1' else 'not inverting'}")
    if not lengths:
        raise InputError(f"{path} lists no chains")
    longest = max(lengths)
    total = sum(lengths)
    print(f"scan {len(lengths)} chains, {total} flops, longest {longest}, balanced {-(-total // len(lengths))}")
    print(f"scan shift {longest * shift_ns / 1000:.1f} us per pattern at {1000 / shift_ns:.0f} MHz")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--sources", type=Path, required=True)
    parser.add_argument("--signoff-engine", type=Path, required=True)
    parser.add_argument("--signoff-top", type=Path, required=True)
    parser.add_argument("--ir-budget", type=float, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--shift-ns", type=float, required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        die = layout["die"]
        print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, origin ({die[0]:.3f}, {die[1]:.3f})")
        if len(layout["partitions"]) != 8:
            raise InputError(f"{args.def_file} places {len(layout['partitions'])} partitions, not 8")
        for name, x, y, orient in layout["partitions"]:
            print(f"partition {name} at ({x:.3f}, {y:.3f}) {orient}")
        plan = read_floorplan(args.floorplan)
        core = plan["core"]
        print(f"core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f})")
        report_pins(layout)
        report_bands(layout)
        sources = read_sources(args.sources)
        report_feed(layout, sources, plan["bumps"])
        top = read_report(args.signoff_top)
        engine = read_report(args.signoff_engine)
        report_supply({"partition": (engine, args.signoff_engine), "top": (top, args.signoff_top)},
                      sources, plan["bumps"], args.ir_budget)
        report_clocks(top, args.signoff_top)
        report_scan(args.chains, args.shift_ns)
    except (InputError, OSError, ValueError, KeyError) as error:
        fail(error)


if __name__ == "__main__":
    main()
