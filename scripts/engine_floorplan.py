#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048

# Core width is kept on a multiple of both the site and the M5 pitch, and the
# height on a multiple of the row and the M4 pitch, so that macro pins on M4
# and signal pins on M5 land on tracks in every copy at the top.
WIDTH_GRID = 0.432
HEIGHT_GRID = 2.160

SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


# NETLIST AND LEF READING

def read_lef_sizes(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                inputs[master] = 0
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[master] += 1
            elif master and words[0] == "END" and words[1:] == [master]:
                master = None
    return sizes, inputs


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        ports = []
        insts = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            decl = re.match(r"^\(?\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement)
            if decl:
                direction, msb, lsb, names = decl.groups()
                for port in names.split(","):
                    port = port.strip().rstrip(")").strip()
                    if port:
                        ports.append((direction, msb and int(msb), lsb and int(lsb), port))
                continue
            inst = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
            if inst and inst.group(1) not in ("assign", "wire", "reg", "module", "input", "output"):
                insts.append((inst.group(1), inst.group(2)))
        modules[name] = {"ports": ports, "insts": insts}
    return modules


def flat_instances(modules, top, prefix=""):
    for master, name in modules[top]["insts"]:
        full = prefix + name.lstrip("\\")
        if master in modules:
            yield from flat_instances(modules, master, full + "/")
        else:
            yield master, full


# SIZING

def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def scan_master(master):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain + "x"):
            return scan + master[len(plain):]
    return None


def size_outline(args):
    lefs = sorted(Path(args.platform, "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(Path(args.platform, "lef", args.macro + ".lef"))
    sizes, inputs = read_lef_sizes(lefs)

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"engine_floorplan: module {args.top} not found in {args.netlist}")

    cell_area = 0.0
    scan_area = 0.0
    cells = 0
    flops = 0
    macros = []
    unknown = set()
    for master, name in flat_instances(modules, args.top):
        if master == args.macro:
            macros.append(name)
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        cells += 1
        cell_area += width * height
        twin = scan_master(master)
        if twin:
            flops += 1
            twin_width, twin_height = sizes[twin]
            scan_area += twin_width * twin_height - width * height
    if unknown:
        sys.exit("engine_floorplan: masters missing from the LEFs: " + " ".join(sorted(unknown)))
    if len(macros) != 4:
        sys.exit(f"engine_floorplan: expected 4 instances of {args.macro}, found {len(macros)}")

    macro_width, macro_height = sizes[args.macro]
    macro_area = len(macros) * macro_width * macro_height
    stack_height = 2 * macro_height + args.stack_gap

    # Hold buffers at the macro inputs, reserved beside each stack
    hold_master = args.hold_buffer
    hold_area_per_stack = 2 * args.hold_buffers_per_input * (inputs[args.macro] - 1) * \
        sizes[hold_master][0] * sizes[hold_master][1]
    hold_band = snap_up(hold_area_per_stack / (stack_height * args.band_density), SITE_WIDTH)

    # Routed area, then the core that it fills to the target
    tap_cell_area = sizes[args.tap_cell][0] * sizes[args.tap_cell][1]
    placed_cells = cell_area + scan_area
    routed_cells = placed_cells * (1.0 + args.growth)
    def tap_count(width, height):
        # An endcap at each end of a row, and a tap every two distances in
        # each row, since neighbouring rows share their wells.
        rows = round(height / ROW_HEIGHT)
        beside = round((stack_height + args.halo) / ROW_HEIGHT)
        short = width - 2 * (macro_width + args.halo)
        return 2 * rows + (beside * short + (rows - beside) * width) / (2 * args.tap_distance)

    side = math.sqrt((routed_cells + macro_area) / (args.utilization / 100.0))
    for _ in range(3):
        taps = tap_count(side, side)
        side = math.sqrt((routed_cells + macro_area + taps * tap_cell_area) / (args.utilization / 100.0))
    core_width = snap_up(side, WIDTH_GRID)
    core_height = snap_up(side, HEIGHT_GRID)
    if core_height < stack_height + args.halo + 10 * ROW_HEIGHT:
        sys.exit("engine_floorplan: core is too low for the stacked macros")

    rows = round(core_height / ROW_HEIGHT)
    taps = round(tap_count(core_width, core_height))
    tap_area = taps * tap_cell_area
    core_area = core_width * core_height
    placed_util = 100.0 * (placed_cells + tap_area + macro_area) / core_area
    routed_util = 100.0 * (routed_cells + tap_area + macro_area) / core_area

    core_llx = args.margin_x
    core_lly = args.margin_y
    core_urx = core_llx + core_width
    core_ury = core_lly + core_height
    die = [0.0, 0.0, round(core_urx + args.margin_x, 3), round(core_ury + args.margin_y, 3)]
    core = [round(core_llx, 3), round(core_lly, 3), round(core_urx, 3), round(core_ury, 3)]

    # Two banks: west column mirrored so that both face their pins inward
    order = sorted(macros, key=macro_key)
    columns = {"west": order[:2], "east": order[2:]}
    placements = []
    for column, names in columns.items():
        x = core_llx if column == "west" else core_urx - macro_width
        orient = "MY" if column == "west" else "R0"
        for level, name in enumerate(names):
            y = core_lly + level * (macro_height + args.stack_gap)
            placements.append({"name": name, "x": round(x, 3), "y": round(y, 3), "orient": orient,
                               "column": column})

    # Bands beside the pin edges, kept clear until hold repair
    west_edge = core_llx + macro_width + args.halo
    east_edge = core_urx - macro_width - args.halo
    bands = [
        [round(west_edge, 3), round(core_lly, 3), round(west_edge + hold_band, 3), round(core_lly + stack_height, 3)],
        [round(east_edge - hold_band, 3), round(core_lly, 3), round(east_edge, 3), round(core_lly + stack_height, 3)],
    ]

    return {
        "design": args.top,
        "netlist": str(args.netlist),
        "cells": cells,
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "growth": args.growth,
        "macro": args.macro,
        "macro_count": len(macros),
        "macro_area_um2": round(macro_area, 1),
        "taps": taps,
        "tap_area_um2": round(tap_area, 1),
        "target_util_pct": args.utilization,
        "placed_util_pct": round(placed_util, 2),
        "routed_util_pct": round(routed_util, 2),
        "die": die,
        "core": core,
        "rows": rows,
        "halo": args.halo,
        "stack_gap": args.stack_gap,
        "hold_band_um": hold_band,
        "hold_bands": bands,
        "macros": placements,
    }


def macro_key(name):
    # bank first, then the word half, so bank 0 goes west and the low half south
    digits = [int(d) for d in re.findall(r"\d+", name)]
    return digits, name


# OUTPUT

def write_tcl(plan, path):
    lines = [
        f"set die_area {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}",
        f"set core_area {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}",
        f"set macro_halo {plan['halo']:.3f}",
        "set macro_places {",
    ]
    for macro in plan["macros"]:
        lines.append(f"  {{{{{macro['name']}}} {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}")
    lines.append("}")
    lines.append("set hold_bands {")
    for band in plan["hold_bands"]:
        lines.append(f"  {{{' '.join(f'{v:.3f}' for v in band)}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def report(plan):
    core = plan["core"]
    print(f"cells               {plan['cells']} ({plan['flops']} flops to scan)")
    print(f"cell area           {plan['cell_area_um2']:.1f} um2, scan adds {plan['scan_area_um2']:.1f}")
    print(f"macros              {plan['macro_count']} x {plan['macro']}, {plan['macro_area_um2']:.1f} um2")
    print(f"taps                {plan['taps']}, {plan['tap_area_um2']:.1f} um2")
    print(f"growth to routing   {100 * plan['growth']:.0f}%")
    print(f"core                {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um at {core[0]:.3f} {core[1]:.3f}")
    print(f"die                 {plan['die'][2]:.3f} x {plan['die'][3]:.3f} um")
    print(f"utilization         {plan['placed_util_pct']:.1f}% placed, {plan['routed_util_pct']:.1f}% routed "
          f"(target {plan['target_util_pct']}%)")
    print(f"hold bands          {plan['hold_band_um']:.3f} um beside each stack")
    for macro in plan["macros"]:
        print(f"macro               {macro['name']} at {macro['x']:.3f} {macro['y']:.3f} {macro['orient']}")


def main():
    parser = argparse.ArgumentParser(description="Size the partition outline from its netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="sqrd_engine")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--growth", type=float, required=True)
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--margin-y", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--stack-gap", type=float, required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--tap-cell", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--hold-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--hold-buffers-per-input", type=int, default=5)
    parser.add_argument("--band-density", type=float, default=0.7)
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and floorplan.json")
    args = parser.parse_args()

    plan = size_outline(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(plan, out / "floorplan.tcl")
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    report(plan)


if __name__ == "__main__":
    main()
