#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

from top_pins import assign_edges, read_ports

ROW_HEIGHT = 0.27
M5_PITCH = 0.048
M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_WIDTH = 0.032
HORIZONTAL_PITCHES = {"M4": 0.048, "M6": 0.064}

ROWS = (("u_engine0", "u_engine1", "u_engine2", "u_engine3"),
        ("u_engine4", "u_engine5", "u_engine6", "u_engine7"))


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


# LEF AND NETLIST

def read_partition_lef(path, cell):
    text = Path(path).read_text()
    block = re.search(rf"MACRO\s+{cell}\b(.*?)END\s+{cell}\b", text, re.S)
    if not block:
        sys.exit(f"{path}: no MACRO {cell}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    pins = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", block.group(1), re.S):
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\w+)", body))
        rects = [[float(v) for v in r] for r in
                 re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": sorted(layers),
                      "rects": rects}
    return float(size.group(1)), float(size.group(2)), pins


def supply_straps(pins):
    """Pitch, width and first centres of the partition's M5 supply straps."""
    centres = {}
    width = None
    for net in ("VDD", "VSS"):
        pin = pins.get(net)
        if not pin or pin["layers"] != ["M5"]:
            sys.exit(f"partition supply pin {net} is not on M5 alone")
        xs = sorted(round((r[0] + r[2]) / 2, 4) for r in pin["rects"])
        steps = {round(b - a, 4) for a, b in zip(xs, xs[1:])}
        if len(steps) != 1:
            sys.exit(f"partition {net} straps are not evenly spaced: {sorted(steps)}")
        centres[net] = xs
        width = round(pin["rects"][0][2] - pin["rects"][0][0], 4)
    pitch = steps.pop()
    return pitch, width, centres["VDD"][0], centres["VSS"][0]


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_netlist_cells(path, top, sizes):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{path}: no module {top}")
    counts = {}
    for cell in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?[\w\[\].$/]+\s*\(", module.group(1), re.M):
        if cell in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        counts[cell] = counts.get(cell, 0) + 1
    unknown = [c for c in counts if c not in sizes]
    area = sum(sizes.get(c, 0.0) * n for c, n in counts.items())
    return counts, area, unknown


# DERIVATION

def derive(args):
    width, height, pins = read_partition_lef(args.partition_lef, args.partition_cell)
    signal_pins = [n for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")]
    supply_layers = sorted({l for p in pins.values() if p["use"] in ("POWER", "GROUND")
                            for l in p["layers"]})

    sizes = read_cell_sizes(args.cell_lef)
    sizes[args.partition_cell] = 0.0
    counts, cell_area, unknown = read_netlist_cells(args.netlist, args.top, sizes)
    if unknown:
        sys.exit(f"cells with no LEF size: {', '.join(sorted(unknown)[:10])}")
    partitions = counts.get(args.partition_cell, 0)
    if partitions != 8:
        sys.exit(f"netlist holds {partitions} instances of {args.partition_cell}, not 8")
    cells = sum(counts.values()) - partitions

    # Spine height from the horizontal wires that cross it at any column:
    # the scatter bus eastward and the gather chain, one partition's signal
    # pins between them.
    tracks_per_um = sum(1.0 / p for p in HORIZONTAL_PITCHES.values())
    spine_route = len(signal_pins) / (tracks_per_um * args.spine_track_use)
    spine = snap_up(2 * height + spine_route, ROW_HEIGHT) - 2 * height

    # Edge pins, one track layer at the given pitch, centred on the spine
    edges = assign_edges(read_ports(args.netlist, args.top))
    pin_span = max(len(edges["west"]), len(edges["east"])) * args.pin_pitch
    core_height = 2 * height + spine
    die_height = core_height + 2 * args.margin
    if pin_span + 2 * args.pin_corner > die_height:
        grow = pin_span + 2 * args.pin_corner - die_height
        spine = snap_up(2 * height + spine + grow, ROW_HEIGHT) - 2 * height
        core_height = 2 * height + spine
        die_height = core_height + 2 * args.margin

    # Columns repeat at a multiple of both the M5 pitch and the partitions' own
    # strap pitch, so one M5 strap pattern of the top lines up with the straps
    # of every partition and stays clear of their pins.
    strap_pitch, strap_width, vdd_centre, vss_centre = supply_straps(pins)
    grid_nm = math.lcm(round(strap_pitch * 1000), round(M5_PITCH * 1000))
    column_pitch = snap_up(width + args.min_channel, grid_nm / 1000)

    # Die width from the aspect ratio, rounded up to whole M7 band periods
    # so that the reserved share of M7 tracks is exactly the band share.
    period = args.band_period_tracks * M7_PITCH
    row_of_four = 3 * column_pitch + width
    die_width = max(args.ratio * die_height,
                    row_of_four + 2 * args.min_strip + 2 * args.margin)
    die_width = snap_up(die_width, period)
    core_width = die_width - 2 * args.margin

    # PARTITION PLACES
    core_lx = args.margin
    core_ly = args.margin
    core_ux = core_lx + core_width
    core_uy = core_ly + core_height
    x_first = snap_down(core_lx + (core_width - row_of_four) / 2, M5_PITCH)
    places = []
    for row, names in enumerate(ROWS):
        for column, name in enumerate(names):
            y = core_ly if row == 0 else core_uy - height
            places.append({"name": name, "x": round(x_first + column * column_pitch, 4),
                           "y": round(y, 4), "orient": "R0" if row == 0 else "MX",
                           "row": row, "column": column})
    last_ux = places[3]["x"] + width
    strip = min(x_first - core_lx, core_ux - last_ux)
    if strip < args.min_strip:
        sys.exit(f"strip of {strip:.2f} um under {args.min_strip}")

    # Row area for the top's own cells: both strips at full height and the
    # spine between them, less the row halo at the partition edges.
    strips = (x_first - core_lx) + (core_ux - last_ux)
    row_area = strips * core_height + (core_width - strips) * (spine - 2 * args.halo)
    utilization = cell_area / row_area
    if utilization > args.max_utilization:
        sys.exit(f"top cells need {cell_area:.0f} um2, {100 * utilization:.1f}% of the rows, "
                 f"over {100 * args.max_utilization:.0f}%")
    channels = [round(places[k + 1]["x"] - places[k]["x"] - width, 4) for k in range(3)]
    west_strip = [core_lx, core_ly, places[0]["x"], core_uy]
    east_strip = [last_ux, core_ly, core_ux, core_uy]
    spine_box = [core_lx, core_ly + height, core_ux, core_uy - height]
    channel_boxes = []
    for row in range(2):
        y0 = core_ly if row == 0 else core_uy - height
        for k in range(3):
            left = places[4 * row + k]["x"] + width
            channel_boxes.append([round(left, 4), y0, round(left + channels[k], 4), y0 + height])

    # M7 BANDS
    # Each period holds band_tracks reserved tracks at its end. A band covers
    # the metal of its own tracks only, so that its neighbours stay usable.
    periods = round(die_width / period)
    first = args.band_period_tracks - args.band_tracks
    bands = []
    for k in range(periods):
        low = k * period + M7_OFFSET + first * M7_PITCH - M7_WIDTH / 2
        high = k * period + M7_OFFSET + (args.band_period_tracks - 1) * M7_PITCH + M7_WIDTH / 2
        bands.append([round(low, 4), round(high, 4)])
    m7_tracks = int(math.floor((die_width - M7_OFFSET) / M7_PITCH)) + 1
    reserved = periods * args.band_tracks

    # POWER MESH
    # M7 straps of both nets sit at fixed places in every band period, clear
    # of the band. M8 and M9 carry nothing else and repeat at a finer pitch.
    # pdngen counts its offsets from the core corner to the first strap's
    # centre line.
    layers = {
        "M8": (args.m8_strap, args.mesh_pitch, {"VDD": args.mesh_centre_vdd, "VSS": args.mesh_centre_vss}),
        "M9": (args.m9_strap, args.mesh_pitch, {"VDD": args.mesh_centre_vdd, "VSS": args.mesh_centre_vss}),
    }
    mesh = {"M5": {"width": strap_width, "pitch": strap_pitch,
                   "offset": round((x_first + vss_centre - core_lx) % strap_pitch, 4),
                   "spacing": round(vdd_centre - vss_centre - strap_width, 4)}}
    for layer, (strap, pitch, centres) in layers.items():
        origin = core_ly if layer == "M8" else core_lx
        offset = (centres["VDD"] - origin) % pitch
        spacing = centres["VSS"] - centres["VDD"] - strap
        if spacing <= 0 or centres["VSS"] + strap / 2 >= pitch:
            sys.exit(f"{layer} straps do not fit their pitch of {pitch} um")
        mesh[layer] = {"width": strap, "pitch": round(pitch, 4),
                       "offset": round(offset, 4), "spacing": round(spacing, 4)}

    # Sign-off draws each partition's current on its supply pins at the
    # partition's centre line, and the M5 pins carry it there at about
    # 3.8 ohm/um. The M6 pitch is therefore stretched or shrunk so that a VDD
    # and VSS pair straddles the centre line of both rows.
    centre_low = core_ly + height / 2
    centre_high = core_uy - height / 2
    m6_count = max(1, round((centre_high - centre_low) / args.m6_pitch))
    m6_pitch = round((centre_high - centre_low) / m6_count, 3)
    if abs(m6_count * m6_pitch - (centre_high - centre_low)) > 0.002:
        sys.exit(f"no M6 pitch near {args.m6_pitch} um meets both partition centre lines")
    m6_vdd = centre_low - (args.m6_strap + args.m6_spacing) / 2
    mesh["M6"] = {"width": args.m6_strap, "pitch": m6_pitch,
                  "offset": round((m6_vdd - core_ly) % m6_pitch, 4),
                  "spacing": args.m6_spacing}

    # M7 holds two straps of each net in every band period, so that the M6
    # straps are fed every 6.144 um rather than every 12.288 um.
    m7_pairs = list(zip(args.m7_centre_vdd, args.m7_centre_vss))
    m7_spacings = {round(vss - vdd - args.m7_strap, 4) for vdd, vss in m7_pairs}
    if len(args.m7_centre_vdd) != len(args.m7_centre_vss) or len(m7_spacings) != 1:
        sys.exit("M7 straps must come in VDD and VSS pairs of one spacing")
    if min(m7_spacings) <= 0:
        sys.exit("M7 straps of a pair overlap")
    mesh["M7"] = {"width": args.m7_strap, "pitch": round(period, 4),
                  "offset": round((m7_pairs[0][0] - core_lx) % period, 4),
                  "spacing": m7_spacings.pop(),
                  "offsets": [round((vdd - core_lx) % period, 4) for vdd, _ in m7_pairs]}
    m7_centres = [("VDD", c) for c in args.m7_centre_vdd] + [("VSS", c) for c in args.m7_centre_vss]
    for net, centre in m7_centres:
        for k in range(periods):
            left = k * period + centre - args.m7_strap / 2
            right = left + args.m7_strap
            for low, high in bands:
                if left < high + M7_PITCH / 2 and right > low - M7_PITCH / 2:
                    sys.exit(f"M7 {net} strap at {left:.3f} falls into band {low}-{high}")

    # BUMPS
    # A checkerboard of VDD and VSS bumps. Each bump feeds the M9 straps of
    # its net under its pad at five points along each strap.
    bump_pitch = args.bump_pitch
    columns = int((die_width - args.pad) // bump_pitch) + 1
    rows = int((die_height - args.pad) // bump_pitch) + 1
    x0 = (die_width - (columns - 1) * bump_pitch) / 2
    y0 = (die_height - (rows - 1) * bump_pitch) / 2
    bumps = []
    sources = {"VDD": [], "VSS": []}
    half = args.pad / 2
    m9_centres = layers["M9"][2]
    straps = int(core_width // args.mesh_pitch) + 1
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bx = x0 + i * bump_pitch
            by = y0 + j * bump_pitch
            bumps.append({"net": net, "x": round(bx, 3), "y": round(by, 3)})
            for k in range(straps):
                sx = k * args.mesh_pitch + m9_centres[net]
                if abs(sx - bx) > half - args.m9_strap / 2 or not core_lx < sx < core_ux:
                    continue
                # pdngen ends each M9 strap at its last via to M8, up to half
                # a mesh pitch inside the core edge, so no point goes closer.
                for dy in (-0.75 * half, -0.375 * half, 0.0, 0.375 * half, 0.75 * half):
                    sy = by + dy
                    if core_ly + args.mesh_pitch / 2 <= sy <= core_uy - args.mesh_pitch / 2:
                        sources[net].append(["M9", round(sx, 3), round(sy, 3)])
    if not sources["VDD"] or not sources["VSS"]:
        sys.exit("a supply net has no bump over its M9 straps")

    return {
        "partition": {"cell": args.partition_cell, "width": width, "height": height,
                      "signal_pins": len(signal_pins), "supply_layers": supply_layers},
        "cells": cells, "cell_area": round(cell_area, 1),
        "row_area": round(row_area, 1), "utilization": round(utilization, 4),
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [core_lx, core_ly, round(core_ux, 4), round(core_uy, 4)],
        "ratio": round(die_width / die_height, 3),
        "spine": [round(v, 4) for v in spine_box], "spine_height": round(spine, 4),
        "spine_route_um": round(spine_route, 2),
        "west_strip": [round(v, 4) for v in west_strip],
        "east_strip": [round(v, 4) for v in east_strip],
        "strip_width": round(strip, 4),
        "channels": channels, "channel_boxes": channel_boxes,
        "max_channel": args.max_channel, "halo": args.halo,
        "partitions": places,
        "pins": {"pitch": args.pin_pitch, "layer": args.pin_layer, "corner": args.pin_corner,
                 "span": round(pin_span, 3), "west": len(edges["west"]),
                 "east": len(edges["east"])},
        "m7": {"pitch": M7_PITCH, "offset": M7_OFFSET, "period_tracks": args.band_period_tracks,
               "band_tracks": args.band_tracks, "tracks": m7_tracks, "reserved": reserved,
               "bands": bands},
        "mesh": mesh,
        "bumps": {"pitch": round(bump_pitch, 4), "pad": args.pad, "columns": columns,
                  "rows": rows, "list": bumps},
        "sources": sources,
    }


# OUTPUT

def write_tcl(plan, path):
    lines = ["# Generated by scripts/top_floorplan.py."]
    lines.append(f"set die_area {{{' '.join(f'{v:.4f}' for v in plan['die'])}}}")
    lines.append(f"set core_area {{{' '.join(f'{v:.4f}' for v in plan['core'])}}}")
    lines.append("set partition_places {")
    for p in plan["partitions"]:
        lines.append(f"  {{{p['name']} {p['x']:.4f} {p['y']:.4f} {p['orient']}}}")
    lines.append("}")
    keep = [plan["west_strip"], plan["east_strip"], plan["spine"]]
    lines.append("set row_areas {")
    for box in keep:
        lines.append("  {" + " ".join(f"{v:.4f}" for v in box) + "}")
    lines.append("}")
    lines.append(f"set spine_box {{{' '.join(f'{v:.4f}' for v in plan['spine'])}}}")

    die_uy = plan["die"][3]
    lines.append("set m7_bands {")
    for low, high in plan["m7"]["bands"]:
        lines.append(f"  {{{low:.4f} 0.0000 {high:.4f} {die_uy:.4f}}}")
    lines.append("}")
    for layer, strap in plan["mesh"].items():
        name = layer.lower()
        for key in ("width", "pitch", "offset", "spacing"):
            lines.append(f"set {name}_strap_{key} {strap[key]:.4f}")
        if "offsets" in strap:
            lines.append(f"set {name}_strap_offsets {{{' '.join(f'{v:.4f}' for v in strap['offsets'])}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_sources(plan, path):
    lines = ["# Generated by scripts/top_floorplan.py from the top's floorplan settings."]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["{l}", {x:.3f}, {y:.3f}]' for l, x, y in plan["sources"][net])
        lines.append(f"sources.{net} = [{points}]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_bumps(plan, prefix, supply, size):
    for net, volts in (("VDD", supply), ("VSS", 0.0)):
        lines = [f"{x:.3f}, {y:.3f}, {size:.3f}, {volts:.3f}" for _, x, y in plan["sources"][net]]
        Path(f"{prefix}{net}.csv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-cell", default="sqrd_engine")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sqrd_top")
    parser.add_argument("--ratio", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--min-channel", type=float, required=True)
    parser.add_argument("--max-channel", type=float, required=True)
    parser.add_argument("--min-strip", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--spine-track-use", type=float, required=True)
    parser.add_argument("--max-utilization", type=float, required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--pin-corner", type=float, required=True)
    parser.add_argument("--band-period-tracks", type=int, required=True)
    parser.add_argument("--band-tracks", type=int, required=True)
    parser.add_argument("--m7-centre-vdd", type=float, nargs="+", required=True)
    parser.add_argument("--m7-centre-vss", type=float, nargs="+", required=True)
    parser.add_argument("--mesh-pitch", type=float, required=True)
    parser.add_argument("--mesh-centre-vdd", type=float, required=True)
    parser.add_argument("--mesh-centre-vss", type=float, required=True)
    parser.add_argument("--m6-pitch", type=float, required=True)
    parser.add_argument("--m6-strap", type=float, required=True)
    parser.add_argument("--m6-spacing", type=float, required=True)
    parser.add_argument("--m7-strap", type=float, required=True)
    parser.add_argument("--m8-strap", type=float, required=True)
    parser.add_argument("--m9-strap", type=float, required=True)
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--pad", type=float, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--supply", type=float, required=True)
    args = parser.parse_args()

    plan = derive(args)
    if max(plan["channels"]) > args.max_channel:
        sys.exit(f"channel of {max(plan['channels'])} um over {args.max_channel}")
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(plan, args.tcl)
    write_sources(plan, args.sources)
    write_bumps(plan, args.bumps, args.supply, args.m9_strap)

    die = plan["die"]
    print(f"partition {plan['partition']['width']} x {plan['partition']['height']} um, "
          f"{plan['partition']['signal_pins']} signal pins")
    print(f"top cells {plan['cells']}, {plan['cell_area']} um2, "
          f"{100 * plan['utilization']:.1f}% of {plan['row_area']} um2 of rows")
    print(f"spine {plan['spine_height']} um (routing needs {plan['spine_route_um']}), "
          f"strips {plan['strip_width']} um, channels {plan['channels']} um")
    print(f"die {die[2]} x {die[3]} um, ratio {plan['ratio']}")
    print(f"M7 {plan['m7']['reserved']} of {plan['m7']['tracks']} tracks reserved in "
          f"{len(plan['m7']['bands'])} bands")
    print(f"bumps {plan['bumps']['columns']} x {plan['bumps']['rows']} at "
          f"{plan['bumps']['pitch']} um, {len(plan['sources']['VDD'])} VDD and "
          f"{len(plan['sources']['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
