#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

from engine_floorplan import read_lef_sizes

ROTATED = {"E", "W", "FE", "FW"}
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
CHAIN_CELLS = re.compile(r"^(BUF|HB|INV)")
SUPPLIES = {"VDD", "VSS"}


# DEF READING

def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M):
        found[match.group(1)] = [item.strip() for item in match.group(2).split(";") if item.strip().startswith("-")]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    found = sections(text)

    components = {}
    for item in found.get("COMPONENTS", []):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in found.get("PINS", []):
        name = unescape(item.split()[1])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        top = max((int(layer[4]) for layer in layers), default=0)
        pins[name] = {
            "layers": {layer[0] for layer in layers},
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "top": (float(place.group(3)) + top) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for item in found.get("NETS", []):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]

    special_layers = set()
    for item in found.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\$\(ENGINE_DIR\)/%:\s+export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS

class Checker:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("pass  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def check_utilization(checker, design, plan, settings, sizes):
    target = float(settings["CORE_UTILIZATION"])
    growth = float(settings["CORE_GROWTH"])
    checker.check(target == 53.0, f"utilization target is {target:g}% (53% required)")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    util = 100.0 * used / core_area
    floor = target / (1.0 + growth) - 3.0
    checker.check(floor <= util <= target,
                  f"placed utilization {util:.2f}% within {floor:.2f}% and {target:g}%")


def check_rows(checker, design, plan):
    rows = design["rows"]
    if not rows:
        checker.check(False, "the DEF has rows")
        return
    core = plan["core"]
    lly = min(row[1] for row in rows)
    checker.check(abs(lly - core[1]) < 0.001, f"rows start at the core's south edge ({lly:.3f} um)")


def check_macros(checker, design, plan, settings, sizes, macro):
    core = plan["core"]
    halo = float(settings["MACRO_PLACE_HALO"])
    width, height = sizes[macro]
    macros = {name: c for name, c in design["components"].items() if c["master"] == macro}
    checker.check(len(macros) == 4, f"{len(macros)} instances of {macro} (4 required)")
    if not macros:
        return

    middle = (core[0] + core[2]) / 2
    boxes = []
    for name, component in sorted(macros.items()):
        x, y, orient = component["x"], component["y"], component["orient"]
        west = x < middle
        wanted = "FN" if west else "N"
        checker.check(component["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({component['status']})")
        checker.check(orient not in ROTATED and orient == wanted,
                      f"{name} is {ORIENT_NAMES.get(orient, orient)} ({ORIENT_NAMES[wanted]} required)")
        edge = abs(x - core[0]) if west else abs(x + width - core[2])
        checker.check(edge < 0.001, f"{name} is flush with the {'west' if west else 'east'} core edge")
        pitch = height + plan["stack_gap"]
        level = round((y - core[1]) / pitch)
        checker.check(level in (0, 1) and abs(y - core[1] - level * pitch) < 0.001,
                      f"{name} stands in the stack from the south core edge (y = {y:.3f} um)")
        boxes.append((name, x, y, x + width, y + height))

    for index, (name, x0, y0, x1, y1) in enumerate(boxes):
        for other, a0, b0, a1, b1 in boxes[index + 1:]:
            overlap = min(x1, a1) > max(x0, a0) and min(y1, b1) > max(y0, b0)
            checker.check(not overlap, f"{name} and {other} do not overlap")

    intruders = []
    for name, component in design["components"].items():
        if component["master"] == macro or component["x"] is None:
            continue
        cell_width, cell_height = sizes[component["master"]]
        cx0, cy0 = component["x"], component["y"]
        cx1, cy1 = cx0 + cell_width, cy0 + cell_height
        for _, x0, y0, x1, y1 in boxes:
            if min(cx1, x1 + halo) > max(cx0, x0 - halo) + 1e-6 and min(cy1, y1 + halo) > max(cy0, y0 - halo) + 1e-6:
                intruders.append(name)
    checker.check(not intruders, f"no cell inside the {halo:g} um keep-out of a macro"
                  + (f" ({len(intruders)} inside, such as {intruders[0]})" if intruders else ""))


def check_pins(checker, design, settings):
    layer = settings["IO_PLACER_V"]
    die_top = design["die"][3]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    checker.check(len(signal) > 0, f"{len(signal)} signal pins")
    off_edge = [name for name, pin in signal.items() if pin["top"] is None or abs(pin["top"] - die_top) > 0.001]
    checker.check(not off_edge, "every signal pin is on the north edge"
                  + (f" ({len(off_edge)} not, such as {off_edge[0]})" if off_edge else ""))
    off_layer = [name for name, pin in signal.items() if pin["layers"] != {layer}]
    checker.check(not off_layer, f"every signal pin is on {layer}"
                  + (f" ({len(off_layer)} not, such as {off_layer[0]})" if off_layer else ""))
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    checker.check(set(supplies) == SUPPLIES, f"supply pins {' '.join(sorted(supplies))}")
    for name, pin in supplies.items():
        checker.check(pin["layers"] == {layer}, f"supply pin {name} on {' '.join(sorted(pin['layers']))}")


def check_chains(checker, design, settings):
    chains = int(settings["SCAN_CHAINS"])
    components = design["components"]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    scan_flops = {name for name, c in components.items() if re.match(r"^SDF[HL]x", c["master"])}
    plain_flops = [name for name, c in components.items() if re.match(r"^DFF", c["master"])]
    checker.check(not plain_flops, "every flop is a scan flop"
                  + (f" ({len(plain_flops)} not, such as {plain_flops[0]})" if plain_flops else ""))

    seen = set()
    for chain in range(chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        end_port = ("PIN", f"scan_out[{chain}]")
        length = 0
        last = None
        net = start
        ended = False
        while net is not None and not ended:
            next_net = None
            pending = [net]
            visited = set()
            while pending and next_net is None and not ended:
                current = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in design["nets"][current]:
                    if (inst, pin) == end_port:
                        ended = True
                    elif inst in scan_flops and pin == "SI":
                        if inst in seen:
                            pending = []
                            break
                        seen.add(inst)
                        length += 1
                        last = inst
                        next_net = net_of.get((inst, "QN"))
                        break
                    elif inst in components and CHAIN_CELLS.match(components[inst]["master"]) and pin == "A":
                        following = net_of.get((inst, "Y"))
                        if following:
                            pending.append(following)
            net = next_net
        checker.check(ended and length > 0, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] "
                      f"through {length} flops")
        if last is not None:
            checker.check(not fnmatch.fnmatch(last, settings["SCAN_SYNC_PATTERN"]),
                          f"chain {chain} ends on {last}, not on a synchronizer's first stage")
    checker.check(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops are stitched")


def check_layers(checker, design, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    checker.check(low in ("M1", "M2") and high == "M5", f"routing layers {low} to {high} (within M1 to M5)")
    clock = settings["MIN_CLK_ROUTING_LAYER"]
    checker.check(int(clock[1:]) <= 5, f"clock routing from {clock} to {high}")
    above = sorted(layer for layer in design["special_layers"] if int(layer[1:]) > 5)
    checker.check(not above, "no supply wire above M5" + (f" ({' '.join(above)})" if above else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the placed partition to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--settings", required=True, help="the partition's make settings")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    args = parser.parse_args()

    for path in (args.def_file, args.floorplan, args.settings):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")

    lefs = sorted(Path(args.platform, "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(Path(args.platform, "lef", args.macro + ".lef"))
    sizes, _ = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    plan = json.loads(Path(args.floorplan).read_text())
    settings = read_settings(args.settings)

    checker = Checker()
    check_utilization(checker, design, plan, settings, sizes)
    check_rows(checker, design, plan)
    check_macros(checker, design, plan, settings, sizes, args.macro)
    check_pins(checker, design, settings)
    check_chains(checker, design, settings)
    check_layers(checker, design, settings)

    if checker.failures:
        print(f"check_floorplan: {len(checker.failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
