import pytest

from he_acq_model import (ADDRESS, DONE, HE, HT, KIND_HELTF, KIND_LSIG, KIND_OTHER, KIND_SYMBOL1, KIND_SYMBOL2,
                          LEGACY, VHT, HeAcqModel, UnknownValueError, pack_tag, unsigned)

PRIMARY = 96


def tone_word(*parts):
    word = 0
    for number, part in enumerate(parts):
        word |= unsigned(part, 16) << (16 * number)
    return word


def send_symbol(model, kind, values):
    offsets = [offset for offset in range(-26, 27) if offset]
    for position, offset in enumerate(offsets):
        value = values[position]
        tag = pack_tag(PRIMARY + offset, abs(offset) in (7, 21), kind)
        model.tone(tag, tone_word(int(value.real), int(value.imag), int(value.real), int(value.imag)),
                   position == len(offsets) - 1)


def signs(seed):
    return [3000 * (1 if (seed * 7919 + 104729 * position) % 11 < 6 else -1) for position in range(52)]


@pytest.mark.parametrize("code", [HE, HT, VHT, LEGACY])
def test_format_decisions(code):
    model = HeAcqModel()
    model.write(ADDRESS["FMT_PRI"], PRIMARY)
    lsig = [complex(value, 0) for value in signs(1)]
    bpsk = [complex(value, 0) for value in signs(2)]
    qbpsk = [complex(0, value) for value in signs(3)]
    first, second = {HE: (lsig, bpsk), HT: (qbpsk, qbpsk), VHT: (bpsk, qbpsk), LEGACY: (bpsk, bpsk)}[code]
    send_symbol(model, KIND_LSIG, lsig)
    send_symbol(model, KIND_SYMBOL1, first)
    assert model.formats == ([code] if code in (HE, HT) else [])
    send_symbol(model, KIND_SYMBOL2, second)
    assert model.formats == [code]


def test_symbols_without_lsig_decide_legacy():
    model = HeAcqModel()
    model.write(ADDRESS["FMT_PRI"], PRIMARY)
    send_symbol(model, KIND_SYMBOL1, [complex(0, value) for value in signs(4)])
    assert model.formats == []
    send_symbol(model, KIND_SYMBOL2, [complex(0, value) for value in signs(5)])
    assert model.formats == [LEGACY]


def test_cut_symbol_gives_no_decision():
    model = HeAcqModel()
    model.write(ADDRESS["FMT_PRI"], PRIMARY)
    lsig = [complex(value, 0) for value in signs(6)]
    send_symbol(model, KIND_LSIG, lsig)
    model.tone(pack_tag(PRIMARY - 26, False, KIND_SYMBOL1), tone_word(3000, 0, 3000, 0), False)
    model.tone(pack_tag(PRIMARY - 26, False, KIND_OTHER), 0, True)
    assert model.formats == []


def capture(model, tones, number=0, count=0, size=1, values=None):
    for position, tone in enumerate(tones):
        value = values[position] if values else 100 + tone
        model.tone(pack_tag(tone, False, KIND_HELTF, size, number, count, 0), tone_word(value, -value, value, 0),
                   position == len(tones) - 1)


def test_whole_word_writes_and_untouched_words():
    model = HeAcqModel()
    model.write(0x080, (1 << 31) | (unsigned(9, 11) << 16) | unsigned(-9, 11))
    capture(model, list(range(-8, 9)))
    assert model.fd_events[-1].kind == DONE
    before = list(model.estimates[0])
    assert before[5] != (0, 0) and before[8] != (0, 0)

    capture(model, [4, 9], count=1, values=[50, 60])
    after = model.estimates[0]
    assert after[4] == (50, -50) and after[9] == (60, -60)
    assert all(after[address] == (0, 0) for address in (5, 6, 7, 8, 10, 11))
    assert all(after[address] == before[address] for address in range(2048) if not 4 <= address <= 11)
    assert model.estimates[1] == [(0, 0)] * 2048


def test_symbol_one_combines_by_p_matrix():
    model = HeAcqModel()
    model.write(0x080, (1 << 31) | (unsigned(40, 11) << 16) | unsigned(4, 11))
    tones = list(range(4, 41))
    capture(model, tones, number=0, count=1, values=[1000] * len(tones))
    assert model.fd_events == []
    capture(model, tones, number=1, count=1, values=[-201] * len(tones))
    assert model.estimate_value(0, 20) == (601, -601)
    assert model.estimate_value(1, 20) == (400, -400)


def test_unknown_estimates_raise():
    model = HeAcqModel()
    with pytest.raises(UnknownValueError):
        model.estimate(0)
