WORD_BITS = 24
WORD_MAX = (1 << (WORD_BITS - 1)) - 1
WORD_MIN = -(1 << (WORD_BITS - 1))

THIRD = 5592405          # 1/3 with 24 fractional bits
RECIP_BITS = 44          # numerator exponent of the reciprocal
BAND_ROW_MIN = 8 << 8    # 8 rows below the horizon, 8 fractional bits
COLUMN_MARGIN = 64
SLOPE_LIMIT = 6
NUM_BANDS = 6


# ARITHMETIC

def signed24(value):
    value &= (1 << WORD_BITS) - 1
    return value - (1 << WORD_BITS) if value >> (WORD_BITS - 1) else value


def saturate(value, bits=WORD_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def reciprocal(value):
    """Mantissa and exponent with 1/value = mantissa * 2**(exponent - 44)."""
    if value <= 0:
        return 0, 0
    exponent = WORD_BITS - 1 - value.bit_length()
    mantissa = (1 << RECIP_BITS) // (value << exponent)
    return mantissa, exponent


# REGISTER MAP
# Bank registers can be the target of an accumulation at any time; other
# targets only directly after an operation with the same target.

BANK = ["X0", "X1", "X2", "X3",
        "P00", "P01", "P02", "P03", "P11", "P12", "P13", "P22", "P23", "P33"]

TEMP_ALIAS = {
    # frame setup and band loop
    "FH": "T0", "Z3": "T0", "FH3": "T1", "F2H": "T2", "INVH": "T3",
    "BASE": "T8", "CT": "T9", "SB": "T10", "INVR": "T7",
    # time update
    "D": "T1", "D2": "T2", "D3R": "T3", "D3": "T4", "WDT": "T5",
    # scalar update
    "E": "T1", "S": "T2",
    "PH0": "T3", "PH1": "T4", "PH2": "T5", "PH3": "T6",
    "KG0": "T7", "KG1": "T8", "KG2": "T9", "KG3": "T10",
}

BAND_SLOTS = ["H0", "H2", "H3"]   # H0 holds r until the band loop converts it
TABLE = ["COL", "SLP"]
SOURCES = ["ONE", "THREE", "THIRD", "RQ", "F", "U0", "V0", "HC", "WL", "DT",
           "V", "YAW", "R", "ROW", "Q0", "Q1", "Q2", "Q3", "ZM"]


class Op:

    def __init__(self, kind, mode="set", dest=None, a=None, b=None, shift=0,
                 band=None, mark=None, recip=False, band_ok=False, guard=None):
        self.kind = kind          # mul, rcp, loop, end
        self.mode = mode          # set, add, sub, neg
        self.dest = dest
        self.a = a
        self.b = b
        self.shift = shift
        self.band = band          # None, 0..5, "b", "bm1", "q"
        self.mark = mark          # None, 0..3, "q"
        self.recip = recip        # shift reduced by the reciprocal exponent
        self.band_ok = band_ok    # result also sets the band's row check
        self.guard = guard        # None, "tu", "geo", "prj"


def mul(dest, a, b, shift, mode="set", **kw):
    return Op("mul", mode, dest, a, b, shift, **kw)


def add(dest, a, b, shift, **kw):
    return Op("mul", "add", dest, a, b, shift, **kw)


def sub(dest, a, b, shift, **kw):
    return Op("mul", "sub", dest, a, b, shift, **kw)


# PROGRAMS
# The sequencer's ROM holds these lists word for word, with the operands of a
# product sometimes swapped to suit its two read ports.

def _setup():
    ops = [Op("rcp", a="HC"),
           mul("FH", "F", "HC", 16),
           mul("DK0", "WL", "THREE", 1, mode="neg"),
           mul("DK1", "WL", "ONE", 1, mode="neg"),
           mul("DK2", "WL", "ONE", 1),
           mul("DK3", "WL", "THREE", 1)]
    for band in range(NUM_BANDS):
        ops.append(mul("H0", "ROW", "ONE", 0, band=band))
        ops.append(sub("H0", "V0", "ONE", 0, band=band, band_ok=True))
    return ops


def _band_constants():
    return [mul("FH3", "FH", "THIRD", 24),
            mul("F2H", "F", "FH", 18),
            mul("INVH", "RQ", "ONE", 3, recip=True)]


def _time_update():
    tu = {"guard": "tu"}
    ops = [mul("D", "V", "DT", 19, **tu),
           mul("WDT", "YAW", "DT", 21, **tu),
           mul("D2", "D", "D", 23, **tu),
           mul("D3R", "D", "THIRD", 24, **tu),
           add("X0", "D", "X1", 26, **tu),
           sub("X1", "WDT", "ONE", 0, **tu),
           mul("D3", "D2", "D3R", 22, **tu),
           add("X0", "D2", "X2", 29, **tu),
           add("X1", "D", "X2", 25, **tu),
           add("X1", "D2", "X3", 28, **tu),
           add("X2", "D", "X3", 25, **tu),
           add("X0", "D3", "X3", 32, **tu)]
    # rows: T = F P, in place
    rows = [("P00", ["P01", "P02", "P03"], [23, 27, 32]),
            ("P01", ["P11", "P12", "P13"], [23, 27, 32]),
            ("P02", ["P12", "P22", "P23"], [23, 27, 32]),
            ("P03", ["P13", "P23", "P33"], [23, 27, 32]),
            ("P11", ["P12", "P13"], [26, 31]),
            ("P12", ["P22", "P23"], [26, 31]),
            ("P13", ["P23", "P33"], [26, 31]),
            ("P22", ["P23"], [27]),
            ("P23", ["P33"], [27])]
    # columns: P' = T F' + Q, in place
    cols = [("P00", ["P01", "P02", "P03"], [23, 27, 32]),
            ("P01", ["P02", "P03"], [26, 31]),
            ("P02", ["P03"], [27]),
            ("P11", ["P12", "P13"], [26, 31]),
            ("P12", ["P13"], [27]),
            ("P22", ["P23"], [27])]
    terms = ["D", "D2", "D3"]
    for dest, sources, shifts in rows + cols:
        for term, source, shift in zip(terms, sources, shifts):
            ops.append(add(dest, term, source, shift, **tu))
    return ops


def _time_update_noise():
    tu = {"guard": "tu"}
    return [add("P00", "Q0", "ONE", 0, **tu),
            add("P11", "Q1", "ONE", 0, **tu),
            add("P22", "Q2", "ONE", 0, **tu),
            add("P33", "Q3", "ONE", 0, **tu)]


def _band_loop():
    geo = {"guard": "geo", "band": "b"}
    prj = {"guard": "prj", "band": "bm1"}
    ops = [Op("rcp", a="H0", **geo),
           mul("H0", "H0", "INVH", 18, **prj),
           mul("H3", "H2", "Z3", 20, **prj),
           mul("BASE", "U0", "ONE", 0, **prj),
           add("BASE", "F", "X1", 22, **prj),
           add("BASE", "H2", "X2", 23, **prj),
           add("BASE", "H0", "X0", 19, **prj),
           add("BASE", "H3", "X3", 24, **prj),
           mul("CT", "H2", "X2", 19, **prj),
           add("CT", "H3", "X3", 19, **prj)]
    for mark in (0, 1):
        ops.append(mul("COL", "BASE", "ONE", 0, mark=mark, **prj))
        ops.append(add("COL", "H0", "DK", 19, mark=mark, **prj))
    ops += [mul("SB", "X0", "INVH", 21, **prj),
            sub("SB", "CT", "INVR", 21, **prj)]
    for mark in (2, 3):
        ops.append(mul("COL", "BASE", "ONE", 0, mark=mark, **prj))
        ops.append(add("COL", "H0", "DK", 19, mark=mark, **prj))
    for mark in range(4):
        ops.append(mul("SLP", "SB", "ONE", 0, mark=mark, **prj))
        ops.append(add("SLP", "DK", "INVH", 21, mark=mark, **prj))
    ops += [mul("INVR", "RQ", "ONE", 11, recip=True, **geo),
            mul("H2", "F2H", "RQ", 35, recip=True, **geo),
            mul("Z3", "FH3", "RQ", 32, recip=True, **geo),
            Op("loop"),
            Op("end")]
    return ops


def _scalar_update():
    q = {"band": "q", "mark": "q"}
    h = ["H0", "F", "H2", "H3"]
    h_shift = [18, 18, 20, 23]
    ops = []
    cov = [["P00", "P01", "P02", "P03"],
           ["P01", "P11", "P12", "P13"],
           ["P02", "P12", "P22", "P23"],
           ["P03", "P13", "P23", "P33"]]
    for i in range(4):
        for j in range(4):
            mode = "set" if j == 0 else "add"
            ops.append(mul("PH%d" % i, cov[i][j], h[j], h_shift[j], mode=mode, **q))
    ops.append(mul("S", "R", "ONE", 0, **q))
    for i, shift in enumerate([22, 22, 24, 27]):
        ops.append(add("S", h[i], "PH%d" % i, shift, **q))
    ops.append(Op("rcp", a="S", **q))
    ops += [mul("E", "ZM", "ONE", 0, **q),
            sub("E", "U0", "ONE", 0, **q),
            sub("E", "H0", "DK", 19, **q),
            sub("E", "H0", "X0", 19, **q),
            sub("E", "F", "X1", 22, **q),
            sub("E", "H2", "X2", 23, **q),
            sub("E", "H3", "X3", 24, **q)]
    for i in range(4):
        ops.append(mul("KG%d" % i, "PH%d" % i, "RQ", 33, recip=True, **q))
    for i in range(4):
        for j in range(i, 4):
            ops.append(sub(cov[i][j], "KG%d" % i, "PH%d" % j, 15, **q))
    for i, shift in enumerate([14, 11, 12, 14]):
        ops.append(add("X%d" % i, "KG%d" % i, "E", shift, **q))
    ops.append(Op("end"))
    return ops


FRAME_PROGRAM = _setup() + _time_update() + _time_update_noise() + _band_constants() + _band_loop()
LOOP_START = len(FRAME_PROGRAM) - len(_band_loop())
UPDATE_PROGRAM = _scalar_update()


# FILTER

class Filter:

    def __init__(self):
        self.tracking = False
        self.restart = False
        self.no_update = False
        self.regs = {}
        for name in BANK + ["T%d" % i for i in range(11)] + ["DK%d" % k for k in range(4)]:
            self.regs[name] = 0
        for band in range(NUM_BANDS):
            for slot in BAND_SLOTS:
                self.regs["%s_%d" % (slot, band)] = 0
        self.table = [(0, 0, False)] * (4 * NUM_BANDS)
        self.band_ok = [False] * NUM_BANDS
        self.cfg = None
        self.rq = (0, 0)
        self.measured = 0
        self.last_dest = None
        self.last_result = 0

    # OPERANDS

    def _name(self, name, band, mark):
        if name in TEMP_ALIAS:
            return TEMP_ALIAS[name]
        if name in BAND_SLOTS:
            return "%s_%d" % (name, band)
        if name == "DK":
            return "DK%d" % mark
        return name

    def _read(self, name, band, mark):
        cfg = self.cfg
        constants = {"ONE": 1, "THREE": 3, "THIRD": THIRD}
        if name in constants:
            return constants[name]
        if name == "RQ":
            return self.rq[0]
        if name == "ROW":
            return cfg["band_rows"][band] << 8
        if name == "ZM":
            return self.measured << 8
        config = {"F": "focal", "U0": "u0", "V0": "v0", "HC": "cam_height", "WL": "lane_width",
                  "DT": "frame_dt", "V": "speed", "YAW": "yaw_rate", "R": "meas_r",
                  "Q0": "q_y0", "Q1": "q_psi", "Q2": "q_c0", "Q3": "q_c1"}
        if name in config:
            return signed24(cfg[config[name]])
        return self.regs[self._name(name, band, mark)]

    # EXECUTION

    def _run(self, program, start, band_loop, queue_band=0, queue_mark=0):
        pc = start
        loop_band = 0
        while True:
            op = program[pc]
            pc += 1
            if op.kind == "end":
                return
            if op.kind == "loop":
                if loop_band < NUM_BANDS:
                    loop_band += 1
                    pc = band_loop
                continue
            if op.guard == "tu" and self.restart:
                continue
            if op.guard == "geo" and loop_band > NUM_BANDS - 1:
                continue
            if op.guard == "prj" and loop_band < 1:
                continue
            band = {"b": loop_band, "bm1": loop_band - 1, "q": queue_band}.get(op.band, op.band)
            mark = queue_mark if op.mark == "q" else op.mark
            if op.kind == "rcp":
                self.rq = reciprocal(self._read(op.a, band, mark))
                continue
            self._multiply(op, band, mark)

    def _multiply(self, op, band, mark):
        product = self._read(op.a, band, mark) * self._read(op.b, band, mark)
        shift = op.shift
        if op.recip:
            shift = max(0, shift - self.rq[1])
        term = saturate(round_shift(product, shift))
        dest = op.dest
        if op.mode in ("add", "sub"):
            if dest in BANK:
                old = self.regs[dest]
            else:
                assert self.last_dest == (dest, band, mark), "accumulation off a chain: %s" % dest
                old = self.last_result
            result = saturate(old + term if op.mode == "add" else old - term)
        elif op.mode == "neg":
            result = saturate(-term)
        else:
            result = term
        self.last_dest = (dest, band, mark)
        self.last_result = result
        if dest == "COL":
            self._write_column(band, mark, result)
        elif dest == "SLP":
            self._write_slope(band, mark, result)
        else:
            self.regs[self._name(dest, band, mark)] = result
        if op.band_ok:
            self.band_ok[band] = result >= BAND_ROW_MIN

    def _write_column(self, band, mark, value):
        column = round_shift(value, 8)
        width = self.cfg["width"]
        valid = self.band_ok[band] and -COLUMN_MARGIN <= column <= width - 1 + COLUMN_MARGIN
        stored = saturate(column, 13)
        _, slope, _ = self.table[4 * band + mark]
        self.table[4 * band + mark] = (stored, slope, valid)

    def _write_slope(self, band, mark, value):
        slope = max(-SLOPE_LIMIT, min(SLOPE_LIMIT, round_shift(value, 16)))
        column, _, valid = self.table[4 * band + mark]
        self.table[4 * band + mark] = (column, slope, valid)

    # INTERFACE

    def start_frame(self, cfg, updated):
        self.no_update = not updated
        self.cfg = cfg
        if not cfg["enable"]:
            self.tracking = False
            self.restart = False
            return None
        self.restart = not self.tracking
        self.tracking = True
        if self.restart:
            p0 = [signed24(cfg[key]) for key in ("p0_y0", "p0_psi", "p0_c0", "p0_c1")]
            for name in BANK:
                self.regs[name] = 0
            for i, name in enumerate(["P00", "P11", "P22", "P33"]):
                self.regs[name] = p0[i]
        self._run(FRAME_PROGRAM, 0, LOOP_START)
        return list(self.table)

    def update(self, band, mark, z):
        if not self.tracking:
            return
        self.measured = saturate(z, 13)
        self._run(UPDATE_PROGRAM, 0, 0, band, mark)

    def state(self):
        names = ["x0", "x1", "x2", "x3", "p00", "p11", "p22", "p33"]
        regs = ["X0", "X1", "X2", "X3", "P00", "P11", "P22", "P33"]
        result = {name: self.regs[reg] for name, reg in zip(names, regs)}
        result["restart"] = self.restart
        result["no_update"] = self.no_update
        return result
