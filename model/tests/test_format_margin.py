import math

import numpy as np

from he_acq_model import ADDRESS, HT, LEGACY, VHT, HeAcqModel, pack_tag, unsigned

DATA_TONES = 48
QAM_LEVELS = {"QPSK": [1], "16-QAM": [1, 3], "64-QAM": [1, 3, 5, 7]}
SYMBOLS = 20000


def level_sum_distribution(levels, count):
    # exact distribution of the sum of |I| over the data tones, in units of the smallest level
    distribution = {0: 1.0}
    for _ in range(count):
        step = {}
        for total, probability in distribution.items():
            for level in levels:
                step[total + level] = step.get(total + level, 0.0) + probability / len(levels)
        distribution = step
    return distribution


def balanced_above(levels, factor):
    distribution = level_sum_distribution(levels, DATA_TONES)
    return sum(p_imag * p_real for imag, p_imag in distribution.items()
               for real, p_real in distribution.items() if imag > factor * real)


def qbpsk_ratios(snr_db, seed=7):
    # AQ / AI of QBPSK symbols over two chains of unit gain, with the same noise on the stored L-SIG tones
    rng = np.random.default_rng(seed)
    sigma = math.sqrt(10 ** (-snr_db / 10) / 2)

    def noise():
        return sigma * (rng.standard_normal((SYMBOLS, 2, DATA_TONES)) + 1j * rng.standard_normal((SYMBOLS, 2, DATA_TONES)))

    gain = np.exp(2j * np.pi * rng.random((SYMBOLS, 2, 1)))
    lsig = rng.choice([-1.0, 1.0], (SYMBOLS, 1, DATA_TONES))
    symbol = 1j * rng.choice([-1.0, 1.0], (SYMBOLS, 1, DATA_TONES))
    product = ((gain * symbol + noise()) * np.conj(gain * lsig + noise())).sum(axis=1)
    return np.abs(product.imag).sum(axis=1) / np.abs(product.real).sum(axis=1)


# QAM DATA SYMBOLS

def test_qam_data_rarely_passes_for_qbpsk():
    assert balanced_above(QAM_LEVELS["QPSK"], 2) == 0.0
    assert 1.5e-11 < balanced_above(QAM_LEVELS["16-QAM"], 2) < 2.5e-11
    assert 5.0e-9 < balanced_above(QAM_LEVELS["64-QAM"], 2) < 6.0e-9


def test_smaller_factor_passes_qam():
    assert balanced_above(QAM_LEVELS["64-QAM"], 1.5) > 2e-4


# QBPSK THROUGH NOISE

def test_qbpsk_passes_from_6_db():
    assert np.all(qbpsk_ratios(6.0) > 2)
    assert np.mean(qbpsk_ratios(4.0) > 2) > 0.98
    assert np.mean(qbpsk_ratios(6.0) > 3) < 0.9


def test_rotation_limit():
    # A QBPSK product turned by theta has AQ / AI = cot(theta).
    limit = math.degrees(math.atan(0.5))
    assert abs(limit - 26.57) < 0.01


# MODEL DECISION AT THE BOUNDARY

def decide(imag_per_tone, real_per_tone, kind_of_quadrature):
    # one primary data tone, L = (1, 0) on chain 0 and zero on chain 1, so u = t on chain 0
    model = HeAcqModel()
    model.write(ADDRESS["FMT_PRI"], 0)
    offset = 1
    model.tone(pack_tag(offset, False, 1), unsigned(16, 16), True)
    # a negative S keeps symbol 1 from deciding HE
    quadrature = (-real_per_tone, imag_per_tone)
    symbols = [quadrature, (-1, 0)] if kind_of_quadrature == 1 else [(-1, 0), quadrature]
    for kind, (real, imag) in zip((2, 3), symbols):
        data = unsigned(16 * real, 16) | (unsigned(16 * imag, 16) << 16)
        model.tone(pack_tag(offset, False, kind), data, True)
    return model.formats


def test_model_decides_on_twice_ai():
    assert decide(201, 100, 1) == [HT]
    assert decide(200, 100, 1) == [LEGACY]
    assert decide(201, 100, 2) == [VHT]
    assert decide(200, 100, 2) == [LEGACY]
