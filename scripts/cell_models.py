#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write one simulation library of the kit's cells in every threshold flavour.")
    parser.add_argument("--models", type=Path, required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sources = sorted(args.models.glob("asap7sc7p5t_*_RVT_*.v"))
    groups = {path.name.split("_")[1] for path in sources}
    if not {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} <= groups:
        sys.exit(f"cell_models: incomplete cell models in {args.models} ({' '.join(sorted(groups)) or 'none'})")

    # The kit repeats its primitives in every file, so each is written once.
    primitives = {}
    modules = {}
    for path in sources:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    # Physical cells have no model, only empty shells.
    empty = args.models / "empty.v"
    shells = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", empty.read_text(), re.M) if empty.is_file() else []
    if not shells:
        sys.exit(f"cell_models: no physical cells in {empty}")

    lines = ["`timescale 1ns/1ps", ""]
    lines += [text + "\n" for text in primitives.values()]
    for flavour in FLAVOURS:
        for name, text in modules.items():
            lines.append("`celldefine")
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1))
            lines.append("`endcelldefine\n")
        for name in shells:
            if name not in modules:
                lines.append(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"cell_models: {len(modules)} cells and {len(shells)} physical cells in {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives, in {args.out}")


if __name__ == "__main__":
    main()
