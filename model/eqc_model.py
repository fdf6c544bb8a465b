import os
import re

import numpy as np

from twiddles import itw, tw

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "eqc_pkg.sv")

APERTURES = 8
SAMPLE0_EDGE = 9
LEG_LATENCY = 64
DECISION = 64
PRBS_PERIOD = 32767
PRBS_RESET = 0x7FFF
ID_VALUE = 0x45514301

CTRL = 0x00
MU = 0x01
AP_ENABLE = 0x02
WEIGHT_INIT = 0x03
TRAIN_SEED = 0x04
TRAIN_SLIP = 0x05
STATUS = 0x06
SATURATION = 0x07
STAT_WINDOW = 0x08
ERROR_POWER = 0x09
SYMBOL_ERRORS = 0x0A
WINDOW_COUNT = 0x0B
ID = 0x0C

# a register access is carried out between these edges after its event edge
ACCESS_EARLY = 6
ACCESS_LATE = 22

# windows and reads closer than this are refused, so every checked read is certain
READ_MARGIN = 32

# the partition gate is certainly closed this long into a fade, pipeline drained
GATED_AFTER = 800


def package_constants(path=PACKAGE):
    values = {}
    with open(path) as handle:
        for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", handle.read()):
            values[match.group(1)] = int(match.group(2))
    for name in ("MU_MIN", "SYM_LATENCY", "SAMPLE0_EDGE", "LEG_LATENCY", "DECISION_LEVEL"):
        if name not in values:
            raise RuntimeError(f"{name} not found in {path}")
    if (values["SAMPLE0_EDGE"], values["LEG_LATENCY"], values["DECISION_LEVEL"]) != \
            (SAMPLE0_EDGE, LEG_LATENCY, DECISION):
        raise RuntimeError("schedule constants in eqc_pkg differ from the model")
    return values


class WidthError(ArithmeticError):
    pass


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def fits(value, bits):
    return bool(np.all(value >= -(1 << (bits - 1))) and np.all(value < (1 << (bits - 1))))


def check(real, imag, bits, point):
    if not (fits(real, bits) and fits(imag, bits)):
        raise WidthError(f"{point} exceeds {bits} bits")


def rot(real, imag, twiddle):
    w_real, w_imag = twiddle
    return rnd(real * w_real - imag * w_imag, 14), rnd(real * w_imag + imag * w_real, 14)


def twiddle_row(function, size, count):
    pairs = [function(size, k) for k in range(count)]
    return (np.array([p[0] for p in pairs], dtype=np.int64),
            np.array([p[1] for p in pairs], dtype=np.int64))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV5 = np.array([bitrev(i, 5) for i in range(32)])
BITREV6 = np.array([bitrev(i, 6) for i in range(64)])
FORWARD_SPLIT = twiddle_row(tw, 64, 32)
INVERSE_HALF = twiddle_row(itw, 64, 32)
FORWARD_WIDTHS = (11, 12, 13, 14, 15)
INVERSE_WIDTHS = (19, 20, 21, 22, 23)
ERROR_WIDTHS = (10, 11, 12, 13, 14, 14)


def dif(real, imag, widths, point):
    size = real.shape[-1]
    lead = real.shape[:-1]
    for stage, bits in enumerate(widths, start=1):
        span = size >> stage
        twiddle = twiddle_row(tw, 2 * span, span)
        shape = lead + (size // (2 * span), 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        sum_real = real[..., 0, :] + real[..., 1, :]
        sum_imag = imag[..., 0, :] + imag[..., 1, :]
        diff_real, diff_imag = rot(real[..., 0, :] - real[..., 1, :],
                                   imag[..., 0, :] - imag[..., 1, :], twiddle)
        real = np.stack([sum_real, diff_real], axis=-2).reshape(lead + (size,))
        imag = np.stack([sum_imag, diff_imag], axis=-2).reshape(lead + (size,))
        check(real, imag, bits, f"{point} stage {stage}")
    return real, imag


def dit(real, imag, widths, point):
    size = real.shape[-1]
    lead = real.shape[:-1]
    for stage, bits in enumerate(widths, start=1):
        span = 1 << (stage - 1)
        twiddle = twiddle_row(itw, 2 * span, span)
        shape = lead + (size // (2 * span), 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        upper_real = real[..., 0, :]
        upper_imag = imag[..., 0, :]
        lower_real, lower_imag = rot(real[..., 1, :], imag[..., 1, :], twiddle)
        real = np.stack([upper_real + lower_real, upper_real - lower_real], axis=-2)
        imag = np.stack([upper_imag + lower_imag, upper_imag - lower_imag], axis=-2)
        real = real.reshape(lead + (size,))
        imag = imag.reshape(lead + (size,))
        check(real, imag, bits, f"{point} stage {stage}")
    return real, imag


def fft32_dif(real, imag):
    check(real, imag, 10, "transform input")
    return dif(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64),
               FORWARD_WIDTHS, "forward")


def ifft32_dit(real, imag):
    check(real, imag, 17, "inverse input")
    return dit(np.asarray(real, dtype=np.int64), np.asarray(imag, dtype=np.int64),
               INVERSE_WIDTHS, "inverse")


def forward(old_real, old_imag, new_real, new_imag):
    even = (old_real + new_real, old_imag + new_imag)
    odd = rot(old_real - new_real, old_imag - new_imag, FORWARD_SPLIT)
    check(*even, 10, "split a")
    check(*odd, 10, "split b")
    return fft32_dif(*even), fft32_dif(*odd)


def inverse(even_real, even_imag, odd_real, odd_imag):
    a_real, a_imag = ifft32_dit(even_real, even_imag)
    b_real, b_imag = ifft32_dit(odd_real, odd_imag)
    r_real, r_imag = rot(b_real, b_imag, INVERSE_HALF)
    y_real, y_imag = a_real - r_real, a_imag - r_imag
    check(y_real, y_imag, 24, "kept sample")
    return y_real, y_imag


def error_transform(error_real, error_imag):
    frame_real = np.zeros(64, dtype=np.int64)
    frame_imag = np.zeros(64, dtype=np.int64)
    frame_real[32:] = error_real
    frame_imag[32:] = error_imag
    check(frame_real, frame_imag, 9, "error sample")
    return dif(frame_real, frame_imag, ERROR_WIDTHS, "error transform")


def centre_taps():
    sign = np.where(BITREV5 % 2 == 0, 1, -1).astype(np.int64) << 19
    zero = np.zeros(32, dtype=np.int64)
    even = (np.tile(sign, (APERTURES, 1)), np.tile(zero, (APERTURES, 1)))
    odd = (np.tile(zero, (APERTURES, 1)), np.tile(-sign, (APERTURES, 1)))
    return [even[0], even[1], odd[0], odd[1]]


def prbs_table():
    state = PRBS_RESET
    bits = np.zeros(PRBS_PERIOD, dtype=np.int64)
    index = {}
    for position in range(PRBS_PERIOD):
        index[state] = position
        out = ((state >> 14) ^ (state >> 13)) & 1
        bits[position] = out
        state = ((state << 1) | out) & 0x7FFF
    return bits, index


PRBS_BITS, PRBS_INDEX = prbs_table()


def prbs_symbols(positions):
    positions = np.asarray(positions, dtype=np.int64)
    real = 1 - 2 * PRBS_BITS[positions % PRBS_PERIOD]
    imag = 1 - 2 * PRBS_BITS[(positions + 1) % PRBS_PERIOD]
    return real, imag


def symbol_edge(symbol, latency):
    return SAMPLE0_EDGE + 32 * (symbol // 16) + latency + 2 * (symbol % 16)


def block_edge(block):
    return SAMPLE0_EDGE + 32 * block


class Core:
    def __init__(self, constants, valid):
        self.mu_min = constants["MU_MIN"]
        self.latency = constants["SYM_LATENCY"]
        self.valid = np.asarray(valid, dtype=bool)
        self.block = 0

        # register bank
        self.adapt = 1
        self.train = 1
        self.mu = 8
        self.enable = 0xFF
        self.window_code = 4

        # commands taking effect at a block start
        self.pending = {}

        # partitions
        self.weights = [np.zeros((APERTURES, 32), dtype=np.int64) for _ in range(4)]
        self.init_pending = np.ones(APERTURES, dtype=bool)
        self.previous = (np.zeros((APERTURES, 32), dtype=np.int64),
                         np.zeros((APERTURES, 32), dtype=np.int64),
                         np.zeros((APERTURES, 32), dtype=bool))
        self.spectra = {}
        self.errors = {}
        self.flags = {}
        self.init_blocks = [[] for _ in range(APERTURES)]

        # slicer and statistics
        self.position = 0
        self.hold = 0
        self.window_start = 0
        self.window_length = 1 << (4 + self.window_code)
        self.window_power = 0
        self.window_errors = 0
        self.windows = []

        # records
        self.symbols = []
        self.saturation_events = []
        self.saturation_clears = []
        self.weight_saturations = 0
        self.history = []

    # register writes

    def write(self, edge, address, data):
        if address == SATURATION:
            self.saturation_clears.append((edge, data & 0xFF))
            return
        if address not in (CTRL, MU, AP_ENABLE, WEIGHT_INIT, TRAIN_SEED, TRAIN_SLIP, STAT_WINDOW):
            return
        # a write in the first cycle after reset lands after block 0's frame, like one at T0
        if edge == 0:
            block = 1
        elif (edge - SAMPLE0_EDGE) % 32 == 0 and edge > 0:
            block = (edge - SAMPLE0_EDGE) // 32 + 1
        else:
            raise ValueError(f"configuration write at edge {edge} is not at a block start")
        if block < self.block:
            raise ValueError("write for a block already processed")
        self.pending.setdefault(block, []).append((address, data))

    def stored(self, address, data):
        if address == CTRL:
            return data & 0x3
        if address == MU:
            return max(data & 0xF, self.mu_min)
        if address == AP_ENABLE:
            return data & 0xFF
        if address == TRAIN_SEED:
            return (data & 0x7FFF) or PRBS_RESET
        if address == STAT_WINDOW:
            return min(data & 0xF, 11)
        return 0

    def apply_pending(self, block):
        seed = None
        slip = 0
        for address, data in self.pending.pop(block, []):
            value = self.stored(address, data)
            if address == CTRL:
                self.adapt = value & 1
                self.train = (value >> 1) & 1
            elif address == MU:
                self.mu = value
            elif address == AP_ENABLE:
                self.enable = value
            elif address == WEIGHT_INIT:
                for aperture in range(APERTURES):
                    if (data >> aperture) & 1:
                        self.init_pending[aperture] = True
            elif address == TRAIN_SEED:
                seed = value
            elif address == TRAIN_SLIP:
                slip = (data & 0x1F) - 32 if data & 0x10 else data & 0x1F
            elif address == STAT_WINDOW:
                self.window_code = value
                first = 16 * block
                if first != self.window_start:
                    raise ValueError(f"STAT_WINDOW write at block {block} would cut a window short")
                self.window_length = 1 << (4 + value)

        # generator position for the first symbol of the block
        if seed is not None:
            self.position = PRBS_INDEX[seed]
            self.hold = 0
        if slip > 0:
            self.position += 2 * slip
        elif slip < 0:
            self.hold += -slip

    # partition gate as far as the outputs see it

    def frame_awake(self, aperture, block):
        first = 32 * block
        if first == 0:
            return True
        begin = max(0, first - GATED_AFTER - 200)
        history = self.valid[aperture, begin:first]
        valid_at = np.flatnonzero(history)
        run = len(history) - 1 - valid_at[-1] if len(valid_at) else len(history)
        if run >= GATED_AFTER:
            return False
        if run >= 90:
            return None

        # a wake-up in the last few cycles before the frame leaves the frame edge in doubt
        gaps = np.diff(np.concatenate(([-1], valid_at))) - 1
        if begin == 0:
            gaps[0] = 0
        woken = valid_at[gaps >= 90]
        if len(woken) and len(history) - woken[-1] <= 3:
            return None
        return True

    # one block

    def step(self, new_real, new_imag, new_valid):
        block = self.block
        self.apply_pending(block)
        old_real, old_imag, old_valid = self.previous
        new_real = np.where(new_valid, new_real, 0).astype(np.int64)
        new_imag = np.where(new_valid, new_imag, 0).astype(np.int64)
        check(new_real, new_imag, 8, "sample")
        clean = old_valid.all(axis=1) & new_valid.all(axis=1) & (block > 0)
        self.previous = (new_real, new_imag, new_valid)

        # forward path and legs
        (even_real, even_imag), (odd_real, odd_imag) = forward(old_real, old_imag, new_real, new_imag)
        enabled = np.array([(self.enable >> a) & 1 for a in range(APERTURES)], dtype=bool)
        leg_valid = clean & enabled
        legs = []
        saturated = np.zeros(APERTURES, dtype=bool)
        for x_real, x_imag, w_real, w_imag in ((even_real, even_imag, self.weights[0], self.weights[1]),
                                               (odd_real, odd_imag, self.weights[2], self.weights[3])):
            m_real = w_real >> 5
            m_imag = w_imag >> 5
            l_real = rnd(x_real * m_real - x_imag * m_imag, 17)
            l_imag = rnd(x_real * m_imag + x_imag * m_real, 17)
            over = (l_real != sat(l_real, 14)) | (l_imag != sat(l_imag, 14))
            saturated |= over.any(axis=1)
            legs.append((sat(l_real, 14), sat(l_imag, 14)))
            for aperture in range(APERTURES):
                if leg_valid[aperture] and over[aperture].any():
                    position = int(np.flatnonzero(over[aperture])[0])
                    edge = block_edge(block) + LEG_LATENCY + position + 1
                    self.saturation_events.append((edge, aperture))

        # combiner and inverse transform
        mask = leg_valid[:, None]
        sums = [np.where(mask, part, 0).sum(axis=0) for leg in legs for part in leg]
        for part in sums:
            check(part, part, 17, "combined bin")
        any_valid = bool(leg_valid.any())
        y_real, y_imag = inverse(*sums)
        if any_valid:
            soft_real = sat(rnd(y_real[0::2], 6), 8)
            soft_imag = sat(rnd(y_imag[0::2], 6), 8)
        else:
            soft_real = np.zeros(16, dtype=np.int64)
            soft_imag = np.zeros(16, dtype=np.int64)

        # slicer, training sequence and error
        positions = []
        for _ in range(16):
            positions.append(self.position)
            if self.hold:
                self.hold -= 1
            else:
                self.position += 2
        train_real, train_imag = prbs_symbols(positions)
        train_real = DECISION * train_real
        train_imag = DECISION * train_imag
        decision_real = np.where(soft_real >= 0, DECISION, -DECISION)
        decision_imag = np.where(soft_imag >= 0, DECISION, -DECISION)
        reference_real = train_real if self.train else decision_real
        reference_imag = train_imag if self.train else decision_imag
        error_real = reference_real - soft_real
        error_imag = reference_imag - soft_imag
        wrong = (decision_real != train_real) | (decision_imag != train_imag)
        for k in range(16):
            self.symbols.append((int(soft_real[k]), int(soft_imag[k])))
            self.window_power += int(error_real[k] ** 2 + error_imag[k] ** 2)
            self.window_errors += int(wrong[k])
            symbol = 16 * block + k
            if symbol == self.window_start + self.window_length - 1:
                self.windows.append({
                    "last": symbol,
                    "close": symbol_edge(symbol, self.latency),
                    "power": min(self.window_power, 0xFFFFFFFF),
                    "errors": self.window_errors,
                    "count": len(self.windows) + 1,
                    "length": self.window_length,
                })
                self.window_start = symbol + 1
                self.window_power = 0
                self.window_errors = 0

        # error transform of an adapted block
        if block % 2 == 0:
            frame_real = np.zeros(32, dtype=np.int64)
            frame_imag = np.zeros(32, dtype=np.int64)
            frame_real[0::2] = error_real
            frame_imag[0::2] = error_imag
            self.errors[block] = error_transform(frame_real, frame_imag)
            self.spectra[block] = (even_real, even_imag, odd_real, odd_imag)

        # weight writes of this block
        init_now = np.zeros(APERTURES, dtype=bool)
        for aperture in range(APERTURES):
            if self.init_pending[aperture]:
                awake = self.frame_awake(aperture, block)
                if awake is None:
                    raise ValueError(f"weight init of aperture {aperture} at block {block} is not certain")
                init_now[aperture] = awake
        self.update(block, 0, block - 4, init_now)
        self.update(block, 2, block - 5, init_now)
        for aperture in np.flatnonzero(init_now):
            taps = centre_taps()
            for part in range(4):
                self.weights[part][aperture] = taps[part][aperture]
            for key in self.flags:
                self.flags[key][aperture] = False
            self.init_pending[aperture] = False
            self.init_blocks[aperture].append(block)
        if block - 5 in self.flags:
            del self.flags[block - 5]
        for old in [key for key in self.spectra if key < block - 5]:
            del self.spectra[old]
            del self.errors[old]

        # slot flags of an adapted block
        if block % 2 == 0:
            self.flags[block] = clean & enabled & bool(self.adapt) & ~self.init_pending & ~init_now

        self.history.append({
            "block": block,
            "clean": clean,
            "valid": leg_valid,
            "saturated": saturated & leg_valid,
            "any_valid": any_valid,
            "init": init_now,
            "mu": self.mu,
        })
        self.block += 1

    def update(self, block, part, source, init_now):
        if source < 0 or source % 2 or source not in self.flags:
            return
        flags = self.flags[source] & ~init_now
        if not flags.any():
            return
        x_real, x_imag = self.spectra[source][part], self.spectra[source][part + 1]
        e_real, e_imag = self.errors[source]
        half = slice(0, 32) if part == 0 else slice(32, 64)
        e_real = e_real[half][None, :]
        e_imag = e_imag[half][None, :]
        step_real = rnd(x_real * e_real + x_imag * e_imag, self.mu)
        step_imag = rnd(x_real * e_imag - x_imag * e_real, self.mu)
        for target, step in ((self.weights[part], step_real), (self.weights[part + 1], step_imag)):
            value = target + step
            limited = sat(value, 23)
            self.weight_saturations += int(np.count_nonzero((value != limited) & flags[:, None]))
            target[flags] = limited[flags]

    # register reads

    def statistics_at(self, edge):
        low = edge + ACCESS_EARLY - READ_MARGIN
        high = edge + ACCESS_LATE + READ_MARGIN
        last = None
        for window in self.windows:
            if low <= window["close"] <= high:
                raise ValueError(f"read at edge {edge} is too close to a window end")
            if window["close"] < low:
                last = window
        following = symbol_edge(self.window_start + self.window_length - 1, self.latency)
        if low <= following <= high:
            raise ValueError(f"read at edge {edge} is too close to a window end")
        return last

    def saturation_at(self, edge):
        value = 0
        margin = 100
        marks = [(t, "set", a) for t, a in self.saturation_events]
        marks += [(t, "clear", bits) for t, bits in self.saturation_clears]
        for time, kind, item in sorted(marks):
            if abs(time - edge) < margin:
                raise ValueError(f"read of SATURATION at edge {edge} is not certain")
            if time > edge:
                break
            if kind == "set":
                value |= 1 << item
            else:
                value &= ~item
        return value

    def status_at(self, edge):
        first = edge - SAMPLE0_EDGE
        value = 0
        any_open = False
        all_closed = True
        for aperture in range(APERTURES):
            recent = self.valid[aperture, max(0, first - 1000):max(0, first + 40)]
            if first >= 1000 and not recent.any():
                continue
            all_closed = False
            if first >= 64 and self.valid[aperture, first - 64:first + 40].all():
                value |= 1 << aperture
                any_open = True
                continue
            raise ValueError(f"STATUS of aperture {aperture} at edge {edge} is not certain")
        if any_open:
            value |= 1 << 8
        elif not all_closed:
            raise ValueError(f"STATUS at edge {edge} is not certain")
        return value

    def read(self, edge, address, registers):
        if address in registers:
            return registers[address]
        if address in (ERROR_POWER, SYMBOL_ERRORS, WINDOW_COUNT):
            window = self.statistics_at(edge)
            if window is None:
                return 0
            return {ERROR_POWER: window["power"], SYMBOL_ERRORS: window["errors"],
                    WINDOW_COUNT: window["count"]}[address]
        if address == SATURATION:
            return self.saturation_at(edge)
        if address == STATUS:
            return self.status_at(edge)
        if address == ID:
            return ID_VALUE
        return 0


def run_epoch(constants, samples, valid, blocks, events, master=None):
    core = Core(constants, valid)
    registers = {CTRL: 0x3, MU: 8, AP_ENABLE: 0xFF, TRAIN_SEED: PRBS_RESET, STAT_WINDOW: 4}
    timeline = sorted(events, key=lambda event: event[0])
    log = []
    reads = []

    def take(edge, address, data, kind, in_range):
        log.append((edge, address, data, kind))
        if kind == "read":
            reads.append((edge, address, dict(registers)))
            return
        if in_range or address == SATURATION:
            core.write(edge, address, data)
        if address in registers:
            registers[address] = core.stored(address, data)

    for block in range(blocks):
        if master is not None:
            timeline += master(core, block, log)
            timeline.sort(key=lambda event: event[0])
        limit = block_edge(block) - 32
        while timeline and timeline[0][0] <= limit:
            take(*timeline.pop(0), True)
        first = 32 * block
        core.step(samples[0][:, first:first + 32], samples[1][:, first:first + 32],
                  valid[:, first:first + 32])
    for event in timeline:
        take(*event, False)
    checked = [(edge, address, core.read(edge, address, then)) for edge, address, then in reads]
    return core, checked, log


def self_check(seed=1):
    generator = np.random.RandomState(seed)
    angle = 2j * np.pi / 32

    # forward transform against the floating-point transform
    for trial in range(40):
        radius = generator.uniform(0, 363, 32)
        phase = generator.uniform(0, 2 * np.pi, 32)
        value = radius * np.exp(1j * phase)
        real = np.round(value.real).astype(np.int64)
        imag = np.round(value.imag).astype(np.int64)
        out_real, out_imag = fft32_dif(real, imag)
        exact = np.fft.fft(real + 1j * imag)[BITREV5]
        worst = np.max(np.abs(out_real + 1j * out_imag - exact))
        if worst > 6:
            raise AssertionError(f"forward transform off by {worst:.2f}")

    # inverse transform against the floating-point transform
    for trial in range(40):
        real = generator.randint(-65536, 65536, 32).astype(np.int64)
        imag = generator.randint(-65536, 65536, 32).astype(np.int64)
        out_real, out_imag = ifft32_dit(real, imag)
        natural = np.zeros(32, dtype=complex)
        natural[BITREV5] = real + 1j * imag
        exact = 32 * np.fft.ifft(natural)
        worst = np.max(np.abs(out_real + 1j * out_imag - exact))
        if worst > 24:
            raise AssertionError(f"inverse transform off by {worst:.2f}")

    # error transform against the floating-point transform
    for trial in range(20):
        error = generator.randint(-191, 193, (2, 16))
        frame = np.zeros(64, dtype=complex)
        frame[32::2] = error[0] + 1j * error[1]
        real = np.zeros(32, dtype=np.int64)
        imag = np.zeros(32, dtype=np.int64)
        real[0::2] = error[0]
        imag[0::2] = error[1]
        out_real, out_imag = error_transform(real, imag)
        exact = np.fft.fft(frame)[BITREV6]
        worst = np.max(np.abs(out_real + 1j * out_imag - exact))
        if worst > 8:
            raise AssertionError(f"error transform off by {worst:.2f}")

    # forward then inverse returns 64 times the new samples
    for trial in range(40):
        old = generator.randint(-128, 128, (4, 32)).astype(np.int64)
        if trial == 0:
            old[:] = -128
        (er, ei), (orr, oi) = forward(old[0], old[1], old[2], old[3])
        y_real, y_imag = inverse(er, ei, orr, oi)
        worst = max(np.max(np.abs(y_real - 64 * old[2])), np.max(np.abs(y_imag - 64 * old[3])))
        if worst >= 64:
            raise AssertionError(f"forward and inverse differ from the input by {worst}")

    # the split output matches the 64-point transform
    data = generator.randint(-128, 128, (2, 64))
    (er, ei), (orr, oi) = forward(data[0][:32], data[1][:32], data[0][32:], data[1][32:])
    exact = np.fft.fft(data[0] + 1j * data[1])
    even = exact[0::2][BITREV5]
    odd = exact[1::2][BITREV5]
    if np.max(np.abs(er + 1j * ei - even)) > 8 or np.max(np.abs(orr + 1j * oi - odd)) > 8:
        raise AssertionError("split does not give the 64-point transform")

    # a width violation must be reported
    try:
        edge = np.where(np.arange(32) < 16, 511, -512)
        fft32_dif(edge, edge)
    except WidthError:
        pass
    else:
        raise AssertionError("a full-scale transform input was not refused")

    # bit order of the training sequence
    first = [int(b) for b in PRBS_BITS[:20]]
    if first[:14] != [0] * 14 or PRBS_BITS[14] != 1:
        raise AssertionError("training sequence does not start from state 0x7fff")
    return True
