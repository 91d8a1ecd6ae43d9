import math
from dataclasses import dataclass, field

import numpy as np

BEAMS = 16
POINTS = 256
STAGES = 8
HOP_WORDS = 64
HOP_SAMPLES = 4
FIRST_SPECTRUM_HOP = 63
# the block's COEF_WIDTH, set from the first synthesis
COEF_WIDTH = 14
RANGE_MASK = 0xFFF
POWER_LIMIT = (1 << 31) - 1
RESET_MARK = (1 << 64) - 1

# operation kinds of stimulus.hex
WORD = 0x01
PING = 0x02
PING_WITH_WORD = 0x03
REG_WRITE = 0x04
COMMIT_WAIT = 0x05
COMMIT_NOWAIT = 0x06
IDLE = 0x07
SRESET = 0x08
HRESET = 0x09

# register map
ADDR_CONTROL = 0x004
ADDR_COMMIT = 0x008
ADDR_STATUS = 0x00C
ADDR_SPEED = 0x010
ADDR_DOPPLER_SCALE = 0x014
ADDR_RIDGE = 0x018
ADDR_CFAR = 0x01C
ADDR_ALPHA = 0x020
ADDR_BEAM_COS = 0x040

SETTINGS_REGISTERS = {
    ADDR_CONTROL: (0x00000001, 0x00000001),
    ADDR_SPEED: (0x0000FFFF, 0x00000000),
    ADDR_DOPPLER_SCALE: (0x0000FFFF, 0x00000100),
    ADDR_RIDGE: (0x007F007F, 0x00020004),
    ADDR_CFAR: (0x00000033, 0x00000011),
    ADDR_ALPHA: (0x0000FFFF, 0x00000800),
}
for _beam in range(BEAMS):
    SETTINGS_REGISTERS[ADDR_BEAM_COS + 4 * _beam] = (0x0000FFFF, 0x00000000)

REFERENCE_CELLS = (4, 8, 16, 16)
BITREV2 = np.array([0, 2, 1, 3])


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV8 = np.array([bitrev(k, 8) for k in range(POINTS)])


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# coefficient tables

def narrow_coefficient(value18, width, limit):
    if width == 18:
        return value18
    return min((value18 + (1 << (17 - width))) >> (18 - width), limit)


def hann18(n):
    value = (0.5 - 0.5 * math.cos(2 * math.pi * n / POINTS)) * 2 ** 18
    return min(math.floor(value + 0.5), 2 ** 18 - 1)


def cos18(e):
    return min(math.floor(math.cos(2 * math.pi * e / POINTS) * 2 ** 17 + 0.5), 2 ** 17 - 1)


def sin18(e):
    return min(math.floor(math.sin(2 * math.pi * e / POINTS) * 2 ** 17 + 0.5), 2 ** 17 - 1)


@dataclass(frozen=True)
class Tables:
    width: int
    hann: np.ndarray
    cos: np.ndarray
    sin: np.ndarray


def make_tables(width=COEF_WIDTH):
    if not 14 <= width <= 18:
        raise ValueError(f"COEF_WIDTH {width} outside 14 to 18")
    hann = [narrow_coefficient(hann18(n), width, 2 ** width - 1) for n in range(POINTS)]
    cos = [narrow_coefficient(cos18(e), width, 2 ** (width - 1) - 1) for e in range(POINTS)]
    sin = [narrow_coefficient(sin18(e), width, 2 ** (width - 1) - 1) for e in range(POINTS)]
    return Tables(width, np.array(hann, dtype=np.int64), np.array(cos, dtype=np.int64),
                  np.array(sin, dtype=np.int64))


# window and fft, arrays are (beams, 256) int64

def saturate16(values):
    clipped = np.clip(values, -32768, 32767)
    return clipped, bool(np.any(clipped != values))


def apply_window(re, im, tables):
    half = 1 << (tables.width - 1)
    return (re * tables.hann + half) >> tables.width, (im * tables.hann + half) >> tables.width


def butterfly_stage(re, im, stage, scale):
    span = POINTS >> stage
    beams = re.shape[0]
    re = re.reshape(beams, -1, 2, span)
    im = im.reshape(beams, -1, 2, span)
    u_re, v_re = re[:, :, 0, :], re[:, :, 1, :]
    u_im, v_im = im[:, :, 0, :], im[:, :, 1, :]
    overflow = False

    # -j on the lower input of odd blocks in even stages
    if stage % 2 == 0:
        odd = (np.arange(re.shape[1]) & 1).astype(bool)[None, :, None]
        overflow |= bool(np.any((v_re == -32768) & odd))
        v_re, v_im = np.where(odd, v_im, v_re), np.where(odd, np.minimum(-v_re, 32767), v_im)

    p_re, p_im = u_re + v_re, u_im + v_im
    q_re, q_im = u_re - v_re, u_im - v_im
    parts = np.stack([p_re, p_im, q_re, q_im], axis=1)
    peak = np.abs(parts).reshape(beams, -1).max(axis=1)

    halve = scale.astype(bool)[:, None, None, None]
    parts = np.where(halve, (parts + 1) >> 1, parts)
    parts, clipped = saturate16(parts)
    overflow |= clipped

    re = np.stack([parts[:, 0], parts[:, 2]], axis=2).reshape(beams, POINTS)
    im = np.stack([parts[:, 1], parts[:, 3]], axis=2).reshape(beams, POINTS)
    return re, im, peak, overflow


def twiddle_exponents(stage):
    r = np.arange(POINTS)
    if stage == 2:
        return (r & 63) * BITREV2[(r >> 6) & 3]
    if stage == 4:
        return 4 * (r & 15) * BITREV2[(r >> 4) & 3]
    if stage == 6:
        return 16 * (r & 3) * BITREV2[(r >> 2) & 3]
    raise ValueError(stage)


def apply_twiddle(re, im, stage, tables, sine_sign=1):
    exponent = twiddle_exponents(stage)
    c = tables.cos[exponent]
    s = sine_sign * tables.sin[exponent]
    half = 1 << (tables.width - 2)
    shift = tables.width - 1
    raw_re = (re * c + im * s + half) >> shift
    raw_im = (im * c - re * s + half) >> shift
    trivial = exponent == 0
    new_re = np.where(trivial, re, np.clip(raw_re, -32768, 32767))
    new_im = np.where(trivial, im, np.clip(raw_im, -32768, 32767))
    overflow = bool(np.any(((new_re != raw_re) | (new_im != raw_im)) & ~trivial))
    return new_re, new_im, overflow


def fft256(re, im, scales, tables, sine_sign=1):
    re = np.atleast_2d(np.asarray(re, dtype=np.int64))
    im = np.atleast_2d(np.asarray(im, dtype=np.int64))
    scales = np.atleast_2d(np.asarray(scales, dtype=bool))
    peaks = np.zeros((re.shape[0], STAGES), dtype=np.int64)
    overflow = False
    for stage in range(1, STAGES + 1):
        re, im, peaks[:, stage - 1], clipped = butterfly_stage(re, im, stage, scales[:, stage - 1])
        overflow |= clipped
        if stage in (2, 4, 6):
            re, im, clipped = apply_twiddle(re, im, stage, tables, sine_sign)
            overflow |= clipped

    # bins in natural order
    return re[:, BITREV8], im[:, BITREV8], peaks, overflow


# block floating point

def bit_lengths(peaks):
    return np.array([int(peak).bit_length() for peak in np.ravel(peaks)]).reshape(np.shape(peaks))


def choose_scales(previous_scales, previous_lengths):
    scales = []
    for stage in range(STAGES):
        delta = int(sum(previous_scales[:stage])) - sum(scales)
        scales.append(bool(previous_lengths[stage] + delta >= 15))
    return scales


# power, ridge and notch

def bin_power(re, im):
    return np.minimum(re * re + im * im, POWER_LIMIT)


def ridge_prediction(speed, cosine, doppler_scale):
    return ((speed * cosine) // 2 ** 15 * doppler_scale // 2 ** 8) % POINTS


def circular_distance(a, c):
    return np.minimum((a - c) % POINTS, (c - a) % POINTS)


def search_peak(power, prediction, search_width):
    inside = circular_distance(np.arange(POINTS), prediction) <= search_width
    return int(np.argmax(np.where(inside, power, -1)))


def notch_centre(stored_peak, prediction, search_width):
    if stored_peak is not None and circular_distance(stored_peak, prediction) <= search_width:
        return stored_peak
    return prediction


def notch_mask(centre, notch_width, enable):
    if not enable:
        return np.zeros(POINTS, dtype=bool)
    return circular_distance(np.arange(POINTS), centre) <= notch_width


# cfar

def cfar_threshold(power, guard, reference, alpha):
    power = np.asarray(power, dtype=np.int64)
    total = np.zeros(POINTS, dtype=np.int64)
    for offset in range(guard + 1, guard + reference + 1):
        total += np.roll(power, offset) + np.roll(power, -offset)
    return (alpha * total) >> (8 + int(math.log2(2 * reference)))


# records

def encode_float(value):
    value = int(value)
    exponent = max(0, value.bit_length() - 10)
    return (exponent << 10) | (value >> exponent)


def decode_float(code):
    return (code & 0x3FF) << (code >> 10)


def pack_record(beam, ping, range_index, bin_index, power_code, threshold_code):
    return ((beam & 0xF) << 60 | (ping & 0xFF) << 52 | (range_index & RANGE_MASK) << 40
            | (bin_index & 0xFF) << 32 | (power_code & 0xFFFF) << 16 | (threshold_code & 0xFFFF))


def unpack_record(record):
    return {
        "beam": record >> 60 & 0xF,
        "ping": record >> 52 & 0xFF,
        "range": record >> 40 & RANGE_MASK,
        "bin": record >> 32 & 0xFF,
        "power": record >> 16 & 0xFFFF,
        "threshold": record & 0xFFFF,
    }


# settings

@dataclass(frozen=True)
class Settings:
    notch_enable: bool
    speed: int
    doppler_scale: int
    search_width: int
    notch_width: int
    reference: int
    guard: int
    alpha: int
    beam_cos: tuple

    def prediction(self, beam):
        return ridge_prediction(self.speed, self.beam_cos[beam], self.doppler_scale)


def reset_registers():
    return {address: reset for address, (_, reset) in SETTINGS_REGISTERS.items()}


def settings_from_registers(registers):
    ridge = registers[ADDR_RIDGE]
    cfar = registers[ADDR_CFAR]
    return Settings(
        notch_enable=bool(registers[ADDR_CONTROL] & 1),
        speed=signed16(registers[ADDR_SPEED]),
        doppler_scale=registers[ADDR_DOPPLER_SCALE] & 0xFFFF,
        search_width=ridge & 0x7F,
        notch_width=ridge >> 16 & 0x7F,
        reference=REFERENCE_CELLS[cfar & 3],
        guard=cfar >> 4 & 3,
        alpha=registers[ADDR_ALPHA] & 0xFFFF,
        beam_cos=tuple(signed16(registers[ADDR_BEAM_COS + 4 * b]) for b in range(BEAMS)),
    )


# operations

def word_op(re, im, gap=0):
    re, im, gap = int(re), int(im), int(gap)
    return WORD << 56 | (gap & 0xFFFF) << 32 | (im & 0xFFFF) << 16 | (re & 0xFFFF)


def ping_op(index):
    return PING << 56 | (index & 0xFF)


def ping_with_word_op(index):
    return PING_WITH_WORD << 56 | (index & 0xFF)


def reg_write_op(address, data):
    address, data = int(address), int(data)
    return REG_WRITE << 56 | (address & 0xFFF) << 32 | (data & 0xFFFFFFFF)


def commit_wait_op():
    return COMMIT_WAIT << 56


def commit_nowait_op():
    return COMMIT_NOWAIT << 56


def idle_op(cycles):
    return IDLE << 56 | (cycles & 0xFFFFFFFF)


def sreset_op(cycles=8):
    return SRESET << 56 | (cycles & 0xFFFF)


def hreset_op(cycles=4):
    return HRESET << 56 | (cycles & 0xFFFF)


# hop-level model

@dataclass
class HopResult:
    segment: int
    hop: int
    range_index: int
    ping: int
    settings: Settings
    exponents: list
    ridge: list
    records: list
    overflow: bool


@dataclass
class BeamState:
    seen: bool = False
    scales: list = field(default_factory=lambda: [True] * STAGES)
    lengths: list = field(default_factory=lambda: [0] * STAGES)
    stored_peak: int = None


class DfbModel:
    def __init__(self, coef_width=COEF_WIDTH, sine_sign=1):
        self.tables = make_tables(coef_width)
        self.sine_sign = sine_sign
        self.registers = reset_registers()
        self.settings = settings_from_registers(self.registers)
        self.overflow = False
        self.records = []
        self.hops = []
        self.hazards = []
        self.segment = 0
        self.open_commit = False
        self.reset_sclk()

    def reset_sclk(self):
        self.words = []
        self.range_count = 0
        self.ping_register = 0
        self.pending_ping = None
        self.beam_states = [BeamState() for _ in range(BEAMS)]

    def run(self, operations):
        for operation in operations:
            self.apply(operation)
        return self.records, self.overflow

    def apply(self, operation):
        kind = operation >> 56 & 0xFF
        if kind == WORD:
            self.accept_word(operation & 0xFFFFFFFF)
        elif kind == PING:
            self.take_ping(operation & 0xFF)
        elif kind == PING_WITH_WORD:
            self.pending_ping = operation & 0xFF
        elif kind == REG_WRITE:
            self.write_register(operation >> 32 & 0xFFF, operation & 0xFFFFFFFF)
        elif kind == COMMIT_WAIT:
            self.commit()
            self.open_commit = False
        elif kind == COMMIT_NOWAIT:
            self.commit()
            self.open_commit = True
        elif kind == IDLE:
            pass
        elif kind == SRESET:
            self.sclk_reset()
        elif kind == HRESET:
            self.hclk_reset()
        else:
            raise ValueError(f"unknown operation {operation:016x}")

    def write_register(self, address, data):
        if address in SETTINGS_REGISTERS:
            mask, _ = SETTINGS_REGISTERS[address]
            self.registers[address] = data & mask
        elif address == ADDR_COMMIT and data & 1:
            self.commit()
            self.open_commit = True
        elif address == ADDR_STATUS and data & 1:
            self.clear_overflow()

    def commit(self):
        self.settings = settings_from_registers(self.registers)

    def sclk_reset(self):
        if any(hop.overflow for hop in self.hops if hop.segment == self.segment):
            self.hazards.append("fft overflow in a segment cut by an sclk reset")
        self.records.append(RESET_MARK)
        self.segment += 1
        self.reset_sclk()
        self.settings = settings_from_registers(self.registers)
        self.open_commit = False

    def hclk_reset(self):
        self.registers = reset_registers()
        self.clear_overflow()
        self.open_commit = False

    def clear_overflow(self):
        # an event of a hop still in the pipeline can arrive after the clear
        if any(hop.overflow for hop in self.hops):
            self.hazards.append("fft overflow before a clear of the status bit")
        self.overflow = False

    def take_ping(self, index):
        self.ping_register = index
        self.range_count = 0

    def accept_word(self, word):
        self.words.append(word)
        if len(self.words) % HOP_WORDS == 0:
            self.hop_boundary()
        if self.pending_ping is not None:
            self.take_ping(self.pending_ping)
            self.pending_ping = None

    def hop_boundary(self):
        hop = len(self.words) // HOP_WORDS - 1
        range_index = self.range_count
        ping = self.ping_register
        self.range_count = (self.range_count + 1) & RANGE_MASK
        if self.open_commit:
            self.hazards.append(f"hop {hop} boundary while a commit without wait is open")
        if hop >= FIRST_SPECTRUM_HOP:
            self.process_hop(hop, range_index, ping, self.settings)

    def window_samples(self, hop):
        last = HOP_SAMPLES * hop + HOP_SAMPLES - 1
        first = last - POINTS + 1
        words = np.array(self.words[first * BEAMS:(last + 1) * BEAMS], dtype=np.int64)
        words = words.reshape(POINTS, BEAMS).T
        re = ((words & 0xFFFF) ^ 0x8000) - 0x8000
        im = ((words >> 16 & 0xFFFF) ^ 0x8000) - 0x8000
        return re, im

    def process_hop(self, hop, range_index, ping, settings):
        re, im = self.window_samples(hop)
        re, im = apply_window(re, im, self.tables)

        scales = []
        for state in self.beam_states:
            scales.append([True] * STAGES if not state.seen
                          else choose_scales(state.scales, state.lengths))
        scales = np.array(scales, dtype=bool)
        re, im, peaks, overflow = fft256(re, im, scales, self.tables, self.sine_sign)
        lengths = bit_lengths(peaks)
        exponents = scales.sum(axis=1)
        power = bin_power(re, im)

        records = []
        ridge = []
        for beam, state in enumerate(self.beam_states):
            state.seen = True
            state.scales = list(scales[beam])
            state.lengths = list(lengths[beam])

            prediction = settings.prediction(beam)
            centre = notch_centre(state.stored_peak, prediction, settings.search_width)
            notched = notch_mask(centre, settings.notch_width, settings.notch_enable)
            state.stored_peak = search_peak(power[beam], prediction, settings.search_width)
            inside = circular_distance(np.arange(POINTS), prediction) <= settings.search_width
            tied = int(np.sum(inside & (power[beam] == power[beam][state.stored_peak])))
            ridge.append((centre, state.stored_peak, tied))

            threshold = cfar_threshold(power[beam], settings.guard, settings.reference,
                                       settings.alpha)
            scale = 4 ** int(exponents[beam])
            for k in np.flatnonzero(~notched & (power[beam] > threshold)):
                records.append(pack_record(beam, ping, range_index, int(k),
                                           encode_float(int(power[beam][k]) * scale),
                                           encode_float(int(threshold[k]) * scale)))

        self.overflow |= overflow
        self.records.extend(records)
        self.hops.append(HopResult(self.segment, hop, range_index, ping, settings,
                                   [int(e) for e in exponents], ridge, records, overflow))


def run_model(operations, coef_width=COEF_WIDTH):
    model = DfbModel(coef_width)
    model.run(operations)
    return model
