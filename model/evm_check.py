#!/usr/bin/env python3
# Estimator error check

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pnc_model as pm  # noqa: E402

AMPLITUDE = 640
SYMBOLS = 50
LIMIT_DB = -25.0
OFFSET = 3


def added_error(rng, density, data_free=False):
    """Mean error power that the correction adds, relative to the signal."""
    positions = pm.ptrs_positions(density, OFFSET)
    ratios = []
    side = []
    for _ in range(SYMBOLS):
        # layer 0 alone through unit channels to both antennas
        data = (rng.choice([-1, 1], pm.SUBCARRIERS)
                + 1j * rng.choice([-1, 1], pm.SUBCARRIERS)) / np.sqrt(2)
        if data_free:
            for k in positions:
                data[max(k - 1, 0):k + 2] = 0
        ptrs = np.exp(1j * (np.pi / 4 + np.pi / 2 * rng.integers(0, 4, len(positions))))
        data[positions] = ptrs
        values = np.round(data * AMPLITUDE)
        samples = [((int(v.real), int(v.imag)),) * 2 for v in values]
        g = [samples[k] for k in positions]

        # estimate and correct
        r, energy = pm.correlate(pm.gather_words(samples, density, OFFSET), g)
        taps = pm.solve(r, energy)
        z = pm.correct(samples, taps)

        y = np.array([[complex(*pair[a]) for pair in samples] for a in (0, 1)])
        zc = np.array([[complex(*pair[a]) for pair in z] for a in (0, 1)])
        ratios.append(np.sum(np.abs(zc - y) ** 2) / np.sum(np.abs(y) ** 2))
        side.append(max(abs(complex(*taps[0])), abs(complex(*taps[2]))) / 8192)
    mean = np.mean(ratios)
    return (10 * np.log10(mean) if mean > 0 else None), np.mean(side)


def main():
    failed = False
    for density in (0, 1):
        rng = np.random.default_rng(40 + density)
        error_db, side = added_error(rng, density)
        count = len(pm.ptrs_positions(density, OFFSET))
        verdict = "pass" if error_db is None or error_db <= LIMIT_DB else "FAIL"
        failed |= verdict == "FAIL"
        figure = "none" if error_db is None else "%.1f dB" % error_db
        print("density %d (%d elements): added error %s, mean |w(+-1)| %.3f, "
              "limit %.0f dB: %s" % (density, count, figure, side, LIMIT_DB, verdict),
              flush=True)

    # rounding floor of the same correction without data beside the PT-RS
    for density in (0, 1):
        rng = np.random.default_rng(50 + density)
        error_db, side = added_error(rng, density, data_free=True)
        figure = "none" if error_db is None else "%.1f dB" % error_db
        print("density %d without data beside the PT-RS: added error %s, mean "
              "|w(+-1)| %.3f (for comparison, not checked)" % (density, figure, side),
              flush=True)

    print("evm_check %s" % ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
