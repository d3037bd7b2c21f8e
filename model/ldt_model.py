import numpy as np

import frames
import kalman

SIZE = 512
BEATS = 64
LONG_PIXEL = 0xEE


# register file

REGISTERS = {
    0x0C: ("VSUM", 2, 0x7),
    0x10: ("BAR_WIDTH", 6, 0x1F),
    0x14: ("THRESHOLD", 64, 0xFFFF),
    0x18: ("WINDOW_HALF", 32, 0x7F),
    0x1C: ("SPEED", 0, 0xFFFF),
    0x20: ("YAW_RATE", 0, 0xFFFF),
    0x24: ("INIT_OFFSET", 0, 0xFFFFFFFF),
    0x28: ("INIT_HEADING", 0, 0xFFFFFFFF),
    0x2C: ("INIT_CURVATURE", 0, 0xFFFFFFFF),
    0x30: ("INIT_CURV_RATE", 0, 0xFFFFFFFF),
    0x34: ("INIT_WIDTH", 0x0064_0000, 0xFFFFFFFF),
}
REGISTERS.update({address: (name, reset, 0xFFFFFFFF) for address, (name, reset) in kalman.SETTINGS.items()})

LEGAL = {
    "VSUM": (1, 2, 4),
    "BAR_WIDTH": tuple(range(2, 17)),
    "WINDOW_HALF": tuple(range(1, 65)),
}

ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}

CONTROL = 0x04
COUNTER_CLEAR = 0x9C
COUNTERS = {
    0x80: "FRAME_COUNT",
    0x84: "SHORT_FRAMES",
    0x88: "DROPPED_BEATS",
    0x8C: "SHORT_ROWS",
    0x90: "LONG_ROWS",
    0x94: "LEFT_LOST",
    0x98: "RIGHT_LOST",
}
STATUS = 0x08
STATE_REGISTERS = (0xA0, 0xA4, 0xA8, 0xAC, 0xB0)


class RegisterFile:
    def __init__(self):
        self.values = {address: reset for address, (_, reset, _) in REGISTERS.items()}

    def write(self, address, data, strobe=0xF):
        if address not in REGISTERS:
            return
        name, _, mask = REGISTERS[address]
        byte_mask = 0
        for lane in range(4):
            if strobe >> lane & 1:
                byte_mask |= 0xFF << (8 * lane)
        value = (self.values[address] & ~byte_mask | data & byte_mask) & mask
        if name in LEGAL and value not in LEGAL[name]:
            return
        self.values[address] = value

    def snapshot(self):
        return {name: self.values[address] for address, (name, _, _) in REGISTERS.items()}


# pixel ingress

class Frame:
    def __init__(self, record_index):
        self.record_index = record_index
        self.rows = []
        self.short = False
        self.closed = False
        self.config = None
        self.need_init = False


class Ingress:
    def __init__(self, on_open):
        self.on_open = on_open
        self.frame = None
        self.row = None
        self.beat = 0
        self.overrun = False
        self.dropped = False
        self.frames = []
        self.counts = {"SHORT_FRAMES": 0, "DROPPED_BEATS": 0, "SHORT_ROWS": 0, "LONG_ROWS": 0}

    def _append_row(self):
        self.frame.rows.append(self.row)
        self.row = None
        self.beat = 0

    def _end_frame(self):
        self.frame.closed = True
        if len(self.frame.rows) < SIZE:
            self.frame.short = True
            self.counts["SHORT_FRAMES"] += 1
        self.frame = None

    def _end_overrun(self):
        self.overrun = False
        if len(self.frame.rows) == SIZE:
            self._end_frame()

    def _early_start(self):
        if self.overrun:
            self._end_overrun()
        elif self.row is not None:
            self.counts["SHORT_ROWS"] += 1
            self._append_row()
        if self.frame is not None:
            self._end_frame()

    def beat_in(self, record_index, pixels, tuser, tlast):
        if tuser and self.frame is not None:
            self._early_start()

        if self.frame is None:
            if not tuser:
                self.counts["DROPPED_BEATS"] += 1
                return
            self.frame = Frame(record_index)
            self.frames.append(self.frame)
            self.on_open(self.frame)

        # a row is complete at 64 beats, and the rest up to tlast is dropped
        if self.overrun:
            if not self.dropped:
                self.counts["LONG_ROWS"] += 1
            self.dropped = True
            if tlast:
                self._end_overrun()
            return

        if self.row is None:
            self.row = np.zeros(SIZE, dtype=np.int64)
        self.row[8 * self.beat:8 * self.beat + 8] = pixels
        self.beat += 1

        if tlast:
            if self.beat < BEATS:
                self.counts["SHORT_ROWS"] += 1
            self._append_row()
            if len(self.frame.rows) == SIZE:
                self._end_frame()
        elif self.beat == BEATS:
            self._append_row()
            self.overrun = True
            self.dropped = False


def record_beats(record, image):
    long_pixels = np.full(8, LONG_PIXEL, dtype=np.int64)
    for row in range(record["rows_sent"]):
        count = BEATS
        if row == record["short_row"]:
            count = record["short_beats"]
        elif row == record["long_row"]:
            count = BEATS + record["long_extra"]
        for beat in range(count):
            tuser = bool(record["tuser"]) and row == 0 and beat == 0
            tlast = beat == count - 1
            if beat < BEATS:
                pixels = image[row, 8 * beat:8 * beat + 8]
            else:
                pixels = long_pixels
            yield pixels, tuser, tlast


# scoring

EMPTY_START = 511
EMPTY_FIELD = 127


def decode_window(word, marking):
    field = word >> (16 * marking) & 0xFFFF
    start = field & 0x1FF
    width_field = field >> 9 & 0x7F
    if start == EMPTY_START and width_field == EMPTY_FIELD:
        return None
    end = start + width_field
    if end >= SIZE:
        raise ValueError("window word %08x reaches past column 511" % word)
    return start, end


def responses(column_sum, bar_width):
    margin = 32
    padded = np.zeros(SIZE + 2 * margin, dtype=np.int64)
    padded[margin:margin + SIZE] = column_sum
    prefix = np.concatenate(([0], np.cumsum(padded)))
    positions = np.arange(SIZE, dtype=np.int64)

    def box(k):
        first = positions - k // 2 + margin
        return prefix[first + k] - prefix[first]

    return 2 * box(bar_width) - box(2 * bar_width)


def score_row(column_sum, window, bar_width, threshold):
    if window is None:
        return 0, 0
    start, end = window
    response = responses(column_sum, bar_width)[start:end + 1]
    weight = np.clip(response - threshold, 0, 255)
    positions = np.arange(start, end + 1, dtype=np.int64)
    return int(weight.sum()), int((weight * positions).sum())


def powers(row):
    u = row - 256
    terms = [65536]
    for _ in range(6):
        terms.append(terms[-1] * u // 256)
    return terms


def fold(weights, moments):
    sums = {"G": [0] * 7, "H": [0] * 4, "ROWS": 0, "RMIN": 511, "RMAX": 0}
    for row in sorted(weights):
        weight = weights[row]
        moment = moments[row]
        terms = powers(row)
        for k in range(7):
            sums["G"][k] += weight * terms[k]
        for k in range(4):
            sums["H"][k] += moment * terms[k]
        if weight > 0:
            sums["ROWS"] += 1
            sums["RMIN"] = min(sums["RMIN"], row)
            sums["RMAX"] = max(sums["RMAX"], row)
    return sums


def score_frame(rows, windows, config):
    vsum = config["VSUM"]
    weights = ({}, {})
    moments = ({}, {})
    for row in range(vsum - 1, len(rows)):
        column_sum = rows[row]
        for older in range(row - vsum + 1, row):
            column_sum = column_sum + rows[older]
        for marking in (0, 1):
            window = decode_window(windows[row], marking)
            weight, moment = score_row(column_sum, window, config["BAR_WIDTH"], config["THRESHOLD"])
            weights[marking][row] = weight
            moments[marking][row] = moment
    return weights, moments


# frame sequence

def saturate(value):
    return min(value, 0xFFFF)


class Model:
    def __init__(self):
        self.registers = RegisterFile()
        self.ingress = Ingress(self._open)
        self.need_init = True
        self.restart = False
        self.state = None
        self.windows = None
        self.packets = []
        self.results = []
        self.lost = [0, 0]
        self.closed = 0
        self.status = 0

    def _open(self, frame):
        frame.config = self.registers.snapshot()
        frame.need_init = self.need_init or self.restart
        self.need_init = False
        self.restart = False

    def write(self, frame, address, data):
        if address == CONTROL:
            self.restart |= bool(data & 1)
        elif address == COUNTER_CLEAR:
            # the previous frame's loop may still count a lost marking
            if frame > 0:
                raise ValueError("counters are cleared only before the first frame")
            self.ingress.counts = dict.fromkeys(self.ingress.counts, 0)
            self.lost = [0, 0]
        else:
            self.registers.write(address, data)

    def _process(self, frame):
        result = {"frame": frame, "record": frame.record_index, "short": frame.short}
        if frame.need_init:
            self.state, self.windows = kalman.initialize(frame.config)
            result["initialized"] = True
        windows = list(self.windows)
        weights, moments = score_frame(frame.rows, windows, frame.config)
        sums = [fold(weights[m], moments[m]) for m in (0, 1)]
        result.update(windows=windows, weights=weights, moments=moments, sums=sums)
        if frame.closed:
            self.state, packet, self.windows, left_lost, right_lost = kalman.frame_loop(
                self.state, sums, frame.config, frame.short)
            self.packets.append(list(packet))
            self.lost[0] += bool(left_lost)
            self.lost[1] += bool(right_lost)
            self.closed += 1
            self.status = frame.short << 2 | bool(left_lost) << 3 | bool(right_lost) << 4
            result.update(packet=list(packet), left_lost=left_lost, right_lost=right_lost)
        result["state"] = self.state
        self.results.append(result)

    def run(self, writes, records):
        for tag, _, _ in writes:
            if tag > 0:
                before = records[tag - 1]
                if before["rows_sent"] != SIZE or not before["tuser"]:
                    raise ValueError("a write before record %d must follow a complete frame" % tag)
        done = 0
        for index, record in enumerate(records):
            for tag, address, data in writes:
                if tag == index:
                    self.write(tag, address, data)
            image = frames.draw_frame(record)
            for pixels, tuser, tlast in record_beats(record, image):
                self.ingress.beat_in(index, pixels, tuser, tlast)
            while done < len(self.ingress.frames) and self.ingress.frames[done].closed:
                self._process(self.ingress.frames[done])
                done += 1
        for frame in self.ingress.frames[done:]:
            self._process(frame)
        return self

    def register_reads(self):
        counts = dict(self.ingress.counts)
        counts["FRAME_COUNT"] = self.closed & 0xFFFF
        counts["LEFT_LOST"] = self.lost[0]
        counts["RIGHT_LOST"] = self.lost[1]
        reads = [(STATUS, self.status)]
        for address, name in COUNTERS.items():
            value = counts[name]
            reads.append((address, value if name == "FRAME_COUNT" else saturate(value)))
        last = self.packets[-1] if self.packets else [0] * 6
        for index, address in enumerate(STATE_REGISTERS):
            reads.append((address, last[index + 1]))
        return reads


def run(writes, records):
    return Model().run(writes, records)
