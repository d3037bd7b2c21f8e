import numpy as np

import kalman_asm as asm

SETTINGS = {
    0x38: ("KAL_TRAVEL", 0x0055_5555),
    0x3C: ("KAL_YAW_GAIN", 0x0088_8889),
    0x40: ("KAL_Q_OFFSET", 0x0000_A3D7),
    0x44: ("KAL_Q_HEADING", 0x0000_A3D7),
    0x48: ("KAL_Q_CURV", 0x0002_8F5C),
    0x4C: ("KAL_Q_RATE", 0x0000_A3D7),
    0x50: ("KAL_Q_WIDTH", 0x0000_068E),
    0x54: ("KAL_SIGMA2", 0x0002_0000),
    0x58: ("KAL_PIVOT_FLOOR", 0x0000_8000),
    0x5C: ("KAL_MIN_ROWS", 16),
    0x60: ("KAL_P0_OFFSET", 0x1000_0000),
    0x64: ("KAL_P0_HEADING", 0x1000_0000),
    0x68: ("KAL_P0_CURV", 0x1000_0000),
    0x6C: ("KAL_P0_RATE", 0x0400_0000),
    0x70: ("KAL_P0_WIDTH", 0x1000_0000),
    0x74: ("KAL_P_LIMIT", 0x6400_0000),
}

ROWS = 512
EMPTY = (511, 127)
WIDTHS = (40, 36, 30, 22)
FRACTION = 28

WORDS, CONSTANTS, LABELS = asm.build()
SEED = asm.seed_table()

# products accumulate exactly in 96 bits and saturate to 64 where they leave
ACCUMULATOR_BITS = 96
GUARD = 1 << (ACCUMULATOR_BITS - 1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=64):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def passes(right, power):
    # b in the multiplier's passes: the upper half goes 16 bits higher in a
    # second pass unless bits 31:15 are only sign
    if power or -(1 << 15) <= right < (1 << 15):
        return [(right, 0)]
    return [(wrap(right, 16), 0), ((right >> 16) + (right >> 15 & 1), 16)]


def sign_bits(value):
    # redundant sign bits of a 64-bit value
    if value < 0:
        value = ~value
    return 63 - value.bit_length()


def extract(value, shift):
    k = max(-32, min(63, shift))
    window = ((value << 33) >> (k + 32)) & ((1 << 33) - 1)
    rounded = wrap((window >> 1) + (window & 1), 32)
    negative = value < 0
    if sign_bits(value) + k < 32:
        return -(1 << 31) if negative else (1 << 31) - 1
    if not negative and rounded < 0:
        return (1 << 31) - 1
    return rounded


def seed(value):
    return (1 << 29) + (SEED[(value >> 24) & 63] << 19)


def shadow_values(cfg):
    values = []
    for name in asm.SHADOWS:
        value = cfg.get(name, 0)
        if name == "SPEED":
            value &= 0xFFFF
        elif name == "YAW_RATE":
            value = wrap(value, 16)
        else:
            value = wrap(value, 32)
        values.append(value)
    return values


def shadow_words(cfg):
    # the copy at the frame open, two settings a word, the first in the upper half
    values = shadow_values(cfg) + [0]
    words = []
    for index in range(0, len(values), 2):
        upper = values[index] & 0xFFFFFFFF
        lower = values[index + 1] & 0xFFFFFFFF
        words.append(wrap(upper << 32 | lower, 64))
    return words


def accumulator_items(sums):
    items = []
    for marking in (0, 1):
        s = sums[marking]
        values = list(s["G"]) + list(s["H"]) + [s["ROWS"], s["RMIN"], s["RMAX"]]
        values += [0] * (16 - len(values))
        items.append([wrap(v, 64) for v in values])
    return items


class Machine:
    def __init__(self):
        self.registers = [0] * 16
        self.memory = [0] * 64
        self.frame_count = 0

    def copy(self):
        other = Machine()
        other.registers = list(self.registers)
        other.memory = list(self.memory)
        other.frame_count = self.frame_count
        return other

    def run(self, cfg, init, sums=None, frame_short=False):
        for index, word in enumerate(shadow_words(cfg)):
            self.memory[asm.SHADOW_BASE + index] = word
        if init:
            self.frame_count = 0
        items = accumulator_items(sums) if sums is not None else [[0] * 16, [0] * 16]
        r = self.registers
        m = self.memory
        acc = [0, 0]
        marking = 0
        lost = [0, 0]
        diverged = 0
        stack = []
        params = [0] * 8
        packet = None
        words = [0] * 6
        pc = 0
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                raise RuntimeError("microprogram does not end")
            f = asm.decode(WORDS[pc])
            op = f["op"]
            pc += 1
            a = f["acc"]
            rd = f["rd"]
            address = f["imm"] & 63
            write = None
            if op in asm.PRODUCTS:
                left = (m[address] >> 32) if f["memory"] else r[f["ra"]]
                right = asm.POWER_VALUES[f["rb"] & 3] if f["power"] else r[f["rb"]]
                for index, (part, shift) in enumerate(passes(right, f["power"])):
                    product = (left * part) << (f["shift"] + shift)
                    if op == "MUL" and index == 0:
                        acc[a] = product
                    elif op == "MSU":
                        acc[a] = acc[a] - product
                    else:
                        acc[a] = acc[a] + product
                    if not -GUARD <= acc[a] < GUARD:
                        raise RuntimeError("accumulator passes %d bits" % ACCUMULATOR_BITS)
            elif op == "LDA":
                acc[a] = m[address]
            elif op == "STA":
                m[address] = saturate(acc[a])
            elif op == "LDR":
                write = m[address] if f["imm"] & asm.LOWER else m[address] >> 32
            elif op == "STR":
                m[address] = wrap(r[f["ra"]] << 32, 64)
            elif op == "EXT":
                write = extract(saturate(acc[a]), f["imm"] - r[f["rb"]])
            elif op == "NRM":
                write = sign_bits(saturate(acc[a]))
            elif op == "SEED":
                write = seed(r[f["ra"]])
            elif op == "LDK":
                write = wrap(CONSTANTS[f["imm"] & 31], 32)
            elif op == "MOV":
                write = r[f["ra"]]
            elif op == "ACC":
                acc[a] = items[marking][f["imm"] & 15]
            elif op == "CHK":
                if rd & 1:
                    diverged |= r[f["ra"]] <= r[f["rb"]]
                else:
                    lost[marking] |= r[f["ra"]] < r[f["rb"]]
            elif op == "SETM":
                marking = f["imm"] & 1
            elif op == "CLRF":
                lost = [0, 0]
                diverged = 0
            elif op == "JMP":
                cond = rd & 3
                taken = (cond == asm.COND_ALWAYS or (cond == asm.COND_LOST and lost[marking])
                         or (cond == asm.COND_DIVERGED and diverged) or (cond == asm.COND_INIT and init))
                if taken:
                    pc = f["target"]
            elif op == "CALL":
                if len(stack) == 4:
                    raise RuntimeError("return stack overflow")
                stack.append(pc)
                pc = f["target"]
            elif op == "RET":
                pc = stack.pop()
            elif op == "WPA":
                index = f["imm"] & 7
                params[index] = wrap(saturate(acc[a]) >> 20, WIDTHS[index & 3])
            elif op == "WGO":
                pass
            elif op == "PKW":
                index = rd & 7
                if index == 0:
                    self.frame_count = (self.frame_count + 1) & 0xFFFF
                    words[0] = self.frame_count | bool(frame_short) << 16 | lost[0] << 17 | lost[1] << 18
                else:
                    words[index] = (m[address] >> 32) & 0xFFFFFFFF
                if index == 5:
                    packet = list(words)
            elif op == "END":
                break
            if write is not None and rd != 0:
                r[rd] = wrap(write, 32)
        self.steps = steps
        return params, packet, lost


def window_word(params, half):
    rows = []
    columns = []
    for marking in (0, 1):
        f, d1, d2, d3 = params[4 * marking: 4 * marking + 4]
        fields = []
        cols = []
        for _ in range(ROWS):
            column = f >> FRACTION
            cols.append(column)
            start = column - half
            end = column + half - 1
            if end < 0 or start > 511:
                fields.append(EMPTY)
            else:
                low = max(start, 0)
                high = min(end, 511)
                fields.append((low, high - low))
            f = wrap(f + d1, WIDTHS[0])
            d1 = wrap(d1 + d2, WIDTHS[1])
            d2 = wrap(d2 + d3, WIDTHS[2])
        rows.append(fields)
        columns.append(cols)
    words = []
    for row in range(ROWS):
        left = rows[0][row]
        right = rows[1][row]
        words.append(left[0] | left[1] << 9 | right[0] << 16 | right[1] << 25)
    return words, columns


def initialize(cfg):
    machine = Machine()
    params, _, _ = machine.run(cfg, True)
    windows, _ = window_word(params, cfg.get("WINDOW_HALF", 32) & 0x7F)
    return machine, windows


def frame_loop(state, sums, cfg, frame_short):
    machine = state.copy()
    params, packet, lost = machine.run(cfg, False, sums, frame_short)
    windows, _ = window_word(params, cfg.get("WINDOW_HALF", 32) & 0x7F)
    return machine, packet, windows, bool(lost[0]), bool(lost[1])


def state_vector(state):
    # offset, heading, curvature, curvature rate, width in columns (normalized units)
    return np.array([wrap(state.memory[w] >> 32, 32) / 65536.0 for w in asm.X_WORD])


def covariance(state):
    p = np.zeros((5, 5))
    for i in range(5):
        for j in range(5):
            p[i, j] = state.memory[asm.p_address(i, j)] / 2.0 ** 56
    return p


def packet_state(packet):
    words = [wrap(w, 32) for w in packet[1:6]]
    return {"offset": words[0] / 2 ** 16, "heading": words[1] / 2 ** 24,
            "curvature": words[2] / 2 ** 31, "curv_rate": words[3] / 2 ** 40,
            "width": words[4] / 2 ** 16}


def default_config():
    cfg = {name: reset for name, reset in SETTINGS.values()}
    cfg.update({"WINDOW_HALF": 32, "SPEED": 0, "YAW_RATE": 0, "INIT_OFFSET": 0,
                "INIT_HEADING": 0, "INIT_CURVATURE": 0, "INIT_CURV_RATE": 0,
                "INIT_WIDTH": 100 << 16})
    return cfg


# floating-point reference of the same filter

ALPHA = 255 / 256


def measurement_matrix(side):
    a = ALPHA
    return np.array([
        [1, a, a * a, a ** 3, side / 2],
        [0, -1, -2 * a, -3 * a * a, 0],
        [0, 0, 1, 3 * a, 0],
        [0, 0, 0, -1, 0],
    ], dtype=float)


def transition(delta):
    d = delta
    return np.array([
        [1, d, d * d, d ** 3, 0],
        [0, 1, 2 * d, 3 * d * d, 0],
        [0, 0, 1, 3 * d, 0],
        [0, 0, 0, 1, 0],
        [0, 0, 0, 0, 1],
    ])


def cfg_float(cfg):
    s = shadow_values(cfg)
    t = asm.SHADOWS.index
    return {
        "delta": s[t("SPEED")] / 256 * s[t("KAL_TRAVEL")] / 2 ** 32,
        "yaw": s[t("YAW_RATE")] / 4096 * s[t("KAL_YAW_GAIN")] / 2 ** 20,
        "q": np.array([s[t(n)] for n in ("KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV",
                                         "KAL_Q_RATE", "KAL_Q_WIDTH")]) / 2.0 ** 24,
        "p0": np.array([s[t(n)] for n in ("KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV",
                                          "KAL_P0_RATE", "KAL_P0_WIDTH")]) / 2.0 ** 24,
        "sigma2": s[t("KAL_SIGMA2")] / 256.0,
        "floor": s[t("KAL_PIVOT_FLOOR")],
        "min_rows": s[t("KAL_MIN_ROWS")],
        "limit": s[t("KAL_P_LIMIT")] / 2.0 ** 24,
        "init": np.array([s[t("INIT_OFFSET")] / 65536.0, s[t("INIT_HEADING")] / 65536.0,
                          s[t("INIT_CURVATURE")] / 65536.0, s[t("INIT_CURV_RATE")] / 65536.0 / 6,
                          s[t("INIT_WIDTH")] / 65536.0]),
    }


class Reference:
    def __init__(self, cfg):
        c = cfg_float(cfg)
        self.x = c["init"].copy()
        self.p = np.diag(c["p0"])

    def predict(self, cfg):
        c = cfg_float(cfg)
        f = transition(c["delta"])
        self.x = f @ self.x
        self.x[1] += c["yaw"]
        self.p = f @ self.p @ f.T + np.diag(c["q"])
        if np.any(np.diag(self.p) > c["limit"]):
            self.p = np.diag(c["p0"])

    def update(self, sums, cfg):
        c = cfg_float(cfg)
        lost = []
        for marking, side in ((0, -1), (1, 1)):
            s = sums[marking]
            g = [float(v) / 65536 for v in s["G"]]
            hv = [float(v) / 65536 for v in s["H"]]
            m = np.array([[g[i + j] for j in range(4)] for i in range(4)])
            b = np.array(hv)
            scale = 2.0 ** -(max(int(s["G"][0]), 1).bit_length() - 30) * 65536
            chol_ok = s["ROWS"] >= c["min_rows"] and s["G"][0] > 0
            l_matrix = np.eye(4)
            d = np.zeros(4)
            if chol_ok:
                for j in range(4):
                    d[j] = m[j, j] - sum(l_matrix[j, k] ** 2 * d[k] for k in range(j))
                    if d[j] * scale < c["floor"]:
                        chol_ok = False
                        break
                    for i in range(j + 1, 4):
                        l_matrix[i, j] = (m[i, j] - sum(l_matrix[i, k] * l_matrix[j, k] * d[k]
                                                        for k in range(j))) / d[j]
            lost.append(not chol_ok)
            if not chol_ok:
                continue
            z = np.linalg.solve(l_matrix, b)
            y = z / d
            y[0] -= 256
            rows = l_matrix.T @ measurement_matrix(side)
            for i in range(4):
                h = rows[i]
                r = c["sigma2"] / d[i]
                ph = self.p @ h
                s_value = h @ ph + r
                k = ph / s_value
                self.x = self.x + k * (y[i] - h @ self.x)
                self.p = self.p - np.outer(k, ph)
        return lost

    def frame(self, sums, cfg):
        self.predict(cfg)
        return self.update(sums, cfg)
