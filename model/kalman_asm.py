import os
import sys

OPCODES = {
    "NOP": 0, "MUL": 1, "MAC": 2, "MSU": 3, "LDA": 4, "STA": 5, "LDR": 6, "STR": 7,
    "EXT": 8, "NRM": 9, "SEED": 10, "LDK": 11, "MOV": 12, "ACC": 13, "CHK": 14, "SETM": 15,
    "CLRF": 16, "JMP": 17, "CALL": 18, "RET": 19, "WPA": 20, "WGO": 21, "PKW": 22, "PKT": 23,
    "END": 24,
}
NAMES = {code: name for name, code in OPCODES.items()}

COND_ALWAYS = 0
COND_LOST = 1
COND_DIVERGED = 2
COND_INIT = 3

FLAG_LOST = 0
FLAG_DIVERGED = 1

SHIFTS = {0: 0, 8: 1, 16: 2, 24: 3}

# constant table indices 0 to 31 are the setting shadows
SHADOWS = [
    "KAL_TRAVEL", "KAL_YAW_GAIN", "KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV",
    "KAL_Q_RATE", "KAL_Q_WIDTH", "KAL_SIGMA2", "KAL_PIVOT_FLOOR", "KAL_MIN_ROWS",
    "KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV", "KAL_P0_RATE", "KAL_P0_WIDTH",
    "KAL_P_LIMIT", "SPEED", "YAW_RATE", "INIT_OFFSET", "INIT_HEADING", "INIT_CURVATURE",
    "INIT_CURV_RATE", "INIT_WIDTH",
]
CONSTANT_BASE = 32
CONSTANT_COUNT = 32

# memory map of the covariance macro
P_BASE = 0
K_BASE = 16
SCRATCH = 24


def p_address(i, j):
    if i > j:
        i, j = j, i
    return P_BASE + i * 5 - i * (i - 1) // 2 + (j - i)


def encode(op, acc=0, rd=0, ra=0, rb=0, shift=0, memory=0, imm=0):
    word = OPCODES[op] << 27
    word |= (acc & 1) << 26
    word |= (rd & 31) << 21
    word |= (ra & 31) << 16
    word |= (rb & 31) << 11
    if op in ("JMP", "CALL"):
        word |= imm & 0x3FF
    else:
        word |= SHIFTS[shift] << 9
        word |= (memory & 1) << 8
        word |= imm & 0xFF
    return word


def decode(word):
    op = NAMES[(word >> 27) & 31]
    fields = {
        "op": op,
        "acc": (word >> 26) & 1,
        "rd": (word >> 21) & 31,
        "ra": (word >> 16) & 31,
        "rb": (word >> 11) & 31,
        "shift": ((word >> 9) & 3) * 8,
        "memory": (word >> 8) & 1,
        "imm": word & 0xFF,
        "target": word & 0x3FF,
    }
    return fields


class Assembler:
    def __init__(self):
        self.code = []
        self.labels = {}
        self.constants = []

    def emit(self, op, **fields):
        self.code.append((op, fields))

    def label(self, name):
        if name in self.labels:
            raise ValueError("label %s defined twice" % name)
        self.labels[name] = len(self.code)

    def constant(self, value):
        value &= 0xFFFFFFFF
        if value not in self.constants:
            if len(self.constants) == CONSTANT_COUNT:
                raise ValueError("constant table full")
            self.constants.append(value)
        return CONSTANT_BASE + self.constants.index(value)

    # instructions

    def product(self, op, acc, a, b, shift=0):
        if isinstance(a, str):
            raise TypeError(a)
        if isinstance(a, tuple):
            self.emit(op, acc=acc, rb=b, memory=1, imm=a[1], shift=shift)
        else:
            self.emit(op, acc=acc, ra=a, rb=b, shift=shift)

    def mul(self, a, b, acc=0, shift=0):
        self.product("MUL", acc, a, b, shift)

    def mac(self, a, b, acc=0, shift=0):
        self.product("MAC", acc, a, b, shift)

    def msu(self, a, b, acc=0, shift=0):
        self.product("MSU", acc, a, b, shift)

    def lda(self, address, acc=0):
        self.emit("LDA", acc=acc, imm=address)

    def sta(self, address, acc=0):
        self.emit("STA", acc=acc, imm=address)

    def ldr(self, rd, address):
        self.emit("LDR", rd=rd, imm=address)

    def str_(self, ra, address):
        self.emit("STR", ra=ra, imm=address)

    def ext(self, rd, shift, rb=0, acc=0):
        if not 0 <= shift < 256:
            raise ValueError(shift)
        self.emit("EXT", acc=acc, rd=rd, rb=rb, imm=shift)

    def nrm(self, rd, acc=0):
        self.emit("NRM", acc=acc, rd=rd)

    def seed(self, rd, ra):
        self.emit("SEED", rd=rd, ra=ra)

    def ldk(self, rd, value=None, shadow=None):
        if shadow is not None:
            self.emit("LDK", rd=rd, imm=SHADOWS.index(shadow))
        else:
            self.emit("LDK", rd=rd, imm=self.constant(value))

    def mov(self, rd, ra):
        self.emit("MOV", rd=rd, ra=ra)

    def acc_read(self, item, acc=0):
        self.emit("ACC", acc=acc, imm=item)

    def chk(self, flag, ra, rb):
        self.emit("CHK", rd=flag, ra=ra, rb=rb)

    def setm(self, marking):
        self.emit("SETM", imm=marking)

    def clrf(self):
        self.emit("CLRF")

    def jmp(self, target, cond=COND_ALWAYS):
        self.emit("JMP", rd=cond, target=target)

    def call(self, target):
        self.emit("CALL", target=target)

    def ret(self):
        self.emit("RET")

    def wpa(self, index, acc=0):
        self.emit("WPA", acc=acc, imm=index)

    def wgo(self):
        self.emit("WGO")

    def pkw(self, index, ra):
        self.emit("PKW", ra=ra, imm=index)

    def pkt(self):
        self.emit("PKT")

    def end(self):
        self.emit("END")

    # chains on the two accumulators

    def chains(self, items):
        # each item: (start, terms, finish)
        # start: ("lda", address) or None (first term is a MUL)
        # terms: list of (op, a, b, shift)
        # finish: ("sta", address) or ("ext", rd, shift, rb)
        pending = None
        for item in items:
            if pending is not None and not self.independent(pending, item):
                self.chain_finish(pending, 0)
                pending = None
            if pending is None:
                self.chain_body(item, 0)
                pending = item
            else:
                self.chain_body(item, 1)
                self.chain_finish(pending, 0)
                self.chain_finish(item, 1)
                pending = None
        if pending is not None:
            self.chain_finish(pending, 0)

    @staticmethod
    def chain_sets(item):
        start, terms, finish = item
        reads_memory = set()
        reads_register = set()
        if start is not None:
            reads_memory.add(start[1])
        for _, a, b, _ in terms:
            if isinstance(a, tuple):
                reads_memory.add(a[1])
            else:
                reads_register.add(a)
            reads_register.add(b)
        if finish[0] == "sta":
            writes = ("m", finish[1])
        else:
            writes = ("r", finish[1])
            reads_register.add(finish[3])
        return reads_memory, reads_register, writes

    def independent(self, first, second):
        # the second body issues before the first result is written
        _, _, writes = self.chain_sets(first)
        reads_memory, reads_register, _ = self.chain_sets(second)
        if writes[0] == "m":
            return writes[1] not in reads_memory
        return writes[1] not in reads_register

    def chain_body(self, item, acc):
        start, terms, _ = item
        if start is not None:
            self.lda(start[1], acc=acc)
        for index, (op, a, b, shift) in enumerate(terms):
            if index == 0 and start is None and op != "MUL":
                raise ValueError("a chain without a load starts with MUL")
            self.product(op, acc, a, b, shift)

    def chain_finish(self, item, acc):
        finish = item[2]
        if finish[0] == "sta":
            self.sta(finish[1], acc=acc)
        else:
            self.ext(finish[1], finish[2], rb=finish[3], acc=acc)

    def assemble(self):
        words = []
        for op, fields in self.code:
            fields = dict(fields)
            if "target" in fields:
                target = fields.pop("target")
                fields["imm"] = self.labels[target] if isinstance(target, str) else target
            words.append(encode(op, **fields))
        if len(words) > 1024:
            raise ValueError("microprogram longer than 1024 words")
        return words


def mem(address):
    return ("m", address)


# registers

ZERO = 0
X = [1, 2, 3, 4, 5]
ONE, K16, K24, K28 = 6, 7, 8, 9
L10, L20, L30, L21, L31, L32 = 10, 11, 12, 13, 14, 15
NPIV = [16, 17, 18, 19]
NSCALE = 20
H = [21, 22, 23, 24, 25]
INNOV = 26
PH = [27, 28, 29, 30, 31]
RCP_N, RCP_D, RCP_R, RCP_E, RCP_K = 21, 22, 23, 24, 25
T0, T1, T2 = 22, 24, 25

# scratch words
G_WORD = [SCRATCH + k for k in range(7)]
B_WORD = [SCRATCH + 7 + k for k in range(4)]
E21_WORD, E31_WORD, E32_WORD = SCRATCH + 11, SCRATCH + 12, SCRATCH + 13
RCP_WORD = [SCRATCH + 14 + k for k in range(4)]
Z_WORD = [SCRATCH + 18 + k for k in range(4)]
R_WORD = SCRATCH + 22
SIGN_WORD = SCRATCH + 23

# accumulator read port items
ITEM_G = 0
ITEM_H = 7
ITEM_ROWS = 11

Q28 = 1 << 28
ALPHA = 255 / 256


def program():
    a = Assembler()

    # constants
    a.label("start")
    a.ldk(ONE, 1)
    a.ldk(K16, 1 << 16)
    a.ldk(K24, 1 << 24)
    a.ldk(K28, 1 << 28)
    a.clrf()
    a.jmp("initial", COND_INIT)

    # travel and its square
    a.ldk(T0, shadow="KAL_TRAVEL")
    a.ldk(T1, shadow="SPEED")
    a.mul(T0, T1)
    a.ext(T0, 8)
    a.mul(T0, T0)
    a.ext(T1, 32)
    delta, delta2 = T0, T1

    # state prediction, taylor shift by delta
    order = []
    for i in range(3):
        for j in range(2, i - 1, -1):
            order.append(j)
    for j in order:
        a.mul(X[j], K16, shift=16)
        a.mac(delta, X[j + 1])
        a.ext(X[j], 32)

    # yaw
    a.ldk(T2, shadow="YAW_RATE")
    a.ldk(PH[0], shadow="KAL_YAW_GAIN")
    a.mul(X[1], K16)
    a.mac(T2, PH[0])
    a.ext(X[1], 16)

    # covariance shears, same order
    for j in order:
        items = []
        terms = [("MAC", mem(p_address(j, j + 1)), delta, 0),
                 ("MAC", mem(p_address(j, j + 1)), delta, 0),
                 ("MAC", mem(p_address(j + 1, j + 1)), delta2, 0)]
        items.append((("lda", p_address(j, j)), terms, ("sta", p_address(j, j))))
        items.append((("lda", p_address(j, j + 1)),
                      [("MAC", mem(p_address(j + 1, j + 1)), delta, 0)],
                      ("sta", p_address(j, j + 1))))
        for k in range(5):
            if k in (j, j + 1):
                continue
            items.append((("lda", p_address(j, k)),
                          [("MAC", mem(p_address(j + 1, k)), delta, 0)],
                          ("sta", p_address(j, k))))
        a.chains(items)

    # process noise
    names = ["KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV", "KAL_Q_RATE", "KAL_Q_WIDTH"]
    for i, name in enumerate(names):
        a.ldk(PH[i], shadow=name)
    items = []
    for i in range(5):
        items.append((("lda", p_address(i, i)), [("MAC", PH[i], K16, 16)], ("sta", p_address(i, i))))
    a.chains(items)

    # covariance limit
    a.ldk(T0, shadow="KAL_P_LIMIT")
    for i in range(5):
        a.ldr(PH[i], p_address(i, i))
    for i in range(5):
        a.chk(FLAG_DIVERGED, T0, PH[i])
    a.jmp("diverged", COND_DIVERGED)
    a.label("predicted")

    # both markings
    a.setm(0)
    a.ldk(T0, -(1 << 23))
    a.str_(T0, SIGN_WORD)
    a.call("marking")
    a.setm(1)
    a.ldk(T0, 1 << 23)
    a.str_(T0, SIGN_WORD)
    a.call("marking")

    # windows, then the packet
    a.call("windows")
    a.pkw(1, X[0])
    a.pkw(2, X[1])
    a.pkw(3, X[2])
    a.ldk(T0, 6)
    a.mul(X[3], T0)
    a.ext(T0, 0)
    a.pkw(4, T0)
    a.pkw(5, X[4])
    a.pkt()
    a.end()

    a.label("diverged")
    a.call("covariance")
    a.jmp("predicted")

    # initialization form
    a.label("initial")
    for i, name in enumerate(["INIT_OFFSET", "INIT_HEADING", "INIT_CURVATURE", "INIT_CURV_RATE",
                              "INIT_WIDTH"]):
        a.ldk(X[i], shadow=name)
    a.ldk(T0, (1 << 32) // 6 + 1)
    a.mul(X[3], T0)
    a.ext(X[3], 32)
    a.call("covariance")
    a.call("windows")
    a.end()

    # initial covariance
    a.label("covariance")
    names = ["KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV", "KAL_P0_RATE", "KAL_P0_WIDTH"]
    for i in range(5):
        for j in range(i, 5):
            if i == j:
                a.ldk(T0, shadow=names[i])
                a.str_(T0, p_address(i, i))
            else:
                a.str_(ZERO, p_address(i, j))
    for i in range(5):
        a.str_(ZERO, K_BASE + i)
    a.ret()

    # one marking: normal equations, factorization, decorrelated updates
    a.label("marking")
    a.acc_read(ITEM_G)
    a.nrm(NSCALE)
    for k in range(7):
        if k > 0:
            a.acc_read(ITEM_G + k)
        a.ext(T0, 33, rb=NSCALE)
        a.str_(T0, G_WORD[k])
        if k == 0:
            a.mov(PH[0], T0)
    for k in range(4):
        a.acc_read(ITEM_H + k)
        a.ext(T0, 42, rb=NSCALE)
        a.str_(T0, B_WORD[k])
    a.acc_read(ITEM_ROWS)
    a.ext(T0, 0)
    a.ldk(T1, shadow="KAL_MIN_ROWS")
    a.chk(FLAG_LOST, T0, T1)
    a.ldk(PH[4], shadow="KAL_PIVOT_FLOOR")
    g = [mem(w) for w in G_WORD]

    # column 0
    a.chk(FLAG_LOST, PH[0], PH[4])
    a.mul(PH[0], ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[0])
    a.mov(NPIV[0], RCP_N)
    a.chains([
        (None, [("MUL", g[1], RCP_R, 0)], ("ext", L10, 64, NPIV[0])),
        (None, [("MUL", g[2], RCP_R, 0)], ("ext", L20, 64, NPIV[0])),
        (None, [("MUL", g[3], RCP_R, 0)], ("ext", L30, 64, NPIV[0])),
    ])

    # column 1
    a.chains([
        (None, [("MUL", g[2], K28, 0), ("MSU", g[1], L10, 0)], ("ext", PH[0], 28, ZERO)),
        (None, [("MUL", g[3], K28, 0), ("MSU", g[1], L20, 0)], ("ext", PH[1], 28, ZERO)),
        (None, [("MUL", g[4], K28, 0), ("MSU", g[1], L30, 0)], ("ext", PH[2], 28, ZERO)),
    ])
    a.chk(FLAG_LOST, PH[0], PH[4])
    a.str_(PH[1], E21_WORD)
    a.str_(PH[2], E31_WORD)
    a.mul(PH[0], ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[1])
    a.mov(NPIV[1], RCP_N)
    a.chains([
        (None, [("MUL", mem(E21_WORD), RCP_R, 0)], ("ext", L21, 64, NPIV[1])),
        (None, [("MUL", mem(E31_WORD), RCP_R, 0)], ("ext", L31, 64, NPIV[1])),
    ])

    # column 2
    a.chains([
        (None, [("MUL", g[4], K28, 0), ("MSU", g[2], L20, 0), ("MSU", mem(E21_WORD), L21, 0)],
         ("ext", PH[0], 28, ZERO)),
        (None, [("MUL", g[5], K28, 0), ("MSU", g[2], L30, 0), ("MSU", mem(E21_WORD), L31, 0)],
         ("ext", PH[1], 28, ZERO)),
    ])
    a.chk(FLAG_LOST, PH[0], PH[4])
    a.str_(PH[1], E32_WORD)
    a.mul(PH[0], ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[2])
    a.mov(NPIV[2], RCP_N)
    a.mul(mem(E32_WORD), RCP_R)
    a.ext(L32, 64, rb=NPIV[2])

    # column 3
    a.mul(g[6], K28)
    a.msu(g[3], L30)
    a.msu(mem(E31_WORD), L31)
    a.msu(mem(E32_WORD), L32)
    a.ext(PH[0], 28)
    a.chk(FLAG_LOST, PH[0], PH[4])
    a.jmp("marking_end", COND_LOST)
    a.mul(PH[0], ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[3])
    a.mov(NPIV[3], RCP_N)

    # forward substitution
    b = [mem(w) for w in B_WORD]
    a.ldr(PH[0], B_WORD[0])
    a.mul(b[1], K28)
    a.msu(b[0], L10)
    a.ext(PH[1], 28)
    a.mul(b[2], K28)
    a.msu(b[0], L20)
    a.msu(PH[1], L21)
    a.ext(PH[2], 28)
    a.mul(b[3], K28)
    a.msu(b[0], L30)
    a.msu(PH[1], L31)
    a.msu(PH[2], L32)
    a.ext(PH[3], 28)
    for i in range(4):
        a.str_(PH[i], Z_WORD[i])

    # four scalar updates
    for i in range(4):
        # measurement and its variance
        a.ldr(T0, RCP_WORD[i])
        a.mul(mem(Z_WORD[i]), T0)
        a.ext(INNOV, 67, rb=NPIV[i])
        if i == 0:
            a.mul(INNOV, ONE, acc=1)
            a.msu(K24, ONE, acc=1)
            a.ext(INNOV, 0, acc=1)
        a.mul(NSCALE, ONE, acc=1)
        a.mac(NPIV[i], ONE, acc=1)
        a.ext(T1, 0, acc=1)
        a.ldk(T2, shadow="KAL_SIGMA2")
        a.mul(T2, T0)
        a.ext(T0, 101, rb=T1)
        a.str_(T0, R_WORD)
        form_row(a, i)
        a.call("update")
    a.label("marking_end")
    a.ret()

    scalar_update(a)
    reciprocal(a)
    windows(a)
    return a


def q24(value):
    return int(round(value * (1 << 24)))


def form_row(a, i):
    # row i of L^T H in Q24, from L in Q28, with PH as scratch
    alpha = q24(ALPHA)
    alpha2 = q24(ALPHA ** 2)
    alpha3 = q24(ALPHA ** 3)
    s0, s1, s2 = PH[0], PH[1], PH[2]
    if i == 0:
        a.mov(H[0], K24)
        a.ldk(s0, alpha)
        a.mul(s0, K28)
        a.msu(L10, K24)
        a.ext(H[1], 28)
        a.ldk(s1, alpha2)
        a.ldk(s2, -2 * alpha)
        a.mul(s1, K28, acc=1)
        a.mac(L10, s2, acc=1)
        a.mac(L20, K24, acc=1)
        a.ext(H[2], 28, acc=1)
        a.ldk(s0, alpha3)
        a.ldk(s1, -3 * alpha2)
        a.ldk(s2, 3 * alpha)
        a.mul(s0, K28)
        a.mac(L10, s1)
        a.mac(L20, s2)
        a.msu(L30, K24)
        a.ext(H[3], 28)
        a.ldr(H[4], SIGN_WORD)
    elif i == 1:
        a.mov(H[0], ZERO)
        a.ldk(H[1], -(1 << 24))
        a.ldk(s0, -2 * alpha)
        a.mul(s0, K28)
        a.mac(L21, K24)
        a.ext(H[2], 28)
        a.ldk(s1, -3 * alpha2)
        a.ldk(s2, 3 * alpha)
        a.mul(s1, K28, acc=1)
        a.mac(L21, s2, acc=1)
        a.msu(L31, K24, acc=1)
        a.ext(H[3], 28, acc=1)
        a.mov(H[4], ZERO)
    elif i == 2:
        a.mov(H[0], ZERO)
        a.mov(H[1], ZERO)
        a.mov(H[2], K24)
        a.ldk(s0, 3 * alpha)
        a.mul(s0, K28)
        a.msu(L32, K24)
        a.ext(H[3], 28)
        a.mov(H[4], ZERO)
    else:
        a.mov(H[0], ZERO)
        a.mov(H[1], ZERO)
        a.mov(H[2], ZERO)
        a.ldk(H[3], -(1 << 24))
        a.mov(H[4], ZERO)


def scalar_update(a):
    a.label("update")

    # innovation, measurement in INNOV
    a.mul(INNOV, K24)
    for j in range(5):
        a.msu(H[j], X[j])
    a.ext(INNOV, 24)

    # P h'
    items = []
    for j in range(5):
        terms = []
        for k in range(5):
            terms.append(("MUL" if k == 0 else "MAC", mem(p_address(j, k)), H[k], 0))
        items.append((None, terms, ("ext", PH[j], 28, ZERO)))
    a.chains(items)

    # innovation variance
    a.mul(mem(R_WORD), K28)
    for j in range(5):
        a.mac(H[j], PH[j])
    a.call("reciprocal")

    # gain
    for j in range(0, 5, 2):
        a.mul(PH[j], RCP_R)
        if j + 1 < 5:
            a.mul(PH[j + 1], RCP_R, acc=1)
        a.ext(T0, 40, rb=RCP_N)
        if j + 1 < 5:
            a.ext(T1, 40, rb=RCP_N, acc=1)
        a.str_(T0, K_BASE + j)
        if j + 1 < 5:
            a.str_(T1, K_BASE + j + 1)

    # state
    items = []
    for j in range(5):
        items.append((None, [("MUL", X[j], K28, 0), ("MAC", mem(K_BASE + j), INNOV, 0)],
                      ("ext", X[j], 28, ZERO)))
    a.chains(items)

    # covariance
    items = []
    for j in range(5):
        for k in range(j, 5):
            items.append((("lda", p_address(j, k)), [("MSU", mem(K_BASE + j), PH[k], 8)],
                          ("sta", p_address(j, k))))
    a.chains(items)
    a.ret()


def reciprocal(a):
    # value in accumulator 0, result RCP_R (about 2^60 / normalized) and RCP_N
    a.label("reciprocal")
    a.nrm(RCP_N)
    a.ext(RCP_D, 32, rb=RCP_N)
    a.seed(RCP_R, RCP_D)
    a.ldk(RCP_K, 1 << 15)
    for _ in range(2):
        a.mul(RCP_D, RCP_R)
        a.mul(RCP_R, RCP_K, shift=16, acc=1)
        a.ext(RCP_E, 30)
        a.msu(RCP_R, RCP_E, acc=1)
        a.ext(RCP_R, 30, acc=1)
    a.ret()


def q32(value):
    return int(round(value * (1 << 32)))


def windows(a):
    # forward differences of both curves in Q32, rows 0 to 511
    a.label("windows")
    beta = 511 / 256
    a.ldk(PH[0], 130816)
    a.ldk(PH[1], 261121)
    a.ldk(PH[2], int(round(beta ** 3 * 65536)))
    a.ldk(PH[3], -(1 << 24))
    a.ldk(PH[4], -66912256)
    a.ldk(T0, -200148736)
    a.ldk(T1, 1 << 17)
    a.ldk(T2, 783360)
    for marking in (0, 1):
        acc = marking
        a.ldk(H[0], (1 << 15) if marking else -(1 << 15))
        a.mul(X[0], K16, shift=16, acc=acc)
        a.mac(X[4], H[0], shift=16, acc=acc)
        a.mac(X[1], PH[0], shift=16, acc=acc)
        a.mac(X[2], PH[1], shift=16, acc=acc)
        a.mac(X[3], PH[2], shift=16, acc=acc)
        a.mac(K24, K16, shift=16, acc=acc)
        a.wpa(4 * marking, acc=acc)
    for marking in (0, 1):
        acc = marking
        a.mul(X[1], PH[3], acc=acc)
        a.mac(X[2], PH[4], acc=acc)
        a.mac(X[3], T0, acc=acc)
        a.wpa(4 * marking + 1, acc=acc)
    a.mul(X[2], T1)
    a.mac(X[3], T2)
    a.ldk(H[1], -1536)
    a.mul(X[3], H[1], acc=1)
    for marking in (0, 1):
        a.wpa(4 * marking + 2)
        a.wpa(4 * marking + 3, acc=1)
    a.wgo()
    a.ret()


def seed_table():
    table = []
    for i in range(64):
        middle = (1 << 30) + (i + 0.5) * (1 << 24)
        value = (2 ** 60) / middle
        entry = int(round((value - (1 << 29)) / (1 << 19)))
        table.append(min(1023, max(0, entry)))
    return table


def build():
    a = program()
    words = a.assemble()
    constants = list(a.constants) + [0] * (CONSTANT_COUNT - len(a.constants))
    return words, constants, a.labels


def write_rom(path):
    words, constants, _ = build()
    lines = ["// generated by model/kalman_asm.py; do not edit",
             "module ldt_kalman_microcode (",
             "  input  logic [9:0]  address,",
             "  output logic [31:0] instruction,",
             "  input  logic [4:0]  constant_index,",
             "  output logic [31:0] constant",
             ");",
             "",
             "  always_comb begin",
             "    case (address)"]
    for index, word in enumerate(words):
        lines.append("      10'd%d: instruction = 32'h%08x;" % (index, word))
    lines.append("      default: instruction = 32'h00000000;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (constant_index)")
    for index, value in enumerate(constants):
        lines.append("      5'd%d: constant = 32'h%08x;" % (index, value))
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def listing():
    a = program()
    words = a.assemble()
    where = {v: k for k, v in a.labels.items()}
    out = []
    for index, word in enumerate(words):
        f = decode(word)
        out.append("%4d %-20s %08x %s acc%d rd%d ra%d rb%d sh%d m%d imm%d" % (
            index, where.get(index, ""), word, f["op"], f["acc"], f["rd"], f["ra"], f["rb"],
            f["shift"], f["memory"], f["target"] if f["op"] in ("JMP", "CALL") else f["imm"]))
    return "\n".join(out)


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if len(sys.argv) > 1 and sys.argv[1] == "list":
        print(listing())
    else:
        write_rom(os.path.join(root, "rtl", "ldt_kalman_microcode.sv"))
