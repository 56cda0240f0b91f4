import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from rmt.filter import Filter  # noqa: E402

STATE_BITS = [16, 22, 27, 32]
COV_OFFSET = [0, 3, 9, 16]


def fixed(value, bits):
    return int(round(value * (1 << bits)))


def production_config(**changes):
    cfg = {
        "enable": 1, "width": 1280, "height": 960,
        "band_rows": [530, 570, 620, 690, 790, 930],
        "focal": fixed(1000.0, 8), "u0": fixed(640.0, 8), "v0": fixed(479.5, 8),
        "cam_height": fixed(1.2, 20), "lane_width": fixed(3.5, 16),
        "frame_dt": fixed(1 / 60, 23), "speed": fixed(30.0, 16), "yaw_rate": fixed(0.0, 20),
        "q_y0": fixed(1e-4, 24), "q_psi": fixed(1e-6, 30), "q_c0": fixed(1e-10, 42),
        "q_c1": fixed(1e-14, 56), "meas_r": fixed(2.25, 6),
        "p0_y0": fixed(0.09, 24), "p0_psi": fixed(4e-4, 30), "p0_c0": fixed(2.5e-7, 42),
        "p0_c1": fixed(2.5e-11, 56), "score_min": 0, "margin_min": 0,
    }
    cfg.update(changes)
    return cfg


def short_config(**changes):
    cfg = production_config(width=256, height=64, band_rows=[4, 14, 24, 34, 44, 56],
                            focal=fixed(200.0, 8), u0=fixed(128.0, 8), v0=fixed(-8.0, 8))
    cfg.update(changes)
    return cfg


# FLOAT REFERENCE

def value(cfg, key, bits):
    raw = cfg[key] & 0xFFFFFF
    if raw >> 23:
        raw -= 1 << 24
    return raw / float(1 << bits)


class FloatFilter:

    def __init__(self, cfg):
        self.x = [0.0] * 4
        p0 = [value(cfg, k, 24 + 2 * o) for k, o in zip(("p0_y0", "p0_psi", "p0_c0", "p0_c1"), COV_OFFSET)]
        self.p = [[p0[i] if i == j else 0.0 for j in range(4)] for i in range(4)]

    def geometry(self, cfg, band):
        f = value(cfg, "focal", 8)
        h = value(cfg, "cam_height", 20)
        r = cfg["band_rows"][band] - value(cfg, "v0", 8)
        z = f * h / r
        return r, [r / h, f, f * z / 2, f * z * z / 6]

    def time_update(self, cfg):
        d = value(cfg, "speed", 16) * value(cfg, "frame_dt", 23)
        wdt = value(cfg, "yaw_rate", 20) * value(cfg, "frame_dt", 23)
        trans = [[1, d, d * d / 2, d ** 3 / 6], [0, 1, d, d * d / 2], [0, 0, 1, d], [0, 0, 0, 1]]
        x = [sum(trans[i][j] * self.x[j] for j in range(4)) for i in range(4)]
        x[1] -= wdt
        self.x = x
        fp = [[sum(trans[i][k] * self.p[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
        self.p = [[sum(fp[i][k] * trans[j][k] for k in range(4)) for j in range(4)] for i in range(4)]
        q = [value(cfg, k, 24 + 2 * o) for k, o in zip(("q_y0", "q_psi", "q_c0", "q_c1"), COV_OFFSET)]
        for i in range(4):
            self.p[i][i] += q[i]

    def predict(self, cfg, band, mark):
        u0 = value(cfg, "u0", 8)
        dk = (mark - 1.5) * value(cfg, "lane_width", 16)
        _, hrow = self.geometry(cfg, band)
        return u0 + hrow[0] * dk + sum(hrow[i] * self.x[i] for i in range(4))

    def update(self, cfg, band, mark, z):
        _, hrow = self.geometry(cfg, band)
        ph = [sum(self.p[i][j] * hrow[j] for j in range(4)) for i in range(4)]
        s = sum(hrow[i] * ph[i] for i in range(4)) + value(cfg, "meas_r", 6)
        e = z - self.predict(cfg, band, mark)
        for i in range(4):
            self.x[i] += ph[i] / s * e
        self.p = [[self.p[i][j] - ph[i] * ph[j] / s for j in range(4)] for i in range(4)]


def fixed_state(filt):
    state = filt.state()
    return [state["x%d" % i] / float(1 << STATE_BITS[i]) for i in range(4)]


def run_road(cfg, truth, frames):
    """Track a road whose true state drifts with the vehicle; return worst errors."""
    model = Filter()
    ref = FloatFilter(cfg)
    true_road = FloatFilter(cfg)
    true_road.x = list(truth)
    worst = [0.0] * 4
    for frame in range(frames):
        table = model.start_frame(cfg, True)
        if frame:
            ref.time_update(cfg)
            true_road.time_update(cfg)
        for band in range(6):
            for mark in range(4):
                col, slope, valid = table[4 * band + mark]
                assert valid == (-64 <= col <= cfg["width"] + 63), (band, mark, col)
                expect = ref.predict(cfg, band, mark)
                assert abs(col - expect) <= 1.0, (frame, band, mark, col, expect)
        for band in range(6):
            for mark in (1, 2):
                z = int(math.floor(true_road.predict(cfg, band, mark) + 0.5))
                model.update(band, mark, z)
                ref.update(cfg, band, mark, z)
        got = fixed_state(model)
        for i in range(4):
            worst[i] = max(worst[i], abs(got[i] - ref.x[i]))
    return model, ref, true_road, worst


def test_restart_and_formats():
    cfg = production_config()
    model = Filter()
    assert model.start_frame(dict(cfg, enable=0), True) is None
    table = model.start_frame(cfg, False)
    state = model.state()
    assert state["restart"] and state["no_update"]
    assert [state["x%d" % i] for i in range(4)] == [0, 0, 0, 0]
    assert [state[k] for k in ("p00", "p11", "p22", "p33")] == [cfg[k] for k in ("p0_y0", "p0_psi", "p0_c0", "p0_c1")]
    assert len(table) == 24
    model.start_frame(cfg, True)
    assert not model.state()["restart"]


def test_projection_straight_road():
    cfg = production_config()
    table = Filter().start_frame(cfg, True)
    for band, row in enumerate(cfg["band_rows"]):
        r = row - 479.5
        for mark in range(4):
            u = 640 + r / 1.2 * (mark - 1.5) * 3.5
            col, slope, valid = table[4 * band + mark]
            assert col == math.floor(u + 0.5), (band, mark, col, u)
            expect_slope = max(-6, min(6, math.floor((mark - 1.5) * 3.5 / 1.2 + 0.5)))
            assert slope == expect_slope
            assert valid == (-64 <= col <= 1280 + 63)


def test_row_above_minimum():
    cfg = short_config(band_rows=[2, 3, 10, 34, 44, 56], v0=fixed(-5.5, 8))
    table = Filter().start_frame(cfg, True)
    # rows 2 and 3 are 7.5 and 8.5 rows below the horizon
    assert not any(table[i][2] for i in range(4))
    assert table[5][2] and table[6][2]


def test_tracks_production_road():
    cfg = production_config(yaw_rate=fixed(0.05, 20))
    model, ref, truth, worst = run_road(cfg, [0.25, 0.01, 4e-4, 2e-6], 12)
    got = fixed_state(model)
    assert worst[0] < 2e-3 and worst[1] < 2e-4 and worst[2] < 2e-6, worst
    assert abs(got[0] - truth.x[0]) < 0.05, (got, truth.x)
    assert abs(got[2] - truth.x[2]) < 2e-4, (got, truth.x)


def test_tracks_short_raster():
    cfg = short_config()
    model, ref, truth, worst = run_road(cfg, [-0.3, -0.02, 1e-3, 0.0], 8)
    assert worst[0] < 5e-3 and worst[1] < 5e-4, worst


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_"):
            test()
            print("pass", name)
