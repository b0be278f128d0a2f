"""Cycle-level schedule of the tile sequencer (doc/specification.rst, section "Sequencer").

Values do not depend on the schedule, so this model only counts cycles. It follows the
sequencer's rules: one issue a cycle, in order within a context, a scoreboard on every
destination word, reservations of the CORDIC entry slot, the write port and the read ports,
prologue first and then the oldest node.
"""

import argparse

# unit timing, in cycles after issue
CMA_WRITE = 5
PASS = 22               # entry slot of the next pass of a composite CORDIC operation
CORDIC_ENTRY = 2        # entry slot of the first pass
ONE_PASS_WRITE = 26     # read 1, front 2, micro-rotations 21, back 2: write-back in the 27th cycle
TWO_PASS_WRITE = ONE_PASS_WRITE + PASS
ROTATOR_ACCUMULATE = 24
QUEUE_DEPTH = 4

# (name, unit, operands read at issue, operands read one and two cycles later, destination);
# w* are context words, other names are slice constants. "cma2" is a two-product operation.
NODE_OPS = [
    ("LU", "logr", [], [], "w0"),
    ("D2S", "cma2", ["SR"], [], "w1"),
    ("LD2", "log", ["w1"], [], "w2"),
    ("TDV", "exp", ["w2", "LNTAU"], [], "w3"),
    ("DS", "exp", ["w2"], [], "w4"),
    ("E", "exp", ["w3"], [], "w5"),
    ("XMD", "cma", ["w4"], [], "w6"),
    ("PHW", "cma", ["w6", "KT1", "KT2"], [None, "w0"], "w7"),
    ("LDK", "cma", ["w2", "KTS2"], [], "w8"),
    ("QS", "cma2", ["w6", "w5"], ["w4"], "w9"),
    ("LQ", "log", ["w9"], [], "w10"),
    ("W1", "cma2", ["w9", "w5"], ["w9"], "w11"),
    ("G", "expr", ["w0", "w10", "LNV"], [], "w1"),
    ("LL", "cma2", ["w11", "w1"], ["w10", "w8"], "w3"),
    ("FIN", "fin", ["w3", "w7", "LFIN"], [], "queue"),
]

PROLOGUE_OPS = [
    ("A", "cma", [], [], "A"),
    ("SR", "cma", [], [], "SR"),
    ("LNK", "logr", [], [], "LNK"),
    ("LNT", "logr", [], [], "LNT"),
    ("LNS", "logr", [], [], "LNS"),
    ("LNV", "logr", [], [], "LNV"),
    ("LNTAU", "logr", [], [], "LNTAU"),
    ("LNDU", "logr", [], [], "LNDU"),
    ("T", "cma", ["LNK", "LNT"], [], "T"),
    ("T2", "cma", ["LNS", "T"], [], "T2"),
    ("KTS2", "expr", ["T2"], [], "KTS2"),
    ("KT1", "cma", ["KTS2"], [], "KT1"),
    ("KT2", "cma", ["KT1"], [], "KT2"),
    ("LFIN", "cma", ["KTS2", "LNDU"], [], "LFIN"),
] + [("KLOG%d" % s, "klog", [], [], "PHASE%d" % s) for s in range(16)]


def timing(unit):
    """(CORDIC entry slots, multiply-add issue slots, final result cycle) after issue."""
    if unit == "cma":
        return [], [0], CMA_WRITE
    if unit == "cma2":
        return [], [0, 1], CMA_WRITE
    if unit in ("log", "exp"):
        return [CORDIC_ENTRY, CORDIC_ENTRY + PASS], [], TWO_PASS_WRITE
    return [CORDIC_ENTRY], [], ONE_PASS_WRITE


def ports(op):
    """Read ports used, as (cycle offset, port) pairs: two words at issue, one on port 1 in each later cycle."""
    name, unit, first, later, dest = op
    used = []
    words = sorted(set(w for w in first if w and w.startswith("w")))
    if unit in ("cma", "cma2") and len(words) == 1:
        used.append((0, 1))
    else:
        used += [(0, p) for p in range(len(words))]
    for offset, word in enumerate(later, start=1):
        if word and word.startswith("w"):
            used.append((offset, 1))
    return used


def simulate(contexts, nodes, strikes, verbose=False):
    """Cycles from the tile's start to the last accumulation of the slice."""
    entry = set()
    cma_busy = set()
    writes = set()
    busy_ports = set()
    ready = {name: 0 for name in ("sigma", "kappa", "rho", "tau")}
    prologue_pc = 0
    active = {}
    next_node = 0
    queue = []
    fin_log = []
    in_flight = 0
    rotations_left = 0
    last_accumulate = 0
    finished = 0
    cycle = 0

    def ready_op(op, local, t):
        name, unit, first, later, dest = op
        for src in first + [w for w in later if w]:
            if src.startswith("w"):
                if local.get(src, 0) > t:
                    return False
            elif ready.get(src, t + 1) > t:
                return False
        if dest.startswith("w") and local.get(dest, 0) > t:
            return False
        slots, cma_slots, final = timing(unit)
        if any(t + s in entry for s in slots):
            return False
        if any(t + s in cma_busy for s in cma_slots):
            return False
        if dest.startswith("w") and t + final in writes:
            return False
        if any((t + dt, p) in busy_ports for dt, p in ports(op)):
            return False
        if unit == "fin" and len(queue) + in_flight >= QUEUE_DEPTH:
            return False
        return True

    def issue(op, local, t):
        nonlocal in_flight
        name, unit, first, later, dest = op
        slots, cma_slots, final = timing(unit)
        for s in slots:
            entry.add(t + s)
        for s in cma_slots:
            cma_busy.add(t + s)
        for dt, p in ports(op):
            busy_ports.add((t + dt, p))
        if dest == "queue":
            in_flight += 1
            fin_log.append(t + final)
        elif dest.startswith("w"):
            writes.add(t + final)
            local[dest] = t + final + 1
        else:
            ready[dest] = t + final + 1

    while True:
        for ctx in range(contexts):
            if ctx not in active and next_node < nodes and ready.get("A", cycle + 1) <= cycle and ready.get("SR", cycle + 1) <= cycle:
                active[ctx] = [next_node, 0, {}]
                next_node += 1
        while prologue_pc < len(PROLOGUE_OPS) and PROLOGUE_OPS[prologue_pc][1] == "klog" \
                and int(PROLOGUE_OPS[prologue_pc][0][4:]) >= strikes:
            prologue_pc += 1
        candidates = []
        klog_next = prologue_pc < len(PROLOGUE_OPS) and PROLOGUE_OPS[prologue_pc][1] == "klog"
        if prologue_pc < len(PROLOGUE_OPS) and not klog_next:
            candidates.append((None, PROLOGUE_OPS[prologue_pc], {}))
        for ctx in sorted(active, key=lambda c: active[c][0]):
            candidates.append((ctx, NODE_OPS[active[ctx][1]], active[ctx][2]))
        if klog_next:
            candidates.append((None, PROLOGUE_OPS[prologue_pc], {}))
        units_used = set()
        for ctx, op, local in candidates:
            kind = "cma" if op[1].startswith("cma") else "cordic"
            if kind in units_used:
                continue
            if ready_op(op, local, cycle):
                issue(op, local, cycle)
                units_used.add(kind)
                if ctx is None:
                    prologue_pc += 1
                else:
                    active[ctx][1] += 1
                    if active[ctx][1] == len(NODE_OPS):
                        del active[ctx]
            if len(units_used) == 2:
                break
        while fin_log and fin_log[0] <= cycle:
            queue.append(fin_log.pop(0))
            in_flight -= 1
        kt_ready = all(ready.get("PHASE%d" % s, cycle + 1) <= cycle for s in range(strikes))
        if rotations_left == 0 and queue and kt_ready:
            queue.pop(0)
            rotations_left = strikes
        if rotations_left:
            rotations_left -= 1
            last_accumulate = cycle + ROTATOR_ACCUMULATE
            if rotations_left == 0:
                finished += 1
        cycle += 1
        if finished == nodes:
            return last_accumulate
        if cycle > 100000:
            raise RuntimeError("schedule did not finish")


# top-level pipeline around a tile, in cycles (doc/specification.rst, section "Slice time")
BROADCAST_LEAD = 17     # last beat to the start word registered in column 7's tiles
UNLOAD_TO_PRICE = 20    # last accumulation to the last strike's price word, plus one a strike


def slice_cycles(contexts, nodes=16, strikes=16):
    return BROADCAST_LEAD + simulate(contexts, nodes, strikes) + strikes + UNLOAD_TO_PRICE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nodes", type=int, default=16)
    parser.add_argument("--strikes", type=int, default=16)
    parser.add_argument("--require", metavar="CONTEXTS:CYCLES",
                        help="fail unless this context count gives a slice of at most these cycles")
    args = parser.parse_args()
    for contexts in range(8, 13):
        tile = simulate(contexts, args.nodes, args.strikes)
        print("contexts %2d  tile %4d  slice %4d" % (contexts, tile, slice_cycles(contexts, args.nodes, args.strikes)))
    if args.require:
        contexts, limit = (int(part) for part in args.require.split(":"))
        cycles = slice_cycles(contexts, args.nodes, args.strikes)
        if cycles > limit:
            raise SystemExit("FAIL: %d contexts give %d cycles, above %d" % (contexts, cycles, limit))
        print("PASS: %d contexts give %d cycles, at most %d" % (contexts, cycles, limit))


if __name__ == "__main__":
    main()
