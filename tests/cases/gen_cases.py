#!/usr/bin/env python3
import argparse
import filecmp
import tempfile
import copy
import math
import os
import sys

import numpy as np

CASE_ROOT = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(CASE_ROOT, "..", "..", "model"))

from he_acq_model import (ADDRESS, CFO, DETECT, DONE, FORMAT, HE, HT, KIND_HELTF, KIND_LSIG, KIND_OTHER,  # noqa: E402
                          KIND_SYMBOL1, KIND_SYMBOL2, LEGACY, PILOT_LIST_ENTRIES, TIMING, VHT, HeAcqModel,
                          pack_tag, rq, signed, unsigned)

SAMPLE_RATE = 160e6
PERIOD = 128
TONE_SPACING_4X = 78.125e3
TONE_SPACING_SIG = 312.5e3
RECEIVER_NOISE = 20.0
TONE_SCALE = 5000.0

# Packet layout in samples from the start of the L-STF. The L-LTF is a cyclic prefix of half a block and two
# blocks, so the correlation peaks at the last sample of each block.
STF_PERIODS = 10
LTF_START = STF_PERIODS * PERIOD
LTF_PREFIX = 64
LTF_PEAKS = (LTF_START + LTF_PREFIX + PERIOD - 1, LTF_START + LTF_PREFIX + 2 * PERIOD - 1)
SIG_SAMPLES = 640
SECOND_STF_PERIODS = 5
DATA_SAMPLES = 640
PACKET_SAMPLES = LTF_START + LTF_PREFIX + 2 * PERIOD + SIG_SAMPLES + SECOND_STF_PERIODS * PERIOD + DATA_SAMPLES
PACKET_SPACING = 4000

# BANDWIDTHS AND TONES
# The BSS is 160 MHz with the primary 20 MHz channel centred at +96 on the 312.5 kHz grid of the L-SIG
# symbols, so +384 on the 4x grid. Each range set is the standard occupied set moved to the centre of the
# packet bandwidth that contains the primary channel.

BW20, BW40, BW80, BW160 = 0, 1, 2, 3
BANDWIDTH_MHZ = {BW20: 20, BW40: 40, BW80: 80, BW160: 160}
PRIMARY = 96
SUBCHANNELS = {
    BW20: [96],
    BW40: [32, 96],
    BW80: [32, 96, 160, 224],
    BW160: [-224, -160, -96, -32, 32, 96, 160, 224],
}
CENTRE_4X = {BW20: 384, BW40: 256, BW80: 512, BW160: 0}
OCCUPIED = {
    BW20: [(-122, -2), (2, 122)],
    BW40: [(-244, -3), (3, 244)],
    BW80: [(-500, -3), (3, 500)],
    BW160: [(-1012, -515), (-509, -12), (12, 509), (515, 1012)],
}
PILOTS_20 = [22, 48, 90, 116]
PILOTS_40 = [10, 36, 78, 104, 144, 170, 212, 238]
PILOTS_80 = [24, 92, 158, 226, 266, 334, 400, 468]
PILOTS = {
    BW20: sorted(sign * tone for tone in PILOTS_20 for sign in (-1, 1)),
    BW40: sorted(sign * tone for tone in PILOTS_40 for sign in (-1, 1)),
    BW80: sorted(sign * tone for tone in PILOTS_80 for sign in (-1, 1)),
    BW160: sorted(centre + sign * tone for tone in PILOTS_80 for sign in (-1, 1) for centre in (-512, 512)),
}


def band_ranges(bandwidth):
    return [(start + CENTRE_4X[bandwidth], end + CENTRE_4X[bandwidth]) for start, end in OCCUPIED[bandwidth]]


def heltf_tones(bandwidth, size_4x):
    tones = []
    for start, end in band_ranges(bandwidth):
        tones += [tone for tone in range(start, end + 1) if size_4x or tone % 2 == 0]
    return tones


def heltf_pilots(bandwidth):
    return [tone + CENTRE_4X[bandwidth] for tone in PILOTS[bandwidth]]


FORMAT_NAMES = {LEGACY: "legacy", HT: "HT", VHT: "VHT", HE: "HE"}


class Packet:
    def __init__(self, code, bandwidth=BW20, size_4x=False, streams=1, amplitude=400.0, cfo=30e3, echo=0.25,
                 flag_pilots=True, sig_only=False, symbol1_tag=None, symbol1_count=None):
        self.code = code
        self.bandwidth = bandwidth
        self.size_4x = size_4x
        self.streams = streams
        self.amplitude = amplitude
        self.cfo = cfo
        self.echo = echo
        self.flag_pilots = flag_pilots
        self.sig_only = sig_only
        self.symbol1_tag = symbol1_tag
        self.symbol1_count = symbol1_count

    def describe(self):
        text = f"{FORMAT_NAMES[self.code]} {BANDWIDTH_MHZ[self.bandwidth]} MHz"
        if self.code == HE:
            text += f" {'4x' if self.size_4x else '2x'} {self.streams} stream{'s' if self.streams > 1 else ''}"
        return text


# CHANNELS

class ToneChannel:
    def __init__(self, rng, scale):
        self.delays = np.array([0.0, 30e-9, 70e-9])
        gains = np.array([1.0, 0.45, 0.2])
        self.taps = {}
        for rx in range(2):
            for stream in range(2):
                self.taps[rx, stream] = gains * np.exp(2j * np.pi * rng.random(3))
        self.scale = scale

    def response(self, rx, stream, frequency):
        phase = np.exp(-2j * np.pi * frequency * self.delays)
        return self.scale * np.sum(self.taps[rx, stream] * phase)


def qpsk(rng, count):
    return (rng.choice([-1.0, 1.0], count) + 1j * rng.choice([-1.0, 1.0], count))


# TIME-DOMAIN SIGNALS

def packet_waveform(rng, packet, stf_period, ltf_block):
    parts = [np.tile(stf_period, STF_PERIODS), ltf_block[-LTF_PREFIX:], ltf_block, ltf_block,
             qpsk(rng, SIG_SAMPLES)]
    if packet.code == LEGACY:
        parts.append(qpsk(rng, SECOND_STF_PERIODS * PERIOD))
    else:
        parts.append(np.tile(stf_period, SECOND_STF_PERIODS))
    parts.append(qpsk(rng, DATA_SAMPLES))
    return np.concatenate(parts)


def through_channel(rng, waveform, amplitude, cfo, echo):
    chains = []
    for _ in range(2):
        gain = rng.uniform(0.7, 1.2) * np.exp(2j * np.pi * rng.random())
        echo_gain = echo * np.exp(2j * np.pi * rng.random())
        signal = waveform.copy()
        signal[3:] += echo_gain * waveform[:-3]
        chains.append(amplitude * gain * signal)
    rotation = np.exp(2j * np.pi * (cfo / SAMPLE_RATE * np.arange(len(waveform)) + rng.random()))
    return [chain * rotation for chain in chains]


def quantize_samples(chains):
    words = []
    real = [np.clip(np.round(chain.real), -2048, 2047).astype(int) for chain in chains]
    imag = [np.clip(np.round(chain.imag), -2048, 2047).astype(int) for chain in chains]
    for n in range(len(chains[0])):
        parts = (real[0][n], imag[0][n], real[1][n], imag[1][n])
        word = 0
        for number, part in enumerate(parts):
            word |= unsigned(int(part), 12) << (12 * number)
        words.append(word)
    return words


# TONE SYMBOLS

def sig_tones(bandwidth):
    pilot = {}
    for centre in SUBCHANNELS[bandwidth]:
        for offset in range(-26, 27):
            if offset:
                pilot[centre + offset] = abs(offset) in (7, 21)
    return sorted(pilot), pilot


def sig_symbols(rng, packet, channel, noise):
    indices, pilot = sig_tones(packet.bandwidth)

    lsig = rng.choice([-1.0, 1.0], 52)
    per_tone = {index: lsig[position % 52] for position, index in enumerate(indices)}

    def bpsk():
        values = rng.choice([-1.0, 1.0], len(indices))
        return dict(zip(indices, values))

    def qbpsk():
        return {index: 1j * value for index, value in bpsk().items()}

    if packet.code == HE:
        first, second = dict(per_tone), bpsk()
    elif packet.code == HT:
        first, second = qbpsk(), qbpsk()
    elif packet.code == VHT:
        first, second = bpsk(), qbpsk()
    else:
        first, second = bpsk(), bpsk()
    for index in indices:
        if pilot[index]:
            first[index] = per_tone[index]
            second[index] = -per_tone[index]

    phase_step = rng.uniform(-0.08, 0.08)
    symbols = []
    for number, (kind, values) in enumerate(((KIND_LSIG, per_tone), (KIND_SYMBOL1, first),
                                             (KIND_SYMBOL2, second))):
        rotation = np.exp(1j * phase_step * number)
        tones = []
        for index in indices:
            parts = []
            for rx in range(2):
                value = channel.response(rx, 0, 4 * index * TONE_SPACING_4X) * values[index] * rotation
                value += noise * (rng.standard_normal() + 1j * rng.standard_normal())
                parts.append(value)
            tones.append((pack_tag(index, pilot[index], kind), parts))
        symbols.append(tones)
    return symbols


def other_symbol(rng, packet, channel, noise):
    indices, pilot = sig_tones(packet.bandwidth)
    tones = []
    for index in indices:
        parts = [channel.response(rx, 0, 4 * index * TONE_SPACING_4X) * rng.choice([-1.0, 1.0])
                 + noise * rng.standard_normal() for rx in range(2)]
        tones.append((pack_tag(index, pilot[index], KIND_OTHER), parts))
    return tones


def stray_symbol1(rng, packet, length=24):
    # HE-LTF symbol 1 tones tagged as two streams, sent when no two-stream capture waits for them
    tones = []
    for tone in heltf_tones(packet.bandwidth, packet.size_4x)[:length]:
        parts = [complex(*rng.integers(-3000, 3000, 2)) for _ in range(2)]
        tag = pack_tag(tone, False, KIND_HELTF, int(packet.size_4x), 1, 1, packet.bandwidth)
        tones.append((tag, parts))
    return tones


def heltf_symbols(rng, packet, channel, noise):
    pilots = set(heltf_pilots(packet.bandwidth))
    symbols = []
    for number in range(packet.streams):
        size_4x, bandwidth, count = packet.size_4x, packet.bandwidth, packet.streams - 1
        flagged_tones = pilots if packet.flag_pilots else set()
        if number == 1 and packet.symbol1_tag is not None:
            size_4x, bandwidth, flagged_tones = packet.symbol1_tag
        if number == 1 and packet.symbol1_count is not None:
            count = packet.symbol1_count
        tones = []
        for tone in heltf_tones(packet.bandwidth, packet.size_4x):
            frequency = tone * TONE_SPACING_4X
            parts = []
            for rx in range(2):
                first = channel.response(rx, 0, frequency)
                if packet.streams == 1:
                    value = first
                else:
                    second = channel.response(rx, 1, frequency)
                    if tone in pilots:
                        value = (first + second) * (1 if number == 0 else -1)
                    else:
                        value = first + second if number == 0 else -first + second
                value += noise * (rng.standard_normal() + 1j * rng.standard_normal())
                parts.append(value)
            tag = pack_tag(tone, tone in flagged_tones, KIND_HELTF, int(size_4x), number, count, bandwidth)
            tones.append((tag, parts))
        symbols.append(tones)
    return symbols


def tone_data(parts):
    data = 0
    values = []
    for part in parts:
        values += [part.real, part.imag]
    for number, value in enumerate(values):
        data |= unsigned(int(np.clip(np.round(value), -32768, 32767)), 16) << (16 * number)
    return data


def detect_condition(model):
    combined_i = model.stf_i[0] + model.stf_i[1]
    combined_q = model.stf_q[0] + model.stf_q[1]
    power = model.stf_power[0] + model.stf_power[1]
    magnitude = max(abs(combined_i), abs(combined_q)) + (min(abs(combined_i), abs(combined_q)) >> 1)
    return 256 * magnitude >= model.field("STF_THR") * power and power >= model.field("STF_PMIN")


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = HeAcqModel()
        self.config = []
        self.samples = []
        self.metrics = []
        self.conditions = []
        self.tones = []
        self.dumps = []
        self.capture_ends = []
        self.packets = []
        self.stf_period = qpsk(self.rng, PERIOD)
        self.ltf_block = qpsk(self.rng, PERIOD)

    # configuration
    def write(self, name, value):
        address = ADDRESS[name]
        self.model.write(address, value)
        self.config.append((address, value))

    def configure(self, leak=5, minimum_power=4096, coefficients=(448, 224, 64), repeat_threshold=12):
        self.write("STF_LEAK", leak)
        self.write("STF_THR", 128)
        self.write("STF_PMIN", minimum_power)
        self.write("STF_DISARM", 3000)
        self.write("LTF_WSTART", 1000)
        self.write("LTF_WLEN", 640)
        self.write("LTF_PEAK_THR", 6000)
        for word, value in enumerate(self.reference_words()):
            self.write(f"REF{word}", value)
        self.write("FMT_PRI", unsigned(PRIMARY, 11))
        self.write("FMT_REPTHR", repeat_threshold)
        for name, value in zip(("EST_C0", "EST_C1", "EST_C2"), coefficients):
            self.write(name, unsigned(value, 12))
        for bandwidth in range(4):
            ranges = band_ranges(bandwidth)
            for number in range(4):
                value = 0
                if number < len(ranges):
                    start, end = ranges[number]
                    value = (1 << 31) | (unsigned(end, 11) << 16) | unsigned(start, 11)
                self.write(f"RANGE_{bandwidth}_{number}", value)

    def reference_words(self):
        # Tap k holds the sample k places before the newest, so the reference runs backwards over the block.
        words = [0] * 8
        for tap in range(PERIOD):
            value = self.ltf_block[PERIOD - 1 - tap]
            bit = 2 * (tap % 16)
            if value.real < 0:
                words[tap // 16] |= 1 << bit
            if value.imag < 0:
                words[tap // 16] |= 1 << (bit + 1)
        return words

    # samples
    def build_samples(self, layout, total):
        chains = [np.zeros(total, complex), np.zeros(total, complex)]
        for start, item in layout:
            if isinstance(item, Packet):
                waveform = packet_waveform(self.rng, item, self.stf_period, self.ltf_block)
                signal = through_channel(self.rng, waveform, item.amplitude, item.cfo, item.echo)
            else:
                signal = item
            for rx in range(2):
                chains[rx][start:start + len(signal[rx])] += signal[rx]
        noise = RECEIVER_NOISE / math.sqrt(2)
        for rx in range(2):
            chains[rx] += noise * (self.rng.standard_normal(total) + 1j * self.rng.standard_normal(total))
        return chains

    def feed_samples(self, words):
        for word in words:
            self.model.sample_word(word)
            self.samples.append(word)
            self.metrics.append(self.model.last_metric)
            self.conditions.append(detect_condition(self.model))

    # tones
    def feed_symbol(self, tones, idle_first, idle_rest=0):
        for position, (tag, parts) in enumerate(tones):
            idle = idle_first if position == 0 else idle_rest
            data = tone_data(parts)
            last = position == len(tones) - 1
            done_before = self.done_count()
            self.model.tone(tag, data, last)
            self.tones.append((data, tag, last, idle))
            if self.done_count() > done_before:
                self.dumps.append([self.model.estimate(address) for address in range(2048)])
                self.capture_ends.append(len(self.tones) - 1)

    def done_count(self):
        return sum(event.kind == DONE for event in self.model.fd_events)

    def packet_tones(self, packet, gap=True, other=False, noise=60.0, first_gap=None):
        channel = ToneChannel(self.rng, TONE_SCALE)
        packet.channel = channel
        gaps = (lambda: int(self.rng.integers(16, 120))) if gap else (lambda: 0)
        for number, tones in enumerate(sig_symbols(self.rng, packet, channel, noise)):
            self.feed_symbol(tones, first_gap if number == 0 and first_gap is not None else gaps())
        if other:
            self.feed_symbol(other_symbol(self.rng, packet, channel, noise), gaps())
        if packet.code == HE and not packet.sig_only:
            for tones in heltf_symbols(self.rng, packet, channel, 6.0):
                self.feed_symbol(tones, gaps())

    # output
    def write_files(self, root=CASE_ROOT):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        td = [event.word() for event in self.model.td_events]
        fd = [event.word() for event in self.model.fd_events]
        estimates = [word for dump in self.dumps for word in dump]
        tone_words = [data | (tag << 64) | (int(last) << 84) | (idle << 88) for data, tag, last, idle in self.tones]
        config = [(address << 32) | value for address, value in self.config]
        meta = [len(config), len(self.samples), len(tone_words), len(td), len(fd), len(self.dumps),
                len(self.model.formats), 0]
        files = {
            "meta.hex": (meta, 8),
            "cfg.hex": (config, 11),
            "smp.hex": (self.samples, 12),
            "tone.hex": (tone_words, 24),
            "evt_td.hex": (td, 16),
            "evt_fd.hex": (fd, 16),
            "fmt.hex": (self.model.formats, 1),
            "est.hex": (estimates, 32),
        }
        for name, (values, digits) in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                for value in values or [0]:
                    handle.write(f"{value:0{digits}x}\n")
        print(f"{self.name:13s} samples {len(self.samples):6d}  tones {len(tone_words):6d}  "
              f"events {len(td):3d} + {len(fd):3d}  formats {len(self.model.formats):2d}  "
              f"dumps {len(self.dumps):2d}  config {len(config):3d}")


# CHECKS

class CaseError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CaseError(message)


def events_of(case, kind):
    return [event for event in case.model.td_events if event.kind == kind]


# A coarse CFO error of 400 units of 2^-16 turn per 128 samples is 7.6 kHz.
CFO_TOLERANCE = 400


def check_packets(case, starts, packets):
    detects = events_of(case, DETECT)
    cfos = events_of(case, CFO)
    timings = events_of(case, TIMING)
    expect(len(detects) == len(packets), f"{case.name}: {len(detects)} detects for {len(packets)} packets")
    expect(len(cfos) == len(packets), f"{case.name}: {len(cfos)} CFO events")
    expect(len(timings) == len(packets), f"{case.name}: {len(timings)} timing events")
    kinds = [event.kind for event in case.model.td_events]
    expect(kinds == [DETECT, CFO, TIMING] * len(packets), f"{case.name}: event order {kinds}")
    for start, packet, detect, cfo, timing in zip(starts, packets, detects, cfos, timings):
        if os.environ.get("CASE_TRACE"):
            print(f"  {packet.describe():22s} detect +{detect.stamp - start} PC {detect.payload} "
                  f"CFO {cfo.payload} ({packet.cfo * PERIOD / SAMPLE_RATE * 65536:.0f}) "
                  f"timing +{timing.stamp - start} G {timing.payload}")
        expect(start + PERIOD < detect.stamp < start + 600, f"{case.name}: detect at {detect.stamp - start}")
        expected = packet.cfo * PERIOD / SAMPLE_RATE * 65536
        theta = cfo.payload
        expect(abs(theta - expected) < CFO_TOLERANCE, f"{case.name}: CFO {theta} against {expected:.0f}")
        expect(timing.stamp - start in LTF_PEAKS, f"{case.name}: timing at {timing.stamp - start}")
        expect(timing.payload >= 2 * case.model.field("LTF_PEAK_THR"), f"{case.name}: weak peak {timing.payload}")


def check_tones(case, packets):
    formats = [packet.code for packet in packets]
    expect(case.model.formats == formats, f"{case.name}: formats {case.model.formats} against {formats}")
    fd_kinds = [event.kind for event in case.model.fd_events]
    expected = []
    for packet in packets:
        expected.append(FORMAT)
        if packet.code == HE and not packet.sig_only:
            expected.append(DONE)
    expect(fd_kinds == expected, f"{case.name}: frequency-domain events {fd_kinds}")
    estimated = [packet for packet in packets if packet.code == HE and not packet.sig_only]
    expect(len(case.dumps) == len(estimated), f"{case.name}: {len(case.dumps)} dumps")
    for packet, dump in zip(estimated, case.dumps):
        check_estimates(case, packet, dump)


def check_estimates(case, packet, dump):
    # Smoothed estimates must follow the channel within 10% of its scale, except beside the pilots that
    # the pilot list cannot hold.
    inside = set(heltf_tones(packet.bandwidth, True))
    dropped = heltf_pilots(packet.bandwidth)[PILOT_LIST_ENTRIES:] if packet.streams == 2 else []
    worst = 0.0
    for tone in range(-1024, 1024):
        word = dump[tone % 2048]
        for pair in range(4):
            part = (word >> (32 * pair)) & 0xFFFFFFFF
            value = complex(signed(part, 16), signed(part >> 16, 16))
            rx, stream = divmod(pair, 2)
            if tone not in inside or stream >= packet.streams:
                expect(value == 0, f"{case.name}: tone {tone} of pair {pair} is not zero")
            elif all(abs(tone - pilot) > 5 for pilot in dropped):
                worst = max(worst, abs(value - packet.channel.response(rx, stream, tone * TONE_SPACING_4X)))
    expect(worst < 0.1 * TONE_SCALE, f"{case.name}: estimate error {worst:.0f} for {packet.describe()}")
    if os.environ.get("CASE_TRACE"):
        print(f"  {packet.describe():22s} largest estimate error {worst:.0f}")


class LateTagModel(HeAcqModel):
    # A capture that also takes its fields ("fields"), its count alone ("count") or its pilots ("pilots") from
    # the tags of symbol 1
    fault = None

    def _start_symbol(self, key, fields):
        super()._start_symbol(key, fields)
        if self.fault == "fields" and key == (KIND_HELTF, 1) and not self.ignore_symbol:
            self.capture.update(size=fields["size"], count=fields["count"], bandwidth=fields["bandwidth"])
        if self.fault == "count" and key == (KIND_HELTF, 1) and not self.ignore_symbol:
            self.capture.update(count=fields["count"])

    def _capture_tone(self, fields, tone):
        capture = self.capture
        if (self.fault == "pilots" and not self.ignore_symbol and capture is not None
                and capture["state"] == "symbol1" and fields["pilot"] and len(capture["pilots"]) < PILOT_LIST_ENTRIES):
            capture["pilots"].append(fields["index"])
        super()._capture_tone(fields, tone)


def run_packets(case, packets, other=False, first_start=300):
    starts = [first_start + number * PACKET_SPACING for number in range(len(packets))]
    total = starts[-1] + PACKET_SPACING
    chains = case.build_samples(list(zip(starts, packets)), total)
    case.feed_samples(quantize_samples(chains))
    for packet in packets:
        case.packet_tones(packet, other=other)
    return starts


# FORMAT BOUNDARIES
# Boundary packets carry chosen requantized values (t = rq(tone, 4, 12)) on the primary 20 MHz tones of both
# chains. The packets of one set share their L-SIG and every tone but the fine tone, which sets the margin exactly,
# so a change that moves the margin of one packet of the set moves the others the same way and takes one of them
# across its boundary. The margins are D = AQ - 2 AI (HT after symbol 1, VHT after symbol 2) and
# E = 16 S - REPTHR (AI + AQ) (HE), each met exactly and missed by one.

BOUNDARY_REPTHR = 13  # odd, so that 16 S can fall short of REPTHR (AI + AQ) by exactly one
BOUNDARY_INDICES, BOUNDARY_PILOT = sig_tones(BW20)
BOUNDARY_DATA = [index for index in BOUNDARY_INDICES if not BOUNDARY_PILOT[index]]
FINE_TONE = PRIMARY + 13
FULL_RANGE_TONES = [PRIMARY + offset for offset in (-24, -17, -9, -2, 4, 11, 18, 25)]


def balance_margin(sum_real, abs_real, abs_imag):
    return abs_imag - 2 * abs_real


def repeat_margin(sum_real, abs_real, abs_imag):
    return 16 * sum_real - BOUNDARY_REPTHR * (abs_real + abs_imag)


def tone_margin(margin, product):
    return margin(product[0], abs(product[0]), abs(product[1]))


def model_margin(model, margin):
    return margin(model.sum_real, model.abs_real, model.abs_imag)


def tone_product(received, stored):
    product_i = 0
    product_q = 0
    for chain in range(2):
        t_i, t_q = received[2 * chain], received[2 * chain + 1]
        l_i, l_q = stored[2 * chain], stored[2 * chain + 1]
        product_i += t_i * l_i + t_q * l_q
        product_q += t_q * l_i - t_i * l_q
    return product_i, product_q


def component_pair(rng, low, high):
    while True:
        first, second = (int(rng.integers(low, high + 1)) * int(rng.choice([-1, 1])) for _ in range(2))
        if abs(first) != abs(second):
            return first, second


# Symbol factors are Gaussian integers. A product of factor w keeps its shape exactly, so D is zero for the
# factors +-1 +- 2j and E is zero for 13 +- 3j.
def quadrature_factor(rng):
    return complex(rng.choice([-1, 1]), 2 * rng.choice([-1, 1]))


def repeat_factor(rng):
    return complex(13, 3 * rng.choice([-1, 1]))


def real_factor(rng):
    return complex(rng.choice([-1, 1]), 0)


def pilot_values(rng):
    return tuple(int(value) for value in rng.integers(-2048, 2048, 4))


def scaled_values(rng, channel, factor, full_range):
    # The largest scale takes the tone close to full range.
    products = [value * factor for value in channel]
    largest = 2047 // int(max(max(abs(value.real), abs(value.imag)) for value in products))
    scale = largest if full_range else int(rng.integers(1, largest + 1))
    return tuple(int(part * scale) for value in products for part in (value.real, value.imag))


def distinct_parts(values):
    return all(values[part] and abs(values[part]) != abs(values[part + 1]) for part in (0, 2))


def fine_product(margin, need, base, sign):
    # The margin is a(uI) + b |uQ|, so |uQ| follows from uI where it divides out.
    slope = margin(0, 0, 1)
    for product_i in range(base, base + 64):
        rest = need - margin(product_i, abs(product_i), 0)
        if rest % slope == 0 and rest // slope >= 100:
            return product_i, sign * (rest // slope)
    raise CaseError(f"fmt_stream: no fine tone for margin {need}")


def boundary_set(rng, symbols):
    # symbols: (factor, margin, targets) of symbols 1 and 2, targets None for no exact margin
    stored = {index: pilot_values(rng) for index in BOUNDARY_INDICES}
    received = [{index: pilot_values(rng) for index in BOUNDARY_INDICES} for _ in symbols]

    # L-SIG = channel times a scale, later symbols = channel times the symbol factor and a scale
    for index in BOUNDARY_DATA:
        if index == FINE_TONE:
            continue
        full_range = index in FULL_RANGE_TONES
        while True:
            channel = [complex(*component_pair(rng, 1, 120)) for _ in range(2)]
            values = [scaled_values(rng, channel, 1, full_range)]
            values += [scaled_values(rng, channel, factor(rng), full_range) for factor, _, _ in symbols]
            if all(distinct_parts(tone) for tone in values):
                break
        stored[index] = values[0]
        for symbol, tone in zip(received, values[1:]):
            symbol[index] = tone
    stored[FINE_TONE] = (0, 1, 1, 0)

    # fine tone
    # With L = (0, 1) on chain 0 and (1, 0) on chain 1 its product is (t0Q + t1I, t1Q - t0I).
    variants = []
    for symbol, (_, margin, targets) in zip(received, symbols):
        if targets is None:
            symbol[FINE_TONE] = pilot_values(rng)
            variants.append([symbol])
            continue
        rest = sum(tone_margin(margin, tone_product(symbol[index], stored[index]))
                   for index in BOUNDARY_DATA if index != FINE_TONE)
        if margin is balance_margin:
            base = int(rng.integers(600, 1400)) * int(rng.choice([-1, 1]))
        else:
            base = int(rng.integers(1500, 2500))
        sign = int(rng.choice([-1, 1]))
        products = [fine_product(margin, target - rest, base, sign) for target in targets]
        chain0 = [products[0][1] // -2 + int(rng.integers(-40, 40)), products[0][0] // 2 + int(rng.integers(-40, 40))]
        while not all(distinct_parts(chain0 + [product_i - chain0[1], product_q + chain0[0]])
                      for product_i, product_q in products):
            chain0[0] += 1
        group = []
        for product_i, product_q in products:
            variant = dict(symbol)
            variant[FINE_TONE] = (chain0[0], chain0[1], product_i - chain0[1], product_q + chain0[0])
            group.append(variant)
        variants.append(group)
    for symbol in [stored] + [variant for group in variants for variant in group]:
        expect(all(-2048 <= value <= 2047 for values in symbol.values() for value in values),
               "fmt_stream: boundary tone out of range")
    return stored, variants


def boundary_packets(rng):
    lsig, ((first_ht, first_open), (second_vht, second_legacy)) = boundary_set(
        rng, [(quadrature_factor, balance_margin, (1, 0)), (quadrature_factor, balance_margin, (1, 0))])
    repeated, ((first_he, first_short), (second_plain,)) = boundary_set(
        rng, [(repeat_factor, repeat_margin, (0, -1)), (real_factor, None, None)])

    # per set: code, requantized symbols, (symbol, margin, value) to check
    return [
        [(HT, (lsig, first_ht, second_legacy), [(1, balance_margin, 1)]),
         (VHT, (lsig, first_open, second_vht), [(1, balance_margin, 0), (2, balance_margin, 1)]),
         (LEGACY, (lsig, first_open, second_legacy), [(1, balance_margin, 0), (2, balance_margin, 0)])],
        [(HE, (repeated, first_he, second_plain), [(1, repeat_margin, 0)]),
         (LEGACY, (repeated, first_short, second_plain), [(1, repeat_margin, -1)])],
    ]


def raw_part(rng, value):
    # any 16-bit input that requantizes to the value, ties and saturation included
    choices = [raw for raw in range(max(16 * value - 24, -32768), min(16 * value + 24, 32767) + 1)
               if rq(raw, 4, 12) == value]
    return int(rng.choice(choices))


def pack_parts(parts):
    data = 0
    for number, part in enumerate(parts):
        data |= unsigned(part, 16) << (16 * number)
    return data


BOUNDARY_TAGS = [{index: pack_tag(index, BOUNDARY_PILOT[index], kind) for index in BOUNDARY_INDICES}
                 for kind in (KIND_LSIG, KIND_SYMBOL1, KIND_SYMBOL2)]


def boundary_formats(config, packets):
    model = HeAcqModel()
    for address, value in config:
        model.write(address, value)
    for raw_symbols in packets:
        for tags, raw in zip(BOUNDARY_TAGS, raw_symbols):
            for index in BOUNDARY_INDICES:
                model.tone(tags[index], pack_parts(raw[index]), index == BOUNDARY_INDICES[-1])
    return model.formats


def check_boundaries(case, families):
    # families: the raw values of the packets of each boundary set
    baselines = [boundary_formats(case.config, packets) for packets in families]
    names = ("L-SIG", "symbol 1", "symbol 2")
    parts = ("chain 0 I", "chain 0 Q", "chain 1 I", "chain 1 Q")

    def moves(symbol, change):
        # Apply change to the requantized values of one symbol in every packet, as a fault would.
        for baseline, packets in zip(baselines, families):
            changed = []
            for raw_symbols in packets:
                raw_symbols = list(raw_symbols)
                raw = dict(raw_symbols[symbol])
                for index in BOUNDARY_DATA:
                    values = change(index, raw[index])
                    if values is not None:
                        raw[index] = tuple(16 * value for value in values)
                raw_symbols[symbol] = raw
                changed.append(raw_symbols)
            if boundary_formats(case.config, changed) != baseline:
                return True
        return False

    # one LSB of one value
    for symbol in range(3):
        for tone in BOUNDARY_DATA:
            for part in range(4):
                for step in (-1, 1):
                    def change(index, raw):
                        values = [rq(value, 4, 12) for value in raw]
                        if index != tone or not -2048 <= values[part] + step <= 2047:
                            return None
                        values[part] += step
                        return values
                    expect(moves(symbol, change), f"fmt_stream: {step:+d} on {parts[part]} of {names[symbol]} "
                           f"tone {tone} moves no decision")

    # one bit of every stored or received word
    for symbol in range(3):
        for bit in range(48):
            for fault in ("inverted", "stuck at 0", "stuck at 1"):
                def change(index, raw):
                    word = sum(unsigned(rq(value, 4, 12), 12) << (12 * number) for number, value in enumerate(raw))
                    if fault == "inverted":
                        word ^= 1 << bit
                    elif fault == "stuck at 0":
                        word &= ~(1 << bit)
                    else:
                        word |= 1 << bit
                    return [signed(word >> (12 * number), 12) for number in range(4)]
                expect(moves(symbol, change), f"fmt_stream: bit {bit} {fault} in {names[symbol]} moves no decision")


# CASES

def case_single():
    case = Case("single", 101)
    case.configure()
    packets = [Packet(HE, BW160, size_4x=True, streams=2, amplitude=450, cfo=-35e3)]
    starts = run_packets(case, packets)
    check_packets(case, starts, packets)
    check_tones(case, packets)
    return case


def case_workload():
    case = Case("workload", 102)
    case.configure()
    packets = [
        Packet(HE, BW160, size_4x=False, streams=1, amplitude=420, cfo=40e3),
        Packet(HE, BW160, size_4x=True, streams=2, amplitude=380, cfo=-25e3),
        Packet(VHT, BW80, amplitude=500, cfo=55e3),
        Packet(HT, BW40, amplitude=1400, cfo=-60e3, echo=0.35),
        Packet(LEGACY, BW20, amplitude=300, cfo=15e3),
        Packet(HE, BW80, size_4x=False, streams=2, amplitude=450, cfo=-45e3),
        Packet(HE, BW20, size_4x=True, streams=1, amplitude=350, cfo=20e3),
    ]
    starts = run_packets(case, packets, other=True)
    check_packets(case, starts, packets)
    check_tones(case, packets)
    clipped = sum(1 for word in case.samples if any(
        unsigned(word >> (12 * part), 12) in (0x7FF, 0x800) for part in range(4)))
    expect(clipped > 0, "workload: no sample reaches the 12-bit limits")

    # With a DISARM that ends inside the packets, the second STFs trip the detector again.
    probe = HeAcqModel(strict=False)
    for address, value in case.config:
        probe.write(address, value)
    probe.write(ADDRESS["STF_DISARM"], 1500)
    for word in case.samples:
        probe.sample_word(word)
    extra = sum(event.kind == DETECT for event in probe.td_events) - len(packets)
    expect(extra >= len([packet for packet in packets if packet.code != LEGACY]),
           f"workload: only {extra} detects in the second STFs with a short DISARM")
    return case


def case_fmt_stream():
    case = Case("fmt_stream", 103)
    case.configure(repeat_threshold=BOUNDARY_REPTHR)
    packets = [Packet(code, bandwidth, sig_only=True) for code, bandwidth in
               ((HE, BW80), (VHT, BW40), (HT, BW160), (LEGACY, BW20), (HE, BW20))]
    for packet in packets:
        channel = ToneChannel(case.rng, TONE_SCALE)
        for tones in sig_symbols(case.rng, packet, channel, 60.0):
            case.feed_symbol(tones, 0)

    # boundary packets
    families = []
    for boundary_set_packets in boundary_packets(case.rng):
        families.append([])
        for code, symbols, margins in boundary_set_packets:
            raw_symbols = [{index: tuple(raw_part(case.rng, value) for value in values)
                            for index, values in symbol.items()} for symbol in symbols]
            families[-1].append(raw_symbols)
            for number, raw in enumerate(raw_symbols):
                tones = [(BOUNDARY_TAGS[number][index], [complex(raw[index][0], raw[index][1]),
                                                         complex(raw[index][2], raw[index][3])])
                         for index in BOUNDARY_INDICES]
                case.feed_symbol(tones, 0)
                for symbol, margin, value in margins:
                    if symbol == number:
                        measured = model_margin(case.model, margin)
                        expect(measured == value, f"fmt_stream: {FORMAT_NAMES[code]} boundary packet has "
                               f"{margin.__name__} {measured} after symbol {symbol}, not {value}")
            packets.append(Packet(code, BW20, sig_only=True))
    check_tones(case, packets)
    check_boundaries(case, families)
    expect(all(idle == 0 for _, _, _, idle in case.tones), "fmt_stream: idle cycles in the stream")
    return case


# Legacy packets at every rate, one tone a cycle, on the lowest primary channel. Symbols 1 and 2 of a legacy
# packet at 12 Mb/s and above carry QPSK or QAM, whose products with the L-SIG have I and Q parts of the same
# size on average, so AQ > AI alone would take many of them for HT or VHT.
LEGACY_PRIMARY = -224
LEGACY_SCALE = 16000.0
LEGACY_GAIN = 0.8
LEGACY_NOISE = 0.02
QAM_LEVELS = {"QPSK": [1], "16-QAM": [1, 3], "64-QAM": [1, 3, 5, 7]}


def qam_points(rng, levels, count):
    scale = math.sqrt(2 * sum(level * level for level in levels) / len(levels))
    parts = [rng.choice(levels, count) * rng.choice([-1, 1], count) for _ in range(2)]
    return (parts[0] + 1j * parts[1]) / scale


def legacy_symbols(rng, code, modulation):
    offsets = [offset for offset in range(-28, 29) if offset]
    indices = [LEGACY_PRIMARY + offset for offset in offsets]
    pilot = [abs(offset) in (7, 21) for offset in offsets]
    gains = [LEGACY_GAIN * LEGACY_SCALE * np.exp(2j * np.pi * rng.random()) for _ in range(2)]
    lsig = rng.choice([-1.0, 1.0], len(indices))
    bpsk = lambda: rng.choice([-1.0, 1.0], len(indices)).astype(complex)
    if code == HE:
        first, second = lsig.astype(complex), bpsk()
    elif code == HT:
        first, second = 1j * bpsk(), 1j * bpsk()
    elif code == VHT:
        first, second = bpsk(), 1j * bpsk()
    elif modulation == "BPSK":
        first, second = bpsk(), bpsk()
    else:
        first, second = (qam_points(rng, QAM_LEVELS[modulation], len(indices)) for _ in range(2))
    phase_step = rng.uniform(-0.08, 0.08)
    noise = LEGACY_NOISE * LEGACY_SCALE
    symbols = []
    for number, (kind, values) in enumerate(((KIND_LSIG, lsig), (KIND_SYMBOL1, first), (KIND_SYMBOL2, second))):
        rotation = np.exp(1j * phase_step * number)
        tones = []
        for index, flag, value in zip(indices, pilot, values):
            parts = [gain * value * rotation + noise * (rng.standard_normal() + 1j * rng.standard_normal())
                     for gain in gains]
            tones.append((pack_tag(index, flag, kind), parts))
        symbols.append(tones)
    return symbols


def case_fmt_legacy():
    case = Case("fmt_legacy", 110)
    case.configure()
    case.write("FMT_PRI", unsigned(LEGACY_PRIMARY, 11))
    plan = [(LEGACY, modulation) for modulation in QAM_LEVELS for _ in range(20)]
    plan += [(LEGACY, "BPSK")] * 6 + [(HT, None)] * 6 + [(VHT, None)] * 6 + [(HE, None)] * 6
    order = case.rng.permutation(len(plan))
    packets = []
    balanced = 0
    for position in order:
        code, modulation = plan[position]
        for number, tones in enumerate(legacy_symbols(case.rng, code, modulation)):
            case.feed_symbol(tones, 0)
            if number == 1 and code == LEGACY and modulation != "BPSK":
                balanced += case.model.abs_imag > case.model.abs_real
        packets.append(Packet(code, BW20, sig_only=True))
    check_tones(case, packets)
    expect(balanced >= 10, f"fmt_legacy: only {balanced} QAM packets have AQ > AI after symbol 1")
    expect(all(idle == 0 for _, _, _, idle in case.tones), "fmt_legacy: idle cycles in the stream")
    return case


def case_silence():
    case = Case("silence", 104)
    # PMIN must be above 2^(L+2) = 512 for the leak shift of 7.
    case.configure(leak=7, minimum_power=1024)
    noise_samples = 2000
    zero_samples = 4000
    packet = Packet(HE, BW80, size_4x=False, streams=1, amplitude=400, cfo=25e3)
    start = 300
    total = start + PACKET_SPACING
    chains = case.build_samples([(start, packet)], total)
    head = case.build_samples([], noise_samples)
    words = quantize_samples(head) + [0] * zero_samples + quantize_samples(chains)
    case.feed_samples(words)
    packet_start = noise_samples + zero_samples + start
    detects = events_of(case, DETECT)
    expect(all(event.stamp >= noise_samples + zero_samples for event in detects), "silence: detect in the zeros")
    check_packets(case, [packet_start], [packet])
    power = case.model.field("STF_PMIN")
    expect(power > 1 << (case.model.field("STF_LEAK") + 2), "silence: PMIN below the residue bound")

    # Without PMIN the residues of the same record trip the detector.
    probe = HeAcqModel()
    for address, value in case.config:
        probe.write(address, value)
    probe.write(ADDRESS["STF_PMIN"], 0)
    for word in words[:noise_samples + zero_samples]:
        probe.sample_word(word)
    expect(any(event.kind == DETECT for event in probe.td_events), "silence: the zeros would not trip the detector")
    case.packet_tones(packet)
    check_tones(case, [packet])
    return case


def case_false_detect():
    case = Case("false_detect", 105)
    case.configure()
    burst_start = 300
    burst_length = 1000
    gap = 800
    burst_period = qpsk(case.rng, PERIOD)
    burst = through_channel(case.rng, np.tile(burst_period, 8)[:burst_length], 450, 10e3, 0.0)
    packet = Packet(VHT, BW80, amplitude=420, cfo=-30e3)
    packet_start = burst_start + burst_length + gap

    # The L-LTF block repeated for longer than DISARM: its search finds a peak, so only DISARM re-arms the
    # detector, and the detect condition still holds when it does.
    disarm = case.model.field("STF_DISARM")
    repeat_start = packet_start + PACKET_SPACING
    repeat_length = disarm + 400
    repeat = through_channel(case.rng, np.tile(case.ltf_block, -(-repeat_length // PERIOD))[:repeat_length],
                             400, 18e3, 0.0)
    total = repeat_start + disarm + 2000
    chains = case.build_samples([(burst_start, burst), (packet_start, packet), (repeat_start, repeat)], total)
    case.feed_samples(quantize_samples(chains))

    # burst and packet
    detects = events_of(case, DETECT)
    expect(len(detects) == 4, f"false_detect: {len(detects)} detects")
    first, second, third, fourth = detects
    expect(burst_start < first.stamp < burst_start + burst_length, "false_detect: burst not detected")
    close = first.stamp + case.model.field("LTF_WSTART") + case.model.field("LTF_WLEN") - 1
    expect(second.stamp >= close + 4, "false_detect: packet detected before the window closed")
    expect(second.stamp <= first.stamp + disarm, "false_detect: re-armed by DISARM")
    kinds = [event.kind for event in case.model.td_events]
    expect(kinds == [DETECT, CFO, DETECT, CFO, TIMING, DETECT, CFO, TIMING, DETECT, CFO],
           f"false_detect: events {kinds}")
    timings = events_of(case, TIMING)
    expect(timings[0].stamp - packet_start in LTF_PEAKS, "false_detect: packet timing")
    burst_peak = max(case.metrics[first.stamp + 1000:close + 1])
    expect(burst_peak < case.model.field("LTF_PEAK_THR") // 2, f"false_detect: burst window peak {burst_peak}")

    # re-detect in the repetition
    expect(repeat_start + PERIOD < third.stamp < repeat_start + 600, f"false_detect: repetition detect at "
           f"{third.stamp - repeat_start}")
    window_start = third.stamp + case.model.field("LTF_WSTART")
    expect(window_start <= timings[1].stamp < window_start + case.model.field("LTF_WLEN")
           and timings[1].payload >= 2 * case.model.field("LTF_PEAK_THR"), "false_detect: repetition peak")
    expect(fourth.stamp == third.stamp + disarm + 1,
           f"false_detect: re-detect {fourth.stamp - third.stamp} samples after the detect, not {disarm + 1}")
    held = case.conditions[fourth.stamp - 16:fourth.stamp + 17]
    expect(all(held), "false_detect: the detect condition does not hold across the end of DISARM")
    expect(case.model.window is None and not any(case.conditions[repeat_start + repeat_length + 2 * PERIOD:]),
           "false_detect: the record ends inside a search window or with the detect condition")
    case.packet_tones(packet)
    check_tones(case, [packet])
    return case


def case_bw_mix():
    case = Case("bw_mix", 106)
    case.configure(coefficients=(608, 256, -48))
    packets = [
        Packet(HE, BW20, size_4x=True, streams=1, amplitude=380, cfo=12e3),
        Packet(HE, BW80, size_4x=False, streams=2, amplitude=420, cfo=-22e3),
        Packet(HE, BW40, size_4x=True, streams=2, amplitude=360, cfo=33e3),
        Packet(HE, BW160, size_4x=True, streams=1, amplitude=450, cfo=-18e3),
        Packet(HE, BW160, size_4x=False, streams=2, amplitude=400, cfo=27e3),
    ]
    starts = [300 + number * PACKET_SPACING for number in range(len(packets))]
    chains = case.build_samples(list(zip(starts, packets)), starts[-1] + PACKET_SPACING)
    case.feed_samples(quantize_samples(chains))
    check_packets(case, starts, packets)

    for packet in packets[:-1]:
        case.packet_tones(packet)
    last = packets[-1]
    edges = (515, 509, -509, -515)
    for tone in edges:
        expect(all(case.model.estimate_value(pair, tone) != (0, 0) for pair in (0, 2)),
               f"bw_mix: no old data at tone {tone}")

    # Stale words must not reach the estimates, so the same packet over other old data must give the same dump.
    probe = copy.deepcopy(case)
    for pair in range(4):
        for tone in edges:
            probe.model.estimates[pair][tone % 2048] = (12345, -12345)
    probe.packet_tones(last)
    case.packet_tones(last)
    expect(probe.dumps[-1] == case.dumps[-1], "bw_mix: old data reaches the 160 MHz 2x estimates")
    for tone in (-515, 509):
        expect(all(case.model.estimate_value(pair, tone) != (0, 0) for pair in range(4)),
               f"bw_mix: edge tone {tone} not filled")

    # Symbol 1 of a last, tone-only packet is tagged 160 MHz 4x and flags the tones above the last pilot instead of
    # the pilots. The capture keeps the fields and pilots of symbol 0, so its payload and estimates are those of
    # consistent tags. The flagged tones follow the pilots of symbol 0, so an estimator that walks its pilot list
    # in tone order reaches them if it appends them. The count stays the same in both symbols here, and the case
    # heltf_count changes it.
    late_flags = {tone for tone in heltf_tones(BW40, False) if tone > max(heltf_pilots(BW40))}
    mixed_tag = (True, BW160, late_flags)
    mixed = Packet(HE, BW40, size_4x=False, streams=2, symbol1_tag=mixed_tag)
    consistent = copy.deepcopy(case)
    consistent.packet_tones(Packet(HE, BW40, size_4x=False, streams=2))
    careless = {}
    for fault in ("fields", "pilots"):
        careless[fault] = copy.deepcopy(case)
        careless[fault].model.__class__ = LateTagModel
        careless[fault].model.fault = fault
        careless[fault].packet_tones(Packet(HE, BW40, size_4x=False, streams=2, symbol1_tag=mixed_tag))
    case.packet_tones(mixed)
    done = case.model.fd_events[-1]
    expect(done.kind == DONE and done.payload == 1 | (BW40 << 4), f"bw_mix: mixed tags give done {done}")
    expect(case.dumps[-1] == consistent.dumps[-1] and done.payload == consistent.model.fd_events[-1].payload,
           "bw_mix: symbol 1 tags change the estimates")
    for fault, probe in careless.items():
        expect(probe.dumps[-1] != case.dumps[-1], f"bw_mix: {fault} taken from symbol 1 go unseen")
    check_tones(case, packets + [mixed])
    return case


def case_pilots():
    case = Case("pilots", 107)
    case.configure()
    packets = [
        Packet(HE, BW160, size_4x=False, streams=2, amplitude=400, cfo=-28e3),
        Packet(HE, BW160, size_4x=True, streams=2, amplitude=430, cfo=36e3),
    ]
    starts = run_packets(case, packets)
    check_packets(case, starts, packets)
    check_tones(case, packets)
    flagged = sum((tag >> 11) & 1 for _, tag, _, _ in case.tones if (tag >> 12) & 7 == KIND_HELTF)
    expect(flagged == 2 * 2 * len(heltf_pilots(BW160)), f"pilots: {flagged} flagged tones")
    expect(len(heltf_pilots(BW160)) == PILOT_LIST_ENTRIES, "pilots: the pilots of 160 MHz fill the list")
    return case


def case_heltf_count():
    case = Case("heltf_count", 108)
    case.configure()

    # Symbol 1 of two-stream packets tagged as one symbol, alone and with every other field changed. The capture
    # keeps the count of symbol 0, so the estimates and payloads are those of consistent tags.
    pilots_160 = set(heltf_pilots(BW160))
    packets = []
    for bandwidth, size_4x, symbol1_tag in ((BW40, False, None), (BW160, True, (False, BW20, pilots_160))):
        packet = Packet(HE, bandwidth, size_4x=size_4x, streams=2, symbol1_tag=symbol1_tag, symbol1_count=0)
        consistent = copy.deepcopy(case)
        consistent.packet_tones(Packet(HE, bandwidth, size_4x=size_4x, streams=2))
        careless = copy.deepcopy(case)
        careless.model.__class__ = LateTagModel
        careless.model.fault = "count"
        careless.packet_tones(copy.deepcopy(packet))
        case.packet_tones(packet)
        packets.append(packet)
        done = case.model.fd_events[-1]
        expect(done.kind == DONE and done.payload & 1, f"heltf_count: {packet.describe()} gives done {done}")
        expect(case.dumps[-1] == consistent.dumps[-1] and done.payload == consistent.model.fd_events[-1].payload,
               f"heltf_count: the count of symbol 1 changes the estimates of {packet.describe()}")
        expect(careless.dumps[-1] != case.dumps[-1] and careless.model.fd_events[-1].payload != done.payload,
               f"heltf_count: a count taken from symbol 1 goes unseen in {packet.describe()}")

    # A one-stream packet, then a symbol 1 tagged as two streams, which is taken and ignored
    single = Packet(HE, BW20, size_4x=True, streams=1)
    case.packet_tones(single)
    dones = case.done_count()
    case.feed_symbol(stray_symbol1(case.rng, single), int(case.rng.integers(16, 120)))
    expect(case.done_count() == dones, "heltf_count: the stray symbol 1 gives a done event")
    last = Packet(HE, BW80, size_4x=False, streams=2)
    case.packet_tones(last)
    packets += [single, last]
    check_tones(case, packets)
    return case


def case_heltf_back_to_back():
    case = Case("heltf_back_to_back", 109)
    case.configure()

    # The tones after the last tone of each capture follow at once: the next L-SIG, a stray symbol 1, a kind-0
    # symbol. None of them starts a capture, so the testbench can read the estimates before the next HE-LTF.
    first = Packet(HE, BW20, size_4x=True, streams=1)
    second = Packet(HE, BW80, size_4x=False, streams=2)
    third = Packet(HE, BW160, size_4x=False, streams=1)
    case.packet_tones(first)
    case.packet_tones(second, first_gap=0)
    case.feed_symbol(stray_symbol1(case.rng, second), 0)
    case.packet_tones(third, first_gap=0)
    case.feed_symbol(other_symbol(case.rng, third, third.channel, 60.0), 0)
    packets = [first, second, third]
    check_tones(case, packets)
    expect(len(case.capture_ends) == len(packets), f"heltf_back_to_back: {len(case.capture_ends)} captures")
    for end in case.capture_ends:
        expect(end + 1 < len(case.tones), "heltf_back_to_back: the case ends with a capture")
        _, tag, _, idle = case.tones[end + 1]
        starts = (tag >> 12) & 7 == KIND_HELTF and not (tag >> 16) & 1
        expect(idle == 0 and not starts, f"heltf_back_to_back: tone {end + 1} waits or starts a capture")
    return case


def case_search_edge():
    # A search window of one sample (WLEN of 0 counts as 1) placed on the sample just before the first L-LTF peak.
    # The window closes below the threshold, so no timing event is emitted and the detector is re-armed from
    # sample n_close + 4 while the detect condition holds. Each detect therefore fires exactly four samples after
    # the close of the window before it. A window one sample longer would take the peak and emit a timing event.
    case = Case("search_edge", 110)
    case.configure()
    packet = Packet(VHT, BW20, amplitude=420, cfo=22e3)
    start = 300
    chains = case.build_samples([(start, packet)], start + PACKET_SPACING)
    words = quantize_samples(chains)[:start + 3000]
    probe = HeAcqModel()
    for address, value in case.config:
        probe.write(address, value)
    for word in words:
        probe.sample_word(word)
    first_detect = next(event.stamp for event in probe.td_events if event.kind == DETECT)
    peak = start + LTF_PEAKS[0]
    case.write("LTF_WSTART", peak - 1 - first_detect)
    case.write("LTF_WLEN", 0)
    case.feed_samples(words)

    wstart = case.model.field("LTF_WSTART")
    expect(wstart >= 16 and case.model.field("LTF_WLEN") == 0, "search_edge: WSTART below 16 or WLEN not 0")
    kinds = [event.kind for event in case.model.td_events]
    expect(kinds == [DETECT, CFO] * 3, f"search_edge: events {kinds}")
    detects = events_of(case, DETECT)
    expect(detects[0].stamp == first_detect, "search_edge: the window registers move the first detect")
    expect(start + PERIOD < first_detect < start + 600, f"search_edge: detect at {first_detect - start}")
    threshold = case.model.field("LTF_PEAK_THR")
    expect(case.metrics[peak - 1] < threshold <= case.metrics[peak],
           f"search_edge: metrics {case.metrics[peak - 1]} and {case.metrics[peak]} around the peak")
    for before, after in zip(detects, detects[1:]):
        close = before.stamp + wstart
        expect(after.stamp == close + 4, f"search_edge: detect {after.stamp - close} samples after the close")
        expect(all(case.conditions[close:close + 5]),
               f"search_edge: the detect condition does not hold from the close at {close - start}")
        expect(before.stamp + case.model.field("STF_DISARM") > after.stamp, "search_edge: re-armed by DISARM")
    expect(detects[1].stamp == peak + 3, "search_edge: the first window does not close just before the peak")

    # The same record with a window of two samples takes the peak.
    longer = HeAcqModel()
    for address, value in case.config:
        longer.write(address, value)
    longer.write(ADDRESS["LTF_WLEN"], 2)
    for word in words:
        longer.sample_word(word)
    timings = [event for event in longer.td_events if event.kind == TIMING]
    expect(timings and timings[0].stamp == peak and timings[0].payload == case.metrics[peak],
           "search_edge: a window of two samples does not take the peak")
    return case


CASES = {
    "single": case_single,
    "workload": case_workload,
    "fmt_stream": case_fmt_stream,
    "silence": case_silence,
    "false_detect": case_false_detect,
    "bw_mix": case_bw_mix,
    "pilots": case_pilots,
    "heltf_count": case_heltf_count,
    "heltf_back_to_back": case_heltf_back_to_back,
    "fmt_legacy": case_fmt_legacy,
    "search_edge": case_search_edge,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help=" ".join(CASES))
    parser.add_argument("--check", action="store_true",
                        help="write to a scratch folder and fail unless the committed files are equal")
    arguments = parser.parse_args()
    root = tempfile.mkdtemp() if arguments.check else CASE_ROOT
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")
    for name in arguments.names or CASES:
        try:
            case = CASES[name]()
        except CaseError as error:
            sys.exit(f"case check failed: {error}")
        case.write_files(root)
        if arguments.check:
            comparison = filecmp.dircmp(os.path.join(root, name), os.path.join(CASE_ROOT, name))
            differ = comparison.diff_files + comparison.left_only + comparison.right_only
            if differ:
                sys.exit(f"{name}: committed files differ from the generator: {' '.join(differ)}")


if __name__ == "__main__":
    main()
