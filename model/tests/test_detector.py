import random

from he_acq_model import DETECT, HeAcqModel, ADDRESS

NOISE_SAMPLES = 3000
ZERO_SAMPLES = 4000


SEEDS = range(11, 19)


def run_silence(minimum_power, seed):
    generator = random.Random(seed)
    model = HeAcqModel()
    model.write(ADDRESS["STF_LEAK"], 7)
    model.write(ADDRESS["STF_THR"], 128)
    model.write(ADDRESS["STF_PMIN"], minimum_power)
    for _ in range(NOISE_SAMPLES):
        model.sample([(round(generator.gauss(0, 20)), round(generator.gauss(0, 20))) for _ in range(2)])
    for _ in range(ZERO_SAMPLES):
        model.sample([(0, 0), (0, 0)])
    return model, [event.stamp for event in model.td_events if event.kind == DETECT]


def test_no_detect_after_input_goes_to_zero():
    # PMIN of 1024 is above 2^(L+2) = 512 for the leak shift of 7.
    for seed in SEEDS:
        model, detects = run_silence(1024, seed)
        assert detects == []
        assert model.stf_power[0] + model.stf_power[1] < 1024


def test_noise_alone_passes_power_but_not_ratio():
    model = HeAcqModel()
    model.write(ADDRESS["STF_LEAK"], 7)
    generator = random.Random(12)
    powers = []
    for _ in range(NOISE_SAMPLES):
        model.sample([(round(generator.gauss(0, 20)), round(generator.gauss(0, 20))) for _ in range(2)])
        powers.append(model.stf_power[0] + model.stf_power[1])
    assert min(powers[1000:]) > 1024
    assert model.td_events == []


def test_detect_in_zeros_without_minimum_power():
    # Whether the residues line up depends on the noise, so several noise records are run.
    firing = 0
    for seed in SEEDS:
        model, detects = run_silence(0, seed)
        assert all(stamp >= NOISE_SAMPLES for stamp in detects)
        firing += bool(detects)
    assert firing >= len(SEEDS) // 2
