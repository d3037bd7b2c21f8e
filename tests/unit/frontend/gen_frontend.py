#!/usr/bin/env python3
"""Stimulus and expected chunk stream for the front-end unit testbench.

The pixel stream is framed here by the rules of the specification, section
"Pixel stream framing", and the chunk stream follows "Reads for one window".
Usage: gen_frontend.py SCENARIO OUTDIR
"""

import os
import sys

import numpy as np

COLUMNS = 512
BEATS = 64
MARGIN = 64


def make_rows(rng, count):
    return rng.integers(0, 256, size=(count, COLUMNS), dtype=np.int64)


class Stream:
    """Beats as (data, last, user), built row by row."""

    def __init__(self, rng):
        self.rng = rng
        self.beats = []

    def row(self, pixels, beats=BEATS, user=False, last=True, cut=None):
        # beats past 64 repeat random data; cut stops the row before a beat
        for b in range(beats):
            if cut is not None and b == cut:
                return
            if b < BEATS:
                chunk = pixels[8 * b:8 * b + 8]
            else:
                chunk = self.rng.integers(0, 256, size=8)
            data = int.from_bytes(bytes(int(v) for v in chunk), "little")
            is_last = last and b == beats - 1
            self.beats.append((data, is_last, user and b == 0))

    def frame(self, rows, user=True, special=None, cut=None):
        special = special or {}
        for r in range(rows.shape[0]):
            if cut is not None and r == cut[0]:
                self.row(rows[r], cut=cut[1])
                return
            kind = special.get(r)
            first = user and r == 0
            if kind is None:
                self.row(rows[r], user=first)
            else:
                self.row(rows[r], beats=kind[0], user=first, last=kind[1])

    def junk(self, count):
        for _ in range(count):
            data = int(self.rng.integers(0, 2**63))
            self.beats.append((data, False, False))


def frame_stream(beats):
    """Framing reference: frames as arrays of rows, and event counts."""
    counts = dict(short_frames=0, dropped=0, short_rows=0, long_rows=0)
    frames = []
    rows = None
    row = []
    in_frame = False
    long_drop = False
    long_counted = False

    def commit():
        nonlocal in_frame, row
        if len(row) < BEATS:
            row.extend([0] * (BEATS - len(row)))
        pixels = []
        for value in row:
            pixels.extend(value.to_bytes(8, "little"))
        rows.append(pixels)
        row = []
        if len(rows) == 512:
            in_frame = False

    for data, last, user in beats:
        if user:
            if in_frame and row:
                counts["short_rows"] += 1
                commit()
            if in_frame:
                counts["short_frames"] += 1
            rows = []
            frames.append(rows)
            in_frame = True
            long_drop = False
            row = [data]
            if last:
                counts["short_rows"] += 1
                commit()
        elif long_drop:
            if not long_counted:
                counts["long_rows"] += 1
                long_counted = True
            if last:
                long_drop = False
        elif not in_frame:
            counts["dropped"] += 1
        else:
            row.append(data)
            if last and len(row) < BEATS:
                counts["short_rows"] += 1
                commit()
            elif len(row) == BEATS:
                if not last:
                    long_drop = True
                    long_counted = False
                commit()
    return [np.array(f, dtype=np.int64) for f in frames], counts


def window_word(rng):
    """One table word, clamped as the window writer does."""
    fields = []
    for _ in range(2):
        pick = rng.integers(0, 16)
        if pick == 0:
            start, width = 511, 128
        elif pick == 1:
            start, width = 0, 128
        elif pick == 2:
            width = int(rng.integers(1, 129))
            start = 512 - width
        elif pick == 3:
            start, width = int(rng.integers(0, 4)), int(rng.integers(1, 40))
        else:
            width = int(rng.integers(1, 129))
            start = int(rng.integers(0, 513 - width))
        fields.append((start, width))
    (ls, lw), (rs, rw) = fields
    return ls | ((lw - 1) << 9) | (rs << 16) | ((rw - 1) << 25)


def chunk_records(frame, windows, vsum):
    records = []
    n = frame.shape[0]
    for r in range(vsum - 1, n):
        sums = np.zeros(COLUMNS + 3 * MARGIN + 256, dtype=np.int64)
        sums[MARGIN:MARGIN + COLUMNS] = frame[r - vsum + 1:r + 1].sum(axis=0)
        word = windows[r]
        for marking in range(2):
            field = (word >> (16 * marking)) & 0xFFFF
            start = field & 0x1FF
            width_m1 = field >> 9
            empty = int(start == 511 and width_m1 == 127)
            end = min(start + width_m1, 511)
            base = 4 * (start // 4) - 16
            # words wholly beyond the window's end plus 16 columns are not read
            last_word = end // 4 + 4
            for k in range(6):
                first = base + 32 * k
                value = 0
                for i, s in enumerate(sums[first + MARGIN:first + MARGIN + 32]):
                    if (first + i) // 4 <= last_word:
                        value |= int(s) << (10 * i)
                value |= empty << 320
                value |= end << 321
                value |= start << 330
                value |= (first & 0x7FF) << 339
                value |= k << 350
                value |= marking << 353
                value |= r << 354
                records.append(value)
    return records


def scenario(name, rng):
    stream = Stream(rng)
    opts = dict(vsum=4, valid_gaps=0, ready_random=0, loop_delay=200)
    plan = None
    if name == "framing":
        stream.junk(5)
        stream.frame(make_rows(rng, 512), special={5: (40, True), 7: (70, True), 9: (67, True)})
        stream.frame(make_rows(rng, 512), cut=(300, 0))
        stream.frame(make_rows(rng, 512), cut=(100, 20))
        stream.frame(make_rows(rng, 512), special={511: (66, False)})
        stream.row(make_rows(rng, 1)[0])
        stream.frame(make_rows(rng, 512), user=False)
        stream.frame(make_rows(rng, 512), special={0: (1, True), 200: (64, False)})
        stream.frame(make_rows(rng, 512))
    elif name in ("rate", "rate16"):
        opts["loop_delay"] = 2200
        opts["ready_random"] = 2 if name == "rate16" else 0
        for _ in range(3):
            stream.frame(make_rows(rng, 512))
    elif name in ("vsum1", "vsum2"):
        opts["vsum"] = 1 if name == "vsum1" else 2
        opts["valid_gaps"] = 1
        opts["ready_random"] = 1
        stream.frame(make_rows(rng, 512), cut=(400, 7))
        stream.frame(make_rows(rng, 512))
    elif name == "mbist":
        # BIST in row 200 of the second frame, which is then lost, and a
        # restart in row 100 of the third; the last frame runs on the
        # windows of the initialization that the restart asks for
        stream.frame(make_rows(rng, 512))
        opts["mbist_at"] = len(stream.beats) + 200 * BEATS
        stream.frame(make_rows(rng, 512))
        opts["restart_at"] = len(stream.beats) + 100 * BEATS
        stream.frame(make_rows(rng, 512))
        stream.frame(make_rows(rng, 512))
        opts["skip_frame"] = 1
        opts["inits"] = 3
        opts["dropped"] = -1
        plan = [(0, 0), (2, 2), (3, 4)]
    elif name == "restart_open":
        # RESTART in the two clk cycles up to the open of the second frame,
        # which waits in the band for the first frame's loop; one of the
        # second and third opens initializes, so the second frame reads
        # the same windows either way
        opts["vsum"] = 2
        stream.frame(make_rows(rng, 3))
        stream.frame(make_rows(rng, 3))
        stream.frame(make_rows(rng, 512))
        opts["restart_after_loop"] = 1
        opts["inits"] = 2
        opts["alike"] = (1, 2)
        plan = [(0, 0), (1, 2), (2, 3)]
    elif name == "backpressure":
        opts["valid_gaps"] = 1
        opts["ready_random"] = 1
        stream.frame(make_rows(rng, 512), special={3: (2, True)})
        stream.frame(make_rows(rng, 512))
    else:
        raise SystemExit(f"unknown scenario {name}")
    return stream.beats, opts, plan


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gen_frontend.py SCENARIO OUTDIR")
    name, outdir = sys.argv[1], sys.argv[2]
    os.makedirs(outdir, exist_ok=True)
    seed = sum(ord(c) for c in name)
    rng = np.random.default_rng(seed)
    beats, opts, plan = scenario(name, rng)
    frames, counts = frame_stream(beats)
    vsum = opts["vsum"]
    if plan is None:
        plan = [(f, f) for f in range(len(frames))]
    if "dropped" in opts:
        counts["dropped"] = opts.pop("dropped")
    alike = opts.pop("alike", None)

    # table set k is written by the k-th loop, the initialization being 0
    loops = plan[-1][1] + 2
    tables = [[window_word(rng) for _ in range(512)] for _ in range(loops)]
    if alike is not None:
        tables[alike[1]] = list(tables[alike[0]])

    records = []
    short_mask = 0
    frame_chunks = []
    for n, (f, t) in enumerate(plan):
        records.extend(chunk_records(frames[f], tables[t], vsum))
        frame_chunks.append(len(records))
        if frames[f].shape[0] < 512:
            short_mask |= 1 << n
    frames = [frames[f] for f, _ in plan]

    with open(os.path.join(outdir, "stim.hex"), "w") as out:
        for data, last, user in beats:
            out.write(f"{(int(user) << 65) | (int(last) << 64) | data:017x}\n")
        out.write("f" * 17 + "\n")
    with open(os.path.join(outdir, "windows.hex"), "w") as out:
        for table in tables:
            for word in table:
                out.write(f"{word:08x}\n")
        out.write("f" * 8 + "\n")
    with open(os.path.join(outdir, "chunks.hex"), "w") as out:
        for value in records:
            out.write(f"{value:091x}\n")
        out.write("f" * 91 + "\n")

    args = [f"+beats={len(beats)}", f"+chunks={len(records)}", f"+frames={len(frames)}",
            f"+windows={loops * 512}", f"+short_mask={short_mask}",
            f"+short_frames={counts['short_frames']}", f"+dropped={counts['dropped']}",
            f"+short_rows={counts['short_rows']}", f"+long_rows={counts['long_rows']}",
            f"+seed={seed}"]
    args += [f"+fc{f}={n}" for f, n in enumerate(frame_chunks[:8])]
    args += [f"+{k}={v}" for k, v in opts.items()]
    with open(os.path.join(outdir, "args.txt"), "w") as out:
        out.write(" ".join(args) + "\n")
    rows = ", ".join(str(f.shape[0]) for f in frames)
    print(f"{name}: {len(beats)} beats, frames of {rows} rows, {len(records)} chunks, {counts}")


if __name__ == "__main__":
    main()
