#!/usr/bin/env python3
# Reference model self-checks

import cmath
import os
import random
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pnc_model as pm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases")

# Set by --wrong, which feeds each known-answer check a wrong input so that
# the run shows the checks failing.
WRONG = False

IDENTITY = [(((4096, 0), (0, 0)), ((0, 0), (4096, 0)))] * pm.RBS
ZERO = ((0, 0), (0, 0))


def compare(expected, actual, what):
    """Raise on the first difference between two lists of output words."""
    if len(expected) != len(actual):
        raise AssertionError("%s: %d words expected, %d seen"
                             % (what, len(expected), len(actual)))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            raise AssertionError("%s: word %d is %x, expected %x"
                                 % (what, index, got, want))


def random_sample(rng, low=-2048, high=2047):
    return ((rng.randint(low, high), rng.randint(low, high)),
            (rng.randint(low, high), rng.randint(low, high)))


def identity_channel(nv=0, g=None):
    if g is None:
        g = [((512, 0), (512, 0))] * 33
    return pm.SlotChannel(IDENTITY, nv, g)


def symbol_beats(samples, tuser=0, tlast_at=pm.SUBCARRIERS - 1, length=None):
    length = pm.SUBCARRIERS if length is None else length
    beats = []
    for k in range(length):
        word = pm.pack_sample(*samples[k])
        beats.append((tuser if k == 0 else 0, 1 if k == tlast_at else 0, word))
    return beats


def quiet_symbol(rng):
    return [random_sample(rng, -900, 900) for _ in range(pm.SUBCARRIERS)]


def bypass_lane(**fields):
    lane = pm.Lane(bypass=1, **fields)
    lane.load(0, identity_channel())
    lane.load(1, identity_channel())
    return lane


def feed(lane, beats):
    for beat in beats:
        lane.push(*beat)


def layer_word(x0, x1):
    return pm.pack_output(x0, x1, 0, 0)


# Integer operations

def test_rnd_known_answers():
    table = [((5, 1), 3), ((-5, 1), -2), ((3, 1), 2), ((-3, 1), -1), ((-1, 1), 0),
             ((-2, 2), 0), ((-3, 2), -1), ((6, 2), 2), ((-6, 2), -1),
             ((4095, 13), 0), ((4096, 13), 1), ((-4096, 13), 0), ((-4097, 13), -1)]
    for (x, n), want in table:
        if WRONG:
            x += 1
        assert pm.rnd(x, n) == want, "rnd(%d, %d) = %d, expected %d" % (
            x, n, pm.rnd(x, n), want)


def test_sat_known_answers():
    assert pm.sat(2047, 12) == 2047
    assert pm.sat(2048, 12) == 2047
    assert pm.sat(-2048, 12) == -2048
    assert pm.sat(-2049, 12) == -2048
    assert pm.sat(40000, 16) == 32767
    assert pm.sat(-131073, 18) == -131072
    assert pm.usat(-1, 8) == 0
    assert pm.usat(256, 8) == 255
    assert pm.usat(255, 8) == 255
    assert pm.usat(1 << 20, 18) == (1 << 18) - 1


def test_word_formats():
    word = pm.pack_sample((1, -1), (-2048, 2047))
    assert word == 0x7FF800FFF001, hex(word)
    assert pm.unpack_sample(word) == ((1, -1), (-2048, 2047))
    pair = pm.pack_pair16((4096, -1), (-32768, 32767))
    assert pair == 0x7FFF8000FFFF1000, hex(pair)
    assert pm.unpack_pair16(pair) == ((4096, -1), (-32768, 32767))
    out = pm.pack_output((-1, 2), (3, -4), 5, 255)
    assert out == 0xFF05FFC003002FFF, hex(out)
    assert pm.cin_line(1, 1, word) == "37ff800fff001"
    assert pm.chs_line(1, 4, 0x1FF, pair) == "19ff7fff8000ffff1000"
    assert pm.parse_chs(pm.chs_line(1, 4, 0x1FF, pair)) == (1, 4, 0x1FF, pair)


# Phase correction

def test_unity_taps_give_z_equal_y():
    rng = random.Random(11)
    samples = [random_sample(rng) for _ in range(pm.SUBCARRIERS)]
    samples[0] = ((-2048, -2048), (2047, 2047))
    samples[-1] = ((2047, -2048), (-2048, 2047))
    taps = ((0, 0), (8192, 0), (0, 0))
    if WRONG:
        taps = ((0, 0), (8192, 0), (64, 0))
    z = pm.correct(samples, taps)
    assert z == samples, "unity taps changed the samples"


def test_correction_known_answers():
    samples = [ZERO] * pm.SUBCARRIERS
    samples[0] = ((3, -3), (5, 0))
    samples[1] = ((7, 1), (0, -5))
    samples[-1] = ((100, 0), (0, 0))

    # half gain rounds half up
    z = pm.correct(samples, ((0, 0), (4096, 0), (0, 0)))
    assert z[0] == ((2, -1), (3, 0)), z[0]
    assert z[1] == ((4, 1), (0, -2)), z[1]

    # w(+1) takes y(k-1), w(-1) takes y(k+1), zero outside the band
    z = pm.correct(samples, ((0, 0), (0, 0), (8192, 0)))
    assert z[0] == (ZERO[0], ZERO[1]) and z[1] == ((3, -3), (5, 0)), (z[0], z[1])
    z = pm.correct(samples, ((8192, 0), (0, 0), (0, 0)))
    assert z[0] == ((7, 1), (0, -5)) and z[-1] == ZERO, (z[0], z[-1])

    # j rotation and saturation
    z = pm.correct(samples, ((0, 0), (0, 8192), (0, 0)))
    assert z[0] == ((3, 3), (0, 5)), z[0]
    loud = [((2047, -2048), (2047, 2047))] * pm.SUBCARRIERS
    z = pm.correct(loud, ((8192, 0), (8192, 0), (8192, 0)))
    assert z[5] == ((2047, -2048), (2047, 2047)) and z[0] == ((2047, -2048), (2047, 2047))


# MMSE detection

def test_identity_channel_gives_identity_weights():
    h = IDENTITY[0]
    if WRONG:
        h = (((4097, 0), (0, 0)), ((0, 0), (4096, 0)))
    weights, scales = pm.mmse_weights(h, 0)
    assert weights == [[(2048, 0), (0, 0)], [(0, 0), (2048, 0)]], weights
    assert scales == (0, 0), scales

    rng = random.Random(12)
    z = [random_sample(rng) for _ in range(pm.SUBCARRIERS)]
    words = pm.detect(z, identity_channel())
    assert words == [layer_word(*pair) for pair in z]


def test_noise_variance_known_answer():
    # nv = 655 (0.01): W = 2048 / 1.01 and ns = 256 * 0.01 / 1.01, both truncated
    weights, scales = pm.mmse_weights(IDENTITY[0], 655)
    assert weights == [[(2028, 0), (0, 0)], [(0, 0), (2028, 0)]], weights
    assert scales == (2, 2), scales


def test_weights_match_floating_point():
    rng = np.random.default_rng(13)
    worst = 0.0
    for _ in range(300):
        true = np.eye(2) * rng.uniform(0.6, 1.4) + 0.3 * (
            rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2)))
        h_int = np.round(true * 4096)
        nv = int(rng.integers(0, 8000))
        h = [tuple((int(h_int[a, l].real), int(h_int[a, l].imag)) for a in (0, 1))
             for l in (0, 1)]
        weights, scales = pm.mmse_weights(h, nv)
        hq = h_int / 4096
        gram = hq.conj().T @ hq + nv / 65536 * np.eye(2)
        want = np.linalg.inv(gram) @ hq.conj().T * 2048
        got = np.array([[complex(*weights[l][a]) for a in (0, 1)] for l in (0, 1)])
        worst = max(worst, np.max(np.abs(got - want)) / np.max(np.abs(want)))
        noise = nv / 65536 * np.real(np.diag(np.linalg.inv(gram))) * 256
        assert all(abs(s - n) <= 1.5 for s, n in zip(scales, noise)), (scales, noise)
    assert worst < 0.01, "weights differ from the float inverse by %.4f" % worst


def test_singular_channel_uses_det_one():
    h = (((4096, 0), (4096, 0)), ((4096, 0), (4096, 0)))
    weights, scales = pm.mmse_weights(h, 0)
    assert weights == [[(0, 0), (0, 0)], [(0, 0), (0, 0)]], weights
    assert scales == (0, 0)


# Phase-error estimation

def test_ptrs_positions():
    dense = pm.ptrs_positions(0, 11)
    sparse = pm.ptrs_positions(1, 0)
    assert len(dense) == 33 and dense[0] == 11 and dense[-1] == 779
    assert len(sparse) == 17 and sparse[1] == 48 and sparse[-1] == 768


def test_gather_words():
    samples = [((k, -k), (k + 1, 0)) for k in range(pm.SUBCARRIERS)]
    words = pm.gather_words(samples, 0, 0)
    assert len(words) == 3 * 33 - 1
    assert words[0][:3] == (0, 1, 0) and words[0][3] == (0, 0)
    assert words[2][:3] == (1, 0, 0) and words[2][3] == (23, -23)
    assert [w[2] for w in words].count(1) == 3 and words[-1][:3] == (32, 2, 1)
    assert words[-1][3] == (769, -769)
    words = pm.gather_words(samples, 1, 7)
    assert len(words) == 3 * 17 and words[0][3] == (6, -6)


def random_symbol(rng, scale=640):
    return [((rng.randint(-scale, scale), rng.randint(-scale, scale)),
             (rng.randint(-scale, scale), rng.randint(-scale, scale)))
            for _ in range(pm.SUBCARRIERS)]


def test_correlate_known_answers():
    # one element at k = 0 and one at k = 24, with g = 1 on antenna 0
    y = {0: ((40, 8), (4, 0)), 1: ((-12, 20), (0, 0)),
         23: ((8, 0), (0, 4)), 24: ((4, -4), (0, 0)), 25: ((0, 12), (8, 8))}
    samples = [y.get(k, ZERO) for k in range(pm.SUBCARRIERS)]
    words = pm.gather_words(samples, 0, 0)[:5]
    g = [((1, 0), (0, 0)), ((1, 0), (0, 0))]
    sums = pm.correlate(words, g)
    assert sums["r"] == [(8, 0), (44, 4), (-12, 32)], sums["r"]

    # S and L take y >> 2, and k = 0 has no y(k-1)
    assert sums["S"] == [5, 105 + 2, 34 + 17], sums["S"]
    assert sums["L01"] == (2, -2), sums["L01"]
    assert sums["L12"] == (-20 - 3, 56 + 3), sums["L12"]


def test_normalise_known_answers():
    sums = {"r": [(0, 0), (1 << 20, -(1 << 20)), (5, -5)], "S": [3, 1 << 16, 7],
            "L01": (-9, 9), "L12": (0, 0)}
    n = pm.normalise(sums)
    assert n["t"] == 1 and n["d"] == 1 << 15 and n["a"] == 1 and n["f"] == 3, n
    assert n["b"] == (-5, 4), n["b"]
    assert n["p"][1] == (1 << 15, 1 << 15) and n["p"][2] == (0, 0), n["p"]

    # -r.im decides t, so p keeps 17 bits at r.im = -2^20
    n = pm.normalise({"r": [(0, 0), (0, -(1 << 20)), (0, 0)], "S": [0, 1, 0],
                      "L01": (0, 0), "L12": (0, 0)})
    assert n["t"] == 1 and n["p"][1] == (0, 1 << 15), n


def test_solver_known_answers():
    def sums(r, energy, l01=(0, 0), l12=(0, 0)):
        return {"r": [tuple(v << 4 for v in part) for part in r], "S": energy,
                "L01": l01, "L12": l12}

    # d = 1000, rq = 33554, w(0) = rnd(1000 rq, 12)
    assert pm.solve(sums([(0, 0), (1000, 0), (0, 0)], [0, 1000, 0])) == pm.UNITY

    # a = 2048 + 128, num' = 8192, rq = 61680, w(+1) = rnd(8192 rq, 17), worked by hand
    want = ((0, 0), (8192, 0), (3855, 0))
    energy = [2049 if WRONG else 2048, 4096, 0]
    taps = pm.solve(sums([(2048, 0), (4096, 0), (0, 0)], energy, l01=(1024, 0)))
    assert taps == want, taps

    # w(0) of 40000 clips, so the side taps are zero
    taps = pm.solve(sums([(2048, 0), (40000, 0), (0, 0)], [2048, 8192, 0], l01=(1024, 0)))
    assert taps == ((0, 0), (32767, 0), (0, 0)), taps

    # a = 100 / 32 is below 4, so w(+1) is zero although p(0) is not
    taps = pm.solve(sums([(64, 0), (100, 0), (0, 0)], [0, 100, 0]))
    assert taps == pm.UNITY, taps


def test_solver_zero_d_gives_unity():
    sums = {"r": [(5, 5), (70000, 9), (7, -7)], "S": [123, 0, 456],
            "L01": (0, 0), "L12": (3, 3)}
    assert pm.solve(sums) == pm.UNITY


def test_solver_near_unity_without_impairment():
    # g = y(k) with data around the PT-RS, and with the PT-RS alone
    rng = random.Random(14)
    worst = 0.0
    for trial in range(40):
        density = trial % 2
        offset = trial % 12
        scale = rng.choice((300, 640, 2000))
        samples = random_symbol(rng, scale)
        if trial % 4 == 3:
            positions = set(pm.ptrs_positions(density, offset))
            samples = [pair if k in positions else ZERO for k, pair in enumerate(samples)]
        g = [samples[k] for k in pm.ptrs_positions(density, offset)]
        if WRONG and trial == 0:
            g[0] = ((2047, 0), (0, 0))
        taps = pm.solve(pm.correlate(pm.gather_words(samples, density, offset), g))
        error = max(abs(complex(*taps[1]) / 8192 - 1), abs(complex(*taps[0])) / 8192,
                    abs(complex(*taps[2])) / 8192)
        worst = max(worst, error)
        assert error < 0.01, "trial %d gave %s" % (trial, taps)
    print("    largest tap error %.4f" % worst)


def test_solver_tracks_common_phase():
    rng = random.Random(15)
    samples = random_symbol(rng, 800)
    positions = pm.ptrs_positions(0, 3)
    g = [samples[k] for k in positions]
    for angle in (0.3, -1.2, 2.9):
        rotation = cmath.exp(1j * angle)
        turned = []
        for pair in samples:
            parts = []
            for re, im in pair:
                value = complex(re, im) * rotation
                parts.append((int(round(value.real)), int(round(value.imag))))
            turned.append(tuple(parts))
        taps = pm.solve(pm.correlate(pm.gather_words(turned, 0, 3), g))
        w0 = complex(*taps[1]) / 8192
        assert abs(w0 - cmath.exp(-1j * angle)) < 0.01, (angle, w0)
        assert abs(complex(*taps[0])) < 100 and abs(complex(*taps[2])) < 100, taps


def test_side_taps_reduce_ici():
    # Random data with a known ICI and no noise, g the clean PT-RS samples
    rng = np.random.default_rng(16)
    c_zero, c_plus, c_minus = 0.98 * np.exp(0.4j), 0.06 - 0.03j, -0.02 + 0.05j
    clean = np.round(640 * np.exp(1j * np.pi / 4 * (2 * rng.integers(0, 4, (2, pm.SUBCARRIERS)) + 1)))
    y = c_zero * clean
    y[:, 1:] += c_plus * clean[:, :-1]
    y[:, :-1] += c_minus * clean[:, 1:]
    samples = [tuple((int(round(y[a, k].real)), int(round(y[a, k].imag))) for a in (0, 1))
               for k in range(pm.SUBCARRIERS)]
    g = [tuple((int(clean[a, k].real), int(clean[a, k].imag)) for a in (0, 1))
         for k in pm.ptrs_positions(0, 3)]
    taps = pm.solve(pm.correlate(pm.gather_words(samples, 0, 3), g))
    z = np.array([[complex(*pair[a]) for pair in pm.correct(samples, taps)] for a in (0, 1)])
    power = np.sum(np.abs(clean) ** 2)
    before = 10 * np.log10(np.sum(np.abs(y * np.exp(-0.4j) / 0.98 - clean) ** 2) / power)
    after = 10 * np.log10(np.sum(np.abs(z - clean) ** 2) / power)
    print("    ICI %.1f dB with w(0) alone, %.1f dB with three taps" % (before, after))
    assert after < before - 10, (before, after, taps)


def test_stated_widths_hold_at_extremes():
    rng = random.Random(17)
    corners16 = [-32768, 32767, 0, -1, 1]
    corners12 = [-2048, 2047, 0, -1, 1]

    def pick(corners, bits):
        if rng.random() < 0.6:
            return rng.choice(corners)
        return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    def pair(corners, bits):
        return ((pick(corners, bits), pick(corners, bits)),
                (pick(corners, bits), pick(corners, bits)))

    for _ in range(3000):
        h_rb = (pair(corners16, 16), pair(corners16, 16))
        pm.mmse_weights(h_rb, rng.choice([0, 65535, rng.randint(0, 65535)]))
    for trial in range(60):
        g = [pair(corners16, 16) for _ in range(33)]
        samples = [pair(corners12, 12) for _ in range(pm.SUBCARRIERS)]
        if trial == 0:
            g = [((-32768, -32768), (-32768, -32768))] * 33
            samples = [((-2048, -2048), (-2048, -2048))] * pm.SUBCARRIERS
        elif trial == 1:
            samples = [((-2048, 2047), (2047, -2048)) if k % 2 else ((2047, -2048), (-2048, 2047))
                       for k in range(pm.SUBCARRIERS)]
        elif trial == 2:
            samples = [((rng.randint(-3, 3), 0), (0, rng.randint(-3, 3))) for _ in samples]
        pm.solve(pm.correlate(pm.gather_words(samples, trial % 2, trial % 12), g))
        taps = pair(corners16, 16) + pair(corners16, 16)[:1]
        pm.correct(samples, taps)

    # the width checks fire on an input beyond the stated formats
    try:
        pm.correlate(pm.gather_words(samples, 0, 0), [((1 << 30, 0), (0, 0))] * 33)
    except pm.ModelError:
        pass
    else:
        raise AssertionError("r beyond 35 bits was not detected")


# Framing and slots

def test_full_slot_framing():
    rng = random.Random(20)
    lane = bypass_lane()
    symbols = [quiet_symbol(rng) for _ in range(14)]
    for n, samples in enumerate(symbols):
        feed(lane, symbol_beats(samples, tuser=1 if n == 0 else 0))
    assert lane.framing == 0 and lane.symbols == 14 and lane.solved == 14
    assert len(lane.beats) == 14 * pm.SUBCARRIERS
    tusers = [i for i, b in enumerate(lane.beats) if b >> 65]
    tlasts = [i for i, b in enumerate(lane.beats) if (b >> 64) & 1]
    assert tusers == [0] and tlasts == [pm.SUBCARRIERS * n + 791 for n in range(14)]
    want = [layer_word(*pair) for samples in symbols for pair in samples]
    compare(want, [b & ((1 << 64) - 1) for b in lane.beats], "bypass slot")


def test_discard_until_tuser():
    rng = random.Random(21)
    lane = bypass_lane()
    feed(lane, symbol_beats(quiet_symbol(rng))[:300])
    feed(lane, symbol_beats(quiet_symbol(rng))[300:])
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1)[:100])
    assert lane.symbols == 0 and lane.framing == 0
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1)[100:])
    assert lane.symbols == 1 and lane.framing == 0 and lane.trace[0]["parity"] == 0


def test_short_symbol_is_padded():
    rng = random.Random(22)
    lane = bypass_lane()
    samples = quiet_symbol(rng)
    feed(lane, symbol_beats(samples, tuser=1, tlast_at=500, length=501))
    following = quiet_symbol(rng)
    feed(lane, symbol_beats(following))
    assert lane.framing == 1 and lane.symbols == 2
    assert lane.trace[0]["padded"] == 291
    want = [layer_word(*pair) for pair in samples[:501]] + [0] * 291
    want += [layer_word(*pair) for pair in following]
    compare(want, [b & ((1 << 64) - 1) for b in lane.beats], "padded symbol")
    assert (lane.beats[791] >> 64) & 1 and (lane.beats[500] >> 64) == 0


def test_missing_tlast_ends_at_791():
    rng = random.Random(23)
    lane = bypass_lane()
    first = quiet_symbol(rng)
    beats = symbol_beats(first, tuser=1, tlast_at=-1)
    second = quiet_symbol(rng)
    feed(lane, beats + symbol_beats(second))
    assert lane.framing == 1 and lane.symbols == 2
    want = [layer_word(*pair) for pair in first + second]
    compare(want, [b & ((1 << 64) - 1) for b in lane.beats], "missing tlast")


def test_early_tuser_starts_new_slot():
    rng = random.Random(24)
    lane = bypass_lane()
    for n in range(3):
        feed(lane, symbol_beats(quiet_symbol(rng), tuser=1 if n == 0 else 0))
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1))
    feed(lane, symbol_beats(quiet_symbol(rng)))
    assert lane.framing == 1 and lane.symbols == 5
    assert [t["parity"] for t in lane.trace] == [0, 0, 0, 1, 1]
    assert [t["index"] for t in lane.trace] == [0, 1, 2, 0, 1]
    tusers = [i // pm.SUBCARRIERS for i, b in enumerate(lane.beats) if b >> 65]
    assert tusers == [0, 3], tusers


def test_discard_after_full_slot_counts_once():
    rng = random.Random(25)
    lane = bypass_lane()
    for n in range(14):
        feed(lane, symbol_beats(quiet_symbol(rng), tuser=1 if n == 0 else 0))
    feed(lane, symbol_beats(quiet_symbol(rng)))
    feed(lane, symbol_beats(quiet_symbol(rng)))
    assert lane.framing == 1 and lane.symbols == 14
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1))
    assert lane.symbols == 15 and lane.trace[-1]["parity"] == 1
    assert lane.trace[-1]["slot"] == 1


def test_slot_fields_apply_at_next_slot():
    rng = random.Random(26)
    lane = bypass_lane()
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1)[:400])
    lane.configure(density=1, offset=9, bypass=0)
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1)[400:])
    feed(lane, symbol_beats(quiet_symbol(rng)))
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1))
    seen = [(t["density"], t["offset"], t["bypass"]) for t in lane.trace]
    assert seen == [(0, 3, 1), (0, 3, 0), (1, 9, 0)], seen
    assert lane.framing == 1


def test_timeout_symbol_uses_unity():
    rng = random.Random(27)
    samples = [quiet_symbol(rng) for _ in range(3)]
    normal = pm.Lane(alternative=True)
    forced = pm.Lane()
    forced.unity_symbols = {1}
    for lane in (normal, forced):
        lane.load(0, identity_channel(g=[((600, 100), (-300, 50))] * 33))
        for n, symbol in enumerate(samples):
            feed(lane, symbol_beats(symbol, tuser=1 if n == 0 else 0))
    size = pm.SUBCARRIERS
    compare(normal.beats[:size], forced.beats[:size], "symbol 0")
    compare(normal.unity_beats[size:2 * size], forced.beats[size:2 * size], "symbol 1")
    compare(normal.beats[2 * size:], forced.beats[2 * size:], "symbol 2")
    assert normal.beats[size:2 * size] != forced.beats[size:2 * size]


def test_disable_restarts_at_parity_zero():
    rng = random.Random(28)
    lane = bypass_lane()
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1))
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1))
    assert lane.trace[-1]["parity"] == 1
    lane.configure(enable=0)
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1)[:500])
    lane.configure(enable=0)
    assert lane.loaded == [None, None] and lane.symbols == 2
    lane.load(0, identity_channel())
    lane.configure(enable=1)
    feed(lane, symbol_beats(quiet_symbol(rng), tuser=1))
    assert lane.symbols == 3 and lane.trace[-1]["parity"] == 0


def test_checker_rejects_wrong_output():
    rng = random.Random(29)
    lane = bypass_lane()
    samples = quiet_symbol(rng)
    feed(lane, symbol_beats(samples, tuser=1))
    want = [layer_word(*pair) for pair in samples]
    wrong = list(want)
    wrong[417] ^= 1 << 13
    got = [b & ((1 << 64) - 1) for b in lane.beats]
    compare(want, got, "bypass symbol")
    try:
        compare(wrong, got, "bypass symbol")
    except AssertionError as error:
        assert "word 417" in str(error), error
    else:
        raise AssertionError("a flipped output bit was not detected")


# Case files

def read_hex(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        raise AssertionError("missing case file %s" % path)
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def channels_from_stream(lines):
    """Combine the lane and estimator loads of one slot per carrier."""
    lane_words = {}
    estimator_words = {}
    for line in lines:
        tlast, dest, addr, data = pm.parse_chs(line)
        parity = addr >> 8
        if dest < 4:
            lane_words.setdefault((dest, parity), {})[addr & 0xFF] = data
        else:
            carrier = (addr >> 6) & 3
            estimator_words.setdefault((carrier, parity), {})[addr & 0x3F] = data
    channels = {}
    for (carrier, parity), words in lane_words.items():
        h = [[pm.unpack_pair16(words[layer << 7 | rb]) for layer in (0, 1)]
             for rb in range(pm.RBS)]
        nv = words[127] & 0xFFFF
        elements = estimator_words[(carrier, parity)]
        g = [pm.unpack_pair16(elements[m]) for m in range(len(elements))]
        channels[(carrier, parity)] = pm.SlotChannel(h, nv, g)
    return channels


def replay_case(name, corrupt=False):
    folder = os.path.join(CASES, name)
    counts = [int(line, 16) for line in read_hex(folder, "counts.hex")]
    channels = channels_from_stream(read_hex(folder, "chs.hex"))
    assert counts[4] == len(read_hex(folder, "chs.hex"))
    for carrier in range(4):
        beats = [pm.parse_cin(line) for line in read_hex(folder, "cin%d.hex" % carrier)]
        assert len(beats) == counts[carrier]
        if corrupt and carrier == 2:
            tuser, tlast, data = beats[1000]
            beats[1000] = (tuser, tlast, data ^ (1 << 30))
        unity_file = os.path.join(folder, "unity%d.hex" % carrier)
        lane = pm.Lane(alternative=os.path.exists(unity_file))
        lane.load(0, channels[(carrier, 0)])
        feed(lane, beats)
        want = [int(line, 16) for line in read_hex(folder, "dout%d.hex" % carrier)]
        assert len(want) == counts[5 + carrier]
        compare(want, lane.beats, "%s dout%d" % (name, carrier))
        if lane.alternative:
            want = [int(line, 16) for line in read_hex(folder, "unity%d.hex" % carrier)]
            compare(want, lane.unity_beats, "%s unity%d" % (name, carrier))


def test_case_files_replay():
    for name in ("rst_phase", "late_channel", "late_taps"):
        replay_case(name, corrupt=WRONG)


def test_replay_rejects_wrong_input():
    try:
        replay_case("rst_phase", corrupt=True)
    except AssertionError as error:
        assert "dout2" in str(error), error
    else:
        raise AssertionError("a corrupted input sample was not detected")


def snr_limit(snr):
    return -snr + 3.0


def test_detection_without_phase_noise():
    import gen_cases
    case = gen_cases.Case("check", 31, "")
    case.setup(0, bypass=1)
    slot = case.channel(0, modulation="qam16")
    case.offer(0, {0: slot})
    case.symbols(0, slot, 2, phase_noise=False)
    lane = case.run()[0]
    evm = gen_cases.detected_evm(case, lane, 0)
    snr = -10 * np.log10(slot.noise)
    assert evm < snr_limit(snr), "EVM %.1f dB at %.1f dB SNR" % (evm, snr)
    print("    detection EVM %.1f dB at SNR %.1f dB" % (evm, snr))


def test_detection_with_taps_without_phase_noise():
    import gen_cases
    case = gen_cases.Case("check", 32, "")
    slot = case.channel(0, modulation="qam16")
    case.offer(0, {0: slot})
    case.symbols(0, slot, 2, phase_noise=False)
    lane = case.run()[0]
    evm = gen_cases.detected_evm(case, lane, 0)
    snr = -10 * np.log10(slot.noise)
    assert evm < snr_limit(snr), "EVM %.1f dB at %.1f dB SNR" % (evm, snr)
    print("    detection EVM %.1f dB at SNR %.1f dB with the estimated taps" % (evm, snr))


# Runner

def main():
    global WRONG
    WRONG = "--wrong" in sys.argv
    tests = [(name, item) for name, item in list(globals().items())
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
