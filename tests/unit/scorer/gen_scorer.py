#!/usr/bin/env python3
"""Chunk stream and expected results for the scorer and accumulator testbench.

The scoring follows the specification, sections "Column sums and the matched
filter" and "Normal equations"; the chunks follow "Reads for one window".
Usage: gen_scorer.py SEED OUTFILE
"""

import random
import sys

COLUMNS = 512
EMPTY_START = 511


def box(columns, x, k):
    first = x - k // 2
    return sum(columns[j] for j in range(first, first + k) if 0 <= j < COLUMNS)


def score(columns, window, bar_width, threshold):
    if window is None:
        return 0, 0
    start, end = window
    weight_sum = 0
    moment = 0
    for x in range(start, end + 1):
        response = 2 * box(columns, x, bar_width) - box(columns, x, 2 * bar_width)
        if response > threshold:
            weight = min(response - threshold, 255)
            weight_sum += weight
            moment += weight * x
    return weight_sum, moment


def powers(row):
    u = row - 256
    terms = [65536]
    for _ in range(6):
        terms.append(terms[-1] * u >> 8)
    return terms


class Sums:
    def __init__(self):
        self.g = [[0] * 7 for _ in range(2)]
        self.h = [[0] * 4 for _ in range(2)]
        self.rows = [0, 0]
        self.first = [511, 511]
        self.last = [0, 0]

    def fold(self, marking, row, weight, moment):
        terms = powers(row)
        for k in range(7):
            self.g[marking][k] += weight * terms[k]
        for k in range(4):
            self.h[marking][k] += moment * terms[k]
        if weight > 0:
            if self.rows[marking] == 0:
                self.first[marking] = row
            self.rows[marking] += 1
            self.last[marking] = row

    def items(self):
        for marking in range(2):
            values = self.g[marking] + self.h[marking]
            values += [self.rows[marking], self.first[marking], self.last[marking], 0, 0]
            for item, value in enumerate(values):
                yield 16 * marking + item, value & (2**64 - 1)


def chunks(columns, window):
    start = EMPTY_START if window is None else window[0]
    base = 4 * (start // 4) - 16
    for index in range(6):
        first = base + 32 * index
        word = 0
        for i in range(32):
            column = first + i
            value = columns[column] if 0 <= column < COLUMNS else 0
            word |= value << (10 * i)
        yield index, first & 0x7FF, word


def make_columns(rng, windows, bar_width, level):
    columns = [rng.randrange(0, level) for _ in range(COLUMNS)]
    for window in windows:
        if window is None:
            continue
        start, end = window
        for _ in range(rng.randrange(1, 4)):
            centre = rng.randrange(start - 8, end + 9)
            width = max(1, bar_width + rng.randrange(-2, 3))
            height = rng.randrange(100, 1021 - level)
            for j in range(centre - width // 2, centre - width // 2 + width):
                if 0 <= j < COLUMNS:
                    columns[j] = min(1020, columns[j] + height)
    if rng.random() < 0.1:
        columns = [1020 if (j // bar_width) % 2 else 0 for j in range(COLUMNS)]
    return columns


def random_window(rng, kind):
    if kind == "empty" or rng.random() < 0.05:
        return None
    if kind == "left_edge":
        start = rng.randrange(0, 4)
        return start, min(511, start + rng.randrange(0, 128))
    if kind == "right_edge":
        end = rng.randrange(505, 512)
        return max(0, end - rng.randrange(0, 128)), end
    if kind == "full":
        start = rng.randrange(0, 385)
        return start, start + 127
    start = rng.randrange(0, 512)
    return start, min(511, start + rng.randrange(0, 128))


def frame(rng, out, bar_width, threshold, gap, kinds, count, abort=None, pace=None):
    out.append("1 %d %d %d" % (bar_width, threshold, gap))
    if pace is not None:
        # chunk spacing, shortest row and row period limit, in clk cycles
        out.append("8 %d %d %d" % pace)
    if abort is not None:
        # row results before the abort are not checked
        out.append("7")
    rows = sorted(rng.sample(range(512), count))
    if rng.random() < 0.5:
        rows = sorted(set(rows) | {0, 511})
    sums = Sums()
    expected = []
    stream = []
    level = rng.choice([16, 64, 300])
    for number, row in enumerate(rows):
        windows = [random_window(rng, rng.choice(kinds)) for _ in range(2)]
        columns = make_columns(rng, windows, bar_width, level)
        for marking, window in enumerate(windows):
            weight, moment = score(columns, window, bar_width, min(threshold, 0xFFFF))
            assert weight < 2**15 and moment < 2**24
            expected.append("2 %d %d %d %d" % (marking, row, weight, moment))
            sums.fold(marking, row, weight, moment)
            start, end = window if window is not None else (EMPTY_START, EMPTY_START)
            for index, base, word in chunks(columns, window):
                stream.append("3 %d %d %d %d %d %d %d %080x" % (
                    index, marking, base, row, start, end, window is None, word))
        if abort is not None and number == abort:
            out.extend(stream[:rng.randrange(1, len(stream))])
            out.append("6 %d" % rng.randrange(2, 30))
            return
    out.extend(expected)
    out.extend(stream)
    out.append("4")
    for select, value in sums.items():
        out.append("5 %d %016x" % (select, value))


def main():
    seed = int(sys.argv[1])
    rng = random.Random(seed)
    out = []
    frame(rng, out, 2, 40, 0, ["left_edge", "right_edge"], 24)
    frame(rng, out, 7, 150, 3, ["full"], 16)
    frame(rng, out, 16, 500, 0, ["full", "empty", "any"], 16)
    frame(rng, out, 16, 0, 1, ["left_edge", "right_edge", "full"], 12)
    frame(rng, out, 9, 20000, 0, ["any"], 6)
    frame(rng, out, 5, 80, 0, ["any"], 10, abort=4)
    frame(rng, out, 3, 60, 0, ["any", "left_edge"], 12)
    # sustained rows: VSUM 1 (12 read and 16 write cycles a row), then VSUM 4 (48 and 16)
    frame(rng, out, 6, 100, 0, ["any", "full"], 64, pace=(1, 28, 80))
    frame(rng, out, 11, 300, 0, ["any", "full"], 32, pace=(4, 64, 80))
    for _ in range(4):
        bar_width = rng.randrange(2, 17)
        frame(rng, out, bar_width, rng.randrange(0, 3000), rng.choice([0, 0, 1, 3, -1]),
              ["any", "full", "left_edge", "right_edge", "empty"], 20)
    out.append("9")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
