#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_cases.py  bench case vectors from the reference model
# ------------------------------------------------------------------

import argparse
import copy
import os
import shutil
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import whipbird_model as wm  # noqa: E402

PRIMARY_RATE = 20e6
WIDEBAND_RATE = 320e6
STEPS = float(wm.TURN)

# ANGLE error on pilot sums of about 2^16 to 2^18, in phase steps
PILOT_TOLERANCE = 32

CASES = ["workload", "rst_core", "rst_cfg", "stalls", "collisions", "axi",
         "phase", "streams", "polarity", "sram", "abort", "reset_axi", "end_edge", "read_train", "retrain_data", "detect_end", "short_reset", "retrain_queue",
         "retrain_train"]

# Legacy training fields, subcarriers -26..26
LEGACY_STF = [0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0,
              0, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0]
LEGACY_LTF = [1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
              0, 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1]


# ------------------------------------------------------------------
# Signal building blocks
# ------------------------------------------------------------------

def legacy_symbol(values, scale):
    spectrum = np.zeros(64, complex)
    for index, value in enumerate(values):
        spectrum[(index - 26) % 64] = value * scale
    return np.fft.ifft(spectrum) * 64


def legacy_stf_period():
    return legacy_symbol(LEGACY_STF, (1 + 1j) * np.sqrt(13 / 6))[:16]


def legacy_ltf():
    return legacy_symbol(LEGACY_LTF, 1.0)


def unit_rms(x):
    return x / np.sqrt(np.mean(np.abs(x) ** 2))


def noise(rng, count, sigma):
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)


def noise_samples(rng, count, sigma):
    streams = [quantize(noise(rng, count, sigma), 12) for _ in range(2)]
    return list(zip(streams[0], streams[1]))


def quantize(x, bits):
    limit = 1 << (bits - 1)
    re = np.clip(np.floor(x.real + 0.5), -limit, limit - 1).astype(int)
    im = np.clip(np.floor(x.imag + 0.5), -limit, limit - 1).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def steps_per_sample(frequency, rate):
    return frequency / rate * STEPS


def carrier(count, step, start=0):
    t = np.arange(count) + start
    return np.exp(2j * np.pi * step * t / STEPS)


# ------------------------------------------------------------------
# Packet pieces
# ------------------------------------------------------------------

def primary_packet(rng, spec):
    """Primary samples of both antennas: noise, STF, GI2 and LTF, data, noise."""
    stf = np.tile(legacy_stf_period(), spec.get("stf_periods", 10))
    ltf = legacy_ltf()
    parts = [np.zeros(spec["lead"], complex), stf]
    if spec.get("long_training", True):
        parts += [ltf[32:], ltf, ltf]
        data = rng.standard_normal(spec["data"]) + 1j * rng.standard_normal(spec["data"])
        parts.append(data / np.sqrt(2))
    parts.append(np.zeros(spec["tail"], complex))
    burst = np.concatenate(parts[1:-1])
    signal = np.concatenate([parts[0], unit_rms(burst) * spec["amplitude"], parts[-1]])
    step = steps_per_sample(spec["cfo_hz"], PRIMARY_RATE)
    rotation = carrier(len(signal), step)
    streams = []
    for gain in spec["gains"]:
        x = signal * gain * rotation + noise(rng, len(signal), spec["noise"])
        if "interference" in spec:
            first, count, sigma = spec["interference"]
            x[first:first + count] += noise(rng, count, sigma)
        streams.append(quantize(x, 12))
    return list(zip(streams[0], streams[1]))


def channel(rng, taps, scale):
    """Frequency response over the 2048 estimate words, per antenna and stream."""
    tones = 2 * np.arange(wm.WORDS) - 2048
    response = np.zeros((2, 2, wm.WORDS), complex)
    for a in range(2):
        for s in range(2):
            delays = np.sort(rng.uniform(0, 60, taps))
            gains = (rng.standard_normal(taps) + 1j * rng.standard_normal(taps)) * np.exp(-delays / 30)
            for delay, gain in zip(delays, gains):
                response[a, s] += gain * np.exp(-2j * np.pi * tones * delay / 4096)
    peak = np.max(np.abs(response[:, 0]) + np.abs(response[:, 1]))
    return response / peak * scale


def occupied(config):
    words = np.arange(wm.WORDS)
    inside = (words >= config.band_lo) & (words <= config.band_hi)
    gap = (words >= config.dc_lo) & (words <= config.dc_hi)
    return inside & ~gap


def training_bins(rng, response, sigma):
    """Both training symbols, sign applied, as bin lines."""
    signs = np.array(wm.TRAINING_SIGNS)
    h0 = response[:, 0]
    h1 = response[:, 1]
    lines = []
    for symbol, values in enumerate([h0 + h1, h1 - h0]):
        per_antenna = []
        for a in range(2):
            y = signs * values[a] + noise(rng, wm.WORDS, sigma)
            per_antenna.append(quantize(y, 16))
        for k in range(wm.WORDS):
            first = 1 if k == 0 else 0
            flags = (symbol << 1) | first
            lines.append((flags, [per_antenna[0][k], per_antenna[1][k]]))
    return lines


def polarity_sequence(count, start):
    return [1 if value < 0 else 0 for value in wm.scrambler_signs(start + count)[start:]]


def pilot_bins(rng, response, config, polarity, phase, slope, sigma):
    """One data symbol: 64 pilot bins per antenna with a phase error."""
    words = np.array(config.pilot_words)
    positions = words - 1024
    sign = np.where(np.array(config.pilot_signs) ^ polarity, -1.0, 1.0)
    rotation = np.exp(2j * np.pi * (phase + slope * positions) / STEPS)
    per_antenna = []
    for a in range(2):
        e = response[a, 0, words] + response[a, 1, words]
        b = sign * e * rotation + noise(rng, wm.PILOTS, sigma)
        per_antenna.append(quantize(b, 16))
    # polarity is driven with bin_first only
    lines = [(0x4 | (polarity << 3) | 0x1, [per_antenna[0][0], per_antenna[1][0]])]
    for j in range(1, wm.PILOTS):
        lines.append((0x4, [per_antenna[0][j], per_antenna[1][j]]))
    return lines


def wideband_samples(rng, spec, frequency):
    """Idle samples, two training symbols and the data symbols, with marks."""
    length = spec["symbol_length"]
    symbols = spec["data_symbols"] if spec["wideband_symbols"] is None else spec["wideband_symbols"]
    total = spec["idle"] + (2 + symbols) * length
    if spec["wait_at_mark"] is not None:
        total = spec["idle"] + (2 + spec["wait_at_mark"]) * length + 1
    data = noise(rng, total, spec["wb_amplitude"]) * carrier(total, frequency)
    streams = [quantize(data * gain + noise(rng, total, 6), 12) for gain in spec["wb_gains"]]
    lines = []
    for t in range(total):
        flags = 0
        offset = t - spec["idle"]
        if offset >= 0 and offset % length == 0:
            flags = 0x1 if offset // length < 2 else 0x3
        lines.append([flags, [streams[0][t], streams[1][t]]])
    if spec["wait_at_mark"] is None:
        lines[-1][0] |= 0x4
    return [(flags, samples) for flags, samples in lines]


# a bin out of order, dropped by the block
STRAY_BIN = [(1000, -1000), (-1000, 1000)]


def linear_channel(coefficients):
    """Stream responses I0 + dI*k + j*(Q0 + dQ*k), exact integers."""
    k = np.arange(wm.WORDS)
    response = np.zeros((2, 2, wm.WORDS), complex)
    for (a, s), (i0, di, q0, dq) in coefficients.items():
        response[a, s] = (i0 + di * k) + 1j * (q0 + dq * k)
    return response


# ------------------------------------------------------------------
# Packet builder
# ------------------------------------------------------------------

DEFAULT_PACKET = {
    "primary": None,
    "symbol_length": 64,
    "idle": 16,
    "data_symbols": 8,
    "wb_amplitude": 450,
    "wb_gains": [1.0, 0.7j],
    "channel": None,
    "channel_taps": 4,
    "channel_scale": 20000,
    "mask_guard": True,
    "training_noise": 12,
    "pilot_noise": 12,
    "common_phase": 0.0,
    "slope": (0.6, 0.25),
    "slopes": None,
    "stray": {},
    "training_stray": [],
    "residual": None,
    "wideband_frequency": "carrier",
    "polarity_start": 1,
    "reads": 128,
    "read_words": None,
    "training": True,
    "wait_at_mark": None,
    "during": (),
    "wideband_none": False,
    "samples": None,
    "last_pilots": None,
    "wideband_symbols": None,
    "wideband_lines": None,
}


class Packet:

    def __init__(self, **spec):
        self.spec = dict(DEFAULT_PACKET)
        self.spec.update(spec)
        self.inputs = {}
        self.outputs = {}


def build_packet(block, rng, packet):
    """Make the packet's inputs against a copy of the model, then run the model."""
    spec = packet.spec
    probe = copy.deepcopy(block)

    primary = []
    frequency = 0.0
    if spec["primary"] is not None:
        if spec["samples"] is not None:
            primary = list(spec["samples"])
        else:
            primary = primary_packet(rng, spec["primary"])
        frequency = steps_per_sample(spec["primary"]["cfo_hz"], WIDEBAND_RATE)
        for samples in primary:
            probe.push_primary(samples)
    locked = probe.acquisition.state == wm.ACQ_LOCKED
    frequency_word = wm.wrap20(probe.acquisition.frequency_word) if locked else 0
    residual = spec["residual"]
    if residual is None:
        residual = frequency - frequency_word
    if spec["wideband_frequency"] == "residual":
        frequency = frequency_word + residual

    # channel and training
    bins = []
    if spec["training"]:
        probe.start_packet()
        config = probe.packet_config()
        if spec["channel"] is not None:
            response = spec["channel"]
        else:
            response = channel(rng, spec["channel_taps"], spec["channel_scale"])
        if spec["mask_guard"]:
            response = response * occupied(config)
        bins = training_bins(rng, response, spec["training_noise"])
        for position, flags in sorted(spec["training_stray"], reverse=True):
            bins.insert(position, (flags, STRAY_BIN))
        for flags, values in bins:
            probe.push_bin(flags & 1, (flags >> 1) & 3, (flags >> 3) & 1, values)

        # data symbols, closed over the model's offsets
        length = spec["symbol_length"]
        training_middle = length - 0.5
        polarities = polarity_sequence(spec["data_symbols"], spec["polarity_start"])
        for m in range(spec["data_symbols"]):
            offset = probe.pilot.offset(m)
            middle = 2 * length + m * length + (length - 1) / 2
            phase = residual * (middle - training_middle) + spec["common_phase"] - offset
            if spec["slopes"] is not None:
                slope = spec["slopes"][m]
            else:
                slope = spec["slope"][0] + spec["slope"][1] * m
            symbol = pilot_bins(rng, response, config, polarities[m], phase, slope, spec["pilot_noise"])
            if m == spec["data_symbols"] - 1 and spec["last_pilots"] is not None:
                symbol = symbol[:spec["last_pilots"]]
            for position, flags in sorted(spec["stray"].get(m, []), reverse=True):
                symbol.insert(position, (flags, STRAY_BIN))
            for flags, values in symbol:
                probe.push_bin(flags & 1, (flags >> 1) & 3, (flags >> 3) & 1, values)
            bins += symbol

    reads = []
    if spec["reads"]:
        if spec["read_words"] is not None:
            reads = list(spec["read_words"])
        else:
            reads = [int(k) for k in rng.integers(0, wm.WORDS, spec["reads"])]

    if spec["wideband_lines"] is not None:
        wideband = list(spec["wideband_lines"])
    else:
        wideband = [] if spec["wideband_none"] else wideband_samples(rng, spec, frequency)

    # events of this packet alone
    events_before = block.events
    block.events = 0
    result = block.run_packet(primary, wideband, bins, reads, during=spec["during"],
                              abort=spec["wait_at_mark"] is not None)
    packet_events = block.events
    block.events |= events_before

    packet.inputs = {"pri": primary, "wb": wideband, "bin": bins, "rd": reads}
    packet.outputs = result
    packet.events = packet_events
    packet.registers = block.end_registers()
    packet.frequency = frequency
    packet.residual = residual
    return packet


# ------------------------------------------------------------------
# File writing
# ------------------------------------------------------------------

def hexs(value, bits):
    digits = (bits + 3) // 4
    return "%0*x" % (digits, value & ((1 << bits) - 1))


def sample_line(samples, bits):
    return " ".join(hexs(part, bits) for sample in samples for part in sample)


class CaseWriter:

    def __init__(self, name, root, taps, title):
        self.name = name
        self.folder = os.path.join(root, name)
        self.taps = taps
        self.title = title
        self.header = "# generated by tests/gen_cases.py from model/whipbird_model.py (TAPS %d), do not edit" % taps
        self.packets = []
        self.config = []
        self.keys = []

    def write(self):
        if os.path.isdir(self.folder):
            shutil.rmtree(self.folder)
        os.makedirs(self.folder)
        files = {name: [] for name in ["pri", "wb", "bin", "rd", "rot", "est", "acq", "rsmp"]}
        counts = []
        registers = []
        for index, packet in enumerate(self.packets):
            out = packet.outputs
            lines = {
                "pri": [sample_line(s, 12) for s in packet.inputs["pri"]],
                "wb": ["%x %s" % (f, sample_line(s, 12)) for f, s in packet.inputs["wb"]],
                "bin": ["%x %s" % (f, sample_line(s, 16)) for f, s in packet.inputs["bin"]],
                "rd": [hexs(k, 11) for k in packet.inputs["rd"]],
                "rot": ["%x %s" % (m, sample_line(s, 12)) for m, s in out["rot"]],
                "est": [" ".join(hexs(v, 18) for v in values) for values in out["est"]],
                "acq": [self.acq_line(kind, value) for kind, value in out["acq"]],
                "rsmp": [hexs(w, 24) for w in out["rsmp"]],
            }
            order = ["pri", "wb", "bin", "rd", "rot", "est", "acq", "rsmp"]
            counts.append(" ".join(str(len(lines[name])) for name in order))
            for name in order:
                files[name] += lines[name]
            if packet.compare_registers:
                registers += ["P %d R %03x %08x" % (index, address, value) for address, value in packet.registers]

        self.emit("packets.txt", ["# npri nwb nbin nrd nrot nest nacq nrsmp"] + counts)
        for name, lines in files.items():
            self.emit(name + ".hex", lines)
        self.emit("regs.hex", registers)
        self.emit("config.txt", self.config)
        self.emit("case.txt", ["title = " + self.title, "taps = %d" % self.taps,
                               "packets = %d" % len(self.packets)] + self.keys)
        return {name: len(lines) for name, lines in files.items()}

    @staticmethod
    def acq_line(kind, value):
        code = {"detect": 1, "timing": 2, "fail": 3}[kind]
        return "%d %04x" % (code, value if kind == "timing" else 0)

    def emit(self, filename, lines):
        with open(os.path.join(self.folder, filename), "w") as handle:
            handle.write(self.header + "\n")
            for line in lines:
                handle.write(line + "\n")


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

def primary_spec(rng, cfo_hz, gains=None, **extra):
    if gains is None:
        gains = [np.exp(2j * np.pi * rng.uniform()), 0.55 * np.exp(2j * np.pi * rng.uniform())]
    spec = {"lead": 150, "data": 300, "tail": 0, "amplitude": 400, "cfo_hz": cfo_hz,
            "gains": gains, "noise": 20}
    spec.update(extra)
    return spec


def exact_timing_min(case, spec, packet=None):
    """Set TIMING_MIN to the packet's own T(p*), which must still pass."""
    probe = copy.deepcopy(case.block)
    for samples in primary_packet(copy.deepcopy(case.rng), spec):
        probe.push_primary(samples)
    case.configure(0x01C, probe.acquisition.trace["score"], packet=packet)


def event_names(bits):
    return [name for name, bit in sorted(wm.EVENT_BITS.items(), key=lambda item: item[1]) if bits >> bit & 1]


class Case:

    def __init__(self, name, title, taps, seed, root):
        self.block = wm.Block(taps)
        self.rng = np.random.default_rng(seed)
        self.writer = CaseWriter(name, root, taps, title)

    def configure(self, address, data, packet=None):
        response = self.block.write_register(address, data)
        assert response == "OKAY"
        prefix = "" if packet is None else "P %d " % packet
        self.writer.config.append("%sW %03x %08x" % (prefix, address, data))

    def packet(self, compare_registers=True, certain_wait=False, rng=None, **spec):
        packet = build_packet(self.block, self.rng if rng is None else rng, Packet(**spec))
        packet.compare_registers = compare_registers
        index = len(self.writer.packets)
        self.writer.packets.append(packet)

        # WB_WAIT also depends on when the first training mark is offered
        names = [name for name in event_names(packet.events) if name != "WB_WAIT"]
        if certain_wait or packet.outputs["waited_at"] is not None:
            names.append("WB_WAIT")
        if compare_registers:
            self.key("events", "%d %s" % (index, " ".join(names)))
        return packet

    def key(self, name, value):
        self.writer.keys.append("%s = %s" % (name, value))

    def summary(self):
        lines = []
        for index, packet in enumerate(self.writer.packets):
            out = packet.outputs
            trace = out.get("acq_trace") or {}
            intercepts = [wm.wrap20(h["intercept"]) for h in out["pilot_history"]]
            slopes = [h["slope"] for h in out["pilot_history"]]
            lines.append("  packet %d: acq %s fw %s start %s score %s residual %.2f" % (
                index, out["acq"], trace.get("fw"), trace.get("start"), trace.get("score"), packet.residual))
            if intercepts:
                lines.append("    intercepts %s" % intercepts)
                lines.append("    slopes     %s" % slopes)
                lines.append("    rsmp       %s" % [wm.signed(w, 24) for w in out["rsmp"]])
        return lines


def case_workload(case):
    rng = case.rng
    for index, (cfo, length) in enumerate([(95e3, 64), (-130e3, 80), (40e3, 96)]):
        case.packet(primary=primary_spec(rng, cfo), symbol_length=length,
                    wb_gains=[1.0, 0.6 * np.exp(1j * (0.5 + index))], reads=128)


def case_rst_core(case):
    rng = case.rng
    case.packet(primary=primary_spec(rng, 70e3), compare_registers=False)
    case.key("reset_core_at_bin", "0 1000")
    case.key("compare_prefix", "0")
    case.block.core_reset()
    case.packet(primary=primary_spec(rng, -60e3))

    # Cut inside data symbol 1, with the NCO running and the wideband lane held at a mark, so the NCO
    # and pilot tracking hold state that only the reset clears.
    case.packet(primary=primary_spec(rng, 95e3), compare_registers=False)
    case.key("reset_core_at_bin", "2 %d" % (2 * wm.WORDS + wm.PILOTS + 20))
    case.key("compare_prefix", "2")
    case.block.core_reset()
    case.packet(primary=primary_spec(rng, -110e3))


def case_rst_cfg(case):
    rng = case.rng
    changed = [(0x014, 0x00001850), (0x018, 24), (0x020, 0x00C001C0), (0x024, 0x00000060),
               (0x028, 0x07F00010), (0x02C, 0x040403FC), (0x034, 0x00200800), (0x038, 3), (0x010, 0xFF)]
    for address, data in changed:
        case.configure(address, data)
    spec = primary_spec(rng, 110e3)
    exact_timing_min(case, spec)
    case.packet(primary=spec, during=[("cfg_reset",)])
    case.key("reset_cfg_at_data_symbol", "0 2")
    case.packet(primary=primary_spec(rng, -85e3))

    # Every register away from its reset value, detection disabled, so the packet starts at its first
    # training bin (NO_LOCK). The reset comes while no AXI write is open, and packet 3 must then run
    # on reset values with detection enabled again.
    changed = [(0x004, 0), (0x010, 0x7E), (0x014, 0x00001A70), (0x018, 40), (0x01C, 150), (0x020, 0x00E00180),
               (0x024, 0x03F00020), (0x028, 0x07E80020), (0x02C, 0x041003F0), (0x030, 196000),
               (0x034, 0x01000200), (0x038, 1)]
    for address, data in changed:
        assert data != wm.REGISTERS[address][3]
        case.configure(address, data, packet=2)
    case.packet(primary=primary_spec(rng, 65e3), during=[("cfg_reset",)])
    assert case.writer.packets[2].outputs["acq"] == []
    assert case.writer.packets[2].events >> wm.EVENT_BITS["NO_LOCK"] & 1
    case.key("reset_cfg_at_data_symbol", "2 3")
    case.packet(primary=primary_spec(rng, 120e3))


def case_stalls(case):
    rng = case.rng
    case.key("gaps", "random")
    spec = primary_spec(rng, 55e3)
    exact_timing_min(case, spec)
    case.packet(primary=spec, certain_wait=True)
    case.key("hold_bins", "0 1 2000")
    spec = primary_spec(rng, -120e3)
    exact_timing_min(case, spec, packet=1)
    case.packet(primary=spec, symbol_length=48, certain_wait=True)
    case.key("hold_bins", "1 3 2000")


def irregular_pilots():
    return [(40 + 31 * j + (j % 3)) | ((1 if j % 4 == 3 else 0) << 16) for j in range(wm.PILOTS)]


def case_collisions(case):
    rng = case.rng
    table = irregular_pilots()
    for j, entry in enumerate(table):
        case.configure(wm.PILOT_BASE + 4 * j, entry)
    case.configure(0x030, wm.pilot_recip(table))
    writes = [(0x020, 0x01000140), (0x024, 0x00000060), (0x038, 1)]
    case.packet(primary=primary_spec(rng, 75e3), reads=256,
                during=[("W", address, data) for address, data in writes] + [("W", 0x404, 0x00010100)])
    assert case.writer.packets[0].outputs["responses"] == ["OKAY"] * 3 + ["SLVERR"]
    for address, data in writes:
        case.key("write_during_packet", "0 %03x %08x" % (address, data))
    case.key("pilot_write_during_packet", "0 404 00010100")
    case.key("reads_back_to_back", "0")
    case.packet(primary=primary_spec(rng, -45e3), reads=256)
    case.key("reads_back_to_back", "1")


def case_axi(case):
    rng = case.rng
    # LENGTH 33 puts the first long training symbol at p = 192, the end of the timing search, so a
    # detection even one sample early would move it out of reach
    case.configure(0x014, 0x00002164)
    case.packet(primary=primary_spec(rng, 100e3, lead=0, stf_periods=14), training=False, data_symbols=0,
                symbol_length=32, idle=8, reads=0)
    trace = case.writer.packets[0].outputs["acq_trace"]
    assert trace["start"] == 192, trace["start"]

    # Weak packets (60 LSB over 10 LSB of noise) whose detection sample leaves the first long
    # training symbol at p = 192, or one past the search at p = 193. A detection one sample early
    # fails the first, one sample late finds the second. Each packet draws from its own seed,
    # because its edge depends on the draw.
    for seed, cfo, detect, position in [(1, -80e3, 0x00002564, 192), (30, -120e3, 0x00002664, 193)]:
        edge_packet(case, seed, cfo, detect, position)

    # Interference over the first long training symbol, so the scan peaks on the second and the
    # timing steps back to the first
    rng = np.random.default_rng(1)
    first = 150 + 16 * 9 + 32
    case.configure(0x014, 0x00002064, packet=len(case.writer.packets))
    spec = primary_spec(rng, -80e3, stf_periods=9, interference=(first, 64, 200))
    packet = case.packet(rng=rng, primary=spec, training=False, data_symbols=0, symbol_length=32, idle=8,
                         reads=0)
    trace = packet.outputs["acq_trace"]
    assert trace["p1"] == trace["start"] + 64, (trace["p1"], trace["start"])
    assert trace["scores"][trace["start"]] < trace["scores"][trace["p1"]]

    detection_disabled(case)
    full_scale_packet(case)

    # FW one step of ff below a rounding edge. The seed was picked with a copy of the model whose
    # acquisition table has bit 1 of every cosine inverted, which moves this packet's FW by one.
    rng = np.random.default_rng(44)
    packet = case.packet(rng=rng, primary=primary_spec(rng, 110e3), training=False, data_symbols=0,
                         symbol_length=32, idle=8, reads=0)
    trace = packet.outputs["acq_trace"]
    assert (trace["fc"] + trace["ff"]) % 16 == 7, trace


def detection_disabled(case):
    """CTRL.DET_EN at 0 through a whole packet and the start of the next training field."""
    rng = np.random.default_rng(7)
    ended = primary_packet(rng, primary_spec(rng, 60e3, lead=100, tail=60))
    spec = primary_spec(rng, 40e3, lead=0)
    following = primary_packet(rng, spec)
    cut = 112

    # with detection enabled the first packet would be found
    probe = copy.deepcopy(case.block)
    assert any(kind == "detect" for samples in ended for kind, _ in probe.push_primary(samples))

    first = len(case.writer.packets)
    case.configure(0x004, 0, packet=first)
    packet = case.packet(primary=spec, samples=ended + following[:cut], training=False, data_symbols=0, reads=0,
                         wideband_none=True)
    assert packet.outputs["acq"] == []
    assert case.block.acquisition.state == wm.ACQ_SEARCH

    # The sums ran on, so the packet is detected on its 32nd sample. A search started at the packet
    # would see only 48 samples of the training field and find nothing.
    probe = copy.deepcopy(case.block)
    probe.acquisition.restart()
    assert not any(probe.push_primary(samples) for samples in following[cut:])
    case.configure(0x004, 1, packet=first + 1)
    start = case.block.count
    packet = case.packet(primary=spec, samples=following[cut:], training=False, data_symbols=0, symbol_length=32,
                         idle=8, reads=0)
    detected = packet.outputs["acq"][0][1]
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "timing"]
    assert detected - start == 31, detected - start


def full_scale_packet(case):
    """Clipped samples whose coarse-corrected values saturate in the fine pass."""
    rng = np.random.default_rng(12)
    spec = primary_spec(rng, 90e3, amplitude=2000)
    start = case.block.count
    packet = case.packet(rng=rng, primary=spec, training=False, data_symbols=0, symbol_length=32, idle=8,
                         reads=0)
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "timing"]
    trace = packet.outputs["acq_trace"]
    detected = packet.outputs["acq"][0][1] - start
    captured = packet.inputs["pri"][detected + 1:detected + 1 + wm.CAPTURE]
    over = 0
    for k, samples in enumerate(captured):
        c, s = wm.rot_coefficients(trace["fc"] * k)
        for xi, xq in samples:
            over += max(wm.rnd(xi * c + xq * s, 13), wm.rnd(xq * c - xi * s, 13)) > 2047
    assert over > 0, over


def edge_packet(case, seed, cfo, detect, position):
    rng = np.random.default_rng(seed)
    case.configure(0x014, detect, packet=len(case.writer.packets))
    spec = primary_spec(rng, cfo, amplitude=60, noise=10, stf_periods=14)
    start = case.block.count
    if position < wm.TIMING_SPAN:
        packet = case.packet(rng=rng, primary=spec, training=False, data_symbols=0, symbol_length=32, idle=8,
                             reads=0)
        assert packet.outputs["acq_trace"]["start"] == position
    else:
        packet = case.packet(rng=rng, primary=spec, training=False, data_symbols=0, reads=0, wideband_none=True)
        assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "fail"]
    detected = (packet.outputs["acq"][0][1] - start) % (1 << 16)
    assert spec["lead"] + 16 * 14 + 32 - detected - 1 == position, detected


def case_phase(case):
    rng = case.rng
    common = 0.1 * STEPS
    case.packet(primary=primary_spec(rng, 65e3), symbol_length=96, data_symbols=12, residual=0.0,
                common_phase=common, slope=(0.0, 0.0), pilot_noise=0, training_noise=0)
    intercepts = [wm.wrap20(h["intercept"]) for h in case.writer.packets[0].outputs["pilot_history"]]
    assert abs(intercepts[0] - common) <= PILOT_TOLERANCE, intercepts
    assert all(abs(i) <= PILOT_TOLERANCE for i in intercepts[2:]), intercepts
    case.key("phase_zero", "0 2 %d" % PILOT_TOLERANCE)

    case.packet(primary=primary_spec(rng, -90e3), symbol_length=96, data_symbols=12, residual=0.5,
                wideband_frequency="residual", slope=(0.0, 0.0), pilot_noise=0, training_noise=0)
    intercepts = [abs(wm.wrap20(h["intercept"])) for h in case.writer.packets[1].outputs["pilot_history"]]
    assert max(intercepts[2:]) <= 2 * 48 + PILOT_TOLERANCE, intercepts
    assert max(intercepts[8:]) <= PILOT_TOLERANCE, intercepts
    case.key("phase_bound", "1 2 %d" % (2 * 48 + PILOT_TOLERANCE))
    case.key("phase_zero", "1 8 %d" % PILOT_TOLERANCE)

    # a steep pilot slope drives the resampler integrator into both limits, and with a small K0
    # the word lands just above the negative limit
    case.configure(0x034, (32767 << 16) | (-5 & 0xFFFF), packet=2)
    case.packet(primary=primary_spec(rng, 45e3), symbol_length=48, data_symbols=17,
                slopes=[14000] * 5 + [-14000] * 12)
    words = [wm.signed(w, 24) for w in case.writer.packets[2].outputs["rsmp"]]
    assert max(words) > (1 << 23) - 1024, words
    assert any(-(1 << 23) < w < -(1 << 23) + 512 for w in words), words


def case_streams(case):
    # unity gain for every TAPS, so a linear channel passes unchanged
    case.configure(0x020, 0x010101FE)
    case.configure(0x024, 0x00000000)
    one_stream = {(0, 0): (-6000, 6, 4000, -4), (0, 1): (0, 0, 0, 0),
                  (1, 0): (3000, -2, 5000, -3), (1, 1): (0, 0, 0, 0)}
    case.packet(channel=linear_channel(one_stream), mask_guard=False, training_noise=0,
                pilot_noise=4, reads=128)
    for (a, s), (i0, di, q0, dq) in sorted(one_stream.items()):
        case.key("hand_estimate", "0 %d %d %d %d %d %d" % (a, s, i0, di, q0, dq))
    check_hand(case.writer.packets[0], one_stream)

    base = {0: (5000, -2, 1000, 3), 1: (-2500, 1, 4000, -1)}
    two_streams = {}
    for a, (i0, di, q0, dq) in base.items():
        two_streams[(a, 0)] = (i0, di, q0, dq)
        two_streams[(a, 1)] = (-q0, -dq, i0, di)
    case.packet(primary=primary_spec(case.rng, 80e3), channel=linear_channel(two_streams), mask_guard=False,
                training_noise=0, pilot_noise=0, residual=0.0, slope=(0.0, 0.0), reads=128)
    for (a, s), (i0, di, q0, dq) in sorted(two_streams.items()):
        case.key("hand_estimate", "1 %d %d %d %d %d %d" % (a, s, i0, di, q0, dq))
    check_hand(case.writer.packets[1], two_streams)
    # a derotation by H(a,0) alone would read 1/8 turn here
    history = case.writer.packets[1].outputs["pilot_history"]
    assert all(abs(wm.wrap20(h["intercept"])) <= PILOT_TOLERANCE for h in history), history
    assert all(abs(h["slope"]) <= 2 for h in history), history
    case.key("small_correction", "1 %d 2" % PILOT_TOLERANCE)


def check_hand(packet, streams):
    for word, values in zip(packet.inputs["rd"], packet.outputs["est"]):
        expected = []
        for a in range(2):
            for s in range(2):
                i0, di, q0, dq = streams[(a, s)]
                expected += [i0 + di * word, q0 + dq * word]
        assert values == expected, (word, values, expected)


def case_polarity(case):
    rng = case.rng
    for index, start in enumerate([1, 4]):
        spec = primary_spec(rng, 60e3 + 50e3 * index)
        if index == 1:
            exact_timing_min(case, spec, packet=1)
        case.packet(primary=spec, polarity_start=start)
        history = case.writer.packets[index].outputs["pilot_history"]
        assert all(abs(wm.wrap20(h["intercept"])) < wm.TURN // 16 for h in history)
        case.key("polarity_start", "%d %d" % (index, start))


def case_sram(case):
    rng = case.rng
    words = [int(k) for k in rng.integers(0, wm.WORDS, 160)] + list(range(1012, 1044))

    # Between them the two coefficient sets use every bit of c0 and c1. DC_GAP of packet 1 is
    # 1016..1032, whose HI has a bit that the reset value leaves clear, and the reads cover its edges.
    case.configure(0x020, 0x01FF0380)
    case.packet(primary=primary_spec(rng, 120e3), read_words=words, channel_scale=24000)
    case.configure(0x020, 0x03FF01FF, packet=1)
    case.configure(0x02C, 0x040803F8, packet=1)
    case.packet(primary=primary_spec(rng, -35e3), read_words=words, channel_scale=9000)
    first = case.writer.packets[0].outputs["est"]
    second = case.writer.packets[1].outputs["est"]
    assert sum(a != b for a, b in zip(first, second)) == len(words)


def case_abort(case):
    rng = case.rng
    case.packet(primary=primary_spec(rng, 50e3, lead=120, stf_periods=15, long_training=False, tail=250),
                training=False, data_symbols=0, reads=0, wideband_none=True)
    assert [kind for kind, _ in case.writer.packets[0].outputs["acq"]] == ["detect", "fail"]
    case.key("false_detection", "0")

    # a data bin_first inside the first training symbol, the only stray of the packet
    case.packet(primary=primary_spec(rng, -70e3), data_symbols=0, wait_at_mark=2, reads=64,
                training_stray=[(1000, 0x5)])
    packet = case.writer.packets[1]
    assert packet.outputs["waited_at"] == len(packet.inputs["wb"]) - 1
    case.key("abort", "1")

    spec = primary_spec(rng, 130e3)
    exact_timing_min(case, spec, packet=2)

    # stray bins: kind 3 in training, and in data an early bin_first, kind 0 and kind 3 inside a
    # symbol, and a missing bin_first
    stray = {2: [(20, 0x5)], 3: [(10, 0x0)], 4: [(40, 0x6)], 6: [(0, 0x4)]}
    case.packet(primary=spec, stray=stray, training_stray=[(3000, 0x6)])
    assert [kind for kind, _ in case.writer.packets[2].outputs["acq"]] == ["detect", "timing"]
    assert case.writer.packets[2].events >> wm.EVENT_BITS["BIN_ORDER"] & 1

    # The packet ends inside its last data symbol after 62 pilots, while the reads of its first pilots
    # are still in the pilot pipeline. Its fit never starts, so no offset comes for a later mark.
    packet = case.packet(data_symbols=3, wideband_symbols=3, last_pilots=62, reads=0)
    assert len(packet.outputs["rsmp"]) == 2


def case_reset_axi(case):
    rng = case.rng
    case.packet(primary=primary_spec(rng, 100e3), training=False, data_symbols=0, symbol_length=32,
                idle=8, reads=0)
    case.key("reset_core_after_packet", "0")
    case.block.core_reset()
    case.packet(primary=primary_spec(rng, -100e3), training=False, data_symbols=0, symbol_length=32,
                idle=8, reads=0)

    # every configuration register but CTRL, and the pilot table, away from its reset value
    table = irregular_pilots()
    changed = [(0x010, 0x85), (0x014, 0x00001C50), (0x018, 24), (0x01C, 200), (0x020, 0x00C001C0),
               (0x024, 0x00000060), (0x028, 0x07F00010), (0x02C, 0x040403FC), (0x030, wm.pilot_recip(table)),
               (0x034, 0x00200800), (0x038, 3)]
    for address, data in changed:
        case.configure(address, data, packet=2)
    for j, entry in enumerate(table):
        case.configure(wm.PILOT_BASE + 4 * j, entry, packet=2)
    case.packet(primary=primary_spec(rng, 85e3))
    status = dict(case.writer.packets[2].registers)
    assert all(status[wm.ADDRESS[name]] != 0 for name in ["ACQ_FREQ", "ACQ_TIMING", "PHASE", "SLOPE"])

    # Core resets with the lanes idle. Packet 3 reads the status registers at their reset values and
    # leaves the search running, so that packet 4 needs the search cleared by the reset.
    case.key("reset_core_after_packet", "2")
    case.block.core_reset()
    case.packet(primary=primary_spec(rng, 0.0), samples=noise_samples(rng, 200, 20), training=False,
                data_symbols=0, reads=0, wideband_none=True)
    assert case.writer.packets[3].outputs["acq"] == []
    assert all(value == 0 for _, value in case.writer.packets[3].registers)

    # The default pilot table is back. The training field starts at the first sample of the search,
    # and LENGTH 33 puts the first long training symbol at p = 192 as in axi.
    case.key("reset_core_after_packet", "3")
    case.block.core_reset()
    case.configure(0x014, 0x00002164, packet=4)
    case.configure(0x030, wm.REGISTERS[0x030][3], packet=4)
    case.packet(primary=primary_spec(rng, -70e3, lead=0, stf_periods=14))
    trace = case.writer.packets[4].outputs["acq_trace"]
    assert trace["start"] == 192, trace["start"]


# ------------------------------------------------------------------
# Packet ends and restarts against the next transfer
# ------------------------------------------------------------------

def lone_end(rng):
    return [(0x4, noise_samples(rng, 1, 450)[0])]


def follow_packet(case, first, second, delays):
    """Packet second offered behind the wb_end transfer of first, as one bench packet."""
    merged = Packet(**first.spec)
    merged.inputs = {lane: first.inputs[lane] + second.inputs[lane] for lane in first.inputs}
    merged.outputs = dict(second.outputs)
    for stream in ["acq", "rot", "est", "rsmp", "pilot_history"]:
        merged.outputs[stream] = first.outputs[stream] + second.outputs[stream]
    merged.outputs["acq_trace"] = first.outputs["acq_trace"] or second.outputs["acq_trace"]
    merged.outputs["waited_at"] = None
    merged.events = first.events | second.events
    merged.registers = second.registers
    merged.compare_registers = True
    merged.frequency = second.frequency
    merged.residual = second.residual

    index = len(case.writer.packets)
    case.writer.packets.append(merged)
    names = [name for name in event_names(merged.events) if name != "WB_WAIT"]
    case.key("events", "%d %s" % (index, " ".join(names)))
    counts = [len(first.inputs[lane]) for lane in ["pri", "wb", "bin", "rd"]]
    counts += [len(first.outputs[stream]) for stream in ["rot", "est", "acq", "rsmp"]]
    case.key("end_follow", "%d %s %s" % (index, " ".join(str(n) for n in counts),
                                         " ".join(str(d) for d in delays)))
    return merged


def locked_packet(case, rng, cfo):
    packet = build_packet(case.block, rng, Packet(primary=primary_spec(rng, cfo), training=False, data_symbols=1,
                                                  symbol_length=32, idle=8, reads=0))
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "timing"]
    assert packet.inputs["wb"][-1][0] == 0x4, packet.inputs["wb"][-1]
    return packet


def case_end_edge(case):
    rng = case.rng

    # Estimator in data, then the next training and reads from E+1 to E+3. The delays are edges after E
    # for the pri, wb, bin and rd lanes.
    for bin_delay, read_delay in [(1, 1), (2, 2), (3, 1), (3, 2)]:
        first = build_packet(case.block, rng, Packet(data_symbols=1, reads=16, wideband_lines=lone_end(rng)))
        second = build_packet(case.block, rng, Packet(data_symbols=1, reads=32, wideband_lines=lone_end(rng)))
        assert list(first.outputs["rot"][0][1]) == list(first.inputs["wb"][0][1])
        follow_packet(case, first, second, [1, 1, bin_delay, read_delay])

    # A locked packet, then a training mark with no primary samples at E+1 or E+2
    for mark_delay in [1, 2]:
        first = locked_packet(case, rng, 160e3)
        assert first.outputs["acq_trace"]["fw"] != 0
        lines = wideband_samples(rng, dict(DEFAULT_PACKET, symbol_length=16, idle=0, data_symbols=1), 0.0)
        lines[1] = (lines[1][0], [(1640, -1174), lines[1][1][1]])
        second = build_packet(case.block, rng, Packet(training=False, data_symbols=0, reads=0,
                                                      wideband_lines=lines))
        assert [list(samples) for _, samples in second.outputs["rot"]] == [list(samples) for _, samples in lines]
        assert second.events >> wm.EVENT_BITS["NO_LOCK"] & 1
        follow_packet(case, first, second, [1, mark_delay, 1, 1])

    # A locked packet, then primary samples from E+1 or E+2. The reset LENGTH of 32 places the long
    # training symbol of the second packet at p = 193, one past the timing search, so it fails. A search
    # that starts one or two samples late finds it.
    for sample_delay in [1, 2]:
        first = locked_packet(case, rng, -95e3)
        spec = primary_spec(rng, 70e3, lead=0, stf_periods=14)
        samples = primary_packet(rng, spec)
        for late in [1, 2]:
            probe = copy.deepcopy(case.block)
            probe.count = (probe.count + late) % (1 << 16)
            outcome = [kind for pair in samples[late:] for kind, _ in probe.push_primary(pair)]
            assert outcome == ["detect", "timing"], (late, outcome)
        start = case.block.count
        second = build_packet(case.block, rng, Packet(primary=spec, samples=samples, training=False,
                                                      data_symbols=0, reads=0, wideband_none=True))
        assert [kind for kind, _ in second.outputs["acq"]] == ["detect", "fail"]
        detected = (second.outputs["acq"][0][1] - start) % (1 << 16)
        assert detected == 31 + 31, detected
        follow_packet(case, first, second, [sample_delay, 1, 1, 1])


def case_read_train(case):
    rng = case.rng
    block = case.block
    # The new training's first bin meets the last read of the group, or comes one edge after it. With
    # during set, a second data symbol of 16 pilots, whose fit never starts, holds the group back with
    # its pilot reads, and the new training follows its last pilot.
    for group, trigger, during in [(8, 7, 0), (8, 8, 0), (2, 2, 1), (6, 6, 4)]:
        config = block.packet_config()
        responses = [channel(rng, 4, 20000) * occupied(config) for _ in range(2)]
        polarities = polarity_sequence(2, 1)
        bins = training_bins(rng, responses[0], 12)
        bins += pilot_bins(rng, responses[0], config, polarities[0], 0.0, 0.6, 12)
        if during:
            bins += pilot_bins(rng, responses[0], config, polarities[1], 0.0, 0.6, 12)[:16]
        restart = training_bins(rng, responses[1], 12)
        inside = np.flatnonzero(occupied(config))
        before = [int(k) for k in rng.choice(inside, group, replace=False)]
        # the group's words are read again from the new training
        after = [int(k) for k in rng.integers(0, wm.WORDS, 32)] + before
        wideband = lone_end(rng)

        events_before = block.events
        block.events = 0
        result = {"acq": [], "rot": [], "est": [], "rsmp": [], "responses": [], "waited_at": None, "acq_trace": {}}
        for flags, values in bins:
            word = block.push_bin(flags & 1, (flags >> 1) & 3, (flags >> 3) & 1, values)
            if word is not None:
                result["rsmp"].append(word % (1 << 24))
        result["pilot_history"] = list(block.pilot.history)
        result["est"] += [block.read_estimates(k) for k in before]
        for flags, values in restart:
            block.push_bin(flags & 1, (flags >> 1) & 3, (flags >> 3) & 1, values)
        result["est"] += [block.read_estimates(k) for k in after]
        rotated, mark = block.push_wideband(*wideband[0])
        result["rot"].append((mark, rotated))
        assert list(rotated) == list(wideband[0][1])
        assert all(a != b for a, b in zip(result["est"][:group], result["est"][-group:]))

        packet = Packet(data_symbols=1)
        packet.inputs = {"pri": [], "wb": wideband, "bin": bins + restart, "rd": before + after}
        packet.outputs = result
        packet.events = block.events
        block.events |= events_before
        packet.registers = block.end_registers()
        packet.compare_registers = True
        packet.frequency = 0.0
        packet.residual = 0.0
        index = len(case.writer.packets)
        case.writer.packets.append(packet)
        case.key("events", "%d %s" % (index, " ".join(event_names(packet.events))))
        case.key("train_in_reads", "%d %d %d %d" % (index, group, trigger, during))
# New training in data
# ------------------------------------------------------------------

class RetrainBuilder:
    """One packet with a new training in data, run through the model in lockstep order.

    The front end gives each data symbol as its mark and samples, then its pilot bins, and
    every step waits for the one before. Each step becomes a stage key of the packet.
    """

    def __init__(self, block, rng, spec):
        self.block = block
        self.rng = rng
        self.spec = spec
        self.inputs = {"pri": [], "wb": [], "bin": [], "rd": []}
        self.outputs = {"acq": [], "rot": [], "est": [], "rsmp": [], "waited_at": None}
        self.history = []
        self.stages = []
        self.mark_offsets = []
        self.position = {"wb": 0, "bin": 0, "rd": 0}
        self.data_marks = []
        self.held_number = None
        self.in_flight_at = None

    # wideband lines of the whole packet, marks placed by symbol
    def wideband(self, frequency):
        spec = self.spec
        length = spec["symbol_length"]
        symbols = ["T", "T"] + ["D"] * spec["before"]
        if spec["wideband_training"]:
            symbols += ["T", "T"]
        symbols += ["D"] * spec["after"]
        total = spec["idle"] + len(symbols) * length
        data = noise(self.rng, total, 450) * carrier(total, frequency)
        streams = [quantize(data * gain + noise(self.rng, total, 6), 12) for gain in [1.0, 0.7j]]
        lines = [[0, [streams[0][t], streams[1][t]]] for t in range(total)]
        for index, kind in enumerate(symbols):
            line = spec["idle"] + index * length
            lines[line][0] = 0x3 if kind == "D" else 0x1
            if kind == "D":
                self.data_marks.append(line)
        lines[-1][0] |= 0x4
        return [(flags, samples) for flags, samples in lines]

    def push_wideband(self, stop):
        """Lines up to stop, or up to a mark that waits, which is taken and held."""
        while self.position["wb"] < stop and self.block.held is None:
            flags, samples = self.inputs["wb"][self.position["wb"]]
            out = self.block.push_wideband(flags, samples)
            if out is None:
                self.outputs["waited_at"] = self.position["wb"]
            else:
                self.outputs["rot"].append((out[1], out[0]))
            self.position["wb"] += 1

    def push_bins(self, lines, defer_last=False):
        for index, (flags, values) in enumerate(lines):
            defer = defer_last and index == len(lines) - 1
            word = self.block.push_bin(flags & 1, (flags >> 1) & 3, (flags >> 3) & 1, values, defer_fit=defer)
            if word is not None:
                self.outputs["rsmp"].append(word % (1 << 24))
            for mark, rotated in self.block.released:
                self.outputs["rot"].append((mark, rotated))
            self.block.released = []
        self.inputs["bin"] += lines
        self.position["bin"] += len(lines)

    def push_reads(self, count):
        words = [int(k) for k in self.rng.integers(0, wm.WORDS, count)]
        for word in words:
            self.outputs["est"].append(self.block.read_estimates(word))
        self.inputs["rd"] += words
        self.position["rd"] += len(words)

    def stage(self, end_of_training=False, no_gaps=False):
        self.stages.append("%d %d %d %d %d %d" % (
            self.position["wb"], self.position["bin"], self.position["rd"], len(self.outputs["rsmp"]),
            int(end_of_training), int(no_gaps)))

    def training(self, response, after_first=None):
        self.reference = self.block.rotator.offset
        self.segment = 0
        lines = training_bins(self.rng, response, self.spec["training_noise"])
        if after_first is None:
            self.push_bins(lines)
        else:
            self.push_bins(lines[:1])
            after_first()
            self.push_bins(lines[1:])
        self.response = response

    def data_symbol(self, number, pilots=True, in_flight=False):
        """Wideband lines of data mark number, then its pilots unless left out."""
        spec = self.spec
        last = number + 1 == len(self.data_marks)
        stop = len(self.inputs["wb"]) - 1 if last else self.data_marks[number + 1]
        self.push_wideband(stop)
        self.stage()
        if self.block.held is not None:
            self.held_number = number
            return
        applied = self.block.rotator.offset
        self.mark_offsets.append((number, applied))
        if not pilots:
            return
        self.symbol_pilots(number, applied, in_flight)
        if not in_flight:
            self.stage()

    def symbol_pilots(self, number, applied, in_flight=False):
        """Pilot bins of data mark number, seen through the offset applied, against the latest training."""
        spec = self.spec
        length = spec["symbol_length"]
        middle = 2 * length + self.segment * length + (length - 1) / 2
        phase = (self.residual * (middle - (length - 0.5)) + spec["common"][self.part] + self.reference
                 - applied)
        slope = spec["slope"][0] + spec["slope"][1] * self.segment
        config = self.block.packet_config()
        polarity = polarity_sequence(number + 1, 1)[number]
        lines = pilot_bins(self.rng, self.response, config, polarity, phase, slope, spec["pilot_noise"])
        self.push_bins(lines, defer_last=in_flight)
        self.segment += 1

    def build(self):
        spec = self.spec
        block = self.block
        events_before = block.events
        block.events = 0

        frequency = 0.0
        if spec["primary"] is not None:
            self.inputs["pri"] = primary_packet(self.rng, spec["primary"])
            for samples in self.inputs["pri"]:
                self.outputs["acq"].extend(block.push_primary(samples))
            frequency = steps_per_sample(spec["primary"]["cfo_hz"], WIDEBAND_RATE)
        self.outputs["acq_trace"] = dict(block.acquisition.trace)
        locked = block.acquisition.state == wm.ACQ_LOCKED
        self.residual = frequency - (wm.wrap20(block.acquisition.frequency_word) if locked else 0)
        self.inputs["wb"] = self.wideband(frequency)

        # training mark and training symbols, first training and its pass
        self.part = 0
        self.push_wideband(self.data_marks[0])
        config = block.packet_config()
        self.training(channel(self.rng, 4, 20000) * occupied(config))
        self.stage(end_of_training=True)

        before = spec["before"]
        pilots = before if spec["pilots_before"] is None else spec["pilots_before"]
        for number in range(before):
            in_flight = spec["in_flight"] and number == before - 1
            self.data_symbol(number, pilots=number < pilots, in_flight=in_flight)
            if number == 0:
                self.push_reads(spec["reads"])
        self.history += block.pilot.history
        rsmp_before = len(self.outputs["rsmp"])

        # new training, with its own symbols on the wideband lane where given
        self.part = 1
        if spec["wideband_training"] and block.held is None:
            self.push_wideband(self.data_marks[before])
        if spec["in_flight"]:
            self.in_flight_at = (self.position["bin"], rsmp_before)
        self.training(channel(self.rng, 4, 20000) * occupied(config))
        self.stage(end_of_training=True, no_gaps=spec["in_flight"])
        if self.held_number is not None:
            assert block.held is None
            self.mark_offsets.append((self.held_number, block.rotator.offset))

        for number in range(before, before + spec["after"]):
            self.data_symbol(number)
            if number == before:
                self.push_reads(spec["reads"])
        self.history += block.pilot.history
        self.push_wideband(len(self.inputs["wb"]))

        packet = Packet()
        packet.inputs = self.inputs
        self.outputs["pilot_history"] = self.history
        packet.outputs = self.outputs
        packet.events = block.events
        block.events |= events_before
        packet.registers = block.end_registers()
        packet.residual = self.residual
        packet.compare_registers = True
        return packet


class TrainInTrainBuilder(RetrainBuilder):
    """A training cut by a new training while data mark 2 of the running count waits.

    The front end gives the cut training's first bins, then the wideband lane up to the third data
    mark after it, which waits for an offset. The new training follows, then the pilots of the marks
    already taken, and from the waiting mark on each data symbol in turn. With spec["meet"] set, the
    waiting mark and the new training's first bin share a stage and are taken that many edges apart,
    the mark first for a positive count, and the model takes them in that order.
    """

    def build(self):
        spec = self.spec
        block = self.block
        events_before = block.events
        block.events = 0

        frequency = 0.0
        if spec["primary"] is not None:
            self.inputs["pri"] = primary_packet(self.rng, spec["primary"])
            for samples in self.inputs["pri"]:
                self.outputs["acq"].extend(block.push_primary(samples))
            frequency = steps_per_sample(spec["primary"]["cfo_hz"], WIDEBAND_RATE)
        self.outputs["acq_trace"] = dict(block.acquisition.trace)
        locked = block.acquisition.state == wm.ACQ_LOCKED
        self.residual = frequency - (wm.wrap20(block.acquisition.frequency_word) if locked else 0)
        self.inputs["wb"] = self.wideband(frequency)
        config = block.packet_config()

        # a whole training and its data symbols, where the cut training is one in data
        self.part = 0
        before = spec["before"]
        if before:
            self.push_wideband(self.data_marks[0])
            self.training(channel(self.rng, 4, 20000) * occupied(config))
            self.stage(end_of_training=True)
            for number in range(before):
                self.data_symbol(number)
            self.history += block.pilot.history

        # first bins of the cut training, then marks 0 and 1 of the count and mark 2, which waits
        self.push_wideband(self.data_marks[before])
        lines = training_bins(self.rng, channel(self.rng, 4, 20000) * occupied(config), spec["training_noise"])
        self.push_bins(lines[:spec["cut"]])
        self.stage()
        waiting = before + 2
        taken = {}
        for number in range(before, waiting):
            self.push_wideband(self.data_marks[number + 1])
            taken[number] = block.rotator.offset
        self.meet_at = (self.data_marks[waiting], self.position["bin"])

        def take_waiting():
            self.push_wideband(self.data_marks[waiting + 1])
            assert self.outputs["waited_at"] == self.data_marks[waiting] and block.waiting == "wait_offset"

        meet = spec["meet"]
        if meet is None or meet >= 0:
            take_waiting()
        if meet is None:
            self.stage()

        # the new training keeps the count, and the mark waits through it
        self.part = 1
        response = channel(self.rng, 4, 20000) * occupied(config)
        self.training(response, after_first=take_waiting if meet is not None and meet < 0 else None)
        self.stage(end_of_training=True)
        assert block.held is not None and block.rotator.data_marks == 2

        # the first fit gives OFS(2), which releases the waiting mark
        for number in range(before, waiting):
            self.mark_offsets.append((number, taken[number]))
            self.symbol_pilots(number, taken[number])
            if number == before:
                assert block.pilot.offset(2) is not None
                rotated, mark = block.resume_wideband()
                self.outputs["rot"].append((mark, rotated))
            self.stage()
            if number == before:
                self.push_reads(spec["reads"])
        for number in range(waiting, len(self.data_marks)):
            self.data_symbol(number)
        self.history += block.pilot.history
        self.push_wideband(len(self.inputs["wb"]))

        packet = Packet()
        packet.inputs = self.inputs
        self.outputs["pilot_history"] = self.history
        packet.outputs = self.outputs
        packet.events = block.events
        block.events |= events_before
        packet.registers = block.end_registers()
        packet.residual = self.residual
        packet.compare_registers = True
        return packet


RETRAIN_DEFAULT = {
    "primary": None,
    "symbol_length": 64,
    "idle": 16,
    "before": 4,
    "after": 6,
    "wideband_training": False,
    "pilots_before": None,
    "in_flight": False,
    "common": (0.1 * STEPS, -0.07 * STEPS),
    "slope": (0.6, 0.25),
    "training_noise": 12,
    "pilot_noise": 12,
    "reads": 32,
    "cut": None,
    "meet": None,
}


def retrain_packet(case, rng, builder_class=RetrainBuilder, **options):
    spec = dict(RETRAIN_DEFAULT)
    spec.update(options)
    builder = builder_class(case.block, rng, spec)
    packet = builder.build()
    index = len(case.writer.packets)
    case.writer.packets.append(packet)

    names = event_names(packet.events)
    case.key("events", "%d %s" % (index, " ".join(names)))
    for line in builder.stages:
        case.key("stage", "%d %s" % (index, line))
    if builder.in_flight_at is not None:
        case.key("in_flight", "%d %d %d" % ((index,) + builder.in_flight_at))
    if spec["primary"] is None:
        # no lock, so theta stays 0 and a symbol leaves rotated by its offset alone
        assert "NO_LOCK" in names
        for number, offset in builder.mark_offsets:
            case.key("mark_offset", "%d %d %d" % (index, number, offset))
        if "WB_WAIT" not in names:
            case.key("no_wait", "%d" % index)
    return packet, builder


def case_retrain_data(case):
    rng = case.rng

    # Four data symbols, a new training and six more. Marks 0 and 1 after it keep the offset in
    # force, and from mark 2 on the constant error of the new training is removed.
    packet, builder = retrain_packet(case, rng, slope=(0.0, 0.0), training_noise=0, pilot_noise=0)
    offsets = dict(builder.mark_offsets)
    in_force = offsets[3]
    assert offsets[4] == offsets[5] == in_force != 0
    for m in range(6, 10):
        assert abs(wm.wrap20(offsets[m] - in_force + int(0.07 * STEPS))) <= 2 * PILOT_TOLERANCE, offsets
    assert len(packet.outputs["rsmp"]) == 10
    intercepts = [wm.wrap20(h["intercept"]) for h in packet.outputs["pilot_history"]]
    assert all(abs(i) <= PILOT_TOLERANCE for i in intercepts[6:]), intercepts
    assert abs(intercepts[4] - wm.wrap20(int(-0.07 * STEPS))) <= 2 * PILOT_TOLERANCE, intercepts
    case.key("phase_zero", "0 6 %d" % PILOT_TOLERANCE)

    # locked, 80-sample symbols, and the new training's symbols on the wideband lane with marks
    packet, builder = retrain_packet(case, rng, primary=primary_spec(rng, 80e3), symbol_length=80, before=5,
                                     after=5, wideband_training=True, common=(-0.05 * STEPS, 0.12 * STEPS))
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "timing"]

    # The mark of data symbol 4 waits for the fit of symbol 2, whose bins never come, and the new
    # training releases it with the offset in force.
    packet, builder = retrain_packet(case, rng, symbol_length=48, before=5, pilots_before=2, after=5)
    assert packet.outputs["waited_at"] == builder.data_marks[4]
    offsets = dict(builder.mark_offsets)
    assert offsets[4] == offsets[5] == offsets[6] == offsets[3] != 0

    # the new training's first bin follows the last pilot of data symbol 3 while its fit runs
    packet, builder = retrain_packet(case, rng, in_flight=True, after=5, common=(0.2 * STEPS, 0.05 * STEPS))
    assert len(packet.outputs["rsmp"]) == 3 + 5
    offsets = dict(builder.mark_offsets)
    assert offsets[4] == offsets[5] == offsets[3] != 0
# Detection against an end, short core resets
# ------------------------------------------------------------------

def stf_until_detection(case, rng, cfo_hz):
    """Noise and a short training field, cut after the sample that completes the detection."""
    spec = primary_spec(rng, cfo_hz, lead=40, stf_periods=10, long_training=False, tail=0)
    samples = primary_packet(rng, spec)
    probe = copy.deepcopy(case.block)
    for index, sample in enumerate(samples):
        if any(kind == "detect" for kind, _ in probe.push_primary(sample)):
            return spec, samples[:index + 1]
    raise AssertionError("the training field is never detected")


def lane_packet(case, primary=(), wideband=(), bins=(), compare_registers=True):
    """A packet whose lanes are given item by item, run through the model in the front end's order."""
    packet = Packet()
    events_before = case.block.events
    case.block.events = 0
    packet.outputs = case.block.run_packet(list(primary), list(wideband), list(bins), [])
    packet.events = case.block.events
    case.block.events |= events_before
    packet.inputs = {"pri": list(primary), "wb": list(wideband), "bin": list(bins), "rd": []}
    packet.registers = case.block.end_registers()
    packet.compare_registers = compare_registers
    packet.residual = 0.0
    case.writer.packets.append(packet)
    if compare_registers:
        case.key("events", "%d %s" % (len(case.writer.packets) - 1, " ".join(event_names(packet.events))))
    return packet


def abort_after(case, packet):
    """CTRL = 3 once the packet's lanes are done; its registers and events are read after the abort."""
    events_before = case.block.events
    case.block.events = 0
    case.block.write_register(0x004, 3)
    packet.events |= case.block.events
    case.block.events |= events_before
    packet.registers = case.block.end_registers()
    packet.compare_registers = True
    case.key("events", "%d %s" % (case.writer.packets.index(packet), " ".join(event_names(packet.events))))


def case_detect_end(case):
    rng = case.rng
    spec, samples = stf_until_detection(case, rng, 80e3)

    # packet 0: the detection met by CTRL = 3
    case.configure(0x018, 16, packet=0)
    packet = lane_packet(case, primary=samples, compare_registers=False)
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect"]
    abort_after(case, packet)
    assert dict(packet.registers)[0x008] == 0

    # packet 1: the same samples with POWER_MIN at its top, which must find nothing once the shadows
    # follow the registers again
    case.configure(0x018, 0xFFFF, packet=1)
    packet = lane_packet(case, primary=samples, compare_registers=False)
    assert packet.outputs["acq"] == []
    case.block.write_register(0x004, 3)
    assert case.block.events >> wm.EVENT_BITS["END"] & 1 == 1

    # packet 2: ten training bins start the packet, then the detection and a lone wb_end sample
    case.configure(0x018, 16, packet=2)
    bins = []
    for k in range(10):
        values = [tuple(int(v) for v in rng.integers(-3000, 3000, 2)) for _ in range(2)]
        bins.append((1 if k == 0 else 0, values))
    lone = [(0x4, [(517, -300), (-88, 240)])]
    packet = lane_packet(case, primary=samples, wideband=lone, bins=bins)
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect"]
    assert packet.events == (1 << wm.EVENT_BITS["DETECT"]) | (1 << wm.EVENT_BITS["END"]), packet.events
    assert dict(packet.registers)[0x008] == 0
    case.key("detect_abort", "0 1")
    case.key("detect_wb_end", "2 1 2 13")


def case_short_reset(case):
    rng = case.rng

    # packet 0: detection and timing, then an abort, so EVENTS and ACQ_TIMING hold values
    spec = primary_spec(rng, 90e3, lead=60, data=200)
    packet = case.packet(primary=spec, training=False, data_symbols=0, reads=0, wideband_none=True,
                         compare_registers=False)
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "timing"]
    abort_after(case, packet)
    registers = dict(packet.registers)
    assert registers[0x044] != 0 and registers[0x008] == 0
    case.block.core_reset()

    # packet 1: a packet through training into data after the last short reset
    case.packet(data_symbols=2, wideband_symbols=2, reads=32)
    case.key("short_reset", "0 1")


# ------------------------------------------------------------------
# Pilot bin queued ahead of a new training
# ------------------------------------------------------------------

# Idle bin cycles ahead of pilot bins 53 to 63 of data symbol 2. They place its last pilot bin
# where pilot tracking has stopped taking bins, so that bin still waits in the intake queue when
# the training's first bin is accepted.
QUEUE_LEADS = [
    [0, 3, 0, 3, 1, 3, 2, 0, 0, 0, 0],
    [0, 0, 3, 3, 3, 3, 1, 0, 0, 0, 1],
]
QUEUE_GAPS = [0, 1, 2, 3]


def case_retrain_queue(case):
    rng = case.rng

    for lead in QUEUE_LEADS:
        for gap in QUEUE_GAPS:
            packet, builder = retrain_packet(case, rng, before=3, in_flight=True, after=5,
                                             common=(0.15 * STEPS, -0.1 * STEPS))
            index = len(case.writer.packets) - 1
            first = builder.in_flight_at[0]
            for back, idle in zip(range(len(lead), -1, -1), lead + [gap]):
                if idle:
                    case.key("bin_pause", "%d %d %d" % (index, first - back, idle))

            # the fit of data symbol 2 gives nothing, and marks 0 and 1 after the training keep its offset
            assert len(packet.outputs["rsmp"]) == 2 + 5
            offsets = dict(builder.mark_offsets)
            assert offsets[3] == offsets[4] == offsets[2] != 0


# ------------------------------------------------------------------
# New training inside a training, a data mark waiting
# ------------------------------------------------------------------

MEET_EDGES = [-3, -2, -1, 0, 1, 2, 3]


def case_retrain_train(case):
    rng = case.rng

    # Marks 0 to 2 during the packet's first training, cut after 3,000 bins. Mark 2 waits through
    # the new training, and its offset is OFS(2) of the restarted tracking, from an offset of 0.
    packet, builder = retrain_packet(case, rng, builder_class=TrainInTrainBuilder, before=0, after=7, cut=3000,
                                     common=(0.0, 0.1 * STEPS), slope=(0.0, 0.0), training_noise=0, pilot_noise=0)
    offsets = dict(builder.mark_offsets)
    assert offsets[0] == offsets[1] == 0
    assert abs(wm.wrap20(offsets[2] - int(0.1 * STEPS))) <= 2 * PILOT_TOLERANCE, offsets
    assert len(packet.outputs["rsmp"]) == 7
    assert "WB_WAIT" in event_names(packet.events)
    case.key("phase_zero", "0 2 %d" % PILOT_TOLERANCE)

    # locked, 80-sample symbols, the first training cut inside its first symbol
    packet, builder = retrain_packet(case, rng, builder_class=TrainInTrainBuilder, primary=primary_spec(rng, 60e3),
                                     symbol_length=80, before=0, after=6, cut=700,
                                     common=(0.0, -0.08 * STEPS))
    assert [kind for kind, _ in packet.outputs["acq"]] == ["detect", "timing"]
    assert len(packet.outputs["rsmp"]) == 6

    # A new training in data after four data symbols is cut in turn. Marks 0 and 1 of the restarted
    # count keep the offset in force, which also starts the tracking of the last training.
    packet, builder = retrain_packet(case, rng, builder_class=TrainInTrainBuilder, before=4, after=6, cut=2500,
                                     common=(0.12 * STEPS, -0.05 * STEPS))
    offsets = dict(builder.mark_offsets)
    assert offsets[4] == offsets[5] == offsets[3] != 0
    history = packet.outputs["pilot_history"]
    assert history[4]["phase"] == (offsets[3] + history[4]["intercept"]) % wm.TURN
    assert offsets[6] == history[4]["offset_next"] != offsets[3]
    assert len(packet.outputs["rsmp"]) == 4 + 6

    # the new training's first bin as the packet's second bin
    packet, builder = retrain_packet(case, rng, builder_class=TrainInTrainBuilder, before=0, after=5, cut=1,
                                     common=(0.0, 0.2 * STEPS))
    offsets = dict(builder.mark_offsets)
    assert offsets[0] == offsets[1] == 0 != offsets[2]

    # The waiting mark and the new training's first bin taken 3 edges apart either way, or together.
    # Taken in either order, they give the same outputs.
    for meet in MEET_EDGES:
        packet, builder = retrain_packet(case, rng, builder_class=TrainInTrainBuilder, before=0, after=4, cut=2100,
                                         meet=meet, common=(0.0, -0.15 * STEPS))
        index = len(case.writer.packets) - 1
        case.key("train_meet", "%d %d %d %d" % ((index,) + builder.meet_at + (meet,)))
        offsets = dict(builder.mark_offsets)
        assert offsets[0] == offsets[1] == 0 != offsets[2]


TITLES = {
    "workload": "three full packets offered at 320 MS/s per antenna in bursts",
    "rst_core": "core reset alone in the training of packet 0 and the data of packet 2, the next packets complete",
    "rst_cfg": "configuration reset alone during packets 0 and 2, packets 1 and 3 with reset values",
    "stalls": "random gaps on every lane, data bins held across the offset mark",
    "collisions": "reads during pilot reads, writes during a packet",
    "axi": "register map, reset values, W1C and interrupt, packets at the edges of the acquisition",
    "phase": "constant phase error, half-step frequency error, resampler loop in its limits",
    "streams": "one stream zero, and two streams with zero correction",
    "polarity": "pilot polarity sequences with different starts",
    "sram": "two packets with different channels on the same words",
    "abort": "false detection, abort at a waiting mark, stray bins, a packet ended inside a data symbol",
    "reset_axi": "AXI access around idle core resets, after configuration and pilot table changes",
    "end_edge": "the next packet's training, reads, mark and primary samples one to three edges after wb_end",
    "read_train": "reads accepted up to the first bin of a new training in data",
    "retrain_data": "new training in data, data symbols as marks and samples then pilots",
    "detect_end": "a detection met by an abort or by a lone wb_end, swept over the cycles between them",
    "short_reset": "core reset pulses of one to four edges against a core-side access in progress",
    "retrain_data": "new training in data, data symbols as marks and samples then pilots",
    "retrain_queue": "new training right behind back-to-back pilots, swept over a gap",
    "retrain_train": "new training inside a training while data mark 2 waits for its offset",
}


def main():
    parser = argparse.ArgumentParser(description="write tests/cases from the reference model")
    parser.add_argument("--taps", type=int, default=3)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("cases", nargs="*", default=CASES)
    args = parser.parse_args()

    builders = {name: globals()["case_" + name] for name in CASES}
    for name in args.cases:
        case = Case(name, TITLES[name], args.taps, 1000 + CASES.index(name), args.out)
        builders[name](case)
        sizes = case.writer.write()
        print("%-11s %s" % (name, " ".join("%s %d" % item for item in sizes.items())))
        for line in case.summary():
            print(line)


if __name__ == "__main__":
    main()
