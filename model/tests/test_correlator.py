import random

import pytest

from he_acq_model import TAPS, direct_correlation, folded_correlation, lane_tap, reference_signs


def random_case(generator):
    taps = [(generator.randrange(-128, 128), generator.randrange(-128, 128)) for _ in range(TAPS)]
    words = [generator.randrange(1 << 32) for _ in range(8)]
    return taps, reference_signs(words)


@pytest.mark.parametrize("lanes", range(20, 65))
def test_folded_sum_equals_direct(lanes):
    generator = random.Random(lanes)
    for _ in range(40):
        taps, signs = random_case(generator)
        assert folded_correlation(taps, signs, lanes) == direct_correlation(taps, signs)
    extreme = [(-128, -128)] * TAPS
    signs = reference_signs([0xFFFFFFFF] * 8)
    assert folded_correlation(extreme, signs, lanes) == direct_correlation(extreme, signs) == (32768, 0)


@pytest.mark.parametrize("lanes", range(20, 65))
def test_fold_visits_every_tap_once(lanes):
    segments = -(-TAPS // lanes)
    assert segments <= 7
    visited = sorted(lane_tap(cycle, lane, lanes) for cycle in range(segments) for lane in range(lanes))
    assert [tap for tap in visited if tap < TAPS] == list(range(TAPS))


def test_folded_sum_sees_a_wrong_fold():
    generator = random.Random(99)
    taps, signs = random_case(generator)
    shuffled = list(signs)
    shuffled[0], shuffled[127] = shuffled[127], shuffled[0]
    while shuffled[0] == signs[0]:
        taps, signs = random_case(generator)
        shuffled = list(signs)
        shuffled[0], shuffled[127] = shuffled[127], shuffled[0]
    taps[0] = (100, 100)
    taps[127] = (-100, 50)
    assert folded_correlation(taps, shuffled, 32) != direct_correlation(taps, signs)
