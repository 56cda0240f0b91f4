#!/usr/bin/env python3
"""Draw a gcell heat map, as the router's map dump writes it, to a PNG file."""
import argparse
import csv
import struct
import zlib


def colour(value):
    # blue at 0%, green at 50%, yellow at 80%, red at 100% and above
    stops = [(0, (20, 30, 120)), (50, (40, 160, 60)), (80, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(row, ())) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    with open(args.csv) as source:
        rows = [tuple(float(field) for field in row) for row in list(csv.reader(source))[1:]]
    if not rows:
        raise SystemExit(f"{args.csv}: no gcells")
    xs = sorted({row[0] for row in rows})
    ys = sorted({row[1] for row in rows})
    column = {x: index for index, x in enumerate(xs)}
    line = {y: len(ys) - 1 - index for index, y in enumerate(ys)}
    grid = [[(255, 255, 255)] * len(xs) for _ in ys]
    for x0, y0, _, _, value in rows:
        grid[line[y0]][column[x0]] = colour(value)
    pixels = [[cell for cell in line for _ in range(args.scale)] for line in grid for _ in range(args.scale)]
    write_png(args.png, len(xs) * args.scale, len(ys) * args.scale, pixels)


if __name__ == "__main__":
    main()
