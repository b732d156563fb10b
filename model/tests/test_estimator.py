import cmath
import math
import random

import pytest

from he_acq_model import (ADDRESS, DONE, KIND_HELTF, PILOT_LIST_ENTRIES, HeAcqModel, pack_tag, unsigned)

TONE_SPACING = 78.125e3
SCALE = 4000.0
DELAYS = (0.0, 25e-9, 60e-9)
GAINS = (1.0, 0.5, 0.25)
NOISE = 8
COEFFICIENTS = (448, 224, 64)
RANGES_160 = ((-1012, -515), (-509, -12), (12, 509), (515, 1012))
PILOTS_80 = (24, 92, 158, 226, 266, 334, 400, 468)
PILOTS_160 = sorted([centre + sign * tone for centre in (-512, 512) for sign in (-1, 1) for tone in PILOTS_80])


def inside(tone):
    return any(start <= tone <= end for start, end in RANGES_160)


def make_channel(seed):
    generator = random.Random(seed)
    taps = {}
    for rx in range(2):
        for stream in range(2):
            taps[rx, stream] = [gain * cmath.exp(2j * math.pi * generator.random()) for gain in GAINS]

    def response(rx, stream, tone):
        return SCALE * sum(tap * cmath.exp(-2j * math.pi * tone * TONE_SPACING * delay)
                           for tap, delay in zip(taps[rx, stream], DELAYS))
    return response


def error_bound(reach):
    # Every smoothed value is a weighted mean, weights non-negative and summing to one, of received tones no
    # further than reach tones away, so the channel's slope times reach bounds the bias. The P combine
    # halves the sum of two noise values, and four roundings add at most 2 LSB to each part.
    slope = SCALE * 2 * math.pi * TONE_SPACING * sum(gain * delay for gain, delay in zip(GAINS, DELAYS))
    return reach * slope + math.sqrt(2) * NOISE + 2 * math.sqrt(2)


def run_packet(size_4x, flag_pilots=True, seed=21):
    response = make_channel(seed)
    generator = random.Random(seed + 1)
    model = HeAcqModel()
    for number, (start, end) in enumerate(RANGES_160):
        model.write(0x080 + 16 * 3 + 4 * number, (1 << 31) | (unsigned(end, 11) << 16) | unsigned(start, 11))
    for name, value in zip(("EST_C0", "EST_C1", "EST_C2"), COEFFICIENTS):
        model.write(ADDRESS[name], unsigned(value, 12))

    tones = [tone for tone in range(-1024, 1024) if inside(tone) and (size_4x or tone % 2 == 0)]
    for symbol in range(2):
        for position, tone in enumerate(tones):
            pilot = tone in PILOTS_160
            parts = []
            for rx in range(2):
                first = response(rx, 0, tone)
                second = response(rx, 1, tone)
                if pilot:
                    value = (first + second) * (1 if symbol == 0 else -1)
                else:
                    value = first + second if symbol == 0 else -first + second
                parts += [round(value.real + generator.randint(-NOISE, NOISE)),
                          round(value.imag + generator.randint(-NOISE, NOISE))]
            data = 0
            for number, part in enumerate(parts):
                data |= unsigned(part, 16) << (16 * number)
            tag = pack_tag(tone, pilot and flag_pilots, KIND_HELTF, int(size_4x), symbol, 1, 3)
            model.tone(tag, data, position == len(tones) - 1)
    assert [event.kind for event in model.fd_events] == [DONE]

    errors = {}
    for pair in range(4):
        for tone in range(-1024, 1024):
            if inside(tone):
                real, imag = model.estimate_value(pair, tone)
                errors[pair, tone] = abs(complex(real, imag) - response(pair // 2, pair % 2, tone))
            else:
                assert model.estimate_value(pair, tone) == (0, 0)
    return errors


def reach(size_4x):
    return 3 if size_4x else 5


def edges():
    found = []
    for start, end in RANGES_160:
        found += [start, start + 1, end - 1, end]
    return found


def near_dropped_pilot(tone, size_4x):
    dropped = PILOTS_160[PILOT_LIST_ENTRIES:]
    return any(abs(tone - pilot) <= reach(size_4x) for pilot in dropped)


@pytest.mark.parametrize("size_4x", [False, True])
def test_smoothed_estimates_within_bound(size_4x):
    bound = error_bound(reach(size_4x))
    errors = run_packet(size_4x)
    checked = [(pair, tone) for pair, tone in errors if not near_dropped_pilot(tone, size_4x)]
    assert all(errors[key] <= bound for key in checked)

    listed = PILOTS_160[:PILOT_LIST_ENTRIES]
    assert max(errors[pair, tone] for pair in range(4) for tone in listed) <= bound
    assert max(errors[pair, tone] for pair in range(4) for tone in edges()) <= bound


@pytest.mark.parametrize("size_4x", [False, True])
def test_without_pilot_repair_pilots_exceed_bound(size_4x):
    bound = error_bound(reach(size_4x))
    errors = run_packet(size_4x, flag_pilots=False)
    for pair in range(4):
        assert max(errors[pair, tone] for tone in PILOTS_160) > bound
    assert min(max(errors[pair, tone] for pair in range(4)) for tone in PILOTS_160) > bound


@pytest.mark.parametrize("size_4x", [False, True])
def test_every_pilot_of_160_mhz_within_bound(size_4x):
    bound = error_bound(reach(size_4x))
    errors = run_packet(size_4x)
    assert max(errors[pair, tone] for pair in range(4) for tone in PILOTS_160) <= bound
