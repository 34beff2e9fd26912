# Mullano-PNC reference model

SUBCARRIERS = 792
RBS = 66
SYMBOLS_PER_SLOT = 14
UNITY = ((0, 0), (8192, 0), (0, 0))


class ModelError(Exception):
    pass


# Integer operations

def rnd(x, n):
    if n < 1:
        raise ModelError("rnd shift %d below 1" % n)
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def usat(x, bits):
    top = (1 << bits) - 1
    if x > top:
        return top
    if x < 0:
        return 0
    return x


def fits(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


def ufits(x, bits):
    return 0 <= x < (1 << bits)


def log2_floor(x):
    return x.bit_length() - 1


def check(condition, what):
    if not condition:
        raise ModelError(what)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, bits):
    check(fits(value, bits), "value %d exceeds %d bits" % (value, bits))
    return value & ((1 << bits) - 1)


# Word formats

def pack_sample(y0, y1):
    return (field(y0[0], 12) | field(y0[1], 12) << 12
            | field(y1[0], 12) << 24 | field(y1[1], 12) << 36)


def unpack_sample(word):
    return ((signed(word, 12), signed(word >> 12, 12)),
            (signed(word >> 24, 12), signed(word >> 36, 12)))


def pack_pair16(v0, v1):
    return (field(v0[0], 16) | field(v0[1], 16) << 16
            | field(v1[0], 16) << 32 | field(v1[1], 16) << 48)


def unpack_pair16(word):
    return ((signed(word, 16), signed(word >> 16, 16)),
            (signed(word >> 32, 16), signed(word >> 48, 16)))


def pack_output(x0, x1, ns0, ns1):
    check(ufits(ns0, 8) and ufits(ns1, 8), "noise scale exceeds 8 bits")
    return (field(x0[0], 12) | field(x0[1], 12) << 12
            | field(x1[0], 12) << 24 | field(x1[1], 12) << 36
            | ns0 << 48 | ns1 << 56)


def cin_line(tuser, tlast, data):
    return "%013x" % ((tuser << 49) | (tlast << 48) | data)


def chs_line(tlast, dest, addr, data):
    return "%020x" % ((tlast << 76) | (dest << 73) | (addr << 64) | data)


def dout_line(word):
    return "%017x" % word


def parse_cin(line):
    value = int(line, 16)
    return (value >> 49) & 1, (value >> 48) & 1, value & ((1 << 48) - 1)


def parse_chs(line):
    value = int(line, 16)
    return ((value >> 76) & 1, (value >> 73) & 7, (value >> 64) & 0x1FF,
            value & ((1 << 64) - 1))


# Slot channel

class SlotChannel:
    """Channel of one carrier for one slot, as both destinations hold it.

    h[r][l] is ((re, im) antenna 0, (re, im) antenna 1) of layer l in RB r,
    nv the noise variance and g[m] the PT-RS channel pair of element m.
    """

    def __init__(self, h, nv, g):
        check(len(h) == RBS, "channel needs %d RBs" % RBS)
        check(ufits(nv, 16), "noise variance exceeds 16 bits")
        self.h = h
        self.nv = nv
        self.g = g
        self._weights = None

    def lane_words(self, carrier, parity):
        words = []
        for layer in (0, 1):
            for rb in range(RBS):
                addr = parity << 8 | layer << 7 | rb
                words.append((0, carrier, addr, pack_pair16(*self.h[rb][layer])))
        words.append((1, carrier, parity << 8 | 127, self.nv))
        return words

    def estimator_words(self, carrier, parity):
        words = []
        for m, pair in enumerate(self.g):
            last = 1 if m == len(self.g) - 1 else 0
            words.append((last, 4, parity << 8 | carrier << 6 | m, pack_pair16(*pair)))
        return words

    def weights(self):
        if self._weights is None:
            self._weights = [mmse_weights(self.h[rb], self.nv) for rb in range(RBS)]
        return self._weights


# PT-RS elements and gather words

def ptrs_positions(density, offset):
    check(density in (0, 1) and 0 <= offset <= 11, "bad PT-RS configuration")
    step = 24 if density == 0 else 48
    count = 33 if density == 0 else 17
    return [step * m + offset for m in range(count)]


def gather_words(samples, density, offset):
    """Gather words (m, pos, final, y0, y1) of one symbol, end word excluded."""
    positions = ptrs_positions(density, offset)
    words = []
    for m, k in enumerate(positions):
        final = 1 if m == len(positions) - 1 else 0
        for pos in (0, 1, 2):
            if pos == 0 and k == 0:
                continue
            y0, y1 = samples[k + pos - 1]
            words.append((m, pos, final, y0, y1))
    return words


# Phase-error estimation

LOADING_SHIFT = 5
LOW_BITS = 2


def correlate(words, g):
    """Sums of one carrier and symbol, in the order in which the words arrive.

    r[l] is the correlation with the PT-RS channel at pos l + 1. S[pos] is the
    energy of the samples at pos, and L01 and L12 are the lag sums between the
    samples of pos 0 and 1 and of pos 1 and 2, all three taken from the
    samples without their LOW_BITS lowest bits.
    """
    r = [[0, 0], [0, 0], [0, 0]]
    energy = [0, 0, 0]
    lag = [[0, 0], [0, 0]]
    held = None
    for m, pos, final, y0, y1 in words:
        (g0r, g0i), (g1r, g1i) = g[m]
        r[pos][0] += g0r * y0[0] + g0i * y0[1] + g1r * y1[0] + g1i * y1[1]
        r[pos][1] += g0r * y0[1] - g0i * y0[0] + g1r * y1[1] - g1i * y1[0]
        u0r, u0i, u1r, u1i = (v >> LOW_BITS for v in y0 + y1)
        energy[pos] += u0r * u0r + u0i * u0i + u1r * u1r + u1i * u1i
        if pos > 0 and held is not None:
            h0r, h0i, h1r, h1i = held
            lag[pos - 1][0] += h0r * u0r + h0i * u0i + h1r * u1r + h1i * u1i
            lag[pos - 1][1] += h0r * u0i - h0i * u0r + h1r * u1i - h1i * u1r

        # hold the sample for the next word, and drop it after pos 2
        held = (u0r, u0i, u1r, u1i) if pos < 2 else None

    for part in r:
        check(fits(part[0], 35) and fits(part[1], 35), "r exceeds 35 bits")
    for value in energy:
        check(ufits(value, 26), "S exceeds 26 bits")
    for pair in lag:
        check(fits(pair[0], 27) and fits(pair[1], 27), "L exceeds 27 bits")
    return {"r": [tuple(part) for part in r], "S": energy,
            "L01": tuple(lag[0]), "L12": tuple(lag[1])}


def normalise(sums):
    """Shift every sum by one t into the solver's widths.

    r is shifted by 2 LOW_BITS more than the other sums, so that p has the
    scale of the shortened samples.
    """
    down = 2 * LOW_BITS
    top = 0
    for value in sums["S"]:
        top |= value
    for real, imag in sums["r"]:
        for value in (real >> down, (-imag) >> down):
            top |= value ^ (value >> 63)
    t = max(0, top.bit_length() - 16)
    a, d, f = (value >> t for value in sums["S"])
    b = tuple(value >> t for value in sums["L01"])
    e = tuple(value >> t for value in sums["L12"])
    p = [(real >> (t + down), (-imag) >> (t + down)) for real, imag in sums["r"]]
    for value in (a, d, f):
        check(ufits(value, 16), "normalised S exceeds 16 bits")
    for value in b + e + tuple(v for pair in p for v in pair):
        check(fits(value, 17), "normalised L or p exceeds 17 bits")
    return {"t": t, "a": a, "d": d, "f": f, "b": b, "e": e, "p": p}


def reciprocal(x):
    """rq and L with 1 / x close to rq 2^(-16 - L)."""
    check(ufits(x, 17), "divisor exceeds 17 bits")
    level = log2_floor(x)
    x16 = x << (15 - level) if level <= 15 else x >> (level - 15)
    rq = (1 << 31) // x16
    check(ufits(rq, 17), "rq exceeds 17 bits")
    return rq, level


def side_tap(target, coupling, w0, diagonal):
    """One side tap from the residual of w(0), zero when the diagonal is below 4."""
    if diagonal < 4:
        return (0, 0)
    rq, level = reciprocal(diagonal)
    product = (coupling[0] * w0[0] - coupling[1] * w0[1],
               coupling[0] * w0[1] + coupling[1] * w0[0])
    residual = (target[0] * 8192 - product[0], target[1] * 8192 - product[1])
    for part in residual:
        check(fits(part, 36), "residual exceeds 36 bits")
    short = tuple(sat(rnd(part, level - 1), 18) for part in residual)
    return tuple(sat(rnd(part * rq, 17), 16) for part in short)


def solve(sums):
    """Taps (w(-1), w(0), w(+1)) from one Gauss-Seidel sweep from the centre."""
    n = normalise(sums)
    if n["d"] == 0:
        return UNITY

    # load the side diagonals
    a = n["a"] + (n["d"] >> LOADING_SHIFT)
    f = n["f"] + (n["d"] >> LOADING_SHIFT)

    # centre tap
    rq, level = reciprocal(n["d"])
    raw = tuple(rnd(part * rq, 3 + level) for part in n["p"][1])
    w0 = tuple(sat(part, 16) for part in raw)
    if w0 != raw:
        return ((0, 0), w0, (0, 0))

    # side taps, y(k-1) takes w(+1) and y(k+1) takes w(-1)
    e = n["e"]
    plus = side_tap(n["p"][0], n["b"], w0, a)
    minus = side_tap(n["p"][2], (e[0], -e[1]), w0, f)
    return (minus, w0, plus)


# Phase correction

def correct(samples, taps):
    """Three-tap filter on both antennas, z as a list of (z0, z1)."""
    (mr, mi), (cr, ci), (pr, pi) = taps
    last = SUBCARRIERS - 1
    out = []
    for k in range(SUBCARRIERS):
        pair = []
        for a in (0, 1):
            yr, yi = samples[k][a]
            nr, ni = samples[k + 1][a] if k < last else (0, 0)
            br, bi = samples[k - 1][a] if k > 0 else (0, 0)
            accr = mr * nr - mi * ni + cr * yr - ci * yi + pr * br - pi * bi
            acci = mr * ni + mi * nr + cr * yi + ci * yr + pr * bi + pi * br
            check(fits(accr, 31) and fits(acci, 31), "acc exceeds 31 bits")
            pair.append((sat(rnd(accr, 13), 12), sat(rnd(acci, 13), 12)))
        out.append(tuple(pair))
    return out


# MMSE weights

def mmse_weights(h_rb, nv):
    """Weights W[l][a] and noise scales (ns0, ns1) of one RB."""
    (h00, h10), (h01, h11) = h_rb

    g00 = (h00[0] ** 2 + h00[1] ** 2 + h10[0] ** 2 + h10[1] ** 2 + (nv << 8)) >> 12
    g11 = (h01[0] ** 2 + h01[1] ** 2 + h11[0] ** 2 + h11[1] ** 2 + (nv << 8)) >> 12
    pr = h00[0] * h01[0] + h00[1] * h01[1] + h10[0] * h11[0] + h10[1] * h11[1]
    pi = h00[0] * h01[1] - h00[1] * h01[0] + h10[0] * h11[1] - h10[1] * h11[0]
    g01 = (pr >> 12, pi >> 12)
    check(ufits(g00, 21) and ufits(g11, 21), "g00 or g11 exceeds 21 bits")
    check(fits(g01[0], 22) and fits(g01[1], 22), "g01 exceeds 22 bits")

    det = g00 * g11 - (g01[0] ** 2 + g01[1] ** 2)
    check(fits(det, 44), "det exceeds 44 bits")
    if det <= 0:
        det = 1
    s = 43 - log2_floor(det)
    d16 = (det << s) >> 28
    recip = (1 << 31) // d16
    check(ufits(recip, 17), "recip exceeds 17 bits")

    # adjugate times H^H
    channel = {(0, 0): h00, (1, 0): h10, (0, 1): h01, (1, 1): h11}
    weights = [[None, None], [None, None]]
    for a in (0, 1):
        c0r, c0i = channel[(a, 0)][0], -channel[(a, 0)][1]
        c1r, c1i = channel[(a, 1)][0], -channel[(a, 1)][1]
        a0r = g11 * c0r - (g01[0] * c1r - g01[1] * c1i)
        a0i = g11 * c0i - (g01[0] * c1i + g01[1] * c1r)
        a1r = g00 * c1r - (g01[0] * c0r + g01[1] * c0i)
        a1i = g00 * c1i - (g01[0] * c0i - g01[1] * c0r)
        for l, (xr, xi) in ((0, (a0r, a0i)), (1, (a1r, a1i))):
            check(fits(xr, 40) and fits(xi, 40), "A exceeds 40 bits")
            weights[l][a] = (sat(rnd(xr * recip, 48 - s), 16),
                             sat(rnd(xi * recip, 48 - s), 16))

    ns0 = usat((nv * g11 * recip) >> (55 - s), 8)
    ns1 = usat((nv * g00 * recip) >> (55 - s), 8)
    return weights, (ns0, ns1)


# MMSE apply

def detect(z, channel):
    """Output words of one symbol from the corrected samples."""
    table = channel.weights()
    words = []
    for k in range(SUBCARRIERS):
        weights, (ns0, ns1) = table[k // 12]
        (z0r, z0i), (z1r, z1i) = z[k]
        layers = []
        for l in (0, 1):
            (w0r, w0i), (w1r, w1i) = weights[l]
            xr = w0r * z0r - w0i * z0i + w1r * z1r - w1i * z1i
            xi = w0r * z0i + w0i * z0r + w1r * z1i + w1i * z1r
            layers.append((sat(rnd(xr, 11), 12), sat(rnd(xi, 11), 12)))
        words.append(pack_output(layers[0], layers[1], ns0, ns1))
    return words


# One carrier's lane and estimator

class Lane:
    """Framing, estimation, correction and detection of one carrier.

    Feed accepted beats with push(), channel loads with load() and register
    writes with configure(), in the order in which they take effect.
    """

    SLOT_FIELDS = ("enable", "density", "offset")

    def __init__(self, enable=1, bypass=0, density=0, offset=3, alternative=False):
        self.pending = {"enable": enable, "bypass": bypass,
                        "density": density, "offset": offset}
        self.slot_config = {}
        self.enabled = 0
        self.alternative = alternative
        self.unity_symbols = set()

        self.loaded = [None, None]
        self.slot_open = False
        self.next_parity = 0
        self.parity = 0
        self.slot_number = -1
        self.index = 0
        self.subcarrier = 0
        self.receiving = False
        self.after_full = False
        self.half = 0
        self.bypass = 0
        self.channel = None
        self.first = False
        self.buffer = []

        self.framing = 0
        self.symbols = 0
        self.solved = 0
        self.beats = []
        self.unity_beats = []
        self.trace = []

        self._apply_slot_fields()

    # configuration

    def configure(self, **fields):
        for name, value in fields.items():
            check(name in self.pending, "unknown field %s" % name)
            self.pending[name] = value
        if not self.slot_open:
            self._apply_slot_fields()

    def _apply_slot_fields(self):
        was = self.enabled
        for name in self.SLOT_FIELDS:
            self.slot_config[name] = self.pending[name]
        self.enabled = self.slot_config["enable"]
        if was and not self.enabled:
            self.loaded = [None, None]
            self.slot_open = False
        if self.enabled and not was:
            self.next_parity = 0
            self.subcarrier = 0
            self.after_full = False

    def load(self, parity, channel):
        check(self.loaded[parity] is None, "parity %d is not free" % parity)
        self.loaded[parity] = channel

    # input beats

    def push(self, tuser, tlast, data):
        if not self.enabled:
            return

        # decide at subcarrier 0
        if self.subcarrier == 0:
            self.bypass = self.pending["bypass"]
            if tuser:
                if self.slot_open:
                    self.framing += 1
                    self.slot_open = False
                self._apply_slot_fields()
                if not self.enabled:
                    return
                self._start_slot()
            elif self.slot_open:
                self.receiving = True
                self.first = False
            else:
                self.receiving = False
                if self.after_full:
                    self.framing += 1
            self.after_full = False
            self.buffer = []

        if self.receiving:
            self.buffer.append(unpack_sample(data))

        # close the symbol
        ends = False
        if tlast:
            if self.subcarrier != SUBCARRIERS - 1:
                self.framing += 1
            ends = True
        elif self.subcarrier == SUBCARRIERS - 1:
            self.framing += 1
            ends = True
        if ends:
            if self.receiving:
                self._finish_symbol()
            self.subcarrier = 0
        else:
            self.subcarrier += 1

    def _start_slot(self):
        parity = self.next_parity
        channel = self.loaded[parity]
        check(channel is not None,
              "slot needs parity %d channel that is not loaded" % parity)
        self.loaded[parity] = None
        self.channel = channel
        self.parity = parity
        self.next_parity = parity ^ 1
        self.slot_number += 1
        self.index = 0
        self.slot_open = True
        self.receiving = True
        self.first = True

    def _finish_symbol(self):
        padding = SUBCARRIERS - len(self.buffer)
        samples = self.buffer + [((0, 0), (0, 0))] * padding
        density = self.slot_config["density"]
        offset = self.slot_config["offset"]

        # estimate
        words = gather_words(samples, density, offset)
        check(len(self.channel.g) >= len(ptrs_positions(density, offset)),
              "estimator channel has too few elements")
        sums = correlate(words, self.channel.g)
        taps = solve(sums)
        self.solved += 1

        # correct and detect
        unity = bool(self.bypass) or self.symbols in self.unity_symbols
        used = UNITY if unity else taps
        words_out = detect(correct(samples, used), self.channel)
        self._emit(self.beats, words_out)
        if self.alternative:
            alternative = words_out if unity else detect(samples, self.channel)
            self._emit(self.unity_beats, alternative)

        self.trace.append({
            "symbol": self.symbols, "slot": self.slot_number, "index": self.index,
            "parity": self.parity, "half": self.half, "density": density,
            "offset": offset, "bypass": self.bypass, "unity": unity,
            "padded": padding, "sums": sums, "taps": taps})
        self.symbols += 1
        self.half ^= 1
        self.index += 1
        if self.index == SYMBOLS_PER_SLOT:
            self.slot_open = False
            self.after_full = True
            self._apply_slot_fields()

    def _emit(self, target, words):
        for k, word in enumerate(words):
            tuser = 1 if (k == 0 and self.first) else 0
            tlast = 1 if k == SUBCARRIERS - 1 else 0
            target.append(tuser << 65 | tlast << 64 | word)
