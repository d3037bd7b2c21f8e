import kalman_asm as asm

# issue rules of ldt_kalman_engine, cycles from a writer's issue to a reader's
REGISTER_READY = 3
EARLY_READY = 5
LATE_READY = 6
LOAD_EARLY_READY = 2
LOAD_LATE_READY = 3
WRITER_BUSY = 1026

# from the edge that samples kal_start to the first issue, and from END to kal_done
START = 3
FINISH = 1
# a kal_start in the cycle after cfg_load waits for the settings copy
COPY_WAIT = 11

WORDS, CONSTANTS, LABELS = asm.build()
RECIPROCAL = range(LABELS["reciprocal"], LABELS["windows"])

FORMS = [
    ("initialization", dict(init=True)),
    ("update, both markings", dict()),
    ("update, covariance reloaded", dict(diverged=True)),
    ("update, one marking lost", dict(lost=(True, False))),
    ("update, both markings lost", dict(lost=(True, True))),
]


def trace(init=False, diverged=False, lost=(False, False)):
    # instruction addresses in issue order, with the kind of each product's b operand
    kinds = {0: ("constant", 0)}
    marking = 0
    stack = []
    pc = 0
    path = []
    while True:
        f = asm.decode(WORDS[pc])
        op = f["op"]
        operand = None
        if op in asm.PRODUCTS and not f["power"]:
            operand = kinds.get(f["rb"], ("data", None))
        path.append((pc, operand))
        pc += 1
        rd = f["rd"]
        if op == "LDK":
            kinds[rd] = ("constant", CONSTANTS[f["imm"] & 31])
        elif op == "MOV":
            kinds[rd] = kinds.get(f["ra"], ("data", None))
        elif op == "SEED" or (op == "EXT" and rd == asm.RCP_R and pc - 1 in RECIPROCAL):
            kinds[rd] = ("reciprocal", None)
        elif op == "LDR" and f["imm"] & 63 in asm.RCP_WORD:
            kinds[rd] = ("reciprocal", None)
        elif op == "LDR" and f["imm"] & 63 == asm.SIGN_WORD:
            kinds[rd] = ("constant", 1 << 23)
        elif op in ("EXT", "NRM", "LDR"):
            kinds[rd] = ("data", None)
        kinds[0] = ("constant", 0)
        if op == "SETM":
            marking = f["imm"] & 1
        elif op == "JMP":
            cond = rd & 3
            if (cond == asm.COND_ALWAYS or (cond == asm.COND_LOST and lost[marking])
                    or (cond == asm.COND_DIVERGED and diverged) or (cond == asm.COND_INIT and init)):
                pc = f["target"]
                path.append(None)
        elif op == "CALL":
            stack.append(pc)
            pc = f["target"]
            path.append(None)
        elif op == "RET":
            pc = stack.pop()
            path.append(None)
        elif op == "END":
            return path


def passes(operand, data):
    # a product takes a second pass unless bits 31:15 of b are all equal
    if operand is None:
        return 1
    kind, value = operand
    if kind == "constant":
        upper = (value & 0xFFFFFFFF) >> 15
        return 1 if upper in (0, (1 << 17) - 1) else 2
    if kind == "reciprocal":
        # r stays above 2^29 in magnitude for every argument, zero included
        return 2
    return data


def cycles(path, data):
    register_ready = {}
    early_ready = [0, 0]
    late_ready = [0, 0]
    writer_idle = 0
    quiet = 0
    t = 0
    for step in path:
        if step is None:
            # a taken jump refetches
            t += 1
            continue
        pc, operand = step
        f = asm.decode(WORDS[pc])
        op = f["op"]
        product = op in asm.PRODUCTS
        reads = []
        if (product and not f["memory"]) or op in ("STR", "SEED", "MOV", "CHK"):
            reads.append(f["ra"])
        if (product and not f["power"]) or op in ("EXT", "CHK"):
            reads.append(f["rb"])
        for r in reads:
            if r:
                t = max(t, register_ready.get(r, 0))
        a = f["acc"]
        if op in ("EXT", "NRM", "LDA", "ACC"):
            t = max(t, early_ready[a])
        if op in ("STA", "WPA"):
            t = max(t, late_ready[a])
        if op == "END":
            t = max(t, writer_idle, quiet)
            return t
        if product:
            count = passes(operand, data)
            last = t + count - 1
            early_ready[a] = max(early_ready[a], last + EARLY_READY)
            late_ready[a] = max(late_ready[a], last + LATE_READY)
            quiet = max(quiet, last + LATE_READY)
            t += count
            continue
        if op in ("LDA", "ACC"):
            early_ready[a] = max(early_ready[a], t + LOAD_EARLY_READY)
            late_ready[a] = max(late_ready[a], t + LOAD_LATE_READY)
            quiet = max(quiet, t + LOAD_LATE_READY)
        if op in ("EXT", "NRM", "SEED", "LDK", "MOV", "LDR") and f["rd"]:
            register_ready[f["rd"]] = t + REGISTER_READY
            quiet = max(quiet, t + REGISTER_READY)
        if op == "WGO":
            writer_idle = t + WRITER_BUSY
        t += 1


def length(form, data, copy):
    return START + cycles(trace(**form), data) + FINISH + (COPY_WAIT if copy else 0)


def span(low, high):
    return "{:,}".format(low) if low == high else "{:,} to {:,}".format(low, high)


def main():
    print("%-30s %16s %16s" % ("loop", "after the copy", "during the copy"))
    for name, form in FORMS:
        low = [length(form, 1, copy) for copy in (False, True)]
        high = [length(form, 2, copy) for copy in (False, True)]
        print("%-30s %16s %16s" % (name, span(low[0], high[0]), span(low[1], high[1])))


if __name__ == "__main__":
    main()
