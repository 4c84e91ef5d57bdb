#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def verilog_masters(text, top):
    modules = {match.group(1): match.start() for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M)}
    if not modules:
        raise ValueError("no module")
    if top is None:
        if len(modules) > 1:
            raise ValueError(f"{len(modules)} modules ({' '.join(modules)}), so --top must name the level")
        top = next(iter(modules))
    if top not in modules:
        raise ValueError(f"no module {top}")
    start = modules[top]
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start)
    if end is None:
        raise ValueError(f"module {top} is cut short")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text[start:end.start()], flags=re.S)
    masters = Counter()
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def def_masters(text):
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise ValueError("no END DESIGN, the file is cut short")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise ValueError(f"COMPONENTS says {section.group(1)} but holds {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of one level.")
    parser.add_argument("design", type=Path, help="a Verilog netlist or a DEF")
    parser.add_argument("--top", help="the level's module where the netlist holds several")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    args = parser.parse_args()

    try:
        text = args.design.read_text()
        masters = def_masters(text) if args.design.suffix == ".def" else verilog_masters(text, args.top)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        sys.exit(f"check_slvt: FAIL {args.design}: {error}")

    # Taps, fillers and decaps carry no logic, and partitions and macros are counted at their own level.
    flavours = Counter()
    others = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(2)] += count
        elif not match:
            others[master] += count
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit(f"check_slvt: FAIL {args.design}: no standard cells")

    share = 100.0 * flavours["SL"] / cells
    print(f"design   {args.design}")
    print(f"cells    {cells} (RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}, SRAM {flavours['SRAM']})")
    for master, count in sorted(others.items()):
        print(f"left out {count} x {master}")
    print(f"slvt_share {share:.2f}% (limit {args.limit:g}%)")
    if share > args.limit:
        sys.exit(f"check_slvt: FAIL SLVT is {share:.2f}% of the cells, above {args.limit:g}%")
    print("check_slvt: pass")


if __name__ == "__main__":
    main()
