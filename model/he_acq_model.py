import math
from collections import deque


class UnknownValueError(Exception):
    pass


class AmbiguousCaseError(Exception):
    pass


# NUMBER FORMATS

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def rq(value, shift, width):
    if shift == 0:
        return sat(value, width)
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return sat(-magnitude if value < 0 else magnitude, width)


def round_real(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# NCO TABLE

QUARTER_SIZE = 256
SINE_AMPLITUDE = 2047
QUARTER_SINE = [round_real(SINE_AMPLITUDE * math.sin(math.pi / 2 * index / QUARTER_SIZE))
                for index in range(QUARTER_SIZE + 1)]


def table_sine(address):
    quadrant, offset = divmod(address % (4 * QUARTER_SIZE), QUARTER_SIZE)
    if quadrant == 0:
        return QUARTER_SINE[offset]
    if quadrant == 1:
        return QUARTER_SINE[QUARTER_SIZE - offset]
    if quadrant == 2:
        return -QUARTER_SINE[offset]
    return -QUARTER_SINE[QUARTER_SIZE - offset]


def table_cosine(address):
    return table_sine(address + QUARTER_SIZE)


# CORDIC

CORDIC_STEPS = 16
CORDIC_ANGLES = [round_real(math.atan(2.0 ** -step) * 65536 / (2 * math.pi)) for step in range(CORDIC_STEPS)]
CORDIC_WIDTH = 29


def cordic_angle(ci, cq):
    if ci < 0:
        x, y, z = -ci, -cq, -32768
    else:
        x, y, z = ci, cq, 0
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        assert sat(x, CORDIC_WIDTH) == x and sat(y, CORDIC_WIDTH) == y
    return signed(z, 16)


# L-LTF CORRELATION

TAPS = 128


def reference_signs(words):
    signs = []
    for tap in range(TAPS):
        word = words[tap // 16]
        bit = 2 * (tap % 16)
        signs.append((-1 if (word >> bit) & 1 else 1, -1 if (word >> (bit + 1)) & 1 else 1))
    return signs


def tap_product(tap, sign):
    return (tap[0] * sign[0] + tap[1] * sign[1], tap[1] * sign[0] - tap[0] * sign[1])


def direct_correlation(taps, signs):
    total_i = 0
    total_q = 0
    for tap, sign in zip(taps, signs):
        product_i, product_q = tap_product(tap, sign)
        total_i += product_i
        total_q += product_q
    return total_i, total_q


def lane_tap(cycle, lane, lanes):
    if cycle % 2 == 0:
        return cycle * lanes + lane
    return cycle * lanes + lanes - 1 - lane


def folded_correlation(taps, signs, lanes):
    segments = -(-TAPS // lanes)
    total_i = 0
    total_q = 0
    for cycle in range(segments):
        partial_i = 0
        partial_q = 0
        for lane in range(lanes):
            tap = lane_tap(cycle, lane, lanes)
            if tap >= TAPS:
                continue
            product_i, product_q = tap_product(taps[tap], signs[tap])
            partial_i += product_i
            partial_q += product_q
        total_i += partial_i
        total_q += partial_q
    return total_i, total_q


# REGISTER MAP

class Register:
    def __init__(self, name, mask, reset, writable=True):
        self.name = name
        self.mask = mask
        self.reset = reset
        self.writable = writable


REGISTERS = {
    0x000: Register("ID", 0xFFFFFFFF, 0x48410100, writable=False),
    0x004: Register("CTRL", 0x00000001, 0),
    0x008: Register("STATUS", 0x00000001, 0),
    0x010: Register("STF_LEAK", 0x00000007, 4),
    0x014: Register("STF_THR", 0x000000FF, 128),
    0x018: Register("STF_PMIN", 0x07FFFFFF, 4096),
    0x01C: Register("STF_DISARM", 0x0000FFFF, 5760),
    0x020: Register("LTF_WSTART", 0x0000FFFF, 256),
    0x024: Register("LTF_WLEN", 0x0000FFFF, 2048),
    0x028: Register("LTF_PEAK_THR", 0x01FFFFFF, 4096),
    0x060: Register("FMT_PRI", 0x000007FF, 0),
    0x064: Register("FMT_REPTHR", 0x0000000F, 12),
    0x070: Register("EST_C0", 0x00000FFF, 1024),
    0x074: Register("EST_C1", 0x00000FFF, 0),
    0x078: Register("EST_C2", 0x00000FFF, 0),
}
for _number in range(8):
    REGISTERS[0x040 + 4 * _number] = Register(f"REF{_number}", 0xFFFFFFFF, 0)
for _band in range(4):
    for _range in range(4):
        REGISTERS[0x080 + 16 * _band + 4 * _range] = Register(f"RANGE_{_band}_{_range}", 0x87FF07FF, 0)
ADDRESS = {register.name: address for address, register in REGISTERS.items()}


# EVENTS

DETECT = 1
CFO = 2
TIMING = 3
FORMAT = 4
DONE = 5

LEGACY = 0
HT = 1
VHT = 2
HE = 3


class Event:
    def __init__(self, kind, stamp, payload):
        self.kind = kind
        self.stamp = stamp
        self.payload = payload

    def word(self):
        return (self.kind << 60) | (unsigned(self.stamp, 28) << 32) | unsigned(self.payload, 32)

    def __repr__(self):
        return f"Event({self.kind}, {self.stamp}, {self.payload:#x})"


# TONE TAG

KIND_OTHER = 0
KIND_LSIG = 1
KIND_SYMBOL1 = 2
KIND_SYMBOL2 = 3
KIND_HELTF = 4

PILOT_LIST_ENTRIES = 32
ESTIMATE_TONES = 2048


def pack_tag(index, pilot=False, kind=0, size=0, number=0, count=0, bandwidth=0):
    return (unsigned(index, 11) | (int(pilot) << 11) | (kind << 12) | (size << 15) | (number << 16)
            | (count << 17) | (bandwidth << 18))


def unpack_tag(tag):
    return {
        "index": signed(tag, 11),
        "pilot": (tag >> 11) & 1,
        "kind": (tag >> 12) & 7,
        "size": (tag >> 15) & 1,
        "number": (tag >> 16) & 1,
        "count": (tag >> 17) & 1,
        "bandwidth": (tag >> 18) & 3,
    }


# UNKNOWN-AWARE ARITHMETIC

def known(*values):
    return all(value is not None for value in values)


def complex_rq(value, shift, width):
    if value is None:
        return None
    return (rq(value[0], shift, width), rq(value[1], shift, width))


def complex_add(first, second):
    if not known(first, second):
        return None
    return (first[0] + second[0], first[1] + second[1])


def complex_sub(first, second):
    if not known(first, second):
        return None
    return (first[0] - second[0], first[1] - second[1])


def complex_scale(value, factor):
    if value is None:
        return None
    return (value[0] * factor, value[1] * factor)


# SMOOTHING

def range_mask(ranges):
    inside = set()
    for start, end, enable in ranges:
        if enable:
            inside.update(range(start, end + 1))
    return inside


def smooth_pair(raw, inside, pilots, size_4x, two_streams, coefficients):
    low = -ESTIMATE_TONES // 2
    high = ESTIMATE_TONES // 2

    def value_at(values, tone):
        if low <= tone < high:
            return values[tone - low]
        return (0, 0)

    def interp(values, tone, step):
        before = tone - step in inside
        after = tone + step in inside
        if before and after:
            return complex_rq(complex_add(value_at(values, tone - step), value_at(values, tone + step)), 1, 16)
        if before:
            return value_at(values, tone - step)
        if after:
            return value_at(values, tone + step)
        return (0, 0)

    tones = range(low, high)
    distance = 1 if size_4x else 2

    # pilot repair
    repaired = list(raw)
    if two_streams:
        for tone in set(pilots):
            if low <= tone < high:
                repaired[tone - low] = interp(raw, tone, distance)

    # 2x interpolation
    filled = list(repaired)
    if not size_4x:
        for tone in tones:
            if tone % 2:
                filled[tone - low] = interp(repaired, tone, 1)

    # range limit
    limited = [filled[tone - low] if tone in inside else (0, 0) for tone in tones]

    # 5-tap filter with mirrored taps
    c0, c1, c2 = coefficients
    output = []
    for tone in tones:
        if tone not in inside:
            output.append((0, 0))
            continue
        centre = value_at(limited, tone)
        sides = []
        for offset in (1, 2):
            left = value_at(limited, tone - offset) if tone - offset in inside else value_at(limited, tone + offset)
            right = value_at(limited, tone + offset) if tone + offset in inside else value_at(limited, tone - offset)
            sides.append(complex_add(left, right))
        if not known(centre, *sides):
            output.append(None)
            continue
        total = complex_add(complex_add(complex_scale(centre, c0), complex_scale(sides[0], c1)),
                            complex_scale(sides[1], c2))
        output.append(complex_rq(total, 10, 16))
    return output


# MODEL

class HeAcqModel:
    def __init__(self, strict=True):
        self.strict = strict
        self.lag_sram = [None] * 128
        self.tone_sram = [None] * 128
        self.estimates = [[None] * ESTIMATE_TONES for _ in range(4)]
        self.reference_cache = (None, None)
        self.reset_axi()
        self.reset_core()

    # RESETS

    def reset_axi(self):
        self.registers = {address: register.reset for address, register in REGISTERS.items()}

    def reset_core(self):
        self.sample_count = 0
        self.phase = 0
        self.increment = 0
        self.nco_loads = {}
        self.fill = 0
        self.stf_i = [0, 0]
        self.stf_q = [0, 0]
        self.stf_power = [0, 0]
        self.armed_from = 0
        self.last_detect = None
        self.delay_lines = [deque([(0, 0)] * TAPS, maxlen=TAPS) for _ in range(2)]
        self.window = None
        self.td_events = []

        self.valid = [False] * 64
        self.decision_open = True
        self.sum_real = 0
        self.abs_real = 0
        self.abs_imag = 0
        self.open_symbol = None
        self.ignore_symbol = False
        self.capture = None
        self.pending_word = None
        self.fd_events = []
        self.formats = []

    # CONFIGURATION

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        register = REGISTERS.get(address)
        if register is None or not register.writable:
            return
        byte_mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                byte_mask |= 0xFF << (8 * byte)
        # The event queue and its overflow flag are not modelled, so a STATUS write changes nothing here.
        if register.name == "CTRL":
            if data & byte_mask & 1:
                self.rearm()
            return
        if register.name == "STATUS":
            return
        old = self.registers[address]
        self.registers[address] = ((old & ~byte_mask) | (data & byte_mask)) & register.mask

    def field(self, name):
        return self.registers[ADDRESS[name]]

    def rearm(self):
        self.armed_from = min(self.armed_from, self.sample_count)

    def range_set(self, bandwidth):
        ranges = []
        for number in range(4):
            word = self.registers[0x080 + 16 * bandwidth + 4 * number]
            ranges.append((signed(word, 11), signed(word >> 16, 11), (word >> 31) & 1))
        return ranges

    def reference(self):
        words = tuple(self.registers[0x040 + 4 * number] for number in range(8))
        if self.reference_cache[0] != words:
            self.reference_cache = (words, reference_signs(words))
        return self.reference_cache[1]

    # SAMPLE FRONT AND TIME-DOMAIN PATH

    def sample(self, chains):
        n = self.sample_count

        # nco
        if n in self.nco_loads:
            self.phase = 0
            self.increment = self.nco_loads.pop(n)
        address = self.phase >> 14
        cosine = table_cosine(address)
        sine = table_sine(address)
        self.phase = (self.phase + self.increment) % (1 << 24)

        # derotation
        derotated = []
        for x_i, x_q in chains:
            y_i = x_i * cosine + x_q * sine
            y_q = x_q * cosine - x_i * sine
            derotated.append((rq(y_i, 15, 8), rq(y_q, 15, 8)))

        # lag line
        slot = n % 128
        lagged = []
        for chain in range(2):
            if self.fill < 128:
                lagged.append((0, 0))
            else:
                word = self.lag_sram[slot]
                if word is None:
                    raise UnknownValueError("lag line read before written")
                lagged.append(word[chain])
        self.lag_sram[slot] = (tuple(chains[0]), tuple(chains[1]))
        self.fill = min(self.fill + 1, 128)

        # integrators
        leak = self.field("STF_LEAK")
        for chain in range(2):
            x_i, x_q = chains[chain]
            d_i, d_q = lagged[chain]
            p_i = rq(x_i * d_i + x_q * d_q, 6, 18)
            p_q = rq(x_q * d_i - x_i * d_q, 6, 18)
            power = rq(x_i * x_i + x_q * x_q, 6, 18)
            self.stf_i[chain] = sat(self.stf_i[chain] - rq(self.stf_i[chain], leak, 26) + p_i, 26)
            self.stf_q[chain] = sat(self.stf_q[chain] - rq(self.stf_q[chain], leak, 26) + p_q, 26)
            self.stf_power[chain] = sat(self.stf_power[chain] - rq(self.stf_power[chain], leak, 26) + power, 26)

        # combine and detect
        combined_i = self.stf_i[0] + self.stf_i[1]
        combined_q = self.stf_q[0] + self.stf_q[1]
        combined_power = self.stf_power[0] + self.stf_power[1]
        larger = max(abs(combined_i), abs(combined_q))
        smaller = min(abs(combined_i), abs(combined_q))
        magnitude = larger + (smaller >> 1)
        detect = (n >= self.armed_from
                  and (self.last_detect is None or n > self.last_detect + 8)
                  and 256 * magnitude >= self.field("STF_THR") * combined_power
                  and combined_power >= self.field("STF_PMIN"))

        # delay lines and correlation
        signs = self.reference()
        metric = 0
        for chain in range(2):
            self.delay_lines[chain].appendleft(derotated[chain])
            corr_i, corr_q = direct_correlation(self.delay_lines[chain], signs)
            metric += rq(corr_i, 5, 12) ** 2 + rq(corr_q, 5, 12) ** 2
        self.last_metric = metric

        # peak search
        if self.window is not None and self.window["start"] <= n:
            if metric > self.window["best"]:
                self.window["best"] = metric
                self.window["index"] = n
            if n == self.window["end"]:
                if self.strict and detect:
                    raise AmbiguousCaseError(f"detect at the close of a search window, sample {n}")
                if self.strict and n - self.window["detect"] < 8:
                    raise AmbiguousCaseError(f"search window closes before the CFO event, sample {n}")
                if self.window["best"] >= self.field("LTF_PEAK_THR"):
                    self.td_events.append(Event(TIMING, self.window["index"], self.window["best"]))
                else:
                    self.armed_from = min(self.armed_from, n + 4)
                self.window = None

        # detect events
        if detect:
            if self.strict and self.last_detect is not None and n - self.last_detect < 8:
                raise AmbiguousCaseError(f"detect at {n} before the NCO load of the detect at {self.last_detect}")
            theta = cordic_angle(combined_i, combined_q)
            self.td_events.append(Event(DETECT, n, combined_power))
            self.td_events.append(Event(CFO, n, theta))
            self.nco_loads[n + 8] = (2 * theta) % (1 << 24)
            self.armed_from = n + self.field("STF_DISARM") + 1
            self.last_detect = n
            start = n + max(self.field("LTF_WSTART"), 16)
            self.window = {"detect": n, "start": start, "end": start + max(self.field("LTF_WLEN"), 1) - 1,
                           "best": -1, "index": None}

        self.sample_count = unsigned(n + 1, 28)
        return detect

    def sample_word(self, word):
        values = [signed(word >> (12 * part), 12) for part in range(4)]
        return self.sample(((values[0], values[1]), (values[2], values[3])))

    # TONE PATH

    def tone(self, tag, data, last):
        fields = unpack_tag(tag)
        kind = fields["kind"]
        if kind > KIND_HELTF:
            kind = KIND_OTHER
        key = (kind, fields["number"] if kind == KIND_HELTF else 0)
        if self.open_symbol != key:
            if self.open_symbol is not None:
                self._cut_symbol()
            self._start_symbol(key, fields)
        tone = (signed(data, 16), signed(data >> 16, 16), signed(data >> 32, 16), signed(data >> 48, 16))
        if kind in (KIND_LSIG, KIND_SYMBOL1, KIND_SYMBOL2):
            self._format_tone(kind, fields, tone)
        elif kind == KIND_HELTF:
            self._capture_tone(fields, tone)
        if last:
            self._end_symbol()
            self.open_symbol = None

    def _start_symbol(self, key, fields):
        self.open_symbol = key
        kind, number = key
        if kind == KIND_LSIG:
            self.valid = [False] * 64
            self.decision_open = True
        elif kind in (KIND_SYMBOL1, KIND_SYMBOL2):
            self.sum_real = 0
            self.abs_real = 0
            self.abs_imag = 0
        elif kind == KIND_HELTF and number == 0:
            self.capture = {"size": fields["size"], "count": fields["count"], "bandwidth": fields["bandwidth"],
                            "state": "symbol0", "pilots": []}
        elif kind == KIND_HELTF and number == 1:
            if self.capture is not None and self.capture["state"] == "await1":
                self.capture["state"] = "symbol1"
            else:
                self.ignore_symbol = True
                return
        self.ignore_symbol = False

    def _cut_symbol(self):
        kind, number = self.open_symbol
        if kind == KIND_HELTF and not self.ignore_symbol and self.capture is not None:
            self._flush_word()
            self.capture = None

    def _end_symbol(self):
        kind, number = self.open_symbol
        if kind == KIND_SYMBOL1 and self.decision_open:
            if self.sum_real > 0 and 16 * self.sum_real >= self.field("FMT_REPTHR") * (self.abs_real + self.abs_imag):
                self._decide(HE)
            elif self.abs_imag > 2 * self.abs_real:
                self._decide(HT)
        elif kind == KIND_SYMBOL2 and self.decision_open:
            self._decide(VHT if self.abs_imag > 2 * self.abs_real else LEGACY)
        elif kind == KIND_HELTF and not self.ignore_symbol and self.capture is not None:
            self._flush_word()
            if self.capture["state"] == "symbol0" and self.capture["count"]:
                self.capture["state"] = "await1"
            else:
                self._smooth()
                self.capture = None

    def _decide(self, code):
        self.decision_open = False
        self.formats.append(code)
        self.fd_events.append(Event(FORMAT, 0, code))

    # format detector
    def _format_tone(self, kind, fields, tone):
        offset = fields["index"] - signed(self.field("FMT_PRI"), 11)
        if fields["pilot"] or not 1 <= abs(offset) <= 26:
            return
        address = offset + 32
        values = [rq(part, 4, 12) for part in tone]
        if kind == KIND_LSIG:
            self.tone_sram[address] = tuple(values)
            self.valid[address] = True
            return
        if not self.decision_open or not self.valid[address]:
            return
        stored = self.tone_sram[address]
        if stored is None:
            raise UnknownValueError("tone store read before written")
        product_i = 0
        product_q = 0
        for chain in range(2):
            t_i, t_q = values[2 * chain], values[2 * chain + 1]
            l_i, l_q = stored[2 * chain], stored[2 * chain + 1]
            product_i += t_i * l_i + t_q * l_q
            product_q += t_q * l_i - t_i * l_q
        self.sum_real += product_i
        self.abs_real += abs(product_i)
        self.abs_imag += abs(product_q)

    # HE-LTF capture
    def _capture_tone(self, fields, tone):
        if self.ignore_symbol or self.capture is None:
            return
        state = self.capture["state"]
        if state not in ("symbol0", "symbol1"):
            return
        index = fields["index"]
        address = index % ESTIMATE_TONES
        if state == "symbol0" and fields["pilot"] and len(self.capture["pilots"]) < PILOT_LIST_ENTRIES:
            self.capture["pilots"].append(index)
        word = address >> 2
        if self.pending_word is not None and self.pending_word[0] != word:
            self._flush_word()
        if self.pending_word is None:
            self.pending_word = (word, {})
        self.pending_word[1][address & 3] = ((tone[0], tone[1]), (tone[2], tone[3]))

    def _flush_word(self):
        if self.pending_word is None:
            return
        word, delivered = self.pending_word
        self.pending_word = None
        symbol1 = self.capture["state"] == "symbol1"
        for rx in range(2):
            for position in range(4):
                address = 4 * word + position
                value = delivered[position][rx] if position in delivered else (0, 0)
                if not symbol1:
                    self.estimates[2 * rx][address] = value
                    continue
                first = self.estimates[2 * rx][address]
                self.estimates[2 * rx][address] = complex_rq(complex_sub(first, value), 1, 16)
                self.estimates[2 * rx + 1][address] = complex_rq(complex_add(first, value), 1, 16)

    def _smooth(self):
        capture = self.capture
        inside = range_mask(self.range_set(capture["bandwidth"]))
        coefficients = tuple(signed(self.field(name), 12) for name in ("EST_C0", "EST_C1", "EST_C2"))
        two_streams = bool(capture["count"])
        for pair in range(4):
            if pair % 2 and not two_streams:
                raw = [(0, 0)] * ESTIMATE_TONES
            else:
                raw = [self.estimates[pair][tone % ESTIMATE_TONES]
                       for tone in range(-ESTIMATE_TONES // 2, ESTIMATE_TONES // 2)]
            output = smooth_pair(raw, inside, capture["pilots"], capture["size"], two_streams, coefficients)
            for offset, value in enumerate(output):
                self.estimates[pair][(offset - ESTIMATE_TONES // 2) % ESTIMATE_TONES] = value
        payload = capture["count"] | (capture["size"] << 1) | (capture["bandwidth"] << 4)
        self.fd_events.append(Event(DONE, 0, payload))

    # ESTIMATE PORT

    def estimate(self, address):
        word = 0
        for pair in range(4):
            value = self.estimates[pair][address % ESTIMATE_TONES]
            if value is None:
                raise UnknownValueError(f"estimate of pair {pair} at address {address} is unknown")
            word |= (unsigned(value[0], 16) | (unsigned(value[1], 16) << 16)) << (32 * pair)
        return word

    def estimate_value(self, pair, tone):
        value = self.estimates[pair][tone % ESTIMATE_TONES]
        if value is None:
            raise UnknownValueError(f"estimate of pair {pair} at tone {tone} is unknown")
        return value
