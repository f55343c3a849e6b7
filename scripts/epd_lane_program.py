#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# epd_lane_program.py  Lane operation schedule generator and checker
# ---------------------------------------------------------------------------

import argparse
import collections
import os
import random
import sys

LATENCY       = 4     # issue to first cycle that reads the result
PIVOT_RETURN  = 11    # pivot issue to first use of its reciprocal
N0_RETURN     = 12    # program start to first use of recip(N0)
SEEDS         = 64
WORD_WIDTH    = 24

KIND_CODE = {"NOP": 0, "OD": 1, "CM": 2, "MT": 3, "DG": 4, "PT": 5, "SC": 6}
HALF_CODE = {None: 0, "SCL": 1, "NS": 2, "W": 3, "R0L": 4}
SCALE     = ("SCL", "NS", "W", "R0L")


def tindex(row, column):
    assert row > column
    return row * (row - 1) // 2 + column


def bindex(row):
    return 28 + row


# ---------------------------------------------------------------------------
# Operations in the order of the integer procedure
# ---------------------------------------------------------------------------

class Operation:
    def __init__(self, kind, args, reads, writes, recip=(), layer=None):
        self.kind = kind
        self.args = args
        self.reads = list(reads)
        self.writes = list(writes)
        self.recip = tuple(recip)
        self.layer = layer

    def __repr__(self):
        return "%s%s" % (self.kind, self.args)


def procedure():
    """Storage T (strict lower triangle), B, D and L as in the lane."""
    T = lambda row, column: ("T", tindex(row, column))
    ops = []

    # Factorization step j: scaling of L (SCL), diagonal (DG), off-diagonal
    # (OD), b (BE) and M (ME) updates, w (W) and the copy of L into M
    for j in range(8):
        rows = range(j + 1, 8)
        for i in rows:
            ops.append(Operation("SCL", (j, i), [T(i, j)], [("L", i)], recip=(j,)))
        for i in rows:
            ops.append(Operation("DG", (j, i), [("L", i), T(i, j), ("D", i)], [("D", i)]))
        for i in rows:
            for k in range(j + 1, i):
                ops.append(Operation("OD", (j, i, k), [("L", i), T(k, j), T(i, k)], [T(i, k)]))
            ops.append(Operation("BE", (j, i), [("L", i), ("B", j), ("B", i)], [("B", i)]))
            for c in range(j):
                ops.append(Operation("ME", (j, i, c), [("L", i), T(j, c), T(i, c)], [T(i, c)]))
        ops.append(Operation("W", (j,), [("B", j)], [("B", j)], recip=(j,)))
        if j < 7:
            ops.append(Operation("COPY", (j,), [("L", i) for i in rows], [T(i, j) for i in rows]))
    ops.append(Operation("R0L", (), [], [("R0L",)], recip=("n0",)))

    # Layer i: scaling of M (NS), diagonal (PT) and mean (MT) terms, layer 7
    # diagonal (PZ) and the final roundings (PF, MF)
    for i in range(8):
        later = range(i + 1, 8)
        for k in later:
            ops.append(Operation("NS", (i, k), [T(k, i)], [("L", k)], recip=(k,)))
        for k in later:
            ops.append(Operation("PT", (i, k), [T(k, i), ("L", k)], [], layer=i))
        for k in later:
            ops.append(Operation("MT", (i, k), [("B", k), T(k, i)], [], layer=i))
        if i == 7:
            ops.append(Operation("PZ", (7,), [], [], layer=7))
        ops.append(Operation("PF", (i,), [], [("D", i)], layer=i))
        if i < 7:
            ops.append(Operation("MF", (i,), [("B", i)], [("B", i)], layer=i))
    return ops


def dependences(ops):
    last_writer = {}
    readers = collections.defaultdict(list)
    after = [set() for _ in ops]
    before_write = [set() for _ in ops]
    for index, op in enumerate(ops):
        for location in op.reads:
            if location in last_writer:
                after[index].add(last_writer[location])
            readers[location].append(index)
        for location in op.writes:
            before_write[index] |= set(x for x in readers[location] if x != index)
            if location in last_writer:
                after[index].add(last_writer[location])
            readers[location] = []
            last_writer[location] = index
    return after, before_write


# ---------------------------------------------------------------------------
# List scheduling
# ---------------------------------------------------------------------------

def accumulator(op):
    if op.kind in ("PT", "PZ", "PF"):
        return "SP"
    if op.kind in ("MT", "MF"):
        return "SM"
    return None


def schedule(seed):
    rng = random.Random(seed)
    ops = procedure()
    after, before_write = dependences(ops)
    count = len(ops)
    terms = collections.defaultdict(list)
    finals = {}
    for index, op in enumerate(ops):
        if op.kind in ("PT", "PZ", "MT"):
            terms[(accumulator(op), op.layer)].append(index)
        if op.kind in ("PF", "MF"):
            finals[(accumulator(op), op.layer)] = index
    pivot = {index: op.args[1] for index, op in enumerate(ops) if op.kind == "DG" and op.args[1] == op.args[0] + 1}
    users = collections.defaultdict(list)
    for index, op in enumerate(ops):
        for name in op.recip:
            users[name].append(index)

    successors = collections.defaultdict(set)
    for index in range(count):
        for producer in after[index]:
            successors[producer].add(index)
    for key, members in terms.items():
        for member in members:
            successors[member].add(finals[key])
        following = (key[0], key[1] + 1)
        if following in terms:
            for member in terms[following]:
                successors[finals[key]].add(member)

    def slots(op):
        return 0 if op.kind in ("COPY", "PF", "MF") else 1

    priority = [0.0] * count
    for _ in range(6):
        for index in reversed(range(count)):
            best = slots(ops[index])
            for successor in successors[index]:
                gap = 1 if ops[index].kind in ("PT", "PZ", "MT", "COPY", "PF", "MF") else LATENCY
                best = max(best, priority[successor] + gap)
            if index in pivot:
                for successor in users[pivot[index]]:
                    best = max(best, priority[successor] + PIVOT_RETURN)
            priority[index] = best
    jitter = [rng.random() * 0.9 for _ in range(count)]

    issue = [None] * count
    available = {0: 0, "n0": N0_RETURN}

    def ready(index, cycle):
        op = ops[index]
        for producer in after[index]:
            if issue[producer] is None:
                return False
            gap = 1 if ops[producer].kind == "COPY" else LATENCY
            if cycle < issue[producer] + gap:
                return False
        for reader in before_write[index]:
            if issue[reader] is None or issue[reader] > cycle:
                return False
        for name in op.recip:
            if name not in available or cycle < available[name]:
                return False
        if op.kind in ("PT", "PZ", "MT") and op.layer > 0:
            if issue[finals[(accumulator(op), op.layer - 1)]] is None:
                return False
        return True

    program = []
    remaining = set(range(count))
    cycle = 0
    while remaining:
        entry = dict(ops=[], copy=None)
        for index in sorted(remaining):
            if ops[index].kind == "COPY" and ready(index, cycle):
                issue[index] = cycle
                remaining.discard(index)
                entry["copy"] = ops[index].args[0]
        candidates = [x for x in remaining if slots(ops[x]) and ready(x, cycle)]
        if candidates:
            candidates.sort(key=lambda x: -(priority[x] + jitter[x]))
            head = ops[candidates[0]]
            group = [candidates[0]]
            for other in candidates[1:]:
                op = ops[other]
                if head.kind in SCALE and op.kind in SCALE:
                    group.append(other)
                    break
                if head.kind == "DG" and op.kind == "DG":
                    group.append(other)
                    break
                if head.kind == "PT" and op.kind == "PT" and op.layer == head.layer:
                    group.append(other)
                    break
            group.sort(key=lambda x: 0 if x in pivot else 1)
            for member in group:
                issue[member] = cycle
                remaining.discard(member)
                if member in pivot:
                    available[pivot[member]] = cycle + PIVOT_RETURN
            entry["ops"] = [ops[x] for x in group]
            for member in group:
                op = ops[member]
                if op.kind in ("PT", "PZ", "MT"):
                    key = (accumulator(op), op.layer)
                    if all(issue[x] is not None for x in terms[key]):
                        issue[finals[key]] = cycle
                        remaining.discard(finals[key])
        program.append(entry)
        cycle += 1
        if cycle > 4000:
            raise RuntimeError("no progress")
    while program and not program[-1]["ops"] and program[-1]["copy"] is None:
        program.pop()
    mark_accumulators(program)
    return program


def mark_accumulators(program):
    first_seen = {}
    last_seen = {}
    for position, entry in enumerate(program):
        ops = entry["ops"]
        if ops and ops[0].kind in ("PT", "PZ", "MT"):
            key = (accumulator(ops[0]), ops[0].layer)
            first_seen.setdefault(key, position)
            last_seen[key] = position
    for position, entry in enumerate(program):
        ops = entry["ops"]
        entry["first"] = entry["last"] = False
        if ops and ops[0].kind in ("PT", "PZ", "MT"):
            key = (accumulator(ops[0]), ops[0].layer)
            entry["first"] = first_seen[key] == position
            entry["last"] = last_seen[key] == position


def best_program():
    best = None
    for seed in range(SEEDS):
        program = schedule(seed)
        if best is None or len(program) < len(best[1]):
            best = (seed, program)
    return best


# ---------------------------------------------------------------------------
# Static check of the in-order program
# ---------------------------------------------------------------------------

def check(program):
    """Every read sees its producer and no later writer, at any stall pattern."""
    ops = procedure()
    after, _ = dependences(ops)
    position = {}
    for cycle, entry in enumerate(program):
        for op in entry["ops"]:
            position[repr(op)] = cycle
        if entry["copy"] is not None:
            position["COPY(%d,)" % entry["copy"]] = cycle
    errors = []
    for index, op in enumerate(ops):
        if op.kind in ("PF", "MF"):
            continue
        name = repr(op)
        if name not in position:
            errors.append("%s never issued" % name)
            continue
        here = position[name]
        for producer in after[index]:
            source = ops[producer]
            if source.kind in ("PF", "MF"):
                continue
            gap = 1 if source.kind == "COPY" else LATENCY
            if position[repr(source)] + gap > here:
                errors.append("%s reads before %s lands" % (name, source))
    last_writer = {}
    readers = collections.defaultdict(list)
    for index, op in enumerate(ops):
        if op.kind in ("PF", "MF"):
            continue
        for location in op.reads:
            readers[location].append(index)
        for location in op.writes:
            for reader in readers[location]:
                if reader != index and position[repr(ops[reader])] > position[repr(op)]:
                    errors.append("%s overwrites before %s reads" % (op, ops[reader]))
            readers[location] = []
    layers = collections.defaultdict(list)
    for cycle, entry in enumerate(program):
        if entry["ops"] and entry["ops"][0].kind in ("PT", "PZ", "MT"):
            layers[accumulator(entry["ops"][0])].append((cycle, entry["ops"][0].layer))
    for name, sequence in layers.items():
        order = [layer for _, layer in sequence]
        if order != sorted(order):
            errors.append("%s accumulations out of layer order" % name)
    copies = [entry["copy"] for entry in program if entry["copy"] is not None]
    if copies != list(range(7)):
        errors.append("copies out of order %s" % copies)
    for entry in program:
        kinds = set(op.kind for op in entry["ops"])
        if len(entry["ops"]) > 2 or (len(entry["ops"]) == 2 and not (kinds <= set(SCALE) or kinds <= {"DG"} or kinds <= {"PT"})):
            errors.append("bad pair %s" % entry["ops"])
    return errors


# ---------------------------------------------------------------------------
# Encoding
# ---------------------------------------------------------------------------

def encode(entry, last):
    ops = entry["ops"]
    kind = "NOP"
    ya = yb = 0
    flags = 0
    half = [None, None]
    if ops:
        op = ops[0]
        if op.kind == "OD":
            j, i, k = op.args
            kind, ya, yb = "OD", tindex(k, j), tindex(i, k)
        elif op.kind == "BE":
            j, i = op.args
            kind, ya, yb = "CM", bindex(j), bindex(i)
        elif op.kind == "ME":
            j, i, c = op.args
            kind, ya, yb = "CM", tindex(j, c), tindex(i, c)
        elif op.kind == "MT":
            i, k = op.args
            kind, ya, yb = "MT", tindex(k, i), bindex(i)
        elif op.kind == "DG":
            kind = "DG"
            ya = tindex(op.args[1], op.args[0])
            flags |= 1 << 16
            if op.args[1] == op.args[0] + 1:
                flags |= 1 << 18
            if len(ops) > 1:
                yb = tindex(ops[1].args[1], ops[1].args[0])
                flags |= 1 << 17
        elif op.kind in ("PT", "PZ"):
            kind = "PT"
            if op.kind == "PZ":
                ya = bindex(7)
            else:
                ya = tindex(op.args[1], op.args[0])
                flags |= 1 << 16
                if len(ops) > 1:
                    yb = tindex(ops[1].args[1], ops[1].args[0])
                    flags |= 1 << 17
        elif op.kind in SCALE:
            kind = "SC"
            for number, member in enumerate(ops):
                if member.kind == "SCL":
                    j, i = member.args
                    index = tindex(i, j)
                elif member.kind == "NS":
                    i, k = member.args
                    index = tindex(k, i)
                elif member.kind == "W":
                    index = bindex(member.args[0])
                else:
                    index = 0
                half[number] = member.kind
                if number == 0:
                    ya = index
                else:
                    yb = index
        if kind in ("PT", "MT"):
            if entry["first"]:
                flags |= 1 << 19
            if entry["last"]:
                flags |= 1 << 20
    word = KIND_CODE[kind] | ya << 4 | yb << 10
    if kind == "SC":
        word |= HALF_CODE[half[0]] << 16 | HALF_CODE[half[1]] << 19
    else:
        word |= flags
    if entry["copy"] is not None:
        word |= 1 << 22
    if last:
        word |= 1 << 23
    return word


def describe(entry):
    text = "+".join(repr(op) for op in entry["ops"]) or "NOP"
    if entry["copy"] is not None:
        text += " COPY%d" % entry["copy"]
    if entry.get("first"):
        text += " first"
    if entry.get("last"):
        text += " last"
    return text


def emit(program, seed, path):
    lines = []
    lines.append("// ---------------------------------------------------------------------------")
    lines.append("// epd_lane_program.sv  Operation schedule of one lane job")
    lines.append("// ---------------------------------------------------------------------------")
    lines.append("")
    lines.append("// Generated by scripts/epd_lane_program.py (schedule seed %d). Do not edit." % seed)
    lines.append("")
    lines.append("module epd_lane_program (")
    lines.append("  input  logic [7:0]  address,")
    lines.append("  output logic [%d:0] word" % (WORD_WIDTH - 1))
    lines.append(");")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (address)")
    for position, entry in enumerate(program):
        code = encode(entry, position == len(program) - 1)
        lines.append("      8'd%-3d: word = %d'h%06x;  // %s" % (position, WORD_WIDTH, code, describe(entry)))
    lines.append("      default: word = %d'h%06x;" % (WORD_WIDTH, 1 << 23))
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Functional check against the reference model
# ---------------------------------------------------------------------------

def run_job(program, model, lower, y, n0, lp, gp, flag_in, rng, delay):
    """Executes the program with random reciprocal delays, storage as in the lane."""
    rnd, sat, usat = model.rnd, model.sat, model.usat
    n0 = max(n0, model.N0_FLOOR)
    lp1 = usat(rnd(n0, 11), 17)
    if lp is None:
        lp, gp, flag_in = [lp1] * 8, [(0, 0)] * 8, [0] * 8
    T = [None] * 28
    D = [0] * 8
    B = [None] * 8
    L = [None] * 8
    R = [None] * 8
    for i in range(8):
        for k in range(i):
            T[tindex(i, k)] = (2 * lower[i][k][0], 2 * lower[i][k][1])
        D[i] = sat(2 * lower[i][i][0] + lp[i], 18)
        B[i] = (sat(rnd(y[i][0], 7) + gp[i][0], 18), sat(rnd(y[i][1], 7) + gp[i][1], 18))
    state = dict(pclamp=0, r0l=None, sp=0, sm=(0, 0))

    def clamp(value):
        if value < 32:
            state["pclamp"] = 1
            return 32
        return min(value, 131071)

    def Y(index):
        return T[index] if index < 28 else B[index - 28]

    R[0] = model.recip(clamp(D[0]))[:2]
    valid = {0}
    r0, n0s, _ = model.recip(n0)
    events = [(N0_RETURN + rng.randint(0, delay), "n0", None)]
    landing = []
    cycle = 0
    position = 0
    while position < len(program) or landing:
        for when, action in [x for x in landing if x[0] == cycle]:
            action()
        landing = [x for x in landing if x[0] != cycle]
        for when, name, value in [x for x in events if x[0] == cycle]:
            if name == "n0":
                valid.add("n0")
            else:
                R[name] = value
                valid.add(name)
        events = [x for x in events if x[0] != cycle]
        if position >= len(program):
            cycle += 1
            continue
        entry = program[position]
        if any(name not in valid for op in entry["ops"] for name in op.recip):
            cycle += 1
            continue
        if entry["copy"] is not None:
            j = entry["copy"]
            values = {i: L[i] for i in range(j + 1, 8)}

            def copy(j=j, values=values):
                for i, value in values.items():
                    T[tindex(i, j)] = (sat(-value[0], 18), sat(-value[1], 18))
            landing.append((cycle + 1, copy))
        ops = entry["ops"]
        kind = ops[0].kind if ops else None

        def later(action):
            landing.append((cycle + LATENCY, action))
        if kind in ("OD", "BE", "ME"):
            op = ops[0]
            if kind == "OD":
                j, i, k = op.args
                target, product = ("T", tindex(i, k)), model.cmulc(L[i], T[tindex(k, j)])
                acc = T[tindex(i, k)]
            elif kind == "BE":
                j, i = op.args
                target, product, acc = ("B", i), model.cmul(L[i], B[j]), B[i]
            else:
                j, i, c = op.args
                target, product = ("T", tindex(i, c)), model.cmul(L[i], T[tindex(j, c)])
                acc = T[tindex(i, c)]
            result = (sat(rnd(8192 * acc[0] - product[0], 13), 18), sat(rnd(8192 * acc[1] - product[1], 13), 18))

            def store(target=target, result=result):
                if target[0] == "T":
                    T[target[1]] = result
                else:
                    B[target[1]] = result
            later(store)
        elif kind == "DG":
            for op in ops:
                j, i = op.args
                value = rnd(8192 * D[i] - (L[i][0] * T[tindex(i, j)][0] + L[i][1] * T[tindex(i, j)][1]), 13)

                def store(i=i, value=sat(value, 18)):
                    D[i] = value
                later(store)
                if i == j + 1:
                    events.append((cycle + PIVOT_RETURN + rng.randint(0, delay), i, model.recip(clamp(value))[:2]))
        elif kind in SCALE:
            for op in ops:
                if op.kind == "SCL":
                    j, i = op.args
                    Z, (r, n), target = T[tindex(i, j)], R[j], ("L", i)
                elif op.kind == "NS":
                    i, k = op.args
                    Z, (r, n), target = T[tindex(k, i)], R[k], ("L", k)
                elif op.kind == "W":
                    j = op.args[0]
                    Z, (r, n), target = B[j], R[j], ("B", j)
                else:
                    Z, (r, n), target = (23637, 0), (r0, 11), ("R0L",)
                result = (sat(rnd(Z[0] * r, n + 3), 18), sat(rnd(Z[1] * r, n + 3), 18))

                def store(target=target, result=result):
                    if target[0] == "L":
                        L[target[1]] = result
                    elif target[0] == "B":
                        B[target[1]] = result
                    else:
                        state["r0l"] = result[0]
                later(store)
        elif kind in ("PT", "PZ"):
            i = ops[0].layer
            total = 8192 * usat(rnd(8192 * R[i][0], R[i][1] + 3), 18) if entry["first"] else state["sp"]
            for op in ops:
                if op.kind == "PT":
                    k = op.args[1]
                    total += T[tindex(k, i)][0] * L[k][0] + T[tindex(k, i)][1] * L[k][1]
            state["sp"] = total
            if entry["last"]:
                def store(i=i, value=usat(rnd(total, 13), 18)):
                    D[i] = value
                later(store)
        elif kind == "MT":
            i, k = ops[0].args
            base = (8192 * B[i][0], 8192 * B[i][1]) if entry["first"] else state["sm"]
            product = model.cmulc(B[k], T[tindex(k, i)])
            state["sm"] = (base[0] + product[0], base[1] + product[1])
            if entry["last"]:
                def store(i=i, value=(sat(rnd(state["sm"][0], 13), 18), sat(rnd(state["sm"][1], 13), 18))):
                    B[i] = value
                later(store)
        position += 1
        cycle += 1
    flag = [(1 if value else 0) | state["pclamp"] for value in flag_in]
    return dict(P=D[:], mu=B[:], r0l=state["r0l"], flag=flag)


def functional_check(program, jobs):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
    import epd_model as model
    rng = random.Random(7)
    failures = 0
    checked = 0
    for case in model.subcarrier_cases(jobs, 11):
        lower = model.gram_lower_from_upper(case["gram_upper"])
        for record in case["result"]["iterations"]:
            job = record["job"]
            result = run_job(program, model, lower, case["y"], case["n0"], job["lp"], job["gp"], job["flag_in"],
                             rng, rng.choice([0, 3, 9]))
            checked += 1
            if result["P"] != job["P"] or result["mu"] != [tuple(m) for m in job["mu"]] or \
                    result["r0l"] != job["r0l"] or result["flag"] != job["flag"]:
                failures += 1
    return checked, failures


def main(argv):
    parser = argparse.ArgumentParser(prog="epd_lane_program.py")
    parser.add_argument("--out", help="SystemVerilog file to write")
    parser.add_argument("--check", type=int, default=0, help="subcarriers to run against the model")
    parser.add_argument("--fault", action="store_true", help="move the first diagonal update one cycle early")
    arguments = parser.parse_args(argv)

    seed, program = best_program()
    if arguments.fault:
        position = next(n for n, entry in enumerate(program) if entry["ops"] and entry["ops"][0].kind == "DG")
        program[position - 1], program[position] = program[position], program[position - 1]
    errors = check(program)
    for error in errors:
        print("schedule error: %s" % error)
    idle = sum(1 for entry in program if not entry["ops"])
    print("program %d cycles, %d idle, seed %d" % (len(program), idle, seed))
    if errors:
        return 1
    if arguments.check:
        checked, failures = functional_check(program, arguments.check)
        print("functional check %d jobs, %d mismatches" % (checked, failures))
        if failures or not checked:
            return 1
    if arguments.out:
        emit(program, seed, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
