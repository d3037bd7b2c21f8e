import numpy as np

import kalman


def powers(row):
    u = row - 256
    terms = [65536]
    for _ in range(6):
        terms.append(terms[-1] * u // 256)
    return terms


def centre(state, row, side):
    s = (511 - row) / 256
    return (256 + state[0] + side * state[4] / 2 + state[1] * s + state[2] * s * s
            + state[3] * s ** 3)


def empty_sums():
    return {"G": [0] * 7, "H": [0] * 4, "ROWS": 0, "RMIN": 511, "RMAX": 0}


def marking_sums(state, side, rng, rows, noise, weight):
    sums = empty_sums()
    for row in rows:
        column = centre(state, row, side) + rng.normal(0.0, noise)
        if not 0 <= column < 511:
            continue
        w = int(weight)
        moment = int(round(w * column))
        terms = powers(row)
        for k in range(7):
            sums["G"][k] += w * terms[k]
        for k in range(4):
            sums["H"][k] += moment * terms[k]
        sums["ROWS"] += 1
        sums["RMIN"] = min(sums["RMIN"], row)
        sums["RMAX"] = max(sums["RMAX"], row)
    return sums


def frame_sums(state, rng, noise=0.5, weight=400, left_rows=range(1, 512),
               right_rows=range(1, 512)):
    return [marking_sums(state, -1, rng, left_rows, noise, weight),
            marking_sums(state, 1, rng, right_rows, noise, weight)]


class Road:
    # true clothoid state in normalized units, driven by the same shift as the filter
    def __init__(self, state, rng, curvature_walk=0.05, rate_walk=0.02):
        self.state = np.array(state, dtype=float)
        self.rng = rng
        self.curvature_walk = curvature_walk
        self.rate_walk = rate_walk

    def step(self, cfg):
        c = kalman.cfg_float(cfg)
        self.state = kalman.transition(c["delta"]) @ self.state
        self.state[1] += c["yaw"]
        self.state[2] += self.rng.normal(0.0, self.curvature_walk)
        self.state[3] += self.rng.normal(0.0, self.rate_walk)
        return self.state
