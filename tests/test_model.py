# ------------------------------------------------------------------
# test_model.py  reference model checked against first principles
# ------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import numpy as np  # noqa: E402

import whipbird_model as wm  # noqa: E402
import gen_cases  # noqa: E402

STEP = 2 * math.pi / wm.TURN

# Pilot sums reach ANGLE at about 2^16 to 2^18, where it is within this many steps
PILOT_TOLERANCE = 32


def default_config(registers=None, taps=5):
    values = {offset: entry[3] for offset, entry in wm.REGISTERS.items()}
    values.update(registers or {})
    return wm.PacketConfig(values, wm.default_pilot_table(), taps)


# ------------------------------------------------------------------
# ROT and ANGLE
# ------------------------------------------------------------------

def test_rot_known_vectors():
    assert wm.rot(1000, 0, 0) == (1000, 0)
    assert wm.rot(1000, 0, 1 << 18) == (0, -1000)
    assert wm.rot(1000, 0, 1 << 17) == (707, -707)
    assert wm.rot(0, 1000, 1 << 19) == (0, -1000)
    assert wm.rot(-2048, -2048, 3 << 17) == (0, 2047)


def test_rot_matches_complex_rotation():
    generator = random.Random(7)
    for _ in range(2000):
        x = complex(generator.randint(-1400, 1400), generator.randint(-1400, 1400))
        phase = generator.randrange(wm.TURN)
        table_angle = ((phase + 512) >> 10) % 1024 * 2 * math.pi / 1024
        expected = x * cmath.exp(-1j * table_angle) * 8191 / 8192
        yi, yq = wm.rot(int(x.real), int(x.imag), phase)
        assert abs(yi - expected.real) <= 1.0
        assert abs(yq - expected.imag) <= 1.0


def angle_bound():
    # table rounding errors add up, plus the residual of the last step
    exact = [wm.TURN * math.atan(2.0 ** -i) / (2 * math.pi) for i in range(20)]
    return sum(abs(a - e) for a, e in zip(wm.ATAN_TABLE, exact)) + exact[19] + 0.25


def test_rot_saturates_full_scale():
    # |x| is 2895 at 1/8 turn, beyond the 12-bit range
    assert wm.rot(2047, 2047, 1 << 17) == (2047, 0)
    assert wm.rot(-2048, -2048, 1 << 17) == (-2048, 0)
    assert wm.rot(-2047, 2047, 3 << 17) == (2047, 0)


def test_angle_accuracy():
    bound = angle_bound()
    assert bound < 6
    generator = random.Random(11)
    worst = 0.0
    for _ in range(5000):
        radius = generator.uniform(1 << 20, (1 << 23) - 1)
        theta = generator.uniform(-math.pi, math.pi)
        x = int(radius * math.cos(theta))
        y = int(radius * math.sin(theta))
        exact = math.atan2(y, x) / STEP
        error = wm.wrap20(wm.angle(x, y) - round(exact)) + round(exact) - exact
        worst = max(worst, abs(error))
    assert worst <= bound


def test_angle_quadrants():
    big = 1 << 22
    for turns in range(8):
        theta = turns * math.pi / 4
        x = int(big * math.cos(theta))
        y = int(big * math.sin(theta))
        assert abs(wm.wrap20(wm.angle(x, y) - turns * (wm.TURN // 8))) <= 6


# ------------------------------------------------------------------
# Combine and smoothing
# ------------------------------------------------------------------

def test_combine_one_stream_zero():
    # H0 = 1200 - 800j, H1 = 0: Y1 = H0 + H1, Y2 = H1 - H0
    assert wm.combine((1200, -800), (-1200, 800)) == ((1200, -800), (0, 0))
    # H0 = 0, H1 = 300 + 400j
    assert wm.combine((300, 400), (300, 400)) == ((0, 0), (300, 400))
    # odd sums round half up
    assert wm.combine((3, 0), (0, 0)) == ((2, 0), (2, 0))


def feed_training(block, y1, y2):
    for symbol, values in enumerate([y1, y2]):
        for k in range(wm.WORDS):
            sign = wm.TRAINING_SIGNS[k]
            bins = [(sign * values[a][0], sign * values[a][1]) for a in range(2)]
            block.push_bin(1 if k == 0 else 0, symbol, 0, bins)


def test_estimator_one_stream_zero():
    block = wm.Block()
    h0 = [(1200, -800), (-500, 2500)]
    y1 = h0
    y2 = [(-i, -q) for i, q in h0]
    feed_training(block, y1, y2)
    assert block.estimator.state == wm.EST_DATA
    for word in (0, 5, 6, 700, 1024, 2047):
        assert block.read_estimates(word) == [1200, -800, 0, 0, -500, 2500, 0, 0]


def test_smoothing_edge_rule():
    config = default_config({0x020: 0x00CD019A, 0x024: 0x00000066})
    assert wm.outside_smoothing(7, 2, config)
    assert not wm.outside_smoothing(8, 2, config)
    assert not wm.outside_smoothing(1019, 2, config)
    assert wm.outside_smoothing(1020, 2, config)
    assert wm.outside_smoothing(1028, 2, config)
    assert not wm.outside_smoothing(1029, 2, config)
    assert wm.outside_smoothing(2041, 2, config)
    h = [(0, 0)] * wm.WORDS
    h = h[:100] + [(1024, -1024)] + h[101:]
    out = wm.smooth(h, config)
    assert out[100] == (410, -410)
    assert out[99] == (205, -205) and out[101] == (205, -205)
    assert out[98] == (102, -102) and out[102] == (102, -102)


# ------------------------------------------------------------------
# Pilot tracking
# ------------------------------------------------------------------

def flat_estimates(h0, h1):
    return [[[h0[a]] * wm.WORDS, [h1[a]] * wm.WORDS] for a in range(2)]


def pilots(estimates, config, phase_steps, polarity=0):
    """Pilot bins p * (H(a,0) + H(a,1)) rotated by a phase, rounded."""
    rotation = cmath.exp(1j * phase_steps * STEP)
    bins = [[], []]
    for j in range(wm.PILOTS):
        word = config.pilot_words[j]
        sign = -1 if config.pilot_signs[j] ^ polarity else 1
        for a in range(2):
            e = complex(*estimates[a][0][word]) + complex(*estimates[a][1][word])
            b = sign * e * rotation
            bins[a].append((math.floor(b.real + 0.5), math.floor(b.imag + 0.5)))
    return bins


def channel_estimates(seed):
    generator = np.random.default_rng(seed)
    response = gen_cases.channel(generator, 4, 20000)
    return [[[(int(round(v.real)), int(round(v.imag))) for v in response[a, s]] for s in range(2)]
            for a in range(2)]


def test_two_stream_pilots_zero_correction():
    config = default_config()
    scale = [9000, 6000]
    h0 = [(scale[a], 0) for a in range(2)]
    h1 = [(0, scale[a]) for a in range(2)]
    estimates = flat_estimates(h0, h1)
    for polarity in (0, 1):
        bins = pilots(estimates, config, 0.0, polarity)
        slope, intercept, _ = wm.pilot_fit(bins, polarity, estimates, config)
        assert abs(wm.wrap20(intercept)) <= PILOT_TOLERANCE
        assert slope == 0


def test_phase_loop_exact_measurement():
    # with a perfect fit the residual intercept is zero from symbol 2 on
    config = default_config()
    tracker = wm.PilotTracker()
    error = 104858
    for m in range(12):
        residual = (error - tracker.offset(m)) % wm.TURN
        tracker.update(0, residual, config)
    intercepts = [wm.wrap20(h["intercept"]) for h in tracker.history]
    assert intercepts[:2] == [error, error]
    assert all(i == 0 for i in intercepts[2:])


def test_phase_loop_constant_error():
    # measured through the pilots, so bin rounding and ANGLE error remain
    config = default_config()
    estimates = channel_estimates(3)
    tracker = wm.PilotTracker()
    error = 0.1 * wm.TURN
    for m in range(12):
        bins = pilots(estimates, config, error - tracker.offset(m))
        tracker.push(bins, 0, estimates, config)
    intercepts = [wm.wrap20(h["intercept"]) for h in tracker.history]
    assert abs(intercepts[0] - error) <= PILOT_TOLERANCE
    assert all(abs(i) <= PILOT_TOLERANCE for i in intercepts[2:])


def test_half_step_frequency_error_exact_measurement():
    # 0.5 step per sample over 96-sample symbols
    config = default_config()
    tracker = wm.PilotTracker()
    per_symbol = 48
    for m in range(16):
        tracker.update(0, (per_symbol * m - tracker.offset(m)) % wm.TURN, config)
    residual = [abs(wm.wrap20(h["intercept"])) for h in tracker.history]
    assert max(residual) == 2 * per_symbol
    assert all(later <= earlier for earlier, later in zip(residual[2:], residual[3:]))
    assert max(residual[12:]) <= 4


def test_half_step_frequency_error_absorbed():
    config = default_config()
    estimates = channel_estimates(5)
    tracker = wm.PilotTracker()
    per_symbol = 48
    for m in range(16):
        bins = pilots(estimates, config, per_symbol * m - tracker.offset(m))
        tracker.push(bins, 0, estimates, config)
    residual = [abs(wm.wrap20(h["intercept"])) for h in tracker.history]
    assert max(residual) <= 2 * per_symbol + PILOT_TOLERANCE
    assert max(residual[10:]) <= PILOT_TOLERANCE


# ------------------------------------------------------------------
# Acquisition
# ------------------------------------------------------------------

def test_acquisition_clean_packet():
    generator = np.random.default_rng(2)
    lead = 150
    cfo = 90e3
    spec = {"lead": lead, "data": 200, "tail": 0, "amplitude": 400, "cfo_hz": cfo,
            "gains": [1.0, 0.5j], "noise": 0.0}
    block = wm.Block()
    events = []
    for samples in gen_cases.primary_packet(generator, spec):
        events += block.push_primary(samples)
    assert [kind for kind, _ in events] == ["detect", "timing"]
    assert events[1][1] == lead + 160 + 32
    expected_word = cfo / 320e6 * wm.TURN
    assert abs(wm.wrap20(block.acquisition.frequency_word) - expected_word) <= 2
    assert block.acquisition.state == wm.ACQ_LOCKED


def test_detection_disabled_keeps_sums():
    generator = np.random.default_rng(4)
    spec = gen_cases.primary_spec(generator, 50e3, lead=60)
    # the lead and 100 samples of the short training field, and one more
    stream = gen_cases.primary_packet(generator, spec)
    samples = stream[:160]
    block = wm.Block()
    block.write_register(wm.ADDRESS["CTRL"], 0)
    assert not any(block.push_primary(x) for x in samples)

    # the sums of the last 16 lags, as written in the specification
    corr = [0, 0]
    power = 0
    for n in range(len(samples) - 16, len(samples)):
        for a in range(2):
            x = samples[n][a]
            y = samples[n - 16][a]
            corr[0] += x[0] * y[0] + x[1] * y[1]
            corr[1] += x[1] * y[0] - x[0] * y[1]
            power += x[0] * x[0] + x[1] * x[1]
    assert block.acquisition.corr == tuple(corr)
    assert block.acquisition.power == power

    # the next sample is still in the training field and detects at once with LENGTH 1
    block.write_register(wm.ADDRESS["CTRL"], 1)
    block.write_register(wm.ADDRESS["DETECT"], 0x0164)
    assert [kind for kind, _ in block.push_primary(stream[160])] == ["detect"]


def test_training_signs_are_scrambler_sequence():
    signs = wm.scrambler_signs(16)
    assert signs[:8] == [1, 1, 1, 1, -1, -1, -1, 1]
    assert wm.scrambler_signs(254)[127:] == wm.scrambler_signs(127)


def test_ltf_sign_words():
    ltf = gen_cases.legacy_ltf()
    for k in range(64):
        si, sq = wm.ltf_sign(k)
        assert (si < 0) == (ltf[k].real < -1e-9)
        assert (sq < 0) == (ltf[k].imag < -1e-9)


# ------------------------------------------------------------------
# New training in data
# ------------------------------------------------------------------

WIDEBAND_SAMPLE = [(300, -200), (-150, 400)]
RETRAIN_Y1 = [(7000, 1000), (3000, -2000)]
RETRAIN_Y2 = [(-5000, 3000), (1000, 4000)]
RETRAIN_ERROR = 104858


def retrain_packet():
    """Training without primary samples (NO_LOCK) and its pass, the NCO in its packet."""
    block = wm.Block()
    assert block.push_wideband(0x1, WIDEBAND_SAMPLE) is not None
    assert block.events >> wm.EVENT_BITS["NO_LOCK"] & 1
    feed_training(block, RETRAIN_Y1, RETRAIN_Y2)
    assert block.estimator.state == wm.EST_DATA
    return block


def data_mark(block, samples=7):
    """A data mark and its samples; returns the offset that the mark applied."""
    assert block.push_wideband(0x3, WIDEBAND_SAMPLE) is not None
    for _ in range(samples):
        block.push_wideband(0x0, WIDEBAND_SAMPLE)
    return block.rotator.offset


def data_pilots(block, offset, defer_fit=False):
    """Pilot bins of one symbol with a constant error, seen through the offset applied."""
    config = block.packet_config()
    bins = pilots(block.estimator.estimates, config, RETRAIN_ERROR - offset)
    word = None
    for j in range(wm.PILOTS):
        values = [bins[0][j], bins[1][j]]
        word = block.push_bin(1 if j == 0 else 0, 2, 0, values, defer_fit=defer_fit)
    return word


def test_retrain_restarts_mark_count():
    block = retrain_packet()
    applied = []
    for _ in range(4):
        applied.append(data_mark(block))
        assert data_pilots(block, applied[-1]) is not None
    in_force = block.rotator.offset
    assert in_force == block.pilot.history[1]["offset_next"]
    assert abs(wm.wrap20(in_force - RETRAIN_ERROR)) <= 2 * PILOT_TOLERANCE

    feed_training(block, RETRAIN_Y1, RETRAIN_Y2)
    assert block.rotator.data_marks == 0
    assert block.pilot.offsets == {0: in_force, 1: in_force}

    # marks 0 and 1 keep the offset, mark m >= 2 takes OFS(m) of restarted symbol m-2
    restarted = []
    for m in range(6):
        restarted.append(data_mark(block))
        if m < 2:
            assert restarted[-1] == in_force
        else:
            assert restarted[-1] == block.pilot.history[m - 2]["offset_next"]
        assert data_pilots(block, restarted[-1]) is not None
    assert not block.events >> wm.EVENT_BITS["WB_WAIT"] & 1

    # The constant error stays removed across the restart. Flat estimates leave a bias of about
    # one tolerance in every fit.
    intercepts = [wm.wrap20(h["intercept"]) for h in block.pilot.history]
    assert len(intercepts) == 6
    assert all(abs(i) <= 2 * PILOT_TOLERANCE for i in intercepts)


def test_retrain_releases_waiting_mark():
    block = retrain_packet()
    for _ in range(2):
        offset = data_mark(block)
        data_pilots(block, offset)
    data_mark(block)
    in_force = data_mark(block)
    assert in_force == block.pilot.history[1]["offset_next"]

    # mark 4 waits for the fit of data symbol 2, whose bins never come
    phase = (block.rotator.theta + in_force) % wm.TURN
    assert block.push_wideband(0x3, WIDEBAND_SAMPLE) is None
    assert block.waiting == "wait_offset"

    feed_training(block, RETRAIN_Y1, RETRAIN_Y2)
    assert block.held is None
    assert block.released == [(1, [wm.rot(x[0], x[1], phase) for x in WIDEBAND_SAMPLE])]
    assert block.rotator.offset == in_force
    assert block.rotator.data_marks == 0
    assert data_mark(block) == in_force
    assert block.rotator.data_marks == 1


def test_retrain_drops_fit_in_flight():
    block = retrain_packet()
    words = []
    for m in range(4):
        offset = data_mark(block)
        words.append(data_pilots(block, offset, defer_fit=m == 3))
    assert words[3] is None and block.pending_fit is not None
    phase_before = block.pilot.last_phase
    in_force = block.rotator.offset

    feed_training(block, RETRAIN_Y1, RETRAIN_Y2)
    assert block.pending_fit is None
    assert block.complete_fit() is None
    assert block.pilot.history == []
    assert block.pilot.offsets == {0: in_force, 1: in_force}
    assert block.pilot.last_phase == phase_before


def test_deferred_fit_matches_direct_fit():
    direct = retrain_packet()
    deferred = retrain_packet()
    offset = data_mark(direct)
    data_mark(deferred)
    word = data_pilots(direct, offset)
    assert data_pilots(deferred, offset, defer_fit=True) is None
    assert deferred.complete_fit() == word
    assert deferred.pilot.offsets == direct.pilot.offsets


def test_training_restart_outside_data_keeps_count():
    # the wideband lane runs ahead into data while the first training is still taking bins
    block = wm.Block()
    block.push_wideband(0x1, WIDEBAND_SAMPLE)
    block.push_bin(1, 0, 0, [(100, 0), (0, 100)])
    data_mark(block)
    data_mark(block)
    assert block.rotator.data_marks == 2
    feed_training(block, RETRAIN_Y1, RETRAIN_Y2)
    assert block.rotator.data_marks == 2
    assert block.estimator.state == wm.EST_DATA


def test_training_restart_outside_data_keeps_waiting_mark():
    # a new training in data restarts the count and is cut in its first symbol
    block = retrain_packet()
    for _ in range(4):
        offset = data_mark(block)
        data_pilots(block, offset)
    in_force = block.rotator.offset
    block.push_bin(1, 0, 0, [(100, 0), (0, 100)])
    assert block.rotator.data_marks == 0

    # marks 0 and 1 keep the offset, mark 2 waits for OFS(2)
    assert data_mark(block) == in_force
    assert data_mark(block) == in_force
    assert block.push_wideband(0x3, WIDEBAND_SAMPLE) is None
    assert block.waiting == "wait_offset"

    # the new training outside data keeps the count and the waiting mark
    feed_training(block, RETRAIN_Y1, RETRAIN_Y2)
    assert block.estimator.state == wm.EST_DATA
    assert block.held is not None and block.released == []
    assert block.rotator.data_marks == 2
    assert block.pilot.offsets == {0: in_force, 1: in_force}

    # the first fit after its pass releases mark 2 with OFS(2) of the restarted tracking
    assert block.resume_wideband() is None and block.held is not None
    assert data_pilots(block, in_force) is not None
    first = block.pilot.history[0]
    assert first["phase"] == (in_force + first["intercept"]) % wm.TURN
    phase = (block.rotator.theta + first["offset_next"]) % wm.TURN
    rotated, mark = block.resume_wideband()
    assert mark == 1 and rotated == [wm.rot(x[0], x[1], phase) for x in WIDEBAND_SAMPLE]
    assert block.rotator.offset == first["offset_next"]
    assert block.rotator.data_marks == 3
