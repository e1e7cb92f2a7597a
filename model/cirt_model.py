from collections import deque

SYNC = 0xA5C3
WINDOW_WORDS = 104
TAPS = 64
POOL_SLOTS = 16
TIME_MASK = (1 << 40) - 1

X0_INIT = 1024 << 8
X1_INIT = 0
P00_INIT = 1 << 20
P01_INIT = 0
P11_INIT = 1 << 16

COEFFICIENTS = (
    (0, 256, 0, 0),
    (-9, 236, 34, -5),
    (-14, 210, 70, -10),
    (-16, 179, 107, -14),
    (-16, 144, 144, -16),
    (-14, 107, 179, -16),
    (-10, 70, 210, -14),
    (-5, 34, 236, -9),
)

REGISTER_ID = 0x00
REGISTER_CONTROL = 0x01
REGISTER_STATUS = 0x02
REGISTER_DROP_COUNT = 0x04
REGISTER_SYNC_ERRORS = 0x05
REGISTER_WINDOW_COUNT = 0x06
REGISTER_REPORT_COUNT = 0x07
REGISTER_LEAK_SHIFT = 0x08
REGISTER_EDGE_RATIO = 0x09
REGISTER_FILTER_R = 0x0A
REGISTER_FILTER_Q0 = 0x0B
REGISTER_FILTER_Q1 = 0x0C

CONTROL_ENGINE_ENABLE = 1
CONTROL_PORT_RESET = 2
CONTROL_ENGINE_RESET = 4


# fixed-point arithmetic

def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


# saturation events, the stimulus generator keeps 16-bit ones at zero
clips = {16: 0, 32: 0}


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high or x < low:
        clips[bits] = clips.get(bits, 0) + 1
        return high if x > high else low
    return x


def usat(x, bits):
    return max(0, min((1 << bits) - 1, x))


def sat16(x):
    return sat(x, 16)


def sat32(x):
    return sat(x, 32)


def mul(a, b, k):
    return sat32(rnd(a * b, k))


def msb(x):
    return x.bit_length() - 1


def mag(re, im):
    big = max(abs(re), abs(im))
    small = min(abs(re), abs(im))
    return big + (small >> 2) + (small >> 3)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Config:

    def __init__(self):
        self.leak_shift = 3
        self.edge_ratio = 64
        self.filter_r = 4096
        self.filter_q0 = 16
        self.filter_q1 = 16

    def write(self, address, data):
        if address == REGISTER_LEAK_SHIFT:
            self.leak_shift = data & 7
        elif address == REGISTER_EDGE_RATIO:
            self.edge_ratio = data & 0xFF
        elif address == REGISTER_FILTER_R:
            self.filter_r = data & 0xFFFF
        elif address == REGISTER_FILTER_Q0:
            self.filter_q0 = data & 0xFFFF
        elif address == REGISTER_FILTER_Q1:
            self.filter_q1 = data & 0xFFFF

    def read(self, address):
        return {
            REGISTER_LEAK_SHIFT: self.leak_shift,
            REGISTER_EDGE_RATIO: self.edge_ratio,
            REGISTER_FILTER_R: self.filter_r,
            REGISTER_FILTER_Q0: self.filter_q0,
            REGISTER_FILTER_Q1: self.filter_q1,
        }.get(address)


# window format

class Window:

    def __init__(self, tag, anchor, timestamp, seq, taps, flags=0, upper=(0, 0, 0, 0), label=None):
        self.tag = tag
        self.anchor = anchor
        self.timestamp = timestamp & TIME_MASK
        self.seq = seq
        self.taps = list(taps)
        self.flags = flags
        self.upper = upper
        self.label = label
        self.sync = SYNC
        self.overrides = {}

    @property
    def entry(self):
        return 4 * self.tag + self.anchor

    def words(self):
        upper_tag, upper_anchor, upper_time, upper_seq = self.upper
        header = [
            self.sync,
            self.flags & 0xFFFF,
            (upper_tag << 5 | self.tag) & 0xFFFF,
            (upper_anchor << 2 | self.anchor) & 0xFFFF,
            (upper_time << 8 | self.timestamp >> 32) & 0xFFFF,
            self.timestamp >> 16 & 0xFFFF,
            self.timestamp & 0xFFFF,
            (upper_seq << 8 | self.seq) & 0xFFFF,
        ]
        samples = []
        for pair in range(TAPS // 2):
            value = 0
            for re, im in (self.taps[2 * pair], self.taps[2 * pair + 1]):
                value = value << 24 | (re & 0xFFF) << 12 | (im & 0xFFF)
            samples += [value >> 32 & 0xFFFF, value >> 16 & 0xFFFF, value & 0xFFFF]
        words = header + samples
        for index, word in self.overrides.items():
            words[index] = word
        return words

    @classmethod
    def from_words(cls, words):
        assert len(words) == WINDOW_WORDS
        taps = []
        for pair in range(TAPS // 2):
            value = words[8 + 3 * pair] << 32 | words[9 + 3 * pair] << 16 | words[10 + 3 * pair]
            taps.append((signed(value >> 36, 12), signed(value >> 24, 12)))
            taps.append((signed(value >> 12, 12), signed(value, 12)))
        timestamp = (words[4] & 0xFF) << 32 | words[5] << 16 | words[6]
        window = cls(words[2] & 31, words[3] & 3, timestamp, words[7] & 0xFF, taps, flags=words[1])
        window.sync = words[0]
        return window

    def buffer_rows(self):
        # rows 0..31 tap pairs, 32 and 33 header, as the writer stores them
        words = self.words()
        rows = []
        for pair in range(TAPS // 2):
            rows.append(words[8 + 3 * pair] << 32 | words[9 + 3 * pair] << 16 | words[10 + 3 * pair])
        rows.append(words[1] << 48 | words[2] << 32 | words[3] << 16 | words[4])
        rows.append(words[5] << 48 | words[6] << 32 | words[7] << 16)
        return rows


# datapath steps

def interpolate(taps, n, f):
    coefficients = COEFFICIENTS[f]
    aligned = []
    for k in range(TAPS):
        sum_re = 0
        sum_im = 0
        for j in range(4):
            index = k + n - 1 + j
            if 0 <= index < TAPS:
                sum_re += coefficients[j] * taps[index][0]
                sum_im += coefficients[j] * taps[index][1]
        aligned.append((sat16(rnd(sum_re, 4)), sat16(rnd(sum_im, 4))))
    return aligned


def correlate(aligned, reference):
    def tap(k):
        if 0 <= k < TAPS:
            return reference[k]
        return (0, 0)

    sums = []
    for lag in (0, -1, 1):
        sum_re = 0
        sum_im = 0
        for k in range(TAPS):
            a_re, a_im = aligned[k]
            r_re, r_im = tap(k + lag)
            sum_re += a_re * r_re + a_im * r_im
            sum_im += a_im * r_re - a_re * r_im
        sums.append((sum_re, sum_im))
    return sums


def delay_error(mag_p, mag_e, mag_l):
    if mag_p == 0:
        return 0
    difference = mag_e - mag_l
    size = min(64, (32 * abs(difference)) // mag_p)
    return size if difference >= 0 else -size


def phasor(prompt):
    re, im = prompt
    if re == 0 and im == 0:
        return (16384, 0)
    largest = max(abs(re), abs(im))
    shift = max(0, msb(largest) - 14)
    re_n = re >> shift
    im_n = im >> shift
    index = min(63, mag(re_n, im_n) >> 10)
    gain = (1 << 30) // (index * 1024 + 512)
    return (rnd(re_n * gain, 16), -rnd(im_n * gain, 16))


def derotate(aligned, unit):
    u_re, u_im = unit
    result = []
    for a_re, a_im in aligned:
        result.append((sat16(rnd(a_re * u_re - a_im * u_im, 14)), sat16(rnd(a_re * u_im + a_im * u_re, 14))))
    return result


def leaky_average(reference, derotated, leak_shift, valid):
    if not valid:
        return list(derotated)
    result = []
    for (r_re, r_im), (d_re, d_im) in zip(reference, derotated):
        result.append((sat16(r_re + ((d_re - r_re) >> leak_shift)), sat16(r_im + ((d_im - r_im) >> leak_shift))))
    return result


def leading_edge(reference, edge_ratio):
    magnitudes = [mag(re, im) for re, im in reference]
    peak = max(magnitudes)
    threshold = (peak * edge_ratio) >> 8
    for k, value in enumerate(magnitudes):
        if value >= threshold:
            return k, peak
    return 0, peak


def elapsed(timestamp, last):
    difference = (timestamp - last) & TIME_MASK
    if difference >= 1 << 39:
        return 0
    return min(4095, difference >> 26)


def prediction_point(delay, prediction):
    p = delay + rnd(prediction, 8)
    s = max(-1024, min(1023, p - 1024))
    return s >> 6, (s >> 3) & 7, s & ~7


class FilterState:

    def __init__(self, x0=X0_INIT, x1=X1_INIT, p00=P00_INIT, p01=P01_INIT, p11=P11_INIT, last=0):
        self.x0 = x0
        self.x1 = x1
        self.p00 = p00
        self.p01 = p01
        self.p11 = p11
        self.last = last

    def fields(self):
        return (self.x0, self.x1, self.p00, self.p01, self.p11, self.last)


def filter_update(state, measurement, tau, config):
    t1 = mul(state.p11, tau, 8)
    p01p = sat32(state.p01 + t1)
    t2 = mul(sat32(state.p01 + p01p), tau, 8)
    p00p = sat32(state.p00 + t2 + config.filter_q0 * tau)
    p11p = sat32(state.p11 + config.filter_q1 * tau)
    x0p = sat32(state.x0 + mul(state.x1, tau, 8))

    # gain, S below 1 is read as 1 (FILTER_R = 0 with a predicted P00 of 0 reaches it)
    s = max(1, sat32(p00p + config.filter_r))
    e2 = msb(s) - 15
    m = s >> e2 if e2 >= 0 else s << -e2
    inverse = (1 << 31) // m
    k0 = min(65536, (p00p * inverse) >> (15 + e2))
    k1 = sat32((p01p * inverse) >> (15 + e2))

    y = sat32(measurement - x0p)
    new = FilterState(
        x0=sat32(x0p + mul(k0, y, 16)),
        x1=sat32(state.x1 + mul(k1, y, 16)),
        p00=max(0, sat32(p00p - mul(k0, p00p, 16))),
        p01=sat32(p01p - mul(k0, p01p, 16)),
        p11=max(0, sat32(p11p - mul(k1, p01p, 16))),
        last=state.last,
    )
    return new, y, k0, k1


def entry_delay_update(delay, y, k0):
    residual = sat32(y - mul(k0, y, 16))
    return sat16(delay + rnd(residual, 10))


def report_value(ref_was_valid, anchor, tag, arrival, le, mag_p):
    quality = le << 10 | usat(mag_p >> 26, 10)
    return (ref_was_valid << 7 | anchor << 5 | tag) << 56 | arrival << 16 | quality


def report_bytes(value):
    return [value >> (56 - 8 * index) & 0xFF for index in range(8)]


# engine: predict, align, correlate, merge, update, report

class Engine:

    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.reset()

    def reset(self):
        self.reference = {}
        self.entry_delay = {}
        self.entry_count = {}
        self.entry_edge = {}
        self.tag_blink = {}
        self.tag_state = {}
        self.trace = []

    def predict(self, window):
        delay = self.entry_delay.get(window.entry, 0)
        blink = self.tag_blink.get(window.tag)
        if blink is not None and blink[0] == window.seq:
            prediction = blink[1]
        else:
            state = self.tag_state.get(window.tag)
            if state is not None:
                tau = elapsed(window.timestamp, state.last)
                prediction = sat32(state.x0 + rnd(state.x1 * tau, 8))
            else:
                prediction = X0_INIT
            self.tag_blink[window.tag] = (window.seq, prediction)
        return delay, prediction

    def process(self, window):
        config = self.config
        entry = window.entry
        delay, prediction = self.predict(window)
        n, f, s_used = prediction_point(delay, prediction)

        aligned = interpolate(window.taps, n, f)
        ref_was_valid = entry in self.reference
        reference = self.reference.get(entry, [(0, 0)] * TAPS)
        prompt, early, late = correlate(aligned, reference)
        mag_p = mag(*prompt)
        mag_e = mag(*early)
        mag_l = mag(*late)

        # merge
        unit = phasor(prompt)
        derotated = derotate(aligned, unit)
        merged = leaky_average(reference, derotated, config.leak_shift, ref_was_valid)
        self.reference[entry] = merged
        le, peak = leading_edge(merged, config.edge_ratio)
        self.entry_edge[entry] = (le, peak)

        # update
        err = delay_error(mag_p, mag_e, mag_l)
        z = s_used + err
        measurement = (z + 1024 - delay) << 8
        state = self.tag_state.get(window.tag)
        if state is None:
            state = FilterState(last=window.timestamp)
        tau = elapsed(window.timestamp, state.last)
        new, y, k0, k1 = filter_update(state, measurement, tau, config)
        new.last = window.timestamp
        self.tag_state[window.tag] = new
        self.entry_delay[entry] = entry_delay_update(delay, y, k0)
        self.entry_count[entry] = usat(self.entry_count.get(entry, 0) + 1, 16)

        arrival = (window.timestamp + z) & TIME_MASK
        report = report_value(int(ref_was_valid), window.anchor, window.tag, arrival, le, mag_p)
        self.trace.append(dict(
            label=window.label, tag=window.tag, anchor=window.anchor, delay=delay, prediction=prediction,
            n=n, f=f, s_used=s_used, mag_p=mag_p, mag_e=mag_e, mag_l=mag_l, err=err, z=z, tau=tau,
            y=y, k0=k0, k1=k1, state=new.fields(), entry_delay=self.entry_delay[entry], le=le, peak=peak,
            unit=unit, report=report,
        ))
        return report

    def entry_row(self, entry):
        le, peak = self.entry_edge.get(entry, (0, 0))
        delay = self.entry_delay.get(entry, 0) & 0xFFFF
        return le << 32 | peak << 38 | self.entry_count.get(entry, 0) << 16 | delay

    def reference_word(self, entry, word):
        taps = self.reference.get(entry, [(0, 0)] * TAPS)
        value = 0
        for re, im in (taps[2 * word], taps[2 * word + 1]):
            value = value << 32 | (re & 0xFFFF) << 16 | (im & 0xFFFF)
        return value


# window writer framing

class Writer:

    def __init__(self):
        self.sync_errors = 0
        self.drops = 0
        self.commits = 0
        self.reset()

    def reset(self):
        self.history = deque([False] * WINDOW_WORDS, maxlen=WINDOW_WORDS)
        self.locked = False
        self.words = None
        self.dropping = False
        # a window framed by the history rule, and each window locked after it until a word follows a gap,
        # is unproven; when complete it is held until the next word or a gap shows its phase
        self.unproven = False
        self.held = None

    def abandon(self):
        self.words = None
        self.dropping = False
        self.locked = False

    def discard_open_window(self):
        if self.words is not None and not self.dropping:
            self.dropping = True
            self.drops += 1
        if self.held is not None:
            self.held = None
            self.drops += 1

    def gap(self):
        # returns the held window, committed, or None
        words = self.held
        self.held = None
        if words is not None:
            self.commits += 1
        return words

    def feed(self, word, after_gap, pool_full, engine_in_reset):
        # returns the committed window's words or None
        sync_earlier = self.history[0]
        self.history.append(word == SYNC)
        committed = None
        if self.held is not None:
            if word == SYNC or after_gap:
                committed = self.gap()
            self.held = None
        if self.words is not None and after_gap:
            self.sync_errors += 1
            self.abandon()
        if self.words is not None:
            self.words.append(word)
            if len(self.words) < WINDOW_WORDS:
                return None
            words = self.words
            dropping = self.dropping
            self.words = None
            self.dropping = False
            if dropping:
                return None
            if self.unproven:
                self.held = words
                return None
            self.commits += 1
            return words
        if self.locked:
            if word != SYNC:
                self.sync_errors += 1
                self.locked = False
                return committed
        elif not (word == SYNC and (after_gap or sync_earlier)):
            return committed
        self.unproven = not after_gap and (not self.locked or self.unproven)
        self.locked = True
        self.words = [word]
        self.dropping = engine_in_reset or pool_full
        if self.dropping:
            self.drops += 1
        return committed


# whole chip without timing

class Chip:

    def __init__(self):
        self.power_on()

    def power_on(self):
        self.config = Config()
        self.engine = Engine(self.config)
        self.writer = Writer()
        self.pool = deque()
        self.engine_enable = True
        self.port_reset = False
        self.engine_reset = False
        self.last_valid = False
        self.report_count = 0
        self.reports = []
        self.slot = 0
        self.in_reset = False

    def rst_n(self, asserted=True):
        # pad registers keep win_valid history across the reset
        reports = self.reports
        last_valid = self.last_valid
        if asserted:
            self.power_on()
        self.reports = reports
        self.last_valid = last_valid
        self.in_reset = asserted

    def idle(self, cycles=1):
        if cycles > 0:
            self.last_valid = False
            self.commit(self.writer.gap())

    def commit(self, words):
        if words is not None:
            self.pool.append((Window.from_words(words), self.slot))
            self.slot = (self.slot + 1) % POOL_SLOTS
            self.run()

    def send(self, word):
        after_gap = not self.last_valid
        self.last_valid = True
        if self.port_reset or self.in_reset:
            return
        self.commit(self.writer.feed(word, after_gap, len(self.pool) >= POOL_SLOTS, self.engine_reset))

    def send_window(self, window):
        for word in window.words():
            self.send(word)

    def run(self):
        while self.engine_enable and not self.engine_reset and self.pool:
            window, slot = self.pool.popleft()
            report = self.engine.process(window)
            self.report_count = (self.report_count + 1) & 0xFFFF
            self.reports.append((window, report))

    def write_register(self, address, data):
        if address == REGISTER_CONTROL:
            self.control(data)
        else:
            self.config.write(address, data)

    def read_register(self, address):
        if address == REGISTER_ID:
            return 0x43495254
        if address == REGISTER_CONTROL:
            return int(self.engine_enable) | int(self.port_reset) << 1 | int(self.engine_reset) << 2
        if address == REGISTER_STATUS:
            return len(self.pool) << 6 | int(self.port_reset) << 1 | int(not self.engine_enable)
        if address == REGISTER_DROP_COUNT:
            return min(0xFFFF, self.writer.drops)
        if address == REGISTER_SYNC_ERRORS:
            return min(0xFFFF, self.writer.sync_errors)
        if address == REGISTER_WINDOW_COUNT:
            return self.writer.commits & 0xFFFF
        if address == REGISTER_REPORT_COUNT:
            return self.report_count
        value = self.config.read(address)
        return 0 if value is None else value

    def control(self, value):
        port_reset = bool(value & CONTROL_PORT_RESET)
        engine_reset = bool(value & CONTROL_ENGINE_RESET)
        if port_reset and not self.port_reset:
            self.writer.reset()
        if engine_reset and not self.engine_reset:
            self.engine.reset()
            self.pool.clear()
            self.slot = 0
            self.writer.discard_open_window()
        self.port_reset = port_reset
        self.engine_reset = engine_reset
        self.engine_enable = bool(value & CONTROL_ENGINE_ENABLE)
        self.run()
