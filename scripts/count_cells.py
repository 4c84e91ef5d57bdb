#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def read_areas(lib_dir):
    areas = {}
    paths = sorted(lib_dir.glob("asap7sc7p5t_*_SS_nldm_2*.lib*")) + sorted(lib_dir.glob("fakeram_*.lib"))
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in LIB_CELL.finditer(text):
            area = LIB_AREA.search(text, match.end(), match.end() + 2000)
            if area and match.group(1) not in areas:
                areas[match.group(1)] = float(area.group(1))
    return areas


def flavour(cell):
    if PHYSICAL.match(cell):
        return "physical"
    tag = cell.rsplit("_", 1)[-1] if "_ASAP7_" in cell else None
    return FLAVOURS.get(tag, "macro" if tag is None else tag)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib-dir", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    if text.count("endmodule") != 1:
        sys.exit(f"error: {args.netlist} is not one flat module")
    masters = Counter(m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in KEYWORDS)
    if not masters:
        sys.exit(f"error: no cells in {args.netlist}")
    areas = read_areas(args.lib_dir)

    # totals by kind, without taps, fill and decaps
    cells = sum(n for cell, n in masters.items() if flavour(cell) not in ("macro", "physical"))
    physical = sum(n for cell, n in masters.items() if flavour(cell) == "physical")
    by_flavour = Counter()
    flops = buffers = ties = 0
    area = 0.0
    for cell, count in masters.items():
        kind = flavour(cell)
        if kind in ("macro", "physical"):
            continue
        by_flavour[kind] += count
        flops += count if re.match(r"(DFF|SDF)", cell) else 0
        buffers += count if re.match(r"(BUF|INV|HB)", cell) else 0
        ties += count if cell.startswith("TIE") else 0
        area += count * areas.get(cell, 0.0)
    unknown = sorted(cell for cell in masters
                     if flavour(cell) not in ("macro", "physical") and cell not in areas)
    macros = {cell: n for cell, n in masters.items() if flavour(cell) == "macro"}

    print(f"netlist            {args.netlist}")
    print(f"cells              {cells}")
    print(f"logic cells        {cells - buffers - ties} (without buffers, inverters and ties)")
    print(f"flops              {flops}")
    print(f"taps, fill, decaps {physical}")
    print(f"cell area um2      {area:.1f}")
    for kind in ("RVT", "LVT", "SLVT"):
        share = 100.0 * by_flavour[kind] / cells
        print(f"{kind:<18} {by_flavour[kind]} ({share:.1f}%)")
    for cell, count in sorted(macros.items()):
        macro_area = areas.get(cell)
        note = f", {count * macro_area:.1f} um2" if macro_area else ""
        print(f"macro {cell:<12} {count}{note}")
    if unknown:
        sys.exit(f"error: cells without a Liberty area: {unknown}")


if __name__ == "__main__":
    main()
