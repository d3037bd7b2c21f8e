import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import kalman  # noqa: E402
import kalman_asm  # noqa: E402
import kalman_drive  # noqa: E402
import limit_cases  # noqa: E402

PORTS = ["KAL_TRAVEL", "KAL_YAW_GAIN", "KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV",
         "KAL_Q_RATE", "KAL_Q_WIDTH", "KAL_SIGMA2", "KAL_PIVOT_FLOOR", "KAL_MIN_ROWS",
         "KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV", "KAL_P0_RATE", "KAL_P0_WIDTH",
         "KAL_P_LIMIT", "SPEED", "YAW_RATE", "INIT_OFFSET", "INIT_HEADING", "INIT_CURVATURE",
         "INIT_CURV_RATE", "INIT_WIDTH", "WINDOW_HALF"]

# first packet word of a record
PACKET = 3 + len(PORTS) + 32

# loop flags in the record
STALL_PACKET = 1
ABORT_BIST = 2


def record(cfg, init, short, sums, packet, windows, lost, flags):
    words = [int(init), int(short), flags]
    words += [cfg[name] & 0xFFFFFFFF for name in PORTS]
    items = kalman.accumulator_items(sums) if sums is not None else [[0] * 16, [0] * 16]
    for marking in (0, 1):
        words += [v & 0xFFFFFFFFFFFFFFFF for v in items[marking]]
    words += list(packet) if packet is not None else [0] * 6
    words += [int(lost[0]), int(lost[1])]
    words += list(windows)
    return words


# a road at offset 0 after a covariance reload must give an offset near 0
def expect_road(words, what):
    offset = kalman.packet_state(words[PACKET:PACKET + 6])["offset"]
    if abs(offset) > 0.1:
        raise SystemExit("%s past 128 col² not reloaded, offset %.2f" % (what, offset))


def scenario():
    rng = np.random.default_rng(7)
    cfg = kalman.default_config()
    cfg.update(SPEED=30 * 256, YAW_RATE=int(0.02 * 4096) & 0xFFFF,
               INIT_OFFSET=int(-3.0 * 65536) & 0xFFFFFFFF, INIT_WIDTH=96 << 16,
               INIT_HEADING=int(0.01 * 2 ** 24), WINDOW_HALF=24)
    road = kalman_drive.Road([-2.0, 3.0, 4.0, -1.0, 100.0], rng)
    records = []

    state, windows = kalman.initialize(cfg)
    records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))

    def update(cfg, sums, short=False, flags=0):
        nonlocal state
        state, packet, windows, left, right = kalman.frame_loop(state, sums, cfg, short)
        records.append(record(cfg, False, short, sums, packet, windows, (left, right), flags))

    for _ in range(3):
        update(cfg, kalman_drive.frame_sums(road.step(cfg), rng))

    # left marking lost
    sums = kalman_drive.frame_sums(road.step(cfg), rng)
    sums[0] = kalman_drive.empty_sums()
    update(cfg, sums)

    # short frame with a 64-row dash on the right
    sums = kalman_drive.frame_sums(road.step(cfg), rng, left_rows=range(1, 300),
                                   right_rows=range(400, 464))
    update(cfg, sums, short=True)

    # held packet ready, wider windows from a new setting
    cfg = dict(cfg, WINDOW_HALF=64, YAW_RATE=int(-0.05 * 4096) & 0xFFFF)
    update(cfg, kalman_drive.frame_sums(road.step(cfg), rng), flags=STALL_PACKET)

    # covariance limit forces the initial covariance back
    cfg = dict(cfg, KAL_P_LIMIT=0x0000_0100)
    update(cfg, kalman_drive.frame_sums(road.step(cfg), rng))
    cfg = dict(cfg, KAL_P_LIMIT=0x1000_0000)

    # a memory BIST run aborts a loop, then initialization and two updates
    records.append(record(cfg, False, False, kalman_drive.frame_sums(road.step(cfg), rng), None,
                          [0] * 512, (0, 0), ABORT_BIST))
    cfg = dict(cfg, INIT_OFFSET=int(5.5 * 65536), INIT_CURV_RATE=int(-2e-7 * 2 ** 40) & 0xFFFFFFFF,
               WINDOW_HALF=1)
    state, windows = kalman.initialize(cfg)
    records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
    cfg = dict(cfg, WINDOW_HALF=40)
    for _ in range(2):
        update(cfg, kalman_drive.frame_sums(road.step(cfg), rng))

    # right marking outside the image, left one crossing the left edge
    cfg = dict(cfg, SPEED=0, YAW_RATE=0, INIT_OFFSET=int(-20.0 * 65536) & 0xFFFFFFFF,
               INIT_WIDTH=480 << 16, INIT_HEADING=int(-0.2 * 2 ** 24) & 0xFFFFFFFF,
               INIT_CURV_RATE=0, WINDOW_HALF=64)
    state, windows = kalman.initialize(cfg)
    records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
    edge = kalman_drive.Road([-20.0, -51.2, 0.0, 0.0, 480.0], rng, 0.0, 0.0)
    update(cfg, kalman_drive.frame_sums(edge.state, rng, noise=0.2))

    # covariance shear past 128 col² in the second prediction at the top travel
    cfg = dict(kalman.default_config(), SPEED=0xFFFF, KAL_TRAVEL=0x7FFF_FFFF,
               INIT_OFFSET=3 << 16, KAL_P0_OFFSET=0x2D46_4000, KAL_P0_HEADING=0x2D46_4000,
               KAL_P0_CURV=0x2D46_4000, KAL_P0_RATE=0x0B51_9000, KAL_P0_WIDTH=0x2D46_4000)
    state, windows = kalman.initialize(cfg)
    records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
    empty = [kalman_drive.empty_sums(), kalman_drive.empty_sums()]
    update(cfg, empty, short=True)
    road = kalman_drive.Road([0.0, 0.0, 0.0, 0.0, 100.0], rng, 0.0, 0.0)
    update(cfg, kalman_drive.frame_sums(road.state, rng, noise=0.3))
    expect_road(records[-1], "covariance shear")

    # process noise past 128 col² on every diagonal term
    cfg = dict(cfg, SPEED=30 * 256, KAL_TRAVEL=0x0055_5555, KAL_P_LIMIT=0x6400_0000,
               KAL_Q_OFFSET=0x7F00_0000, KAL_Q_HEADING=0x7F00_0000, KAL_Q_CURV=0x7F00_0000,
               KAL_Q_RATE=0x7F00_0000, KAL_Q_WIDTH=0x7F00_0000)
    state, windows = kalman.initialize(cfg)
    records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
    update(cfg, kalman_drive.frame_sums(road.state, rng, noise=0.3))
    expect_road(records[-1], "process noise")

    # and past the top limit
    cfg = dict(cfg, KAL_P_LIMIT=0x7FFF_FFFF, KAL_Q_HEADING=0x0000_A3D7, KAL_Q_CURV=0x0002_8F5C,
               KAL_Q_RATE=0x0000_A3D7, KAL_Q_WIDTH=0x0000_068E, KAL_Q_OFFSET=0x7000_0000)
    state, windows = kalman.initialize(cfg)
    records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
    update(cfg, kalman_drive.frame_sums(road.state, rng, noise=0.3))
    expect_road(records[-1], "process noise")

    # state shears past 32,768 columns, both ways
    for offset, heading in ((0x4EC7_B89B, 0x7FFF_FFFF), (-0x4EC7_B89B, -0x8000_0000)):
        cfg = dict(kalman.default_config(), SPEED=0xFFFF, KAL_TRAVEL=0x7FFF_FFFF,
                   INIT_OFFSET=offset & 0xFFFFFFFF, INIT_HEADING=heading & 0xFFFFFFFF)
        state, windows = kalman.initialize(cfg)
        records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
        update(cfg, empty)
        word = records[-1][PACKET + 1]
        if word != (0x7FFF_FFFF if offset > 0 else 0x8000_0000):
            raise SystemExit("offset shear not saturated, packet word %08x" % word)

    # covariance terms just below 128 col², whose products pass 2^63 on the way
    for case in (limit_cases.FIRST, limit_cases.SECOND):
        cfg = dict(kalman.default_config(), **case["settings"])
        state, windows = kalman.initialize(cfg)
        records.append(record(cfg, True, False, None, None, windows, (0, 0), 0))
        update(cfg, limit_cases.frame_sums(case))
        if records[-1][PACKET + 1:PACKET + 6] != case["packet"]:
            raise SystemExit("covariance near 128 col², packet %s" % records[-1][PACKET + 1:PACKET + 6])
    return records


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    records = scenario()
    with open(os.path.join(out, "vectors.hex"), "w") as handle:
        handle.write("%016x\n" % len(records))
        for words in records:
            for word in words:
                handle.write("%016x\n" % word)
    print("loops %d, words per loop %d, microprogram %d words" % (
        len(records), len(records[0]), len(kalman_asm.build()[0])))


if __name__ == "__main__":
    main()
