import math
from collections import namedtuple

import numpy as np

# SIZES
POINTS = 2048
WORDS = 1024
BINS = 1025
LANES = 4
PAIRS = 4
WINDOW_SAMPLES = 1024
SHOT_LINES = 272
WINDOW_LINE = 8
GAP_WORDS = 16
HOLDOFF_CYCLES = 12
RESULT_LENGTH = 513

# PACKET TYPES
REG_WRITE = 1
TWIDDLE_LOAD = 2
REF_LOAD = 3
START = 4
RESULT = 8
ERROR = 10

# ERROR CODES
INCOMPLETE = 6

# REGISTERS
CONTROL = 0x00
DELAY = 0x01
INTERVAL = 0x02
THRESHOLD = 0x03
OFFSET0 = 0x10

# TRANSFORM CONSTANTS
TWIDDLE_SCALE = 32767
TWIDDLE_EIGHTH = 23170        # W(256) in both parts, not held in the table
NORMALIZED_PEAK = 4095
SHIFT_ONE = 11585
SHIFT_TWO = 23170

# dB CODE
BASE = [math.floor(1024 * math.log2(1 + i / 8) + 0.5) for i in range(9)]
SLOPE = [BASE[i + 1] - BASE[i] for i in range(8)]
DB_SCALE = 12330
ZERO_CODE = -32768
CODE_LIMIT = 32767

Window = namedtuple("Window", "start phase first last shot")
Trigger = namedtuple("Trigger", "shot lane phase used")
Transform = namedtuple("Transform", "memory exponent normalization shifts peaks")
ChannelResult = namedtuple("ChannelResult", "record transform bins codes packet")
Prediction = namedtuple(
    "Prediction", "words error settings windows triggers complete channels")


# INTEGER FUNCTIONS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return to_signed(value, 16)


def round_half_up(value):
    return math.floor(value + 0.5)


def bitrev10(index):
    result = 0
    for bit in range(10):
        result |= ((index >> bit) & 1) << (9 - bit)
    return result


def parity(value):
    return bin(value).count("1") & 1


# BANK MAP

def bank_of(point):
    even = parity(point & 0b10101010101)
    odd = parity(point & 0b01010101010)
    return 2 * even + odd


def address_of(point):
    return (point >> 2) & 0x1FF


def sum_slot(point):
    return bank_of(point), address_of(point)


def word_slot(word):
    # Complex word m is kept where sum 2m was, so a load step only writes slots it has read.
    return sum_slot(2 * word)


def point_of(sample, phase):
    return 2 * sample + phase


# TWIDDLES

def twiddle_table():
    words = []
    for k in range(256):
        angle = 2 * math.pi * k / 2048
        cosine = round_half_up(TWIDDLE_SCALE * math.cos(angle))
        sine = round_half_up(TWIDDLE_SCALE * math.sin(angle))
        words.append(((cosine & 0xFFFF) << 16) | (sine & 0xFFFF))
    return words


def unpack_pair(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def twiddle(table, k):
    if k < 256:
        cosine, sine = unpack_pair(table[k])
        return cosine, -sine
    if k == 256:
        return TWIDDLE_EIGHTH, -TWIDDLE_EIGHTH
    if k < 512:
        cosine, sine = unpack_pair(table[512 - k])
        return sine, -cosine
    if k <= 1024:
        real, imaginary = twiddle(table, k - 512)
        return imaginary, -real
    raise ValueError("twiddle index out of range")


# ARITHMETIC

def rmul(value, factor):
    dr, di = value
    wr, wi = factor
    return ((dr * wr - di * wi + (1 << 14)) >> 15,
            (dr * wi + di * wr + (1 << 14)) >> 15)


def shift_for_peak(peak):
    if peak < SHIFT_ONE:
        return 0
    if peak < SHIFT_TWO:
        return 1
    return 2


def butterfly(a, b, factor, shift):
    ar, ai = a[0] >> shift, a[1] >> shift
    br, bi = b[0] >> shift, b[1] >> shift
    x = (wrap16(ar + br), wrap16(ai + bi))
    yr, yi = rmul((ar - br, ai - bi), factor)
    return x, (wrap16(yr), wrap16(yi))


def largest_component(words):
    return max(max(abs(real), abs(imaginary)) for real, imaginary in words)


# CAPTURE AND AVERAGING

def capture(samples, offset):
    return np.asarray(samples, dtype=np.int64) - offset


def average(windows, offset):
    """Sums of the record and the largest magnitude written on last shots."""
    sums = np.zeros(POINTS, dtype=np.int64)
    peak = 0
    for phase, first, last, samples in windows:
        difference = capture(samples, offset)
        points = point_of(np.arange(WINDOW_SAMPLES), phase)
        if first:
            sums[points] = difference
        else:
            sums[points] += difference
        if last:
            peak = max(peak, int(np.abs(sums[points]).max()))
    return sums, peak


# TRANSFORM

def normalization_exponent(peak):
    exponent = 0
    while peak >> exponent > NORMALIZED_PEAK:
        exponent += 1
    return exponent


def normalize(record, peak):
    exponent = normalization_exponent(peak)
    sums = [int(value) >> exponent for value in record]
    words = [(sums[2 * m], sums[2 * m + 1]) for m in range(WORDS)]
    return exponent, words


def load_pass(words, table):
    """Stages 1 and 2 as 256 radix-2x2 steps, no input shift."""
    result = list(words)
    for t in range(256):
        u0, u2 = butterfly(words[t], words[t + 512], twiddle(table, 2 * t), 0)
        u1, u3 = butterfly(words[t + 256], words[t + 768], twiddle(table, 2 * t + 512), 0)
        result[t], result[t + 256] = butterfly(u0, u1, twiddle(table, 4 * t), 0)
        result[t + 512], result[t + 768] = butterfly(u2, u3, twiddle(table, 4 * t), 0)
    return result, largest_component(result)


def transform_pass(words, stage, shift, table):
    span = 1 << (10 - stage)
    result = list(words)
    for m in range(WORDS):
        if m & span:
            continue
        n = m % span
        factor = twiddle(table, n * 1024 // span)
        result[m], result[m + span] = butterfly(words[m], words[m + span], factor, shift)
    return result, largest_component(result)


def transform(record, peak, table):
    """In-place DIF result: Z[k] at word bitrev10(k), scaled by 2^-exponent."""
    normalization, words = normalize(record, peak)
    words, largest = load_pass(words, table)
    shifts = []
    peaks = [largest]
    for stage in range(3, 11):
        shift = shift_for_peak(largest)
        words, largest = transform_pass(words, stage, shift, table)
        shifts.append(shift)
        peaks.append(largest)
    exponent = normalization + sum(shifts)
    return Transform(words, exponent, normalization, shifts, peaks)


# READOUT

def readout_bin(memory, table, k):
    ar, ai = memory[bitrev10(k % 1024)]
    br, bi = memory[bitrev10((1024 - k) % 1024)]
    wr, wi = twiddle(table, k)
    p = (ar + br, ai - bi)
    q = (ar - br, ai + bi)
    rotated = rmul(q, (wi, -wr))
    return p[0] + rotated[0], p[1] + rotated[1]


def readout(memory, table):
    bins = [readout_bin(memory, table, k) for k in range(BINS)]
    for real, imaginary in bins:
        assert -(1 << 17) <= real < (1 << 17) and -(1 << 17) <= imaginary < (1 << 17)
    return bins


# DECONVOLUTION AND dB

def reference_factor(reference, k):
    if k == 0:
        return to_signed(reference[0] >> 16, 16), 0
    if k == 1024:
        return to_signed(reference[0], 16), 0
    return unpack_pair(reference[k])


def deconvolve(bins, reference):
    result = [rmul(value, reference_factor(reference, k)) for k, value in enumerate(bins)]
    for real, imaginary in result:
        assert -(1 << 19) <= real < (1 << 19) and -(1 << 19) <= imaginary < (1 << 19)
    return result


def db_code(value, bin_exponent):
    power = value[0] ** 2 + value[1] ** 2
    if power == 0:
        return ZERO_CODE
    position = power.bit_length() - 1
    mantissa = ((power << 8) >> position) - 256
    segment = mantissa >> 5
    level = 1024 * position + BASE[segment] + ((SLOPE[segment] * (mantissa & 31)) >> 5)
    code = ((level + 2048 * bin_exponent) * DB_SCALE + 32768) >> 16
    return max(-CODE_LIMIT, min(CODE_LIMIT, code))


def db_codes(deconvolved, exponent, shots_code):
    bin_exponent = exponent - 1 - shots_code
    return [db_code(value, bin_exponent) for value in deconvolved]


# PACKETS

def header(kind, channel, field, length):
    return (kind << 28) | (channel << 24) | ((field & 0xFF) << 16) | (length & 0xFFFF)


def result_packet(channel, role, codes):
    words = [header(RESULT, channel, role, RESULT_LENGTH)]
    for w in range(512):
        words.append(((codes[2 * w + 1] & 0xFFFF) << 16) | (codes[2 * w] & 0xFFFF))
    words.append(codes[1024] & 0xFFFF)
    return words


def error_packet(code, count=1):
    return [header(ERROR, 0, code, 1), count]


def register_write(address, value):
    return [header(REG_WRITE, 0, address, 1), value & 0xFFFFFFFF]


def table_load(kind, words):
    return [header(kind, 0, 0, len(words))] + list(words)


def decode_commands(words):
    """Register values and tables after a command stream that the block accepts."""
    settings = {"registers": {}, "twiddle": None, "reference": None, "started": False}
    position = 0
    while position < len(words):
        word = words[position]
        kind, field, length = word >> 28, (word >> 16) & 0xFF, word & 0xFFFF
        payload = words[position + 1:position + 1 + length]
        position += 1 + length
        if kind == REG_WRITE:
            settings["registers"][field] = payload[0]
        elif kind == TWIDDLE_LOAD:
            settings["twiddle"] = payload
        elif kind == REF_LOAD:
            settings["reference"] = payload
        elif kind == START:
            settings["started"] = True
    registers = settings["registers"]
    control = registers.get(CONTROL, 0)
    threshold = registers.get(THRESHOLD, 0)
    settings.update(
        pair=control & 3,
        role=(control >> 2) & 1,
        fire_low=(control >> 3) & 1,
        mask=(control >> 4) & 0xF,
        shots_code=min((control >> 8) & 0xF, 8),
        delay=registers.get(DELAY, 0) & 0xFFFF,
        interval=registers.get(INTERVAL, 0) & 0xFFFF,
        threshold=threshold & 0xFFF,
        limit=(threshold >> 16) & 0xFFFF,
        offsets=[registers.get(OFFSET0 + i, 0) & 0xFFF for i in range(PAIRS)])
    return settings


# FIRE STROBE

def pulse_fire(strobe, fire_low):
    """Port value of pulse_fire for the sequencer's one-hot, active-high strobe."""
    return strobe ^ (0xF if fire_low else 0)


def status_word0(state, mask, role, twiddle_valid, reference_valid, last_incomplete, last_abort,
                 triggers, fire_low):
    return (state | fire_low << 3 | mask << 4 | role << 8 | twiddle_valid << 9
            | reference_valid << 10 | last_incomplete << 11 | last_abort << 12 | triggers << 16)


# MAIN ROLE

def main_windows(shot_count, shots_per_phase):
    """Phase 0 shots first, then phase 1, one window per shot at line 8."""
    assert shot_count == 2 * shots_per_phase
    windows = []
    for shot in range(shot_count):
        phase, index = divmod(shot, shots_per_phase)
        start = (shot * SHOT_LINES + WINDOW_LINE) * LANES
        windows.append(Window(start, phase, index == 0, index == shots_per_phase - 1, shot))
    return windows


# REMOTE ROLE

def trigger_in_word(previous, word, threshold):
    """Lane of the first upward crossing in a word and the half it goes to."""
    for lane in range(LANES):
        before = word[lane - 1] if lane else previous
        sample = word[lane]
        if sample > threshold and before <= threshold:
            phase = 1 if 2 * (threshold - before) < sample - before else 0
            return lane, phase
    return None


def remote_windows(words, threshold, shots_per_phase, limit, words_per_shot=None):
    """Trigger rule on one pair's word stream: windows, counted triggers, completion."""
    windows = []
    triggers = []
    held = [0, 0]
    blocked_until = -1
    previous = words[0][LANES - 1]
    for index, word in enumerate(words):
        found = None if index <= blocked_until else trigger_in_word(previous, word, threshold)
        previous = word[LANES - 1]
        if found is None:
            continue
        lane, phase = found
        shot = index // words_per_shot if words_per_shot else index
        used = held[phase] < shots_per_phase
        triggers.append(Trigger(shot, lane, phase, used))
        if used:
            held[phase] += 1
            start = index * LANES + lane
            windows.append(Window(start, phase, held[phase] == 1,
                                  held[phase] == shots_per_phase, shot))
            # The hold-off counts from the word that holds the window's last sample.
            last_word = (start + WINDOW_SAMPLES - 1) // LANES
            blocked_until = last_word + HOLDOFF_CYCLES
            if held == [shots_per_phase, shots_per_phase]:
                return windows, triggers, True
        # A trigger that fills the second half completes the measurement even as the L-th.
        if limit and len(triggers) >= limit:
            return windows, triggers, False
    return windows, triggers, False


def remote_stream(shots, gap=GAP_WORDS):
    """Words as played in the remote role: gap words of line 0 ahead of every shot."""
    pieces = []
    for shot in shots:
        pieces.append(np.repeat(shot[:1], gap, axis=0))
        pieces.append(shot)
    return np.concatenate(pieces)


# SCENARIO

def channel_result(windows, samples, offset, settings, channel):
    twiddles = settings["twiddle"]
    record, peak = average(
        [(w.phase, w.first, w.last, samples[w.start:w.start + WINDOW_SAMPLES]) for w in windows],
        offset)
    result = transform(record, peak, twiddles)
    bins = readout(result.memory, twiddles)
    deconvolved = deconvolve(bins, settings["reference"])
    codes = db_codes(deconvolved, result.exponent, settings["shots_code"])
    packet = result_packet(channel, settings["role"], codes)
    return ChannelResult(record, result, bins, codes, packet)


def predict(command_words, shots, gap=GAP_WORDS):
    """Result stream of a measurement from its commands and converter words.

    shots holds samples as [shot, line, pair, lane]. In the remote role the
    shots are played with gap words of line 0 ahead of each one.
    """
    settings = decode_commands(command_words)
    assert settings["started"] and settings["mask"]
    shots = np.asarray(shots, dtype=np.int64)
    shots_per_phase = 1 << settings["shots_code"]

    if settings["role"] == 0:
        played = shots.reshape(-1, PAIRS, LANES)
        windows = main_windows(len(shots), shots_per_phase)
        triggers = []
        complete = True
    else:
        played = remote_stream(shots, gap)
        windows, triggers, complete = remote_windows(
            played[:, settings["pair"], :], settings["threshold"], shots_per_phase,
            settings["limit"], SHOT_LINES + gap)

    if not complete:
        return Prediction([], error_packet(INCOMPLETE), settings, windows, triggers, False, {})

    words = []
    channels = {}
    for channel in range(PAIRS):
        if not settings["mask"] >> channel & 1:
            continue
        samples = played[:, channel, :].reshape(-1)
        channels[channel] = channel_result(
            windows, samples, settings["offsets"][channel], settings, channel)
        words += channels[channel].packet
    return Prediction(words, [], settings, windows, triggers, True, channels)
