import os
import sys

OPCODES = {
    "NOP": 0, "MUL": 1, "MAC": 2, "MSU": 3, "LDA": 4, "STA": 5, "LDR": 6, "STR": 7,
    "EXT": 8, "NRM": 9, "SEED": 10, "LDK": 11, "MOV": 12, "ACC": 13, "CHK": 14, "SETM": 15,
    "CLRF": 16, "JMP": 17, "CALL": 18, "RET": 19, "WPA": 20, "WGO": 21, "PKW": 22, "END": 23,
}
NAMES = {code: name for name, code in OPCODES.items()}
PRODUCTS = ("MUL", "MAC", "MSU")
WIDTH = 26

COND_ALWAYS = 0
COND_LOST = 1
COND_DIVERGED = 2
COND_INIT = 3

FLAG_LOST = 0
FLAG_DIVERGED = 1

SHIFTS = {0: 0, 8: 1, 16: 2, 24: 3}
# constant multiplier operands, selected by rb[1:0]
POWERS = {1: 0, 1 << 4: 1, 1 << 7: 2, 1 << 8: 3}
POWER_VALUES = [1, 1 << 4, 1 << 7, 1 << 8]

# settings copied into the memory at the frame open, two to a word
SHADOWS = [
    "KAL_TRAVEL", "KAL_YAW_GAIN", "KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV",
    "KAL_Q_RATE", "KAL_Q_WIDTH", "KAL_SIGMA2", "KAL_PIVOT_FLOOR", "KAL_MIN_ROWS",
    "KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV", "KAL_P0_RATE", "KAL_P0_WIDTH",
    "KAL_P_LIMIT", "SPEED", "YAW_RATE", "INIT_OFFSET", "INIT_HEADING", "INIT_CURVATURE",
    "INIT_CURV_RATE", "INIT_WIDTH",
]
CONSTANT_COUNT = 32

# memory map of the covariance macro
P_BASE = 0
SIGN_WORD = 15
PH_BASE = 16
E21_WORD, E31_WORD, E32_WORD = 21, 22, 23
X_BASE = 24
G_WORD = [None] + [28 + k for k in range(1, 7)]
B_WORD = [35 + k for k in range(4)]
RCP_WORD = [39 + k for k in range(4)]
R_WORD = 43
L_WORD = {(1, 0): 44, (2, 0): 45, (3, 0): 46, (2, 1): 47, (3, 1): 48, (3, 2): 49}
SHADOW_BASE = 52
X_WORD = [X_BASE + i for i in range(5)]
LOWER = 0x40


def shadow_address(name):
    index = SHADOWS.index(name)
    return SHADOW_BASE + index // 2 + (LOWER if index & 1 else 0)


def p_address(i, j):
    if i > j:
        i, j = j, i
    return P_BASE + i * 5 - i * (i - 1) // 2 + (j - i)


def encode(op, acc=0, rd=0, ra=0, rb=0, imm=0):
    word = OPCODES[op] << 21
    word |= (acc & 1) << 20
    word |= (rd & 15) << 16
    word |= (ra & 15) << 12
    if op in ("JMP", "CALL"):
        word |= imm & 0x3FF
    else:
        word |= (rb & 15) << 8
        word |= imm & 0xFF
    return word


def decode(word):
    op = NAMES[(word >> 21) & 31]
    rd = (word >> 16) & 15
    fields = {
        "op": op,
        "acc": (word >> 20) & 1,
        "rd": rd,
        "ra": (word >> 12) & 15,
        "rb": (word >> 8) & 15,
        "imm": word & 0xFF,
        "target": word & 0x3FF,
        "memory": rd >> 3,
        "power": (rd >> 2) & 1,
        "shift": (rd & 3) * 8,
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
        return self.constants.index(value)

    # instructions

    def product(self, op, acc, a, b, shift=0):
        # a: register, or mem(address); b: register, or pow2(value)
        # a second pass shifts at most 32 bits, so a 24-bit shift takes a power of two
        if shift == 24 and not isinstance(b, tuple):
            raise ValueError("a 24-bit product shift needs a power of two b")
        mode = SHIFTS[shift]
        fields = {"acc": acc}
        if isinstance(a, tuple):
            mode |= 8
            fields["imm"] = a[1]
        else:
            fields["ra"] = a
        if isinstance(b, tuple):
            mode |= 4
            fields["rb"] = POWERS[b[1]]
        else:
            fields["rb"] = b
        fields["rd"] = mode
        self.emit(op, **fields)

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

    def shadow(self, rd, name):
        self.emit("LDR", rd=rd, imm=shadow_address(name))

    def str_(self, ra, address):
        self.emit("STR", ra=ra, imm=address)

    def ext(self, rd, shift, rb=0, acc=0):
        if not 0 <= shift < 128:
            raise ValueError(shift)
        self.emit("EXT", acc=acc, rd=rd, rb=rb, imm=shift)

    def nrm(self, rd, acc=0):
        self.emit("NRM", acc=acc, rd=rd)

    def seed(self, rd, ra):
        self.emit("SEED", rd=rd, ra=ra)

    def ldk(self, rd, value):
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

    def pkw(self, index, address=0):
        self.emit("PKW", rd=index, imm=address)

    def end(self):
        self.emit("END")

    # chains on the two accumulators

    def chains(self, items):
        # each item: (start, terms, finish)
        # start: ("lda", address) or None (first term is a MUL)
        # terms: list of (op, a, b, shift)
        # finish: ("sta", address), ("ext", rd, shift, rb) or ("extstr", rd, shift, rb, address)
        pending = None
        for item in items:
            if pending is not None and not self.independent(pending, item):
                self.chain_finish([(pending, 0)])
                pending = None
            if pending is None:
                self.chain_body(item, 0)
                pending = item
            else:
                self.chain_body(item, 1)
                self.chain_finish([(pending, 0), (item, 1)])
                pending = None
        if pending is not None:
            self.chain_finish([(pending, 0)])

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
            if not isinstance(b, tuple):
                reads_register.add(b)
        writes_memory = set()
        writes_register = set()
        if finish[0] == "sta":
            writes_memory.add(finish[1])
        else:
            writes_register.add(finish[1])
            reads_register.add(finish[3])
            if finish[0] == "extstr":
                writes_memory.add(finish[4])
        return reads_memory, reads_register, writes_memory, writes_register

    def independent(self, first, second):
        # the second body issues before the first result is written
        _, _, first_memory, first_register = self.chain_sets(first)
        reads_memory, reads_register, second_memory, second_register = self.chain_sets(second)
        if first_memory & reads_memory or first_register & reads_register:
            return False
        return not (first_register & second_register)

    def chain_body(self, item, acc):
        start, terms, _ = item
        if start is not None:
            self.lda(start[1], acc=acc)
        for index, (op, a, b, shift) in enumerate(terms):
            if index == 0 and start is None and op != "MUL":
                raise ValueError("a chain without a load starts with MUL")
            self.product(op, acc, a, b, shift)

    def chain_finish(self, pairs):
        for item, acc in pairs:
            finish = item[2]
            if finish[0] == "sta":
                self.sta(finish[1], acc=acc)
            else:
                self.ext(finish[1], finish[2], rb=finish[3], acc=acc)
        for item, acc in pairs:
            finish = item[2]
            if finish[0] == "extstr":
                self.str_(finish[1], finish[4])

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


def pow2(value):
    return ("k", value)


ONE = pow2(1)

# registers
ZERO = 0
NSCALE = 1
NPIV = [2, 3, 4, 5]
L10, L20, L30, L21, L31, L32 = 6, 7, 8, 9, 10, 11
H = [6, 7, 8, 9, 10]
INNOV = 11
RCP_N, RCP_D, RCP_R, RCP_E = 12, 13, 14, 15
T0, T1, T2 = 12, 13, 15
# prediction and windows keep X in registers 1 to 5
X = [1, 2, 3, 4, 5]
C = [6, 7, 8, 9, 10, 11, 12, 13, 14, 15]

# accumulator read port items
ITEM_G = 0
ITEM_H = 7
ITEM_ROWS = 11

ALPHA = 255 / 256


def program():
    a = Assembler()

    a.label("start")
    a.clrf()
    a.jmp("initial", COND_INIT)

    # travel and its square
    a.shadow(T0, "KAL_TRAVEL")
    a.shadow(T1, "SPEED")
    for i in range(5):
        a.ldr(X[i], X_WORD[i])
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
        a.mul(X[j], pow2(1 << 8), shift=24)
        a.mac(X[j + 1], delta)
        a.ext(X[j], 32)

    # yaw
    a.shadow(C[0], "YAW_RATE")
    a.shadow(C[1], "KAL_YAW_GAIN")
    a.mul(X[1], ONE, shift=16)
    a.mac(C[0], C[1])
    a.ext(X[1], 16)
    for i in range(5):
        a.str_(X[i], X_WORD[i])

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
        a.shadow(C[i], name)
    items = []
    for i in range(5):
        items.append((("lda", p_address(i, i)), [("MAC", C[i], pow2(1 << 8), 24)], ("sta", p_address(i, i))))
    a.chains(items)

    # covariance limit
    a.shadow(T0, "KAL_P_LIMIT")
    for i in range(5):
        a.ldr(C[i], p_address(i, i))
    for i in range(5):
        a.chk(FLAG_DIVERGED, T0, C[i])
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
    a.pkw(0)
    a.pkw(1, X_WORD[0])
    a.pkw(2, X_WORD[1])
    a.pkw(3, X_WORD[2])
    a.ldk(T0, 6)
    a.mul(mem(X_WORD[3]), T0)
    a.ext(T0, 0)
    a.str_(T0, R_WORD)
    a.pkw(4, R_WORD)
    a.pkw(5, X_WORD[4])
    a.end()

    a.label("diverged")
    a.call("covariance")
    a.jmp("predicted")

    # initialization form
    a.label("initial")
    for i, name in enumerate(["INIT_OFFSET", "INIT_HEADING", "INIT_CURVATURE", "INIT_CURV_RATE",
                              "INIT_WIDTH"]):
        a.shadow(X[i], name)
    a.ldk(T0, (1 << 32) // 6 + 1)
    a.mul(X[3], T0)
    a.ext(X[3], 32)
    for i in range(5):
        a.str_(X[i], X_WORD[i])
    a.call("covariance")
    a.call("windows")
    a.end()

    # initial covariance
    a.label("covariance")
    names = ["KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV", "KAL_P0_RATE", "KAL_P0_WIDTH"]
    for i in range(5):
        for j in range(i, 5):
            if i == j:
                a.shadow(C[i], names[i])
                a.str_(C[i], p_address(i, i))
            else:
                a.str_(ZERO, p_address(i, j))
    a.ret()

    marking(a)
    scalar_update(a)
    reciprocal(a)
    windows(a)
    return a


def marking(a):
    # one marking: normal equations, factorization, decorrelated updates
    a.label("marking")
    a.acc_read(ITEM_G)
    a.nrm(NSCALE)
    temps = [T0, T1]
    e00 = RCP_E
    a.ext(e00, 33, rb=NSCALE)
    for k in range(1, 7):
        a.acc_read(ITEM_G + k, acc=k & 1)
        t = temps[k & 1]
        a.ext(t, 33, rb=NSCALE, acc=k & 1)
        a.str_(t, G_WORD[k])
    for k in range(4):
        a.acc_read(ITEM_H + k, acc=k & 1)
        t = temps[k & 1]
        a.ext(t, 42, rb=NSCALE, acc=k & 1)
        a.str_(t, B_WORD[k])
    a.acc_read(ITEM_ROWS)
    a.ext(T0, 0)
    a.shadow(T1, "KAL_MIN_ROWS")
    a.chk(FLAG_LOST, T0, T1)
    floor = RCP_R
    a.shadow(floor, "KAL_PIVOT_FLOOR")
    g = [None] + [mem(w) for w in G_WORD[1:]]

    # column 0
    a.chk(FLAG_LOST, e00, floor)
    a.mul(e00, ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[0])
    a.mov(NPIV[0], RCP_N)
    a.chains([
        (None, [("MUL", g[1], RCP_R, 0)], ("ext", L10, 64, NPIV[0])),
        (None, [("MUL", g[2], RCP_R, 0)], ("ext", L20, 64, NPIV[0])),
        (None, [("MUL", g[3], RCP_R, 0)], ("ext", L30, 64, NPIV[0])),
    ])

    # column 1
    e11, e21, e31 = RCP_D, RCP_E, RCP_N
    a.chains([
        (None, [("MUL", g[2], pow2(1 << 4), 24), ("MSU", g[1], L10, 0)], ("ext", e11, 28, ZERO)),
        (None, [("MUL", g[3], pow2(1 << 4), 24), ("MSU", g[1], L20, 0)], ("ext", e21, 28, ZERO)),
        (None, [("MUL", g[4], pow2(1 << 4), 24), ("MSU", g[1], L30, 0)], ("ext", e31, 28, ZERO)),
    ])
    a.shadow(floor, "KAL_PIVOT_FLOOR")
    a.chk(FLAG_LOST, e11, floor)
    a.str_(e21, E21_WORD)
    a.str_(e31, E31_WORD)
    a.mul(e11, ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[1])
    a.mov(NPIV[1], RCP_N)
    a.chains([
        (None, [("MUL", mem(E21_WORD), RCP_R, 0)], ("ext", L21, 64, NPIV[1])),
        (None, [("MUL", mem(E31_WORD), RCP_R, 0)], ("ext", L31, 64, NPIV[1])),
    ])

    # column 2
    e22, e32 = RCP_D, RCP_E
    a.chains([
        (None, [("MUL", g[4], pow2(1 << 4), 24), ("MSU", g[2], L20, 0), ("MSU", mem(E21_WORD), L21, 0)],
         ("ext", e22, 28, ZERO)),
        (None, [("MUL", g[5], pow2(1 << 4), 24), ("MSU", g[2], L30, 0), ("MSU", mem(E21_WORD), L31, 0)],
         ("ext", e32, 28, ZERO)),
    ])
    a.shadow(floor, "KAL_PIVOT_FLOOR")
    a.chk(FLAG_LOST, e22, floor)
    a.str_(e32, E32_WORD)
    a.mul(e22, ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[2])
    a.mov(NPIV[2], RCP_N)
    a.mul(mem(E32_WORD), RCP_R)
    a.ext(L32, 64, rb=NPIV[2])

    # column 3
    e33 = RCP_D
    a.mul(g[6], pow2(1 << 4), shift=24)
    a.msu(g[3], L30)
    a.msu(mem(E31_WORD), L31)
    a.msu(mem(E32_WORD), L32)
    a.shadow(floor, "KAL_PIVOT_FLOOR")
    a.ext(e33, 28)
    a.chk(FLAG_LOST, e33, floor)
    a.jmp("marking_end", COND_LOST)
    a.mul(e33, ONE)
    a.call("reciprocal")
    a.str_(RCP_R, RCP_WORD[3])
    a.mov(NPIV[3], RCP_N)

    # forward substitution, z over b in place
    b = [mem(w) for w in B_WORD]
    z1, z2, z3 = RCP_D, RCP_E, RCP_N
    a.mul(b[1], pow2(1 << 4), shift=24)
    a.msu(b[0], L10)
    a.ext(z1, 28)
    a.mul(b[2], pow2(1 << 4), shift=24)
    a.msu(b[0], L20)
    a.msu(z1, L21)
    a.ext(z2, 28)
    a.mul(b[3], pow2(1 << 4), shift=24)
    a.msu(b[0], L30)
    a.msu(z1, L31)
    a.msu(z2, L32)
    a.ext(z3, 28)
    a.str_(z1, B_WORD[1])
    a.str_(z2, B_WORD[2])
    a.str_(z3, B_WORD[3])
    for (i, j), address in L_WORD.items():
        a.str_({(1, 0): L10, (2, 0): L20, (3, 0): L30, (2, 1): L21, (3, 1): L31,
                (3, 2): L32}[(i, j)], address)

    # four scalar updates
    for i in range(4):
        # measurement and its variance
        a.ldr(T0, RCP_WORD[i])
        a.mul(b[i], T0)
        a.ext(INNOV, 67, rb=NPIV[i])
        if i == 0:
            a.ldk(T1, 1 << 24)
            a.mul(INNOV, ONE, acc=1)
            a.msu(T1, ONE, acc=1)
            a.ext(INNOV, 0, acc=1)
        a.mul(NSCALE, ONE, acc=1)
        a.mac(NPIV[i], ONE, acc=1)
        a.ext(T1, 0, acc=1)
        a.shadow(T2, "KAL_SIGMA2")
        a.mul(T2, T0)
        a.ext(T0, 101, rb=T1)
        a.str_(T0, R_WORD)
        form_row(a, i)
        a.call("update")
    a.label("marking_end")
    a.ret()


def q24(value):
    return int(round(value * (1 << 24)))


def form_row(a, i):
    # row i of L^T H in Q24, from L in Q28
    alpha = q24(ALPHA)
    alpha2 = q24(ALPHA ** 2)
    alpha3 = q24(ALPHA ** 3)
    s0, s1, s2 = T0, T1, T2
    k28 = pow2(1 << 4)
    k24 = ONE
    lm = {key: mem(address) for key, address in L_WORD.items()}
    if i == 0:
        a.ldk(H[0], 1 << 24)
        a.ldk(s0, alpha)
        a.mul(s0, k28, shift=24)
        a.msu(lm[1, 0], k24, shift=24)
        a.ext(H[1], 28)
        a.ldk(s1, alpha2)
        a.ldk(s2, -2 * alpha)
        a.mul(s1, k28, acc=1, shift=24)
        a.mac(lm[1, 0], s2, acc=1)
        a.mac(lm[2, 0], k24, acc=1, shift=24)
        a.ext(H[2], 28, acc=1)
        a.ldk(s0, alpha3)
        a.ldk(s1, -3 * alpha2)
        a.ldk(s2, 3 * alpha)
        a.mul(s0, k28, shift=24)
        a.mac(lm[1, 0], s1)
        a.mac(lm[2, 0], s2)
        a.msu(lm[3, 0], k24, shift=24)
        a.ext(H[3], 28)
        a.ldr(H[4], SIGN_WORD)
    elif i == 1:
        a.mov(H[0], ZERO)
        a.ldk(H[1], -(1 << 24))
        a.ldk(s0, -2 * alpha)
        a.mul(s0, k28, shift=24)
        a.mac(lm[2, 1], k24, shift=24)
        a.ext(H[2], 28)
        a.ldk(s1, -3 * alpha2)
        a.ldk(s2, 3 * alpha)
        a.mul(s1, k28, acc=1, shift=24)
        a.mac(lm[2, 1], s2, acc=1)
        a.msu(lm[3, 1], k24, acc=1, shift=24)
        a.ext(H[3], 28, acc=1)
        a.mov(H[4], ZERO)
    elif i == 2:
        a.mov(H[0], ZERO)
        a.mov(H[1], ZERO)
        a.ldk(H[2], 1 << 24)
        a.ldk(s0, 3 * alpha)
        a.mul(s0, k28, shift=24)
        a.msu(lm[3, 2], k24, shift=24)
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
    x = [mem(w) for w in X_WORD]
    ph = [mem(PH_BASE + j) for j in range(5)]

    # innovation, measurement in INNOV
    a.mul(INNOV, ONE, shift=24)
    for j in range(5):
        a.msu(x[j], H[j])
    a.ext(INNOV, 24)

    # P h'
    items = []
    for j in range(5):
        terms = []
        for k in range(5):
            terms.append(("MUL" if k == 0 else "MAC", mem(p_address(j, k)), H[k], 0))
        items.append((None, terms, ("extstr", (T0, T1)[j & 1], 28, ZERO, PH_BASE + j)))
    a.chains(items)

    # innovation variance
    a.mul(mem(R_WORD), pow2(1 << 4), shift=24)
    for j in range(5):
        a.mac(ph[j], H[j])
    a.call("reciprocal")

    # gain, over h
    gain = H
    for j in range(0, 5, 2):
        a.mul(ph[j], RCP_R)
        if j + 1 < 5:
            a.mul(ph[j + 1], RCP_R, acc=1)
        a.ext(gain[j], 40, rb=RCP_N)
        if j + 1 < 5:
            a.ext(gain[j + 1], 40, rb=RCP_N, acc=1)

    # state
    items = []
    for j in range(5):
        items.append((None, [("MUL", x[j], pow2(1 << 4), 24), ("MAC", gain[j], INNOV, 0)],
                      ("extstr", (T0, T1)[j & 1], 28, ZERO, X_WORD[j])))
    a.chains(items)

    # covariance
    items = []
    for j in range(5):
        for k in range(j, 5):
            items.append((("lda", p_address(j, k)), [("MSU", ph[k], gain[j], 8)],
                          ("sta", p_address(j, k))))
    a.chains(items)
    a.ret()


def reciprocal(a):
    # value in accumulator 0, result RCP_R (about 2^60 / normalized) and RCP_N
    a.label("reciprocal")
    a.nrm(RCP_N)
    a.ext(RCP_D, 32, rb=RCP_N)
    a.seed(RCP_R, RCP_D)
    for _ in range(2):
        a.mul(RCP_D, RCP_R)
        a.mul(RCP_R, pow2(1 << 7), shift=24, acc=1)
        a.ext(RCP_E, 30)
        a.msu(RCP_R, RCP_E, acc=1)
        a.ext(RCP_R, 30, acc=1)
    a.ret()


def windows(a):
    # forward differences of both curves, rows 0 to 511
    a.label("windows")
    x = [mem(w) for w in X_WORD]
    beta = 511 / 256
    c = C
    a.ldk(c[0], 130816)
    a.ldk(c[1], 261121)
    a.ldk(c[2], int(round(beta ** 3 * 65536)))
    a.ldk(c[3], -(1 << 24))
    a.ldk(c[4], -66912256)
    a.ldk(c[5], -200148736)
    a.ldk(c[6], 1 << 17)
    a.ldk(c[7], 783360)
    a.ldk(c[8], 1 << 24)
    for marking in (0, 1):
        acc = marking
        a.ldk(c[9], (1 << 15) if marking else -(1 << 15))
        a.mul(x[0], pow2(1 << 8), shift=24, acc=acc)
        a.mac(x[4], c[9], shift=16, acc=acc)
        a.mac(x[1], c[0], shift=16, acc=acc)
        a.mac(x[2], c[1], shift=16, acc=acc)
        a.mac(x[3], c[2], shift=16, acc=acc)
        a.mac(c[8], pow2(1 << 8), shift=24, acc=acc)
        a.wpa(4 * marking, acc=acc)
    for marking in (0, 1):
        acc = marking
        a.mul(x[1], c[3], acc=acc)
        a.mac(x[2], c[4], acc=acc)
        a.mac(x[3], c[5], acc=acc)
        a.wpa(4 * marking + 1, acc=acc)
    a.ldk(c[9], -1536)
    a.mul(x[2], c[6])
    a.mac(x[3], c[7])
    a.mul(x[3], c[9], acc=1)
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
             "  output logic [%d:0] instruction," % (WIDTH - 1),
             "  input  logic [4:0]  constant_index,",
             "  output logic [31:0] constant",
             ");",
             "",
             "  always_comb begin",
             "    case (address)"]
    for index, word in enumerate(words):
        lines.append("      10'd%d: instruction = %d'h%07x;" % (index, WIDTH, word))
    lines.append("      default: instruction = %d'h0000000;" % WIDTH)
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
        out.append("%4d %-12s %07x %-4s acc%d rd%d ra%d rb%d imm%d" % (
            index, where.get(index, ""), word, f["op"], f["acc"], f["rd"], f["ra"], f["rb"],
            f["target"] if f["op"] in ("JMP", "CALL") else f["imm"]))
    return "\n".join(out)


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if len(sys.argv) > 1 and sys.argv[1] == "list":
        print(listing())
    else:
        write_rom(os.path.join(root, "rtl", "ldt_kalman_microcode.sv"))
