#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

from engine_floorplan import read_netlist

M5_OFFSET = 0.012
M5_PITCH = 0.048

# West to east along the north edge. Ingress faces the scatter side of the
# spine and egress the gather side, with clock, reset, status and scan between.
GROUPS = [
    ("ingress", ["in_data", "in_valid", "in_ready"]),
    ("middle", ["scan_en", "scan_in", "core_rst_n", "core_clk", "sts_*", "scan_out"]),
    ("egress", ["out_ready", "out_valid", "out_data"]),
]
CLOCK = "core_clk"


def port_bits(ports):
    bits = {}
    for _direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = [name]
        else:
            step = 1 if lsb <= msb else -1
            bits[name] = [f"{name}[{index}]" for index in range(lsb, msb + step, step)]
    return bits


def order_pins(bits):
    order = []
    used = set()
    for group, patterns in GROUPS:
        for pattern in patterns:
            if pattern.endswith("*"):
                names = sorted(name for name in bits if name.startswith(pattern[:-1]))
            else:
                names = [pattern] if pattern in bits else []
            if not names:
                sys.exit(f"engine_pins: no port matches {pattern}")
            for name in names:
                order.extend((group, bit) for bit in bits[name])
                used.add(name)
    left = sorted(set(bits) - used)
    if left:
        sys.exit("engine_pins: ports in no group: " + " ".join(left))
    return order


def strap_blocked(x, core_llx, args):
    # The offset is the centre of the first strap of a pair. A track is taken
    # when its wire comes within one pitch of the pair.
    pair = 2 * args.strap_width + args.strap_spacing
    position = (x - core_llx - args.strap_offset + args.strap_width / 2) % args.strap_pitch
    return position > args.strap_pitch - M5_PITCH or position < pair + M5_PITCH


def track_x(track):
    return round(M5_OFFSET + track * M5_PITCH, 3)


def assign(order, plan, args):
    core_llx, _, core_urx, _ = plan["core"]
    middle = (plan["die"][0] + plan["die"][2]) / 2
    clock_index = next(index for index, (_, name) in enumerate(order) if name == CLOCK)

    def free(track):
        x = track_x(track)
        return core_llx <= x <= core_urx and not strap_blocked(x, core_llx, args)

    centre = round((middle - M5_OFFSET) / M5_PITCH)
    while not free(centre):
        centre += 1
    tracks = {clock_index: centre}
    for direction, indices in ((-1, range(clock_index - 1, -1, -1)), (1, range(clock_index + 1, len(order)))):
        track = centre
        for index in indices:
            track += direction * args.step
            while not free(track):
                track += direction
                if track_x(track) < core_llx or track_x(track) > core_urx:
                    sys.exit("engine_pins: the pins do not fit along the north edge")
            tracks[index] = track
    return [(group, name, track_x(tracks[index])) for index, (group, name) in enumerate(order)]


def main():
    parser = argparse.ArgumentParser(description="Order the partition pins along the north edge.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="sqrd_engine")
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--step", type=int, required=True, help="least distance between pins, in M5 tracks")
    parser.add_argument("--strap-width", type=float, required=True)
    parser.add_argument("--strap-spacing", type=float, required=True)
    parser.add_argument("--strap-pitch", type=float, required=True)
    parser.add_argument("--strap-offset", type=float, required=True)
    parser.add_argument("--out", required=True, help="pins.tcl")
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    modules = read_netlist(args.netlist)
    places = assign(order_pins(port_bits(modules[args.top]["ports"])), plan, args)

    lines = ["set pin_places {"]
    lines += [f"  {{{{{name}}} {x:.3f}}}" for _, name, x in places]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    for group, _ in GROUPS:
        xs = [x for member, _, x in places if member == group]
        print(f"{group:8s} {len(xs):4d} pins from x = {min(xs):.3f} to {max(xs):.3f} um")
    clock = next(x for _, name, x in places if name == CLOCK)
    print(f"{CLOCK} at x = {clock:.3f} um, die centre {(plan['die'][0] + plan['die'][2]) / 2:.3f} um")


if __name__ == "__main__":
    main()
