"""Frame-level model of rmt_top: register writes and pixel beats in, records out."""

import copy

from rmt.corr import correlate_marking
from rmt.filter import Filter

ID_VALUE = 0x524D5401
MAGIC_BEAT = 0x524D

# REGISTER MAP
CTRL = 0x004
STATUS = 0x008
LAST = 0x00C
IMG_SIZE = 0x010
DBG_ADDR = 0x080
DBG_DATA = 0x084

NUMERIC = [
    (0x030, 'focal'), (0x034, 'u0'), (0x038, 'v0'), (0x03C, 'cam_height'), (0x040, 'lane_width'),
    (0x044, 'frame_dt'), (0x048, 'speed'), (0x04C, 'yaw_rate'), (0x050, 'q_y0'), (0x054, 'q_psi'),
    (0x058, 'q_c0'), (0x05C, 'q_c1'), (0x060, 'meas_r'), (0x064, 'p0_y0'), (0x068, 'p0_psi'),
    (0x06C, 'p0_c0'), (0x070, 'p0_c1'),
]

FIELD_MASK = {CTRL: 0x1, IMG_SIZE: 0x0FFF0FFF, 0x074: 0x1FFF, 0x078: 0x1FFF}
FIELD_MASK.update({0x014 + 4 * b: 0xFFF for b in range(6)})
FIELD_MASK.update({address: 0xFFFFFF for address, _ in NUMERIC})
CONFIG_ADDRESSES = sorted(FIELD_MASK)

# RECORD FLAGS
SHORT_FRAME = 1 << 0
OVERRUN = 1 << 1
NO_UPDATE = 1 << 2
SOF_IN_LINE = 1 << 3
LINE_LENGTH = 1 << 4
READ_COLLISION = 1 << 5
RESTART = 1 << 6

ALL = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def strobe_merge(old, data, strb):
    out = old
    for byte in range(4):
        if strb >> byte & 1:
            out = (out & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
    return out & 0xFFFFFFFF


class Record:
    def __init__(self):
        self.beats = [0] * 8
        self.masks = [ALL] * 8
        self.start_beat = 0
        self.check_latency = True
        self.frame = 0
        self.note = ''


class Tracker:
    """Bit-exact behaviour at the ports, with all work done as soon as its inputs exist.

    Timing that the specification leaves open is not modelled. Cases must keep to the
    legal configuration where they expect exact state fields, and must leave each band's
    work time to finish before the next start of frame.
    """

    def __init__(self):
        self.macros = [[None] * 512 for _ in range(12)]
        self.beat = 0
        self.sof_total = 0
        self.held = set()
        self.blocked_after = None
        self.timed = set()
        self.late = set()
        self.records = []
        self.used = set()
        self.pending_sof = None
        self.apb_reset()
        self.core_reset(power_up=True)

    # APB SIDE
    def apb_reset(self):
        self.regs = {address: 0 for address in CONFIG_ADDRESSES}
        self.dbg_addr = 0
        self.update_pending = False
        self.written_since_request = True
        self.status = 0
        self.last = 0

    def apb_write(self, address, data, strb=0xF):
        """Returns pslverr."""
        if address in FIELD_MASK:
            value = strobe_merge(self.regs[address], data, strb) & FIELD_MASK[address]
            self.regs[address] = value
            if address == CTRL and (strobe_merge(0, data, strb) & 0x2):
                self.update_pending = True
                self.written_since_request = False
            else:
                self.update_pending = False
                self.written_since_request = True
            return False
        if address == DBG_ADDR:
            self.dbg_addr = strobe_merge(self.dbg_addr, data, strb) & 0x000F01FF
            return False
        if address == STATUS:
            self.status &= ~strobe_merge(0, data, strb) & 0xFFFFFFFF
            return False
        if address in (0x000, LAST, DBG_DATA):
            return False
        return True

    def apb_read(self, address):
        """Returns (data, pslverr, known); known is False where the value depends on timing."""
        if address == 0x000:
            return ID_VALUE, False, True
        if address == CTRL:
            return self.regs[CTRL] | (0x2 if self.update_pending else 0), False, True
        if address in FIELD_MASK:
            return self.regs[address], False, True
        if address == DBG_ADDR:
            return self.dbg_addr, False, True
        if address == STATUS:
            return self.status, False, True
        if address == LAST:
            return self.last, False, True
        if address == DBG_DATA:
            macro = self.dbg_addr >> 16 & 0xF
            if macro >= 12:
                return 0, True, True
            word = self.macros[macro][self.dbg_addr & 0x1FF]
            return (word or 0), False, word is not None
        return 0, True, True

    # CORE SIDE
    def core_reset(self, power_up=False):
        self.shadows = {address: 0 for address in CONFIG_ADDRESSES}
        self.filter = Filter()
        self.frame_number = 0
        self.row = 0
        self.col = 0
        self.packing = [0, 0, 0, 0]
        self.open = None
        self.faults = 0
        self.dropped = 0
        self.state_known = True
        self.status = 0
        self.last = 0
        if not power_up and not self.written_since_request:
            self.update_pending = True

    def config(self):
        s = self.shadows
        return {
            'enable': s[CTRL] & 1,
            'width': s[IMG_SIZE] & 0xFFF,
            'height': s[IMG_SIZE] >> 16 & 0xFFF,
            'band_rows': [s[0x014 + 4 * b] for b in range(6)],
            **{name: s[address] for address, name in NUMERIC},
            'score_min': s[0x074],
            'margin_min': s[0x078],
        }

    def legal_config(self):
        c = self.config()
        rows = c['band_rows']
        if rows[0] < 2 or rows[5] + 1 >= c['height']:
            return False
        return c['width'] % 4 == 0 and 16 <= c['width'] <= 2048

    def start_of_frame(self, transfer=None, legal=True):
        if self.col != 0:
            self.faults |= SOF_IN_LINE
        if self.open is not None and not self.open['captured']:
            self.capture(short=True)
        self.sof_total += 1
        self.frame_number = (self.frame_number + 1) & 0xFFFF

        # configuration transfer, taken or refused as the case forces
        load = self.update_pending if transfer is None else transfer == 'load'
        if load:
            self.shadows = dict(self.regs)
            self.update_pending = False
        cfg = self.config()
        table = self.filter.start_frame(cfg, bool(load))
        self.row = 0
        self.col = 0
        self.band_done = [False] * 6
        self.next_band = 0
        if table is None:
            self.open = None
            return
        known = self.state_known
        self.open = {
            'number': self.frame_number, 'sof': self.sof_total, 'table': table, 'updated': bool(load),
            'restart': False, 'valid': 0, 'accept': 0, 'bottom_z': [0] * 4,
            'bottom_score': [0x8000] * 4, 'captured': False, 'table_known': known,
            'data_known': True, 'legal': legal and self.legal_config(), 'cfg': cfg,
        }
        self.open['restart'] = bool(self.filter.state()['restart'])
        if self.open['restart']:
            self.state_known = True
            self.open['table_known'] = True

    def pixel(self, value, user=False, last=False, tag=None):
        """One accepted beat; tag names the stream row for the capture report."""
        # A row of one beat is flagged at A + 1, before the record that its start of frame ends is captured.
        one_beat = user and last
        if one_beat and self.shadows[IMG_SIZE] & 0xFFF != 1:
            self.faults |= LINE_LENGTH
        if user:
            self.start_of_frame(**(self.pending_sof or {}))
            self.pending_sof = None
        c = self.shadows
        width = c[IMG_SIZE] & 0xFFF
        height = c[IMG_SIZE] >> 16 & 0xFFF
        self.packing[self.col & 3] = (value & 0xFF, tag)
        written = False
        if (self.col & 3) == 3 and self.row < height:
            word = sum(self.packing[i][0] << 8 * i for i in range(4))
            for macro in range(12):
                if self.row == (c[0x014 + 4 * (macro >> 1)] + (macro & 1)) & 0xFFF:
                    self.macros[macro][(self.col >> 2) & 0x1FF] = word
                    written = True
                    for i in range(4):
                        self.used.add(self.packing[i][1])
        if written and self.col == width - 1:
            for band in range(6):
                if self.row == (c[0x014 + 4 * band] + 1) & 0xFFF:
                    self.band_complete(band)

        # counters and stream faults
        if last:
            if self.col != width - 1 and not one_beat:
                self.faults |= LINE_LENGTH
            self.col = 0
            if self.row < 0xFFF:
                self.row += 1
            if self.row == height:
                self.frame_end()
        else:
            if self.col == width - 1:
                self.faults |= LINE_LENGTH
            self.col = (self.col + 1) & 0xFFF
        self.beat += 1

    def band_complete(self, band):
        frame = self.open
        self.band_done[band] = True
        if frame is None or frame['captured']:
            return
        while self.next_band < 6 and self.band_done[self.next_band]:
            self.correlate(self.next_band)
            self.next_band += 1
        if band == 5:
            frame['start'] = self.beat
            self.capture(short=False)

    def frame_end(self):
        frame = self.open
        if frame is not None and not frame['captured'] and not self.band_done[5]:
            self.capture(short=True)

    def correlate(self, band):
        frame = self.open
        cfg = frame['cfg']
        rows = [self.macros[2 * band], self.macros[2 * band + 1]]
        width = cfg['width']
        words = (width + 3) // 4
        if any(rows[r][w] is None for r in range(2) for w in range(words)):
            frame['data_known'] = False
        pixels = []
        for r in range(2):
            line = bytearray()
            for w in range(words):
                line += (rows[r][w] or 0).to_bytes(4, 'little')
            pixels.append(bytes(line))
        for mark in range(4):
            col, s0, valid = frame['table'][4 * band + mark]
            result = correlate_marking(pixels[0], pixels[1], width, col, s0, valid,
                                       signed(cfg['score_min'], 13), cfg['margin_min'])
            bit = 1 << (4 * band + mark)
            if result['valid']:
                frame['valid'] |= bit
            if result['accept']:
                frame['accept'] |= bit
                self.filter.update(band, mark, result['z'])
            if band == 5 and result['valid']:
                frame['bottom_z'][mark] = result['z'] & 0xFFFF
                frame['bottom_score'][mark] = result['best'] & 0xFFFF

    def capture(self, short):
        frame = self.open
        frame['captured'] = True
        if short:
            frame['start'] = self.beat
        state = self.filter.state()
        flags = self.faults
        if short:
            flags |= SHORT_FRAME
        if not frame['updated']:
            flags |= NO_UPDATE
        if frame['restart']:
            flags |= RESTART
        self.faults = 0
        accepted = bin(frame['accept']).count('1')
        self.status |= (flags & SHORT_FRAME) << 1 | (flags & SOF_IN_LINE) >> 1 | (flags & LINE_LENGTH) >> 1

        # a record due while the last one is held back is dropped, and so is the record of every frame after
        # blocked_after, whose own record the sink holds
        held = frame['sof'] - 1 in self.held and self.records and self.records[-1].frame == frame['sof'] - 1
        blocked = self.blocked_after is not None and frame['sof'] > self.blocked_after
        if held or blocked:
            self.dropped = min(255, self.dropped + 1)
            self.status |= 1 << 4
            return

        # A frame that ends while the timer still runs for the previous record is dropped at that event. The
        # previous record is launched later, so it carries the count.
        if frame['sof'] in self.timed:
            self.status |= 1 << 4
            previous = self.records[-1] if self.records and self.records[-1].frame == frame['sof'] - 1 else None
            if previous is None:
                self.dropped = min(255, self.dropped + 1)
            else:
                count = min(255, (previous.beats[0] >> 8 & 0xFF) + 1)
                previous.beats[0] = previous.beats[0] & ~(0xFF << 8) | count << 8
            return

        record = Record()
        record.frame = frame['sof']
        record.start_beat = frame['start']
        record.beats[0] = (MAGIC_BEAT << 48 | frame['number'] << 32 | accepted << 16
                           | self.dropped << 8 | flags)
        self.last = frame['number'] | self.dropped << 16 | accepted << 24
        self.dropped = 0
        x = [state['x%d' % i] & 0xFFFFFFFF for i in range(4)]
        p = [state['p%d%d' % (i, i)] & 0xFFFFFFFF for i in range(4)]
        record.beats[1] = x[0] << 32 | x[1]
        record.beats[2] = x[2] << 32 | x[3]
        record.beats[3] = p[0] << 32 | p[1]
        record.beats[4] = p[2] << 32 | p[3]
        record.beats[5] = frame['valid'] << 24 | frame['accept']
        record.beats[6] = sum(frame['bottom_z'][k] << 16 * k for k in range(4))
        record.beats[7] = sum(frame['bottom_score'][k] << 16 * k for k in range(4))

        # masks where the specification leaves the outcome open
        record.masks[0] &= ~(OVERRUN & 0xFF)
        results_known = frame['table_known'] and frame['data_known']
        if not results_known:
            record.masks[0] &= ~(0x1F << 16)
            for beat in (5, 6, 7):
                record.masks[beat] = 0
        if not (results_known and frame['legal']):
            for beat in (1, 2, 3, 4):
                record.masks[beat] = 0
            self.state_known = False
        record.note = 'frame %d%s%s' % (frame['number'], ' short' if short else '',
                                        '' if frame['legal'] else ' outside the legal configuration')

        # a frame that ends at its own frame_track, after later starts of frame, leaves at no fixed latency
        if frame['sof'] in self.late:
            record.check_latency = False
        self.records.append(record)

    # STREAM
    def run_frame_rows(self, rows):
        """rows: list of (pixels, user, last, tag); user and last mark the first and last beat."""
        for pixels, user, last, tag in rows:
            count = len(pixels)
            for i in range(count):
                self.pixel(pixels[i], user and i == 0, last and i == count - 1, tag)

    def fork(self):
        return copy.deepcopy(self)
