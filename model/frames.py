import numpy as np

MASK32 = 0xFFFFFFFF
NONE = 0xFFFFFFFF
SIZE = 512
ABSENT_A0 = -4096 << 20

FIELDS = (
    "seed", "noise_mask", "intensity", "half_width", "period", "on_len",
    "phase_left", "phase_right", "rows_sent", "tuser", "short_row",
    "short_beats", "long_row", "long_extra",
)


def make_record(**fields):
    record = {
        "seed": 1,
        "noise_mask": 0,
        "intensity": 200,
        "half_width": 2,
        "period": 0,
        "on_len": 0,
        "phase_left": 0,
        "phase_right": 0,
        "rows_sent": SIZE,
        "tuser": 1,
        "short_row": NONE,
        "short_beats": 0,
        "long_row": NONE,
        "long_extra": 0,
        "A_left": [ABSENT_A0, 0, 0, 0],
        "A_right": [ABSENT_A0, 0, 0, 0],
        "solid": 0,
    }
    for name, value in fields.items():
        if name not in record:
            raise KeyError(name)
        record[name] = value
    return record


def record_words(record):
    words = [record[name] & MASK32 for name in FIELDS]
    for side in ("A_left", "A_right"):
        for value in record[side]:
            if not -(1 << 63) <= value < (1 << 63):
                raise ValueError("coefficient outside 64 bits")
            value &= (1 << 64) - 1
            words.append(value & MASK32)
            words.append(value >> 32)
    words.append(record["solid"] & 3)
    words.append(0)
    return words


def record_from_words(words):
    if len(words) != 32:
        raise ValueError("a frame record has 32 words")
    record = {name: words[index] for index, name in enumerate(FIELDS)}
    for offset, side in ((14, "A_left"), (22, "A_right")):
        coefficients = []
        for k in range(4):
            value = words[offset + 2 * k] | (words[offset + 2 * k + 1] << 32)
            if value >> 63:
                value -= 1 << 64
            coefficients.append(value)
        record[side] = coefficients
    record["solid"] = words[30]
    return record


# bit-exact reference, one pixel at a time

def centre_column(coefficients, row):
    v = SIZE - 1 - row
    a0, a1, a2, a3 = coefficients
    return (a0 + v * (a1 + v * (a2 + v * a3))) >> 20


def marking_on(record, side, row):
    bit = 1 if side == "A_left" else 2
    if record["solid"] & bit or record["period"] == 0:
        return True
    phase = record["phase_left"] if side == "A_left" else record["phase_right"]
    return ((row + phase) & MASK32) % record["period"] < record["on_len"]


def noise_hash(seed, row, column):
    h = ((row * 0x9E3779B1) & MASK32) ^ ((column * 0x85EBCA77) & MASK32) ^ seed
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return h


def pixel(record, row, column):
    marked = False
    for side in ("A_left", "A_right"):
        if marking_on(record, side, row):
            if abs(column - centre_column(record[side], row)) <= record["half_width"]:
                marked = True
    value = noise_hash(record["seed"], row, column) & record["noise_mask"]
    if marked:
        value += record["intensity"]
    return min(255, value)


# whole frame, vectorized

def _check_range(coefficients):
    # the bench evaluates the curve in 64 bits, so no partial sum may overflow
    bound = 0
    for a in reversed(coefficients):
        bound = abs(a) + (SIZE - 1) * bound
        if bound >= 1 << 62:
            raise ValueError("coefficients overflow 64-bit evaluation")


def draw_frame(record):
    rows = np.arange(SIZE, dtype=np.uint64)[:, None]
    columns = np.arange(SIZE, dtype=np.uint64)[None, :]
    mask = np.uint64(MASK32)

    h = ((rows * np.uint64(0x9E3779B1)) & mask) ^ ((columns * np.uint64(0x85EBCA77)) & mask)
    h ^= np.uint64(record["seed"] & MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & mask
    h ^= h >> np.uint64(12)
    value = (h & np.uint64(record["noise_mask"] & MASK32)).astype(np.int64)

    marked = np.zeros((SIZE, SIZE), dtype=bool)
    column_index = np.arange(SIZE, dtype=np.int64)[None, :]
    for side in ("A_left", "A_right"):
        _check_range(record[side])
        centre = np.array([centre_column(record[side], r) for r in range(SIZE)], dtype=np.int64)
        on = np.array([marking_on(record, side, r) for r in range(SIZE)], dtype=bool)
        near = np.abs(column_index - centre[:, None]) <= record["half_width"]
        marked |= near & on[:, None]

    value = value + np.where(marked, record["intensity"], 0)
    return np.minimum(value, 255)


# drive simulation

class Geometry:
    """Bird's-eye scale of the test frames.

    Row 511 lies at the vehicle and row 0 at 511 row steps ahead. The tracker
    state is the lane in columns as a cubic in z = (511 - r) / 256, centred
    on column 256, so these scales also fix its travel and yaw gains.
    """

    def __init__(self, metres_per_column=0.02, metres_per_row=0.1, frame_period=1 / 30):
        self.metres_per_column = metres_per_column
        self.metres_per_row = metres_per_row
        self.frame_period = frame_period

    def travel_gain(self):
        # z units per frame for 1 m/s, Q32
        return self.frame_period / (256 * self.metres_per_row)

    def yaw_gain(self):
        # heading columns per z unit for 1 rad/s over one frame, Q20
        return self.frame_period * 256 * self.metres_per_row / self.metres_per_column

    def state(self, road):
        span = 256 * self.metres_per_row
        return [
            -road.offset / self.metres_per_column,
            road.heading * span / self.metres_per_column,
            road.curvature / 2 * span ** 2 / self.metres_per_column,
            road.curv_rate * span ** 3 / self.metres_per_column,
            road.width / self.metres_per_column,
        ]

    def coefficients(self, road, side):
        # column at v = 511 - r, expanded in v and scaled by 2^20
        offset, heading, curvature, curv_rate, width = self.state(road)
        terms = [256 + offset + side * width / 2, heading, curvature, curv_rate / 6]
        return [int(round(value / 256 ** k * (1 << 20))) for k, value in enumerate(terms)]


class Road:
    """Lane in metres in the vehicle frame, lateral positions growing to the right.

    The lane centre at distance d ahead lies at -offset + heading * d +
    curvature * d^2 / 2 + curv_rate * d^3 / 6, and each marking half a width
    to either side of it. A positive yaw rate turns the vehicle to the left.
    """

    def __init__(self, offset=0.0, heading=0.0, curvature=0.0, curv_rate=0.0, width=3.6):
        self.offset = offset
        self.heading = heading
        self.curvature = curvature
        self.curv_rate = curv_rate
        self.width = width

    def advance(self, speed, yaw_rate, period, steps=200):
        step = period / steps
        for _ in range(steps):
            self.offset -= speed * self.heading * step
            self.heading += (speed * self.curvature + yaw_rate) * step
            self.curvature += speed * self.curv_rate * step


def drive(road, frames_count, speed, yaw_rate, geometry):
    """Tracker-unit truth and marking coefficients of each frame."""
    states = []
    coefficients = []
    for _ in range(frames_count):
        states.append(geometry.state(road))
        coefficients.append((geometry.coefficients(road, -1), geometry.coefficients(road, 1)))
        road.advance(speed, yaw_rate, geometry.frame_period)
    return states, coefficients
