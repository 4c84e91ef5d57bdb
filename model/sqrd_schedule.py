#!/usr/bin/env python3
import sys

LANES = 2
PERIOD = 64 // LANES          # a new tone every 32 cycles
FRAME = 2 * PERIOD            # a bank serves every other tone

# UNIT LATENCIES (cycles from issue until the result can be read)
SELECT = 2                    # selector
RSQRT = 5                     # reciprocal square root, to the norm updater
HELD = 1                      # reciprocal register of the context, read by lanes and scaling
LANE = 4                      # lane issue to register file
PRODUCT = 5                   # second half of an inner product to the norm updater
SCALE = 3                     # norm updater input to coefficient
NORM_UPDATE = 5               # norm updater input to running norm
STORE_READ = 2                # store read to register file
RECURSION_LIMIT = 16

# CYCLE TABLE: offsets from the tone's first store read
LOAD = [0, 1, 2, 3]                       # column c read from word c
SELECTION = [3, 26, 43, 57]               # selection of step i
INNER = [[5, 11, 15], [29, 31], [45]]     # first half of inner product (step, column slot)
NORMALIZE = [17, 35, 51, 65]              # first half of normalization of step i
UPDATE = [[21, 23, 25], [39, 41], [59]]   # first half of column update (step, column slot)
WRITE_BACK = [22, 40, 56, 70]             # store write of q of step i


def rsqrt_issue(step):
    return SELECTION[step] + SELECT


def diagonal_issue(step):
    return rsqrt_issue(step) + RSQRT


def scale_issue(step, slot):
    return INNER[step][slot] + 1 + PRODUCT


def lane_cycles(table):
    cycles = []
    for step in range(4):
        for slot in range(3 - step):
            for half in range(2):
                cycles.append((table["inner"][step][slot] + half, f"IP{step}.{slot}.{half}"))
                cycles.append((table["update"][step][slot] + half, f"UP{step}.{slot}.{half}"))
        for half in range(2):
            cycles.append((table["normalize"][step] + half, f"NM{step}.{half}"))
    return cycles


def table_of_module():
    return {"load": LOAD, "selection": SELECTION, "inner": INNER, "normalize": NORMALIZE,
            "update": UPDATE, "write_back": WRITE_BACK}


# CHECKS
def check(table):
    errors = []
    sel = table["selection"]
    inner = table["inner"]
    norm = table["normalize"]
    upd = table["update"]
    wb = table["write_back"]
    load = table["load"]

    def require(condition, text):
        if not condition:
            errors.append(text)

    def distinct(events, modulus, unit):
        seen = {}
        for cycle, name in events:
            slot = cycle % modulus
            require(slot not in seen, f"{unit}: {name} and {seen.get(slot)} share cycle {slot} mod {modulus}")
            seen[slot] = name
        return seen

    # resources
    lanes = lane_cycles(table)
    occupied = distinct(lanes, PERIOD, "lanes")
    require(len(occupied) == PERIOD, f"lanes: {PERIOD - len(occupied)} idle cycles in steady state")
    distinct([(s, f"SEL{i}") for i, s in enumerate(sel)], PERIOD, "selector")
    updater = [(s + SELECT + RSQRT, f"DG{i}") for i, s in enumerate(sel)]
    for step in range(3):
        for slot in range(3 - step):
            updater.append((inner[step][slot] + 1 + PRODUCT, f"SC{step}.{slot}"))
    distinct(updater, PERIOD, "norm updater")
    port = [(c, f"LD{k}") for k, c in enumerate(load)] + [(c, f"WB{i}") for i, c in enumerate(wb)]
    distinct(port, FRAME, "store port")
    require(FRAME - len(port) >= 8, "store port: fewer than 8 free cycles for ingress and egress")

    # dependencies inside a tone
    columns_loaded = max(load) + STORE_READ
    for step in range(4):
        pivot_known = sel[step] + SELECT
        rsqrt_held = pivot_known + RSQRT + HELD
        require(norm[step] >= rsqrt_held, f"NM{step} before its reciprocal")
        if step == 0:
            require(norm[0] >= columns_loaded, "NM0 before the load")
            require(sel[0] >= 1, "SEL0 before the starting norms")
        m = 3 - step
        for slot in range(m):
            ip = inner[step][slot]
            require(ip >= pivot_known, f"IP{step}.{slot} before its pivot")
            require(ip + 1 <= norm[step] + LANE - 1, f"IP{step}.{slot} reads the pivot after NM{step} wrote it")
            if slot:
                require(ip > inner[step][slot - 1] + 1, f"IP{step}.{slot} overlaps the slot before")
            if step == 0:
                require(ip >= columns_loaded, f"IP0.{slot} before the load")
            require(ip + 1 + PRODUCT >= rsqrt_held, f"SC{step}.{slot} before its reciprocal")
            coefficient_ready = ip + 1 + PRODUCT + SCALE
            require(upd[step][slot] >= coefficient_ready, f"UP{step}.{slot} before its coefficient")
            require(upd[step][slot] >= norm[step] + LANE, f"UP{step}.{slot} before q{step}")
            if step < 3:
                require(ip + 1 + PRODUCT <= sel[step + 1] + SELECT + RSQRT - 1,
                        f"SC{step}.{slot} after the next reciprocal replaced this one")
        if step < 3:
            norms_ready = max(inner[step][s] + 1 + PRODUCT + NORM_UPDATE for s in range(m)) if m else 0
            require(sel[step + 1] >= norms_ready, f"SEL{step + 1} before the norm updates")
            require(norm[step] + 1 <= sel[step + 1] + SELECT + RSQRT - 1, f"NM{step} after the next reciprocal")
            columns_ready = max(upd[step][s] + 1 + LANE for s in range(m)) - 1
            later = [inner[step + 1][s] for s in range(m - 1)] + [norm[step + 1]]
            for cycle in later:
                require(cycle >= columns_ready, f"step {step + 1} reads a column before UP{step} wrote it")
        for half in range(2):
            require(wb[step] >= norm[step] + half + LANE, f"WB{step} before q{step}")

    # overlap with the next tone of the same register file (one frame later)
    register_file_done = max(upd[2][0] + 1, norm[2] + 1 + LANE - 1, wb[0], wb[1], wb[2], inner[2][0] + 1)
    for k, cycle in enumerate(load):
        require(cycle + STORE_READ - 1 + FRAME > register_file_done,
                f"LD{k} of the next tone overwrites a column still in use")
    require(sel[0] + FRAME > sel[3], "next tone's starting norms replace running norms in use")
    require(sel[3] < FRAME, "SEL3 after the next tone took the context")
    require(norm[3] + 1 < sel[0] + SELECT + RSQRT + FRAME, "NM3 after the next tone's reciprocal")
    last_column_life = wb[3] - (upd[2][0] + LANE - 1)
    require(last_column_life < PERIOD, "last-column register held by both tones at once")

    # recursion: first norm update of a step to the next selection
    recursion = []
    for step in range(3):
        first_update = min(inner[step][s] + 1 + PRODUCT + NORM_UPDATE - 1 for s in range(3 - step))
        recursion.append(sel[step + 1] + SELECT - 1 - first_update)
    require(max(recursion) <= RECURSION_LIMIT, f"recursion {max(recursion)} cycles")
    return errors, recursion


# RELEASE 1.1: NORMS FROM THE WORKING COLUMNS, THREE TONES IN FLIGHT
CONTEXTS_1_1 = 3
SPAN_1_1 = CONTEXTS_1_1 * PERIOD   # the next tone of a context starts 96 cycles later
SELECT_1_1 = 1                     # one-cycle selector
COLUMN_NORM = 6                    # update (first half) to its running norm
RECORDS_1_1 = 4
TABLE_1_1 = {"load": [0, 1, 2, 3], "selection": [1, 27, 53, 74],
             "inner": [[5, 7, 9], [29, 31], [55]], "normalize": [11, 33, 59, 89],
             "update": [[17, 19, 21], [45, 47], [67]], "write_back": [16, 38, 68, 94]}


def check_1_1(table):
    """Rules of the 1.1 table: the reciprocal is issued by the selection and forwarded on arrival."""
    errors = []
    sel, inner, norm, upd, wb, load = (table[key] for key in
                                       ("selection", "inner", "normalize", "update", "write_back", "load"))

    def require(condition, text):
        if not condition:
            errors.append(text)

    def distinct(events, modulus, unit):
        seen = {}
        for cycle, name in events:
            require(cycle % modulus not in seen, f"{unit}: {name} and {seen.get(cycle % modulus)} share a slot")
            seen[cycle % modulus] = name
        return seen

    rsqrt = [s + SELECT_1_1 for s in sel]
    arrives = [r + RSQRT for r in rsqrt]

    # resources
    require(len(distinct(lane_cycles(table), PERIOD, "lanes")) == PERIOD, "lanes: idle cycles in steady state")
    distinct([(s, f"SEL{i}") for i, s in enumerate(sel)], PERIOD, "selector")
    distinct([(r, f"RS{i}") for i, r in enumerate(rsqrt)], PERIOD, "reciprocal")
    updater = [(a, f"DG{i}") for i, a in enumerate(arrives)]
    for step in range(3):
        for slot in range(3 - step):
            updater.append((inner[step][slot] + 1 + PRODUCT, f"SC{step}.{slot}"))
    distinct(updater, PERIOD, "norm updater")
    writes = [(upd[step][slot] + COLUMN_NORM - 1, f"CN{step}.{slot}") for step in range(3) for slot in range(3 - step)]
    for cycle, name in writes:
        require(cycle % PERIOD != 0, f"{name} meets the starting norms at phase 0")
    port = [(c, f"LD{k}") for k, c in enumerate(load)] + [(c, f"WB{i}") for i, c in enumerate(wb)]
    distinct(port, FRAME, "store port")

    # dependencies inside a tone
    for step in range(4):
        m = 3 - step
        require(norm[step] >= arrives[step], f"NM{step} before its reciprocal")
        if step == 0:
            require(norm[0] >= max(load) + STORE_READ and sel[0] >= 1, "step 0 before the load")
        else:
            columns_ready = max(upd[step - 1][s] + 1 + LANE for s in range(m + 1)) - 1
            require(sel[step] >= max(upd[step - 1][s] + COLUMN_NORM for s in range(m + 1)),
                    f"SEL{step} before the column norms")
            for cycle in [inner[step][s] for s in range(m)] + [norm[step]]:
                require(cycle >= columns_ready, f"step {step} reads a column before it is updated")
        for slot in range(m):
            ip = inner[step][slot]
            scale = ip + 1 + PRODUCT
            require(ip >= sel[step] + SELECT_1_1, f"IP{step}.{slot} before its pivot")
            require(ip + 1 <= norm[step] + LANE - 1, f"IP{step}.{slot} reads the pivot after NM{step} wrote it")
            require(scale >= arrives[step] + HELD, f"SC{step}.{slot} before its reciprocal")
            require(upd[step][slot] >= scale + SCALE, f"UP{step}.{slot} before its coefficient")
            require(upd[step][slot] >= norm[step] + LANE, f"UP{step}.{slot} before q{step}")
            if slot:
                require(ip >= inner[step][slot - 1] + 2, f"IP{step}.{slot} overlaps the slot before")
            if step < 3:
                require(scale <= arrives[step + 1] - 1, f"SC{step}.{slot} after the next reciprocal")
            if step < 2 and slot < 2 - step:
                require(upd[step][slot] + 1 < inner[step + 1][slot] + 1 + PRODUCT + 2,
                        f"SC{step + 1}.{slot} replaces a coefficient before UP{step}.{slot}")
        if step < 3:
            require(norm[step] + 1 <= arrives[step + 1] - 1, f"NM{step} after the next reciprocal")
        for half in range(2):
            require(wb[step] >= norm[step] + half + LANE, f"WB{step} before q{step}")

    # the next tone of the same context, one span later
    require(min(load) + STORE_READ + SPAN_1_1 > max(wb[3], norm[3] + LANE), "next tone's load overwrites a column")
    require(sel[3] + SELECT_1_1 < SPAN_1_1, "next tone's starting norms replace running norms in use")
    require(norm[3] + 1 < arrives[0] + SPAN_1_1, "NM3 after the next tone's reciprocal")

    # recursion: first column norm of a step to the next selection's result
    recursion = []
    for step in range(3):
        first = min(upd[step][s] + COLUMN_NORM - 1 for s in range(3 - step))
        recursion.append(sel[step + 1] + SELECT_1_1 - first)
    require(max(recursion) <= RECURSION_LIMIT, f"recursion {max(recursion)} cycles")
    return errors, recursion


# STREAM
def simulate(tones, block, out_ready_pattern=None, table=None, records=3):
    """Tones offered back to back; returns start cycles and (tone, cycle, block end) at the output."""
    table = table or table_of_module()
    port_use = {}
    for k, c in enumerate(table["load"]):
        port_use.setdefault(c % FRAME, []).append("load")
    for i, c in enumerate(table["write_back"]):
        port_use.setdefault(c % FRAME, []).append("wb")

    beats_in = [(t, b) for t in range(tones) for b in range(2)]
    ingress = []            # tones with words left to write
    written = {}            # tone -> words written
    pending = [None, None]  # bank -> tone whose norms wait
    records_free = records
    next_start = 0
    starts = {}
    in_flight = []          # (tone, start cycle)
    egress_queue = []
    egress_words = 0
    fifo = 0
    done_tones = []
    beat_index = 0
    cycle = 0
    while len(done_tones) < tones and cycle < 200 * tones:
        bank_busy = [False, False]
        for tone, start in in_flight:
            offset = cycle - start
            if 0 <= offset and offset % FRAME in port_use and offset <= max(table["write_back"]):
                if offset in table["load"] or offset in table["write_back"]:
                    bank_busy[tone % 2] = True

        # start opportunities every PERIOD cycles
        if cycle % PERIOD == 0:
            tone = next_start
            if (tone < tones and pending[tone % 2] == tone and written.get(tone) == 4
                    and records_free > 0):
                pending[tone % 2] = None
                records_free -= 1
                starts[tone] = cycle
                in_flight.append((tone, cycle))
                next_start += 1

        # finished tones move to egress
        for tone, start in list(in_flight):
            if cycle - start == table["write_back"][3] + 1:
                in_flight.remove((tone, start))
                egress_queue.append(tone)

        # ingress takes a beat when its bank's pending register is free
        if beat_index < len(beats_in) and not ingress:
            tone, beat = beats_in[beat_index]
            if pending[tone % 2] is None or pending[tone % 2] == tone:
                pending[tone % 2] = tone
                ingress.append([tone, 2])
                beat_index += 1
        if ingress and not bank_busy[ingress[0][0] % 2]:
            ingress[0][1] -= 1
            bank_busy[ingress[0][0] % 2] = True
            written[ingress[0][0]] = written.get(ingress[0][0], 0) + 1
            if ingress[0][1] == 0:
                ingress.pop(0)

        # egress reads four words and pushes three beats
        ready = out_ready_pattern(cycle) if out_ready_pattern else True
        if fifo and ready:
            fifo -= 1
        if egress_queue and fifo <= 1 and not bank_busy[egress_queue[0] % 2]:
            egress_words += 1
            if egress_words in (2, 4):
                fifo += 1
            if egress_words == 4:
                fifo += 1
                egress_words = 0
                tone = egress_queue.pop(0)
                done_tones.append((tone, cycle, tone % block == block - 1))
                records_free += 1
        cycle += 1
    return starts, done_tones


def steady_interval(starts):
    cycles = [starts[t] for t in sorted(starts)]
    gaps = [b - a for a, b in zip(cycles, cycles[1:])]
    return max(gaps[4:]) if len(gaps) > 4 else None


def main():
    release = sys.argv[1] if len(sys.argv) > 1 else "1.0"
    if release == "1.0":
        table, records = table_of_module(), 3
        errors, recursion = check(table)
    elif release == "1.1":
        table, records = TABLE_1_1, RECORDS_1_1
        errors, recursion = check_1_1(table)
    else:
        sys.exit(f"unknown release {release}, expected 1.0 or 1.1")
    print(f"release {release}: recursion per step: {recursion} cycles (limit {RECURSION_LIMIT})")
    for tones_per_block in (8, 512):
        starts, done = simulate(1024, tones_per_block, table=table, records=records)
        interval = steady_interval(starts)
        outputs = [c for _, c, _ in done]
        in_order = [t for t, _, _ in done] == list(range(len(done)))
        ends = sum(1 for _, _, end in done if end)
        if not in_order or ends != 1024 // tones_per_block:
            errors.append(f"{tones_per_block} tones per block: order or block ends wrong")
        out_gap = max(b - a for a, b in zip(outputs[4:], outputs[5:]))
        print(f"{tones_per_block} tones per block: tone interval {interval}, output interval {out_gap}")
        if interval != PERIOD or out_gap != PERIOD or len(done) != 1024:
            errors.append(f"{tones_per_block} tones per block: interval {interval}, output {out_gap}")
    for text in errors:
        print("VIOLATION", text)
    if errors:
        sys.exit(1)
    print("schedule clean")


if __name__ == "__main__":
    main()
