#!/usr/bin/env python3
# Estimator error check

import argparse
import os
import sys

# Keep the small least-squares fits on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pnc_model as pm  # noqa: E402

AMPLITUDE = 640
SYMBOLS = 50
LIMIT_DB = -25.0
OFFSET = 3
SNR_DB = 25.0
CONDITIONS = (("none", 40), ("white", 60), ("phase", 70))


def estimate(samples, density, g):
    words = pm.gather_words(samples, density, OFFSET)
    return pm.solve(pm.correlate(words, g))


def to_array(samples):
    return np.array([[complex(*pair[a]) for pair in samples] for a in (0, 1)])


def best_taps_output(y, clean):
    """Output of the three taps that fit the whole symbol to the clean one."""
    columns = []
    for shift in (1, 0, -1):
        column = np.zeros_like(y)
        if shift == 1:
            column[:, :-1] = y[:, 1:]
        elif shift == -1:
            column[:, 1:] = y[:, :-1]
        else:
            column = y.copy()
        columns.append(column.reshape(-1))
    X = np.array(columns).T
    w, *_ = np.linalg.lstsq(X, clean.reshape(-1), rcond=None)
    return (X @ w).reshape(y.shape)


def make_symbol(rng, density, condition, phase):
    """Received samples, the estimator's g and the clean symbol."""
    positions = pm.ptrs_positions(density, OFFSET)

    # QPSK on layer 0 alone through unit channels to both antennas
    data = (rng.choice([-1, 1], pm.SUBCARRIERS)
            + 1j * rng.choice([-1, 1], pm.SUBCARRIERS)) / np.sqrt(2)
    ptrs = np.exp(1j * (np.pi / 4 + np.pi / 2 * rng.integers(0, 4, len(positions))))
    data[positions] = ptrs
    clean = np.vstack([data, data]) * AMPLITUDE

    # impair with the testbench's phase-noise process or white noise
    received = clean.copy()
    if condition == "phase":
        phase[0], rotation, theta = gen_cases.draw_phase_noise(rng, phase[0])
        received = gen_cases.apply_phase_noise(clean, rotation, theta)
    elif condition == "white":
        sigma = AMPLITUDE * 10 ** (-SNR_DB / 20)
        received = received + gen_cases.complex_normal(rng, received.shape) * sigma

    real = np.clip(np.round(received.real), -2048, 2047).astype(int)
    imag = np.clip(np.round(received.imag), -2048, 2047).astype(int)
    samples = [tuple((int(real[a, k]), int(imag[a, k])) for a in (0, 1))
               for k in range(pm.SUBCARRIERS)]
    if condition == "none":
        g = [samples[k] for k in positions]
    else:
        reference = np.round(clean[:, positions])
        g = [tuple((int(reference[a, m].real), int(reference[a, m].imag)) for a in (0, 1))
             for m in range(len(positions))]
    return samples, g, clean


def added_error(density, condition, seed):
    """Mean power that the correction adds, relative to the signal, in dB.

    Without phase noise the correction should leave y as it is. Under phase
    noise it is compared with the best three taps for the whole symbol.
    """
    rng = np.random.default_rng(seed)
    phase = [0.0]
    ratios = []
    for _ in range(SYMBOLS):
        samples, g, clean = make_symbol(rng, density, condition, phase)
        taps = estimate(samples, density, g)
        z = to_array(pm.correct(samples, taps))
        y = to_array(samples)
        if condition == "phase":
            reference = best_taps_output(y, clean)
            power = np.sum(np.abs(clean) ** 2)
        else:
            reference = y
            power = np.sum(np.abs(y) ** 2)
        ratios.append(np.sum(np.abs(z - reference) ** 2) / power)
    mean = np.mean(ratios)
    return 10 * np.log10(mean) if mean > 0 else None


def main():
    parser = argparse.ArgumentParser(description="Added error of the tap estimator.")
    parser.add_argument("--limit", type=float, default=LIMIT_DB, help="limit in dB")
    options = parser.parse_args()

    failed = False
    for condition, seed in CONDITIONS:
        for density in (0, 1):
            error_db = added_error(density, condition, seed + density)
            verdict = "pass" if error_db is None or error_db <= options.limit else "FAIL"
            failed |= verdict == "FAIL"
            figure = "none" if error_db is None else "%.1f dB" % error_db
            count = len(pm.ptrs_positions(density, OFFSET))
            print("density %d (%d elements), %-5s: added error %s, limit %.1f dB: %s"
                  % (density, count, condition, figure, options.limit, verdict), flush=True)

    print("evm_check %s" % ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
