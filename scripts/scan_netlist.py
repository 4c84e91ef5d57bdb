#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = 4


def bits(name, low, count):
    return "{ " + ", ".join(f"{name}[{low + i}]" for i in reversed(range(count))) + " }"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sqrd_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(rf"^module\s+{args.top}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body = module.group(0)
    chains = PARTITIONS * PARTITION_CHAINS + TOP_CHAINS

    # PORTS
    for direction, name in (("input", "scan_in"), ("output", "scan_out")):
        body, count = re.subn(rf"^(\s*){direction}\s+\[\d+:0\]\s+{name};",
                              rf"\g<1>{direction} [{chains - 1}:0] {name};", body, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: no {direction} bus {name}")

    # PARTITION CHAINS
    # Each partition's chains go straight to their own ports, and the nets
    # that linked neighbouring partitions are no longer used.
    links = set()
    for partition in range(PARTITIONS):
        instance = re.search(rf"^\s*\S+\s+u_engine{partition}\s+\((.*?)^\s*\);", body, re.S | re.M)
        if not instance:
            sys.exit(f"{args.netlist}: no instance u_engine{partition}")
        block = instance.group(0)
        low = partition * PARTITION_CHAINS
        new_block = block
        for pin, port in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
            match = re.search(rf"\.{pin}\((\{{[^}}]*\}}|[^)]*)\)", new_block)
            if not match:
                sys.exit(f"u_engine{partition} has no {pin} connection")
            links.update(n for n in re.findall(r"[\w$\\.\[\]]+", match.group(1))
                         if not n.startswith(("scan_in[", "scan_out[")))
            new_block = new_block.replace(match.group(0), f".{pin}({bits(port, low, PARTITION_CHAINS)})")
        body = body.replace(block, new_block)
    for net in sorted(links):
        if re.search(rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])", body.replace(f"wire {net};", "")):
            sys.exit(f"net {net} of the old chains is still used")
        body = body.replace(f"  wire {net};\n", "")

    # TOP CHAINS
    # The top's own chains are stitched in the layout, so their outputs stay
    # tied low here as in the RTL. The drivers of the old tied outputs move to
    # the new port numbers and two more are added beside them.
    first = PARTITIONS * PARTITION_CHAINS
    drivers = list(re.finditer(r"^\s*(\S+)\s+(\S+)\s+\(\s*\.Y\(scan_out\[(\d+)\]\),\s*\.A\((\S+?)\)\s*\);",
                               body, re.M))
    old = [d for d in drivers if int(d.group(3)) >= PARTITION_CHAINS]
    if not old:
        sys.exit(f"{args.netlist}: no tied scan output drivers")
    names = set(re.findall(r"^\s*\S+\s+(\S+)\s+\(", body, re.M))
    cell, tie = old[0].group(1), old[0].group(4)
    new_drivers = []
    for index, match in enumerate(old):
        body = body.replace(match.group(0), match.group(0).replace(
            f".Y(scan_out[{match.group(3)}])", f".Y(scan_out[{first + index}])"))
    serial = max(int(n.strip("_")) for n in names if re.fullmatch(r"_\d+_", n))
    for index in range(len(old), TOP_CHAINS):
        serial += 1
        new_drivers.append(f"  {cell} _{serial}_ (\n    .Y(scan_out[{first + index}]),\n    .A({tie})\n  );\n")
    body = body.replace("\nendmodule", "\n" + "".join(new_drivers).rstrip("\n") + "\nendmodule")

    Path(args.out).write_text(text.replace(module.group(0), body))
    print(f"{args.out}: scan_in and scan_out [{chains - 1}:0], {len(links)} partition links removed, "
          f"{TOP_CHAINS} tied top chain outputs")


if __name__ == "__main__":
    main()
