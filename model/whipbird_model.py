# ------------------------------------------------------------------
# whipbird_model.py  bit-exact reference model of whipbird_sync
# ------------------------------------------------------------------

import math

TURN = 1 << 20
HALF_TURN = 1 << 19

WORDS = 2048
PILOTS = 64
CAPTURE = 320
TIMING_SPAN = 193

LTF_SIGN_I = 0x862467D937CC48C2
LTF_SIGN_Q = 0x3084FC1E0F81BDE6

# Acquisition and estimator states as seen in STATUS
ACQ_SEARCH, ACQ_COARSE, ACQ_CAPTURE, ACQ_FINE, ACQ_LOCKED = range(5)
EST_IDLE, EST_TRAINING, EST_SMOOTHING, EST_DATA = range(4)

EVENT_BITS = {
    "DETECT": 0,
    "TIMING": 1,
    "FAIL": 2,
    "SMOOTH_DONE": 3,
    "WB_WAIT": 4,
    "NO_LOCK": 5,
    "BIN_ORDER": 6,
    "END": 7,
}


# ------------------------------------------------------------------
# Operators
# ------------------------------------------------------------------

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, x))


def wrap20(x):
    return ((x + HALF_TURN) % TURN) - HALF_TURN


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ------------------------------------------------------------------
# Rotation
# ------------------------------------------------------------------

SIN_TABLE = [math.floor(8191 * math.sin(2 * math.pi * k / 1024) + 0.5) for k in range(256)]
COS_TABLE = [math.floor(8191 * math.cos(2 * math.pi * k / 1024) + 0.5) for k in range(256)]


def rot_coefficients(phase):
    index = (((phase % TURN) + 512) >> 10) % 1024
    quad = index >> 8
    k = index & 0xFF
    c = COS_TABLE[k]
    s = SIN_TABLE[k]
    if quad == 0:
        return c, s
    if quad == 1:
        return -s, c
    if quad == 2:
        return -c, -s
    return s, -c


def rot(xi, xq, phase):
    c, s = rot_coefficients(phase)
    yi = sat(rnd(xi * c + xq * s, 13), 12)
    yq = sat(rnd(xq * c - xi * s, 13), 12)
    return yi, yq


# ------------------------------------------------------------------
# Vectoring CORDIC
# ------------------------------------------------------------------

ATAN_TABLE = [math.floor(TURN * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(20)]


def angle(x, y):
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
    else:
        z = 0
    for i in range(20):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return z % TURN


def angle_of(re, im, shift):
    return angle(sat(rnd(re, shift), 24), sat(rnd(im, shift), 24))


# ------------------------------------------------------------------
# Sequences
# ------------------------------------------------------------------

def scrambler_signs(count):
    # x^7 + x^4 + 1 from all ones, -1 where the output bit is 1
    state = 0x7F
    signs = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 3)) & 1
        state = ((state << 1) | bit) & 0x7F
        signs.append(-1 if bit else 1)
    return signs


TRAINING_SIGNS = scrambler_signs(WORDS)


def ltf_sign(k):
    si = -1 if (LTF_SIGN_I >> k) & 1 else 1
    sq = -1 if (LTF_SIGN_Q >> k) & 1 else 1
    return si, sq


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# offset: (name, side, write mask, reset)
REGISTERS = {
    0x000: ("ID",          "ro",     0x00000000, 0x57530001),
    0x004: ("CTRL",        "cfg",    0x00000001, 0x00000001),
    0x008: ("STATUS",      "core",   0x00000000, 0x00000000),
    0x00C: ("EVENTS",      "w1c",    0x000000FF, 0x00000000),
    0x010: ("IRQ_ENABLE",  "cfg",    0x000000FF, 0x00000000),
    0x014: ("DETECT",      "shadow", 0x0000FFFF, 0x00002064),
    0x018: ("POWER_MIN",   "shadow", 0x0000FFFF, 16),
    0x01C: ("TIMING_MIN",  "shadow", 0x000003FF, 192),
    0x020: ("SMOOTH_C01",  "shadow", 0x03FF03FF, 0x010101FE),
    0x024: ("SMOOTH_C23",  "shadow", 0x03FF03FF, 0x00000000),
    0x028: ("BAND",        "shadow", 0x07FF07FF, 0x07FA0006),
    0x02C: ("DC_GAP",      "shadow", 0x07FF07FF, 0x040203FE),
    0x030: ("PILOT_RECIP", "shadow", 0x00FFFFFF, 196656),
    0x034: ("LOOP_GAIN",   "shadow", 0xFFFFFFFF, 0x00400400),
    0x038: ("DRIFT",       "shadow", 0x00000007, 2),
    0x040: ("ACQ_FREQ",    "core",   0x00000000, 0),
    0x044: ("ACQ_TIMING",  "core",   0x00000000, 0),
    0x048: ("PHASE",       "core",   0x00000000, 0),
    0x04C: ("SLOPE",       "core",   0x00000000, 0),
}
ADDRESS = {entry[0]: offset for offset, entry in REGISTERS.items()}
PILOT_BASE = 0x400
PILOT_MASK = 0x000107FF
SHADOWED = [offset for offset, entry in REGISTERS.items() if entry[1] == "shadow"]


def default_pilot_table():
    return [16 + 32 * j for j in range(PILOTS)]


def pilot_recip(table):
    words = [entry & 0x7FF for entry in table]
    positions = [t - 1024 for t in words]
    sum_x = sum(positions)
    sum_xx = sum(x * x for x in positions)
    return ((1 << 49) // (PILOTS * sum_xx - sum_x * sum_x) + 1) >> 1


class PacketConfig:
    """Field view of one set of shadowed registers."""

    def __init__(self, values, pilot_table, taps):
        detect = values[0x014]
        self.threshold = detect & 0xFF
        self.length = (detect >> 8) & 0xFF
        self.power_min = values[0x018] & 0xFFFF
        self.timing_min = values[0x01C] & 0x3FF
        c01 = values[0x020]
        c23 = values[0x024]
        self.coefficients = [signed(c01, 10), signed(c01 >> 16, 10), signed(c23, 10), signed(c23 >> 16, 10)]
        self.band_lo = values[0x028] & 0x7FF
        self.band_hi = (values[0x028] >> 16) & 0x7FF
        self.dc_lo = values[0x02C] & 0x7FF
        self.dc_hi = (values[0x02C] >> 16) & 0x7FF
        self.pilot_recip = values[0x030] & 0xFFFFFF
        self.k0 = signed(values[0x034], 16)
        self.k1 = signed(values[0x034] >> 16, 16)
        self.drift_shift = values[0x038] & 0x7
        self.pilot_words = [entry & 0x7FF for entry in pilot_table]
        self.pilot_signs = [(entry >> 16) & 1 for entry in pilot_table]
        self.taps = taps


# ------------------------------------------------------------------
# Acquisition
# ------------------------------------------------------------------

def conj_product(a, b):
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


class Acquisition:

    def __init__(self):
        self.frequency_word = 0
        self.index = 0
        self.trace = {}
        self.restart()

    def restart(self):
        self.state = ACQ_SEARCH
        self.history = [[(0, 0)] * 32 for _ in range(2)]
        self.corr = (0, 0)
        self.power = 0
        self.count = 0
        self.run = 0
        self.detect_count = None
        self.accum = (0, 0)
        self.capture = [[], []]

    def slide(self, samples):
        corr_re, corr_im = self.corr
        for a in range(2):
            x = samples[a]
            y = self.history[a][-16]
            w = self.history[a][-32]
            new = conj_product(x, y)
            old = conj_product(y, w)
            corr_re += new[0] - old[0]
            corr_im += new[1] - old[1]
            self.power += x[0] * x[0] + x[1] * x[1] - y[0] * y[0] - y[1] * y[1]
            self.history[a] = self.history[a][1:] + [x]
        self.corr = (corr_re, corr_im)

    def detection_test(self, config):
        cs_re = sat(rnd(self.corr[0], 12), 17)
        cs_im = sat(rnd(self.corr[1], 12), 17)
        ps = rnd(self.power, 12)
        return 256 * (cs_re * cs_re + cs_im * cs_im) > config.threshold * ps * ps and ps >= config.power_min

    def push(self, n, samples, config, detect_enable):
        """One accepted primary sample; returns a list of events."""
        events = []
        if self.state == ACQ_SEARCH:
            self.slide(samples)
            self.count += 1
            if self.count >= 32 and detect_enable:
                if self.detection_test(config):
                    self.run += 1
                else:
                    self.run = 0
                if self.run >= max(config.length, 1):
                    self.state = ACQ_COARSE
                    self.detect_count = n
                    self.accum = (0, 0)
                    self.capture = [[], []]
                    events.append(("detect", n))
            else:
                self.run = 0
        elif self.state == ACQ_COARSE:
            self.slide(samples)
            self.accum = (self.accum[0] + self.corr[0], self.accum[1] + self.corr[1])
            self.store(samples)
            if len(self.capture[0]) == 64:
                self.state = ACQ_CAPTURE
        elif self.state == ACQ_CAPTURE:
            self.store(samples)
            if len(self.capture[0]) == CAPTURE:
                self.state = ACQ_FINE
                events.extend(self.fine_pass(config))
        return events

    def store(self, samples):
        for a in range(2):
            self.capture[a].append(samples[a])

    def fine_pass(self, config):
        coarse = angle_of(self.accum[0], self.accum[1], 12)
        fc = rnd(wrap20(coarse), 4)

        # coarse offset removed
        z = [[rot(x[0], x[1], fc * k) for k, x in enumerate(self.capture[a])] for a in range(2)]

        # sign correlation against the long training symbol
        signs = [[(1 if v[0] >= 0 else -1, 1 if v[1] >= 0 else -1) for v in z[a]] for a in range(2)]
        reference = [ltf_sign(k) for k in range(64)]
        scores = []
        for p in range(TIMING_SPAN):
            total = 0
            for a in range(2):
                re = 0
                im = 0
                for k in range(64):
                    si, sq = signs[a][p + k]
                    li, lq = reference[k]
                    re += si * li + sq * lq
                    im += sq * li - si * lq
                total += abs(re) + abs(im)
            scores.append(total)
        best = max(scores)
        p1 = scores.index(best)
        if p1 >= 64 and 4 * scores[p1 - 64] >= 3 * scores[p1]:
            start = p1 - 64
        else:
            start = p1
        self.trace = {"coarse": coarse, "fc": fc, "p1": p1, "start": start, "score": scores[start], "scores": scores}
        if scores[start] < config.timing_min:
            return [("fail", self.detect_count)]

        self.index = (self.detect_count + 1 + start) % (1 << 16)

        # fine offset over the two long training symbols
        f_re = 0
        f_im = 0
        for a in range(2):
            for k in range(64):
                re, im = conj_product(z[a][start + 64 + k], z[a][start + k])
                f_re += re
                f_im += im
        fine = angle_of(f_re, f_im, 8)
        ff = rnd(wrap20(fine), 6)
        self.frequency_word = rnd(fc + ff, 4) % TURN
        self.state = ACQ_LOCKED
        self.trace.update({"fine": fine, "ff": ff, "fw": self.frequency_word})
        return [("timing", self.index)]


# ------------------------------------------------------------------
# Rotator
# ------------------------------------------------------------------

class Rotator:

    def __init__(self):
        self.restart()

    def restart(self):
        self.theta = 0
        self.freq = 0
        self.offset = 0
        self.active = False
        self.data_marks = 0

    def mark(self, kind, acquisition, pilot):
        """Apply a mark; returns "applied", "no_lock", or the reason it waits."""
        if not self.active:
            if kind != 0:
                return "applied"
            if acquisition.state == ACQ_LOCKED:
                self.freq = acquisition.frequency_word
                outcome = "applied"
            elif acquisition.state == ACQ_SEARCH:
                self.freq = 0
                outcome = "no_lock"
            else:
                return "wait_acquisition"
            self.theta = 0
            self.offset = 0
            self.active = True
            self.data_marks = 0
            return outcome
        if kind == 1:
            m = self.data_marks
            if m >= 2:
                value = pilot.offset(m)
                if value is None:
                    return "wait_offset"
                self.offset = value
            self.data_marks += 1
        return "applied"

    def rotate(self, samples):
        phase = (self.theta + self.offset) % TURN
        out = [rot(x[0], x[1], phase) for x in samples]
        self.theta = (self.theta + self.freq) % TURN
        return out


# ------------------------------------------------------------------
# Channel estimator
# ------------------------------------------------------------------

def outside_smoothing(k, half, config):
    for word in range(k - half, k + half + 1):
        if word < 0 or word >= WORDS:
            return True
        if word < config.band_lo or word > config.band_hi:
            return True
        if config.dc_lo <= word <= config.dc_hi:
            return True
    return False


def combine(y1, y2):
    h0 = (rnd(y1[0] - y2[0], 1), rnd(y1[1] - y2[1], 1))
    h1 = (rnd(y1[0] + y2[0], 1), rnd(y1[1] + y2[1], 1))
    return h0, h1


def smooth(h, config):
    """One stream of one antenna, 2048 words in, 2048 estimates out."""
    half = (config.taps - 1) // 2
    coefficients = config.coefficients
    out = []
    for k in range(WORDS):
        if outside_smoothing(k, half, config):
            out.append(h[k])
            continue
        parts = []
        for part in range(2):
            total = coefficients[0] * h[k][part]
            for i in range(1, half + 1):
                total += coefficients[i] * (h[k - i][part] + h[k + i][part])
            parts.append(sat(rnd(total, 10), 18))
        out.append((parts[0], parts[1]))
    return out


class Estimator:

    def __init__(self):
        self.state = EST_IDLE
        self.estimates = [[[(0, 0)] * WORDS for _ in range(2)] for _ in range(2)]
        self.restart()

    def restart(self):
        self.state = EST_IDLE
        self.symbol = 0
        self.word = 0
        self.training = [[[(0, 0)] * WORDS for _ in range(2)] for _ in range(2)]
        self.pilot_bins = [[], []]
        self.polarity = 0

    def push(self, first, kind, polarity, bins, config):
        """One accepted bin transfer; returns (event, payload)."""
        if first and kind == 0 and self.state != EST_SMOOTHING:
            self.state = EST_TRAINING
            self.symbol = 1
            self.word = 0
            self.training = [[[(0, 0)] * WORDS for _ in range(2)] for _ in range(2)]
            self.pilot_bins = [[], []]
            self.write_training(bins)
            return ("train_start", None)

        if self.state == EST_TRAINING:
            expected_kind = self.symbol - 1
            if self.word == WORDS and self.symbol == 1 and first and kind == 1:
                self.symbol = 2
                self.word = 0
                self.write_training(bins)
                return ("train", None)
            if self.word < WORDS and not first and kind == expected_kind:
                self.write_training(bins)
                if self.symbol == 2 and self.word == WORDS:
                    self.smoothing_pass(config)
                    return ("smooth_done", None)
                return ("train", None)
            return ("bin_order", None)

        if self.state == EST_DATA and kind == 2:
            count = len(self.pilot_bins[0])
            if (first and count in (0, PILOTS)) or (not first and 0 < count < PILOTS):
                if first:
                    self.pilot_bins = [[], []]
                    self.polarity = polarity
                for a in range(2):
                    self.pilot_bins[a].append(bins[a])
                if len(self.pilot_bins[0]) == PILOTS:
                    return ("symbol", (self.pilot_bins, self.polarity))
                return ("pilot", None)
        return ("bin_order", None)

    def write_training(self, bins):
        sign = TRAINING_SIGNS[self.word]
        for a in range(2):
            self.training[a][self.symbol - 1][self.word] = (sign * bins[a][0], sign * bins[a][1])
        self.word += 1

    def smoothing_pass(self, config):
        for a in range(2):
            h0 = []
            h1 = []
            for k in range(WORDS):
                first, second = combine(self.training[a][0][k], self.training[a][1][k])
                h0.append(first)
                h1.append(second)
            self.estimates[a][0] = smooth(h0, config)
            self.estimates[a][1] = smooth(h1, config)
        self.state = EST_DATA
        self.pilot_bins = [[], []]

    def read(self, k):
        values = []
        for a in range(2):
            for s in range(2):
                values.extend(self.estimates[a][s][k])
        return values


# ------------------------------------------------------------------
# Pilot tracking
# ------------------------------------------------------------------

def pilot_fit(bins, polarity, estimates, config):
    """Slope b and intercept i of one data symbol, with the tone phases."""
    g = []
    for j in range(PILOTS):
        word = config.pilot_words[j]
        g_re = 0
        g_im = 0
        for a in range(2):
            e0 = estimates[a][0][word]
            e1 = estimates[a][1][word]
            e = (e0[0] + e1[0], e0[1] + e1[1])
            re, im = conj_product(bins[a][j], e)
            g_re += re
            g_im += im
        if config.pilot_signs[j] ^ polarity:
            g_re, g_im = -g_re, -g_im
        g.append((g_re, g_im))

    phases = [angle_of(re, im, 12) for re, im in g]
    unwrapped = [wrap20(phases[0])]
    for j in range(1, PILOTS):
        unwrapped.append(unwrapped[-1] + wrap20(phases[j] - phases[j - 1]))

    positions = [t - 1024 for t in config.pilot_words]
    sum_u = sum(unwrapped)
    sum_x = sum(positions)
    sum_xu = sum(x * u for x, u in zip(positions, unwrapped))
    numerator = PILOTS * sum_xu - sum_x * sum_u
    slope = sat(rnd(numerator * config.pilot_recip, 40), 32)
    intercept = rnd(256 * sum_u - slope * sum_x, 14) % TURN
    return slope, intercept, phases


class PilotTracker:

    def __init__(self):
        self.last_phase = 0
        self.last_slope = 0
        self.restart()

    def restart(self, offset=0):
        # symbols 0 and 1 of the loop take the NCO offset in force
        self.symbol = 0
        self.offsets = {0: offset, 1: offset}
        self.previous_phase = 0
        self.drift = 0
        self.integral = 0
        self.history = []

    def offset(self, m):
        return self.offsets.get(m)

    def push(self, bins, polarity, estimates, config):
        slope, intercept, _ = pilot_fit(bins, polarity, estimates, config)
        return self.update(slope, intercept, config)

    def update(self, slope, intercept, config):
        """Phase loop and resampler loop after the fit of symbol m."""
        m = self.symbol
        phase = (self.offsets[m] + intercept) % TURN
        if m >= 1:
            error = wrap20(phase - self.previous_phase - self.drift)
            self.drift = wrap20(self.drift + rnd(error, config.drift_shift))
        self.offsets[m + 2] = (phase + 2 * self.drift) % TURN
        self.previous_phase = phase

        word = sat(rnd(config.k0 * slope, 16) + self.integral, 24)
        self.integral = sat(self.integral + rnd(config.k1 * slope, 16), 24)

        self.last_phase = intercept
        self.last_slope = slope
        self.history.append({"m": m, "slope": slope, "intercept": intercept, "phase": phase,
                             "drift": self.drift, "offset_next": self.offsets[m + 2], "rsmp": word})
        self.symbol += 1
        return word


# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

class Block:
    """Transaction-level whipbird_sync: streams in, streams and registers out."""

    def __init__(self, taps=5):
        assert taps in (3, 5, 7)
        self.taps = taps
        self.config = {offset: entry[3] for offset, entry in REGISTERS.items() if entry[1] in ("cfg", "shadow")}
        self.core_reset()

    # resets

    def core_reset(self):
        self.count = 0
        self.events = 0
        self.pilot_table = default_pilot_table()
        self.acquisition = Acquisition()
        self.rotator = Rotator()
        self.estimator = Estimator()
        self.pilot = PilotTracker()
        self.packet = False
        self.shadow = None
        self.waiting = None
        self.held = None
        self.released = []
        self.pending_fit = None

    def cfg_reset(self):
        for offset in self.config:
            self.config[offset] = REGISTERS[offset][3]

    # configuration and registers

    def packet_config(self):
        values = self.shadow if self.packet else self.config
        return PacketConfig(values, self.pilot_table, self.taps)

    def start_packet(self):
        if not self.packet:
            self.packet = True
            self.shadow = dict(self.config)

    def end_packet(self):
        if self.packet or self.rotator.active:
            self.set_event("END")
        self.packet = False
        self.shadow = None
        self.waiting = None
        self.held = None
        self.pending_fit = None
        self.acquisition.restart()
        self.rotator.restart()
        self.estimator.restart()
        self.pilot.restart()

    def set_event(self, name):
        self.events |= 1 << EVENT_BITS[name]

    def status(self):
        value = self.acquisition.state
        value |= self.estimator.state << 3
        value |= int(self.packet) << 5
        value |= int(self.acquisition.state == ACQ_LOCKED) << 6
        return value

    def read_register(self, address):
        if PILOT_BASE <= address < PILOT_BASE + 4 * PILOTS and address % 4 == 0:
            return self.pilot_table[(address - PILOT_BASE) // 4]
        if address not in REGISTERS:
            return 0
        name = REGISTERS[address][0]
        if address in self.config:
            return self.config[address]
        return {
            "ID": REGISTERS[0x000][3],
            "STATUS": self.status(),
            "EVENTS": self.events,
            "ACQ_FREQ": self.acquisition.frequency_word,
            "ACQ_TIMING": self.acquisition.index,
            "PHASE": self.pilot.last_phase,
            "SLOPE": self.pilot.last_slope & 0xFFFFFFFF,
        }[name]

    def write_register(self, address, data):
        """AXI write; returns the response, OKAY or SLVERR."""
        data &= 0xFFFFFFFF
        if PILOT_BASE <= address < PILOT_BASE + 4 * PILOTS and address % 4 == 0:
            if self.packet:
                return "SLVERR"
            self.pilot_table[(address - PILOT_BASE) // 4] = data & PILOT_MASK
            return "OKAY"
        if address not in REGISTERS:
            return "OKAY"
        name, side, mask, _ = REGISTERS[address]
        if name == "CTRL":
            self.config[address] = data & mask
            if data & 2:
                self.end_packet()
        elif name == "EVENTS":
            self.events &= ~(data & mask)
        elif side in ("cfg", "shadow"):
            self.config[address] = data & mask
        return "OKAY"

    def irq(self):
        return int(self.events & self.config[0x010] != 0)

    # lanes

    def push_primary(self, samples):
        n = self.count
        self.count = (self.count + 1) % (1 << 16)
        detect_enable = self.config[0x004] & 1
        events = self.acquisition.push(n, samples, self.packet_config(), detect_enable)
        for kind, _ in events:
            if kind == "detect":
                self.set_event("DETECT")
                self.start_packet()
            elif kind == "timing":
                self.set_event("TIMING")
            elif kind == "fail":
                self.set_event("FAIL")
                self.end_packet()
        return events

    def push_bin(self, first, kind, polarity, bins, defer_fit=False):
        """Returns the resampler word when the bin completes a data symbol.

        defer_fit: keep the symbol's fit in flight until complete_fit().
        """
        if first and kind == 0 and self.estimator.state != EST_SMOOTHING:
            self.start_packet()
        config = self.packet_config()
        in_data = self.estimator.state == EST_DATA
        event, payload = self.estimator.push(first, kind, polarity, bins, config)
        if event == "train_start":
            self.restart_tracking(in_data)
        elif event == "smooth_done":
            self.set_event("SMOOTH_DONE")
        elif event == "bin_order":
            self.set_event("BIN_ORDER")
        elif event == "symbol":
            symbol_bins, symbol_polarity = payload
            if defer_fit:
                self.pending_fit = (symbol_bins, symbol_polarity, config)
                return None
            return self.pilot.push(symbol_bins, symbol_polarity, self.estimator.estimates, config)
        return None

    def complete_fit(self):
        """Finish a fit left in flight; returns its resampler word."""
        if self.pending_fit is None:
            return None
        symbol_bins, symbol_polarity, config = self.pending_fit
        self.pending_fit = None
        return self.pilot.push(symbol_bins, symbol_polarity, self.estimator.estimates, config)

    def restart_tracking(self, in_data):
        """A new training: pilot tracking restarts, and in data the count of data marks too."""
        # A fit in flight gives no offset and no resampler word. The model keeps PHASE and SLOPE of
        # the last completed fit, while the block may already show those of the dropped one.
        self.pending_fit = None
        self.pilot.restart(self.rotator.offset)
        if not in_data:
            return
        self.rotator.data_marks = 0

        # a waiting mark leaves with no update and is not counted
        if self.held is not None:
            flags, samples = self.held
            assert not flags & 4, "wb_end on a waiting mark"
            self.held = None
            self.waiting = None
            self.released.append((flags & 1, self.rotator.rotate(samples)))

    def read_estimates(self, word):
        assert self.estimator.state == EST_DATA, "read outside data"
        return self.estimator.read(word)

    def push_wideband(self, flags, samples):
        """Returns (rotated samples, rot_sym), or None while a mark waits."""
        end = (flags >> 2) & 1
        kind = (flags >> 1) & 1
        mark = flags & 1
        if mark:
            outcome = self.rotator.mark(kind, self.acquisition, self.pilot)
            if outcome.startswith("wait"):
                self.waiting = outcome
                self.held = (flags, samples)
                self.set_event("WB_WAIT")
                return None
            if outcome == "no_lock":
                self.set_event("NO_LOCK")
        out = self.rotator.rotate(samples)
        if end:
            self.end_packet()
        return out, mark

    def resume_wideband(self):
        """Try a waiting mark again; returns as push_wideband, or None with nothing held."""
        if self.held is None:
            return None
        flags, samples = self.held
        self.held = None
        self.waiting = None
        return self.push_wideband(flags, samples)

    # packets

    def run_packet(self, primary, wideband, bins, reads, during=(), abort=False):
        """One packet in the front end's order; returns its expected outputs.

        during: actions while the packet runs, ("W", address, data) or ("cfg_reset",).
        abort: write CTRL.ABORT once the wideband lane waits at a mark.
        """
        result = {"acq": [], "rot": [], "est": [], "rsmp": [], "responses": [], "waited_at": None}

        for samples in primary:
            result["acq"].extend(self.push_primary(samples))
        result["acq_trace"] = dict(self.acquisition.trace)

        for flags, bin_values in bins:
            first = flags & 1
            kind = (flags >> 1) & 3
            polarity = (flags >> 3) & 1
            word = self.push_bin(first, kind, polarity, bin_values)
            if word is not None:
                result["rsmp"].append(word % (1 << 24))
        result["pilot_history"] = list(self.pilot.history)

        for action in during:
            if action[0] == "W":
                result["responses"].append(self.write_register(action[1], action[2]))
            elif action[0] == "cfg_reset":
                self.cfg_reset()

        if reads:
            for word in reads:
                result["est"].append(self.read_estimates(word))

        for index, (flags, samples) in enumerate(wideband):
            out = self.push_wideband(flags, samples)
            if out is None:
                result["waited_at"] = index
                break
            rotated, mark = out
            result["rot"].append((mark, rotated))

        if result["waited_at"] is not None:
            assert abort, "wideband lane waits at sample %d (%s)" % (result["waited_at"], self.waiting)
            self.write_register(0x004, self.config[0x004] | 2)

            # the waiting mark was accepted; after the abort it leaves outside a packet
            flags, samples = wideband[result["waited_at"]]
            rotated, mark = self.push_wideband(flags, samples)
            result["rot"].append((mark, rotated))
        return result

    def end_registers(self):
        names = ["STATUS", "ACQ_FREQ", "ACQ_TIMING", "PHASE", "SLOPE"]
        return [(ADDRESS[name], self.read_register(ADDRESS[name])) for name in names]
