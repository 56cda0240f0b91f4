#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
from rmt.corr import correlate_marking  # noqa: E402

WORDS = 512
ROWS = 12

# frame modes
TIMING = 1
ABORT = 2
COLLIDE = 4
SEAMLESS = 8


def texture(rng, width, low, high):
    return bytearray(rng.randrange(low, high) for _ in range(WORDS * 4))


def paint_line(row0, row1, width, column, slope, level):
    for row, shift in ((row0, 0), (row1, slope)):
        for offset in (0, 1):
            x = column + shift + offset
            if 0 <= x < width:
                row[x] = level


def table_entry(rng, width, kind):
    slope = rng.randrange(-6, 7)
    if kind == 'inside':
        col = rng.randrange(80, max(81, width - 80))
    elif kind == 'left':
        col = rng.randrange(-70, 80)
    elif kind == 'right':
        col = rng.randrange(width - 80, width + 70)
    elif kind == 'far':
        col = rng.choice((-4096, -600, width + 200, 4095))
    else:
        col = rng.randrange(-100, width + 100)
    return col, slope


def make_frame(rng, width, mode, kinds, constant=False, paint=0.7):
    rows = []
    table = []
    for band in range(6):
        low, high = rng.choice(((50, 90), (0, 256), (100, 110)))
        if constant:
            row0 = bytearray([77] * (WORDS * 4))
            row1 = bytearray([77] * (WORDS * 4))
        else:
            row0 = texture(rng, width, low, high)
            row1 = texture(rng, width, low, high)
        for mark in range(4):
            kind = kinds[(band * 4 + mark) % len(kinds)]
            col, slope = table_entry(rng, width, kind)
            valid = kind != 'invalid'
            if valid and not constant and rng.random() < paint:
                paint_line(row0, row1, width, col - 1 + rng.randrange(-20, 21), slope, rng.randrange(150, 256))
            table.append((col, slope, valid))
        # pixels beyond the width must never reach a valid pair
        for row in (row0, row1):
            for x in range(width, WORDS * 4):
                row[x] = rng.randrange(256)
        rows += [row0, row1]
    return rows, table


def pack_table(col, slope, valid):
    return (int(valid) << 17) | ((slope & 0xF) << 13) | (col & 0x1FFF)


def pack_expect(result):
    best = result['best'] if result['best'] is not None else 0
    return (int(result['valid']) << 27) | (int(result['accept']) << 26) | ((result['z'] & 0x1FFF) << 13) \
        | (best & 0x1FFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('outdir')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true', help='flip one expected result')
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # FRAMES
    mixed = ['inside', 'left', 'right', 'invalid', 'inside', 'far', 'any', 'right']
    frames = [
        dict(width=256, mode=TIMING, kinds=['inside'], order=range(6), gap=400, pop=0, proj=5),
        dict(width=1280, mode=COLLIDE, kinds=mixed, order=(2, 0, 1, 4, 3, 5), gap=60, pop=300, proj=150),
        dict(width=640, mode=ABORT, kinds=mixed, order=range(6), gap=30, pop=20, proj=10),
        dict(width=2048, mode=0, kinds=['right', 'inside', 'left', 'right'], order=range(6), gap=0, pop=40, proj=10),
        dict(width=16, mode=0, kinds=['any', 'left', 'invalid', 'inside'], order=(5, 4, 3, 2, 1, 0), gap=5, pop=3,
             proj=0),
        dict(width=256, mode=SEAMLESS, kinds=['inside'], order=range(6), gap=0, pop=0, proj=3, constant=True,
             score_min=-4096, margin_min=0),
        dict(width=1280, mode=TIMING, kinds=['inside', 'left', 'right', 'inside'], order=range(6), gap=400, pop=0,
             proj=5),
        dict(width=1024, mode=0, kinds=mixed, order=(0, 1, 2, 3, 4, 5), gap=0, pop=120, proj=30),
        dict(width=1280, mode=0, kinds=['inside'], order=range(6), gap=0, pop=400, proj=10, paint=1.0,
             score_min=-4096, margin_min=0),
    ]

    cfg = []
    rows_out = []
    table_out = []
    expect_out = []
    for frame in frames:
        width = frame['width']
        rows, table = make_frame(rng, width, frame['mode'], frame['kinds'], frame.get('constant', False),
                                 frame.get('paint', 0.7))
        score_min = frame.get('score_min', rng.randrange(-50, 400))
        margin_min = frame.get('margin_min', rng.randrange(0, 300))
        order = 0
        for index, band in enumerate(frame['order']):
            order |= band << (3 * index)
        cfg += [width, score_min & 0x1FFF, margin_min & 0x1FFF, order, frame['proj'], frame['gap'], frame['pop'],
                frame['mode'], rng.randrange(50, 900), 0]
        for row in rows:
            for word in range(WORDS):
                rows_out.append(int.from_bytes(row[4 * word:4 * word + 4], 'little'))
        for number, (col, slope, valid) in enumerate(table):
            band = number // 4
            result = correlate_marking(bytes(rows[2 * band]), bytes(rows[2 * band + 1]), width, col, slope, valid,
                                       score_min, margin_min)
            table_out.append(pack_table(col, slope, valid))
            expect_out.append(pack_expect(result))

    # one marking of the second frame changes its verdict
    if args.corrupt:
        target = next(i for i, value in enumerate(expect_out) if value >> 27 & 1 and i >= 24)
        expect_out[target] ^= 1 << 26

    os.makedirs(args.outdir, exist_ok=True)
    for name, values, digits in (('cfg', cfg, 8), ('rows', rows_out, 8), ('table', table_out, 5),
                                 ('expect', expect_out, 7)):
        with open(os.path.join(args.outdir, name + '.hex'), 'w') as handle:
            handle.write('// generated by tests/unit/corr/gen_vectors.py\n')
            for value in values:
                handle.write(f'{value:0{digits}x}\n')
    accepted = sum(1 for value in expect_out if value >> 26 & 1)
    valid = sum(1 for value in expect_out if value >> 27 & 1)
    print(f'{len(frames)} frames, {len(expect_out)} markings, {valid} with a valid position, {accepted} accepted')


if __name__ == '__main__':
    main()
