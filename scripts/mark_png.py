#!/usr/bin/env python3
"""Outline boxes, given in die micrometres, on a PNG picture of the whole die."""
import argparse
import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                pa, pb, pc = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                predictor = left if pa <= pb and pa <= pc else (up if pb <= pc else corner)
                line[i] = (line[i] + predictor) & 255
        rows.append(bytearray(b"".join(bytes(line[x * channels:x * channels + 3]) for x in range(width))))
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png", required=True)
    parser.add_argument("--die", required=True, help="die width and height in um, as W,H")
    parser.add_argument("--boxes", required=True, help="file of boxes: x0 y0 x1 y1 colour (um; colour as RRGGBB)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--line", type=int, default=2, help="outline width in pixels")
    args = parser.parse_args()

    width, height, rows = read_png(args.png)
    die_width, die_height = (float(v) for v in args.die.split(","))
    scale_x = width / die_width
    scale_y = height / die_height
    count = 0
    for line in open(args.boxes):
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"[0-9a-fA-F]{6}", fields[4]):
            continue
        x0, y0, x1, y1 = (float(v) for v in fields[:4])
        colour = bytes.fromhex(fields[4])
        left, right = int(x0 * scale_x), int(x1 * scale_x)
        top, bottom = int(height - y1 * scale_y), int(height - y0 * scale_y)
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in range(max(0, left), min(width, right + 1)):
                if (x - left < args.line or right - x < args.line or y - top < args.line or bottom - y < args.line):
                    rows[y][3 * x:3 * x + 3] = colour
        count += 1
    if count == 0:
        sys.exit(f"{args.boxes}: no box")
    write_png(args.out, width, height, rows)
    print(f"outlined {count} boxes on {args.out}")


if __name__ == "__main__":
    main()
