#!/usr/bin/env python3
"""Writes the testbench's case files in tests/cases/ from synthetic roads and the model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rmt import top  # noqa: E402
from rmt.corr import BLOCK, position_scores  # noqa: E402
from rmt.road import Camera, Road, render  # noqa: E402

# COMMAND CODES (tb/rmt_tb.sv)
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_FRAME = 0x03
OP_WAIT_IDLE = 0x04
OP_WAIT_BEAT = 0x05
OP_WAIT_CLK = 0x06
OP_WAIT_PCLK = 0x07
OP_CORE_RESET = 0x08
OP_APB_RESET = 0x09
OP_SINK_HOLD = 0x0A
OP_SINK_RAND = 0x0B
OP_POLL = 0x0C
OP_WAIT_RESET = 0x0D
OP_LIVE_SWEEP = 0x0E
OP_MARK = 0x0F

MARK_RUN_FROM = 0
MARK_BUSY_FROM = 1
MARK_BUSY_TO = 2

F_SLVERR = 1 << 0
F_SLVERR_ANY = 1 << 1
F_ONE_WAIT = 1 << 2
F_DEBUG = 1 << 3
F_ABORT_OK = 1 << 4

MAGIC = 0x524D4342
HEADER_WORDS = 16
RECORD_WORDS = 34
CLOCK_NS = 8.417

# binary points of the numeric registers (specification, Filter arithmetic)
FRACTION = {
    'focal': 8, 'u0': 8, 'v0': 8, 'cam_height': 20, 'lane_width': 16, 'frame_dt': 23,
    'speed': 16, 'yaw_rate': 20, 'q_y0': 24, 'q_psi': 30, 'q_c0': 42, 'q_c1': 56, 'meas_r': 6,
    'p0_y0': 24, 'p0_psi': 30, 'p0_c0': 42, 'p0_c1': 56,
}


def fixed(name, value):
    raw = int(round(value * (1 << FRACTION[name])))
    assert -(1 << 23) <= raw < (1 << 23), (name, value)
    return raw & 0xFFFFFF


class Case:
    def __init__(self, name, seed, camera=None, road=None):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.commands = []
        self.models = [top.Tracker()]
        self.store = []
        self.store_index = {}
        self.frames = 0
        self.cycles = 0
        self.apb_ns = 0
        self.camera = camera or Camera(width=256, height=64, focal=200.0, u0=128.0, v0=14.0)
        self.road = road or Road(y0=0.25, psi=0.01, c0=2e-4, c1=0.0)
        self.speed = 20.0
        self.yaw_rate = 0.02
        self.dt = 1.0 / 60
        self.rows = [40, 43, 46, 49, 52, 55]
        self.notes = []
        self.filler_width = None    # the row that stands for rows no model writes; else the last camera's width

    # APB
    def write(self, address, data, strb=0xF, flags=0):
        for model in self.models:
            slverr = model.apb_write(address, data, strb)
        if slverr:
            flags |= F_SLVERR
        self.commands += [OP_WRITE << 24 | flags << 16 | strb << 12 | address, data & 0xFFFFFFFF]
        self.apb_ns += 80

    def read(self, address, flags=0, mask=0xFFFFFFFF, expect=None, one_wait=True):
        values = [model.apb_read(address) for model in self.models]
        data, slverr, known = values[0]
        for other, other_err, other_known in values[1:]:
            mask &= ~(other ^ data)
            known = known and other_known
            if other_err != slverr:
                flags |= F_SLVERR_ANY
        if expect is not None:
            data = expect
        elif not known:
            mask = 0
        if slverr:
            flags |= F_SLVERR
        if address != top.DBG_DATA and not flags & F_SLVERR_ANY and one_wait:
            flags |= F_ONE_WAIT
        if address == top.DBG_DATA:
            flags |= F_DEBUG
        self.commands += [OP_READ << 24 | flags << 16 | address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF]
        self.apb_ns += 80 if address != top.DBG_DATA else 400

    def configure(self, enable=1, update=True, **values):
        width = values.get('width', self.camera.width)
        height = values.get('height', self.camera.height)
        rows = values.get('rows', self.rows)
        self.write(top.IMG_SIZE, height << 16 | width)
        for band in range(6):
            self.write(0x014 + 4 * band, rows[band])
        numbers = {
            'focal': self.camera.focal, 'u0': self.camera.u0, 'v0': self.camera.v0,
            'cam_height': self.camera.cam_height, 'lane_width': self.road.lane_width,
            'frame_dt': self.dt, 'speed': self.speed, 'yaw_rate': self.yaw_rate,
            'q_y0': 1e-3, 'q_psi': 1e-5, 'q_c0': 1e-9, 'q_c1': 1e-13, 'meas_r': 2.25,
            'p0_y0': 0.09, 'p0_psi': 4e-4, 'p0_c0': 2.5e-7, 'p0_c1': 2.5e-11,
        }
        for address, name in top.NUMERIC:
            self.write(address, fixed(name, values.get(name, numbers[name])))
        self.write(0x074, values.get('score_min', 150) & 0x1FFF)
        self.write(0x078, values.get('margin_min', 60))
        self.write(top.CTRL, enable | (2 if update else 0))

    def motion(self, speed=None, yaw_rate=None, update=True):
        """Per-frame speed and yaw rate, then the update request."""
        if speed is not None:
            self.speed = speed
        if yaw_rate is not None:
            self.yaw_rate = yaw_rate
        self.write(0x048, fixed('speed', self.speed))
        self.write(0x04C, fixed('yaw_rate', self.yaw_rate))
        if update:
            self.write(top.CTRL, 0x3)

    # PIXEL STREAM
    def image(self):
        rows = render(self.camera, self.road, self.rng.randrange(1 << 30))
        self.road.advance(self.speed, self.yaw_rate, self.dt)
        self.last_image = rows
        return rows

    def stream(self, image, hblank=64, vblank=200, width=None):
        """Plain raster: one stream row per image row."""
        width = width or self.camera.width
        plan = []
        for v, line in enumerate(image):
            plan.append([line, 0, width, v == 0, True, hblank])
        plan[-1][5] = vblank
        return plan

    def frame(self, plan, transfer=None, legal=True, model_rows=None, settle=True):
        """Queues a frame; returns the global index of its first beat.

        model_rows cuts the frame short for the model where a core reset ends it in the bench.
        """
        first = self.models[0].beat
        self.frames += 1
        tags = []
        for index, (line, offset, beats, user, last, blank) in enumerate(plan):
            tag = (self.frames, index)
            tags.append(tag)
            if model_rows is not None and index >= model_rows:
                continue
            rows = [(line[offset:offset + beats], user, last, tag)]
            for number, model in enumerate(self.models):
                force = transfer[number] if isinstance(transfer, (list, tuple)) else transfer
                if user and not model.pending_sof:
                    model.pending_sof = {'transfer': force, 'legal': legal}
                model.run_frame_rows(rows)
            self.cycles += beats + blank
        self.commands.append(('frame', plan, tags))

        # later writes must not meet this frame's configuration transfer
        if settle:
            self.wait_beat(first + min(300, sum(row[2] for row in plan)))
        return first

    def beat(self):
        return self.models[0].beat

    def wait_beat(self, index):
        self.commands += [OP_WAIT_BEAT << 24, index]

    def wait_clk(self, cycles):
        self.commands.append(OP_WAIT_CLK << 24 | cycles)

    def wait_pclk(self, cycles):
        self.commands.append(OP_WAIT_PCLK << 24 | cycles)
        self.apb_ns += 20 * cycles

    def core_reset(self, delay, length):
        self.commands += [OP_CORE_RESET << 24 | length, delay]

    def apb_reset(self, delay, length):
        self.commands += [OP_APB_RESET << 24 | length, delay]

    def wait_reset(self):
        self.commands.append(OP_WAIT_RESET << 24)

    def live_sweep(self, residue, reads=8, length=40, address=None, expect=0, mask=0xFFFFFFFF):
        """Core reset with register reads timed on every fourth pclk edge around the end of the reset as the
        APB side sees it; the residue (0 to 3) selects which edge of four. The caller resets the models."""
        address = top.STATUS if address is None else address
        self.commands += [OP_LIVE_SWEEP << 24 | residue << 16 | reads << 8, length, address, expect, mask]
        self.apb_ns += 80 * reads + 2 * CLOCK_NS * length

    def mark(self, which, beat):
        self.commands += [OP_MARK << 24 | which, beat]

    def sink_hold(self, cycles):
        self.commands.append(OP_SINK_HOLD << 24 | cycles)

    def sink_random(self, percent):
        self.commands.append(OP_SINK_RAND << 24 | percent)

    def poll(self, address, value, mask, start_beat):
        self.commands += [OP_POLL << 24 | address, value, mask, start_beat]

    def fork(self):
        self.models += [model.fork() for model in self.models]

    # OUTPUT
    def emit(self, directory):
        used = set()
        for model in self.models:
            used |= model.used
        filler = render(Camera(width=self.filler_width or self.camera.width, height=1, v0=-1000.0), Road(), 7)[0]
        words = []
        for item in self.commands:
            if isinstance(item, tuple):
                _, plan, tags = item
                words.append(OP_FRAME << 24 | len(plan))
                for (line, offset, beats, user, last, blank), tag in zip(plan, tags):
                    store = self.row_index(line if tag in used else filler)
                    words.append(store << 16 | beats << 4 | (2 if last else 0) | (1 if user else 0))
                    words.append(offset << 16 | blank)
            else:
                words.append(item)
        words.append(OP_WAIT_IDLE << 24)
        words.append(OP_END << 24)

        # row table first, then each row's words
        rows = []
        table = []
        for line in self.store:
            table.append(len(rows))
            padded = bytes(line) + bytes(-len(line) % 4)
            rows += [int.from_bytes(padded[4 * i:4 * i + 4], 'little') for i in range(len(padded) // 4)]

        chains = [model.records for model in self.models]
        count = len(chains[0])
        assert all(len(chain) == count for chain in chains), [len(c) for c in chains]
        records = []
        for chain in chains:
            for record in chain:
                for beat in record.beats + record.masks:
                    records += [beat >> 32 & 0xFFFFFFFF, beat & 0xFFFFFFFF]
                records += [record.start_beat, 1 if record.check_latency else 0]

        cmd_base = HEADER_WORDS
        row_base = cmd_base + len(words)
        rows = [row_base + len(table) + offset for offset in table] + rows
        rec_base = row_base + len(rows)
        total_ns = (self.cycles + 4000) * CLOCK_NS + self.apb_ns
        header = [MAGIC, cmd_base, row_base, rec_base, len(chains), count, 0,
                  int(total_ns * 3 / 1000) + 200, 6000] + [0] * (HEADER_WORDS - 9)
        body = header + words + rows + records
        assert len(body) < (1 << 19)
        path = os.path.join(directory, self.name + '.hex')
        with open(path, 'w') as out:
            out.write('// Generated by model/gen_cases.py (case %s, seed %d); do not edit.\n'
                      % (self.name, self.seed))
            for note in self.notes:
                out.write('// %s\n' % note)
            sections = {cmd_base: 'commands', row_base: 'pixel rows', rec_base: 'expected records'}
            for index, word in enumerate(body):
                if index in sections:
                    out.write('// %s\n' % sections[index])
                out.write('%08x\n' % (word & 0xFFFFFFFF))
        return count, len(body)

    def row_index(self, line):
        key = bytes(line)
        if key not in self.store_index:
            self.store_index[key] = len(self.store)
            self.store.append(key)
        return self.store_index[key]


# HELPERS

def band_end(first, case, band, rows=None):
    """Global index of the last pixel of band b in a plain raster starting at first."""
    rows = rows or case.rows
    return first + (rows[band] + 2) * case.camera.width - 1


def row_start(first, case, row):
    return first + row * case.camera.width


def describe(case):
    out = []
    for number, model in enumerate(case.models):
        for record in model.records:
            flags = record.beats[0] & 0xFF
            accepted = record.beats[0] >> 16 & 0x1F
            valid = record.beats[5] >> 24 & 0xFFFFFF
            out.append('outcome %d: %s, flags %02x, valid %06x, accepted %d' % (number, record.note, flags, valid,
                                                                              accepted))
    return out


# CASES

def start(case, **values):
    case.write(0x000, 0, flags=0)
    case.read(0x000)
    case.configure(**values)


def case_workload(name='workload', timed=True):
    case = Case(name, 1)

    # bands two rows apart, the closest legal spacing: each band is correlated while the next one is captured
    # and the filter takes the accepted markings
    case.rows = [40, 42, 44, 46, 48, 50]
    start(case)
    case.sink_random(25)
    for index in range(7):
        first = case.frame(case.stream(case.image()))
        if index == 0:
            case.mark(MARK_RUN_FROM, first)

        # the window for power: from the last pixel of band 0 to the last pixel of band 5 of the fifth frame
        if index == 4:
            case.mark(MARK_BUSY_FROM, band_end(first, case, 0))
            case.mark(MARK_BUSY_TO, band_end(first, case, 5))

        # debug window under load, both channels while their bands are correlated
        if index in (2, 4):
            for band in (0, 5):
                case.wait_beat(band_end(first, case, band) + 1)
                for word in (3, 40):
                    for macro in (2 * band, 2 * band + 1):
                        case.write(top.DBG_ADDR, macro << 16 | word)
                        case.read(top.DBG_DATA)
        if index == 3:
            case.wait_beat(band_end(first, case, 5) + 1)
            case.wait_clk(760)
            case.read(top.LAST)
            case.read(top.STATUS)
        case.motion(speed=20.0 + index, yaw_rate=0.02 - 0.005 * index)

    # last frame rejects every marking, so its capture follows band 5 alone
    case.write(0x074, 0x0FFF)
    case.write(top.CTRL, 0x3)
    first = case.frame(case.stream(case.image()))
    if timed:
        case.poll(top.LAST, case.models[0].frame_number, 0xFFFF, band_end(first, case, 5))
        case.notes.append('band work is timed by polling LAST in the last frame, which accepts nothing')
    else:
        case.wait_beat(band_end(first, case, 5) + 1)
        case.wait_clk(760)
        case.read(top.LAST)
        case.notes.append('the workload with LAST read 760 cycles after band 5 of the last frame, not polled, so '
                          'band work is not timed')
    return case


def case_core_reset():
    case = Case('core_reset', 2)
    start(case)
    case.frame(case.stream(case.image()))
    case.motion()
    image = case.image()
    plan = case.stream(image)
    plan[0:1] = [[image[0], 0, 100, True, True, 220], [image[0], 100, 156, False, True, 164]]
    case.frame(plan)
    case.motion()

    # reset during row 20's blanking, so the beats before it are exactly known
    plan = case.stream(case.image())
    cut = row_start(case.beat(), case, 20)
    case.frame(plan, model_rows=20)
    before = case.models[0].apb_read(top.STATUS)[0]
    for model in case.models:
        model.core_reset()
    during = {address: case.models[0].apb_read(address)[0]
              for address in (0x030, 0x000, top.CTRL, top.STATUS, top.LAST)}
    after = case.frame(case.stream(case.image()), settle=False)
    case.wait_beat(cut)
    case.read(top.STATUS, expect=before)
    case.core_reset(4, 400)
    case.write(top.DBG_ADDR, 0x00001)
    case.read(0x000, flags=F_SLVERR_ANY)
    case.wait_pclk(40)
    for address in (top.STATUS, 0x030, top.LAST, 0x000, top.DBG_DATA, top.CTRL, top.STATUS):
        if address in (top.STATUS, top.LAST, top.DBG_DATA):
            case.read(address, flags=F_SLVERR, mask=0, expect=0)
        else:
            case.read(address, expect=during[address])
    case.write(top.DBG_ADDR, 0x40002)

    # STATUS and LAST were cleared by the reset
    case.wait_reset()
    case.wait_clk(20)
    case.wait_pclk(5)
    case.read(top.STATUS, expect=during[top.STATUS])
    case.read(top.LAST, expect=during[top.LAST])
    case.wait_beat(band_end(after, case, 5) + 1)
    case.wait_clk(800)
    case.read(top.LAST)
    case.motion()
    case.frame(case.stream(case.image()))

    # four more core resets in row 20, each with STATUS reads on every fourth pclk edge around the end of the
    # reset as the APB side sees it, so that together they read on every edge. The next frame waits with its
    # first beat valid.
    cut = row_start(case.beat(), case, 20)
    case.frame(case.stream(case.image()), model_rows=20)
    for residue in range(4):
        for model in case.models:
            model.core_reset()
        following = row_start(case.beat(), case, 20)
        if residue < 3:
            case.frame(case.stream(case.image()), model_rows=20, settle=False)
        else:
            case.frame(case.stream(case.image()), settle=False)
        case.wait_beat(cut)
        case.live_sweep(residue)
        case.wait_reset()
        cut = following
    case.notes.append('core resets in row 20 of the third frame and of frames 6 to 9; the next start of frame waits '
                      'on pix_tready')
    return case


def case_apb_reset():
    case = Case('apb_reset', 3)
    start(case)
    first = case.frame(case.stream(case.image()))
    case.motion(speed=25.0)

    # APB reset in mid-frame with an access in flight; the pending update is lost
    case.wait_beat(row_start(first, case, 30))
    case.apb_reset(2, 12)
    case.write(top.DBG_ADDR, 0x00005, flags=F_ABORT_OK)
    for model in case.models:
        model.apb_reset()
    case.wait_pclk(3)
    case.read(0x000, one_wait=False)
    case.read(top.CTRL)
    case.read(0x030)
    second = case.frame(case.stream(case.image()))
    case.wait_beat(row_start(second, case, 10))
    start(case)
    third = case.frame(case.stream(case.image()))
    case.motion(speed=30.0, yaw_rate=-0.01)

    # APB resets as the transfers of the fourth and fifth frames are answered
    for delay in (4, 5):
        case.fork()
        half = len(case.models) // 2
        first = case.frame(case.stream(case.image()), transfer=['load'] * half + ['none'] * half,
                           settle=False)
        case.wait_beat(first + 1)
        case.apb_reset(delay, 6)
        case.wait_pclk(delay + 2)
        case.read(0x000, one_wait=False)
        for model in case.models:
            model.apb_reset()
        case.read(top.CTRL)
        case.wait_beat(row_start(first, case, 10))
        start(case, speed=30.0, yaw_rate=-0.01 * delay)
    case.frame(case.stream(case.image()))
    case.notes.append('the fourth and fifth frames each have two outcomes: the transfer is taken or refused')
    return case


def case_limits():
    case = Case('limits', 4)

    # R_0 = 2 and every band two rows apart, two rows at the minimum below the horizon
    case.camera.v0 = -6.0
    rows = [2, 4, 6, 8, 10, 12]
    start(case, rows=rows)
    case.frame(case.stream(case.image()))

    # bottom band on the last active rows with the shortest blanking before the next frame
    case.camera.v0 = 18.0
    rows = [44, 47, 50, 53, 58, 62]
    case.configure(rows=rows)
    case.frame(case.stream(case.image(), vblank=699))

    # back-to-back lines at the shortest line time
    case.camera = Camera(width=320, height=64, focal=200.0, u0=160.0, v0=14.0)
    case.configure(rows=[40, 43, 46, 49, 52, 55], width=320)
    case.frame(case.stream(case.image(), hblank=0, vblank=700))

    # the narrowest and the widest raster, the widest with the right markings' windows across its right edge
    case.camera = Camera(width=16, height=16, focal=64.0, u0=8.0, v0=-8.0)
    case.configure(rows=[2, 4, 6, 8, 10, 12], width=16, height=16)
    case.frame(case.stream(case.image(), hblank=304, vblank=1000))
    case.camera = Camera(width=2048, height=16, focal=1000.0, u0=1990.0, v0=-8.0)
    case.configure(rows=[2, 4, 6, 8, 10, 12], width=2048, height=16)
    case.frame(case.stream(case.image(), hblank=8, vblank=700))
    case.camera = Camera(width=256, height=64, focal=200.0, u0=128.0, v0=14.0)
    case.configure(width=256, height=64)
    case.frame(case.stream(case.image()))
    return case


def case_outside():
    case = Case('outside', 5)
    start(case)
    case.frame(case.stream(case.image()))

    # bands 0 to 4 on shared rows, then in reverse order: every band is still correlated in band order,
    # the queue holds the correlator once it fills, and the record stays exact
    case.configure(rows=[30, 30, 30, 30, 30, 55])
    case.frame(case.stream(case.image()))
    case.configure(rows=[42, 38, 34, 30, 26, 55])
    case.frame(case.stream(case.image()))

    # one limit broken in each frame: R_0, band spacing, line time
    case.configure(rows=[1, 43, 46, 49, 52, 55])
    case.frame(case.stream(case.image()), legal=False)
    case.configure(rows=[40, 43, 44, 49, 52, 55])
    case.frame(case.stream(case.image()), legal=False)
    case.configure()
    case.frame(case.stream(case.image(), hblank=60), legal=False)

    # a frame without tracking, then a clean restart
    case.configure(enable=0)
    case.frame(case.stream(case.image()))
    case.configure()
    case.frame(case.stream(case.image()))
    return case


def case_short():
    case = Case('short', 6)
    start(case)
    case.frame(case.stream(case.image()))

    # start of frame after 51 rows: bands 0 to 3 complete, band 4 never does
    plan = case.stream(case.image())[:51]
    plan[-1][5] = 1400
    case.frame(plan, legal=False)
    case.configure(enable=0)
    case.frame(case.stream(case.image())[:2], legal=False)
    case.configure()
    case.frame(case.stream(case.image()))

    # bottom band on the last row and the row after it
    case.configure(rows=[40, 43, 46, 49, 52, 63])
    first = case.frame(case.stream(case.image(), vblank=900), legal=False)
    case.wait_beat(first + 64 * 256)
    case.wait_clk(800)
    case.read(top.STATUS)
    case.write(top.STATUS, 0x2)
    case.read(top.STATUS)
    case.configure(enable=0)
    case.frame(case.stream(case.image())[:2], legal=False)
    case.configure()
    case.frame(case.stream(case.image()))
    return case


def case_markings():
    case = Case('markings', 7)

    # four markings in the bottom band, all of them accepted
    case.camera = Camera(width=320, height=64, focal=200.0, u0=160.0, v0=14.0)
    case.road = Road(y0=0.1, psi=0.0, c0=1e-4)
    rows = [37, 39, 41, 43, 45, 47]
    start(case, rows=rows, width=320)
    for _ in range(3):
        case.frame(case.stream(case.image(), hblank=0, vblank=700))

    # bands 0 to 4 on one pair of rows: their 20 markings are scored back to back, the accepted ones arrive
    # faster than the filter takes them, and the full queue holds the correlator
    case.configure(rows=[37] * 5 + [47], width=320)
    case.frame(case.stream(case.image(), hblank=0, vblank=700))
    case.configure(rows=rows, width=320)
    case.frame(case.stream(case.image(), hblank=0, vblank=700))

    # outer markings predicted across the image edges, with a score bar that a false edge would pass
    case.camera = Camera(width=256, height=64, focal=200.0, u0=128.0, v0=14.0)
    case.configure(width=256, score_min=-100 & 0x1FFF, margin_min=0)
    for _ in range(2):
        case.frame(case.stream(case.image()))

    # a restart with the principal point far right, so that band 5 marking 0 is the only marking in the image,
    # and the road 0.84 m left of the prediction: the marking lies near the start of its window, in the first
    # words that the frame fetches
    case.configure(enable=0)
    case.frame(case.stream(case.image())[:2], legal=False)
    case.camera = Camera(width=320, height=64, focal=200.0, u0=590.0, v0=-8.0)
    case.road = Road(y0=-0.84)
    case.configure(width=320, rows=[10, 12, 14, 16, 18, 58])
    case.frame(case.stream(case.image(), hblank=0, vblank=700))
    for model in case.models:
        records = model.records
        assert all(r.beats[5] >> (20 + k) & 1 for r in records[:3] for k in range(4)), 'R4 not reached'
        edge = [r for r in records[5:] if r.beats[5] >> 47 & 1 and not r.beats[5] >> 23 & 1]
        assert edge, 'R3 not reached'
        assert bin(records[3].beats[5] & 0xFFFFF).count('1') >= 16, 'queue not filled'
    case.notes.append('frames 1 to 3 accept four markings in band 5, frame 4 fills the queue, frames 6 and 7 search '
                      'across both edges, frame 9 restarts with one marking in the image')
    return case


def runner_up_markings(case, plan):
    """Markings of the next frame whose runner-up is the third or fourth largest block maximum and is followed
    by a smaller block maximum outside the best's neighbours, as (rank, S(p*), margin, band, mark).

    The frame is played on a copy of the model, which takes the same projection table and rows.
    """
    probe = case.models[0].fork()
    rows = [(line[offset:offset + beats], user, last, None) for line, offset, beats, user, last, _ in plan]
    probe.run_frame_rows(rows)
    frame = probe.open
    width = frame['cfg']['width']
    words = (width + 3) // 4
    found = []
    for band in range(6):
        pixels = [b''.join((probe.macros[2 * band + r][w] or 0).to_bytes(4, 'little') for w in range(words))
                  for r in range(2)]
        for mark in range(4):
            col, s0, valid = frame['table'][4 * band + mark]
            scores = position_scores(pixels[0], pixels[1], width, col, s0, valid)
            maxima = {}
            for block in range(len(scores) // BLOCK):
                inside = [score for score in scores[BLOCK * block:BLOCK * block + BLOCK] if score is not None]
                if inside:
                    maxima[block] = max(inside)
            if not maxima:
                continue
            best = max(score for score in scores if score is not None)
            best_block = scores.index(best) // BLOCK
            outside = {block: value for block, value in maxima.items() if abs(block - best_block) >= 2}
            if not outside:
                continue
            runner_block = min(outside, key=lambda block: (-outside[block], block))
            rank = 1 + sum(1 for value in maxima.values() if value > outside[runner_block])
            smaller_after = any(block > runner_block and value < outside[runner_block]
                                for block, value in outside.items())
            if rank >= 3 and smaller_after:
                found.append((rank, best, best - outside[runner_block], band, mark))
    return found


def case_runner_up():
    case = Case('runner_up', 14)
    play_runner_up(case)
    return case


def play_runner_up(case):
    start(case)
    case.frame(case.stream(case.image()))

    # MARGIN_MIN set from each frame's own scores: one above the margin of a marking whose runner-up is the
    # third or fourth block maximum, which must then be rejected, and in every other frame equal to it, which
    # must be accepted. Smaller block maxima outside the best's neighbours close after the runner-up's block.
    # Frames 2, 3, 6 and 7 take a third block maximum where they have one, frames 4 and 5 a fourth.
    for index in range(6):
        plan = case.stream(case.image())
        found = [item for item in runner_up_markings(case, plan) if item[1] >= 150]
        assert found, 'no marking with its runner-up third or fourth in frame %d' % (index + 2)
        rank = 4 if index in (2, 3) else 3
        rank, best, margin, band, mark = max([item for item in found if item[0] == rank] or found,
                                             key=lambda item: (item[0] == rank, item[1]))
        bar = margin + 1 if index % 2 == 0 else margin
        case.write(0x078, bar)
        case.write(top.CTRL, 0x3)
        case.frame(plan)
        case.notes.append('frame %d: MARGIN_MIN %d, band %d marking %d with S(p*) %d and its runner-up the %s '
                          'block maximum, %s' % (case.frames, bar, band, mark, best, ('third', 'fourth')[rank - 3],
                                                 'rejected' if bar > margin else 'accepted'))
    case.write(0x078, 60)
    case.write(top.CTRL, 0x3)
    case.frame(case.stream(case.image()))


def config_torn(case):
    """Half of a new set of band rows written across a start of frame without an update."""
    case.camera.v0 = 8.0
    old = [16, 20, 24, 28, 32, 36]
    new = [40, 43, 46, 49, 52, 55]
    case.configure(rows=old)
    case.frame(case.stream(case.image()))

    # half of the new rows written, no update: the old set stays
    for band in range(3):
        case.write(0x014 + 4 * band, new[band])
    first = case.frame(case.stream(case.image()))
    case.wait_beat(band_end(first, case, 5, old) + 1)
    for macro in range(12):
        case.write(top.DBG_ADDR, macro << 16 | 20)
        case.read(top.DBG_DATA)
    for band in range(3, 6):
        case.write(0x014 + 4 * band, new[band])
    case.write(top.CTRL, 0x3)
    first = case.frame(case.stream(case.image()))
    case.wait_beat(band_end(first, case, 5, new) + 1)
    for macro in range(12):
        case.write(top.DBG_ADDR, macro << 16 | 21)
        case.read(top.DBG_DATA)
    case.frame(case.stream(case.image()))


def case_debug():
    case = Case('debug', 9)
    start(case)
    for index in range(3):
        first = case.frame(case.stream(case.image()))
        for band in range(6):
            case.wait_beat(band_end(first, case, band) + 1)
            channel = 0 if band < 3 else 6
            for step in range(6):
                macro = channel + (2 * band + step) % 6
                if macro >= 2 * band + 2:
                    macro = 2 * band + (step & 1)
                case.write(top.DBG_ADDR, macro << 16 | (7 * step + 11 * band + index) % 64)
                case.read(top.DBG_DATA)
        case.motion()
    return case


def case_debug_step():
    case = Case('debug_step', 13)
    start(case)
    debug_in_step(case)
    case.notes.append('every debug read meets the correlator fetching in step with the writes of its macro')
    return case


def case_debug_step_runner_up():
    """debug_step as it stands, then runner_up's frames on their own pictures.

    The bench takes twelve runs at most, so the peak select cases of runner_up follow the shortest case in one
    run. The camera, the road and the picture generator start again as in runner_up, whose configuration is
    written in full; the filter tracks on from debug_step's last frame, with no restart. Each frame's
    MARGIN_MIN is found as in runner_up, from the model's own scores in this run.
    """
    case = case_debug_step()
    case.name = 'debug_step_runner_up'
    case.filler_width = case.camera.width
    prefix_records = len(case.models[0].records)
    fresh = Case('runner_up', 14)
    case.rng, case.camera, case.road = fresh.rng, fresh.camera, fresh.road
    case.speed, case.yaw_rate, case.rows = fresh.speed, fresh.yaw_rate, fresh.rows
    play_runner_up(case)
    case.notes.append('debug_step\'s commands and its %d records come first, unchanged; runner_up\'s frames follow'
                      % prefix_records)
    return case


def debug_in_capture(case):
    """Tracking off, and the same picture twice on a raster 1,024 pixels wide, so that a word reads the same
    before and after its write.

    Each macro is read 20 times while its row is written, with the correlator idle. The word changes from
    read to read, so a read issued in a write cycle would return the macro's last output instead.
    """
    normal = case.camera
    case.camera = Camera(width=1024, height=14, focal=200.0, u0=512.0, v0=-6.0)
    rows = [2, 4, 6, 8, 10, 12]
    case.configure(enable=0, rows=rows)
    image = case.image()
    case.frame(case.stream(image, vblank=700))
    first = case.frame(case.stream(image, vblank=700))
    for band in range(6):
        for half in range(2):
            macro = 2 * band + half
            case.wait_beat(row_start(first, case, rows[band] + half))
            for step in range(20):
                case.write(top.DBG_ADDR, macro << 16 | (13 * step + 5 * macro) % 256)
                case.read(top.DBG_DATA)
    case.camera = normal


def debug_in_step(case, leads=(0, 1, 2)):
    """Bands two rows apart on 320-cycle lines without blanking, the same picture in every frame.

    The first row of band b + 1 is written while the correlator fetches the first words of band b, and the
    correlator's free read slots then fall on the write cycles of that row. A debug read of the macro being
    written waits for the fetch to end. Each frame starts the reads one pixel earlier than the last.
    """
    case.camera = Camera(width=320, height=14, focal=200.0, u0=160.0, v0=-6.0)
    rows = [2, 4, 6, 8, 10, 12]
    case.configure(rows=rows)
    image = case.image()
    case.frame(case.stream(image, hblank=0, vblank=700))
    for lead in leads:
        first = case.frame(case.stream(image, hblank=0, vblank=700))
        for band in (0, 1, 3, 4):
            case.write(top.DBG_ADDR, (2 * band + 2) << 16 | 9 + band)
            case.wait_beat(band_end(first, case, band, rows) + 1 - lead)
            case.read(top.DBG_DATA)


def case_faults():
    case = Case('faults', 10)
    start(case)
    case.frame(case.stream(case.image()))

    # extra pix_tlast in row 0: every later row is counted one lower
    image = case.image()
    plan = case.stream(image)
    plan[0:1] = [[image[0], 0, 100, True, True, 220], [image[0], 100, 156, False, True, 164]]
    case.frame(plan)

    # missing pix_tlast in row 0: rows 0 and 1 merge
    image = case.image()
    plan = case.stream(image)
    plan[0][4] = False
    case.frame(plan)

    # start of frame inside row 60, after the record was captured
    plan = case.stream(case.image())[:61]
    plan[60] = [plan[60][0], 0, 100, False, False, 300]
    first = case.frame(plan)
    case.frame(case.stream(case.image()))
    case.wait_beat(band_end(first + 60 * 256 + 100, case, 5) + 1)
    case.wait_clk(800)
    case.read(top.STATUS)
    case.write(top.STATUS, 0x3F)
    case.read(top.STATUS)
    case.frame(case.stream(case.image()))
    return case


def case_backpressure():
    case = Case('backpressure', 11)
    start(case)
    for _ in range(2):
        case.frame(case.stream(case.image()))
    frame_cycles = 64 * 320 - 64 + 200

    # hold the third record past the fourth's due time: the fourth is dropped
    held = case.frame(case.stream(case.image()))
    for model in case.models:
        model.held.add(model.sof_total)
    case.wait_beat(row_start(held, case, 10))
    due = frame_cycles + (56 - 10) * 320 + 256 + 640
    case.sink_hold(due + 2000)
    case.frame(case.stream(case.image()))
    first = case.frame(case.stream(case.image()))
    case.wait_beat(band_end(first, case, 5) + 1)
    case.wait_clk(800)
    case.read(top.STATUS)
    case.read(top.LAST)
    case.frame(case.stream(case.image()))

    # one record held while 256 more fall due: all are dropped, and the count stops at 255. The frames are
    # 16 x 4 with every band on rows 2 and 3, so each takes 776 cycles, more than the 640 of its record.
    normal = case.camera
    case.camera = Camera(width=16, height=4, focal=64.0, u0=8.0, v0=0.0)
    case.configure(rows=[2] * 6)
    period = 3 * (16 + 4) + 16 + 700
    first = case.frame(case.stream(case.image(), hblank=4, vblank=700), legal=False)
    for model in case.models:
        model.blocked_after = model.sof_total
    case.sink_hold(257 * period + 150 - 76)
    for _ in range(256):
        case.frame(case.stream(case.image(), hblank=4, vblank=700), legal=False)
    for model in case.models:
        model.blocked_after = None
    last = case.frame(case.stream(case.image(), hblank=4, vblank=700), legal=False)
    case.wait_beat(last + 64)
    case.wait_clk(800)
    case.read(top.LAST)
    case.read(top.STATUS)
    case.camera = normal
    case.configure()
    case.frame(case.stream(case.image()))
    for model in case.models:
        assert model.records[-2].beats[0] >> 8 & 0xFF == 255, 'drop count not saturated'
    case.notes.append('frames 7 to 264 are 16 x 4: the record of frame 7 is held while frames 8 to 263 are dropped')
    return case


def case_update():
    case = Case('update', 12)
    case.read(0x000)
    for address in (0x02C, 0x07C, 0x088, 0x100, 0xFFC):
        case.read(address)
        case.write(address, 0xFFFFFFFF)
    case.write(0x030, 0xFFFFFFFF, strb=0x5)
    case.read(0x030)
    case.write(0x074, 0x12345678, strb=0x3)
    case.read(0x074)
    case.write(top.IMG_SIZE, 0xFFFFFFFF)
    case.read(top.IMG_SIZE)
    case.write(top.DBG_ADDR, 0xFFFFFFFF)
    case.read(top.DBG_ADDR)
    case.read(top.DBG_DATA)
    for address in (0x000, top.LAST, top.DBG_DATA):
        case.write(address, 0xFFFFFFFF)
        case.read(address if address != top.DBG_DATA else 0x000)
    case.configure()
    case.read(top.CTRL)
    case.frame(case.stream(case.image()))

    # new speed without the update bit: kept out, flagged no_update
    case.motion(speed=35.0, update=False)
    case.read(top.CTRL)
    case.frame(case.stream(case.image()))

    # update requested, then one more write: the request is withdrawn
    case.write(top.CTRL, 0x3)
    case.read(top.CTRL)
    case.write(0x04C, fixed('yaw_rate', 0.05))
    case.read(top.CTRL)
    case.frame(case.stream(case.image()))

    # a CTRL write without byte 0 keeps CTRL and withdraws the request too
    case.write(top.CTRL, 0x3)
    case.write(top.CTRL, 0x0, strb=0xE)
    case.read(top.CTRL)
    case.frame(case.stream(case.image()))
    case.write(top.CTRL, 0x3)
    case.frame(case.stream(case.image()))

    # tracking off still captures lines; on again restarts
    case.write(top.CTRL, 0x2)
    first = case.frame(case.stream(case.image()))
    case.wait_beat(band_end(first, case, 5) + 1)
    for macro in (0, 5, 11):
        case.write(top.DBG_ADDR, macro << 16 | 30)
        case.read(top.DBG_DATA)
    debug_in_capture(case)
    case.configure()
    case.frame(case.stream(case.image()))

    # half of the new band rows written across a start of frame: the old set stays
    config_torn(case)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    parser.add_argument('--only', nargs='*')
    parser.add_argument('-v', '--verbose', action='store_true')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, build in sorted({**CASES, **EXTRA_CASES, **SPEED_CASES, **COMPACT_CASES, **EARLY_CASES}.items()):
        if args.only and name not in args.only:
            continue
        case = build()
        count, size = case.emit(args.out)
        print('%-14s %2d records, %6d words' % (name, count, size))
        if args.verbose:
            for line in describe(case):
                print('    ' + line)


# not played by sign-off: runner_up stands whole for the mutant probe and as the reference of the run that
# plays it after debug_step
EXTRA_CASES = {
    'runner_up': case_runner_up,
}

CASES = {
    'workload': case_workload,
    'core_reset': case_core_reset,
    'apb_reset': case_apb_reset,
    'limits': case_limits,
    'outside': case_outside,
    'short': case_short,
    'markings': case_markings,
    'debug': case_debug,
    'debug_step': case_debug_step,
    'faults': case_faults,
    'backpressure': case_backpressure,
    'update': case_update,
    'debug_step_runner_up': case_debug_step_runner_up,
}


# TRANSFER BEHIND A FRAME PROGRAM
# A start of frame that arrives while the frame program runs makes the core wait for the program's end
# before it requests the next transfer. The RTL's program took 317 cycles from cfg_done in a trace, and the
# specification allows 600, so a program that stalls on false hazards moves the request by 150 cycles or
# more. The CTRL write below is planned between the two.

LATE_SOF_BLANK = 20         # core cycles from the one-row frame's last pixel to the next start of frame
LATE_WRITE_PCLK = 60        # pclk edges from that start of frame to the CTRL write


def late_transfer(case):
    """A one-row frame whose program is still running at the next start of frame, then an update request
    planned after that frame's request as traced in the RTL and well before a request delayed by slow
    programs. The frame takes no update, and the next one loads it."""
    case.configure()
    case.frame(case.stream(case.image()))
    case.frame(case.stream(case.image()))

    plan = case.stream(case.image())[:1]
    plan[-1][5] = LATE_SOF_BLANK
    case.frame(plan, legal=False, settle=False)
    first = case.frame(case.stream(case.image()), settle=False)
    case.wait_beat(first + 1)
    case.wait_pclk(LATE_WRITE_PCLK)
    case.write(top.CTRL, 0x3)
    case.frame(case.stream(case.image()))
    case.notes.append('frame %d starts %d cycles after the one-row frame %d, in its frame program, and takes no '
                      'update; CTRL is written %d pclk cycles after its start of frame, and frame %d loads'
                      % (case.frames - 1, LATE_SOF_BLANK, case.frames - 2, LATE_WRITE_PCLK, case.frames))

    # tracking restarts, so the last record is exact
    case.configure(enable=0)
    case.frame(case.stream(case.image())[:2], legal=False)
    case.configure()
    case.frame(case.stream(case.image()))


def case_short_late_transfer():
    """short as it stands, then a transfer that waits for a frame program, in one run of the bench's twelve."""
    case = case_short()
    case.name = 'short_late_transfer'
    prefix_records = len(case.models[0].records)
    late_transfer(case)
    case.notes.append('short\'s commands and its %d records come first, unchanged' % prefix_records)
    return case


CASES['short_late_transfer'] = case_short_late_transfer


# SPEED GRADE CASES
# Not played by sign-off, whose twelve runs are taken; make speed-cases plays them at both core periods.

def frame_with_reads(case, plan, before_row, reads):
    """Queues a frame in two parts and reads the debug window between them, after row before_row - 1.

    The model takes the first part alone before the reads, so they expect the macros as they stand in
    mid-frame. The second part is queued while the first still streams, so the frame has no gap.
    """
    first = case.frame(plan[:before_row], legal=False, settle=False)
    case.wait_beat(row_start(first, case, before_row - 1))
    for macro, word in reads:
        case.write(top.DBG_ADDR, macro << 16 | word)
        case.read(top.DBG_DATA)
    case.frame(plan[before_row:], legal=False)
    return first


def edge_words(case):
    """Debug reads of the first and last word of every macro once band 5 is complete."""
    last = case.camera.width // 4 - 1
    for macro in range(12):
        for word in (0, last):
            case.write(top.DBG_ADDR, macro << 16 | word)
            case.read(top.DBG_DATA)


def case_capture_rows():
    """Bands two rows apart on 320-cycle lines without blanking, R_0 = 2, new rows loaded at a start of frame,
    and a frame that follows one cut after band 0's first row."""
    case = Case('capture_rows', 15)
    case.camera = Camera(width=320, height=15, focal=200.0, u0=160.0, v0=-6.0)
    low = [2, 4, 6, 8, 10, 12]
    high = [3, 5, 7, 9, 11, 13]

    # the last word of every band row is followed at once by the first word of the next band's row
    case.rows = low
    start(case, rows=low)
    for rows, vblank in ((low, 379), (low, 379), (high, 699), (low, 379)):
        if rows is not case.rows:
            case.configure(rows=rows)
            case.rows = rows
        first = case.frame(case.stream(case.image(), hblank=0, vblank=vblank))
        case.wait_beat(band_end(first, case, 5) + 1)
        edge_words(case)

    # a frame cut after row 2 leaves the ingest's row at band 0's second row when the next frame starts; the
    # first word of that frame's row 0 must not reach macro 1, which still holds row 3 of the frame before
    case.configure(enable=0)
    plan = case.stream(case.image(), hblank=0, vblank=0)[:3]
    plan[-1][5] = 700
    case.frame(plan, legal=False)
    frame_with_reads(case, case.stream(case.image(), hblank=0, vblank=379), 2, [(1, 0), (1, 1), (0, 0)])

    # tracking restarts, so the last record is exact
    case.configure()
    first = case.frame(case.stream(case.image(), hblank=0, vblank=379))
    case.wait_beat(band_end(first, case, 5) + 1)
    edge_words(case)
    case.notes.append('frames 1 to 4 capture bands two rows apart without blanking, frame 3 loads R_0 = 3 and '
                      'frame 4 R_0 = 2; frame 5 is cut after row 2 and frame 6 reads macro 1 after its row 0')
    return case


def case_apb_settle():
    """APB resets with a presetn pulse of 6 ns while the core's status toggle is high, each followed by reads of
    STATUS and LAST in the first cycle after it."""
    case = Case('apb_settle', 16)
    start(case, score_min=0x0FFF)

    # every frame's record carries line_length, and the toggle is high once it is sent
    for index in range(3):
        image = case.image()
        plan = case.stream(image)
        plan[0:1] = [[image[0], 0, 100, True, True, 220], [image[0], 100, 156, False, True, 164]]
        first = case.frame(plan)
        if index == 0:
            case.motion()
            case.wait_beat(band_end(first, case, 5) + 1)
            case.wait_clk(800)
            case.read(top.STATUS)
            case.read(top.LAST)
            continue

        # the reset falls as soon as LAST shows the record, or 60 pclk cycles later
        case.poll(top.LAST, case.models[0].frame_number, 0xFFFF, band_end(first, case, 5) - 256)
        case.wait_pclk(1 if index == 1 else 60)
        case.apb_reset(0, 0)
        for model in case.models:
            model.apb_reset()
        case.read(top.STATUS, one_wait=False)
        case.read(top.LAST)
        case.read(top.STATUS)
        case.read(top.CTRL)
        case.read(0x030)

    # the core keeps its shadows, and the next frames take no update until the set is written again
    case.frame(case.stream(case.image()))
    start(case, score_min=0x0FFF)
    case.frame(case.stream(case.image()))
    case.notes.append('the APB resets follow the records of frames 2 and 3; band work of frames 2 and 3 is '
                      'timed by polling LAST')
    return case


def case_transfer_hold():
    """Configuration writes taken while the start-of-frame transfer holds the registers."""
    case = Case('transfer_hold', 17)
    start(case)
    case.frame(case.stream(case.image()))

    # a new set with the update pending, then a band row written during the hold: the frame loads the set as it
    # stood before the write, and the write leaves the update clear
    moved = [38, 41, 44, 47, 50, 53]
    case.configure(rows=moved)
    first = case.frame(case.stream(case.image()), settle=False)
    case.wait_beat(first + 1)
    case.wait_pclk(TRANSFER_WRITE_PCLK)
    case.write(0x014, 36)
    case.read(top.CTRL)
    case.wait_beat(band_end(first, case, 5, moved) + 1)
    for macro in (0, 1, 10, 11):
        case.write(top.DBG_ADDR, macro << 16 | 20)
        case.read(top.DBG_DATA)

    # no update pending, and the request written during the hold: this frame loads nothing, the next one loads
    first = case.frame(case.stream(case.image()), settle=False)
    case.wait_beat(first + 1)
    case.wait_pclk(TRANSFER_WRITE_PCLK)
    case.write(top.CTRL, 0x3)
    case.read(top.CTRL)
    case.frame(case.stream(case.image()))
    case.frame(case.stream(case.image()))
    case.notes.append('BAND_ROW0 is written in the hold of frame 2 and CTRL with update in the hold of frame 3; '
                      'frame 3 flags no_update and frame 4 loads R_0 = 36')
    return case


# pclk edges from the start of frame to the write's setup phase. The core raises its request three core edges
# after the start of frame, so the write's access phase is taken on the request's arrival edge or on the edge
# after it, at either core period. The core loads the registers 2 to 4 core cycles after the arrival, so a
# write that did not wait would be loaded.
TRANSFER_WRITE_PCLK = 2

SPEED_CASES = {
    'capture_rows': case_capture_rows,
    'apb_settle': case_apb_settle,
    'transfer_hold': case_transfer_hold,
}

# COMPACT DERIVATIVE
# The bench bounds band work at the default width of 10, so the workload fails that bound alone at P = 8. This
# copy of it gives the derivative's power figures from the same traffic and marks without the timed poll.

def case_workload_p8():
    return case_workload('workload_p8', timed=False)


COMPACT_CASES = {
    'workload_p8': case_workload_p8,
}

# STARTS OF FRAME BEFORE A FRAME_TRACK
# Not played by sign-off; make early-cases plays them at both core periods and both widths. The frames are
# 320 x 15 without blanking, with bands two rows apart from row 2, as in capture_rows.

EARLY_CAMERA = {'width': 320, 'height': 15, 'focal': 200.0, 'u0': 160.0, 'v0': -6.0}
EARLY_ROWS = [2, 4, 6, 8, 10, 12]
EARLY_VBLANK = 379          # 700 cycles from band 5's last pixel to the next start of frame
EARLY_GAPS = range(3, 27)   # core cycles from a one-beat frame's start of frame to the next
CUT_IDLE = 600              # idle cycles after the cut frame's band 4
BURST = 8                   # starts of frame 120 cycles apart
BURST_SPACING = 120
BURST_DRAIN = 3000          # cycles from the last start of the burst to the next frame
BURST_RELEASE = 2000        # cycles from that frame's start to the end of the sink hold


def early_case(name, seed):
    case = Case(name, seed)
    case.camera = Camera(**EARLY_CAMERA)
    case.rows = EARLY_ROWS
    start(case, rows=EARLY_ROWS)
    case.frame(full_frame(case))
    return case


def full_frame(case):
    return case.stream(case.image(), hblank=0, vblank=EARLY_VBLANK)


def one_beat(case, gap):
    """A frame of one beat with pix_tuser and pix_tlast, and the next start of frame gap cycles after it."""
    image = case.image()
    return [[image[0], 0, 1, True, True, gap - 1]]


def case_early_start():
    """A frame cut after band 4, then a frame of one beat, then a full frame whose start of frame follows by 3 to
    26 cycles: before the one-beat frame's transfer ends, at its frame_track or after it."""
    case = early_case('early_start', 18)
    play_early_start(case)
    return case


def play_early_start(case):
    for gap in EARLY_GAPS:
        # band 4's work ends well inside the idle cycles, so the cut frame's record is exact
        plan = case.stream(case.image(), hblank=0)[:EARLY_ROWS[4] + 2]
        plan[-1][5] = CUT_IDLE
        case.frame(plan, settle=False)

        # the one-beat frame ends while the timer runs for the cut frame's record
        for model in case.models:
            model.timed.add(model.sof_total + 1)
        case.frame(one_beat(case, gap), settle=False)
        first = case.frame(full_frame(case), settle=False)
        case.wait_beat(band_end(first, case, 5) + 1)
        case.wait_clk(700)
        case.read(top.STATUS)
        case.write(top.STATUS, 0x3F)
    case.notes.append('gaps of %d to %d cycles: each one-beat frame is dropped and counted in the cut frame\'s '
                      'record, and the full frame after it sends one record of its own'
                      % (EARLY_GAPS[0], EARLY_GAPS[-1]))


def case_faults_early_start():
    """faults as it stands, then early_start's frames on their own raster, in one run of the bench's twelve."""
    case = case_faults()
    case.name = 'faults_early_start'
    case.filler_width = case.camera.width
    prefix_records = len(case.models[0].records)
    case.camera = Camera(**EARLY_CAMERA)
    case.rows = EARLY_ROWS
    start(case, rows=EARLY_ROWS)
    case.frame(full_frame(case))
    play_early_start(case)
    case.notes.append('faults\' commands and its %d records come first, unchanged' % prefix_records)
    return case


def case_start_burst():
    """One-beat frames followed by a full frame after 3 to 26 cycles with no timer running, then eight starts of
    frame 120 cycles apart while the sink holds the last record."""
    case = early_case('start_burst', 19)

    # the one-beat frame ends at its frame_track or at the next start of frame, and its record is sent
    for gap in EARLY_GAPS:
        for model in case.models:
            model.late.add(model.sof_total + 1)
        case.frame(one_beat(case, gap), settle=False)
        first = case.frame(full_frame(case), settle=False)
    case.wait_beat(band_end(first, case, 5) + 1)
    case.wait_clk(700)
    case.read(top.STATUS)
    case.write(top.STATUS, 0x3F)

    # The sink holds this frame's record through the burst, so no record is captured and every start of frame
    # ends in a drop, given up in the queue or dropped at its timer. The count is then exact whatever the
    # frame programs take. A start given up runs no frame program, so the state is not known after the burst.
    case.frame(full_frame(case))
    rest = EARLY_CAMERA['height'] * EARLY_CAMERA['width'] + EARLY_VBLANK - 300
    case.sink_hold(rest + (BURST - 1) * BURST_SPACING + BURST_DRAIN + BURST_RELEASE)
    for model in case.models:
        model.blocked_after = model.sof_total
    for index in range(BURST):
        case.frame(one_beat(case, BURST_SPACING if index < BURST - 1 else BURST_DRAIN), settle=False)
    for model in case.models:
        model.state_known = False
    plan = full_frame(case)
    case.frame(plan[:EARLY_ROWS[5] + 1], settle=False)
    for model in case.models:
        model.blocked_after = None
    case.frame(plan[EARLY_ROWS[5] + 1:], settle=False)
    first = case.frame(full_frame(case), settle=False)
    case.wait_beat(band_end(first, case, 5) + 1)
    case.wait_clk(700)
    case.read(top.STATUS)
    assert case.models[0].records[-2].beats[0] >> 8 & 0xFF == BURST, 'burst not counted'
    case.notes.append('one-beat frames before full frames at gaps of %d to %d cycles each send a short record; '
                      'then %d starts of frame %d cycles apart are all dropped and counted in the next record'
                      % (EARLY_GAPS[0], EARLY_GAPS[-1], BURST, BURST_SPACING))
    return case


EARLY_CASES = {
    'early_start': case_early_start,
    'start_burst': case_start_burst,
}

CASES['faults_early_start'] = case_faults_early_start


if __name__ == '__main__':
    main()
