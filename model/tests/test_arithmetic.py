import math
import os
import random

import pytest

import gen_nco_rom
from he_acq_model import (CORDIC_ANGLES, QUARTER_SINE, cordic_angle, round_real, rq, sat, table_cosine,
                          table_sine)

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# REQUANTIZATION

@pytest.mark.parametrize("value, shift, width, expected", [
    (1, 1, 8, 1),
    (-1, 1, 8, -1),
    (3, 1, 8, 2),
    (-3, 1, 8, -2),
    (5, 1, 8, 3),
    (-5, 1, 8, -3),
    (2, 2, 8, 1),
    (-2, 2, 8, -1),
    (1, 2, 8, 0),
    (-1, 2, 8, 0),
    (6, 2, 8, 2),
    (-6, 2, 8, -2),
    (7, 2, 8, 2),
    (-7, 2, 8, -2),
    (508, 2, 8, 127),
    (509, 2, 8, 127),
    (510, 2, 8, 127),
    (-510, 2, 8, -128),
    (-511, 2, 8, -128),
    (-514, 2, 8, -128),
    (10 ** 9, 15, 8, 127),
    (-(10 ** 9), 15, 8, -128),
    (32767, 0, 16, 32767),
    (32768, 0, 16, 32767),
    (-32768, 0, 16, -32768),
    (-32769, 0, 16, -32768),
    (131071 * 64 + 31, 6, 18, 131071),
    (131071 * 64 + 32, 6, 18, 131071),
    (-131072 * 64 - 32, 6, 18, -131072),
])
def test_rq_ties_away_and_saturation(value, shift, width, expected):
    assert rq(value, shift, width) == expected


def test_rq_matches_exact_rounding():
    generator = random.Random(3)
    for _ in range(20000):
        shift = generator.randrange(1, 12)
        width = generator.randrange(4, 20)
        value = generator.randrange(-(1 << 24), 1 << 24)
        exact = round_real(value / (1 << shift))
        assert rq(value, shift, width) == sat(exact, width)


def test_leak_zero_passes_input():
    for value in (-5, 0, 7, 12345):
        assert value - rq(value, 0, 26) + 9 == 9


# NCO TABLE

def test_nco_table_matches_formula():
    for address in range(1024):
        assert table_sine(address) == round_real(2047 * math.sin(2 * math.pi * address / 1024))
        assert table_cosine(address) == round_real(2047 * math.cos(2 * math.pi * address / 1024))
    assert len(QUARTER_SINE) == 257
    assert QUARTER_SINE[0] == 0 and QUARTER_SINE[256] == 2047


def test_nco_rom_file_is_current():
    with open(os.path.join(MODEL_DIR, "..", "rtl", "nco_sine_rom.sv")) as handle:
        committed = handle.read()
    assert committed == gen_nco_rom.render()
    assert committed.count("9'd") == 257


# CORDIC

def cordic_bound():
    # The table is rounded to whole units, so its errors add up over the 16 steps. The angle left after the
    # last step is at most the last step's exact angle, and the truncated shifts add at most as much again.
    exact = [math.atan(2.0 ** -step) * 65536 / (2 * math.pi) for step in range(16)]
    table_error = sum(abs(table - ideal) for table, ideal in zip(CORDIC_ANGLES, exact))
    return table_error + 2 * exact[15]


def test_cordic_bound_value():
    assert 3.9 < cordic_bound() < 4.0


def test_cordic_within_bound_of_atan2():
    generator = random.Random(5)
    bound = cordic_bound()
    worst = 0.0
    for _ in range(30000):
        radius = generator.uniform(2 ** 12, 2 ** 26)
        angle = generator.uniform(-math.pi, math.pi)
        ci = max(min(int(radius * math.cos(angle)), 2 ** 26 - 1), -2 ** 26)
        cq = max(min(int(radius * math.sin(angle)), 2 ** 26 - 1), -2 ** 26)
        reference = math.atan2(cq, ci) * 65536 / (2 * math.pi)
        error = (cordic_angle(ci, cq) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= bound


def test_cordic_axes():
    assert cordic_angle(1 << 20, 0) == 0
    assert abs(cordic_angle(0, 1 << 20) - 16384) <= 4
    assert abs(cordic_angle(0, -(1 << 20)) + 16384) <= 4
    assert abs(abs(cordic_angle(-(1 << 20), 0)) - 32768) <= 4
