"""Synthetic road frames: a clothoid lane seen by a flat-road pinhole camera."""

import math
import random

OFFSETS = (-1.5, -0.5, 0.5, 1.5)


class Camera:
    def __init__(self, width=256, height=64, focal=200.0, u0=128.0, v0=20.0, cam_height=1.2):
        self.width = width
        self.height = height
        self.focal = focal
        self.u0 = u0
        self.v0 = v0
        self.cam_height = cam_height


class Road:
    """True state (y0, psi, c0, c1) with lane width, moved from frame to frame by speed and yaw rate."""

    def __init__(self, y0=0.0, psi=0.0, c0=0.0, c1=0.0, lane_width=3.5, paint=0.15):
        self.x = [y0, psi, c0, c1]
        self.lane_width = lane_width
        self.paint = paint

    def lateral(self, mark, distance):
        y0, psi, c0, c1 = self.x
        d = OFFSETS[mark] * self.lane_width
        return d + y0 + psi * distance + c0 * distance ** 2 / 2 + c1 * distance ** 3 / 6

    def advance(self, speed, yaw_rate, dt):
        ds = speed * dt
        y0, psi, c0, c1 = self.x
        self.x = [y0 + psi * ds + c0 * ds * ds / 2 + c1 * ds ** 3 / 6,
                  psi + c0 * ds + c1 * ds * ds / 2 - yaw_rate * dt,
                  c0 + c1 * ds,
                  c1]

    def column(self, camera, mark, row):
        r = row - camera.v0
        distance = camera.focal * camera.cam_height / r
        return camera.u0 + camera.focal * self.lateral(mark, distance) / distance


def render(camera, road, seed, asphalt=70, paint=215, noise=6):
    """Returns the frame as a list of rows (bytes)."""
    rng = random.Random(seed)
    width = camera.width
    texture = [rng.randint(-9, 9) for _ in range(width + 64)]
    rows = []
    for v in range(camera.height):
        r = v - camera.v0
        line = [0.0] * width
        shift = rng.randint(0, 63)
        for u in range(width):
            line[u] = asphalt + texture[u + shift] + rng.gauss(0, noise)
        if r < 1.0:
            line = [150 + rng.gauss(0, noise) for _ in range(width)]
        else:
            # marking width in pixels, clamped to what the edge templates can see
            width_px = min(3.6, max(2.0, r / camera.cam_height * road.paint))
            for mark in range(4):
                centre = road.column(camera, mark, v)
                left = centre - width_px / 2
                right = centre + width_px / 2
                contrast = paint - asphalt
                for u in range(max(0, int(math.floor(left))), min(width, int(math.ceil(right)) + 1)):
                    cover = max(0.0, min(u + 1, right) - max(u, left))
                    line[u] += contrast * cover
        rows.append(bytes(max(0, min(255, int(round(p)))) for p in line))
    return rows
