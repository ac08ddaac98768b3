import math
import pathlib

import numpy as np
import pytest

import xta_model as model

TABLE = model.twiddle_table()


# SHARED FUNCTIONS

def twiddle_error():
    """Largest |W_q(k) / 32768 - exp(-j 2 pi k / 2048)| over k = 0 to 1024."""
    worst = 0.0
    for k in range(1025):
        wr, wi = model.twiddle(TABLE, k)
        exact = np.exp(-2j * np.pi * k / 2048)
        worst = max(worst, abs(complex(wr, wi) / 32768 - exact))
    return worst


def transform_error_bound(result, record):
    """Bound on |G[k] - 2 X[k] / 2^E| for any bin, in units of G.

    Every rounding step stores at most one unit of its own scale 2^S per
    component (true units): the normalization floor leaves at most 2^e - 1, an
    input shift of a pass under 2^S_s - 2^S_(s-1), and an rmul 0.5 2^S_s. A
    stage is sqrt(2) times a unitary map, so an error vector entering before
    stage s reaches Z with 2-norm gain sqrt(2)^(11-s), and a vector of n such
    errors has 2-norm at most sqrt(2 n) rho. The twiddles differ from the
    exact ones by at most delta (about 5.2e-5 relative), and the 2-norm of
    the data entering stage s is sqrt(2)^(s-1) |z|, so the ten stages add at
    most 10 delta |Z|. The 2-norm bounds every single bin. The readout adds
    Z[k] and Z[1024-k] twice each (4 |eZ|), its own rmul rounding (0.71) and
    delta |Q| with |Q| <= 2 sqrt(2) 32768. A 1% margin covers the second-order
    terms (twiddle error on rounding error).
    """
    delta = twiddle_error()
    scale = [result.normalization] * 3
    for shift in result.shifts:
        scale.append(scale[-1] + shift)
    error = math.sqrt(2 * 1024) * (2 ** result.normalization - 1) * 2 ** 5
    for stage in range(1, 11):
        if stage >= 3:
            rho = 2 ** scale[stage] - 2 ** scale[stage - 1]
            error += math.sqrt(2 * 1024) * rho * math.sqrt(2) ** (11 - stage)
        rho = 0.5 * 2 ** scale[stage]
        error += math.sqrt(2 * 512) * rho * math.sqrt(2) ** (10 - stage)
    z = np.asarray(record[0::2], dtype=float) + 1j * np.asarray(record[1::2], dtype=float)
    error += 10 * delta * 32 * np.linalg.norm(z)
    error_z = 1.01 * error / 2 ** result.exponent
    return 4 * error_z + 0.71 + delta * 2 * math.sqrt(2) * 32768


def record_of_tone(amplitude, cycles_per_sample, phase, offset):
    """Main-role record of a tone: phase 1 samples taken half a sample later."""
    sample = np.arange(model.WINDOW_SAMPLES)
    windows = []
    for shot_phase in (0, 1):
        time = sample + shot_phase / 2
        values = offset + amplitude * np.cos(2 * np.pi * cycles_per_sample * time + phase)
        windows.append((shot_phase, True, True, np.floor(values + 0.5).astype(np.int64)))
    return model.average(windows, offset)


# TWIDDLE TABLE

def test_twiddle_table_rounds_half_up():
    for k, word in enumerate(TABLE):
        for value, field in ((32767 * math.cos(2 * math.pi * k / 2048), word >> 16),
                             (32767 * math.sin(2 * math.pi * k / 2048), word & 0xFFFF)):
            # a value this close to a half would make the float formula unreliable
            assert abs(value - math.floor(value) - 0.5) > 1e-6
            assert field == math.floor(value + 0.5)
    assert TABLE[0] == 32767 << 16
    assert TABLE[128] == (30273 << 16) | 12539
    assert TABLE[255] == (23241 << 16) | 23099
    assert model.twiddle(TABLE, 256) == (23170, -23170)
    assert twiddle_error() < 1.75 / 32768


# TRANSFORM

@pytest.mark.parametrize("seed, limit", [(11, 3000), (12, 200000)])
def test_transform_matches_real_fft(seed, limit):
    rng = np.random.default_rng(seed)
    record = rng.integers(-limit, limit + 1, model.POINTS)
    result = model.transform(record, int(np.abs(record).max()), TABLE)
    bins = np.array([complex(*g) for g in model.readout(result.memory, TABLE)])
    expected = np.fft.rfft(record) * 2 / 2 ** result.exponent
    bound = transform_error_bound(result, record)
    error = np.abs(bins - expected)

    assert bound < 0.08 * np.abs(expected).max()
    for k in (0, 1, 1024):
        assert error[k] <= bound, (k, error[k], bound)
    assert error.max() <= bound
    assert bins[0].imag == 0 and bins[1024].imag == 0


def test_rounding_of_products_and_shifts():
    assert model.rmul((3, 0), (16384, 0)) == (2, 0)
    assert model.rmul((-3, 0), (16384, 0)) == (-1, 0)
    assert model.rmul((1, 1), (16384, 16384)) == (0, 1)
    x, y = model.butterfly((-3, 3), (-1, 1), (32767, 0), 1)
    assert x == (-3, 1)
    assert y == model.rmul((-1, 1), (32767, 0)) == (-1, 1)
    x, y = model.butterfly((30000, 0), (30000, 0), (32767, 0), 0)
    assert x == (-5536, 0)


def test_shift_rule_thresholds():
    assert [model.shift_for_peak(p) for p in (0, 11584, 11585, 23169, 23170, 32768)] == \
        [0, 0, 1, 1, 2, 2]


def test_r4_case_does_not_wrap():
    factor = model.twiddle(TABLE, 256)
    a = (16000, 16000)
    b = (-16000, -16000)
    shift = model.shift_for_peak(16000)
    x, y = model.butterfly(a, b, factor, shift)
    exact = model.rmul((a[0] - b[0] >> shift, a[1] - b[1] >> shift), factor)
    assert x == (0, 0)
    assert y == exact and abs(y[0]) < 32768

    # worst case at every peak the previous pass can report
    for peak in range(0, 32769):
        shift = model.shift_for_peak(peak)
        for sign in (1, -1):
            value = max(-32768, min(32767, sign * peak))
            a = (value, value)
            b = (-value if value != -32768 else 32767, ) * 2
            ar, br = value >> shift, b[0] >> shift
            unwrapped = model.rmul((ar - br, ar - br), factor)
            assert -32768 <= unwrapped[0] <= 32767, (peak, sign)
            assert -32768 <= ar + br <= 32767


def test_readout_bins_zero_and_top_are_real():
    rng = np.random.default_rng(5)
    memory = [tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(1024)]
    for k in (0, 1024):
        assert model.readout_bin(memory, TABLE, k)[1] == 0


# BANK MAP

def test_window_lanes_fall_in_four_banks():
    slots = set()
    for cycle in range(256):
        for phase in (0, 1):
            points = [8 * cycle + 2 * lane + phase for lane in range(4)]
            assert points == [model.point_of(4 * cycle + lane, phase) for lane in range(4)]
            assert sorted(model.bank_of(x) for x in points) == [0, 1, 2, 3]
            slots.update(model.sum_slot(x) for x in points)
    assert len(slots) == model.POINTS


def test_butterflies_of_a_cycle_fall_in_four_banks():
    for stage in range(3, 11):
        span = 1 << (10 - stage)
        for m in range(1024):
            if m & span or m & (2 * span):
                continue
            partner = m | 2 * span
            words = (m, m + span, partner, partner + span)
            assert sorted(model.word_slot(w)[0] for w in words) == [0, 1, 2, 3]

    # load step: eight sum reads, two per bank at two addresses
    for t in range(256):
        points = [2 * m + f for m in (t, t + 256, t + 512, t + 768) for f in (0, 1)]
        slots = [model.sum_slot(x) for x in points]
        for bank in range(4):
            addresses = [address for b, address in slots if b == bank]
            assert len(addresses) == 2 and addresses[0] != addresses[1]


def test_load_pass_writes_only_slots_it_has_read():
    written = set()
    for t in range(256):
        words = (t, t + 256, t + 512, t + 768)
        reads = {model.sum_slot(2 * m + f) for m in words for f in (0, 1)}
        writes = {model.word_slot(m) for m in words}
        assert not reads & written
        assert writes <= reads
        written |= writes
    assert len(written) == 1024


# INTERLEAVING

def test_phase_one_is_stored_half_a_sample_later():
    offset = 2048
    amplitude, width, centre = 1800.0, 1.3, 97.4
    sample = np.arange(model.WINDOW_SAMPLES)
    windows = []
    for phase in (0, 1):
        time = sample + phase / 2
        values = offset + amplitude * np.exp(-0.5 * ((time - centre) / width) ** 2)
        windows.append((phase, True, True, np.floor(values + 0.5).astype(np.int64)))
    record, _ = model.average(windows, offset)

    point = np.arange(model.POINTS)
    pulse = amplitude * np.exp(-0.5 * ((point / 2 - centre) / width) ** 2)
    assert np.array_equal(record, np.floor(offset + pulse + 0.5).astype(np.int64) - offset)


@pytest.mark.parametrize("k", [256, 511, 512])
def test_tone_keeps_magnitude_and_phase(k):
    # Bin k is 0.5 k MHz, so 128, 255.5 and 256 MHz. At exactly 256 MHz a
    # reversed interleave folds its image onto the tone, which keeps the
    # magnitude but conjugates the phase, so the phase is checked too.
    amplitude, phase, offset = 1500.0, 0.7, 2048
    record, peak = record_of_tone(amplitude, k / 1024, phase, offset)
    result = model.transform(record, peak, TABLE)
    value = complex(*model.readout_bin(result.memory, TABLE, k)) * 2 ** (result.exponent - 1)
    assert abs(abs(value) / (amplitude * 1024) - 1) < 0.005
    assert abs(np.angle(value) - phase) < 0.01


# REMOTE ROLE

def ramp_word(threshold, fraction, lane, rise=400):
    """A word whose lane crosses the threshold a fraction into its interval."""
    before = threshold - round(fraction * rise)
    word = [before] * 4
    for position in range(lane, 4):
        word[position] = before + rise
    return [before] * 4, word


@pytest.mark.parametrize("fraction, phase", [(0.25, 1), (0.75, 0)])
def test_remote_half_rule(fraction, phase):
    threshold = 2600
    for lane in range(4):
        previous, word = ramp_word(threshold, fraction, lane)
        assert model.trigger_in_word(previous[3], word, threshold) == (lane, phase)
        # delay from the crossing to point x is x / 2 plus 0 to 0.5 samples
        lead = (1 - fraction) - phase / 2
        assert 0 < lead <= 0.5


def test_remote_trigger_rules():
    threshold, quiet = 2600, [2000] * 4
    double = [2700, 2500, 2800, 2800]            # crossings at lanes 0 and 2
    stream = [quiet] * 4 + [double] + [quiet] * 400
    windows, triggers, complete = model.remote_windows(stream, threshold, 1, 0)
    assert windows[0].start == 4 * 4 and len(triggers) == 1

    # a second crossing inside the window or its 12-cycle tail is ignored
    low_high = [2000, 2000, 2000, 2900]
    for gap, counted in ((256 + 11, 1), (256 + 12, 2)):
        stream = [quiet, low_high] + [quiet] * gap + [low_high] + [quiet] * 300
        _, triggers, _ = model.remote_windows(stream, threshold, 2, 0)
        assert len(triggers) == counted

    # a full half is counted but skipped, and the limit ends the averaging
    shot = [quiet] * 8 + [low_high] + [quiet] * 300
    windows, triggers, complete = model.remote_windows(shot * 4, threshold, 1, 0)
    assert [t.used for t in triggers] == [True, False, False, False]
    assert len(windows) == 1 and not complete
    _, triggers, complete = model.remote_windows(shot * 4, threshold, 1, 3)
    assert len(triggers) == 3 and not complete


# dB CODE

def level_error_bound():
    """Range of L - 1024 log2(Q2), in units of 1/1024 of an octave.

    BASE is rounded (0.5). The chord of a concave log2 over a segment of
    width 1/8 lies under it by at most 1024 / (8 x 64 x ln 2) = 2.885. The
    slope product is truncated (under 1), and m8 truncates the mantissa to
    1/256, which costs at most 1024 log2(257/256) = 5.76.
    """
    chord = 1024 / (8 * 64 * math.log(2))
    return -(0.5 + chord + 1 + 1024 * math.log2(257 / 256)), 0.5


def test_db_tables():
    assert model.BASE == [0, 174, 330, 470, 599, 717, 827, 929, 1024]
    assert model.DB_SCALE == round(640 * math.log10(2) / 1024 * 65536)


def test_db_code_within_piecewise_linear_error():
    # Per code step: c* = 640 log10(2) / 1024 exactly, c = 12330 / 65536 used.
    # code - 64 dB lies within low..high: L error times c, the c/c* - 1 scale
    # error on the code itself (1.5e-5, under 0.5 step at full scale), and the
    # final rounding of 0.5. That is about -2.9 to +1.1 steps, -0.045 to
    # +0.017 dB.
    exact_scale = 640 * math.log10(2) / 1024
    scale = model.DB_SCALE / 65536
    level_low, level_high = level_error_bound()
    rng = np.random.default_rng(3)
    worst_low = worst_high = 0.0
    for _ in range(20000):
        bits = int(rng.integers(1, 21))
        value = (int(rng.integers(-(1 << bits), 1 << bits)), int(rng.integers(-(1 << bits), 1 << bits)))
        exponent = int(rng.integers(-10, 31))
        power = value[0] ** 2 + value[1] ** 2
        if power == 0:
            continue
        exact = 64 * 10 * math.log10(power * 4.0 ** exponent)
        if abs(exact) > 32000:
            continue
        code = model.db_code(value, exponent)
        drift = abs(exact) * abs(scale / exact_scale - 1)
        low = level_low * scale - drift - 0.5
        high = level_high * scale + drift + 0.5
        assert low <= code - exact <= high, (value, exponent, code, exact)
        worst_low = min(worst_low, code - exact)
        worst_high = max(worst_high, code - exact)
    assert worst_low < -1.5 and worst_high > 0.3


def test_db_code_limits():
    assert model.db_code((0, 0), 5) == -32768
    assert model.db_code((0, 0), -9) == -32768
    assert model.db_code((1, 0), -90) == -32767
    assert model.db_code((262143, 262143), 90) == 32767
    assert model.db_code((1 << 10, 0), 0) == (1024 * 20 * model.DB_SCALE + 32768) >> 16


# PACKETS

def test_fire_low_decode_and_levels():
    words = model.register_write(model.CONTROL, 0x1F8) + [model.header(model.START, 0, 0, 0)]
    settings = model.decode_commands(words)
    assert (settings["fire_low"], settings["pair"], settings["role"], settings["mask"]) == (1, 0, 0, 0xF)
    assert model.decode_commands(model.register_write(model.CONTROL, 0xF7))["fire_low"] == 0
    assert [model.pulse_fire(strobe, 0) for strobe in (0, 1, 8)] == [0, 1, 8]
    assert [model.pulse_fire(strobe, 1) for strobe in (0, 1, 8)] == [0xF, 0xE, 0x7]


def test_status_word0_fire_low_bit():
    assert model.status_word0(0, 0, 0, 0, 0, 0, 0, 0, 1) == 0x8
    assert model.status_word0(1, 0xA, 1, 1, 1, 0, 1, 0x1234, 0) == 0x123417A1


def test_result_packet_layout():
    codes = list(range(-500, 525))
    packet = model.result_packet(2, 1, codes)
    assert len(packet) == 514
    assert packet[0] == 0x82010201
    assert packet[1] == ((-499 & 0xFFFF) << 16) | (-500 & 0xFFFF)
    assert packet[512] == (523 << 16) | 522
    assert packet[513] == 524


# COMMITTED VECTORS

CASES = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
SCENARIOS = ["workload", "remote", "remote_incomplete", "fullscale", "distinct", "maxshots",
             "pulse", "cancel", "restart"]


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_shots(path):
    text = path.read_text().split()
    assert {len(line) for line in text} == {48}
    digits = np.frombuffer("".join(text).encode(), dtype=np.uint8)
    values = np.where(digits >= ord("a"), digits - ord("a") + 10, digits - ord("0")).astype(np.int64)
    samples = (values.reshape(-1, 16, 3) * [256, 16, 1]).sum(axis=2)[:, ::-1]
    return samples.reshape(-1, model.SHOT_LINES, model.PAIRS, model.LANES)


@pytest.mark.parametrize("name", SCENARIOS)
def test_committed_vectors_match_model(name):
    folder = CASES / name
    info = read_words(folder / "info.hex")
    shots = read_shots(folder / "shots.hex")
    prediction = model.predict(read_words(folder / "cmd.hex"), shots)
    assert len(info) == 16 and info[0] == len(shots)
    assert info[6] == len(prediction.channels)
    assert read_words(folder / "expect.hex") == prediction.words
    assert len(prediction.words) == 514 * info[6]
    if not prediction.complete:
        assert read_words(folder / "error.hex") == prediction.error
