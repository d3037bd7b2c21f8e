import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kalman  # noqa: E402
import kalman_asm  # noqa: E402
import kalman_drive  # noqa: E402
import limit_cases  # noqa: E402

# truth random walk per frame in normalized units: offset, heading, curvature, rate, width
WALK = np.array([0.02, 0.02, 0.05, 0.02, 0.01])
NOISE = 0.5
WEIGHT = 400


def drive_config():
    cfg = kalman.default_config()
    names = ["KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV", "KAL_Q_RATE", "KAL_Q_WIDTH"]
    for name, walk in zip(names, WALK):
        cfg[name] = int(round(walk * walk * 2 ** 24))
    cfg["KAL_SIGMA2"] = int(round(NOISE * NOISE * WEIGHT * 256))
    cfg.update(SPEED=35 * 256, YAW_RATE=int(0.01 * 4096), INIT_WIDTH=100 << 16)
    return cfg


def drive(seed, frames):
    rng = np.random.default_rng(seed)
    cfg = drive_config()
    start = kalman.cfg_float(cfg)
    truth = start["init"] + rng.normal(0.0, 1.0, 5) * np.sqrt(start["p0"])
    state, _ = kalman.initialize(cfg)
    reference = kalman.Reference(cfg)
    rows = []
    for frame in range(frames):
        c = kalman.cfg_float(cfg)
        truth = kalman.transition(c["delta"]) @ truth
        truth[1] += c["yaw"]
        truth = truth + rng.normal(0.0, 1.0, 5) * WALK
        sums = kalman_drive.frame_sums(truth, rng, noise=NOISE, weight=WEIGHT)
        state, packet, _, left, right = kalman.frame_loop(state, sums, cfg, False)
        lost = reference.frame(sums, cfg)
        x = kalman.state_vector(state)
        p = kalman.covariance(state)
        error = truth - x
        rows.append({
            "frame": frame,
            "lost": (left, right),
            "reference_lost": tuple(lost),
            "error": error,
            "nees": float(error @ np.linalg.solve(p, error)),
            "reference_nees": float((truth - reference.x) @ np.linalg.solve(reference.p, truth - reference.x)),
            "difference": x - reference.x,
            "sigma": np.sqrt(np.diag(p)),
            "packet": packet,
        })
    return rows


def test_tracks_and_is_consistent():
    runs = [drive(seed, 80) for seed in range(4)]
    settled = [row for rows in runs for row in rows[10:]]
    assert all(row["lost"] == row["reference_lost"] for rows in runs for row in rows)
    nees = np.mean([row["nees"] for row in settled])
    reference_nees = np.mean([row["reference_nees"] for row in settled])
    # 95% band of the mean of chi-square with 5 degrees of freedom over len(settled) samples
    count = len(settled)
    band = 1.96 * np.sqrt(2 * 5 / count)
    print("mean NEES fixed %.3f float %.3f over %d frames, band %.2f to %.2f" % (
        nees, reference_nees, count, 5 - 5 * band, 5 + 5 * band))
    assert abs(nees - 5) < 5 * band
    assert abs(reference_nees - 5) < 5 * band
    offset_error = np.sqrt(np.mean([row["error"][0] ** 2 for row in settled]))
    assert offset_error < 0.2
    for row in settled:
        assert np.all(np.abs(row["difference"]) < 0.25 * row["sigma"] + 1e-3)


def test_lost_marking_and_short_dash():
    rng = np.random.default_rng(3)
    cfg = drive_config()
    state, _ = kalman.initialize(cfg)
    truth = kalman.cfg_float(cfg)["init"]
    sums = kalman_drive.frame_sums(truth, rng)
    sums[0] = kalman_drive.empty_sums()
    state, packet, _, left, right = kalman.frame_loop(state, sums, cfg, True)
    assert (left, right) == (True, False)
    assert packet[0] >> 16 == 0b011
    sums = kalman_drive.frame_sums(truth, rng, right_rows=range(400, 464))
    state, packet, _, left, right = kalman.frame_loop(state, sums, cfg, False)
    assert (left, right) == (False, True)
    assert packet[0] >> 16 == 0b100
    assert packet[0] & 0xFFFF == 2


def test_covariance_limit():
    cfg = drive_config()
    cfg["KAL_P_LIMIT"] = 0x4000_0000
    state, _ = kalman.initialize(cfg)
    empty = [kalman_drive.empty_sums(), kalman_drive.empty_sums()]
    cfg["SPEED"] = 40 * 256
    for _ in range(400):
        state, _, _, _, _ = kalman.frame_loop(state, empty, cfg, False)
        assert np.all(np.diag(kalman.covariance(state)) <= 64.0)


def straight_road(seed):
    rng = np.random.default_rng(seed)
    return kalman_drive.frame_sums(np.array([0.0, 0.0, 0.0, 0.0, 100.0]), rng, noise=0.3)


def both_lost():
    return [kalman_drive.empty_sums(), kalman_drive.empty_sums()]


def check_reload_and_road(state, reference, cfg, seed):
    # a loop with both markings lost leaves the predicted covariance, then a road at offset 0
    held, _, _, _, _ = kalman.frame_loop(state, both_lost(), cfg, False)
    held_reference = copy.deepcopy(reference)
    held_reference.frame(both_lost(), cfg)
    assert np.allclose(held_reference.p, np.diag(kalman.cfg_float(cfg)["p0"]))
    assert np.allclose(kalman.covariance(held), held_reference.p, rtol=0, atol=1e-9), np.diag(kalman.covariance(held))
    sums = straight_road(seed)
    state, _, _, left, right = kalman.frame_loop(state, sums, cfg, False)
    reference.frame(sums, cfg)
    x = kalman.state_vector(state)
    sigma = np.sqrt(np.diag(kalman.covariance(state)))
    assert (left, right) == (False, False)
    assert abs(x[0]) < 0.1, x
    assert np.all(np.abs(x - reference.x) < 0.25 * sigma + 1e-3), (x, reference.x)


def test_covariance_shear_past_128():
    cfg = kalman.default_config()
    for name in ("KAL_P0_OFFSET", "KAL_P0_HEADING", "KAL_P0_CURV", "KAL_P0_WIDTH"):
        cfg[name] = 0x2D46_4000
    cfg.update(KAL_P0_RATE=0x0B51_9000, SPEED=0xFFFF, KAL_TRAVEL=0x7FFF_FFFF,
               INIT_OFFSET=3 << 16, INIT_WIDTH=0x0064_0000)
    state, _ = kalman.initialize(cfg)
    reference = kalman.Reference(cfg)

    # the first prediction stays below the limit, the second passes 128 col²
    state, _, _, left, right = kalman.frame_loop(state, both_lost(), cfg, True)
    reference.frame(both_lost(), cfg)
    assert (left, right) == (True, True)
    assert 96 < np.max(np.diag(kalman.covariance(state))) < kalman.cfg_float(cfg)["limit"]
    check_reload_and_road(state, reference, cfg, 5)


def test_process_noise_past_128():
    cfg = drive_config()
    cfg.update(INIT_OFFSET=3 << 16, KAL_P_LIMIT=0x6400_0000)
    for name in ("KAL_Q_OFFSET", "KAL_Q_HEADING", "KAL_Q_CURV", "KAL_Q_RATE", "KAL_Q_WIDTH"):
        cfg[name] = 0x7F00_0000
    state, _ = kalman.initialize(cfg)
    check_reload_and_road(state, kalman.Reference(cfg), cfg, 6)


def test_process_noise_past_top_limit():
    cfg = drive_config()
    cfg.update(INIT_OFFSET=3 << 16, KAL_P_LIMIT=0x7FFF_FFFF, KAL_Q_OFFSET=0x7000_0000)
    state, _ = kalman.initialize(cfg)
    check_reload_and_road(state, kalman.Reference(cfg), cfg, 6)


def test_state_shear_saturates():
    for offset, heading, expected in ((0x4EC7_B89B, 0x7FFF_FFFF, 0x7FFF_FFFF),
                                      (-0x4EC7_B89B, -0x8000_0000, 0x8000_0000)):
        cfg = kalman.default_config()
        cfg.update(SPEED=0xFFFF, KAL_TRAVEL=0x7FFF_FFFF, INIT_OFFSET=offset & 0xFFFFFFFF,
                   INIT_HEADING=heading & 0xFFFFFFFF)
        state, _ = kalman.initialize(cfg)
        reference = kalman.Reference(cfg)
        state, packet, _, _, _ = kalman.frame_loop(state, both_lost(), cfg, False)
        reference.frame(both_lost(), cfg)
        assert abs(reference.x[0]) > 32768
        assert np.sign(reference.x[0]) == np.sign(offset)
        assert packet[1] == expected, hex(packet[1])
        assert (state.memory[kalman_asm.X_WORD[0]] >> 32) & 0xFFFFFFFF == expected


def first_packet(settings, sums):
    cfg = dict(kalman.default_config(), **settings)
    state, _ = kalman.initialize(cfg)
    _, packet, _, _, _ = kalman.frame_loop(state, sums, cfg, False)
    return [word & 0xFFFFFFFF for word in packet[1:6]]


def test_covariance_near_128_is_exact():
    for case in (limit_cases.FIRST, limit_cases.SECOND):
        sums = limit_cases.frame_sums(case)
        assert first_packet(case["settings"], sums) == case["packet"]
    second = limit_cases.SECOND
    settings = dict(second["settings"], KAL_P_LIMIT=0)
    assert first_packet(settings, limit_cases.frame_sums(second)) == second["packet"]

    # one curvature variance near the top, the others small
    settings = dict(second["settings"], KAL_P0_OFFSET=0x0001_0000, KAL_P0_HEADING=0x0001_0000,
                    KAL_P0_CURV=0x7FFF_0000, KAL_P0_RATE=0x0001_0000, KAL_P0_WIDTH=0x0001_0000)
    packet = kalman.packet_state([0] + first_packet(settings, limit_cases.frame_sums(second)))
    assert abs(packet["offset"]) < 0.05 and abs(packet["width"] - 100) < 0.05, packet


def test_accumulator_guard_bits():
    # a pass is below 2^31 * 2^16 * 2^32, a loop issues at most one a cycle
    # within its 6,000 cycles, on top of a loaded value below 2^63
    assert (1 << 63) + 6000 * (1 << 79) < 1 << (kalman.ACCUMULATOR_BITS - 1)
    for right in (-(1 << 31), (1 << 31) - 1, -(1 << 15) - 1, 1 << 15):
        for part, shift in kalman.passes(right, False):
            assert abs(part) <= 1 << 16 and shift + 16 <= 32


def test_windows_follow_the_state():
    cfg = drive_config()
    cfg.update(INIT_OFFSET=int(-12.25 * 65536) & 0xFFFFFFFF, INIT_HEADING=int(0.05 * 2 ** 24),
               INIT_CURVATURE=int(1e-4 * 2 ** 31), INIT_CURV_RATE=int(-2e-7 * 2 ** 40) & 0xFFFFFFFF,
               INIT_WIDTH=int(150.5 * 65536), WINDOW_HALF=20)
    state, windows = kalman.initialize(cfg)
    x = kalman.state_vector(state)
    for row in range(512):
        for marking, side in ((0, -1), (1, 1)):
            exact = kalman_drive.centre(x, row, side)
            field = windows[row] >> (16 * marking) & 0xFFFF
            start, width = field & 511, field >> 9
            if (start, width) == kalman.EMPTY:
                assert exact - 20 >= 511 or exact + 20 < 1
                continue
            column = start + 20 if start > 0 else None
            if column is not None and start + width < 511:
                assert -0.01 <= exact - column < 1.09
            assert 0 <= start <= 511 and start + width <= 511


def test_extract_rounds_and_saturates():
    assert kalman.extract(5, 1) == 3
    assert kalman.extract(-5, 1) == -2
    assert kalman.extract(1 << 40, 8) == (1 << 31) - 1
    assert kalman.extract(-(1 << 40), 8) == -(1 << 31)
    assert kalman.extract(3, -4) == 48
    assert kalman.extract((1 << 32) - 1, 1) == (1 << 31) - 1


def test_reciprocal_precision():
    for value in (1, 3, 1000, 12345678, (1 << 31) - 1):
        machine = kalman.Machine()
        n = kalman.sign_bits(value)
        d = kalman.extract(value, 32 - n)
        r = kalman.seed(d)
        for _ in range(2):
            e = kalman.extract(d * r, 30)
            r = kalman.extract(r * (1 << 31) - r * e, 30)
        assert machine is not None
        assert abs(r * 2.0 ** (n - 92) * value - 1) < 2e-8


def test_microcode_is_current():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.join(root, "rtl", "ldt_kalman_microcode.sv")
    with open(path) as handle:
        text = handle.read()
    words, constants, _ = kalman_asm.build()
    for index, word in enumerate(words):
        assert "10'd%d: instruction = %d'h%07x;" % (index, kalman_asm.WIDTH, word) in text
    for index, value in enumerate(constants):
        assert "5'd%d: constant = 32'h%08x;" % (index, value) in text


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("passed", test.__name__)
