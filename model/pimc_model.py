import math

INTERVAL = {6: 12, 7: 16, 8: 20, 9: 27, 10: 35}
DELAY_MIN = 8
DELAY_MAX = 504
WIDE = 48

GAMMA_FLOOR = 1 << 0
COV_SAT = 1 << 1
DIV_SKIP = 1 << 2
PI_SAT = 1 << 3
W_SAT = 1 << 4
COV_INDEF = 1 << 5
BASIS_SAT = 1 << 6
OVERRUN = 1 << 7
WRITE_REFUSED = 1 << 8
READ_DROPPED = 1 << 9
SAMPLE_DROPPED = 1 << 10
BAD_PACKET = 1 << 11

STATUS_MASK = 0xFFFFFFFF & ~(OVERRUN | READ_DROPPED | SAMPLE_DROPPED)
COUNTER_MASK = 0xFFFF0000

ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_STATUS = 0x02
ADDR_DROP_COUNT = 0x03
ADDR_UPDATE_CYCLES = 0x04
ADDR_UPDATE_COUNT = 0x05
ADDR_EXPONENT = 0x06
ADDR_DELAY_TX0 = 0x08
ADDR_DELAY_TX1 = 0x09
ADDR_DELAY_B = 0x0A
ADDR_FREQ3 = 0x0B
ADDR_FREQ5 = 0x0C
ADDR_SHIFT = 0x0D
ADDR_COV_INIT = 0x0E
ADDR_COV_CEIL = 0x0F
ADDR_COEF = 0x10

OP_WRITE = 0x01
OP_READ = 0x02

LOCKED_WIDTH = {
    ADDR_DELAY_TX0: 9,
    ADDR_DELAY_TX1: 9,
    ADDR_DELAY_B: 9,
    ADDR_FREQ3: 24,
    ADDR_FREQ5: 24,
    ADDR_SHIFT: 8,
    ADDR_COV_INIT: 22,
    ADDR_COV_CEIL: 6,
}

RESET_LOCKED = {
    ADDR_DELAY_TX0: 0,
    ADDR_DELAY_TX1: 0,
    ADDR_DELAY_B: 8,
    ADDR_FREQ3: 0,
    ADDR_FREQ5: 0,
    ADDR_SHIFT: 0,
    ADDR_COV_INIT: (40 << 16) | 0x4000,
    ADDR_COV_CEIL: 44,
}


def round_shift(value, shift, width):
    if shift > 0:
        result = value >> shift
        rest = value - (result << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and result & 1):
            result += 1
    else:
        result = value << -shift
    top = (1 << (width - 1)) - 1
    if result > top:
        return top, True
    if result < -top - 1:
        return -top - 1, True
    return result, False


def round_complex(value, shift, width):
    real, sat_re = round_shift(value[0], shift, width)
    imag, sat_im = round_shift(value[1], shift, width)
    return (real, imag), sat_re or sat_im


def saturate(value, width=WIDE):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def scale(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def scale_saturate(value, amount):
    return saturate(scale(value, amount))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # a * conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def quarter_wave_entry(index):
    return int(math.floor(32767 * math.sin((math.pi / 2) * (index + 0.5) / 128) + 0.5))


QUARTER_WAVE = [quarter_wave_entry(i) for i in range(128)]


def recip_seed_entry(index):
    divisor = 129 + 2 * index
    return ((1 << 25) + divisor) // (2 * divisor)


RECIP_SEED = [recip_seed_entry(t) for t in range(64)]


def sin_cos(phase):
    quad = (phase >> 22) & 3
    index = (phase >> 15) & 127
    low = QUARTER_WAVE[index]
    high = QUARTER_WAVE[127 - index]
    if quad == 0:
        return low, high
    if quad == 1:
        return high, -low
    if quad == 2:
        return -low, -high
    return -high, low


def rotate(value, phase):
    sin, cos = sin_cos(phase)
    return (value[0] * cos - value[1] * sin, value[0] * sin + value[1] * cos)


# the basis generator's rounding points, in the order of the specification's table
BASIS_POINTS = ("sq_re", "sq_im", "pw", "t3_re", "t3_im", "t5_re", "t5_im", "b3_re", "b3_im", "b5_re", "b5_im")


def basis_sample(x0, x1, phase3, phase5, shift3, shift5, trace=None, nudge=None):
    # trace, if given, receives each rounding point's exact value and shift by name; nudge adds an
    # offset to the exact value of the points it names, so that the case generator can show that a
    # case sees a value one off at a point
    a0, q0 = x0
    a1, q1 = x1
    flags = []

    def point(name, value, shift, width):
        if nudge:
            value += nudge.get(name, 0)
        if trace is not None:
            trace[name] = (value, shift)
        result, flag = round_shift(value, shift, width)
        flags.append(flag)
        return result

    sq_re = point("sq_re", a0 * a0 - q0 * q0, 14, 18)
    sq_im = point("sq_im", a0 * q0, 13, 18)
    power = point("pw", a0 * a0 + q0 * q0 + a1 * a1 + q1 * q1, 15, 18)

    t3_re = point("t3_re", sq_re * a1 + sq_im * q1, 15, 18)
    t3_im = point("t3_im", sq_im * a1 - sq_re * q1, 15, 18)
    t5_re = point("t5_re", t3_re * power, 15, 18)
    t5_im = point("t5_im", t3_im * power, 15, 18)

    r3 = rotate((t3_re, t3_im), phase3)
    b3 = (point("b3_re", r3[0], 16 - shift3, 16), point("b3_im", r3[1], 16 - shift3, 16))
    r5 = rotate((t5_re, t5_im), phase5)
    b5 = (point("b5_re", r5[0], 16 - shift5, 16), point("b5_im", r5[1], 16 - shift5, 16))
    return b3, b5, any(flags)


def reciprocal(gamma):
    exponent = gamma.bit_length() - 1
    normal = scale(gamma, 17 - exponent)
    seed = RECIP_SEED[(normal >> 11) & 63]
    product = normal * seed
    correction = (1 << 35) - product
    value, _ = round_shift(seed * correction, 34, 18)
    return value, exponent


class Covariance:
    def __init__(self, taps):
        self.taps = taps
        self.mant = {}
        self.exp = 0

    def load_initial(self, init_m, init_e):
        for i in range(self.taps):
            for j in range(i, self.taps):
                self.mant[(i, j)] = (init_m, 0) if i == j else (0, 0)
        self.exp = init_e

    def full(self, i, j):
        if i <= j:
            return self.mant[(i, j)]
        real, imag = self.mant[(j, i)]
        return (real, -imag)


class Update:
    def __init__(self, staged, flags, exponent):
        self.staged = staged
        self.flags = flags
        self.exponent = exponent


def rls_update(cov, u, e, w, k, ceiling, init_m, init_e, trace=None):
    taps = cov.taps
    flags = 0

    # pi = P u
    pi = []
    for i in range(taps):
        acc = (0, 0)
        for j in range(taps):
            term = cmul(cov.full(i, j), u[j])
            acc = (acc[0] + term[0], acc[1] + term[1])
        value, sat = round_complex(acc, 14, 18)
        if sat:
            flags |= PI_SAT
        pi.append(value)

    # gamma and its reciprocal
    q = sum(u[i][0] * pi[i][0] + u[i][1] * pi[i][1] for i in range(taps))
    exp = cov.exp
    gamma = q * (1 << 16) + ((1 << 16) - (1 << (16 - k))) * (1 << (63 - exp))
    if trace is not None:
        trace.update(pi=pi, q=q, gamma=gamma)
    if gamma < (1 << (75 - exp)):
        cov.load_initial(init_m, init_e)
        return Update(list(w), flags | GAMMA_FLOOR, init_e)
    recip, z = reciprocal(gamma)

    # gain
    gain = []
    for i in range(taps):
        value, _ = round_complex((pi[i][0] * recip, pi[i][1] * recip), 17, 18)
        gain.append(value)
    if trace is not None:
        trace.update(recip=recip, z=z, gain=gain)

    # covariance, diagonal first for the exponent
    divide = exp < ceiling
    if not divide:
        flags |= DIV_SKIP
    wide = {}
    for i in range(taps):
        for j in range(i, taps):
            product = cmul_conj(gain[i], pi[j])
            shifted = (scale_saturate(product[0], 50 - z), scale_saturate(product[1], 50 - z))
            m = cov.mant[(i, j)]
            real = saturate(m[0] * (1 << 20) - shifted[0])
            imag = saturate(m[1] * (1 << 20) - shifted[1])
            if i == j:
                imag = 0
            if divide:
                real = real + (real >> k) + (real >> (2 * k)) + (real >> (3 * k))
                imag = imag + (imag >> k) + (imag >> (2 * k)) + (imag >> (3 * k))
            wide[(i, j)] = (real, imag)

    peak = max(wide[(i, i)][0] for i in range(taps))
    if peak <= 0:
        flags |= COV_INDEF
        cov.load_initial(init_m, init_e)
    else:
        step = peak.bit_length() - 1 - 34
        new_exp = min(63, max(0, exp + step))
        step = new_exp - exp
        for key, value in wide.items():
            mant, sat = round_complex(value, 20 + step, 16)
            if key[0] == key[1]:
                mant = (mant[0], 0)
            if sat:
                flags |= COV_SAT
            cov.mant[key] = mant
        cov.exp = new_exp

    # coefficients
    staged = []
    for i in range(taps):
        product = cmul_conj(gain[i], e)
        real = saturate(w[i][0] * (1 << 20) + scale_saturate(product[0], 52 - z))
        imag = saturate(w[i][1] * (1 << 20) + scale_saturate(product[1], 52 - z))
        value, sat = round_complex((real, imag), 20, 18)
        if sat:
            flags |= W_SAT
        staged.append(value)
    return Update(staged, flags, cov.exp)


class PimcModel:
    def __init__(self, taps=8):
        if taps not in INTERVAL:
            raise ValueError("taps must be 6 to 10")
        self.taps = taps
        self.taps3 = (taps + 1) // 2
        self.taps5 = taps // 2
        self.interval = INTERVAL[taps]
        self.readback_depth = 2 * taps
        # basis index -> offsets for basis_sample's nudge, kept across resets; empty but in the
        # case generator's check of what a case sees
        self.basis_nudge = {}
        self.reset()

    def reset(self):
        self.run = 0
        self.freeze = 0
        self.k_field = 8
        self.status = 0
        self.locked = dict(RESET_LOCKED)
        self.update_count = 0
        self.exponent = 0
        self.coef_known = False
        self.active = [(0, 0)] * self.taps
        self.packet = None
        self.reinit_pending = False
        self.cov = Covariance(self.taps)
        self.abort()

    def abort(self):
        self.busy = False
        self.snapshot_pass = 0
        self.pending = None

    # register side

    def init_m(self):
        return to_signed(self.locked[ADDR_COV_INIT], 16)

    def init_e(self):
        return (self.locked[ADDR_COV_INIT] >> 16) & 63

    def k_value(self):
        return min(15, max(4, self.k_field))

    def delays(self):
        d0 = min(DELAY_MAX, self.locked[ADDR_DELAY_TX0])
        d1 = min(DELAY_MAX, self.locked[ADDR_DELAY_TX1])
        db = min(DELAY_MAX, max(DELAY_MIN, self.locked[ADDR_DELAY_B]))
        return d0, d1, db

    def run_rise(self):
        self.pass_index = 0
        self.carrier0 = []
        self.carrier1 = []
        self.basis_cache = {}
        self.abort()
        self.cov.load_initial(self.init_m(), self.init_e())
        self.active = [(0, 0)] * self.taps
        self.coef_known = True
        self.update_count = 0
        self.exponent = self.init_e()
        self.d0, self.d1, self.db = self.delays()
        shift = self.locked[ADDR_SHIFT]
        self.shift3 = shift & 15
        self.shift5 = (shift >> 4) & 15
        self.freq3 = self.locked[ADDR_FREQ3]
        self.freq5 = self.locked[ADDR_FREQ5]

    def register_write(self, address, data):
        if address == ADDR_CTRL:
            run = data & 1
            self.freeze = (data >> 1) & 1
            self.k_field = (data >> 4) & 15
            if data & 4:
                self.reinit_pending = True
            if run and not self.run:
                self.run = 1
                self.run_rise()
            elif self.run and not run:
                self.run = 0
                self.abort()
        elif address == ADDR_STATUS:
            self.status &= ~data & 0xFFF
        elif address in LOCKED_WIDTH:
            if self.run:
                self.status |= WRITE_REFUSED
            else:
                self.locked[address] = data & ((1 << LOCKED_WIDTH[address]) - 1)

    def register_read(self, address):
        if address == ADDR_ID:
            return 0x504D4300 | self.taps, 0xFFFFFFFF
        if address == ADDR_CTRL:
            return self.run | (self.freeze << 1) | (self.k_field << 4), 0xFFFFFFFF
        if address == ADDR_STATUS:
            return self.status, STATUS_MASK
        if address in (ADDR_DROP_COUNT, ADDR_UPDATE_CYCLES):
            return 0, COUNTER_MASK
        if address == ADDR_UPDATE_COUNT:
            return self.update_count, 0xFFFFFFFF
        if address == ADDR_EXPONENT:
            return self.exponent, 0xFFFFFFFF if self.coef_known else 0
        if address in LOCKED_WIDTH:
            return self.locked[address], 0xFFFFFFFF
        if ADDR_COEF <= address < ADDR_COEF + 2 * self.taps:
            value = self.active[(address - ADDR_COEF) >> 1][address & 1]
            return value & 0xFFFFFFFF, 0xFFFFFFFF if self.coef_known else 0
        return 0, 0xFFFFFFFF

    def config_word(self, tuser, data, dropped=False):
        reply = []
        if tuser & 2:
            if self.packet is not None:
                self.status |= BAD_PACKET
                self.packet = None
            opcode = (data >> 24) & 0xFF
            count = (data >> 16) & 0xFF
            start = data & 0xFF
            if opcode == OP_WRITE and count > 0:
                self.packet = [start, count]
            elif opcode == OP_READ and 0 < count <= self.readback_depth:
                if dropped:
                    self.status |= READ_DROPPED
                else:
                    reply.append((0, 3, data, 0xFFFFFFFF))
                    for i in range(count):
                        value, mask = self.register_read((start + i) & 0xFF)
                        reply.append((1 if i == count - 1 else 0, 1, value, mask))
            else:
                self.status |= BAD_PACKET
            if dropped and not (opcode == OP_READ and 0 < count <= self.readback_depth):
                raise ValueError("only a valid read request can be marked dropped")
            return reply
        if dropped:
            raise ValueError("only a read request can be marked dropped")
        if self.packet is None:
            self.status |= BAD_PACKET
            return reply
        address, remaining = self.packet
        self.register_write(address, data)
        if self.packet is not None:
            if remaining == 1:
                self.packet = None
            else:
                self.packet = [(address + 1) & 0xFF, remaining - 1]
        return reply

    # sample side

    def basis(self, index):
        if index < 0:
            return (0, 0), (0, 0), False
        cached = self.basis_cache.get(index)
        if cached is not None:
            return cached
        i0 = index - self.d0
        i1 = index - self.d1
        x0 = unpack(self.carrier0[i0]) if i0 >= 0 else (0, 0)
        x1 = unpack(self.carrier1[i1]) if i1 >= 0 else (0, 0)
        phase3 = (index * self.freq3) & 0xFFFFFF
        phase5 = (index * self.freq5) & 0xFFFFFF
        result = basis_sample(x0, x1, phase3, phase5, self.shift3, self.shift5,
                              nudge=self.basis_nudge.get(index))
        self.basis_cache[index] = result
        return result

    def regressor(self, n):
        u = []
        for i in range(self.taps3):
            u.append(self.basis(n - self.db - i)[0])
        for i in range(self.taps5):
            u.append(self.basis(n - self.db - i)[1])
        return u

    def update_phase(self):
        if not self.run or not self.busy:
            return None
        return self.pass_index - 1 - self.snapshot_pass

    def commit(self):
        self.active = self.pending.staged
        self.status |= self.pending.flags
        self.exponent = self.pending.exponent
        self.update_count = (self.update_count + 1) & 0xFFFFFFFF
        self.pending = None

    def sample(self, data, tx0, tx1):
        if not self.run:
            return data
        n = self.pass_index
        self.carrier0.append(tx0)
        self.carrier1.append(tx1)

        # commit and snapshot
        take = False
        if self.busy:
            if n >= self.snapshot_pass + self.interval:
                if self.freeze:
                    self.commit()
                    self.busy = False
                else:
                    if self.reinit_pending:
                        self.reinit_pending = False
                        self.pending = None
                        self.cov.load_initial(self.init_m(), self.init_e())
                    else:
                        self.commit()
                    take = True
        elif not self.freeze:
            if self.reinit_pending:
                self.reinit_pending = False
                self.cov.load_initial(self.init_m(), self.init_e())
            take = True

        if n - self.db >= 0 and self.basis(n - self.db)[2]:
            self.status |= BASIS_SAT

        # filter
        u = self.regressor(n)
        acc_re = 0
        acc_im = 0
        for w, x in zip(self.active, u):
            acc_re += w[0] * x[0] + w[1] * x[1]
            acc_im += w[0] * x[1] - w[1] * x[0]
        d = unpack(data)
        e, _ = round_complex((d[0] * (1 << 16) - acc_re, d[1] * (1 << 16) - acc_im), 16, 16)

        if take:
            self.busy = True
            self.snapshot_pass = n
            self.pending = rls_update(self.cov, u, e, self.active, self.k_value(),
                                      self.locked[ADDR_COV_CEIL], self.init_m(), self.init_e())
        self.pass_index += 1
        return pack(e)


def run_case(ul, tx0, tx1, reset_index=None, dropped=(), taps=8, basis_nudge=None):
    model = PimcModel(taps)
    model.basis_nudge = basis_nudge or {}
    out = []
    readback = []
    sample_index = 0
    for index, (tlast, tuser, data) in enumerate(ul):
        if index == reset_index:
            model.reset()
            out = []
            readback = []
        if tuser & 1:
            readback.extend(model.config_word(tuser, data, index in dropped))
        else:
            out.append(model.sample(data, tx0[sample_index], tx1[sample_index]))
            sample_index += 1
    return out, readback
