#!/usr/bin/env python3
"""Search for a partition cycle table that meets the cycle model's rules with given latencies.

It generated the release 1.1 table (model/sqrd_schedule.py, TABLE_1_1):

    python3 model/schedule_search.py exact --contexts 3 --column-norm 6 --select 1 --forward --end 95
"""
import argparse
import sys

PERIOD = 32
FRAME = 64                 # a bank serves every other tone
LANE = 4
PRODUCT = 5
SCALE = 3
NORM_UPDATE = 5
STORE_READ = 2
RSQRT = 5
RECURSION_LIMIT = 16
LOADS = [0, 1, 2, 3]
OTHERS = [3, 2, 1, 0]      # columns left after the pivot, by step


def events():
    order = []
    for step in range(4):
        order += [("SEL", step), ("RS", step)]
        order += [("IP", step, slot) for slot in range(OTHERS[step])]
        order += [("NM", step)]
        order += [("UP", step, slot) for slot in range(OTHERS[step])]
        order += [("WB", step)]
    return order


class Search:
    def __init__(self, args):
        self.variant = args.variant
        self.span = args.contexts * PERIOD
        self.last_register = args.contexts == 2
        self.select = args.select
        self.held = 0 if args.forward else 1
        self.column_norm = args.column_norm
        self.end = args.end
        self.limit = args.nodes
        self.order = events()
        self.nodes = 0
        self.lanes = set()
        self.updater = set()
        self.selector = set()
        self.reciprocal = set()
        self.port = {cycle % FRAME for cycle in LOADS}

    # the reciprocal follows the selection, except where it waits for the pivot's column norm
    def reciprocal_waits(self):
        return self.variant in ("pivot", "refresh")

    def earliest(self, event, table):
        kind, step = event[0], event[1]
        others = OTHERS[step - 1] if step else 0
        last_update = max(table[("UP", step - 1, s)] for s in range(others)) if others else None
        if kind == "SEL":
            if step == 0:
                return 1
            cycle = table[("SEL", step - 1)] + 1
            if self.variant == "exact":
                return max(cycle, last_update + self.column_norm)
            if step == 3 and self.variant == "refresh":
                return cycle
            products = max(table[("IP", step - 1, s)] for s in range(others)) + 1 + PRODUCT
            return max(cycle, products + NORM_UPDATE)
        if kind == "RS":
            cycle = table[("SEL", step)] + self.select
            if step and self.reciprocal_waits():
                cycle = max(cycle, last_update + self.column_norm)
            return cycle
        arrives = table[("RS", step)] + RSQRT
        if kind == "IP":
            slot = event[2]
            cycle = max(table[("SEL", step)] + self.select, arrives + self.held - 1 - PRODUCT)
            cycle = max(cycle, max(LOADS) + STORE_READ if step == 0 else last_update + LANE)
            if slot:
                cycle = max(cycle, table[("IP", step, slot - 1)] + 2)
            return cycle
        if kind == "NM":
            cycle = max(arrives + self.held, max(LOADS) + STORE_READ if step == 0 else last_update + LANE)
            for slot in range(OTHERS[step]):
                cycle = max(cycle, table[("IP", step, slot)] + 2 - LANE)
            return cycle
        if kind == "UP":
            return max(table[("IP", step, event[2])] + 1 + PRODUCT + SCALE, table[("NM", step)] + LANE)
        return table[("NM", step)] + 1 + LANE

    def faults(self, table, final):
        found = []
        get = table.get
        for step in range(3):
            nxt = get(("RS", step + 1))
            if nxt is None:
                continue
            for slot in range(OTHERS[step]):
                if get(("IP", step, slot)) is not None and get(("IP", step, slot)) + 1 + PRODUCT > nxt + RSQRT - 1:
                    found.append("scaling after the next reciprocal")
            if step < 2 and get(("NM", step)) is not None and get(("NM", step)) + 1 > nxt + RSQRT - 1:
                found.append("normalization after the next reciprocal")
        for step in range(2):
            for slot in range(OTHERS[step + 1]):
                update, inner = get(("UP", step, slot)), get(("IP", step + 1, slot))
                if update is not None and inner is not None and update + 1 > inner + 1 + PRODUCT + 2:
                    found.append("coefficient replaced before its update")
        if self.variant == "refresh":
            for step in (1, 2):
                updates = [get(("UP", step - 1, s)) for s in range(OTHERS[step - 1])]
                if None in updates:
                    continue
                if get(("SEL", step)) is not None and min(updates) + self.column_norm <= get(("SEL", step)):
                    found.append("selection after a refresh")
                for slot in range(OTHERS[step]):
                    inner = get(("IP", step, slot))
                    if inner is not None and inner + 1 + PRODUCT + 3 < max(updates) + self.column_norm:
                        found.append("downdate before its refresh")
        # the next tone of the same context
        if get(("RS", 0)) is not None:
            taken = self.span + get(("RS", 0)) + RSQRT
            if get(("NM", 3)) is not None and get(("NM", 3)) + 1 >= taken:
                found.append("normalization after the next tone's reciprocal")
        free = self.span + min(LOADS) + STORE_READ - 1
        uses = [(("UP", 2, 0), 1), (("NM", 2), LANE), (("WB", 0), 0), (("WB", 1), 0), (("WB", 2), 0),
                (("IP", 2, 0), 1)]
        if not self.last_register:
            uses += [(("NM", 3), LANE), (("WB", 3), 0)]
        for event, extra in uses:
            if get(event) is not None and get(event) + extra >= free:
                found.append("register file still in use")
        norm_reads = [("RS", 2), ("SEL", 3)] if self.last_register else [("SEL", 3)]
        for event in norm_reads:
            if get(event) is not None and get(event) >= self.span:
                found.append("running norm read after the next tone's load")
        if self.last_register and get(("WB", 3)) is not None and get(("UP", 2, 0)) is not None:
            if get(("WB", 3)) - (get(("UP", 2, 0)) + LANE - 1) >= PERIOD:
                found.append("last-column register held by two tones")
        if get(("WB", 3)) is not None and get(("WB", 3)) > self.end:
            found.append("tone too long")
        if final:
            recursion = []
            for step in range(2):
                if self.variant == "exact":
                    first = min(table[("UP", step, s)] + self.column_norm - 1 for s in range(OTHERS[step]))
                else:
                    first = min(table[("IP", step, s)] + PRODUCT + NORM_UPDATE for s in range(OTHERS[step]))
                recursion.append(table[("SEL", step + 1)] + self.select - 1 - first)
            if max(recursion) > RECURSION_LIMIT:
                found.append("recursion")
        return found

    def optimistic(self, table, index):
        bound = dict(table)
        for event in self.order[index:]:
            bound[event] = self.earliest(event, bound)
        return bound

    def run(self, index=0, table=None):
        table = {} if table is None else table
        self.nodes += 1
        if self.nodes > self.limit:
            raise TimeoutError
        if index == len(self.order):
            return dict(table) if not self.faults(table, True) else None
        if self.faults(self.optimistic(table, index), False):
            return None
        event = self.order[index]
        start = self.earliest(event, table)
        kind = event[0]
        if kind in ("IP", "NM", "UP"):
            candidates = [c for c in range(start, start + PERIOD) if c % 2 == 1 and c % PERIOD not in self.lanes]
        elif kind == "RS" and not (self.reciprocal_waits() and event[1]):
            candidates = [start]
        else:
            candidates = range(start, start + 8)
        for cycle in candidates:
            taken = self.take(kind, cycle)
            if taken is None:
                continue
            table[event] = cycle
            found = self.run(index + 1, table)
            del table[event]
            for unit, slot in taken:
                unit.discard(slot)
            if found:
                return found
        return None

    def take(self, kind, cycle):
        wanted = {"IP": [(self.lanes, cycle % PERIOD), (self.updater, (cycle + 1 + PRODUCT) % PERIOD)],
                  "NM": [(self.lanes, cycle % PERIOD)], "UP": [(self.lanes, cycle % PERIOD)],
                  "SEL": [(self.selector, cycle % PERIOD)],
                  "RS": [(self.reciprocal, cycle % PERIOD), (self.updater, (cycle + RSQRT) % PERIOD)],
                  "WB": [(self.port, cycle % FRAME)]}[kind]
        if any(slot in unit for unit, slot in wanted):
            return None
        for unit, slot in wanted:
            unit.add(slot)
        return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=("downdate", "pivot", "refresh", "exact"))
    parser.add_argument("--contexts", type=int, choices=(2, 3), default=2)
    parser.add_argument("--column-norm", type=int, default=7, help="update issue to readable column norm")
    parser.add_argument("--select", type=int, default=2, help="selector latency")
    parser.add_argument("--forward", action="store_true", help="reciprocal forwarded to the lanes on arrival")
    parser.add_argument("--end", type=int, default=999, help="latest write-back of q3")
    parser.add_argument("--nodes", type=int, default=20_000_000, help="search limit")
    args = parser.parse_args()

    search = Search(args)
    try:
        table = search.run()
    except TimeoutError:
        print(f"UNDECIDED after {search.nodes} nodes")
        sys.exit(2)
    if not table:
        print(f"no table ({search.nodes} nodes)")
        sys.exit(1)
    for event in sorted(table, key=table.get):
        print(f"{'.'.join(str(part) for part in event):8} {table[event]:3} phase {table[event] % PERIOD}")
    print(f"table found ({search.nodes} nodes)")


if __name__ == "__main__":
    main()
